#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# test.sh  Checks of the block through placement
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
if [[ -z ${HOME:-} || ! -w ${HOME:-/nonexistent} ]]; then
    export HOME=$(mktemp -d)
fi
mkdir -p build build/ci

results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# The steps run in lanes side by side, each lane in order. A step's output goes
# to build/ci/NAME.log and its outcome to build/ci/results/NAME, which the
# summary counts.

# step NAME COMMAND..: runs one step and prints its outcome in one write, so
# the lanes' lines do not mix.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" < /dev/null > "build/ci/$name.log" 2>&1; then
        echo pass > "$results/$name"
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        echo fail > "$results/$name"
        printf '%s\n--- %s FAILED in %s s\n' "$(tail -30 "build/ci/$name.log")" "$name" "$((SECONDS - start))"
    fi
}

# skip NAME REASON: a step that cannot run counts as failed.
skip() {
    echo "not run, $2" > "$results/$1"
    echo "--- $1 FAILED: not run, $2"
}

step_passed() {
    [[ $(cat "$results/$1" 2>/dev/null) == pass ]]
}

# lane NAME FUNCTION: runs a lane in the background. A lane that does not reach
# its end leaves no mark, and the summary fails it.
lanes=()
lane() {
    lanes+=("$1")
    ( "$2"; touch "$results/.$1.done" ) &
}

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
# Coverage and mutants are held from RTL freeze on. The three-lane level reads
# its own design file, which comes first.

step design-dser3 make build/flow3/design.json LEVEL=dser3

bench_lane() {
    step signoff-bench signoff run signoff/dser.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/dser_ci -j 8
    if step_passed design-dser3; then
        step signoff-bench-dser3 signoff run signoff/dser3.toml --only lock,design,bench --out build/signoff/dser3_ci -j 8
    else
        skip signoff-bench-dser3 "the three-lane design file was not made"
    fi
}

# ------------------------------------------------------------------------------
# RTL runs, configurations and bad cases
# ------------------------------------------------------------------------------
# The enum kind, window, release, assertion, lockstep and memory test runs take
# the lane count from the level. The metal-only rounds need the final layout,
# which CI does not build, so only their configurations are read here.

rtl_lane() {
    step bound-checks make bound-checks
    step macro-duty make macro-duty
    step copy-check make copy-check
    step cases-check make cases-check
    step window-sim-rtl scripts/window_sim.sh rtl build/ci/window_sim_rtl
    step enum-sim-rtl scripts/enum_sim.sh rtl build/ci/enum_sim_rtl
    step enum-sim-rtl3 env DSER_LANES=3 scripts/enum_sim.sh rtl build/ci/enum_sim_rtl3
    step window-sim-rtl3 env DSER_LANES=3 scripts/window_sim.sh rtl build/ci/window_sim_rtl3
    step release-sim-rtl scripts/release_sim.sh rtl build/ci/release_sim_rtl
    step release-sim-rtl3 env DSER_LANES=3 scripts/release_sim.sh rtl build/ci/release_sim_rtl3
    step access-sim-rtl scripts/access_sim.sh rtl build/ci/access_sim_rtl
    step access-sim-rtl3 env DSER_LANES=3 scripts/access_sim.sh rtl build/ci/access_sim_rtl3
    if step_passed design-dser3; then
        step bound-checks-rtl3 make bound-checks LEVEL=dser3
    else
        skip bound-checks-rtl3 "the three-lane design file was not made"
    fi
    step mbist-gate-rtl3 make mbist-gate LEVEL=dser3 MBIST_NETLIST=rtl
    step lockstep make lockstep
    step lockstep-dser3 make lockstep LEVEL=dser3


    step floorplan-check-bad make floorplan-check-bad
    step pin-order-check-bad make pin-order-check-bad
    step abstract-check-bad make abstract-check-bad
    step sdc-check-bad make sdc-check-bad
    step xprop-bad make xprop-bad
    step slvt-check-bad make slvt-check-bad
    step port-clocks-bad make port-clocks-bad
    step mbist-gate-bad make mbist-gate-bad MBIST_NETLIST=rtl
    step bound-checks-bad make bound-checks-bad
    step bound-checks-bad-dser3 make bound-checks-bad LEVEL=dser3
    step release-sim-bad make release-sim-bad
    step release-sim-bad-dser3 make release-sim-bad LEVEL=dser3
    step access-sim-bad make access-sim-bad
    step macro-duty-bad make macro-duty-bad
    step copy-check-bad make copy-check-bad
    step cases-check-bad make cases-check-bad
    step lockstep-bad make lockstep-bad
}

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------
# The four-state run on the RTL shares its folder with the one on the netlists,
# so it runs in this lane.

