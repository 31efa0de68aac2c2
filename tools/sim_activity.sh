#!/usr/bin/env bash
# Simulation that writes a SAIF file: sim_activity.sh FILELIST TOP SAIF SCOPE FROM_PS [OPTIONS AND PLUSARGS]
# The SAIF counts from FROM_PS (simulator ticks of 1 ps) to the end of the run, for the nets under SCOPE.
set -euo pipefail

filelist=$1
top=$2
saif=$3
scope=$4
from=$5
shift 5
exec poppy sim -f "$filelist" --top "$top" --threads "${SIM_THREADS:-1}" --activity "$saif" \
  --activity-scope "$scope" --activity-from "$from" "$@"
