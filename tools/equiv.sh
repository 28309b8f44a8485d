#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$2
hints=$3
work=$4
shift 4

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
kit=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# REFERENCE
# EQUIV_REMOVE names outputs that only the netlist drives (scan), left out of both designs.
removed=()
for port in ${EQUIV_REMOVE:-}; do
  removed+=(--remove-port "$port")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${removed[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# CANDIDATE
# The scan outputs are turned into inner wires of a copy of the netlist.
python3 - "$netlist" "$work/in/net.v" ${EQUIV_REMOVE:-} <<'PY'
import re, sys
source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text = re.sub(rf"(\bmodule\s+\w+\s*\()([^;]*?)\);",
                  lambda m: m[1] + ", ".join(p.strip() for p in m[2].split(",") if p.strip() != port) + ");", text, count=1, flags=re.S)
    text = re.sub(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
open(target, "w").write(text)
PY
cp -r "$hints" "$work/in/hints"

# JOB
dont_care=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  dont_care=dont_care
fi
# EQUIV_HOLD names inputs held at 0, so that the comparison is in functional mode.
constants=""
for port in ${EQUIV_HOLD:-}; do
  constants+="${constants:+, }$port: 0"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: $dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "clock_gates: as_enables"
  [ -n "$constants" ] && echo "constants: {$constants}"
  echo "hints: ['in/hints']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: report.json"
} > "$work/job.yaml"

# PROOF
cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 || { status=$?; tail -20 equiv.log; echo "equivalence: exit $status" >&2; exit 1; }
tail -3 equiv.log
