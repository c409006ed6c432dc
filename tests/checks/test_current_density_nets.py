import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / 'checks' / 'current_density_nets.py'

TECH_LEF = '''VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.005 ;
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.18 0.18
  WIDTH 0.30 0.18 0.22 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal2
LAYER Via2
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.20 ;
  DCCURRENTDENSITY AVERAGE 2 ; #mA/um
END Metal3
VIA Via1_YY DEFAULT
  LAYER Metal1 ;
    RECT -0.105 -0.145 0.105 0.145 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_YY
Via Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via2_YX
END LIBRARY
'''


def lef_macro(name, size, pins, block=False):
    lines = [f'MACRO {name}', f'  CLASS {"BLOCK" if block else "CORE"} ;', '  ORIGIN 0 0 ;', f'  SIZE {size} ;']
    for pin, direction, layer, rect in pins:
        lines += [f'  PIN {pin}', f'    DIRECTION {direction} ;', '    USE SIGNAL ;', '    PORT',
                  f'      LAYER {layer} ;', f'        RECT {rect} ;', '    END', f'  END {pin}']
    lines.append(f'END {name}')
    return '\n'.join(lines) + '\n'


CELLS_LEF = 'VERSION 5.7 ;\n' + ''.join([
    lef_macro('sg13g2_buf_1', '2 BY 4', [('A', 'INPUT', 'Metal1', '0.2 0.2 0.6 0.6'),
                                          ('X', 'OUTPUT', 'Metal1', '1.4 0.2 1.8 0.6')]),
    lef_macro('sg13g2_inv_1', '2 BY 4', [('A', 'INPUT', 'Metal1', '0.2 0.2 0.6 0.6'),
                                          ('Y', 'OUTPUT', 'Metal1', '1.4 0.2 1.8 0.6')]),
    lef_macro('sg13g2_and2_1', '2 BY 4', [('A', 'INPUT', 'Metal1', '0.2 0.2 0.6 0.6'),
                                           ('B', 'INPUT', 'Metal1', '0.8 0.2 1.2 0.6'),
                                           ('X', 'OUTPUT', 'Metal1', '1.4 0.2 1.8 0.6')]),
    lef_macro('sg13g2_tielo', '1 BY 4', [('L_LO', 'OUTPUT', 'Metal1', '0.2 0.2 0.6 0.6')]),
    lef_macro('sg13g2_dfrbpq_1', '4 BY 4', [('D', 'INPUT', 'Metal1', '0.2 0.2 0.6 0.6'),
                                             ('CLK', 'INPUT', 'Metal1', '1.0 0.2 1.4 0.6'),
                                             ('RESET_B', 'INPUT', 'Metal1', '1.8 0.2 2.2 0.6'),
                                             ('Q', 'OUTPUT', 'Metal1', '3.4 0.2 3.8 0.6')]),
]) + 'END LIBRARY\n'

RAM_LEF = 'VERSION 5.7 ;\n' + lef_macro('ram_1', '10 BY 10', [
    ('A_CLK', 'INPUT', 'Metal2', '1 0 1.26 0.26'),
    ('A_DIN[0]', 'INPUT', 'Metal2', '3 0 3.26 0.26'),
    ('A_DOUT[0]', 'OUTPUT', 'Metal2', '5 0 5.26 0.26'),
    ('A_BIST_CLK', 'INPUT', 'Metal2', '7 0 7.26 0.26'),
], block=True) + 'END LIBRARY\n'

CELLS_LIB = '''/* small fast corner */
library (cells_fast_1p32V_m40C) {
  capacitive_load_unit (1,pf);
  voltage_unit : "1V";
  nom_voltage : 1.32;
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; capacitance : 0.002; rise_capacitance : 0.0021; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_and2_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (B) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "(A*B)"; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
  cell (sg13g2_dfrbpq_1) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
      clear : "RESET_B'";
    }
    pin (D) { direction : input; capacitance : 0.003; }
    pin (CLK) { direction : input; capacitance : 0.004; clock : true; }
    pin (RESET_B) { direction : input; capacitance : 0.003; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
'''

