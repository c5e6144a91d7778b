#!/usr/bin/env bash
# usage: checks/targets.sh LAYOUT.def [SS.spef TT.spef FF.spef]
# CLOCK_TREE=0 for a layout that has no clock tree yet; TARGETS_WORK names the folder for the logs
set -uo pipefail
cd "$(dirname "$0")/.."

layout=${1:?usage: checks/targets.sh LAYOUT.def [SS.spef TT.spef FF.spef]}
declare -A spef=([ss]=${2:-} [tt]=${3:-} [ff]=${4:-})
work=${TARGETS_WORK:-build/checks/targets}
mkdir -p "$work"
[ -s "$layout" ] || { echo "FAIL targets: no layout $layout"; exit 1; }

failed=0
for corner in ss tt ff; do
  for mode in func shift; do
    log=$work/$corner.$mode.log
    DEF=$layout CORNER=$corner MODE=$mode SPEF=${spef[$corner]} CLOCK_TREE=${CLOCK_TREE:-1} \
      openroad -no_splash -threads 4 -exit checks/targets.tcl > "$log" 2>&1
    status=$?
    grep -E '(PASS|FAIL)$|^  worst' "$log"
    # a session that stops before its figures fails as well
    if [ $status -ne 0 ] || ! grep -q 'clock_slew' "$log"; then
      echo "FAIL targets.$corner.$mode: exit $status, see $log"
      failed=1
    fi
  done
done
exit $failed
