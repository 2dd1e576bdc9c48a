#!/usr/bin/env python3
"""Copy a flat netlist with some of its outputs turned into internal wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")

ports = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in ports]
if missing:
    sys.exit(f"drop_ports: {args.top} has no port {' '.join(missing)}")
kept = [name for name in ports if name not in args.port]
body = text[header.end():]
end = body.find("endmodule")
module = body[:end]

# the cells that drove the port keep driving a wire of the same name
for port in args.port:
    pattern = r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;"
    module, count = re.subn(pattern, r"\1wire\2 " + port + ";", module, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {port} in {args.top}")

with open(args.copy, "w") as out:
    out.write(text[:header.start()])
    out.write(f"module {args.top} (" + ",\n    ".join(kept) + ");")
    out.write(module)
    out.write(body[end:])
