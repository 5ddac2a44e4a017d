#!/bin/bash
# Usage: flow/checks/scan_shift.sh LEVEL [NETLIST]
set -euo pipefail
level=$1
build=${FLOW_BUILD:-build}
stage=${CHECK_STAGE:-3_place}
threads=${CHECK_THREADS:-2}
netlist=${2:-$build/$level/$stage.v}
work=${CHECK_WORK:-build/checks_work}/scan/$level${SCAN_VARIANT:+_$SCAN_VARIANT}
mkdir -p "$work"

# NETLISTS
# The top is simulated flat, with each partition as its own netlist of the same stage.
netlists=("$netlist")
if [ "$level" = write_engine ]; then
  netlists+=("$build/crypto_lane/$stage.v" "$build/mac_partition/$stage.v")
fi
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL $level: $file does not exist"
    exit 1
  fi
done
echo "Netlists: ${netlists[*]}"

# CELL MODELS
models=${CHECK_WORK:-build/checks_work}/scan/asap7_cells.v
if [ ! -f "$models" ]; then
  OUTPUT=$models yosys -q -c tb/scan/cell_models.tcl
fi

# CHAINS
python3 tb/scan/scan_chains.py "$work" "$models" "${netlists[@]}" | tee "$work/chains.txt" | tail -n 3 \
  || { tail -n 40 "$work/chains.txt"; echo "SCAN SHIFT FAIL $level: chains do not trace"; exit 1; }

# BUILD
# The bench runs for a few thousand cycles, so the model is compiled without optimization.
rm -rf "$work/obj"
if ! verilator --binary -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_flush_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --Mdir "$work/obj" -I"$work" "$models" "$work/extra_cells.v" rtl/macros/fakeram_256x128.sv \
    rtl/macros/fakeram7_64x256.sv "${netlists[@]}" tb/scan/scan_flush_tb.sv > "$work/verilator.log" 2>&1; then
  tail -n 30 "$work/verilator.log"
  echo "SCAN SHIFT FAIL $level: the model did not build"
  exit 1
fi

# SHIFT
"$work/obj/Vscan_flush_tb" > "$work/shift.log" 2>&1 || true
grep -E '^(PASS|FAIL)  chain' "$work/shift.log" || true
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/shift.log" || echo "SCAN SHIFT FAIL: the bench gave no verdict")
echo "${verdict/SCAN SHIFT PASS/SCAN SHIFT PASS $level} ($netlist)"
[[ $verdict == "SCAN SHIFT PASS"* ]]
