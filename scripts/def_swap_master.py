"""Copy a DEF with the cell that drives a pin given another master, for a check's bad input.
With 'load', the first cell that the pin drives through its input A is swapped instead.

Usage: def_swap_master.py IN.def OUT.def PIN MASTER [load]
"""
import re
import sys


def main():
    source, target, pin, master = sys.argv[1:5]
    load = sys.argv[5:6] == ["load"]
    text = open(source).read()
    nets = text[text.index("\nNETS "):]
    match = re.search(r"\( PIN " + re.escape(pin) + r" \) \( (\S+) " + ("A" if load else "X") + r" \)", nets)
    if not match:
        sys.exit(f"def_swap_master: no {'load with pin A' if load else 'driver with pin X'} on {pin} in {source}")
    driver = match.group(1)
    component = re.compile(r"(\n\s*- " + re.escape(driver) + r" )(\S+)( )")
    if len(component.findall(text)) != 1:
        sys.exit(f"def_swap_master: no single component {driver} in {source}")
    open(target, "w").write(component.sub(lambda found: found.group(1) + master + found.group(3), text))
    print(f"{driver} made {master}, {'driven by' if load else 'driving'} {pin}")


if __name__ == "__main__":
    main()
