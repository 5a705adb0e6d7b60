#!/bin/sh
set -e
build=$(realpath "$1")
top=$2
netlist=$(realpath "$3")
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses links and inputs in its working folder, so it runs in the real build folder with its inputs
# one folder below.
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
for flavour in LVT SLVT; do
  cp "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib" "$work/in/"
  for group in AO INVBUF OA SIMPLE; do
    for lib in "$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz; do
      zcat "$lib" > "$work/in/$(basename "$lib" .gz)"
    done
  done
done
cp "$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_128x64.lib" "$work/in/"
libs=$(cd "$work" && ls in/*.lib)

# The scan outputs are added after synthesis, so they come off both designs.
gatesyn ref --top "$top" $(for lib in $libs; do printf -- '--lib %s ' "$work/$lib"; done) \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(';') + 1
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:head], count=1)
body = re.sub(r'\boutput(\s*\[23:0\]\s*)scan_out\s*;', r'wire\1scan_out;', text[head:], count=1)
open(sys.argv[2], 'w').write(header + body)
PY
cp -r "$build/stages" "$work/in/stages"

# Reads past the end of an array are x in the reference and any value in the netlist. Under golden_x: free the
# search fails on them and runs out of time, so such a reference is compared with its x as don't-care.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# Synthesis keeps every register under its RTL name, so the search looks only for registers that moved. A faulty
# netlist then ends in minutes instead of at the budget.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
hints: ['in/stages']
search: moved
threads: 4
budget_wall_s: ${EQUIV_BUDGET_S:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