layout_lane() {
    step xprop-rtl scripts/xprop_sim.sh rtl build/dft/xprop/rtl
    step place make place
    if step_passed place; then
        step area-classes-bad make area-classes-bad
        step area-gates-bad make area-gates-bad
        step netlist make netlist
        step equiv make equiv
        step early make early
        step floorplan-check make floorplan-check
        step spares-check make spares-check
        step spares-check-bad make spares-check-bad
        step pin-order-check make pin-order-check
        step xprop-netlists make xprop
        step scan-shift make scan-shift
        step scan-shift-fault make scan-shift-fault
        step mbist-gate make mbist-gate MBIST_NETLIST=build/flow/8_place.v
    else
        local name
        for name in area-classes-bad area-gates-bad netlist equiv early floorplan-check spares-check spares-check-bad pin-order-check xprop-netlists \
                scan-shift scan-shift-fault mbist-gate; do
            skip "$name" "the layout through placement failed"
        done
    fi
}

# ------------------------------------------------------------------------------
# Three-lane layout through placement
# ------------------------------------------------------------------------------
# The derivative's flow runs to global and detailed placement, with equivalence
# of its placed netlist and the early sign-off on its DEF. Its scan, four-state
# and memory test runs on netlists are left to make signoff LEVEL=dser3.

layout3_lane() {
    step place-dser3 make place LEVEL=dser3
    if step_passed place-dser3 && step_passed design-dser3; then
        step equiv-dser3 make equiv LEVEL=dser3
        step early-dser3 make early LEVEL=dser3
        step floorplan-check-dser3 make floorplan-check LEVEL=dser3
        step spares-check-dser3 make spares-check LEVEL=dser3
        step pin-order-check-dser3 make pin-order-check LEVEL=dser3
    else
        local name
        for name in equiv-dser3 early-dser3 floorplan-check-dser3 spares-check-dser3 pin-order-check-dser3; do
            skip "$name" "the three-lane layout through placement or its design file failed"
        done
    fi
}

# ------------------------------------------------------------------------------
# Constraints of the 1 GHz grade
# ------------------------------------------------------------------------------
# The grade's constraints are held to its locked limits on its synthesized
# netlist.

grade_lane() {
    step synth-1ghz make synth GRADE=1ghz
    if step_passed synth-1ghz; then
        step early-1ghz make early-synth GRADE=1ghz
    else
        skip early-1ghz "the synthesis at 1 GHz failed"
    fi
}

lane bench bench_lane
lane rtl rtl_lane
lane layout layout_lane
lane layout3 layout3_lane
lane grade grade_lane
wait

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

passed=0
failed=0
failed_steps=()
for result in "$results"/*; do
    name=$(basename "$result")
    if [[ $(cat "$result") == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
    fi
done
for name in "${lanes[@]}"; do
    if [[ ! -e "$results/.$name.done" ]]; then
        failed=$((failed + 1))
        failed_steps+=("lane-$name")
        echo "--- lane $name FAILED: it did not reach its end"
    fi
done

if (( failed > 0 )); then
    echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
