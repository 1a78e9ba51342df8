#!/usr/bin/env bash
# Mutant equivalence proof
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
    echo "usage: tests/proofs/prove.sh MODULE MUTANT" >&2
    exit 2
fi
module=$1
mutant=$2
tag="proof $mutant"
out="${PROOFS:-build/proofs}/$mutant"
engines=${ENGINES:-bmc pdr kind}
limit=${PROOF_TIMEOUT:-1200}

# Write the mutated module and the miter from the sources under PROOF_RTL
export PROOF_RTL=${PROOF_RTL:-rtl}
python3 tests/proofs/mutate.py "$mutant" "$out" --rtl "$PROOF_RTL" --lanes "${LANES:-6}" || {
    echo "$tag: UNDECIDED, no mutant written"
    exit 2
}
export PROOF_DIR="$out"

# Try the engines in turn until one decides
for engine in $engines; do
    log="$out/$engine.log"
    echo "$tag: $engine on tests/proofs/$module.sby, log in $log"

    # Remove the last status first, so that a run which dies early cannot leave an old verdict behind
    rm -rf "$out/$engine"
    start=$SECONDS
    timeout --kill-after=30 "$limit" sby -f -d "$out/$engine" "tests/proofs/$module.sby" "$engine" > "$log" 2>&1
    seconds=$((SECONDS - start))

    # Take the verdict from the status file alone, which sby writes only when it finishes
    status=$(awk 'NR == 1 {print $1}' "$out/$engine/status" 2>/dev/null)
    depth=$(awk -v task="$engine:" '$1 == task && $2 == "depth" {print $3}' "tests/proofs/$module.sby")
    case "$engine:${status:-none}" in
        *:FAIL)
            trace=$(grep -o "counterexample trace[^:]*: .*" "$log" | head -n 1 | awk '{print $NF}')
            failed=$(grep -o "failed assertion [^ ]*" "$log" | head -n 1 | awk '{print $3}')
            step=$(grep -o "failed assertion .* step [0-9]*" "$log" | head -n 1 | awk '{print $NF}')
            echo "$tag: FAILED by $engine in $seconds s, ${failed:-an output} differs at step ${step:-?}," \
                "trace ${trace:-not written}"
            exit 1
            ;;
        bmc:PASS)
            echo "$tag: $engine finds no difference within $depth steps, in $seconds s"
            ;;
        *:PASS)
            echo "$tag: PROVED by $engine in $seconds s"
            exit 0
            ;;
        *:none)
            echo "$tag: $engine stopped after $seconds s without a status (time-out of $limit s or crash)"
            ;;
        *)
            reached=$(grep -o "Checking assertions in step [0-9]*" "$log" | tail -n 1 | awk '{print $NF}')
            echo "$tag: $engine returns $status after $seconds s${reached:+, checked to step $reached}"
            ;;
    esac
done

echo "$tag: UNDECIDED after $engines"
exit 2
