#!/usr/bin/env bash
# proves a netlist of dlmap equal to the RTL of a design file, design.json unless given
# usage: tools/equivalence.sh NETLIST FOLDER [HINTS] [DESIGN]
# the folder must not lie behind a symbolic link, and the inputs go one folder below it
set -euo pipefail
netlist=$(realpath "$1")
work=$(realpath -m "$2")
hints=${3:+$(realpath "$3")}
design=$(realpath "${4:-design.json}")
root=$(pwd)
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$lib")
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
  libs+=("$sram/${macro}_slow_1p08V_125C.lib")
done
files=$(python3 -c "import json, os; print(' '.join(os.path.join('$root', f) for f in json.load(open('$design'))['files']))")

rm -rf "$work"
mkdir -p "$work/in"

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top dlmap $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $files > "$work/ref.log" 2>&1

# netlist copy with the scan outputs turned into internal wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(');')
text = re.sub(r',\s*scan_out\b', '', text[:head]) + text[head:]
text = re.sub(r'^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)', r'\1wire\2', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY

if [ -n "$hints" ]; then
  cp -r "$hints" "$work/in/stages"
  hint_line="hints: ['in/stages']"
else
  hint_line=""
fi
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dlmap'
verilog_design2_top: 'dlmap'
liberty_files: [${liberty%, }]
# registers go free because synthesis drops bits that nothing reads, such as descriptor fifo bits 36 to 61,
# encoder context bits 0 to 29 and ctc buffer read bits 2 to 31, which then have no partner.
# settled, as replace can run out of time on a fault deep in the pipeline without showing it.
# the first four ticks after power-up go unseen
mode: settled
# the reference holds x for reads past the end of the three-row crossbar queues and for choices that
# no arm selects, and synthesis may pick any value there
golden_x: dont_care
# the reference is written in word-level cells
coarse_cells: true
clock: ['clk_core', 'clk_ifft', 'clk_reg']
# three asynchronous clocks, so glitches and crossings are left to the synchronizers and timing
control_rule: off
# functional mode only, the scan shift simulation covers the chains
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: 600
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
$hint_line
JOB

cd "$work"
eqcheck --config job.yaml
