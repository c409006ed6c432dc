import json
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / 'checks' / 'benches.py'
MODELS = ['sg13g2_stdcell/verilog/sg13g2_udp.v', 'sg13g2_stdcell/verilog/sg13g2_stdcell.v'] + [
    f'sg13g2_sram/verilog/{name}.v' for name in (
        'RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_2P_512x16_c2_bm_bist',
        'RM_IHPSG13_1P_core_behavioral_bm_bist', 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal')]

# a simulator stand-in: a run passes unless its name starts with "bad"
SIMULATOR = '''import sys
name = [word for word in sys.argv if word.startswith("+test=")][0].removeprefix("+test=")
print("ERROR bench: cut" if name.startswith("bad") else "run " + name)
print("BENCH FAIL" if name.startswith("bad") else "BENCH PASS")
'''


def setup(tmp_path, pending_rows):
    kit = tmp_path / 'pdk' / 'ihp-sg13g2' / 'libs.ref'
    for model in MODELS:
        (kit / model).parent.mkdir(parents=True, exist_ok=True)
        (kit / model).write_text('')
    (tmp_path / 'dut.sv').write_text('')
    (tmp_path / 'tb.sv').write_text('')
    design = {'files': [str(tmp_path / 'dut.sv')],
              'bench': {'top': 'main_tb', 'files': [str(tmp_path / 'tb.sv')], 'plusargs': ['+test=good']}}
    (tmp_path / 'design.json').write_text(json.dumps(design))
    (tmp_path / 'config.toml').write_text(f'design = "{tmp_path / "design.json"}"\n')
    (tmp_path / 'pending').write_text(''.join(f'{row}\n' for row in pending_rows))
    (tmp_path / 'simulator.py').write_text(SIMULATOR)


def run(tmp_path, *options):
    command = [sys.executable, str(SCRIPT), '--config', str(tmp_path / 'config.toml'), '--work', str(tmp_path / 'work'),
               *options, '--', sys.executable, str(tmp_path / 'simulator.py'), '{files}', '{top}']
    environment = dict(os.environ, PDK_ROOT=str(tmp_path / 'pdk'))
    return subprocess.run(command, capture_output=True, text=True, env=environment)


def test_listed_miss_by_revision_key(tmp_path):
    setup(tmp_path, ['benches_a0_bad_cut  fails as listed'])
    result = run(tmp_path, '--pending', str(tmp_path / 'pending'), '--revision', 'a0', '--miss', 'main_tb:+test=bad_cut')
    assert result.returncode == 0, result.stdout + result.stderr
    assert 'listed miss main_tb +test=bad_cut' in result.stdout
    assert '1 of 2 runs passed, 1 listed misses' in result.stdout


def test_old_colon_key_fails(tmp_path):
    setup(tmp_path, ['benches:dlmap:bad_cut  old form'])
    result = run(tmp_path, '--pending', str(tmp_path / 'pending'), '--revision', 'a0', '--miss', 'main_tb:+test=bad_cut')
    assert result.returncode != 0
    assert 'old key form benches:dlmap:bad_cut' in result.stderr


def test_old_colon_key_fails_without_misses(tmp_path):
    setup(tmp_path, ['benches:dlmap:bad_cut  old form'])
    result = run(tmp_path, '--pending', str(tmp_path / 'pending'), '--revision', 'a0')
    assert result.returncode != 0
    assert 'old key form' in result.stderr


def test_miss_of_another_revision_fails(tmp_path):
    setup(tmp_path, ['benches_a1_bad_cut  fails on A1'])
    result = run(tmp_path, '--pending', str(tmp_path / 'pending'), '--revision', 'a0', '--miss', 'main_tb:+test=bad_cut')
    assert result.returncode != 0
    assert 'has no row benches_a0_bad_cut' in result.stderr


def test_miss_needs_revision(tmp_path):
    setup(tmp_path, ['benches_a0_bad_cut  fails as listed'])
    result = run(tmp_path, '--pending', str(tmp_path / 'pending'), '--miss', 'main_tb:+test=bad_cut')
    assert result.returncode != 0
    assert '--miss needs --pending and --revision' in result.stderr


def test_passing_miss_fails(tmp_path):
    setup(tmp_path, ['benches_a0_good  stale'])
    result = run(tmp_path, '--pending', str(tmp_path / 'pending'), '--revision', 'a0', '--miss', 'main_tb:+test=good')
    assert result.returncode != 0
    assert 'passes, so its pending row and --miss must go' in result.stdout
