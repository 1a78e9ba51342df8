include = ["signoff/pdet.limits.toml", "signoff/pdet_common.toml"]
name = "pdet_eco3"
design = "build/pdet_eco3/src/design.json"

# Release 1.3, a metal-only change on the spare cells of release 1.2's final database (make eco3)
[vars]
build = "build/pdet_eco3"
base = "build/pdet_eco2"
final = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix on the spare cells of release 1.2, routed on Metal1 to Metal4 and Via1 to Via3 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The patch changes 19 nets (build/pdet_eco3/reports/changed_nets.txt). The frozen check counts the database fill as
# one more net, and the change takes 5 fill shapes off the new wires, so the bound is the 19 nets and the fill.
[[goal]]
figure = "nets_rerouted"
max = 20

[[goal]]
figure = "power_mw"
max = 46.8

# Coverage exclusion of rev_code, written here: its version bits come from tie cells and never toggle, since only a
# metal revision changes them. The coverage check counts no point in the module (cell instances and one assignment,
# no procedure), so a [[coverage.exclude]] entry for it matches nothing and fails.

[[extra_bench]]
top = "pdet_tb"
files = ["build/pdet_eco3/src/tb/pdet_tb.sv"]
inc = ["build/pdet_eco3/src/tb"]
defines = ["WHITE_BOX"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault", "+test=idle", "+test=workload"]
