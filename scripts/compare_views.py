"""What changed for chip integration between two sets of hand-off views.

Usage: compare_views.py OLD_VIEWS NEW_VIEWS

For the LEF, the pin order and the three SDCs it says whether the files are
equal, and shows the first differing lines if not. For each Liberty file it
compares the pins (name, direction, capacitance) and the timing arcs (pin,
related pin, timing type and sense), and gives the largest change of any
delay, transition or constraint table value between arcs present in both.
Exits 1 if a file is missing or no pin or arc can be read.
"""
import difflib
import os
import re
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f'compare_views: missing {path}')
    return open(path).read()


def compare_text(name, old, new):
    if old == new:
        print(f'{name}: equal')
        return
    lines = list(difflib.unified_diff(old.splitlines(), new.splitlines(), lineterm='', n=0))
    print(f'{name}: differs in {sum(1 for l in lines if l[:1] in "+-" and l[:3] not in ("+++", "---"))} lines')
    for line in lines[2:12]:
        print(f'  {line}')


def blocks(text, keyword):
    """Top-level groups 'keyword (name) { ... }' of a Liberty body."""
    found = []
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def liberty(path):
    text = read(path)
    pins = {}
    arcs = {}
    for kind in ('pin', 'bus'):
        for name, body in blocks(text, kind):
            if kind == 'bus':
                continue
            direction = re.search(r'direction\s*:\s*"?(\w+)', body)
            capacitance = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', body)
            pins[name] = (direction.group(1) if direction else '?', float(capacitance.group(1)) if capacitance else None)
            for _, timing in blocks(body, 'timing'):
                related = re.search(r'related_pin\s*:\s*"?([^";]+)', timing)
                kind_of = re.search(r'timing_type\s*:\s*"?(\w+)', timing)
                sense = re.search(r'timing_sense\s*:\s*"?(\w+)', timing)
                key = (name, related.group(1).strip() if related else '', kind_of.group(1) if kind_of else 'combinational',
                       sense.group(1) if sense else '')
                values = [float(v) for v in re.findall(r'[-+]?\d+\.\d+(?:[eE][-+]?\d+)?',
                                                       ' '.join(re.findall(r'values\s*\(([^)]*)\)', timing)))]
                arcs.setdefault(key, []).extend(values)
    if not pins or not arcs:
        sys.exit(f'compare_views: no pins or arcs read from {path}')
    return pins, arcs


def compare_liberty(name, old_path, new_path):
    old_pins, old_arcs = liberty(old_path)
    new_pins, new_arcs = liberty(new_path)
    print(f'{name}: {len(new_pins)} pins ({len(set(new_pins) - set(old_pins))} added, '
          f'{len(set(old_pins) - set(new_pins))} removed), {len(new_arcs)} arcs '
          f'({len(set(new_arcs) - set(old_arcs))} added, {len(set(old_arcs) - set(new_arcs))} removed)')
    for key in sorted(set(new_arcs) ^ set(old_arcs))[:10]:
        print(f'  {"added" if key in new_arcs else "removed"} arc {key}')
    changed_cap = [(p, old_pins[p][1], new_pins[p][1]) for p in set(old_pins) & set(new_pins)
                   if old_pins[p] != new_pins[p]]
    print(f'  pins with another direction or capacitance: {len(changed_cap)}')
    worst = (0.0, None)
    for key in set(old_arcs) & set(new_arcs):
        a, b = old_arcs[key], new_arcs[key]
        if len(a) != len(b):
            print(f'  arc {key}: table sizes differ')
            continue
        for x, y in zip(a, b):
            if abs(y - x) > worst[0]:
                worst = (abs(y - x), key)
    print(f'  largest change of a table value: {worst[0]:.4f} ns' + (f' ({worst[1]})' if worst[1] else ''))


def main():
    old, new = sys.argv[1:3]
    compare_text('LEF', read(f'{old}/eureka_demod.lef'), read(f'{new}/eureka_demod.lef'))
    compare_text('pin order', read(f'{old}/eureka_demod_pins.csv'), read(f'{new}/eureka_demod_pins.csv'))
    for mode in ('func', 'shift', 'capture'):
        compare_text(f'SDC {mode}', read(f'{old}/eureka_demod_{mode}.sdc'), read(f'{new}/eureka_demod_{mode}.sdc'))
    for corner in ('slow', 'fast'):
        compare_liberty(f'Liberty {corner}', f'{old}/eureka_demod_{corner}.lib', f'{new}/eureka_demod_{corner}.lib')


if __name__ == '__main__':
    main()
