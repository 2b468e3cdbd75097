#!/usr/bin/env python3
"""Gates of a generic-gate netlist (a dump of synthesis's bit stage) in the cones of the compare slices' registers.

    slice_cones.py NETLIST.gates.v [NETLIST.gates.v ..]

For each netlist and each thread, prints the number of distinct gates in the data and enable cones of the slice's
line, mask, chunk, wide, split, marked and executed registers, walking back to registers and ports. Fails on a
netlist without slice registers.
"""
import re
import sys

CELL = re.compile(r'\\?(\$_\w+_|\S+)\s+(\S+)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)', re.S)
FIELDS = ('line', 'mask', 'chunk', 'wide', 'split', 'marked', 'executed')


def load(path):
    drivers, flops = {}, {}
    for kind, _name, body in CELL.findall(open(path).read()):
        pins = dict(PIN.findall(body))
        if kind.startswith('$_') and 'DFF' in kind:
            flops[pins.get('Q', '').lstrip('\\').strip()] = pins
        elif 'Y' in pins:
            drivers[pins['Y']] = [value for key, value in sorted(pins.items()) if key != 'Y']
    return drivers, flops


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        drivers, flops = load(path)
        figures = []
        for thread in (0, 1):
            for field in FIELDS:
                prefix = f'g_thread[{thread}].u_slice.{field}['
                roots = [pins[pin] for name, pins in flops.items() if name.startswith(prefix)
                         for pin in ('D', 'E') if pin in pins]
                if not roots:
                    sys.exit(f'slice_cones: no register {prefix}..] in {path}')
                seen, stack = set(), list(roots)
                while stack:
                    net = stack.pop()
                    if net in seen or net not in drivers:
                        continue
                    seen.add(net)
                    stack.extend(drivers[net])
                figures.append(f'{thread}.{field} {len(seen)}')
        print(f'{path}: {len(drivers)} gates; ' + ', '.join(figures))


if __name__ == '__main__':
    main()
