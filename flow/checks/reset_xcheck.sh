#!/bin/bash
# Usage: flow/checks/reset_xcheck.sh [iverilog options, e.g. -DXCHECK_NO_CORE_RESET]
set -euo pipefail
work=${CHECK_WORK:-build/checks_work}/xcheck
mkdir -p "$work"

# RTL
top_files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/write_engine.json'))['files'] if '/top/' in f or '/common/' in f))")
partition_files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/write_engine.json'))['files'] if '/top/' not in f))")

# Icarus 13 parses no property declarations, so the top's files are read without their
# concurrent assertions.
python3 tb/xcheck/strip_assertions.py "$work/rtl" rtl/macros/*.sv $top_files > "$work/top_files.txt"
for partition in crypto_lane mac_partition; do
  PARTITION=$partition OUTPUT="$work/$partition.v" RTL_FILES="rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv $partition_files" \
    yosys -q -l "$work/$partition.yosys.log" -c tb/xcheck/partition_rtl.tcl
done

# SIMULATION
iverilog -g2012 -gsupported-assertions "$@" -o "$work/xcheck.vvp" -s write_engine_xcheck \
  $(cat "$work/top_files.txt") "$work/crypto_lane.v" "$work/mac_partition.v" tb/xcheck/write_engine_xcheck.sv \
  2> "$work/iverilog.log" || { cat "$work/iverilog.log"; echo "XCHECK FAIL: the bench did not compile"; exit 1; }
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || true
awk '/^(FAIL|XCHECK)/ && shown++ < 40' "$work/xcheck.log"
grep '^INFO' "$work/xcheck.log" || true

# VERDICT
# An assertion of the RTL that fires counts as a failure too.
assertions=$(grep -c '^ERROR' "$work/xcheck.log" || true)
if [ "$assertions" -gt 0 ]; then
  grep -m 3 '^ERROR' "$work/xcheck.log"
  echo "XCHECK FAIL: $assertions RTL assertion failures"
  exit 1
fi
grep -q '^XCHECK PASS' "$work/xcheck.log"
