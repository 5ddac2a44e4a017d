# Writes a copy of the top's netlist in which the transmit bus's middle repeaters of one bit are
# the smallest buffer, so that the wires behind them switch slowly. The clock slew check's bus
# part must fail on it and name the pins behind them.
# Usage: python3 tests/cases/bus_slew_weak_repeater.py NETLIST OUT
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"^ (BUFx\d+f?_ASAP7_75t_[RLS]+) (transmit_middle_0_\d+) \(", re.MULTILINE)
matches = list(pattern.finditer(text))
if not matches:
    print(f"no middle repeater of transmit bit 0 in {source}")
    sys.exit(1)
for match in reversed(matches):
    start, end = match.span(1)
    text = text[:start] + "BUFx2_ASAP7_75t_R" + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print("damaged copy written: " + ", ".join(f"{m.group(2)} from {m.group(1)}" for m in matches) + " to BUFx2_ASAP7_75t_R")
