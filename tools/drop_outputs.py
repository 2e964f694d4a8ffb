#!/usr/bin/env python3
# ============================================================================
# drop_outputs.py : netlist copy without the named output ports
# ============================================================================
"""Usage: drop_outputs.py TOP 'PORT ..' NETLIST COPY

The equivalence check compares the RTL with its scan outputs removed, so the
netlist's copy loses the same ports. Each port becomes a plain wire, and
cells that drive it stay.
"""
import re
import sys


def main():
    top, names, source, target = sys.argv[1], sys.argv[2].split(), sys.argv[3], sys.argv[4]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        text, count = declaration.subn(r"\1wire\g<2>%s;" % name, text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {name}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
