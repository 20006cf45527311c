"""Turns clock gate boxes into flip-flop enables in a flattened design written as JSON.

Formal model only. A flip-flop on a gate's output clock becomes a flip-flop on the gate's input
clock that loads only when the gate's enable (ENA | SE) is 1. This is what an integrated clock gate
does in a synchronous design: its latch holds the enable's value from before the rising edge, and
a flip-flop with an enable reads the enable's value from before the edge too. Gates in series give
the AND of their enables.

Usage: python3 ungate.py TOP IN.json OUT.json

It stops with status 1 on anything it does not model: a gate output that reaches a pin other than
a flip-flop's clock or another gate's clock, a flip-flop kind it does not know, a negative
enable or reset, or a flip-flop left on any clock but the top's clk.
"""
import json
import sys

GATE = 'ICGx1_ASAP7_75t_L'


def main():
    top, src, dst = sys.argv[1:4]
    design = json.load(open(src))
    module = design['modules'][top]
    cells = module['cells']
    netnames = module['netnames']

    used = [b for n in netnames.values() for b in n['bits'] if isinstance(b, int)]
    for c in cells.values():
        used += [b for bits in c['connections'].values() for b in bits if isinstance(b, int)]
    next_bit = [max(used) + 1]

    def new_bit():
        next_bit[0] += 1
        return next_bit[0] - 1

    def add(kind, a, b):
        y = new_bit()
        cells['$ungate$%d' % y] = {
            'hide_name': 1, 'type': kind, 'attributes': {},
            'parameters': {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
            'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
            'connections': {'A': [a], 'B': [b], 'Y': [y]}}
        return y

    gates = {}
    for name, c in cells.items():
        if c['type'] == GATE:
            p = c['connections']
            gates[p['GCLK'][0]] = (p['CLK'][0], p['ENA'][0], p['SE'][0], name)

    # Every reader of a gate output must be a clock pin.
    for name, c in cells.items():
        for port, bits in c['connections'].items():
            if c['port_directions'].get(port) != 'input':
                continue
            for b in bits:
                if b in gates and not (port == 'CLK'):
                    sys.exit('ungate: gate output %s reaches %s.%s' % (gates[b][3], name, port))
    for net, n in netnames.items():
        if n.get('hide_name') == 0 and any(b in gates for b in n['bits']) and net in module['ports']:
            sys.exit('ungate: gate output reaches port %s' % net)

    def root(clock):
        enable = None
        while clock in gates:
            source, ena, se, _ = gates[clock]
            e = ena if se in ('0', 0) else add('$or', ena, se)
            enable = e if enable is None else add('$and', enable, e)
            clock = source
        return clock, enable

    def positive(c, key):
        return int(str(c['parameters'][key]), 2) == 1

    counts = {}
    for name, c in list(cells.items()):
        p = c['connections']
        if c['type'] == GATE or 'CLK' not in p or p['CLK'][0] not in gates:
            continue
        clock, enable = root(p['CLK'][0])
        p['CLK'] = [clock]
        kind = c['type']
        if kind == '$dff':
            c['type'] = '$dffe'
            c['parameters']['EN_POLARITY'] = 1
            c['port_directions']['EN'] = 'input'
            p['EN'] = [enable]
        elif kind == '$dffe':
            if not positive(c, 'EN_POLARITY'):
                sys.exit('ungate: negative enable on ' + name)
            p['EN'] = [add('$and', p['EN'][0], enable)]
        elif kind == '$sdff':
            # The reset acts only on an edge that the gate lets through.
            c['type'] = '$sdffce'
            c['parameters']['EN_POLARITY'] = 1
            c['port_directions']['EN'] = 'input'
            p['EN'] = [enable]
        elif kind == '$sdffe':
            if not positive(c, 'EN_POLARITY') or not positive(c, 'SRST_POLARITY'):
                sys.exit('ungate: negative enable or reset on ' + name)
            c['type'] = '$sdffce'
            p['EN'] = [add('$and', enable, add('$or', p['SRST'][0], p['EN'][0]))]
        else:
            sys.exit('ungate: %s %s on a gated clock is not modelled' % (kind, name))
        counts[kind] = counts.get(kind, 0) + 1

    for _, _, _, name in gates.values():
        del cells[name]

    clocks = {c['connections']['CLK'][0] for c in cells.values() if 'CLK' in c['connections']}
    if clocks != set(module['ports']['clk']['bits']):
        sys.exit('ungate: flip-flops on clocks other than clk remain')

    json.dump(design, open(dst, 'w'))
    print('ungate: %d gates, flip-flop cells moved: %s' % (len(gates), counts))


if __name__ == '__main__':
    main()
