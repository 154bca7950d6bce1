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

passed=0
failed=0
failed_steps=()

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# step NAME COMMAND..: runs one step with its output in build/ci/NAME.log and
# its last lines on the console.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" < /dev/null > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        tail -30 "build/ci/$name.log"
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# skip NAME REASON: a step that cannot run counts as failed.
skip() {
    failed=$((failed + 1))
    failed_steps+=("$1")
    echo "=== $1"
    echo "--- $1 FAILED: not run, $2"
}

step_passed() {
    [[ " ${failed_steps[*]} " != *" $1 "* ]]
}

# ------------------------------------------------------------------------------
# Sources and bench
# ------------------------------------------------------------------------------

# Coverage and mutants are held from RTL freeze on.
signoff_groups=lock,design,bench,coverage,mutants
step signoff-bench signoff run signoff/dser.toml --only "$signoff_groups" -j 8
step xprop-rtl scripts/xprop_sim.sh rtl build/dft/xprop/rtl
step bound-checks make bound-checks
step macro-duty make macro-duty
step copy-check make copy-check
step cases-check make cases-check
step window-sim-rtl scripts/window_sim.sh rtl build/ci/window_sim_rtl

# ------------------------------------------------------------------------------
# Three-lane RTL
# ------------------------------------------------------------------------------
# The level's design file names its lane count and its copy of the
# specification's bench. The enum kind, window, assertion and memory test runs
# take the lane count from the level.

step design-dser3 make build/flow3/design.json LEVEL=dser3
if step_passed design-dser3; then
    step signoff-bench-dser3 signoff run signoff/dser3.toml --only lock,design,bench --out build/signoff/dser3_ci -j 8
else
    skip signoff-bench-dser3 "the three-lane design file was not made"
fi
step enum-sim-rtl3 env DSER_LANES=3 scripts/enum_sim.sh rtl build/ci/enum_sim_rtl3
step window-sim-rtl3 env DSER_LANES=3 scripts/window_sim.sh rtl build/ci/window_sim_rtl3
step bound-checks-rtl3 make bound-checks LEVEL=dser3
step mbist-gate-rtl3 make mbist-gate LEVEL=dser3 MBIST_NETLIST=rtl

# ------------------------------------------------------------------------------
# Metal-only round and the enum kind bench
# ------------------------------------------------------------------------------
# The round needs the final layout, which CI does not build, so only its
# configurations are read here. The bench of CTRL[2] runs in four states on
# the RTL.

for config in signoff/dser_eco.toml signoff/dser_1ghz_eco.toml; do
    step "validate-$(basename "$config" .toml)" signoff validate "$config"
done
step enum-sim-rtl scripts/enum_sim.sh rtl build/ci/enum_sim_rtl

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------

step place make place
if step_passed place; then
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
    for name in netlist equiv early floorplan-check spares-check spares-check-bad pin-order-check xprop-netlists scan-shift scan-shift-fault mbist-gate; do
        skip "$name" "the layout through placement failed"
    done
fi

# ------------------------------------------------------------------------------
# Three-lane layout through placement
# ------------------------------------------------------------------------------
# The derivative's flow runs beside the 850 MHz grade's to global and detailed
# placement, with equivalence of its placed netlist and the early sign-off on
# its DEF. Its scan, four-state and memory test runs on netlists are left to
# make signoff LEVEL=dser3, to keep CI near its time.

step place-dser3 make place LEVEL=dser3
if step_passed place-dser3; then
    step equiv-dser3 make equiv LEVEL=dser3
    step early-dser3 make early LEVEL=dser3
    step floorplan-check-dser3 make floorplan-check LEVEL=dser3
    step spares-check-dser3 make spares-check LEVEL=dser3
    step pin-order-check-dser3 make pin-order-check LEVEL=dser3
else
    for name in equiv-dser3 early-dser3 floorplan-check-dser3 spares-check-dser3 pin-order-check-dser3; do
        skip "$name" "the three-lane layout through placement failed"
    done
fi

# ------------------------------------------------------------------------------
# Constraints of the 1 GHz grade
# ------------------------------------------------------------------------------
# The grade's constraints are held to its locked limits on its synthesized
# netlist. A placement of the grade and the early run on its DEF would add
# about ten minutes, against four for these two steps.

step synth-1ghz make synth GRADE=1ghz
if step_passed synth-1ghz; then
    step early-1ghz make early-synth GRADE=1ghz
else
    skip early-1ghz "the synthesis at 1 GHz failed"
fi

# ------------------------------------------------------------------------------
# Bad cases of the checks
# ------------------------------------------------------------------------------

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
step macro-duty-bad make macro-duty-bad
step copy-check-bad make copy-check-bad
step cases-check-bad make cases-check-bad

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if (( failed > 0 )); then
    echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
