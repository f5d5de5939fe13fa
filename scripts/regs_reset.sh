#!/bin/bash
set -euo pipefail

usage="usage: LANES=N regs_reset.sh SOURCE_ROOT OUTPUT_DIR"
source_root=${1:?$usage}
out_dir=${2:?$usage}
lanes=${LANES:?LANES must name the lane count that the flow builds}
mkdir -p "$out_dir"
rm -f "$out_dir"/{regs_reset.vvp,compile.log,endpoints.log,regs.json} "$out_dir"/run_*.log

# Icarus does not read concurrent assertions, so the check compiles a copy of the RTL without them.
# The bench runs them; a copy that still holds "assert property" fails here.
rtl=()
mkdir -p "$out_dir/rtl"
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$source_root/design.json"); do
  copy="$out_dir/rtl/$(basename "$file")"
  python3 -c '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bassert\s+property\s*\((?:[^;]|\n)*?\)\s*;", "", text)
if "assert property" in text:
    sys.exit(sys.argv[1] + ": an assertion was not removed")
open(sys.argv[2], "w").write(text)
' "$source_root/$file" "$copy"
  rtl+=("$copy")
done

# LCLK ENDPOINT OF THE ACLK RESET
# The bench delays the aclk reset at the lclk flop that takes it. Yosys finds every flop and clock
# gate that aclk_reset reaches without passing a flop, and the check stops unless exactly one of them
# is on lclk and it is a plain rising-edge flop whose input is aclk_reset itself.
yosys -q -p "read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib;
  read_slang --top jtx_regs -G LANES=$lanes --ignore-assertions ${rtl[*]}; hierarchy -top jtx_regs;
  proc; flatten; opt_clean; write_json $out_dir/regs.json" > "$out_dir/endpoints.log" 2>&1 \
  || { tail -20 "$out_dir/endpoints.log"; echo "REGS RESET FAIL: Yosys does not read jtx_regs"; exit 1; }
endpoint=$(python3 - "$out_dir/regs.json" <<'EOF'
import json, sys

module = json.load(open(sys.argv[1]))["modules"]["jtx_regs"]
cells = module["cells"]
ports = module["ports"]
reset_bit = ports["aclk_reset"]["bits"][0]
clock_ports = {ports[name]["bits"][0]: name for name in ("aclk", "lclk")}
flop_types = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
gate_type = "ICGx1_ASAP7_75t_R"

drivers = {}
readers = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, str):
                continue
            if cell["port_directions"][port] == "output":
                drivers[bit] = (name, port)
            else:
                readers.setdefault(bit, []).append((name, port))

def clock_of(bit):
    seen = set()
    while bit not in clock_ports:
        if bit in seen or bit not in drivers:
            sys.exit("no clock port drives net bit %s" % bit)
        seen.add(bit)
        name, port = drivers[bit]
        if cells[name]["type"] != gate_type or port != "GCLK":
            sys.exit("%s drives a clock" % name)
        bit = cells[name]["connections"]["CLK"][0]
    return clock_ports[bit]

# Forward through combinational cells to the first flops and clock gates
endpoints = set()
frontier = [reset_bit]
seen = {reset_bit}
while frontier:
    bit = frontier.pop()
    for name, port in readers.get(bit, []):
        kind = cells[name]["type"]
        if kind in flop_types or kind == gate_type:
            endpoints.add((name, port))
            continue
        if not kind.startswith("$"):
            sys.exit("aclk_reset reaches cell %s of type %s" % (name, kind))
        for output, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"][output] != "output":
                continue
            for next_bit in bits:
                if not isinstance(next_bit, str) and next_bit not in seen:
                    seen.add(next_bit)
                    frontier.append(next_bit)

lclk_endpoints = []
for name, port in sorted(endpoints):
    if "CLK" not in cells[name]["connections"]:
        sys.exit("aclk_reset reaches %s, which has no clock pin" % name)
    if clock_of(cells[name]["connections"]["CLK"][0]) == "lclk":
        lclk_endpoints.append((name, port))
if len(lclk_endpoints) != 1:
    sys.exit("aclk_reset reaches %d lclk endpoints: %s" % (len(lclk_endpoints), lclk_endpoints))

name, port = lclk_endpoints[0]
cell = cells[name]
if (cell["type"] != "$dff" or port != "D" or cell["connections"]["D"] != [reset_bit]
        or int(cell["parameters"]["CLK_POLARITY"], 2) != 1
        or cell["connections"]["CLK"] != ports["lclk"]["bits"]):
    sys.exit("the lclk endpoint %s is not a rising-edge lclk flop of aclk_reset alone" % name)
names = [net for net, data in module["netnames"].items()
         if data["bits"] == cell["connections"]["Q"] and not data["hide_name"]]
if not names:
    sys.exit("the lclk endpoint %s has no named output" % name)
print(min(names, key=len))
EOF
) || { echo "REGS RESET FAIL: the lclk endpoint of aclk_reset is not known"; exit 1; }
echo "lclk endpoint of aclk_reset: $endpoint"

# Kit cells in the RTL wrappers take the platform's own four-state models, read where they lie.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
libraries=()
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v; do
  libraries+=(-l "$models/$file")
done

iverilog -g2012 -o "$out_dir/regs_reset.vvp" -s regs_reset_tb -P regs_reset_tb.LANES="$lanes" \
  -DRESET_ENDPOINT="dut.$endpoint" "${libraries[@]}" \
  scripts/regs_reset.sv tb/models/fakeram7_256x32.sv "${rtl[@]}" > "$out_dir/compile.log" 2>&1 \
  || { tail -20 "$out_dir/compile.log"; echo "REGS RESET FAIL: RTL does not compile"; exit 1; }

