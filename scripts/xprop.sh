#!/bin/bash
set -euo pipefail

usage="usage: LANES=N xprop.sh SOURCE_ROOT OUTPUT_DIR"
source_root=${1:?$usage}
out_dir=${2:?$usage}
lanes=${LANES:?LANES must name the lane count that the flow builds}
mkdir -p "$out_dir"
rm -f "$out_dir"/{xprop.vvp,compile.log,xprop.log}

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

iverilog -g2012 -o "$out_dir/xprop.vvp" -s xprop_tb -P xprop_tb.LANES="$lanes" "${libraries[@]}" \
  scripts/xprop.sv tb/models/fakeram7_256x32.sv "${rtl[@]}" > "$out_dir/compile.log" 2>&1 \
  || { tail -20 "$out_dir/compile.log"; echo "XPROP FAIL: RTL does not compile"; exit 1; }
timeout 300 vvp -n "$out_dir/xprop.vvp" > "$out_dir/xprop.log" 2>&1 || true
grep -E '^(FAIL|[0-9]+ reads)' "$out_dir/xprop.log" || true

# VERDICT
# A run that stops or times out without its verdict line, or prints a failure beside a pass, fails.
if [ "$(tail -n 1 "$out_dir/xprop.log")" = "XPROP PASS" ] && ! grep -q '^FAIL' "$out_dir/xprop.log"; then
  echo "XPROP PASS"
else
  echo "XPROP FAIL, see $out_dir/xprop.log"
  exit 1
fi
