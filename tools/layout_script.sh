#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# layout_script.sh  A Tcl script of the layout tool, outside make
# ------------------------------------------------------------------------------
# Usage: tools/layout_script.sh SCRIPT

set -euo pipefail

exec laypnr -exit "$1"