RAM_LIB = '''library (ram_1_fast_1p32V_m55C) {
  capacitive_load_unit (1,pf);
  voltage_map ( VDD, 1.32);
  voltage_map ( VSS, 0.0);
  type (D_0_0) {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
    downto : true;
  }
  cell (ram_1) {
    pin (A_CLK) { direction : input; capacitance : 0.004; clock : "true"; }
    pin (A_BIST_CLK) { direction : input; capacitance : 0.004; clock : "true"; }
    bus (A_DIN) {
      bus_type : D_0_0;
      direction : input;
      capacitance : 0.005;
      pin (A_DIN[0:0]) { related_power_pin : VDD; }
    }
    bus (A_DOUT) {
      bus_type : D_0_0;
      direction : output;
    }
  }
}
'''

ROW_Y = 10000
PIN_Y = ROW_Y + 400
RAM_X, RAM_Y = 100000, 20000

CELLS = [
    ('clkbuf', 'sg13g2_buf_1', 10000),
    ('ff0', 'sg13g2_dfrbpq_1', 20000),
    ('ff1', 'sg13g2_dfrbpq_1', 30000),
    ('u_core.drv\\[0\\]', 'sg13g2_buf_1', 40000),
    ('rstbuf', 'sg13g2_buf_1', 50000),
    ('sbuf', 'sg13g2_buf_1', 60000),
    ('sinv', 'sg13g2_inv_1', 70000),
    ('tie0', 'sg13g2_tielo', 80000),
]
PIN_OFFSET = {'A': 400, 'X': 1600, 'Y': 1600, 'L_LO': 400, 'D': 400, 'CLK': 1200, 'RESET_B': 2000, 'Q': 3600}
RAM_PINS = {'A_CLK': 1130, 'A_DIN[0]': 3130, 'A_DOUT[0]': 5130, 'A_BIST_CLK': 7130}
PORTS = [('clk', 'INPUT', 5000), ('clk2', 'INPUT', 96000), ('din', 'INPUT', 38000), ('dout', 'OUTPUT', 26000),
         ('rst_n', 'INPUT', 48000), ('scan_en', 'INPUT', 58000)]

NETS = [
    ('clk', [('PIN', 'clk'), ('clkbuf', 'A')]),
    ('clk_leaf', [('clkbuf', 'X'), ('ff0', 'CLK'), ('ff1', 'CLK')]),
    ('clk2', [('PIN', 'clk2'), ('u_ram', 'A_CLK')]),
    ('din', [('PIN', 'din'), ('u_core.drv\\[0\\]', 'A')]),
    ('u_core.data\\[0\\]', [('u_core.drv\\[0\\]', 'X'), ('ff0', 'D'), ('ff1', 'D')]),
    ('dout', [('ff0', 'Q'), ('PIN', 'dout')]),
    ('rst_n', [('PIN', 'rst_n'), ('rstbuf', 'A')]),
    ('rst_leaf', [('rstbuf', 'X'), ('ff0', 'RESET_B'), ('ff1', 'RESET_B')]),
    ('scan_en', [('PIN', 'scan_en'), ('sbuf', 'A')]),
    ('scan_leaf', [('sbuf', 'X'), ('sinv', 'A')]),
    ('q1', [('ff1', 'Q'), ('u_ram', 'A_DIN[0]')]),
    ('tie_bist', [('tie0', 'L_LO'), ('u_ram', 'A_BIST_CLK')]),
    ('unused_y', [('sinv', 'Y')]),
    ('ram_out', [('u_ram', 'A_DOUT[0]')]),
]

# a 5 nm sliver beside the via of ff1 D, as the router leaves to fill a notch
SLIVER = 'Metal2 ( 30400 10400 ) RECT ( -105 100 -100 400 )'


def pin_point(component, pin):
    if component == 'PIN':
        x = dict((name, x) for name, _, x in PORTS)[pin]
        return x, PIN_Y, 'Metal2'
    if component == 'u_ram':
        return RAM_X + RAM_PINS[pin], RAM_Y + 130, 'Metal2'
    x = dict((name, x) for name, _, x in CELLS)[component]
    return x + PIN_OFFSET[pin], PIN_Y, 'Metal1'


def routing(pins, track, patches, via2):
    points = [pin_point(component, pin) for component, pin in pins]
    xs = sorted(x for x, _, _ in points)
    statements = [f'Metal3 ( {xs[0]} {track} ) ( {xs[-1]} * )']
    for x, y, layer in points:
        if layer == 'Metal1':
            statements.append(f'Metal1 ( {x} {y} ) Via1_YY')
        statements.append(f'Metal2 ( {x} {y} ) ( * {track} )')
        statements.append(f'Metal2 ( {x} {track} ) {via2}')
    statements += patches
    return '      + ROUTED ' + '\n      NEW '.join(statements)


