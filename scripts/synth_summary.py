#!/usr/bin/env python3
# Synthesis figures
import re
import sys

path = sys.argv[1].replace("yosys.log", "bridge_top.stat")
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"synth_summary: cannot read {path}: {error}")

# Take the totals of the top-level design section
section = text.rsplit("=== design hierarchy ===", 1)[-1]
cells = {}
for match in re.finditer(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(\$?\w+)\s*$", section, re.M):
    cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
needed = ["LUT4", "TRELLIS_FF", "DP16KD"]
missing = [name for name in needed if name not in cells]
if missing:
    sys.exit(f"synth_summary: no count for {', '.join(missing)} in {path}")
luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0)
print(f"synth: LUT4 {cells['LUT4']}, CCU2C {cells.get('CCU2C', 0)} (LUT estimate {luts}), "
      f"distributed RAM {cells.get('TRELLIS_DPR16X4', 0)}, FF {cells['TRELLIS_FF']}, "
      f"DP16KD {cells['DP16KD']}, MULT18X18D {cells.get('MULT18X18D', 0)}")
if cells["DP16KD"] > 208 or luts > 83640:
    sys.exit("synth: design does not fit the LFE5U-85F")
