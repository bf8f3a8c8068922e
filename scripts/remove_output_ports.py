#!/usr/bin/env python3
# Output port removal

import re
import shutil
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: remove_output_ports.py NETLIST COPY [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not ports:
        shutil.copyfile(source, target)
        return
    with open(source) as netlist:
        text = netlist.read()

    # Find the top module's header, which lists the ports
    header = re.search(r"\bmodule\s+malabor_gs\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_output_ports: no module malabor_gs in {source}")

    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"remove_output_ports: malabor_gs has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        header = re.search(r"\bmodule\s+malabor_gs\s*\((.*?)\)\s*;", text, re.S)

        # Turn the output into an inner wire
        declaration = re.compile(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;")
        if not declaration.search(text):
            sys.exit(f"remove_output_ports: {port} is no output")
        text = declaration.sub(lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
        print(f"remove_output_ports: {port} removed")

    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