def make_def(unrouted=()):
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN tiny ;',
             'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 120000 40000 ) ;']
    lines += ['VIAS 1 ;', '    - via2_2cut + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 '
              '+ CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 2 ;', 'END VIAS']
    lines += ['NONDEFAULTRULES 1 ;', '    - clock_wide', '      + LAYER Metal2 WIDTH 400 SPACING 420',
              '      + LAYER Metal3 WIDTH 400 SPACING 420', '    ;', 'END NONDEFAULTRULES']
    lines.append(f'COMPONENTS {len(CELLS) + 2} ;')
    for name, master, x in CELLS:
        lines.append(f'    - {name} {master} + PLACED ( {x} {ROW_Y} ) N ;')
    lines.append(f'    - u_ram ram_1 + FIXED ( {RAM_X} {RAM_Y} ) N ;')
    lines.append('    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 0 0 ) N ;')
    lines.append('END COMPONENTS')
    lines.append(f'PINS {len(PORTS)} ;')
    for name, direction, x in PORTS:
        lines += [f'    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL', '      + PORT',
                  '        + LAYER Metal2 ( -100 -100 ) ( 100 100 )', f'        + PLACED ( {x} {PIN_Y} ) N ;']
    lines.append('END PINS')
    lines += ['SPECIALNETS 1 ;', '    - VDD ( * VDD ) + USE POWER',
              '      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 120000 10000 ) ;', 'END SPECIALNETS']
    lines.append(f'NETS {len(NETS)} ;')
    for track, (name, pins) in enumerate(NETS):
        connections = ' '.join(f'( {component} {pin} )' for component, pin in pins)
        use = 'CLOCK' if name.startswith('clk') else 'SIGNAL'
        header = f'    - {name} {connections} + USE {use}'
        if name == 'clk_leaf':
            header += ' + NONDEFAULTRULE clock_wide'
        if len(pins) < 2 or name in unrouted:
            lines.append(header + ' ;')
            continue
        lines.append(header)
        patches = [SLIVER] if name == 'u_core.data\\[0\\]' else []
        via2 = 'via2_2cut' if name == 'clk' else 'Via2_YX'
        lines.append(routing(pins, 12000 + 500 * track, patches, via2) + ' ;')
    lines += ['END NETS', 'END DESIGN']
    return '\n'.join(lines) + '\n'


SPEF_NAMES = ['clk', 'clk_leaf', 'clk2', 'din', 'u_core\\.data\\[0\\]', 'dout', 'rst_n', 'rst_leaf', 'scan_en',
              'scan_leaf', 'q1', 'tie_bist']


def make_spef(unit='1 PF', totals=None):
    totals = totals or {}
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "tiny"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
             '*T_UNIT 1 NS', f'*C_UNIT {unit}', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*NAME_MAP']
    lines += [f'*{index + 1} {name}' for index, name in enumerate(SPEF_NAMES)]
    lines.append('')
    for index, name in enumerate(SPEF_NAMES):
        lines += [f'*D_NET *{index + 1} {totals.get(name, 0.01)}', '*CONN', '*END', '']
    return '\n'.join(lines) + '\n'


ACTIVITY_RATES = {
    'clk': '2e+08', 'clk2': '1e+08', 'din': '1e+06', 'u_core.drv\\[0\\].X': '2e+07', 'ff0.Q': '1e+06',
    'rst_n': '1000', 'scan_en': '0', 'sbuf.X': '0', 'sinv.Y': '0', 'ff1.Q': '1e+06', 'tie0.L_LO': '0',
}

ACTIVITY_TAIL = '''foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
'''


def make_activity(rates=None):
    merged = dict(ACTIVITY_RATES, **(rates or {}))
    lines = [f'set "::so::activity({key})" {{{value} 0.5}}' for key, value in merged.items()]
    return '\n'.join(lines) + '\n' + ACTIVITY_TAIL


SDC = '''create_clock -name clk -period 10 [get_ports clk]
set_load 0.020 [all_outputs]
'''


