include = ["signoff/pdet.limits.toml", "signoff/pdet_common.toml"]
name = "pdet_rel2"
design = "build/pdet_rel2/src/design.json"

# Release 2.0 of part 0x5044, a new layout of the repaired logic with LANES = 6 (make rel2)
[vars]
build = "build/pdet_rel2"
final = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/6_final.gds"

# Coverage exclusion of rev_code, written here: its version bits come from tie cells and never toggle, since only a
# metal revision changes them. The coverage check counts no point in the module (cell instances and one assignment,
# no procedure), so a [[coverage.exclude]] entry for it matches nothing and fails.

# White-box runs, which count for coverage and mutants: SRAM faults planted in the kit's models, and the root clock
# gates watched from inside their cells
[[extra_bench]]
top = "pdet_tb"
files = ["build/pdet_rel2/src/tb/pdet_tb.sv"]
inc = ["build/pdet_rel2/src/tb"]
defines = ["WHITE_BOX"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault", "+test=idle", "+test=workload"]
