import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / 'checks' / 'abstract_antenna.py'

TECH_LEF = '''VERSION 5.7 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.20 ;
END Metal2
LAYER Via2
  TYPE CUT ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.20 ;
END Metal3
VIA Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_XY
VIA Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.105 -0.145 0.105 0.145 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via2_YX
END LIBRARY
'''

CELLS_LEF = '''VERSION 5.7 ;
MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 0.2 0.6 0.6 ;
    END
  END A
  PIN X
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 1.4 0.2 1.8 0.6 ;
    END
  END X
END sg13g2_buf_1
MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.4 0.6 1.0 1.1 ;
    END
  END A
END sg13g2_antennanp
END LIBRARY
'''

DEF = '''VERSION 5.8 ;
DESIGN dlmap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - u_in sg13g2_buf_1 + PLACED ( 4000 7000 ) N ;
    - u_out sg13g2_buf_1 + PLACED ( 19000 2000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 6000 7000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal3 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 30000 10000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 10000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20000 360 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 14000 ) N ;
END PINS
NETS 4 ;
    - din ( PIN din ) ( u_in A ) ( ANTENNA_1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 360 10000 ) ( 5000 * )
      NEW Metal2 ( 5000 8000 ) ( * 10000 )
      NEW Metal2 ( 5000 8000 ) RECT ( -100 -300 100 0 )
      NEW Metal2 ( 5000 10000 ) Via2_YX
      NEW Metal1 ( 5000 8000 ) Via1_XY ;
    - dout ( PIN dout ) ( u_out X ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 360 ) ( * 3000 )
      NEW Metal1 ( 20000 3000 ) Via1_XY ;
    - spare_in ( PIN spare_in ) + USE SIGNAL ;
    - link ( u_out A ) + USE SIGNAL ;
END NETS
END DESIGN
'''

# worked by hand: din Metal3 977000 less 92000 under its port, Metal2 491900 with the via
# enclosures and the patch, Metal1 the lower enclosure of Via1_XY; dout Metal2 577000 less 92000
ABSTRACT = '''VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dlmap
  FOREIGN dlmap 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal3 ;
        RECT  29 9 31 11 ;
    END
  END VDD
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.060900 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 0.491900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.885000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 9.9 0.72 10.1 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.060900 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 0.485000 LAYER Metal2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via1 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  19.9 0 20.1 0.72 ;
    END
  END dout
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.000000 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 13.9 0.72 14.1 ;
    END
  END spare_in
  OBS
    LAYER Metal1 ;
      RECT  0 0 40 20 ;
  END
END dlmap

END LIBRARY
'''


