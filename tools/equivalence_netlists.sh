#!/usr/bin/env bash
# proves a netlist of dlmap equal to a golden netlist of the same design
# usage: tools/equivalence_netlists.sh GOLDEN NETLIST FOLDER [REGISTERS]
# REGISTERS lists lines 'INSTANCE RTL_NAME': each candidate instance takes the name of the golden register of
# that RTL name, so that the search pairs them. registers stay free, so the names only guide it.
# the folder must not lie behind a symbolic link, and the inputs go one folder below it
set -euo pipefail
golden=$(realpath "$1")
netlist=$(realpath "$2")
work=$(realpath -m "$3")
registers=${4:+$(realpath "$4")}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$lib")
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
  libs+=("$sram/${macro}_slow_1p08V_125C.lib")
done

rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"

# candidate copy with the golden's register names
python3 - "$netlist" "$work/in/net.v" "$golden" "$registers" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
golden = open(sys.argv[3]).read()
if sys.argv[4]:
    for line in open(sys.argv[4]):
        words = line.split()
        if not words:
            continue
        instance, register = words
        names = set(re.findall(r'\\(' + re.escape(register) + r'\$\S*)\s+\(', golden))
        if len(names) != 1:
            raise SystemExit(f"equivalence: {register} names {len(names)} registers of the golden netlist")
        text, count = re.subn(r'(\s)' + re.escape(instance) + r'(\s+\()', r'\1\\' + names.pop() + r' \2', text)
        if count != 1:
            raise SystemExit(f"equivalence: {instance} is {count} instances of the netlist")
open(sys.argv[2], 'w').write(text)
PY

liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: 'dlmap'
verilog_design2_top: 'dlmap'
liberty_files: [${liberty%, }]
mode: settled
clock: ['clk_core', 'clk_ifft', 'clk_reg']
# three asynchronous clocks, so glitches and crossings are left to the synchronizers and timing
control_rule: off
# functional mode only, the scan shift simulation covers the chains
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: 600
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
