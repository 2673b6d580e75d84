#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : copy of a netlist with some outputs made inner wires
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST MODULE PORT...")
    netlist, module, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(netlist).read()

    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {module} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports.py: no port " + " ".join(sorted(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = text.index("endmodule", body_start)
    body = text[body_start:end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is not an output of {module}")

    sys.stdout.write(text[:header.start()] + f"module {module} ({kept});" + body + text[end:])


if __name__ == "__main__":
    main()
