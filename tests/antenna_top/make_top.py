#!/usr/bin/env python3
"""Top DEF with the dlmap abstract and one driver, joined by a long wire to one input pin of the block."""
import argparse
import re
import sys
from pathlib import Path

BLOCK_X = 420000
DRIVER = ('u_driver', 'sg13g2_buf_1')
# the driver sits this far left of the block and below the pin
DRIVER_X, DRIVER_DROP = 10000, 9300
# a point on the driver's X pin, Metal1, in the cell's own coordinates
DRIVER_PIN = (1450, 2600)
BRIDGE = 2000


def pin_port(abstract, pin):
    match = re.search(rf'^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n', abstract, re.S | re.M)
    if not match:
        sys.exit(f'abstract has no pin {pin}')
    port = re.search(r'LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;', match.group(1))
    if not port:
        sys.exit(f'pin {pin} has no port rectangle')
    layer = port.group(1)
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in port.groups()[1:])
    return match, layer, (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--abstract', required=True)
    parser.add_argument('--pin', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    abstract = Path(args.abstract).read_text()
    match, layer, (x0, y0, x1, y1) = pin_port(abstract, args.pin)
    if layer != 'Metal3' or x0 != 0:
        sys.exit(f'pin {args.pin} is not on Metal3 at the left edge of the block')
    size = re.search(r'^  SIZE (\S+) BY (\S+) ;', abstract, re.M)
    width, height = (round(float(value) * 1000) for value in size.groups())

    # driver up to Metal4 for a short bridge, then down to a long Metal3 run into the pin, so that the
    # run is joined to the driver's diffusion only once Metal4 is made
    pin_x = BLOCK_X + (x0 + x1) // 2
    pin_y = (y0 + y1) // 2
    driver_y = pin_y - DRIVER_DROP
    start_x = DRIVER_X + DRIVER_PIN[0]
    start_y = driver_y + DRIVER_PIN[1]
    bridge_x = start_x + BRIDGE
    routing = (f'+ ROUTED Metal2 ( {start_x} {start_y} ) ( * {pin_y} )\n'
               f'      NEW Metal1 ( {start_x} {start_y} ) Via1_XY\n'
               f'      NEW Metal2 ( {start_x} {pin_y} ) Via2_YX\n'
               f'      NEW Metal3 ( {start_x} {pin_y} ) Via3_XY\n'
               f'      NEW Metal4 ( {start_x} {pin_y} ) ( {bridge_x} * )\n'
               f'      NEW Metal3 ( {bridge_x} {pin_y} ) Via3_XY\n'
               f'      NEW Metal3 ( {bridge_x} {pin_y} ) ( {pin_x} * )')
    design = f'''VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {BLOCK_X + width} {height} ) ;
COMPONENTS 2 ;
    - u_dlmap dlmap + FIXED ( {BLOCK_X} 0 ) N ;
    - {DRIVER[0]} {DRIVER[1]} + PLACED ( {DRIVER_X} {driver_y} ) N ;
END COMPONENTS
NETS 1 ;
    - long_wire ( {DRIVER[0]} X ) ( u_dlmap {args.pin} ) + USE SIGNAL
      {routing} ;
END NETS
END DESIGN
'''
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'top.def').write_text(design)
    (out / 'dlmap.lef').write_text(abstract)

    # the same abstract without the pin's gate area and the ratios that go with it
    block = match.group(0)
    stripped = re.sub(r'^    ANTENNAMODEL OXIDE1 ;\n^    ANTENNAGATEAREA .*\n(^    ANTENNAMAX.*\n)*', '', block, flags=re.M)
    if stripped == block:
        sys.exit(f'pin {args.pin} has no ANTENNAGATEAREA')
    (out / 'dlmap_no_gate.lef').write_text(abstract.replace(block, stripped))
    print(f'{args.pin}: Metal3 run {(pin_x - bridge_x) / 1000:.3f} um from the bridge to the pin')


if __name__ == '__main__':
    main()
