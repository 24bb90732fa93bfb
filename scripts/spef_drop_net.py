"""Copy a SPEF without the parasitics of one net, for a check's bad input.

Usage: spef_drop_net.py IN.spef OUT.spef NET
The net is named as in the design; the SPEF may give it through its name map.
"""
import sys


def main():
    source, target, net = sys.argv[1:4]
    lines = open(source).read().split("\n")
    keys = {net}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            if fields[1].replace("\\", "") == net:
                keys.add(fields[0])
    kept = []
    dropping = False
    dropped = 0
    for line in lines:
        fields = line.split()
        if fields[:1] == ["*D_NET"] and len(fields) > 1 and fields[1] in keys:
            dropping = True
            dropped += 1
        if not dropping:
            kept.append(line)
        if dropping and fields[:1] == ["*END"]:
            dropping = False
    if dropped != 1:
        sys.exit(f"spef_drop_net: {dropped} sections for net {net} in {source}, expected one")
    open(target, "w").write("\n".join(kept))


if __name__ == "__main__":
    main()
