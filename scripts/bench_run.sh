#!/usr/bin/env bash
# ==============================================================================
# bench_run.sh  Testbench run judged by its last line
# ==============================================================================

set -uo pipefail

usage() {
  echo "usage: bench_run.sh [-q] [-t TAG] [-a PATTERN] LABEL LOG COMMAND..." >&2
  exit 2
}

quiet=0
tag=SIM
assertion_pattern=
while getopts "qt:a:" option; do
  case "$option" in
    q) quiet=1 ;;
    t) tag="$OPTARG" ;;
    a) assertion_pattern="$OPTARG" ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ "$#" -ge 3 ] || usage
label="$1"
log="$2"
shift 2

# Run
mkdir -p "$(dirname "$log")"
if [ "$quiet" -eq 1 ]; then
  "$@" > "$log" 2>&1
  status=$?
else
  "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
fi

# Verdict
faults=0
if [ "$status" -ne 0 ]; then
  echo "$tag FAIL $label the simulation exited with $status, see $log"
  faults=1
fi
last="$(tail -n 1 "$log")"
if [ "$last" != "BENCH PASS" ]; then
  echo "$tag FAIL $label the last line is not BENCH PASS but '$last', see $log"
  faults=1
fi
if [ -n "$assertion_pattern" ]; then
  fired="$(grep -c -e "$assertion_pattern" "$log")"
  if [ "$fired" -ne 0 ]; then
    echo "$tag FAIL $label $fired assertions failed, the first: $(grep -m 1 -e "$assertion_pattern" "$log")"
    faults=1
  fi
fi
[ "$faults" -eq 0 ] && echo "$tag $label PASS"
exit "$faults"
