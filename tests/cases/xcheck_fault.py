#!/usr/bin/env python3
# usage: xcheck_fault.py NETLIST REGISTER OUT
import re
import sys

netlist, register, out = sys.argv[1:4]
text = open(netlist).read()

# the register's instance, by its name in the RTL
instance = re.compile(r"(\n\s*(?:DFF|SDF)\w+\s+\\?" + re.escape(register) + r"[\[$]\S*\s*\()(.*?)(\);)", re.S)
match = instance.search(text)
if not match:
    sys.exit(f"no register {register} in {netlist}")

# D takes the register's own output, so it holds its power-up value as a
# register without reset and without a load would
pins = match.group(2)
output = re.search(r"\.QN\(([^)]*)\)", pins).group(1)
pins = re.sub(r"\.D\([^)]*\)", ".D(xcheck_hold)", pins)
hold = ("\n  wire xcheck_hold;\n"
        "  INVx1_ASAP7_75t_R xcheck_hold_inverter (\n"
        f"    .Y(xcheck_hold),\n    .A({output})\n  );")
text = text[:match.start()] + hold + match.group(1) + pins + match.group(3) + text[match.end():]
open(out, "w").write(text)
