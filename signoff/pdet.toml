include = ["signoff/pdet.limits.toml", "signoff/pdet_common.toml"]
design = "design.json"

# The routed database before the ECO is judged with -D final=5_route, for its parasitics
[vars]
build = "build/pdet"
final = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/6_final.gds"

# White-box runs, which count for coverage and mutants: SRAM faults planted in the kit's models, and the root clock
# gates watched from inside their cells
[[extra_bench]]
top = "pdet_tb"
files = ["tb/pdet_tb.sv"]
inc = ["tb"]
defines = ["WHITE_BOX"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault", "+test=idle", "+test=workload"]
