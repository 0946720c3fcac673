#!/bin/bash
# Proves a placed or routed netlist equal to the RTL with eqcheck, scan held off.
# tools/equivalence.sh TOP NETLIST SYNTH_STAGES WORK_DIR RTL_FILES...
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# WORK_DIR with every input copied one folder below.
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$4
shift 4
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)")
  done
done
libs+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeram_256x64.lib")
mkdir -p "$work/in/lib"
for lib in "${libs[@]}"; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then gunzip -c "$lib" > "$work/in/lib/$name"; else cp "$lib" "$work/in/lib/$name"; fi
done
lib_args=()
lib_list=""
for lib in "$work"/in/lib/*.lib; do
  lib_args+=(--lib "$lib")
  lib_list+="'in/lib/$(basename "$lib")', "
done

# golden: the RTL without the scan outputs, which the RTL ties low and the layout has stitched
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1

# candidate: a copy of the netlist without the scan outputs and the port buffers that drive them
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r'\s*\bscan_out\b\s*,?', '', head).replace(',)', ')')
head = re.sub(r',\s*$', '', head)
body = re.sub(r'^\s*output \[\d+:\d+\] scan_out;\n', '', body, flags=re.M)
body = re.sub(r'^\s*assign scan_out\[\d+\] = [^;]*;\n', '', body, flags=re.M)
body = re.sub(r'^ *\S+ \S+ \([^;]*\.\w+\(scan_out\[\d+\]\)\);\n', '', body, flags=re.M)
open(sys.argv[2], 'w').write(head + ');' + body)
EOF

cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
