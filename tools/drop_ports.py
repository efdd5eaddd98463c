#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as one output of {args.top}")

    ports = ",\n    ".join(names)
    text = text[:header.start()] + f"module {args.top}(\n    {ports});" + body + text[body_end:]
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
