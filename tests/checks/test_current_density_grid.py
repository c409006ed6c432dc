import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / 'checks' / 'current_density_grid.py'

TECH = '''VERSION 5.8 ;
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.2 ;
  DCCURRENTDENSITY AVERAGE 2 ; #mA/um
END Metal2

END LIBRARY
'''

CELLS = '''MACRO tap
  SIZE 1 BY 3.78 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 1 4 ;
        RECT 0.4 2.5 0.66 4 ;
    END
  END VDD
END tap
'''

DEF = '''VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via1_array + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - tap_1 tap + PLACED ( 8000 -3780 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 5000 19000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 )
      NEW Metal2 2000 + SHAPE STRIPE ( 5000 0 ) ( 5000 18000 )
      NEW Metal1 0 + SHAPE STRIPE ( 5000 0 ) via1_array ;
END SPECIALNETS
END DESIGN
'''

HEADER = 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n'
ROWS = [
    'Metal1,1.0000,0.0000,Metal1,4.5000,0.0000,1.000e-04',
    'Metal1,4.5000,0.0000,Metal1,8.5300,-0.8000,2.000e-05',
    'Metal1,4.8000,0.0000,Metal2,5.0000,0.0000,5.000e-04',
    'Metal2,5.0000,0.0000,Metal2,5.0000,18.0000,2.000e-04',
    'Metal2,5.0000,18.0000,Metal2,5.0000,19.5000,2.000e-04',
]


def run(tmp_path, rows=ROWS, tech=TECH, definition=DEF, current=True):
    (tmp_path / 'tech.lef').write_text(tech)
    (tmp_path / 'cells.lef').write_text(CELLS)
    (tmp_path / 'top.def').write_text(definition)
    if current:
        (tmp_path / 'VDD.current.csv').write_text(HEADER + '\n'.join(rows) + '\n')
    command = [sys.executable, str(SCRIPT), '--def', str(tmp_path / 'top.def'), '--lef', str(tmp_path / 'tech.lef'),
               '--lef', str(tmp_path / 'cells.lef'), '--current', f'VDD={tmp_path / "VDD.current.csv"}',
               '--json', str(tmp_path / 'out.json')]
    return subprocess.run(command, capture_output=True, text=True)


def test_passes_and_reports_each_layer(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert 'current density grid: PASS' in result.stdout
    lines = {line.split()[0]: line for line in result.stdout.splitlines() if line.split()}
    # 0.1 mA on a 0.44 um rail, 0.02 mA into a 0.26 um finger
    assert ' 0.2273 ' in lines['Metal1']
    assert '2 cuts' in lines['Via1'] and ' 0.6250 ' in lines['Via1']
    assert ' 0.0500 ' in lines['Metal2']


def test_fails_on_a_segment_raised_past_its_limit(tmp_path):
    rows = list(ROWS)
    rows[0] = rows[0].replace('1.000e-04', '4.500e-04')
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert 'over the limit: VDD Metal1' in result.stdout
    assert 'current density grid: FAIL: 1 segments over their limit' in result.stdout


def test_fails_on_a_via_array_over_its_cuts(tmp_path):
    rows = list(ROWS) + ['Metal1,5.2000,0.0000,Metal2,5.0000,0.1000,4.000e-04']
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert 'over the limit: VDD Via1' in result.stdout


def test_fails_on_a_layer_without_a_limit(tmp_path):
    result = run(tmp_path, tech=TECH.replace('  DCCURRENTDENSITY AVERAGE 2 ; #mA/um\n', ''))
    assert result.returncode == 1
    assert 'layer Metal2 has no current density limit' in result.stdout


def test_fails_on_a_missing_current_file(tmp_path):
    result = run(tmp_path, current=False)
    assert result.returncode == 1
    assert 'current file' in result.stdout and 'FAIL' in result.stdout


def test_fails_on_an_unparsed_line(tmp_path):
    result = run(tmp_path, ROWS + ['Metal1,1.0,0.0,Metal1,2.0,0.0'])
    assert result.returncode == 1
    assert 'unparsed line' in result.stdout


def test_fails_on_a_segment_off_the_database(tmp_path):
    result = run(tmp_path, ROWS + ['Metal1,12.0000,0.0000,Metal1,14.0000,0.0000,1.000e-06'])
    assert result.returncode == 1
    assert 'lies on no wire of the database' in result.stdout


def test_fails_without_special_wiring(tmp_path):
    result = run(tmp_path, definition=DEF.replace('SPECIALNETS 1 ;', 'SPECIALNETS 0 ;').replace('    - VDD ( PIN VDD )', '    - VSS ( PIN VSS )'))
    assert result.returncode == 1
    assert 'no special wiring of VDD' in result.stdout
