#!/usr/bin/env python3
# SPEF comparison by net class

import argparse
import re
import statistics
import sys

LAYERS = 9


def read_spef(path):
    """Return, per net name, total, ground and coupling capacitance in fF, resistance in ohms,
    and the counts of couplings and resistors."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                fields = line.split()
                net = {'total': float(fields[2]) * 1000, 'ground': 0.0, 'coupling': 0.0,
                       'resistance': 0.0, 'couplings': 0, 'resistors': 0}
                nets[names.get(fields[1], fields[1])] = net
                section = None
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CONN') or line.startswith('*END'):
                section = None
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 3:
                    net['ground'] += float(fields[2]) * 1000
                elif len(fields) == 4:
                    net['coupling'] += float(fields[3]) * 1000
                    net['couplings'] += 1
            elif section == 'res':
                fields = line.split()
                if len(fields) >= 4:
                    net['resistance'] += float(fields[3])
                    net['resistors'] += 1
            elif net is None and re.match(r'\*\d+ ', line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return nets


def read_def_routes(path):
    """Return, per net name, its USE and its routed length in um on each metal layer."""
    routes = {}
    net = None
    in_nets = False
    with open(path) as design:
        for line in design:
            if not in_nets:
                if line.startswith('NETS '):
                    in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                net = {'use': 'SIGNAL', 'length': [0.0] * LAYERS}
                routes[text.split()[1].replace('\\', '')] = net
            if net is None:
                continue
            if '+ USE' in text:
                net['use'] = text.split('+ USE')[1].split()[0]
            match = re.search(r'(?:ROUTED|NEW)\s+M(\d)\s+(.*)', text)
            if not match or 'RECT' in match.group(2):
                continue
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', match.group(2))
            layer = int(match.group(1)) - 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x1 = x0 if x1 == '*' else x1
                y1 = y0 if y1 == '*' else y1
                net['length'][layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
    return routes


def net_class(route):
    if route['use'] == 'CLOCK':
        return 'clock'
    length = sum(route['length'])
    if length == 0:
        return 'unrouted'
    size = 'short' if length < 20 else 'medium' if length < 100 else 'long'
    lower = sum(route['length'][1:3])
    upper = sum(route['length'][3:])
    if lower >= 0.7 * length:
        layers = 'M2-M3'
    elif upper >= 0.7 * length:
        layers = 'M4 up'
    else:
        layers = 'mixed'
    return f'signal {size} {layers}'


def ratios(nets, reference, names):
    total = [nets[name]['total'] / reference[name]['total'] for name in names]
    resistance = [nets[name]['resistance'] / reference[name]['resistance']
                  for name in names if reference[name]['resistance'] > 0]

    def sum_ratio(key):
        base = sum(reference[name][key] for name in names)
        return sum(nets[name][key] for name in names) / base if base else float('nan')
    return (len(names), statistics.median(total), sum_ratio('total'), sum_ratio('ground'),
            sum_ratio('coupling'), statistics.median(resistance) if resistance else float('nan'),
            sum_ratio('resistance'))


def main():
    parser = argparse.ArgumentParser(description='Compare SPEF files with a reference, net by net')
    parser.add_argument('def_file', help='routed DEF, for net classes')
    parser.add_argument('reference', help='reference SPEF, such as sign-off\'s')
    parser.add_argument('spef', nargs='+', help='SPEF files to compare')
    args = parser.parse_args()

    print(f'compare spef: reading {args.def_file}', flush=True)
    routes = read_def_routes(args.def_file)
    print(f'compare spef: reading {args.reference}', flush=True)
    reference = read_spef(args.reference)
    for path in args.spef:
        print(f'compare spef: reading {path}', flush=True)
        nets = read_spef(path)
        loaded = [name for name in reference if name in nets and reference[name]['total'] > 0]
        if not loaded:
            sys.exit(f'compare spef: FAIL: {path} shares no net with a load with {args.reference}')
        classes = {'all': loaded}
        for name in loaded:
            classes.setdefault(net_class(routes[name]) if name in routes else 'not in DEF', []).append(name)

        print(f'\n{path} against {args.reference}, ratios over nets with a load')
        print(f'{"class":24} {"nets":>7} {"C median":>9} {"C sum":>7} {"ground":>7} {"coupling":>9} {"R median":>9} {"R sum":>7}')
        for name in sorted(classes, key=lambda key: (key != 'all', key)):
            print('{:24} {:7d} {:9.3f} {:7.3f} {:7.3f} {:9.3f} {:9.3f} {:7.3f}'.format(
                name, *ratios(nets, reference, classes[name])))
        print('couplings {} (reference {}), resistors {} (reference {})'.format(
            sum(net['couplings'] for net in nets.values()), sum(net['couplings'] for net in reference.values()),
            sum(net['resistors'] for net in nets.values()), sum(net['resistors'] for net in reference.values())))


if __name__ == '__main__':
    main()
