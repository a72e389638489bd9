#!/usr/bin/env python3
# Crowding of the top's south band

import argparse
import collections
import re
import sys

UNITS = [
    ('member table', r'u_read_path\.u_member_table\.'),
    ('scheduler', r'u_read_path\.u_read_scheduler\.'),
    ('read requests', r'u_read_path\.(g_request|rd_req|g_record|record_valid|write_count|published_count|armed)'),
    ('crossbar', r'u_read_path\.u_return_crossbar\.'),
    ('reinterleaver', r'u_read_path\.u_reinterleaver\.'),
    ('decoder', r'u_decoder\.'),
    ('registers', r'(u_registers|u_return_queue|g_link)'),
    ('deframer', r'u_deframer\.'),
    ('fifo', r'u_(fifo|credit)\.'),
    ('arbiter', r'u_arbiter\.'),
    ('reset and line', r'u_(rst|line)'),
]
KINDS = ['registers', 'clock gates', 'clock tree', 'repair', 'diodes', 'logic']
REPAIR = r'(rebuffer|hold|fanout|load_slew|max_cap|max_length|input|output|remap|split|clone|wire)\d+$'
CLOCK = r'(clkbuf|clkload|clknet)_|_trunk_|u_au4_\d_clk_'
FANOUT_LIMIT = 32


def parse_args():
    parser = argparse.ArgumentParser(description='Cells and nets of the top in a window of its south band')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--window', nargs=2, type=float, default=[720.0, 930.0], metavar=('WEST', 'EAST'))
    parser.add_argument('--band', type=float, default=480.0, help='top of the south band, um')
    parser.add_argument('--cut', type=float, default=760.0, help='x of the cut that the nets cross, um')
    parser.add_argument('--guides', help='route guides of a global route of the same DEF')
    parser.add_argument('--layers', nargs='+', default=['Metal3', 'Metal5'], help='horizontal layers of the guides')
    parser.add_argument('--label', default='')
    return parser.parse_args()


# Read the masters' sizes and the partition's pins
def read_lef(files):
    sizes = {}
    pins = collections.defaultdict(dict)
    for name in files:
        macro = pin = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'RECT' and macro and pin and pin not in pins[macro]:
                    x0, y0, x1, y1 = map(float, words[-5:-1] if words[-1] == ';' else words[-4:])
                    pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


