#!/usr/bin/env python3
# usage: handoff_compare.py WORK_DIR MODE_CORNER...
# compares ports_model_MODE_CORNER.txt (the Liberty model in a top) with ports_flat_MODE_CORNER.txt (the routed netlist)
import sys

LIMIT_NS = 0.050
INTERFACES = {
    "func": [("hit bus", "hit_"), ("readout", "ro_"), ("trigger", "trg_"), ("APB", "apb_")],
    "shift": [("scan in", "scan_in["), ("scan out", "scan_out[")],
}
CHECKS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]


def interface(mode, port):
    for name, prefix in INTERFACES[mode]:
        if port.startswith(prefix):
            return name
    return None


def read(path, mode):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"HANDOFF COMPARISON FAILED: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in CHECKS:
            sys.exit(f"HANDOFF COMPARISON FAILED: {path}:{number}: cannot read '{line}'")
        port, check, clock, value = fields
        if interface(mode, port):
            rows[(port, check)] = (clock, float(value))
    if not rows:
        sys.exit(f"HANDOFF COMPARISON FAILED: {path} holds no port of the compared interfaces")
    return rows


def main():
    work_dir, views = sys.argv[1], sys.argv[2:]
    if not views:
        sys.exit("usage: handoff_compare.py WORK_DIR MODE_CORNER...")
    misses = []
    compared = 0
    print(f"{'mode':5} {'corner':6} {'interface':9} {'check':20} {'ports':>5} {'flat ns':>9} {'model ns':>9} "
          f"{'largest departure':>18}  port")
    for view in views:
        mode, _, corner = view.partition("_")
        if mode not in INTERFACES or not corner:
            sys.exit(f"HANDOFF COMPARISON FAILED: no mode and corner in '{view}'")
        flat = read(f"{work_dir}/ports_flat_{view}.txt", mode)
        model = read(f"{work_dir}/ports_model_{view}.txt", mode)
        for key in sorted(set(flat) ^ set(model)):
            where = "flat timing" if key in flat else "the model"
            misses.append(f"{mode} {corner} {key[0]} {key[1]}: only {where} has it")
        summary = {}
        for key in sorted(set(flat) & set(model)):
            port, check = key
            flat_value, model_value = flat[key][1], model[key][1]
            departure = model_value - flat_value
            compared += 1
            if abs(departure) > LIMIT_NS:
                misses.append(f"{mode} {corner} {port} {check}: model {model_value:.3f} ns, flat {flat_value:.3f} ns, "
                              f"departs by {departure:+.3f} ns")
            group = summary.setdefault((interface(mode, port), check),
                                       {"ports": 0, "flat": None, "model": None, "worst": (0.0, "")})
            group["ports"] += 1
            pick = min if check == "clock_to_output_min" else max
            group["flat"] = flat_value if group["flat"] is None else pick(group["flat"], flat_value)
            group["model"] = model_value if group["model"] is None else pick(group["model"], model_value)
            if abs(departure) >= abs(group["worst"][0]):
                group["worst"] = (departure, port)
        for name, _ in INTERFACES[mode]:
            for check in CHECKS:
                group = summary.get((name, check))
                if group:
                    print(f"{mode:5} {corner:6} {name:9} {check:20} {group['ports']:5d} {group['flat']:9.3f} "
                          f"{group['model']:9.3f} {group['worst'][0]:+18.3f}  {group['worst'][1]}")
    for line in misses:
        print(f"departure: {line}")
    if misses:
        print(f"HANDOFF COMPARISON FAILED: {len(misses)} of {compared} port checks depart by more than "
              f"{LIMIT_NS * 1000:.0f} ps or lack a side")
        sys.exit(1)
    print(f"HANDOFF COMPARISON PASSED: {compared} port checks within {LIMIT_NS * 1000:.0f} ps at {', '.join(views)}")


if __name__ == "__main__":
    main()
