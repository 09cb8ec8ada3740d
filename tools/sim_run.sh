#!/bin/sh
# ============================================================================
# sim_run.sh : simulator hook of the own netlist checks
# ============================================================================
# sim_run.sh [-w FROM_PS TO_PS ACTIVITY SCOPE] TOP FILE... [+PLUSARG...]

set -eu

threads=${CHECK_SIM_THREADS:-4}
window=""
if [ "${1:-}" = "-w" ]; then
  window=yes
  from=$2 to=$3 activity=$4 scope=$5
  shift 5
fi
top=$1
shift

if [ -z "$window" ]; then
  exec poppy sim -nospecify --threads "$threads" --top "$top" "$@"
fi

# A run stopped by -timeout exits 1 like a failed one, so its end is read
# from the status file instead.
status=$activity.status
rm -f "$status" "$activity"
poppy sim -nospecify --threads "$threads" --top "$top" \
  --activity "$activity" --activity-scope "$scope" --activity-from "$from" \
  -timeout "$to" --status "$status" --status-ended "$@" || true
if [ ! -f "$status" ] || [ ! -f "$activity" ]; then
  echo "sim_run: no status or activity written"
  exit 1
fi
errors=$(sed -n '1s/^[a-z]* \([0-9]*\)$/\1/p' "$status")
ended=$(sed -n '2p' "$status")
if [ "$errors" != "0" ] || [ "$ended" != "timeout $to" ]; then
  echo "sim_run: window run ended as '$(tr '\n' ' ' < "$status")', not at $to ps without error"
  exit 1
fi
