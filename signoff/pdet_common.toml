# Settings shared by pdet and its ECOs: corners, SRAM views, modes, ports, crossings and inserted scan
patience = 4

# pad cells by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM views from the kit, whose fast view is characterized at -55 C, not -40 C
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# TMS and TDI valid 20 ns after the falling TCK edge, captured on the rising edge
[[timing.port]]
name = ["tap_tms", "tap_tdi"]
input_ns = [0.0, 20.0]

# TDO changes on the falling edge, 20 ns of setup before the rising edge
[[timing.port]]
name = ["tap_tdo"]
output_ns = [0.0, 20.0]

# tester inputs in shift, 10 ns to 20 ns after the core clock edge at the pin
[[timing.port]]
name = ["adc_data*", "adc_frame", "spi_sclk", "spi_cs_n", "spi_mosi", "rst_n"]
modes = ["shift"]
input_ns = [10.0, 20.0]

# tester strobe in shift, 20 ns after the core clock edge at the pin
[[timing.port]]
name = ["out_data*", "out_clk", "out_valid", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# tester pins at speed in capture and bist: inputs change from a quarter to half of the core period after the
# edge at the pin, outputs are strobed half a period before it
[[timing.port]]
name = ["adc_data*", "adc_frame", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["capture", "bist"]
input_pct = [25.0, 50.0]

[[timing.port]]
name = ["out_data*", "out_clk", "out_valid", "spi_miso", "irq"]
modes = ["capture", "bist"]
output_pct = [0.0, 50.0]

# outputs of the stopped core in tap mode, given the TDO budget
[[timing.port]]
name = ["out_data*", "out_clk", "out_valid", "spi_miso", "irq"]
modes = ["tap"]
output_ns = [0.0, 20.0]

# 5 pF board load on every output
[[timing.port]]
name = ["*"]
load_ff = 5000

# The 5 pF board load lies above the output pads' Liberty limit (about 2.1 pF at the slow corner), though their tables
# reach it, so each output pad's outside pin is held to its tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_e_out_data_*/pad", "u_pad_e_out_clk/pad", "u_pad_e_out_valid/pad", "u_pad_n_spi_miso/pad", "u_pad_n_irq/pad", "u_pad_n_tap_tdo/pad"]
reason = "the board's 5 pF load on every output, above the pad's Liberty max_capacitance but inside its delay tables"

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "in test mode the reset synchronizers pass the pin straight through, so that no scan flop drives a clear; the tester holds rst_n high while it captures"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tap_trst_n"]
to = ["u_core.u_rst_adc.stage[*]_reg", "u_core.u_rst_tap.stage[*]_reg"]
reason = "each pin clears its reset synchronizer at once, which releases two edges of the domain's clock later"

[[crossing]]
scheme = "other"
from = ["rst_n", "tap_trst_n"]
to = ["u_core.u_tap.*"]
reason = "the TAP clears at once from either pin, as TRST must, and its flops stay in a synchronous clear until u_rst_tap releases two TCK edges later, so the release of the pin never changes a next state; bench runs resets and tap"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.hold_flag_reg", "u_core.u_mbist.done_reg_reg", "u_core.u_tap.bist_mode_reg_reg", "u_core.u_tap.start_toggle_reg"]
reason = "a toggle or level flag into a sync_2ff of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.hold[*]_reg"]
to = ["u_core.u_capture.frame[*]_reg"]
reason = "the ADC word is held in u_capture.hold and taken on the core clock only after its toggle flag has passed u_sync_flag"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.pass_reg[*]_reg"]
to = ["u_core.u_tap.dr_shift[*]_reg"]
reason = "the pass bits are stable once done is set, and Capture-DR takes them only while the synchronized done reads 1"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch wherever a scan chain passes between the adc_clk branch, the gated branches and the free branch, open in the low phase of the clock before it"

# Scan flops and chain ends added in the layout
[[inserted]]
hold = { "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0, "u_core.u_scan_out_*/A" = 0 }
stage = "layout"
reason = "the flow swaps every core_clk and adc_clk flop for a scan flop and stitches the chains to the scan-out buffers, which the RTL ties low; test_mode is 0 in functional mode"
