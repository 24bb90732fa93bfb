#!/usr/bin/env python3
"""Instances of a DEF by kind of cell, spare cells counted apart."""
import collections
import re
import sys

KINDS = [
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("flip-flops", lambda name, master: re.match(r"sg13g2_s?dfr", master)),
    ("clock gates", lambda name, master: "lgcp" in master),
    ("decap", lambda name, master: master.startswith("sg13g2_decap")),
    ("fill", lambda name, master: master.startswith("sg13g2_fill")),
    ("tie", lambda name, master: master.startswith("sg13g2_tie")),
    ("antenna diodes", lambda name, master: "antenna" in master),
    ("delay cells", lambda name, master: master.startswith("sg13g2_dlygate")),
    ("buffers", lambda name, master: master.startswith("sg13g2_buf")),
    ("inverters", lambda name, master: master.startswith("sg13g2_inv")),
    ("SRAMs", lambda name, master: master.startswith("RM_")),
    ("other logic", lambda name, master: True),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_kinds.py DEF")
    text = open(sys.argv[1]).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"cell_kinds.py: no COMPONENTS section in {sys.argv[1]}")
    counts = collections.Counter()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(1), re.M):
        name = name.replace("\\", "")
        for kind, test in KINDS:
            if test(name, master):
                counts[kind] += 1
                break
    for kind, _ in KINDS:
        print(f"{kind:<16} {counts[kind]:>8}")
    print(f"{'total':<16} {sum(counts.values()):>8}")


if __name__ == "__main__":
    main()
