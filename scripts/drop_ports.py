#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_ports.py  Copy of a netlist with some outputs made wires
# ------------------------------------------------------------------
"""Usage: drop_ports.py TOP IN.v OUT.v PORT..

Equivalence compares the functional ports only, so the scan outputs leave
the top's port list and stay as inner wires.
"""
import re
import sys


def main():
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()
    head = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not head:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in head.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[head.end():]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body, count=1)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port}")
    with open(target, "w") as out:
        out.write(text[:head.start()] + f"module {top} (\n    {kept});" + body)


if __name__ == "__main__":
    main()
