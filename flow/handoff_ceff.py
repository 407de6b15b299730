#!/usr/bin/env python3
# usage: handoff_ceff.py LIBERTY CELL PIN INPUT_SLEW_NS DELAY_NS
# prints the load in pF that gives a port's driving cell DELAY_NS of rising delay; the timer counts a driving cell's
# delay above its delay into no load
import bisect
import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE]+", text)]


def rise_table(liberty, cell, pin):
    text = open(liberty).read()
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        sys.exit(f"{liberty}: no cell {cell}")
    body = text[start.end():]
    pin_start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), body)
    if not pin_start:
        sys.exit(f"{liberty}: {cell} has no pin {pin}")
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n", body[pin_start.end():], re.S):
        group = timing.group(1)
        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\);\s*index_2\s*\(([^)]*)\);\s*values\s*\((.*?)\);",
                          group, re.S)
        if table:
            slews, loads, values = (numbers(part) for part in table.groups())
            rows = [values[index * len(loads):(index + 1) * len(loads)] for index in range(len(slews))]
            return slews, loads, rows
    sys.exit(f"{liberty}: {cell} pin {pin} has no cell_rise table")


# linear inside the table and beyond its edges, as OpenSTA interpolates
def between(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def delay(table, slew, load):
    slews, loads, rows = table
    row, along_slew = between(slews, slew)
    column, along_load = between(loads, load)
    low = rows[row][column] + along_load * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + along_load * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + along_slew * (high - low)


def main():
    liberty, cell, pin, slew, target = sys.argv[1:4] + [float(value) for value in sys.argv[4:6]]
    table = rise_table(liberty, cell, pin)
    unloaded = delay(table, slew, 0.0)
    low, high = 0.0, table[1][-1]
    if not 0.0 <= target <= delay(table, slew, high) - unloaded:
        sys.exit(f"{cell}: a delay of {target} ns lies outside its table at {slew} ns")
    for _ in range(60):
        middle = (low + high) / 2
        if delay(table, slew, middle) - unloaded < target:
            low = middle
        else:
            high = middle
    print(f"{(low + high) / 2:.5f}")


if __name__ == "__main__":
    main()
