#!/usr/bin/env python3
"""Equivalence case: the fix's read_0 term on an OA22 in place of its AO22.

expect equiv: different
Usage: equiv_spare_swap.py NETLIST OUT
"""
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"^ AO22x1_ASAP7_75t_R (spare_\d+_ao22) \(([^;]*?)\.Y\(eco_read_0\)\);", re.M | re.S)
match = pattern.search(text)
if not match:
    sys.exit("no spare AO22 drives eco_read_0")
text = text[:match.start()] + match.group(0).replace("AO22x1_ASAP7_75t_R", "OA22x2_ASAP7_75t_R", 1) + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"changed {match.group(1)} from AO22x1 to OA22x2")
