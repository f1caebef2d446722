#!/usr/bin/env python3
# Port removal for the equivalence copy

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {top}")
        names.remove(port)

        # Keep the net as a plain wire so that its drivers stay connected
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
        print(f"drop_ports: {port} removed from {top}")

    new_header = f"module {top} ({', '.join(names)});"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop_ports(text, top, ports))
    print(f"drop_ports: wrote {copy}")


if __name__ == "__main__":
    main()
