import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / 'checks' / 'gating_report.py'

NETLIST = r'''module top (clk, en, d, q);
 input clk;
 input en;
 input d;
 output q;
 wire clk_leaf;
 wire clk_gated;
 sg13g2_buf_8 clkbuf_0 (.A(clk),
    .X(clk_leaf));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(en),
    .SCE(1'b0),
    .CLK(clk_leaf),
    .GCLK(clk_gated));
 sg13g2_sdfrbpq_1 \u_unit.held[0]$_DFF_PP0_  (.Q(q),
    .CLK(clk_gated),
    .D(d));
 sg13g2_sdfrbpq_1 \u_unit.held[1]$_DFF_PP0_  (.Q(),
    .CLK(clk_gated),
    .D(d));
 sg13g2_sdfrbpq_1 \u_unit.free[0]$_DFF_PP0_  (.Q(),
    .CLK(clk_leaf),
    .D(d));
endmodule
'''

POWER = '''instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w
clkbuf_0\tsg13g2_buf_8\t1e-6\t1e-6\t0\t2e-6
u_unit.u_gate.u_cell\tsg13g2_slgcp_1\t1e-7\t0\t0\t1e-7
u_unit.held[0]$_DFF_PP0_\tsg13g2_sdfrbpq_1\t1e-7\t0\t0\t1e-7
u_unit.held[1]$_DFF_PP0_\tsg13g2_sdfrbpq_1\t1e-7\t0\t0\t1e-7
u_unit.free[0]$_DFF_PP0_\tsg13g2_sdfrbpq_1\t4e-6\t0\t0\t4e-6
'''


def run(tmp_path, netlist=NETLIST, power=POWER):
    (tmp_path / 'n.v').write_text(netlist)
    (tmp_path / 'p.tsv').write_text(power)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / 'n.v'), str(tmp_path / 'p.tsv')],
                          capture_output=True, text=True)


def test_counts_gated_and_ungated(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert 'flops 3: gated 2 (66.7%), ungated 1' in result.stdout
    assert 'clock tree above the gates 1 0.002' in ' '.join(result.stdout.split())
    assert '1   0.004 mW  u_unit.free' in result.stdout


def test_fails_on_unparsed_statement(tmp_path):
    result = run(tmp_path, netlist=NETLIST.replace('sg13g2_buf_8 clkbuf_0 (.A(clk),', 'sg13g2_buf_8 clkbuf_0 .A(clk),'))
    assert result.returncode == 1
    assert 'unparsed statement' in result.stdout


def test_fails_on_missing_power_row(tmp_path):
    result = run(tmp_path, power=POWER.replace('clkbuf_0\t', 'clkbuf_9\t'))
    assert result.returncode == 1
    assert 'not in the power table' in result.stdout


def test_fails_on_untraced_clock(tmp_path):
    result = run(tmp_path, netlist=NETLIST.replace('(.A(clk),', '(.A(clk_lost),'))
    assert result.returncode == 1
    assert 'no driver' in result.stdout


def test_fails_on_unparsed_power_line(tmp_path):
    result = run(tmp_path, power=POWER.replace('\t4e-6\n', '\tmany\n'))
    assert result.returncode == 1
    assert 'unparsed line' in result.stdout


def test_lists_gates(tmp_path):
    (tmp_path / 'n.v').write_text(NETLIST)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / 'n.v'), '--no-power',
                             '--gates', str(tmp_path / 'gates.tsv')], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert (tmp_path / 'gates.tsv').read_text() == 'u_unit.u_gate.u_cell\t2\tu_unit.held:2\n'
