#!/usr/bin/env python3
# usage: handoff_compare.py WORK_DIR CORNER...
# compares ports_model_CORNER.txt (the Liberty model in a top) with ports_flat_CORNER.txt (the routed netlist)
import sys

LIMIT_NS = 0.050
INTERFACES = [("hit bus", "hit_"), ("readout", "ro_"), ("trigger", "trg_"), ("APB", "apb_")]
CHECKS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]


def interface(port):
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return None


def read(path):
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
        if interface(port):
            rows[(port, check)] = (clock, float(value))
    if not rows:
        sys.exit(f"HANDOFF COMPARISON FAILED: {path} holds no port of the compared interfaces")
    return rows


def main():
    work_dir, corners = sys.argv[1], sys.argv[2:]
    if not corners:
        sys.exit("usage: handoff_compare.py WORK_DIR CORNER...")
    misses = []
    compared = 0
    print(f"{'corner':6} {'interface':9} {'check':20} {'ports':>5} {'flat ns':>9} {'model ns':>9} {'largest departure':>18}  port")
    for corner in corners:
        flat = read(f"{work_dir}/ports_flat_{corner}.txt")
        model = read(f"{work_dir}/ports_model_{corner}.txt")
        for key in sorted(set(flat) ^ set(model)):
            where = "flat timing" if key in flat else "the model"
            misses.append(f"{corner} {key[0]} {key[1]}: only {where} has it")
        summary = {}
        for key in sorted(set(flat) & set(model)):
            port, check = key
            flat_value, model_value = flat[key][1], model[key][1]
            departure = model_value - flat_value
            compared += 1
            if abs(departure) > LIMIT_NS:
                misses.append(f"{corner} {port} {check}: model {model_value:.3f} ns, flat {flat_value:.3f} ns, "
                              f"departs by {departure:+.3f} ns")
            group = summary.setdefault((interface(port), check), {"ports": 0, "flat": None, "model": None, "worst": (0.0, "")})
            group["ports"] += 1
            pick = min if check == "clock_to_output_min" else max
            group["flat"] = flat_value if group["flat"] is None else pick(group["flat"], flat_value)
            group["model"] = model_value if group["model"] is None else pick(group["model"], model_value)
            if abs(departure) >= abs(group["worst"][0]):
                group["worst"] = (departure, port)
        for name, _ in INTERFACES:
            for check in CHECKS:
                group = summary.get((name, check))
                if group:
                    print(f"{corner:6} {name:9} {check:20} {group['ports']:5d} {group['flat']:9.3f} {group['model']:9.3f} "
                          f"{group['worst'][0]:+18.3f}  {group['worst'][1]}")
    for line in misses:
        print(f"departure: {line}")
    if misses:
        print(f"HANDOFF COMPARISON FAILED: {len(misses)} of {compared} port checks depart by more than "
              f"{LIMIT_NS * 1000:.0f} ps or lack a side")
        sys.exit(1)
    print(f"HANDOFF COMPARISON PASSED: {compared} port checks within {LIMIT_NS * 1000:.0f} ps at {', '.join(corners)}")


if __name__ == "__main__":
    main()
