#!/usr/bin/env python3
# Replace one register of a flat netlist by an inverter

import re
import sys

source, target, pattern = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
statements = text.split(";")
for index, statement in enumerate(statements):
    match = re.match(r"(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or not re.match(r"(DFF|SDF)", match.group(2)):
        continue
    if pattern not in match.group(3):
        continue
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(4)))
    statements[index] = "%sINVx1_ASAP7_75t_R %s ( .A(%s ), .Y(%s ) )" % (
        match.group(1), match.group(3), pins["D"], pins["QN"])
    open(target, "w").write(";".join(statements))
    print("replaced %s by an inverter" % match.group(3))
    sys.exit(0)
sys.exit("no register matches %s" % pattern)
