"""[frozen] exceptions of the ECO: the logic cells that it swept and the flops that it added.

Reads the ECO stage's list of removed cells and its edits, and writes a TOML
fragment that signoff/eureka_demod.toml includes. Fill and decap taken out to
make room are not listed, since the placement check does not count them.
"""
import re
import sys


def main():
    removed_path, edits_path, output_path = sys.argv[1:4]
    names = []
    for line in open(removed_path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'swept':
            names.append(words[1])
    flops = []
    for line in open(edits_path):
        match = re.match(r'eco_flop \{([^}]*)\}', line)
        if match:
            flops.append(match.group(1))
    if not names or not flops:
        sys.exit('eco_frozen: no removed cell or no added flop found')
    with open(output_path, 'w') as out:
        out.write('# Written by flow/eco_frozen.py from the ECO stage (make eco-frozen).\n')
        out.write('# The cells that the new cones left without loads, with their antenna\n')
        out.write('# diodes, and the added flops as new sinks of the clock tree.\n')
        out.write('[frozen]\n')
        out.write('except = [\n')
        for name in flops + names:
            escaped = name.replace('\\', '\\\\').replace('"', '\\"')
            out.write(f'  "{escaped}",\n')
        out.write(']\n')


if __name__ == '__main__':
    main()
