#!/bin/bash
# tools/xcheck_run.sh xcheck OUT_DIR NETLIST|- RTL_FILES..
# tools/xcheck_run.sh scan OUT_DIR NETLIST
# tools/xcheck_run.sh scan-shift-top OUT_DIR TOP_NETLIST SLICE_NETLIST
set -euo pipefail
check=$1
out=$2
netlist=$3
shift 3

POPPY=${POPPY:-poppy}
THREADS=${SIM_THREADS:-4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
command -v "$POPPY" > /dev/null || { echo "$check: the simulator $POPPY is not installed"; exit 2; }
[ -d "$cells" ] || { echo "$check: no cell models in $cells"; exit 2; }

rm -rf "$out"
mkdir -p "$out"
list=$out/files.f
printf '%s\n' tb/models/sram_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv > "$list"

# the kit has Verilog models for RVT alone, and the LVT and SLVT cells behave alike
if [ "$netlist" != - ]; then
  [ -s "$netlist" ] || { echo "$check: netlist $netlist is missing"; exit 2; }
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist.v"
fi

case $check in
  xcheck)
    for file in "$@"; do
      if [ "$netlist" != - ] && [ "$(basename "$file")" = dcoh_slice.sv ]; then continue; fi
      echo "$file" >> "$list"
    done
    if [ "$netlist" != - ]; then echo "$out/netlist.v" >> "$list"; fi
    for model in "$cells"/*.v; do echo "-v $model" >> "$list"; done
    echo tests/xcheck/dcoh_xcheck_tb.sv >> "$list"
    top=dcoh_xcheck_tb
    ;;
  scan)
    python3 scripts/scan_shift.py --netlist "$netlist" --cells "$cells" \
      --macros tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv --out "$out" \
      | tee "$out/chains.log" || traced=$?
    # a broken chain is still simulated, to show where its bits stop
    if [ "${traced:-0}" -gt 1 ]; then exit "$traced"; fi
    echo "$out/netlist.v" >> "$list"
    for model in "$cells"/*.v; do echo "-v $model" >> "$list"; done
    echo tests/scan/scan_shift_tb.sv >> "$list"
    echo "-f $out/plusargs.f" >> "$list"
    top=scan_shift_tb
    ;;
  scan-shift-top)
    slice=${1:-}
    [ -s "$slice" ] || { echo "$check: slice netlist ${slice:-(none)} is missing"; exit 2; }
    sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$slice" > "$out/slice.v"
    python3 scripts/scan_shift.py --netlist "$netlist" --slice-netlist "$slice" --cells "$cells" \
      --macros tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv --out "$out" \
      | tee "$out/chains.log" || traced=$?
    if [ "${traced:-0}" -gt 1 ]; then exit "$traced"; fi
    printf '%s\n' "$out/netlist.v" "$out/slice.v" >> "$list"
    for model in "$cells"/*.v; do echo "-v $model" >> "$list"; done
    echo tests/scan/dcoh_scan_shift_tb.sv >> "$list"
    echo "-f $out/plusargs.f" >> "$list"
    top=dcoh_scan_shift_tb
    ;;
  *)
    echo "unknown check $check"
    exit 2
    ;;
esac

# zero-delay cells, without the models' timing checks
"$POPPY" sim -f "$list" --top "$top" --seed 1 --threads "$THREADS" --build-threads "$THREADS" -nospecify \
  > "$out/sim.log" 2>&1 || simulated=$?
grep -E '^(XCHECK|SCAN)|FATAL|[Ee]rror' "$out/sim.log" || true
if [ "${traced:-0}" -ne 0 ]; then
  echo "$check: FAIL (faults in the chains, and simulation exit ${simulated:-0}; log in $out/sim.log)"
  exit 1
fi
if [ "${simulated:-0}" -ne 0 ]; then
  echo "$check: FAIL (simulation exit $simulated; log in $out/sim.log)"
  exit 1
fi
if ! grep -qE '^(XCHECK|SCAN) PASS' "$out/sim.log"; then
  echo "$check: FAIL (the simulation ended without a result; log in $out/sim.log)"
  exit 1
fi
summary=$(sed -nE 's/^(XCHECK|SCAN) PASS:? ?//p' "$out/sim.log")
echo "$check: PASS${summary:+ ($summary)}"
