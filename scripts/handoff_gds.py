#!/usr/bin/env python3
# usage: handoff_gds.py GDS DEF TOP_CELL
import os
import re
import sys

import klayout.db as db

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


# drawing layer and datatype of each routing layer, from the map that streamed the DEF
def layer_numbers(map_file):
    numbers = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))
    return numbers


# die of the final DEF in microns, as x0 y0 x1 y1
def die_area(def_file):
    units = None
    with open(def_file) as reader:
        for line in reader:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"HANDOFF GDS CHECK FAILED: {def_file} has no UNITS and DIEAREA ahead of its components")


def main():
    gds_file, def_file, top_name = sys.argv[1:4]
    map_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
    numbers = layer_numbers(map_file)
    die = die_area(def_file)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"gds fail: {text}")

    layout = db.Layout()
    layout.read(gds_file)

    # top cell
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != [top_name]:
        fail(f"top cells are {' '.join(names) or 'none'}, not {top_name}")
    if len(tops) != 1:
        print(f"HANDOFF GDS CHECK FAILED: {len(failures)} failures")
        sys.exit(1)
    top = tops[0]

    # extent against the die
    # half a database unit of tolerance, since the DEF and the stream may differ in their units
    box = top.dbbox()
    extent = [box.left, box.bottom, box.right, box.top]
    if any(abs(value - edge) > layout.dbu / 2 for value, edge in zip(extent, die)):
        fail("extent ({:.3f} {:.3f}) ({:.3f} {:.3f}) differs from the die ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*extent, *die))
    print("extent: ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*extent))

    # routing layers
    # wires and straps are shapes of the top cell itself; cell and via layouts are not counted
    for name in ROUTING_LAYERS:
        if name not in numbers:
            fail(f"{map_file} has no drawing layer for {name}")
            continue
        index = layout.find_layer(*numbers[name])
        count = 0 if index is None else top.shapes(index).size()
        if count == 0:
            fail(f"no shape on {name} ({numbers[name][0]}/{numbers[name][1]}) in {top.name}")
        print(f"{name}: {count} shapes")

    if failures:
        print(f"HANDOFF GDS CHECK FAILED: {len(failures)} failures")
        sys.exit(1)
    print(f"HANDOFF GDS CHECK PASSED: {top_name}, die extent, {len(ROUTING_LAYERS)} routing layers")


if __name__ == "__main__":
    main()
