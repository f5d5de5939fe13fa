#!/bin/bash
set -euo pipefail

usage="usage: scan_shift.sh DATABASE CHAIN_REPORT OUTPUT_DIR"
database=${1:?$usage}
chain_report=${2:?$usage}
out_dir=${3:?$usage}
mkdir -p "$out_dir"
rm -f "$out_dir"/{netlist.v,lengths.hex,cells.v,clock_gates.v,scan_shift.vvp,scan_shift.log}

# NETLIST AND CHAIN LENGTHS
CHECK_DB=$database CHAIN_REPORT=$chain_report CHECK_DIR=$out_dir \
  openroad -no_init -exit -threads 2 scripts/scan_shift.tcl > "$out_dir/netlist.log" 2>&1 \
  || { tail -5 "$out_dir/netlist.log"; echo "SCAN FAIL: netlist or chain table not written"; exit 1; }

# CELL MODELS
# Functions of every cell come from the slow-corner Liberty files of the three flavours that the flow reads.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L R SL; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    libs+=($lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*)
  done
done
reads=""
for lib in "${libs[@]}"; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$reads write_verilog -noattr $out_dir/cells.v" > "$out_dir/cells.log" 2>&1 \
  || { tail -5 "$out_dir/cells.log"; echo "SCAN FAIL: cell models not written"; exit 1; }

# Liberty gives no function for the clock gates: each size and flavour in the netlist gets the bench's model.
for gate in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$out_dir/netlist.v" | sort -u); do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  scan_shift_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' "$gate"
done > "$out_dir/clock_gates.v"

# SIMULATION
iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift.sv tb/models/fakeram7_256x32.sv "$out_dir/cells.v" "$out_dir/clock_gates.v" "$out_dir/netlist.v" \
  > "$out_dir/compile.log" 2>&1 \
  || { tail -20 "$out_dir/compile.log"; echo "SCAN FAIL: netlist does not compile"; exit 1; }
timeout 900 vvp -n "$out_dir/scan_shift.vvp" +lengths="$out_dir/lengths.hex" > "$out_dir/scan_shift.log" 2>&1 || true
grep -E '^(FAIL|chain|[0-9]+ shifts)' "$out_dir/scan_shift.log" || true

# VERDICT
# A run that stops or times out without its verdict line, or prints a failure beside a pass, fails.
if [ "$(tail -n 1 "$out_dir/scan_shift.log")" = "SCAN PASS" ] && ! grep -q '^FAIL' "$out_dir/scan_shift.log"; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL, see $out_dir/scan_shift.log"
  exit 1
fi
