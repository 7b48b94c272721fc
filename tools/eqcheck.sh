#!/bin/bash
# tools/eqcheck.sh LEVEL_DIR TOP NETLIST SOURCES..
# Proves a layout netlist equal to the RTL with eqcheck, scan held off. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real folder with
# the inputs one folder below.
set -euo pipefail
level=$1
top=$2
netlist=$3
shift 3

work=$(realpath -m "$level/eqcheck")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/hints"
cp -r "$level/synth/hints/." "$work/hints/"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in LVT RVT SLVT; do
  libs+=($platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
libs+=($platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib)

# the reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlist without them as well
python3 - "$netlist" "$work/net/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text)
text = re.sub(r",\s*\n\s*scan_out\)", ")", text)
text = re.sub(r"\n\s*output \[\d+:0\] scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
open(sys.argv[2], "w").write(text)
PY

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/netlist.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['hints']
report_json: 'report.json'
budget_wall_s: 3600
threads: 8
YAML

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit ${status:-0}
