#!/usr/bin/env python3
"""Turns output ports of a flat gate netlist's top module into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST_IN NETLIST_OUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # The driver stays, so the net keeps its name for the checker
    changed = 0
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", body)
        changed += count
    if changed != len(ports):
        sys.exit(f"drop_ports.py: found {changed} of {len(ports)} output declarations in {top}")

    text = text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:]
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
