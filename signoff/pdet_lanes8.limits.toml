# Eight-lane preamble detector chip, limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# planned 33,000 cells at eight lanes, ceiling at twice that
cells = 66000

# 2% per rail at 1.25 times full-load power, so 1.6% at the workload's full load
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# core clock, 25 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# core clock, 115.2 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# ADC forwarded clock, 4.8 MHz
[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 208.33
uncertainty_ns = [0.05, 0.26]

# forwarded output clock, core clock divided by 8
[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 69.44
uncertainty_ns = [0.05, 0.26]

# TAP clock, 10 MHz
[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# ADC bus, 45% of the forwarded period
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_pct = [0.0, 45.0]
against = "pin"

# output bus, 40% of the forwarded period
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_pct = [0.0, 40.0]
against = "pin"

# SPI inputs, half the core period
[[timing.port]]
name = ["spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["func"]
input_pct = [0.0, 50.0]
against = "mean"

# SPI output and interrupt, half the core period
[[timing.port]]
name = ["spi_miso", "irq"]
modes = ["func"]
output_pct = [0.0, 50.0]
against = "mean"

# chip reset, half the core period
[[timing.port]]
name = ["rst_n"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 50.0]
against = "mean"

# samples searched on both branches per 1,000 delivered, from the workload
[[goal]]
figure = "bench_search_permille"
min = 1000

# outline of the eight-lane part from its first synthesis: square core of 1512.00 um for 53% utilization, die from
# the pad ring, 2268 um square; the core goal sits 1 um2 above 1512.00 squared so that rounding of the corner
# coordinates cannot fail it, where one more site of width would add 726 um2
[[goal]]
figure = "die_area_um2"
max = 5143824

[[goal]]
figure = "core_area_um2"
max = 2286145
