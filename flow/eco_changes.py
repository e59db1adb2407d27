"""Cells that the ECO added, removed, resized and moved, by kind.

Compares the components of release 1.0's final DEF with the ECO's. Fill
cells are put back after routing under names of the form FILLER_row_site,
so a fill cell can come back under an old name at the same place with
another width; fill and decap are therefore counted apart from logic.
"""
import re
import sys
from collections import Counter


def components(path):
    cells = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*)')
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = pattern.match(line)
            if match:
                place = re.search(r'\+\s+(PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', match.group(3))
                cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    if not inside or not cells:
        sys.exit(f'eco_changes: no components read from {path}')
    return cells


def kind(master):
    if re.match(r'sg13g2_(fill|decap)_', master):
        return 'fill and decap'
    if master.startswith('sg13g2_antennanp'):
        return 'antenna diodes'
    return 'logic'


def main():
    before_path, after_path = sys.argv[1:3]
    before = components(before_path)
    after = components(after_path)
    counts = Counter()
    for name, (master, place) in after.items():
        if name not in before:
            counts[('added', kind(master))] += 1
        elif before[name][0] != master:
            counts[('resized', kind(master))] += 1
        elif before[name][1] != place:
            counts[('moved', kind(master))] += 1
    for name, (master, place) in before.items():
        if name not in after:
            counts[('removed', kind(master))] += 1
    print(f'components: {len(before)} before, {len(after)} after')
    for change in ('added', 'removed', 'resized', 'moved'):
        for group in ('logic', 'antenna diodes', 'fill and decap'):
            print(f'{change} {group}: {counts[(change, group)]}')


if __name__ == '__main__':
    main()
