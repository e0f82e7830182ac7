#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def worst_drop(log):
    text = log.read_text()
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+) V", text).group(1))
    drop = float(re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text).group(1))
    return supply, drop


parser = argparse.ArgumentParser()
parser.add_argument("top", type=Path, help="the top's sign-off folder")
parser.add_argument("--block", action="append", default=[], metavar="PATTERN=FOLDER",
                    help="instances of a partition and that partition's sign-off folder")
args = parser.parse_args()

supply, _ = worst_drop(args.top / "ir" / "VDD.log")
failed = False
print(f"{'rail':6} {'instances':10} {'top mV':>8} {'own mV':>8} {'sum %':>7}")
for rail in ("VDD", "VSS"):
    with open(args.top / "ir" / f"{rail}.voltage.csv") as file:
        nodes = list(csv.DictReader(file))
    for entry in args.block:
        pattern, folder = entry.split("=", 1)
        volts = [float(node["Voltage"]) for node in nodes if fnmatch.fnmatch(node["Instance"], pattern)]
        if not volts:
            sys.exit(f"no node of {pattern} on {rail}")
        top_drop = supply - min(volts) if rail == "VDD" else max(volts)
        _, own_drop = worst_drop(Path(folder) / "ir" / f"{rail}.log")
        total = 100.0 * (top_drop + own_drop) / supply
        failed |= total > LIMIT_PCT
        print(f"{rail:6} {pattern:10} {1e3 * top_drop:8.2f} {1e3 * own_drop:8.2f} {total:7.2f}")

print(f"{'FAIL' if failed else 'PASS'} drop across levels, limit {LIMIT_PCT:.1f}% of {supply:.2f} V")
sys.exit(1 if failed else 0)
