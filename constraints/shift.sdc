# Scan shift mode

set core_period 40.0
source constraints/board.sdc
source constraints/test_pins.sdc

# Shift with the TAP in SCAN and adc_frame high, which opens every clock gate and selects each scan input. The case
# on scan_en leaves its own change untimed here and in capture mode, so scripts/scan_enable_check.tcl lifts it and
# times adc_frame to every SE and TE pin against the input window below.
set_case_analysis 1 $test_mode_pin
set_case_analysis 1 $scan_enable_pin

source constraints/core_clk.sdc
source constraints/tap_tck.sdc
source constraints/tap_core.sdc

# Take the tester's inputs 10 to 20 ns after the core clock edge at the pin
set tester_inputs [get_ports {adc_data[*] adc_frame spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk -max 20.0 $tester_inputs
set_input_delay -clock core_clk -min 10.0 $tester_inputs

# Leave the tester's strobe 20 ns after the core clock edge at the pin
set tester_outputs [get_ports {out_data[*] out_clk out_valid spi_miso irq}]
set_output_delay -clock core_clk -max 20.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