def run_check(tmp_path, abstract=ABSTRACT, design=DEF, extra=()):
    files = {'tech.lef': TECH_LEF, 'cells.lef': CELLS_LEF, 'dlmap.def': design, 'dlmap.lef': abstract}
    for name, text in files.items():
        if text is not None:
            (tmp_path / name).write_text(text)
    command = [sys.executable, str(SCRIPT), '--abstract', str(tmp_path / 'dlmap.lef'),
               '--def', str(tmp_path / 'dlmap.def'), '--lef', str(tmp_path / 'tech.lef'),
               '--lef', str(tmp_path / 'cells.lef'), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_abstract_worked_by_hand_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert 'abstract antenna check: PASS on 3 signal pins' in result.stdout


def test_figures_are_shown(tmp_path):
    result = run_check(tmp_path, extra=['--show', 'din'])
    assert result.returncode == 0, result.stdout
    assert 'din: gate 0.180700 diff 2.015400' in result.stdout
    assert 'metal Metal1 0.060900, Metal2 0.491900, Metal3 0.885000' in result.stdout


def test_changed_gate_area_fails(tmp_path):
    result = run_check(tmp_path, ABSTRACT.replace('ANTENNAGATEAREA 0.180700', 'ANTENNAGATEAREA 0.190700'))
    assert result.returncode == 1
    assert 'din: ANTENNAGATEAREA 0.190700, expected 0.180700' in result.stdout


def test_missing_diffusion_area_fails(tmp_path):
    result = run_check(tmp_path, ABSTRACT.replace('    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;\n', ''))
    assert result.returncode == 1
    assert 'dout: ANTENNADIFFAREA missing (expected 0.708600)' in result.stdout


def test_unconnected_pin_without_statement_fails(tmp_path):
    result = run_check(tmp_path, ABSTRACT.replace('    ANTENNAPARTIALMETALAREA 0.000000 LAYER Metal3 ;\n    PORT\n'
                                                  '      LAYER Metal3 ;\n        RECT  0 13.9', '    PORT\n'
                                                  '      LAYER Metal3 ;\n        RECT  0 13.9'))
    assert result.returncode == 1
    assert 'spare_in: no antenna statement' in result.stdout


def test_gate_area_on_an_output_without_gates_fails(tmp_path):
    abstract = ABSTRACT.replace('    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;\n',
                                '    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;\n    ANTENNAMODEL OXIDE1 ;\n'
                                '    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;\n')
    result = run_check(tmp_path, abstract)
    assert result.returncode == 1
    assert 'dout: ANTENNAGATEAREA 0.180700 on a net without any' in result.stdout


def test_metal_area_within_tolerance_passes(tmp_path):
    result = run_check(tmp_path, ABSTRACT.replace('0.491900 LAYER Metal2', '0.492300 LAYER Metal2'))
    assert result.returncode == 0, result.stdout
    assert 'largest difference of a metal area within the tolerance: 0.000400 um^2' in result.stdout


def test_metal_area_outside_tolerance_fails(tmp_path):
    result = run_check(tmp_path, ABSTRACT.replace('0.491900 LAYER Metal2', '0.431900 LAYER Metal2'))
    assert result.returncode == 1
    assert 'din: ANTENNAPARTIALMETALAREA 0.431900 on Metal2, expected 0.491900' in result.stdout


def test_missing_layer_statement_fails(tmp_path):
    result = run_check(tmp_path, ABSTRACT.replace('    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;\n', ''))
    assert result.returncode == 1
    assert 'din: ANTENNAPARTIALCUTAREA missing on Via2 (expected 0.036100)' in result.stdout


def test_missing_pin_fails(tmp_path):
    start = ABSTRACT.index('  PIN dout')
    end = ABSTRACT.index('  END dout') + len('  END dout\n')
    result = run_check(tmp_path, ABSTRACT[:start] + ABSTRACT[end:])
    assert result.returncode == 1
    assert 'dout: signal pin missing from the abstract' in result.stdout


def test_unparsed_abstract_line_fails(tmp_path):
    abstract = ABSTRACT.replace('    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;\n',
                                '    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;\n'
                                '    ANTENNAPARTIALMETALSIDEAREA 4.0 LAYER Metal3 ;\n')
    result = run_check(tmp_path, abstract)
    assert result.returncode == 1
    assert 'unparsed line: ANTENNAPARTIALMETALSIDEAREA 4.0 LAYER Metal3 ;' in result.stdout


def test_unparsed_routing_fails(tmp_path):
    result = run_check(tmp_path, design=DEF.replace('RECT ( -100 -300 100 0 )', 'VIRTUAL ( 5000 7000 )'))
    assert result.returncode == 1
    assert "net din of pin din: unparsed 'VIRTUAL'" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run_check(tmp_path, abstract=None)
    assert result.returncode == 1
    assert 'dlmap.lef: missing' in result.stdout


def test_cumulative_ratios_after_the_gate_area_are_carried(tmp_path):
    abstract = ABSTRACT.replace('    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;\n',
                                '    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;\n'
                                '    ANTENNAMAXAREACAR 16.448534 LAYER Metal3 ;\n')
    result = run_check(tmp_path, abstract)
    assert result.returncode == 0, result.stdout
    assert "pins with the writer's cumulative ratios, not checked: 1" in result.stdout


def test_cumulative_ratio_without_gate_area_fails(tmp_path):
    abstract = ABSTRACT.replace('    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;\n',
                                '    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;\n'
                                '    ANTENNAMAXAREACAR 16.448534 LAYER Metal2 ;\n')
    result = run_check(tmp_path, abstract)
    assert result.returncode == 1
    assert 'ANTENNAMAXAREACAR without ANTENNAGATEAREA before it' in result.stdout
