#!/usr/bin/env python3
"""Compare a changed layout's DEF with its start DEF: cells, nets and layers.

Prints the counts and the masks that differ. With --metal-only it fails when
a cell, a cell's place, a special net or the outline differs.
"""
import argparse
import re
import sys
from collections import Counter


def sections(path):
    """Header lines and the statements of each section, by section name."""
    parts = {}
    current = None
    statement = []
    header = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            match = re.match(r'^(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS|BLOCKAGES|FILLS|GCELLGRID|ROWS|TRACKS)\s+(\d+)\s*;', stripped)
            if current is None and match:
                current = match.group(1)
                parts[current] = []
                continue
            if current is not None:
                if stripped == 'END ' + current:
                    current = None
                    continue
                statement.append(stripped)
                if stripped.endswith(';'):
                    parts[current].append(' '.join(statement))
                    statement = []
            else:
                header.append(stripped)
    return header, parts


def by_name(statements):
    items = {}
    for text in statements:
        match = re.match(r'^-\s+(\S+)', text)
        if not match:
            raise SystemExit(f'def_changes: unparsed statement: {text[:80]}')
        items[match.group(1)] = text
    return items


def pieces(route):
    """Wire and via pieces of a net's wiring, by mask."""
    found = Counter()
    for piece in re.split(r'\b(?:ROUTED|NEW)\s+', route):
        piece = piece.strip()
        if not piece:
            continue
        tokens = piece.split()
        layer = tokens[0]
        last = tokens[-1]
        if last != ')' and not last.isdigit() and tokens[-2] == ')' and not piece.endswith(')'):
            found[(layer, ' '.join(tokens[:-1]))] += 1
            found[('via ' + last, piece)] += 1
        else:
            found[(layer, piece)] += 1
    return found


def changed_masks(start_wiring, changed_wiring):
    """Masks whose pieces differ between two wirings of one net."""
    difference = (pieces(start_wiring) - pieces(changed_wiring)) + (pieces(changed_wiring) - pieces(start_wiring))
    return {mask for mask, _ in difference}


def net_route(text):
    """Connections and wiring of one net statement."""
    head, _, wiring = text.partition('+ ROUTED')
    pins = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
    return pins, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('changed')
    parser.add_argument('--metal-only', action='store_true')
    parser.add_argument('--nets', help='write the names of the rerouted nets here')
    args = parser.parse_args()

    start_header, start = sections(args.start)
    changed_header, changed = sections(args.changed)
    faults = []

    for key in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
        if key not in start or key not in changed:
            raise SystemExit(f'def_changes: no {key} section in both files')

    start_cells = by_name(start['COMPONENTS'])
    changed_cells = by_name(changed['COMPONENTS'])
    added = sorted(set(changed_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(changed_cells))
    differ = sorted(name for name in set(start_cells) & set(changed_cells)
                    if start_cells[name] != changed_cells[name])
    print(f'cells: {len(start_cells)} at the start, {len(added)} added, {len(removed)} removed, {len(differ)} moved or resized')
    for kind, names in (('added', added), ('removed', removed), ('moved or resized', differ)):
        if names:
            faults.append(f'cells {kind}: {" ".join(names[:10])}')

    for line in ('DIEAREA',):
        start_line = [text for text in start_header if text.startswith(line)]
        changed_line = [text for text in changed_header if text.startswith(line)]
        if start_line != changed_line:
            faults.append(f'{line} differs')
    if by_name(start['PINS']) != by_name(changed['PINS']):
        faults.append('pins differ')
    if by_name(start['SPECIALNETS']) != by_name(changed['SPECIALNETS']):
        faults.append('special nets differ')

    start_nets = by_name(start['NETS'])
    changed_nets = by_name(changed['NETS'])
    new = sorted(set(changed_nets) - set(start_nets))
    gone = sorted(set(start_nets) - set(changed_nets))
    connections = []
    rerouted_only = []
    mask_count = Counter()
    for name in sorted(set(start_nets) & set(changed_nets)):
        start_pins, start_wiring = net_route(start_nets[name])
        changed_pins, changed_wiring = net_route(changed_nets[name])
        if start_pins != changed_pins:
            connections.append(name)
        elif start_wiring != changed_wiring:
            rerouted_only.append(name)
        else:
            continue
        for mask in changed_masks(start_wiring, changed_wiring):
            mask_count[mask] += 1
    for name in new:
        for mask in changed_masks('', net_route(changed_nets[name])[1]):
            mask_count[mask] += 1
    print(f'nets: {len(start_nets)} at the start, {len(new)} new, {len(gone)} gone, '
          f'{len(connections)} with changed pins, {len(rerouted_only)} rerouted with the same pins')
    print(f'nets rerouted (changed pins or wires, new nets apart): {len(connections) + len(rerouted_only)}')
    print('masks that differ, with the number of nets: ' + ', '.join(f'{layer} {count}' for layer, count in sorted(mask_count.items())))
    if args.nets:
        with open(args.nets, 'w') as file:
            for name in new:
                file.write(f'new {name}\n')
            for name in connections:
                file.write(f'pins {name}\n')
            for name in rerouted_only:
                file.write(f'wires {name}\n')

    if args.metal_only:
        for fault in faults:
            print(f'FAIL {fault}')
        if faults:
            return 1
        print('PASS metal only: cells, places, pins, special nets and outline unchanged')
    return 0


if __name__ == '__main__':
    sys.exit(main())
