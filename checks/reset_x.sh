#!/usr/bin/env bash
# usage: checks/reset_x.sh rtl|NETLIST.v
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:?usage: checks/reset_x.sh rtl|NETLIST.v}
simulate=${SIMULATE:-tools/simulate}
work=build/checks/reset_x
mkdir -p "$work"

fail() {
  echo "FAIL reset_x $design: $*"
  exit 1
}

[ -x "$simulate" ] || fail "no simulator hook $simulate"

# sources
if [ "$design" = rtl ]; then
  files=(${RTL_DIR:-rtl}/*.sv sim/macros/*.sv sim/cells/*.sv)
else
  [ -s "$design" ] || fail "no netlist"
  checks/cell_models.sh > /dev/null || fail "cell models not built"
  files=(build/checks/cells/*.v sim/macros/*.sv "$design")
fi

"$simulate" reset_x_tb "${files[@]}" checks/reset_x_tb.sv > "$work/sim.log" 2>&1
status=$?

# a run that stops early prints no verdict, so only the verdict line passes
grep -E '^[a-z_0-9]+ (= |wrong)' "$work/sim.log" | head -30
if [ $status -ne 0 ] || ! grep -q '^PASS reset_x' "$work/sim.log"; then
  grep -E "error|ERROR" "$work/sim.log" | head -5
  fail "see $work/sim.log"
fi
echo "PASS reset_x $design"
