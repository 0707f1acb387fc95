#!/usr/bin/env bash
# usage: tools/poppy_xprop.sh SOURCES.f SEED [PLUSARG...]
# Runs dpsd_tb in the simulator's four-state mode, in which registers start unknown.
set -euo pipefail
sources=$1
seed=$2
shift 2
exec poppy sim -f "$sources" +define+FUNCTIONAL --top dpsd_tb --seed "$seed" "$@"
