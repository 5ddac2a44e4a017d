#!/bin/bash
# TICKET TABLE GATE MUTANTS FOR THE PENDING_WAYS RUN
# For each entry N, a copy of the RTL with the issued-count clock gate of entry N held open
# (mac_cache, g_entry, u_issued_gate: .enable (issued_here | (e == N))) is built with the
# testbench, and +test=pending_ways must fail on it. The unchanged RTL must pass first.
# Assertions are left out of the build, as in the sign-off mutants check, so the bench must
# catch each mutant by its own checks (MUTANT_ASSERTIONS=1 keeps them).
# Usage, from the project's root: tests/cases/ticket_gate_mutants.sh [N ...]   (default 0 to 31)
# MUTANT_JOBS builds run side by side, each with MUTANT_THREADS compile threads.
set -u
root=$(pwd)
entries=${*:-$(seq 0 31)}
jobs=${MUTANT_JOBS:-2}
threads=${MUTANT_THREADS:-2}
run_seconds=${MUTANT_RUN_SECONDS:-120}
assertions=--no-assert
[ "${MUTANT_ASSERTIONS:-0}" = 1 ] && assertions=
work=$(mktemp -d "${TMPDIR:-/tmp}/ticket_gate.XXXXXX")
files=$(python3 -c "import json; d = json.load(open('designs/write_engine.json')); print(' '.join(d['files'] + d['bench']['files']))") || exit 1

# BUILD AND RUN ONE COPY
# Prints one line: pass, fail or error, then the run's last line.
try_copy() {
  local name=$1 entry=$2 dir=$work/$1
  mkdir -p "$dir"
  cp -r "$root/rtl" "$root/tb" "$dir/"
  mkdir -p "$dir/tests" && cp -r "$root/tests/cases" "$dir/tests/"
  if [ "$entry" != "none" ]; then
    python3 - "$dir/rtl/mac/mac_cache.sv" "$entry" <<'EOF' || { echo "$name error: mutation not applied"; return; }
import re
import sys
path, entry = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = r"(clock_gate u_issued_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\()issued_here(\),)"
text, count = re.subn(pattern, r"\1issued_here | (e == " + entry + r")\2", text)
if count != 1:
    sys.exit(f"{count} places found for the mutation")
open(path, "w").write(text)
EOF
  fi
  (cd "$dir" && verilator $assertions --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir obj --cc --main --exe --prefix Vbench --top-module write_engine_tb \
      -o bench --x-initial unique --x-assign unique --output-groups "$threads" -Irtl/common -Irtl/lane -Irtl/mac \
      -Irtl/top rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram_256x128.sv $files > build.log 2>&1 \
    && make -s -C obj -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> build.log 2>&1) \
    || { echo "$name error: build failed ($dir/build.log)"; return; }
  (cd "$dir" && timeout "$run_seconds" obj/bench +verilator+seed+1 +test=pending_ways +period_ns=1 > run.log 2>&1)
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)|Assertion failed|%Error' "$dir/run.log" | tail -n 1)
  if grep -q '^BENCH PASS' "$dir/run.log" && ! grep -qE '^BENCH FAIL|Assertion failed|%Error' "$dir/run.log"; then
    echo "$name pass: $last"
  else
    echo "$name fail: ${last:-no verdict, the run stopped or timed out}"
  fi
  rm -rf "$dir/obj"
}
export -f try_copy
export root work files threads run_seconds assertions

# UNCHANGED RTL
control=$(try_copy unchanged none)
echo "$control"
case "$control" in
  "unchanged pass:"*) ;;
  *) echo "TICKET GATE MUTANTS FAIL: the run does not pass on the unchanged RTL"; exit 1 ;;
esac

# ONE MUTANT PER ENTRY
results=$(printf '%s\n' $entries | xargs -P "$jobs" -I{} bash -c 'try_copy entry_{} {}' | sort -t_ -k2 -n)
echo "$results"
caught=$(grep -c ' fail: ' <<< "$results")
total=$(wc -w <<< "$entries")
if [ "$caught" -eq "$total" ]; then
  echo "TICKET GATE MUTANTS PASS: $caught of $total caught"
  rm -rf "$work"
else
  echo "TICKET GATE MUTANTS FAIL: $caught of $total caught (copies in $work)"
  exit 1
fi
