include = ["signoff/pdet.limits.toml", "signoff/pdet_common.toml"]
name = "pdet_eco2"
design = "build/pdet_eco2/src/design.json"

# Release 1.2, made as an ECO on the final database of release 1.1 (make eco2)
[vars]
build = "build/pdet_eco2"
base = "build/pdet_eco1"
final = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "a power recovery and metal revision on the frozen layout of release 1.1"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "power_mw"
max = 46.8

# Coverage exclusion of rev_code, written here: its version bits come from tie cells and never toggle, since only a
# metal revision changes them. The coverage check counts no point in the module (cell instances and one assignment,
# no procedure), so a [[coverage.exclude]] entry for it matches nothing and fails.

[[extra_bench]]
top = "pdet_tb"
files = ["build/pdet_eco2/src/tb/pdet_tb.sv"]
inc = ["build/pdet_eco2/src/tb"]
defines = ["WHITE_BOX"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault", "+test=idle", "+test=workload"]
