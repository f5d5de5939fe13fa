#!/usr/bin/env python3
# Deliberate faults for the views check: the SS Liberty with the rising setup arc of sysref 50 ps later,
# and the LEF without the pin lane_data[17]. The other views are linked from the good folder.
import os
import re
import sys

good, fault = (os.path.abspath(path) for path in sys.argv[1:3])
os.makedirs(fault)
for name in os.listdir(good):
    if name not in ("jtx_link_SS.lib", "jtx_link.lef"):
        os.symlink(os.path.join(good, name), os.path.join(fault, name))

text = open(os.path.join(good, "jtx_link_SS.lib")).read()
pattern = re.compile(r'(pin\("sysref"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
                     re.S)
match = pattern.search(text)
if not match or 'pin("' in text[match.start() + 5:match.start(2)]:
    sys.exit("no rising setup arc of sysref in the SS Liberty")
moved = float(match.group(2)) + 50.0
text = text[:match.start(2)] + f"{moved:.5f}" + text[match.end(2):]
open(os.path.join(fault, "jtx_link_SS.lib"), "w").write(text)

lines = open(os.path.join(good, "jtx_link.lef")).read().splitlines(keepends=True)
start = lines.index("  PIN lane_data[17]\n")
end = lines.index("  END lane_data[17]\n")
open(os.path.join(fault, "jtx_link.lef"), "w").writelines(lines[:start] + lines[end + 1:])
print(f"sysref setup rise {match.group(2)} -> {moved:.5f} ps; lane_data[17] removed from the LEF")
