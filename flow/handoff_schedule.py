#!/usr/bin/env python3
# usage: handoff_schedule.py SCHEDULE SPECIFICATION ARRIVALS_SLOW ARRIVALS_FAST OUTPUT
# writes each scheduled clock pin with its planned and routed arrival at the slow and fast corners, from the clock
# arrivals that the hand-off timing sessions measured, and the path that needs it from the specification's table
import re
import sys


def glob(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern))


def read_schedule(path):
    rows = []
    for line in open(path):
        if re.match(r"^\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{path}: cannot read '{line.strip()}'")
        rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    return rows


# rows of the list-table under the heading "Skew schedule", as {pattern: path}
def read_paths(path):
    text = open(path).read()
    section = re.search(r"^Skew schedule\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no section Skew schedule")
    cells = []
    for line in section.group(1).splitlines():
        if cells and not line.strip():
            break
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        if row:
            cells.append([row.group(1)])
        elif cell and cells:
            cells[-1].append(cell.group(1))
    paths = {}
    for row in cells[1:]:
        if len(row) != 5:
            sys.exit(f"{path}: schedule row '{row[0]}' has {len(row)} cells, not 5")
        names = [name.strip() for name in row[0].split(" (")[0].split(",")]
        prefix = names[0][: names[0].rfind(".") + 1]
        for name in names:
            paths[name if "." in name else prefix + name] = row[4]
    if not paths:
        sys.exit(f"{path}: the skew schedule table has no rows")
    return paths


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}: cannot read '{line.strip()}'")
        arrivals.setdefault(fields[0], []).append((fields[1], float(fields[2])))
    return arrivals


def main():
    schedule_file, specification, slow_file, fast_file, output = sys.argv[1:6]
    schedule = read_schedule(schedule_file)
    paths = read_paths(specification)
    corners = {"slow": read_arrivals(slow_file), "fast": read_arrivals(fast_file)}
    matchers = [(glob(pattern), glob(pattern + "/CLK")) for pattern, *_ in schedule]

    def row_of(pin):
        for index, (plain, clock_pin) in enumerate(matchers):
            if plain.fullmatch(pin) or clock_pin.fullmatch(pin):
                return index
        return None

    # mean flip-flop arrival of each clock, which the schedule counts from
    means = {}
    for corner, arrivals in corners.items():
        for clock, entries in arrivals.items():
            flops = [time for pin, time in entries if pin.endswith("/CLK")]
            means[(corner, clock)] = sum(flops) / len(flops)

    lines = []
    for index, (pattern, clock, slow_plan, fast_plan) in enumerate(schedule):
        if pattern not in paths:
            sys.exit(f"{specification}: the skew schedule table has no row for {pattern}")
        if (("slow", clock) not in means) or (("fast", clock) not in means):
            sys.exit(f"no arrivals of {clock} at both corners")
        routed = {}
        for corner in corners:
            for pin, time in corners[corner][clock]:
                if row_of(pin) == index:
                    routed.setdefault(pin, {})[corner] = time
        if not routed:
            sys.exit(f"{pattern} names no clock pin of {clock}")
        for pin in sorted(routed):
            if len(routed[pin]) != 2:
                sys.exit(f"{pin} has an arrival at one corner only")
            figures = []
            for corner, plan in (("slow", slow_plan), ("fast", fast_plan)):
                mean = means[(corner, clock)]
                arrival = routed[pin][corner]
                figures += [plan, mean + plan, arrival, arrival - mean]
            lines.append((pin, clock, figures, paths[pattern]))

    width = max(len(pin) for pin, *_ in lines)
    with open(output, "w") as writer:
        columns = ["slow_plan", "slow_planned", "slow_routed", "slow_offset",
                   "fast_plan", "fast_planned", "fast_routed", "fast_offset"]
        writer.write(f"{'pin':{width}} {'clock':8} " + " ".join(f"{name:>12}" for name in columns) + "  path\n")
        for pin, clock, figures, path in lines:
            writer.write(f"{pin:{width}} {clock:8} " + " ".join(f"{value:12.3f}" for value in figures) + f"  {path}\n")
        for corner in ("slow", "fast"):
            for clock in sorted(corners[corner]):
                writer.write(f"# mean flip-flop arrival of {clock} at {corner}: {means[(corner, clock)]:.3f} ns\n")
    print(f"{output}: {len(lines)} scheduled pins")


if __name__ == "__main__":
    main()
