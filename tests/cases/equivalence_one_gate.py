#!/usr/bin/env python3
"""Turn the first two-input XOR of a netlist into an XNOR, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
gate = re.search(r"^(\s*)XOR2x(\d)_ASAP7_75t_(R|L|SL)(\s+)(\S+)", text, re.M)
if not gate:
    sys.exit(f"equivalence_one_gate: no XOR2 cell in {path}")
indent, drive, vt, space, name = gate.groups()
text = text[:gate.start()] + f"{indent}XNOR2x{drive}_ASAP7_75t_{vt}{space}{name}" + text[gate.end():]
open(path, "w").write(text)
print(f"equivalence_one_gate: {name} is now XNOR2x{drive}_ASAP7_75t_{vt}")
