#!/usr/bin/env python3
import re
import sys

# Yosys's proc turns a case default or an out-of-range select into a constant x.
# As a multiplexer arm that is a don't-care, but as an operand of any other
# operator it is a select that read_slang could not resolve, and synthesis is
# then free to give it any value.
ARM = re.compile(r"(?<=[?:])\s*\d+'h[0-9a-fx]+")
UNKNOWN = re.compile(r"\d+'h[0-9a-fx]*x")
# A parallel case becomes a function call whose arguments are the default, the
# case values and the selects, so a constant among them is a data arm too.
CASE_CALL = re.compile(r"= _\d+_\(")

found = []
with open(sys.argv[1]) as netlist:
    for number, line in enumerate(netlist, 1):
        if "'h" not in line or not UNKNOWN.search(line):
            continue
        rest = "" if CASE_CALL.search(line) else ARM.sub("", line)
        if UNKNOWN.search(rest):
            found.append((number, line.strip()))

for number, line in found[:20]:
    print(f"  line {number}: {line[:160]}")
if found:
    print(f"FAIL elab-xcheck: {len(found)} unknown constants used outside a multiplexer arm")
    sys.exit(1)
print("PASS elab-xcheck: no unknown constant outside a multiplexer arm")
