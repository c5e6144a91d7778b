#!/usr/bin/env bash
# simulation models of the ASAP7 cells, built from the kit's Liberty into build/checks/cells
set -euo pipefail
cd "$(dirname "$0")/.."

liberty_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
out=build/checks/cells
mkdir -p "$out"

libs=()
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=($(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib* | head -1))
  done
done

# yosys leaves out the clock gates, whose function is a state table
reads=$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}")
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/yosys.log" 2>&1

# clock gates: latch transparent while CLK is low, enable is ENA or SE
gates=$(zcat -f "${libs[@]}" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u)
[ -n "$gates" ]
for gate in $gates; do
  cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$out/clock_gates.v"

# physical-only cells (taps, fill, decaps) have no Liberty function and get empty modules
lefs=$(ls "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef)
sed -n 's/^MACRO \(.*\)/\1/p' $lefs | sort -u > "$out/lef_cells.txt"
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out/cells.v" "$out/clock_gates.v" | sort -u > "$out/modelled.txt"
comm -23 "$out/lef_cells.txt" "$out/modelled.txt" | sed 's/.*/module & ();\nendmodule/' > "$out/physical.v"

grep -c '^module' "$out/cells.v" "$out/clock_gates.v" "$out/physical.v"
