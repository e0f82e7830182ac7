import argparse
import sys

import klayout.db as db


def contents(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return cell.bbox(), cell.child_instances(), shapes


parser = argparse.ArgumentParser(description="check that a top's GDS holds each partition's own layout")
parser.add_argument("top")
parser.add_argument("partitions", nargs="+", metavar="NAME=GDS")
arguments = parser.parse_args()

top = db.Layout()
top.read(arguments.top)
failed = 0
for entry in arguments.partitions:
    name, path = entry.split("=", 1)
    own = db.Layout()
    own.read(path)
    expected = contents(own, own.cell(name))
    index = top.cell_by_name(name) if top.has_cell(name) else None
    if index is None:
        found = None
    else:
        found = contents(top, top.cell(index))
    if found == expected:
        print(f"PASS {name}: {expected[1]} instances, {expected[2]} shapes, {expected[0]}")
    else:
        print(f"FAIL {name}: {found} in {arguments.top}, {expected} in {path}")
        failed += 1
sys.exit(1 if failed else 0)
