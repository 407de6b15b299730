"""Writes a copy of a SPEF file with every capacitance scaled by one factor.

Sign-off times the slow corner with the kit's nominal extraction rules at 1.12 times their capacitance and the
fast corner at 0.88 times, so the routed-design repair reads copies scaled the same way.
"""
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    fields[-1] = "%.6g" % (float(fields[-1]) * factor)
                    line = " ".join(fields) + "\n"
                    scaled += 1
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*D_NET", "*END") else section
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = "%.6g" % (float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
            writer.write(line)
    if scaled == 0:
        sys.exit(f"{source}: no *D_NET found")
    print(f"{target}: {scaled} nets, capacitance times {factor}")


if __name__ == "__main__":
    main()
