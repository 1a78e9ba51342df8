# Common setup of the final-netlist simulations

sims_dir=${SIMS:-build/sims}
sim_src=${SIM_SRC:-tests/sims}
build=${BUILD:-build/pdet}
kit_refs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$sims_dir"

# Pick the given netlist, else the routed one, else one written from the placed database
pick_netlist() {
    local given="$1"
    if [ -n "$given" ]; then
        netlist="$given"
    elif [ -f "$build/6_final.v" ]; then
        netlist=$build/6_final.v
    else
        netlist=$sims_dir/pdet_place.v
        if [ ! -f "$build/3_place.odb" ]; then
            echo "$tag: FAIL, neither $build/6_final.v nor $build/3_place.odb exists"
            exit 1
        fi
        if [ ! -f "$netlist" ] || [ "$build/3_place.odb" -nt "$netlist" ]; then
            echo "$tag: writing $netlist from $build/3_place.odb"
            DATABASE=$build/3_place.odb NETLIST=$netlist \
                openroad -no_init -exit tests/sims/write_netlist.tcl > "$sims_dir/write_netlist.log" 2>&1 || {
                echo "$tag: FAIL, openroad could not write the netlist, see $sims_dir/write_netlist.log"
                exit 1
            }
        fi
    fi
    if [ ! -f "$netlist" ]; then
        echo "$tag: FAIL, no netlist at $netlist"
        exit 1
    fi
    echo "$tag: netlist $netlist"
}

# Build cell models from the kit's Liberty. They clock on nonblocking assignments, so a zero-delay run does not
# depend on the event order across the gated branches, as it does with the kit's UDP models.
cell_models=$sims_dir/cells_liberty.v
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ ! -f "$cell_models" ] || [ "$cell_liberty" -nt "$cell_models" ]; then
    echo "$tag: building cell models from $cell_liberty"
    yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $cell_models.$$" || {
        echo "$tag: FAIL, yosys could not read the Liberty"
        exit 1
    }
    mv "$cell_models.$$" "$cell_models"
fi

# The clock gate has no Liberty function, and the bond pads no function at all
models=(
    "$cell_models"
    tests/sims/sg13g2_slgcp_1.v
    tests/sims/bondpad_70x70.v
    "$kit_refs/sg13g2_io/verilog/sg13g2_io.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Compile a testbench against a design and run it, failing unless the pass line appears
run_bench() {
    local name="$1" top="$2" pass_line="$3"
    shift 3
    local design=() plusargs=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        design+=("$1")
        shift
    done
    [ $# -gt 0 ] && shift
    plusargs=("$@")

    echo "$tag: compiling $name from $sim_src/$top.v, log in $sims_dir/$name.log"
    if ! iverilog -g2012 -DFUNCTIONAL "-I$sim_src" -s "$top" -o "$sims_dir/$name.vvp" \
        "$sim_src/$top.v" "${models[@]}" "${design[@]}" > "$sims_dir/$name.log" 2>&1; then
        grep -v "^\s*:" "$sims_dir/$name.log" | head -20
        echo "$tag: FAIL, $name does not compile"
        return 1
    fi

    echo "$tag: running $name"
    local start=$SECONDS
    stdbuf -oL vvp -n "$sims_dir/$name.vvp" "${plusargs[@]}" 2>&1 | tee -a "$sims_dir/$name.log" \
        | grep --line-buffered -E "^(${tag#sim_}:|[A-Z ]+ (PASS|FAIL))"
    echo "$tag: $name took $((SECONDS - start)) s"
    if ! grep -q "^$pass_line" "$sims_dir/$name.log"; then
        echo "$tag: FAIL, $name did not print $pass_line"
        return 1
    fi
}
