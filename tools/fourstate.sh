#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# fourstate.sh  Four-state simulation of a bench with Poppy
# ------------------------------------------------------------------------------
# Usage: tools/fourstate.sh FILE_LIST TOP SEED [PLUSARGS..]

set -euo pipefail

file_list=$1
top=$2
seed=$3
shift 3

# Netlists carry the kit's specify blocks, which hold no delays here.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify --timescale 1ns/1ps --threads 4 "$@"
