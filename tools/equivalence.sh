#!/bin/bash
# Equivalence of a level's netlist with its RTL: tools/equivalence.sh LEVEL NETLIST FOLDER
# Environment from the Makefile: RTL_FILES, MACROS, CLOCKS, BLACKBOX, THREADS, PDK_ROOT.
set -euo pipefail

level=$1
netlist=$2
folder=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
root=$PWD

libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $MACROS; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with everything one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$(realpath "$folder")"

ref_libs=()
for lib in "${libraries[@]}"; do
  ref_libs+=(--lib "$lib")
done
for module in ${BLACKBOX:-}; do
  ref_libs+=(--blackbox "$module")
done
rtl=()
for file in $RTL_FILES; do
  rtl+=("$root/$file")
done

# Scan outputs exist only as tied ports in the RTL, so they leave both sides.
gatesyn ref --top "$level" "${ref_libs[@]}" --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1

python3 - "$root/$netlist" in/net.v <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
EOF

# Hints of the level's own synthesis, else of the 1.0 netlist that a grade lays out
stages="$root/${FLOW_LEVEL_DIR:-build/$level}/synth_stages"
[ -d "$stages" ] || stages="$root/build/$level/synth_stages"
if [ -d "$stages" ]; then
  cp -r "$stages" in/stages
fi

clocks=$(printf "'%s', " $CLOCKS)
control_rule=""
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  # With several clocks the pulse guards can't follow the crossings; these
  # are judged by the sign-off's crossing check instead.
  control_rule="control_rule: off"
fi
libs=$(printf "'%s', " "${libraries[@]}")

cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0, test_mode: 0}
$control_rule
hints: [$( [ -d in/stages ] && echo "'in/stages'")]
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
EOF

eqcheck --config job.yaml
