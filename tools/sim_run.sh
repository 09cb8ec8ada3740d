#!/bin/sh
# ============================================================================
# sim_run.sh : simulator hook of the own netlist checks
# ============================================================================
# sim_run.sh [-w FROM_PS TO_PS ACTIVITY SCOPE] [-sdf MTM SCOPE SDF] TOP FILE... [+PLUSARG...]

set -eu

threads=${CHECK_SIM_THREADS:-4}
window=""
if [ "${1:-}" = "-w" ]; then
  window=yes
  from=$2 to=$3 activity=$4 scope=$5
  shift 5
fi
sdf=""
if [ "${1:-}" = "-sdf" ]; then
  sdf="$2:$3=$4"
  shift 4
fi
top=$1
shift

# A delayed run keeps the specify paths and drops the timing checks, because
# the synchronizers' first stages sample on purpose across their clocks.
# poppy's summary of the annotation is read back into one plain line, and a
# run without that summary fails.
if [ -n "$sdf" ]; then
  log=$(mktemp)
  status=0
  poppy sim -notimingchecks --threads "$threads" -sdf "$sdf" --top "$top" "$@" >"$log" 2>&1 || status=$?
  summary=$(grep -m 1 '^\[sdf\] ' "$log" || true)
  cells=$(echo "$summary" | sed -n 's/.* cells \([0-9]*\)\/\([0-9]*\) matched.*/\1 of \2/p')
  paths=$(echo "$summary" | sed -n 's/.* IOPATH \([0-9]*\) (\([0-9]*\) applied).*/\2 of \1/p')
  wires=$(echo "$summary" | sed -n 's/.* INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied.*/\2 of \1/p')
  # poppy adds a coverage clause only when an instance is short of full
  short=0
  if echo "$summary" | grep -q 'coverage: '; then
    short=$(echo "$summary" | sed -n 's/.*fully annotated (\([0-9]*\) partial, \([0-9]*\) not.*/\1 \2/p' | \
      awk '{ print $1 + $2 }')
  fi
  if [ -z "$cells" ] || [ -z "$paths" ] || [ -z "$wires" ] || [ -z "$short" ]; then
    cat "$log"
    rm -f "$log"
    echo "sim_run: no annotation summary from the simulator"
    exit 1
  fi
  echo "SDF annotated: cells $cells, paths $paths, wires $wires, instances short of full $short"
  cat "$log"
  rm -f "$log"
  exit $status
fi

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
