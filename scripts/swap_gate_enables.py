#!/usr/bin/env python3
"""Copy of a netlist with the GATE inputs of two clock-gate instances swapped, a planted fault."""
import re
import sys


def gate_net(text, instance):
    block = re.search(r'\\' + re.escape(instance) + r'\s+\((.*?)\);', text, re.S)
    if not block:
        sys.exit(f'swap_gate_enables: no instance {instance}')
    pin = re.search(r'\.GATE\(([^()]*)\)', block.group(1))
    if not pin:
        sys.exit(f'swap_gate_enables: {instance} has no GATE pin')
    return block.start(1) + pin.start(1), block.start(1) + pin.end(1), pin.group(1)


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    spans = sorted([gate_net(text, first), gate_net(text, second)])
    if spans[0][2].strip() == spans[1][2].strip():
        sys.exit('swap_gate_enables: both gates have the same enable')
    (start_a, end_a, net_a), (start_b, end_b, net_b) = spans
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(target, 'w') as out:
        out.write(text)
    print(f'swap_gate_enables: {first} and {second} now take {net_b.strip()} and {net_a.strip()}')


if __name__ == '__main__':
    main()
