#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# fourstate_cached.sh  Four-state simulation reusing one compiled image
# ------------------------------------------------------------------------------
# Usage: tools/fourstate_cached.sh CACHE_DIR FILE_LIST TOP SEED [PLUSARGS..]

set -euo pipefail

cache_dir=$1
file_list=$2
top=$3
seed=$4
shift 4
mkdir -p "$cache_dir"

# Plusargs are read at run time, so every run after the first takes the
# image from the cache. Netlists carry the kit's specify blocks, which hold no
# delays here.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify --timescale 1ns/1ps \
    --threads 4 --cache "$cache_dir" "$@"
