#!/bin/bash
set -euo pipefail

usage="usage: LANES=N regs_reset.sh SOURCE_ROOT OUTPUT_DIR"
source_root=${1:?$usage}
out_dir=${2:?$usage}
lanes=${LANES:?LANES must name the lane count that the flow builds}
mkdir -p "$out_dir"
rm -f "$out_dir"/{regs_reset.vvp,compile.log} "$out_dir"/skew_*.log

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

# Kit cells in the RTL wrappers take the platform's own four-state models, read where they lie.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
libraries=()
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v; do
  libraries+=(-l "$models/$file")
done

iverilog -g2012 -o "$out_dir/regs_reset.vvp" -s regs_reset_tb -P regs_reset_tb.LANES="$lanes" "${libraries[@]}" \
  scripts/regs_reset.sv tb/models/fakeram7_256x32.sv "${rtl[@]}" > "$out_dir/compile.log" 2>&1 \
  || { tail -20 "$out_dir/compile.log"; echo "REGS RESET FAIL: RTL does not compile"; exit 1; }

# SKEW SWEEP
# One simulation per skew of lclk ahead of aclk, four at a time.
skews="-400 -300 -200 -100 0 100 200 300 400"
running=0
for skew in $skews; do
  timeout 1200 vvp -n "$out_dir/regs_reset.vvp" +skew="$skew" > "$out_dir/skew_$skew.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# VERDICT
# A run that stops or times out without its verdict line, or prints a failure beside a pass, fails.
trials=0
failed=0
complete=1
for skew in $skews; do
  log=$out_dir/skew_$skew.log
  grep '^FAIL' "$log" || true
  count=$(sed -n 's/^\([0-9]*\) trials at skew .* ps, \([0-9]*\) failed$/\1 \2/p' "$log")
  last=$(tail -n 1 "$log")
  if [ -z "$count" ] || { [ "$last" != "REGS RESET PASS" ] && [ "$last" != "REGS RESET FAIL" ]; }; then
    echo "FAIL skew $skew ps: the run ended without its verdict, see $log"
    complete=0
    continue
  fi
  trials=$((trials + ${count% *}))
  failed=$((failed + ${count#* }))
done
echo "$trials trials, $failed failed"

if [ "$complete" = 1 ] && [ "$failed" = 0 ] && ! grep -q '^FAIL' "$out_dir"/skew_*.log; then
  echo "REGS RESET PASS"
else
  echo "REGS RESET FAIL, see $out_dir"
  exit 1
fi