# SWEEP
# A run is one reset, an lclk skew and an lclk-side delay of the aclk reset, in ps. The delays keep
# lclk and aclk edges aligned and reach nearly an aclk period, the aclk reset pin's maximum delay.
# The skews move every lclk edge, which also shifts the request and acknowledge crossings by a
# cycle, and they are kept because on the bad input they fail cases that no delay reaches.
# The overlapping resets come last, split into parts by the offset between the two pins.
runs=("lclk 0 0")
for delay in -400 0 100 200 300 400 600 800 1000 1200 1400 1700; do
  runs+=("aclk 0 $delay")
done
for skew in -400 -200 200 400; do
  runs+=("aclk $skew 0")
done
overlap_parts=4
for part in $(seq 0 $((overlap_parts - 1))); do
  runs+=("overlap 0 0 $part")
done

# Four simulations at a time
seed=1
running=0
for run in "${runs[@]}"; do
  read -r reset skew delay part <<< "$run"
  timeout 1200 vvp -n "$out_dir/regs_reset.vvp" +reset="$reset" +skew="$skew" +delay="$delay" +seed="$seed" \
    +part="${part:-0}" +parts="$overlap_parts" > "$out_dir/run_${reset}_${skew}_${delay}${part:+_$part}.log" 2>&1 &
  seed=$((seed + 1))
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# VERDICT
# A run that stops or times out without its verdict line, or prints a failure beside a pass, fails.
# So does a sweep in which no assertion falls in the first stage's aperture, or all resolve one way,
# and an overlap sweep that never leaves the last commit in force or ends without the reset values.
trials=0
failed=0
aperture=0
resolved=0
complete=1
for run in "${runs[@]}"; do
  read -r reset skew delay part <<< "$run"
  log=$out_dir/run_${reset}_${skew}_${delay}${part:+_$part}.log
  grep '^FAIL' "$log" || true
  count=$(sed -n 's/^\([0-9]*\) trials with the .* reset at skew .* ps and delay .* ps, \([0-9]*\) failed, \([0-9]*\) in the aperture, \([0-9]*\) resolved new$/\1 \2 \3 \4/p' "$log")
  last=$(tail -n 1 "$log")
  if [ -z "$count" ] || { [ "$last" != "REGS RESET PASS" ] && [ "$last" != "REGS RESET FAIL" ]; }; then
    echo "FAIL $reset reset, skew $skew ps, delay $delay ps${part:+, part $part}: the run ended without its verdict, see $log"
    complete=0
    continue
  fi
  if [ "$reset" = overlap ] && ! grep -q '^overlap outcomes: ' "$log"; then
    echo "FAIL overlap reset, part $part: the run gave no outcomes, see $log"
    complete=0
    continue
  fi
  read -r run_trials run_failed run_aperture run_resolved <<< "$count"
  echo "$reset reset, skew $skew ps, delay $delay ps${part:+, part $part}: $run_trials trials, $run_failed failed"
  trials=$((trials + run_trials))
  failed=$((failed + run_failed))
  aperture=$((aperture + run_aperture))
  resolved=$((resolved + run_resolved))
done
echo "$trials trials, $failed failed"
echo "$aperture assertions in the first stage's aperture, $resolved resolved to the new value"
if [ "$resolved" = 0 ] || [ "$resolved" = "$aperture" ]; then
  echo "FAIL the first stage did not resolve both ways"
  complete=0
fi

# OVERLAP OUTCOMES
# The margin is the shortest release of lclk_rst_n after the aclk_rst_n assertion from which every
# longer release in the sweep gave the reset values. The specification asks for eight lclk cycles.
overlap_logs=("$out_dir"/run_overlap_*.log)
summary=$(cat "${overlap_logs[@]}" | awk '
  /^overlap outcomes: / { reset += $3; first += $6; pending += $9; runs++ }
  /^release -?[0-9]+ ps, -?[0-9.]+ lclk cycles: / { cycles[$2] = $4; other_at[$2] += $10 }
  END {
    other_max = ""
    for (r in cycles) if (other_at[r] > 0 && (other_max == "" || r + 0 > other_max + 0)) other_max = r
    margin = ""
    for (r in cycles) if ((other_max == "" || r + 0 > other_max + 0) && (margin == "" || r + 0 < margin + 0)) margin = r
    if (other_max == "") other_max = "none"
    if (margin == "") print runs + 0, reset + 0, first + 0, pending + 0, other_max, "none", "none"
    else print runs + 0, reset + 0, first + 0, pending + 0, other_max, margin, cycles[margin]
  }')
read -r overlap_runs overlap_reset overlap_first overlap_pending other_max margin margin_cycles <<< "$summary"
echo "overlap outcomes: $overlap_reset reset values, $overlap_first first set (no commit pending), $overlap_pending pending commit"
if [ "$other_max" != none ]; then
  echo "reset values not in force in some trial with lclk_rst_n released up to $other_max ps after the aclk_rst_n assertion"
fi
if [ "$margin" != none ]; then
  echo "reset values in every trial from $margin ps ($margin_cycles lclk cycles) on, against eight cycles in the specification"
fi
if [ "$overlap_runs" != "$overlap_parts" ]; then
  echo "FAIL $overlap_runs of $overlap_parts overlap runs gave their outcomes"
  complete=0
elif [ "$other_max" = none ]; then
  echo "FAIL the overlap sweep never left the last commit in force"
  complete=0
elif [ "$margin" = none ]; then
  echo "FAIL the reset values are not in force at the longest release swept"
  complete=0
fi

if [ "$complete" = 1 ] && [ "$failed" = 0 ] && ! grep -q '^FAIL' "$out_dir"/run_*.log; then
  echo "REGS RESET PASS"
else
  echo "REGS RESET FAIL, see $out_dir"
  exit 1
fi
