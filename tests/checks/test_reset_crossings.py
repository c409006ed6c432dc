import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'checks' / 'reset_crossings.py'
CASES = ROOT / 'tests' / 'cases' / 'reset_crossings'


def run(tmp_path, netlist=None, crossings=None, revision='a0', extra=()):
    netlist_path = tmp_path / 'design.v'
    list_path = tmp_path / 'list.toml'
    if netlist is not None:
        netlist_path.write_text(netlist)
    if crossings is not None:
        list_path.write_text(crossings)
    command = [sys.executable, str(SCRIPT), str(netlist_path), '--lib', str(CASES / 'cells.lib'),
               '--list', str(list_path), '--revision', revision, '--report', str(tmp_path / 'report.txt'), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    report = (tmp_path / 'report.txt').read_text() if (tmp_path / 'report.txt').exists() else ''
    return result, report


def design():
    return (CASES / 'design.v').read_text()


def crossings():
    return (CASES / 'list.toml').read_text()


def rows(report):
    return {tuple(line.split('\t')[:3]) for line in report.splitlines() if line.startswith('rst_')}


def test_listed_design_passes(tmp_path):
    result, report = run(tmp_path, design(), crossings())
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().endswith('PASS')
    assert 'rst_reg_n\tu_reg.level\tu_sync.bits_meta[0]\trst_core_n\tsynchronizer\trequest' in report


def test_held_crossing_into_register_without_reset(tmp_path):
    result, report = run(tmp_path, design(), crossings())
    assert 'rst_core_n\tu_core.count\tu_core.data\t-\theld\tcounter_data' in report
    assert 'rst_core_n\tu_core.count\tu_mem.u_sram/ADDR[1]\t-\theld\tmemory_address' in report


def test_reset_set_through_synchronizer_output(tmp_path):
    # u_reg.level is cleared only through u_rst_reg.stage_sync, so rst_reg_n reaches it at once
    result, report = run(tmp_path, design(), crossings())
    assert ('rst_reg_n', 'u_reg.level', 'u_sync.bits_meta[0]') in rows(report)
    assert not any(source.startswith('u_rst_') for _, source, _ in rows(report))


def test_clock_gate_with_cleared_sinks_only(tmp_path):
    result, report = run(tmp_path, design(), crossings())
    destinations = {destination for _, _, destination in rows(report)}
    assert 'u_core.u_gate_mixed' in destinations
    assert 'u_core.u_gate_all' not in destinations


def test_scan_mode_gate_removes_scan_out_path(tmp_path):
    result, report = run(tmp_path, design(), crossings())
    assert result.returncode == 0
    assert 'scan_out' not in report
    ungated = design().replace('sg13g2_and2_1 scan_out_gate (.A(scan_mode),\n    .B(\\u_core.loose ),',
                               'sg13g2_and2_1 scan_out_gate (.A(one),\n    .B(\\u_core.kept ),')
    assert ungated != design()
    result, report = run(tmp_path, ungated, crossings())
    assert result.returncode == 1
    assert 'FAIL unlisted crossing rst_core_n: u_core.kept -> scan_out[0]' in result.stdout


def test_path_ends_at_destination_pin(tmp_path):
    result, report = run(tmp_path, design(), crossings(), extra=('--path', 'u_core.count', 'u_core.u_gate_mixed'))
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert lines[0] == 'path rst_core_n: u_core.count -> u_core.u_gate_mixed'
    assert lines[1].strip().startswith('u_core.count$_DFF_PN0_ (sg13g2_sdfrbpq_1/Q)')
    assert lines[2].strip() == 'u_core.u_gate_mixed/GATE'


def test_unlisted_crossing_fails(tmp_path):
    without = crossings().split('[[crossing]]\nname = "counter_data"')[0] + \
        '[[crossing]]\nname = "memory_address"' + crossings().split('name = "memory_address"')[1]
    result, report = run(tmp_path, design(), without)
    assert result.returncode == 1
    assert 'FAIL unlisted crossing rst_core_n: u_core.count -> u_core.data' in result.stdout
    assert 'PASS' not in result.stdout


def test_entry_matching_nothing_fails(tmp_path):
    extra = crossings() + '''
[[crossing]]
name = "stale"
reset = "rst_core_n"
from = ["u_gone.*"]
to = ["u_core.*"]
revisions = ["a0"]
class = "hazard"
erratum = "A flop that is no longer in the netlist."
reason = "Kept to see it fail."
'''
    result, report = run(tmp_path, design(), extra)
    assert result.returncode == 1
    assert 'FAIL entry stale matches no crossing on a0' in result.stdout
    result, report = run(tmp_path, design(), extra, revision='b0')
    assert result.returncode == 0, result.stdout


def test_unparsed_line_fails(tmp_path):
    for line, message in ((' always @(posedge clk) count <= 1;', 'design.v:91: cannot read the netlist here'),
                          (' always begin count = 1; end', "design.v:91: cannot parse the netlist at 'count'")):
        broken = design().replace(' sg13g2_inv_1 count_step', line + '\n sg13g2_inv_1 count_step')
        result, report = run(tmp_path, broken, crossings())
        assert result.returncode == 1
        assert message in result.stdout


def test_cell_without_liberty_fails(tmp_path):
    result, report = run(tmp_path, design().replace('sg13g2_inv_1 count_step', 'sg13g2_inv_9 count_step'), crossings())
    assert result.returncode == 1
    assert 'no Liberty for cell sg13g2_inv_9 of count_step' in result.stdout


def test_truncated_netlist_fails(tmp_path):
    result, report = run(tmp_path, design()[:len(design()) // 2], crossings())
    assert result.returncode == 1
    assert result.stdout.startswith('FAIL')


def test_missing_netlist_fails(tmp_path):
    result, report = run(tmp_path, None, crossings())
    assert result.returncode == 1
    assert 'is missing or empty' in result.stdout
