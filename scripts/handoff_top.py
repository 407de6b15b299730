#!/usr/bin/env python3
# usage: handoff_top.py NETLIST TOP_FILE
# writes a top module that instantiates the block of NETLIST once, every block port on a top port of its name
import re
import sys


def main():
    netlist, top_file = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    module = re.search(r"^module (\w+) \((.*?)\);(.*?)^\s*(wire|endmodule|\w+ \S+ \()", text, re.S | re.M)
    if not module:
        sys.exit(f"{netlist}: no module header")
    block, body = module.group(1), module.group(3)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.M)
    ports = [name.strip() for name in module.group(2).split(",")]
    if not declarations or sorted(ports) != sorted(name for _, _, name in declarations):
        sys.exit(f"{netlist}: the port list and the declarations of {block} differ")
    lines = [f"module {block}_top ({', '.join(ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  {block} u_block (\n    {connections});", "endmodule"]
    open(top_file, "w").write("\n".join(lines) + "\n")
    print(f"{top_file}: {block}_top with {len(ports)} ports")


if __name__ == "__main__":
    main()
