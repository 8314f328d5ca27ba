#!/usr/bin/env bash
# the checks of every landing, each counted; any failure fails the run
set -uo pipefail

cd "$(dirname "$0")/.."

build="${BUILD:-build}"
threads="${THREADS:-8}"
out="$build/ci"
mkdir -p "$out"

passed=0
failed=0
failures=""

check() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name"
    fi
    tail -n 25 "$out/$name.log"
}

# function: lock, design, bench, coverage and mutants at each level
check lane_function signoff run signoff/plh_lane.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_lane"
check top_function signoff run signoff/plh_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_top"

# one census bank on the RTL: saturation, clear and request order
check census make BUILD="$build" THREADS="$threads" check-census

# the census memory pin rule at every census macro, in the top testbench's cases
check census_pins make BUILD="$build" THREADS="$threads" check-census-pins

# the top at 8 carriers, where tags 6 and 7 lock and are counted like the others
check carriers make BUILD="$build" THREADS="$threads" check-carriers

# each clock gate's enabled share of the top's workload, every lane's gates
# included, and the failing run with one enable tied high
check gate_duty make BUILD="$build" THREADS="$threads" check-gate-duty-top check-gate-duty-tied

# the lane through placement, with its constraint, macro, supply, floorplan and scan checks
check lane_flow make BUILD="$build" THREADS="$threads" ci-flow

# equivalence of that flow's last netlist with the RTL
check lane_equivalence make BUILD="$build" THREADS="$threads" equivalence

# release 1.6's layouts rebuilt from their commit and held to their digests,
# the metal-only change on them, its proof against the RTL, the spare pool
# that it leaves and the layers that it changes
check metal_eco make BUILD="$build" THREADS="$threads" eco-equivalence check-spares check-gds-xor

# constraints of each level against the limits, before routing
check early make BUILD="$build" THREADS="$threads" early

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
