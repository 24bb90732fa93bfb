"""Copy a DEF with the cell that drives a pin given another master, for a check's bad input.

Usage: def_swap_master.py IN.def OUT.def PIN MASTER
"""
import re
import sys


def main():
    source, target, pin, master = sys.argv[1:5]
    text = open(source).read()
    nets = text[text.index("\nNETS "):]
    match = re.search(r"\( PIN " + re.escape(pin) + r" \) \( (\S+) X \)", nets)
    if not match:
        sys.exit(f"def_swap_master: no driver with pin X on {pin} in {source}")
    driver = match.group(1)
    component = re.compile(r"(\n\s*- " + re.escape(driver) + r" )(\S+)( )")
    if len(component.findall(text)) != 1:
        sys.exit(f"def_swap_master: no single component {driver} in {source}")
    open(target, "w").write(component.sub(lambda found: found.group(1) + master + found.group(3), text))
    print(f"{driver} made {master}, driving {pin}")


if __name__ == "__main__":
    main()