def run(tmp_path, tech=TECH_LEF, cells_lib=CELLS_LIB, design=None, spefs=None, activity=None, missing=()):
    files = {
        'tech.lef': tech, 'cells.lef': CELLS_LEF, 'ram.lef': RAM_LEF, 'cells.lib': cells_lib, 'ram.lib': RAM_LIB,
        'final.def': design if design is not None else make_def(), 'activity.tcl': activity or make_activity(),
        'dlmap.sdc': SDC,
    }
    spefs = spefs or [make_spef()]
    for index, text in enumerate(spefs):
        files[f'corner{index}.spef'] = text
    for name, text in files.items():
        if name not in missing:
            (tmp_path / name).write_text(text)
    command = [sys.executable, str(SCRIPT), '--def', str(tmp_path / 'final.def'),
               '--lef', str(tmp_path / 'tech.lef'), '--lef', str(tmp_path / 'cells.lef'),
               '--lef', str(tmp_path / 'ram.lef'), '--liberty', str(tmp_path / 'cells.lib'),
               '--liberty', str(tmp_path / 'ram.lib'), '--activity', str(tmp_path / 'activity.tcl'),
               '--sdc', str(tmp_path / 'dlmap.sdc'), '--clock', 'clk', '--clock', 'clk2',
               '--scan-enable', 'scan_en', '--json', str(tmp_path / 'result.json')]
    for index in range(len(spefs)):
        command += ['--spef', str(tmp_path / f'corner{index}.spef')]
    return subprocess.run(command, capture_output=True, text=True)


def report_value(stdout, title):
    for line in stdout.splitlines():
        if line.startswith(title):
            return int(line[len(title):].split()[0])
    raise AssertionError(f'{title} not in the report')


def test_small_design_passes(tmp_path):
    result = run(tmp_path, spefs=[make_spef('0.88 PF'), make_spef('1.12 PF')])
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == 'current density nets: PASS'
    assert 'RMS and peak current are not judged' in result.stdout.splitlines()[-2]
    assert report_value(result.stdout, 'nets judged ') == 12
    assert report_value(result.stdout, 'single-pin nets') == 2
    assert report_value(result.stdout, 'nets with no rate known') == 1
    assert report_value(result.stdout, 'nets judged by segment') == 0
    assert report_value(result.stdout, 'clock nets') == 3
    assert report_value(result.stdout, 'clock pins tied off') == 1
    summary = json.loads((tmp_path / 'result.json').read_text())
    assert summary['pass'] is True
    assert summary['volts'] == 1.32
    assert {title: group['count'] for title, group in summary['groups'].items()} == {
        'clock tree': 3, 'SRAM inputs': 3, 'reset trees': 2, 'scan_en tree': 3}
    data = next(entry for entry in summary['worst'] if entry['net'] == 'u_core.data[0]')
    # (1.12 x 0.01 pF of wire + 2 x 0.003 pF of D pins) x 1.32 V x 1e7 rising edges per second
    assert abs(data['current_mA'] - 0.0172 * 1.32 * 1e7 * 1e-9) < 1e-12
    assert data['element'] == 'patch 0.005 um'
    assert abs(data['ratio'] - data['current_mA'] / 0.01) < 1e-4


def test_passes_only_by_segment(tmp_path):
    spef = make_spef(totals={'u_core\\.data\\[0\\]': 1.0})
    result = run(tmp_path, spefs=[spef])
    assert result.returncode == 0, result.stdout
    assert report_value(result.stdout, 'nets judged by segment') == 1
    summary = json.loads((tmp_path / 'result.json').read_text())
    data = next(entry for entry in summary['worst'] if entry['net'] == 'u_core.data[0]')
    assert data['by_segment'] is True
    assert data['bound_ratio'] > 1.0
    # the driver's via and wire carry the whole charge against 0.4 mA each
    assert abs(data['ratio'] - data['current_mA'] / 0.4) < 1e-4
    assert summary['segment_trees'].get('pins_nearest_shape', 0) == 0
    assert summary['segment_trees'].get('nets_with_loops', 0) == 0


