"""Copy a netlist with the scan enable of one scan flop tied low, as if its branch of the scan_en tree were cut.

Usage: scan_enable_cut.py NETLIST OUTPUT
The flop stays on its chain, so the chains still trace, but in shift mode it takes its
functional input and the bits behind it are lost.
"""
import re
import sys

text = open(sys.argv[1]).read()
flops = [match.start() for match in re.finditer(r"^\s*SDFH\w+\s", text, re.M)]
if not flops:
    raise SystemExit(f"{sys.argv[1]} has no scan flop")
start = flops[len(flops) // 2]
end = text.index(";", start)
instance = text[start:end]
changed, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", instance)
if count != 1:
    raise SystemExit("the chosen flop has no SE connection")
open(sys.argv[2], "w").write(text[:start] + changed + text[end:])
print(f"scan enable tied low on {instance.split()[1]}")
