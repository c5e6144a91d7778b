#!/usr/bin/env bash
# usage: checks/scan_chains.sh NETLIST.v|LAYOUT.def [WORK]
# ECO_REGISTERS gives the number of spare flops that a metal-only ECO has made registers (default 0)
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:?usage: checks/scan_chains.sh NETLIST.v|LAYOUT.def [WORK]}
work=${2:-build/checks/scan}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"

fail() {
  echo "FAIL scan_chains $design: $*"
  exit 1
}

[ -s "$design" ] || fail "no netlist"

# a layout is turned into a netlist first
netlist=$design
if [[ $design == *.def ]]; then
  netlist=$work/netlist.v
  lefs=$(ls "$platform"/lef/asap7_tech_1x_*.lef "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef "$platform"/lef/fake*.lef)
  printf 'read_lef %s\n' $lefs > "$work/def_to_verilog.tcl"
  echo "read_def $design" >> "$work/def_to_verilog.tcl"
  echo "write_verilog $netlist" >> "$work/def_to_verilog.tcl"
  openroad -no_splash -exit "$work/def_to_verilog.tcl" > "$work/def_to_verilog.log" 2>&1 || fail "DEF not read"
fi

# chain lengths and polarities from the netlist
liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_2*.lib* "$platform"/lib/NLDM/fake*.lib)
NETLIST=$netlist LIBERTY="$liberty" CHAINS=$work/chains.svh \
  sta -no_splash -exit checks/scan_trace.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep -E '^(chain |not in a chain|flops outside|spare flop|ECO register)' "$work/trace.log"
[ $trace_status -eq 0 ] || fail "chains not traced, see $work/trace.log"

# shift simulation with cell models from Liberty
checks/cell_models.sh > /dev/null || fail "cell models not built"
rm -rf "$work/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_tb --timescale 1ns/1ps -I"$work" -Mdir "$work/obj" -o scan_tb \
  build/checks/cells/*.v sim/macros/*.sv "$netlist" checks/scan_tb.sv \
  > "$work/build.log" 2>&1 || fail "simulation not built, see $work/build.log"
"$work/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1
sim_status=$?
grep -E '^(chain|PASS|FAIL)' "$work/sim.log"
[ $sim_status -eq 0 ] && grep -q '^PASS scan_chains' "$work/sim.log" || fail "see $work/sim.log"
grep -q 'outside the chains, asynchronous resets aside: 0$' "$work/trace.log" || fail "flops outside the chains"
grep -q "^ECO registers outside the chains: ${ECO_REGISTERS:-0}\$" "$work/trace.log" \
  || fail "ECO registers outside the chains: $(grep -o '^ECO registers outside the chains: [0-9]*' "$work/trace.log" | grep -o '[0-9]*$'), ${ECO_REGISTERS:-0} expected"
echo "PASS scan_chains $design"
