#!/usr/bin/env python3
"""Copy of a DEF without the spare cells of one kind, for the spare reach check's bad input."""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_reach_bad_input.py IN.def OUT.def KIND")
    source, target, kind = sys.argv[1:]
    spare = re.compile(r"\s*- spare_\d+_" + re.escape(kind) + r"_\d+ ")

    lines = open(source).readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        sys.exit(f"spare_reach_bad_input.py: no COMPONENTS section in {source}")
    components = [line for line in lines[start + 1:end] if not spare.match(line)]
    removed = end - start - 1 - len(components)
    if removed == 0:
        sys.exit(f"spare_reach_bad_input.py: no spare {kind} in {source}")

    count = int(lines[start].split()[1]) - removed
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w") as output:
        output.writelines(lines[:start] + [f"COMPONENTS {count} ;\n"] + components + lines[end:])
    print(f"{removed} spare {kind} cells removed, {count} components left")


if __name__ == "__main__":
    main()
