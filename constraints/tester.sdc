# Tester pins at speed

set tester_budget [expr {0.5 * $core_period}]
set tester_hold [expr {0.25 * $core_period}]

# Apply inputs from a quarter to half of the core period after the clock edge at the pin. The tester holds them
# across the capture pulses, and the quarter period keeps hold buffers off the functional SPI and ADC inputs.
set tester_inputs [get_ports {adc_data[*] adc_frame spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max $tester_budget $tester_inputs
set_input_delay -clock core_clk -min $tester_hold $tester_inputs

# Strobe outputs at half the core period before the clock edge at the pin
set tester_outputs [get_ports {out_data[*] out_clk out_valid spi_miso irq}]
set_output_delay -clock core_clk -max $tester_budget $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
