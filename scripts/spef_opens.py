#!/usr/bin/env python3
"""List the nets of a SPEF whose resistor network leaves their pins in more than one piece.

The routed repair (flow/fix.tcl) calls this on its own extraction to find nets that the incremental detailed
route left open, and routes them again. It is a repair aid of the flow, not a sign-off check.

Usage:
  spef_opens.py FILE.spef OUT.txt   writes one net a line, named as the database names it, and prints a count
  spef_opens.py --test CASE.spef    runs on a SPEF with known opens and fails unless exactly those are found

A net that has a *RES section is judged; a net with pins but no *RES section is listed as open too. Exits 2 on
a file that it cannot read or parse.
"""
import re
import sys


def db_name(spef_name):
    """SPEF escapes '.', '[' and ']'; the database keeps only the bracket escapes."""
    return re.sub(r'\\([^\[\]])', r'\1', spef_name)


def find(parent, node):
    root = node
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(node, node) != root:
        parent[node], node = root, parent[node]
    return root


def opens(path):
    names = {}
    result = []
    section = None
    net = None
    in_map = False
    nets_seen = 0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith('//'):
                continue
            key = fields[0]
            if key == '*NAME_MAP':
                in_map = True
                continue
            if in_map and re.fullmatch(r'\*\d+', key) and net is None:
                if len(fields) != 2:
                    raise ValueError(f'{path}:{number}: name map line not understood')
                names[key] = fields[1]
                continue
            if key == '*D_NET':
                in_map = False
                if len(fields) < 2:
                    raise ValueError(f'{path}:{number}: *D_NET without a name')
                net = fields[1]
                pins, parent, has_res = [], {}, False
                section = None
                continue
            if net is None:
                continue
            if key in ('*CONN', '*CAP', '*RES'):
                section = key
                has_res = has_res or key == '*RES'
                continue
            if key == '*END':
                nets_seen += 1
                roots = {find(parent, pin) for pin in pins}
                if len(pins) > 1 and (not has_res or len(roots) > 1):
                    result.append((db_name(names.get(net, net)), len(roots) if has_res else len(pins)))
                net = None
                continue
            if section == '*CONN':
                if key not in ('*I', '*P') or len(fields) < 3:
                    raise ValueError(f'{path}:{number}: connection line not understood')
                pins.append(fields[1])
            elif section == '*RES':
                if len(fields) < 4:
                    raise ValueError(f'{path}:{number}: resistor line not understood')
                a, b = find(parent, fields[1]), find(parent, fields[2])
                if a != b:
                    parent[a] = b
    if net is not None:
        raise ValueError(f'{path}: ends inside a *D_NET')
    if nets_seen == 0:
        raise ValueError(f'{path}: no *D_NET found')
    return result


def main(argv):
    try:
        if len(argv) == 3 and argv[1] == '--test':
            found = opens(argv[2])
            expected = [('net_open', 2), ('u_x.y\\[3\\].clk', 3)]
            if sorted(found) != expected:
                print(f'SPEF_OPENS TEST FAIL: found {found}, expected {expected}')
                return 1
            print(f'SPEF_OPENS TEST PASS: {len(found)} open nets found in {argv[2]}, as expected')
            return 0
        if len(argv) != 3:
            print(__doc__)
            return 2
        found = opens(argv[1])
    except (OSError, ValueError) as error:
        print(f'SPEF_OPENS ERROR: {error}')
        return 2
    with open(argv[2], 'w') as out:
        for name, pieces in found:
            out.write(f'{name} {pieces}\n')
    print(f'FLOW open nets in the extraction: {len(found)}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