# Read components, pins and nets of the DEF
def read_def(name):
    cells = {}
    ports = {}
    nets = {}
    section = None
    net = None
    port = None
    dbu = 1000.0
    with open(name) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            for key in ('COMPONENTS', 'PINS', 'NETS'):
                if line.startswith(key):
                    section = key
                elif line.startswith('END ' + key):
                    section = None
            if section == 'COMPONENTS':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    cells[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
            elif section == 'PINS':
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    port = match.group(1)
                match = re.search(r'PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and port:
                    ports[port] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
            elif section == 'NETS':
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    net = match.group(1).replace('\\', '')
                    nets[net] = []
                if net:
                    for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line):
                        nets[net].append((inst.replace('\\', ''), pin))
                if line.rstrip().endswith(';'):
                    net = None
    return cells, ports, nets


def kind_of(name, master):
    if master.startswith('vcat_au4') or master.startswith('RM_'):
        return None
    if 'antenna' in master or 'fill' in master or 'decap' in master:
        return 'diodes'
    if re.search(CLOCK, name):
        return 'clock tree'
    if 'slgcp' in master or 'lgcp' in master:
        return 'clock gates'
    if re.match(r'sg13g2_(s?df|dl[hl])', master):
        return 'registers'
    if re.match(REPAIR, name):
        return 'repair'
    return 'logic'


# Give each cell a unit: by its name, else by the units of the cells it shares small nets with
def assign_units(cells, nets):
    unit = {}
    for name in cells:
        for label, pattern in UNITS:
            if re.match(pattern, name):
                unit[name] = label
                break
    neighbours = collections.defaultdict(list)
    for pins in nets.values():
        members = [inst for inst, _ in pins if inst != 'PIN' and inst in cells]
        if 2 <= len(members) <= FANOUT_LIMIT:
            for inst in members:
                neighbours[inst].extend(member for member in members if member != inst)
    for _ in range(40):
        found = {}
        for name in cells:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    return unit


def main():
    args = parse_args()
    sizes, macro_pins = read_lef(args.lef)
    cells, ports, nets = read_def(args.def_file)
    if not cells or not nets:
        sys.exit(f'Error: no cells or nets read from {args.def_file}')
    unit = assign_units(cells, nets)
    west, east = args.window
    label = args.label + ' ' if args.label else ''

    # Count the window's cells by unit and kind
    print(f'{label}cells in x {west:.0f} to {east:.0f} um, y under {args.band:.0f} um, by unit and kind')
    table = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    repair = collections.Counter()
    for name, (master, x, y) in cells.items():
        kind = kind_of(name, master)
        if kind is None or kind == 'diodes' or not (west <= x < east and y < args.band):
            continue
        owner = unit.get(name, 'none')
        table[owner][kind] += 1
        width, height = sizes.get(master, (0.0, 0.0))
        area[owner] += width * height
        if kind == 'repair':
            repair[re.sub(r'\d+$', '', name)] += 1
    print(f'{"unit":16s}' + ''.join(f'{kind:>12s}' for kind in KINDS if kind != 'diodes') + f'{"area um2":>12s}')
    totals = collections.Counter()
    for owner in sorted(table, key=lambda owner: -sum(table[owner].values())):
        print(f'{owner:16s}' + ''.join(f'{table[owner][kind]:12d}' for kind in KINDS if kind != 'diodes') + f'{area[owner]:12.0f}')
        totals.update(table[owner])
    window_area = (east - west) * args.band
    print(f'{"all":16s}' + ''.join(f'{totals[kind]:12d}' for kind in KINDS if kind != 'diodes')
          + f'{sum(area.values()):12.0f}  ({100 * sum(area.values()) / window_area:.1f}% of the window)')
    print(f'{label}repair cells in the window: ' + ', '.join(f'{prefix} {count}' for prefix, count in repair.most_common()))

    # Place each net's pins
    partitions = {name: (x, y) for name, (master, x, y) in cells.items() if master == 'vcat_au4'}
    def pin_place(inst, pin):
        if inst == 'PIN':
            return ports.get(pin)
        if inst in partitions:
            offset = macro_pins['vcat_au4'].get(pin)
            if offset is None:
                return None
            return partitions[inst][0] + offset[0], partitions[inst][1] + offset[1]
        if inst in cells:
            master, x, y = cells[inst]
            width, height = sizes.get(master, (0.0, 0.0))
            return x + width / 2, y + height / 2
        return None

    # Sort the nets that span the cut by what they join on each side
    crossing = []
    for net, pins in nets.items():
        places = [(inst, pin_place(inst, pin)) for inst, pin in pins]
        places = [(inst, place) for inst, place in places if place]
        if len(places) < 2:
            continue
        xs = [place[0] for _, place in places]
        if not (min(xs) < args.cut < max(xs)):
            continue
        if min(place[1] for _, place in places) > args.band + 200:
            continue
        def side(inst):
            if inst == 'PIN':
                return 'port'
            if inst in partitions:
                return 'partition ' + inst[-1]
            return unit.get(inst, 'none')
        west_units = sorted({side(inst) for inst, place in places if place[0] < args.cut})
        east_units = sorted({side(inst) for inst, place in places if place[0] >= args.cut})
        driver = next((inst for inst, pin in pins if inst in cells), '')
        crossing.append((net, '+'.join(west_units), '+'.join(east_units), max(xs) - min(xs), len(places),
                         kind_of(driver, cells[driver][0]) if driver else 'port'))
    print(f'{label}nets spanning x = {args.cut:.0f} um: {len(crossing)}, '
          f'{sum(1 for entry in crossing if entry[5] == "clock tree")} of them clock nets')
    pairs = collections.Counter((west_side, east_side) for _, west_side, east_side, _, _, kind in crossing if kind != 'clock tree')
    for (west_side, east_side), count in pairs.most_common(16):
        print(f'  {count:5d}  {west_side[:60]:60s} -> {east_side[:60]}')
    spans = sorted(entry[3] for entry in crossing)
    if spans:
        print(f'{label}their spans: median {spans[len(spans) // 2]:.0f} um, 90% {spans[int(len(spans) * 0.9)]:.0f} um')

    # Count the guides' wires across the cut by layer and by what their nets join
    if args.guides:
        joins = {net: (west_side, east_side, kind) for net, west_side, east_side, _, _, kind in crossing}
        wires = collections.Counter()
        classes = collections.Counter()
        with open(args.guides) as guides:
            net = None
            for line in guides:
                words = line.split()
                if len(words) == 1 and words[0] not in '()':
                    net = words[0].replace('\\', '')
                elif len(words) == 5 and net:
                    x0, y0, x1, y1 = (int(word) / 1000 for word in words[:4])
                    if words[4] in args.layers and x0 < args.cut < x1 and y1 <= args.band:
                        wires[words[4]] += 1
                        if net not in joins:
                            classes['detours of nets that do not span the cut'] += 1
                        elif joins[net][2] == 'clock tree':
                            classes['clock nets'] += 1
                        else:
                            classes[joins[net][0] + ' -> ' + joins[net][1]] += 1
        print(f'{label}guide wires on {" and ".join(args.layers)} across x = {args.cut:.0f} um in the band: {sum(wires.values())} '
              f'(' + ', '.join(f'{layer} {count}' for layer, count in sorted(wires.items())) + ')')
        for name, count in classes.most_common(14):
            print(f'  {count:5d}  {name[:110]}')
        if not wires:
            sys.exit(f'Error: no guide wires across x = {args.cut:.0f} um in {args.guides}')


if __name__ == '__main__':
    main()