def test_fails_on_net_over_its_limit(tmp_path):
    spef = make_spef(totals={'u_core\\.data\\[0\\]': 1.0})
    activity = make_activity({'u_core.drv\\[0\\].X': '2e+09'})
    result = run(tmp_path, spefs=[spef], activity=activity)
    assert result.returncode == 1
    assert 'current density nets: FAIL (1 nets over their limit, worst u_core.data[0]' in result.stdout
    summary = json.loads((tmp_path / 'result.json').read_text())
    assert [entry['net'] for entry in summary['over']] == ['u_core.data[0]']
    assert summary['over'][0]['by_segment'] is True
    assert summary['over'][0]['ratio'] > 1.0


def test_fails_on_layer_without_limit(tmp_path):
    tech = TECH_LEF.replace('  DCCURRENTDENSITY AVERAGE 2 ; #mA/um\n', '')
    result = run(tmp_path, tech=tech)
    assert result.returncode == 1
    assert 'layer Metal3 has no DCCURRENTDENSITY in the LEF' in result.stdout
    assert result.stdout.splitlines()[-1].startswith('current density nets: FAIL')


def test_fails_on_missing_file(tmp_path):
    result = run(tmp_path, missing=('activity.tcl',))
    assert result.returncode == 1
    assert 'activity.tcl: missing' in result.stdout


def test_fails_on_empty_file(tmp_path):
    result = run(tmp_path, spefs=['\n'])
    assert result.returncode == 1
    assert 'corner0.spef: empty' in result.stdout


def test_fails_on_unparsed_routing(tmp_path):
    design = make_def().replace('NEW Metal1 ( 41600 10400 ) Via1_YY', 'NEW Metal1 ( 41600 10400 ) Via1_YY 17')
    result = run(tmp_path, design=design)
    assert result.returncode == 1
    assert 'unparsed routing' in result.stdout


def test_fails_on_unparsed_activity_line(tmp_path):
    activity = make_activity().replace('{1e+06 0.5}', '{many 0.5}', 1)
    result = run(tmp_path, activity=activity)
    assert result.returncode == 1
    assert 'unparsed line' in result.stdout


def test_fails_on_unparsed_spef_header(tmp_path):
    result = run(tmp_path, spefs=[make_spef().replace('*D_NET *3 0.01', '*D_NET *3')])
    assert result.returncode == 1
    assert 'unparsed *D_NET header' in result.stdout


def test_fails_on_missing_section(tmp_path):
    design = make_def()
    design = design[:design.index('NETS 14 ;')] + 'END DESIGN\n'
    result = run(tmp_path, design=design)
    assert result.returncode == 1
    assert 'no NETS section' in result.stdout


def test_fails_on_liberty_without_cells(tmp_path):
    result = run(tmp_path, cells_lib='library (empty) {\n  nom_voltage : 1.32;\n}\n')
    assert result.returncode == 1
    assert 'no cells' in result.stdout


def test_fails_on_unrouted_net(tmp_path):
    result = run(tmp_path, design=make_def(unrouted=('rst_leaf',)))
    assert result.returncode == 1
    assert 'have no routing (e.g. rst_leaf)' in result.stdout


def test_fails_on_missing_pin_capacitance(tmp_path):
    cells_lib = CELLS_LIB.replace('pin (RESET_B) { direction : input; capacitance : 0.003; }',
                                  'pin (RESET_B) { direction : input; }')
    result = run(tmp_path, cells_lib=cells_lib)
    assert result.returncode == 1
    assert 'load pins have no capacitance (e.g. ff0 RESET_B' in result.stdout


def test_fails_on_untraced_clock_pin(tmp_path):
    design = make_def().replace('- clkbuf sg13g2_buf_1', '- clkbuf sg13g2_and2_1')
    result = run(tmp_path, design=design)
    assert result.returncode == 1
    assert 'clock pin ff0 CLK is on net clk_leaf, which is not traced from a clock port' in result.stdout


def test_supply_nets_among_regular_nets_are_left_to_the_grid(tmp_path):
    design = make_def()
    supply = '    - VDD ( u_buf VDD ) ( u_ff VDD ) + USE POWER ;\n'
    design = design.replace(f'NETS {len(NETS)} ;\n', f'NETS {len(NETS) + 1} ;\n' + supply)
    result = run(tmp_path, design=design)
    assert result.returncode == 0, result.stdout
    assert report_value(result.stdout, 'supply nets in NETS') == 1
    assert report_value(result.stdout, 'nets judged ') == 12
