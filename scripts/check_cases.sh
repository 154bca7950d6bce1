#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_cases.sh  Case sets regenerated against the committed ones
# ------------------------------------------------------------------------------
# Usage: scripts/check_cases.sh [--reference DIR] OUT_DIR

set -uo pipefail
cd "$(dirname "$0")/.."

reference=tests/cases
if [[ ${1:-} == --reference ]]; then
    reference=$2
    shift 2
fi
if [[ $# -ne 1 ]]; then
    echo "usage: scripts/check_cases.sh [--reference DIR] OUT_DIR" >&2
    exit 2
fi
out=$1
generated=$out/generated

# The sets that the specification's testbench reads
sets="workload nested strings errors backpressure tables reset_core reset_reg reset_min mbist"

rm -rf "$generated"
mkdir -p "$generated"
if ! python3 model/gen_cases.py --out "$generated" > "$out/gen_cases.log" 2>&1; then
    cat "$out/gen_cases.log"
    echo "cases: the generator failed: FAIL"
    exit 1
fi

# Every file of both sides, so that a file missing on either side counts
files=0
differ=0
for set in $sets; do
    if [[ ! -d $reference/$set || ! -d $generated/$set ]]; then
        echo "cases: $set missing in $reference or in the generated sets"
        differ=$((differ + 1))
        continue
    fi
    names=$( (cd "$reference/$set" && ls; cd - > /dev/null; cd "$generated/$set" && ls) | sort -u)
    for name in $names; do
        files=$((files + 1))
        if ! cmp "$reference/$set/$name" "$generated/$set/$name"; then
            differ=$((differ + 1))
        fi
    done
done

if (( differ == 0 && files > 0 )); then
    echo "cases: $files of $files files of 10 sets regenerate byte for byte: pass"
else
    echo "cases: $differ of $files files of 10 sets differ from $reference: FAIL"
    exit 1
fi
