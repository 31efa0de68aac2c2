#!/usr/bin/env bash
# Four-state simulation with Poppy: simulate.sh FILELIST TOP [OPTIONS AND PLUSARGS]
set -euo pipefail

filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" --threads "${SIM_THREADS:-1}" "$@"
