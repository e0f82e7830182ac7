#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 10.0
LINE = re.compile(r"hold buffers: (\d+) cells, ([\d.]+) of ([\d.]+) um2 of standard cells")

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", metavar="LOG=COPIES",
                    help="a level's hold share log and how many copies of the level the design holds")
args = parser.parse_args()

cells = 0
hold_area = 0.0
cell_area = 0.0
print(f"{'log':48} {'copies':>6} {'cells':>6} {'hold um2':>9} {'cell um2':>9}")
for entry in args.levels:
    log, copies = entry.rsplit("=", 1)
    found = LINE.findall(Path(log).read_text())
    if len(found) != 1:
        sys.exit(f"FAIL hold share of the design: {log} holds {len(found)} result lines, not 1")
    count, hold, area = int(found[0][0]), float(found[0][1]), float(found[0][2])
    cells += int(copies) * count
    hold_area += int(copies) * hold
    cell_area += int(copies) * area
    print(f"{log:48} {copies:>6} {count:6d} {hold:9.1f} {area:9.1f}")

share = 100.0 * hold_area / cell_area
verdict = "PASS" if share < LIMIT_PCT else "FAIL"
print(f"{verdict} hold share of the design: {cells} cells, {hold_area:.1f} of {cell_area:.1f} um2, "
      f"{share:.2f}% (limit under {LIMIT_PCT:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
