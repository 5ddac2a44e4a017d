# Writes a copy of a level's netlist in which the first leaf buffer of the clock tree is the
# smallest buffer, so that the clock pins behind it switch slowly. The clock slew check must
# fail on it and name those pins.
# Usage: python3 tests/cases/clock_slew_weak_leaf.py NETLIST OUT
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
match = re.search(r"^ (BUFx\d+f?_ASAP7_75t_[RLS]+) (clkbuf_leaf_\S+) \(", text, re.MULTILINE)
if match is None:
    print(f"no leaf clock buffer in {source}")
    sys.exit(1)
start, end = match.span(1)
text = text[:start] + "BUFx2_ASAP7_75t_R" + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"damaged copy written: {match.group(2)} from {match.group(1)} to BUFx2_ASAP7_75t_R")
