"""Functional patch of a routed netlist from a resynthesised one.

Registers keep their names through synthesis and layout, but ABC maps the same
logic differently from run to run. Registers are therefore compared by
function: every register output, macro output and input port gets the same
random words in both synthesised netlists, at several densities of ones, and
each net's value follows from the cells' Liberty functions. A register whose
next state takes new values is changed. Equal values are no proof, and the
equivalence check of sign-off proves the patched netlist against the new one.

A changed register's new cone is copied, except where a routed net carries
the same function. Such a net is found in two ways: by an equal structure
(the same cells, drive strength, buffers and delay cells aside, inputs of
symmetric gates in any order, down to the same registers, ports and
constants), which is equal by construction; or by equal random values,
which is only a hint, and is taken only once both cones have been simulated
on every state of their registers, ports and macro outputs together (at most
MAX_SUPPORT of them). Random values alone made two nets of a read
multiplexer look alike where they differ in a few address states (run 18),
so a hint without that proof is dropped.

Writes a Tcl file of edits for flow/eco_patch.tcl and a report.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

# CELL CLASSES
SEQUENTIAL = re.compile(r'^sg13g2_(s?df|dl[hl]|s?lgcp)')
MACRO = re.compile(r'^RM_')
BUFFER = re.compile(r'^sg13g2_(buf|dlygate)')
INVERTER = re.compile(r'^sg13g2_inv_')
SYMMETRIC = [('A', 'B', 'C', 'D'), ('A1', 'A2'), ('B1', 'B2')]
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
IGNORED_INPUTS = {'SCD', 'SCE', 'CLK'}

# The routed netlist holds scan twins of the synthesised flops.
SCAN_TWIN = {
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
}

# RANDOM WORDS
# 64 words of 64 patterns, each word at its own density of ones.
DENSITIES = [0.5] * 32 + [0.1, 0.9, 0.03, 0.97, 0.01, 0.99, 0.25, 0.75] * 4
WORDS = len(DENSITIES)
ALL_ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)

# Functional matches are proved on every input state up to this many inputs.
MAX_SUPPORT = 20
MAX_CANDIDATES = 16


def random_words(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), 'little')
    generator = np.random.default_rng(seed)
    bits = generator.random((WORDS, 64)) < np.array(DENSITIES)[:, None]
    return np.packbits(bits, axis=1, bitorder='little').view(np.uint64).reshape(WORDS)


def read_functions(liberty_files):
    """Output pin functions of the kit's cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            cell = match.group(1)
            end = text.find('\n  cell', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin, block in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                found = re.search(r'function\s*:\s*"([^"]+)"', block)
                if found and re.search(r'direction\s*:\s*"?output', block):
                    expression = found.group(1)
                    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                    expression = re.sub(r'\b([A-Z]\w*)\b', r'v["\1"]', expression)
                    functions[(cell, pin)] = expression
    return functions


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        text = open(path).read()
        body = text[text.index('module '):]
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
            for name in names.split(','):
                name = clean(name)
                nets = [name]
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    nets = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == 'input' else self.outputs).update(nets)

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        for cell, name, pins in pattern.findall(body):
            name = clean(name)
            connections = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', pins):
                if net:
                    connections[pin] = clean(net)
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or (MACRO.match(cell) and 'DOUT' in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        self.alias = {}
        for target, source in re.findall(r'^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);', body, re.M):
            self.alias[clean(target)] = clean(source)

        self.rename = {}
        self.memo = {}
        self.shapes = {}

    def registers(self):
        return [name for name, (cell, _) in self.cells.items() if SEQUENTIAL.match(cell)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending, value = self.expand(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def expand(self, net):
        if net in ("1'b0", "1'h0"):
            return [], ZEROS
        if net in ("1'b1", "1'h1"):
            return [], ALL_ONES
        if net in self.alias:
            source = self.alias[net]
            if source not in self.memo:
                return [source], None
            return [], self.memo[source]
        if net not in self.driver:
            kind = 'port' if net in self.inputs else 'undriven'
            return [], random_words(f'{kind} {net}')
        name, pin = self.driver[net]
        cell, connections = self.cells[name]
        if cell.startswith('sg13g2_tiehi'):
            return [], ALL_ONES if pin == 'L_HI' else ZEROS
        if cell.startswith('sg13g2_tielo'):
            return [], ZEROS
        if SEQUENTIAL.match(cell) or MACRO.match(cell):
            return [], random_words(f'state {self.rename.get(name, name)} {pin}')
        inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
        missing = [n for n in inputs.values() if n not in self.memo]
        if missing:
            return missing, None
        expression = self.functions.get((cell, pin))
        if expression is None:
            sys.exit(f'eco_cones: no Liberty function for {cell} {pin}')
        v = {p: self.memo[n] for p, n in inputs.items()}
        return [], np.asarray(eval(expression), dtype=np.uint64)

    def shape(self, net):
        """Structural signature of a net, iteratively, since cones run deep."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            pending, value = self.expand_shape(current)
            if pending:
                stack.extend(pending)
                continue
            self.shapes[current] = value
            stack.pop()
        return self.shapes[net]

    def expand_shape(self, net):
        if net in ("1'b0", "1'h0"):
            return [], 'const0'
        if net in ("1'b1", "1'h1"):
            return [], 'const1'
        if net in self.alias:
            source = self.alias[net]
            if source not in self.shapes:
                return [source], None
            return [], self.shapes[source]
        if net not in self.driver:
            return [], ('port ' if net in self.inputs else 'undriven ') + net
        name, pin = self.driver[net]
        cell, connections = self.cells[name]
        if cell.startswith('sg13g2_tiehi'):
            return [], 'const1'
        if cell.startswith('sg13g2_tielo'):
            return [], 'const0'
        if SEQUENTIAL.match(cell) or MACRO.match(cell):
            return [], f'state {self.rename.get(name, name)} {pin}'
        inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
        missing = [n for n in inputs.values() if n not in self.shapes]
        if missing:
            return missing, None
        if BUFFER.match(cell):
            return [], self.shapes[inputs['A']]
        if INVERTER.match(cell):
            inner = self.shapes[inputs['A']]
            return [], inner[4:] if inner.startswith('inv ') else 'inv ' + inner
        ordered = []
        used = set()
        for group in SYMMETRIC:
            present = [p for p in group if p in inputs]
            if len(present) > 1:
                ordered.append(tuple(sorted(self.shapes[inputs[p]] for p in present)))
                used.update(present)
        for p in sorted(inputs):
            if p not in used:
                ordered.append((p, self.shapes[inputs[p]]))
        text = f"{re.sub(r'_[0-9]+$', '', cell)} {pin} {ordered}"
        return [], hashlib.blake2b(text.encode(), digest_size=12).hexdigest()

    def leaf(self, net):
        """Name of a cone input (register, macro or port), a constant, or None."""
        while net in self.alias:
            net = self.alias[net]
        if net in ("1'b0", "1'h0"):
            return net, 'const0'
        if net in ("1'b1", "1'h1"):
            return net, 'const1'
        if net not in self.driver:
            return net, ('port ' if net in self.inputs else 'undriven ') + net
        name, pin = self.driver[net]
        cell = self.cells[name][0]
        if cell.startswith('sg13g2_tiehi'):
            return net, 'const1' if pin == 'L_HI' else 'const0'
        if cell.startswith('sg13g2_tielo'):
            return net, 'const0'
        if SEQUENTIAL.match(cell) or MACRO.match(cell):
            return net, f'state {self.rename.get(name, name)} {pin}'
        return net, None

    def support(self, net):
        """Cone inputs of a net, or None beyond MAX_SUPPORT."""
        if not hasattr(self, 'supports'):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            source, key = self.leaf(current)
            if key is not None:
                self.supports[current] = frozenset() if key.startswith('const') else frozenset([key])
                stack.pop()
                continue
            name, pin = self.driver[source]
            inputs = [n for p, n in self.cells[name][1].items() if p not in OUTPUT_PINS]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            total = frozenset()
            for n in inputs:
                part = self.supports[n]
                if part is None:
                    total = None
                    break
                total = total | part
                if len(total) > MAX_SUPPORT:
                    total = None
                    break
            self.supports[current] = total
            stack.pop()
        return self.supports[net]

    def evaluate(self, net, assignment, ones):
        """Value of a net with its cone inputs set by assignment."""
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source, key = self.leaf(current)
            if key is not None:
                memo[current] = ones & 0 if key == 'const0' else ones if key == 'const1' else assignment[key]
                stack.pop()
                continue
            name, pin = self.driver[source]
            cell, connections = self.cells[name]
            inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            v = {p: memo[n] for p, n in inputs.items()}
            memo[current] = np.asarray(eval(self.functions[(cell, pin)]), dtype=np.uint64) & ones
            stack.pop()
        return memo[net]

    def next_state(self, register):
        cell, connections = self.cells[register]
        pins = {}
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin in IGNORED_INPUTS:
                continue
            pins[pin] = self.value(net).tobytes()
        return re.sub(r'_\d+$', '', cell.replace('sg13g2_sdf', 'sg13g2_df')), pins


def every_state(keys):
    """Words that take every state of the keys once, and the mask of used bits."""
    count = len(keys)
    words = max(1, 1 << max(0, count - 6))
    patterns = {}
    index = np.arange(words, dtype=np.uint64)
    for position, key in enumerate(sorted(keys)):
        if position < 6:
            word = 0
            for bit in range(64):
                if (bit >> position) & 1:
                    word |= 1 << bit
            patterns[key] = np.full(words, np.uint64(word))
        else:
            high = (index >> np.uint64(position - 6)) & np.uint64(1)
            patterns[key] = high * np.uint64(0xFFFFFFFFFFFFFFFF)
    used = (1 << (1 << count)) - 1 if count < 6 else 0xFFFFFFFFFFFFFFFF
    return patterns, np.full(words, np.uint64(used))


def proved_equal(new, net, routed, candidate):
    """Both cones simulated on every state of their inputs together."""
    left = new.support(net)
    right = routed.support(candidate)
    if left is None or right is None or len(left | right) > MAX_SUPPORT:
        return False
    patterns, ones = every_state(left | right)
    return np.array_equal(new.evaluate(net, patterns, ones), routed.evaluate(candidate, patterns, ones))


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('old_synth')
    parser.add_argument('new_synth')
    parser.add_argument('routed')
    parser.add_argument('edits')
    parser.add_argument('report')
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Netlist(args.old_synth, functions)
    new = Netlist(args.new_synth, functions)
    routed = Netlist(args.routed, functions)

    # MERGED REGISTERS
    # Synthesis merges registers of equal next state and keeps one of their
    # names, which can differ between two runs. The output net keeps the RTL
    # name, so a register is matched to the old one that drives its net.
    old_registers = set(old.registers())
    new_registers = set(new.registers())
    old_by_output = {}
    for name in old_registers - new_registers:
        for pin in ('Q', 'Q_N'):
            if pin in old.cells[name][1]:
                old_by_output[old.cells[name][1][pin]] = name
    for name in sorted(new_registers - old_registers):
        for pin in ('Q', 'Q_N'):
            net = new.cells[name][1].get(pin)
            if net in old_by_output:
                new.rename[name] = old_by_output.pop(net)
                break
    new_name_of = {name: name for name in old_registers & new_registers}
    new_name_of.update({old_name: new_name for new_name, old_name in new.rename.items()})
    added = sorted(new_registers - old_registers - set(new.rename))
    removed = sorted(old_registers - new_registers - set(new.rename.values()))

    # CHANGED REGISTERS
    changed = []
    for name in sorted(new_name_of):
        before = old.next_state(name)
        after = new.next_state(new_name_of[name])
        if before != after:
            pins = sorted(p for p in after[1] if before[1].get(p) != after[1][p])
            changed.append((name, pins, before[0] != after[0]))
    changed_outputs = sorted(p for p in new.outputs if old.value(p).tobytes() != new.value(p).tobytes())
    if removed or changed_outputs:
        sys.exit(f'eco_cones: unsupported change: removed registers {removed}, outputs {changed_outputs}')
    missing = [name for name, _, _ in changed if name not in routed.cells]
    if missing:
        sys.exit(f'eco_cones: changed registers missing from the routed netlist: {missing}')

    # ROUTED NETS BY STRUCTURE AND BY VALUE
    available = defaultdict(list)
    by_value = defaultdict(list)
    for net in list(routed.driver) + sorted(routed.inputs):
        available[routed.shape(net)].append(net)
        by_value[routed.value(net).tobytes()].append(net)
    proofs = {'structure': 0, 'proved': 0, 'refuted': 0, 'too wide': 0}

    # CONES TO COPY
    # Walk back from every changed register pin and every input of an added
    # register, until a net has a routed net of equal value or is the output
    # of an added register.
    # Synthesis buffers are not copied: repair after placement buffers the new
    # nets as the routed design needs.
    copied = set()
    reused = {}
    through = {}
    worklist = []
    for name, pins, swapped in changed:
        worklist.extend(new.cells[new_name_of[name]][1][pin] for pin in pins)
    for name in added:
        worklist.extend(net for pin, net in new.cells[name][1].items() if pin not in OUTPUT_PINS and pin != 'CLK')
    seen = set()
    while worklist:
        net = worklist.pop()
        if net in seen:
            continue
        seen.add(net)
        key = new.shape(net)
        if key in available:
            reused[net] = available[key]
            proofs['structure'] += 1
            continue
        hints = by_value.get(new.value(net).tobytes(), [])
        if hints:
            if new.support(net) is None:
                proofs['too wide'] += 1
            else:
                equal = [candidate for candidate in hints[:MAX_CANDIDATES]
                         if proved_equal(new, net, routed, candidate)]
                if equal:
                    reused[net] = equal
                    proofs['proved'] += 1
                    continue
                proofs['refuted'] += 1
        if net not in new.driver:
            sys.exit(f'eco_cones: net {net} has no driver and no match in the routed netlist')
        name, pin = new.driver[net]
        if name in added:
            continue
        cell, connections = new.cells[name]
        if SEQUENTIAL.match(cell) or MACRO.match(cell):
            sys.exit(f'eco_cones: state {name} has no match in the routed netlist')
        if BUFFER.match(cell):
            through[net] = connections['A']
            worklist.append(connections['A'])
            continue
        if name not in copied:
            copied.add(name)
            worklist.extend(n for p, n in connections.items() if p not in OUTPUT_PINS)
    order = sorted(copied)

    def resolve(net):
        while net in through:
            net = through[net]
        return net

    # EDITS
    # New cells and nets get their names from the new netlist with a prefix,
    # since the routed database already uses names of that form. Added
    # registers keep their own names, which the equivalence check matches.
    with open(args.edits, 'w') as out:
        out.write('# Written by flow/eco_cones.py\n')
        for net in sorted(reused):
            out.write(f'eco_reuse {tcl_word(net)} {{{" ".join(tcl_word(n) for n in sorted(reused[net]))}}}\n')
        for name in added:
            cell, connections = new.cells[name]
            clock = connections.get('CLK')
            references = sorted(other for other, pin in new.loads.get(clock, [])
                                if pin == 'CLK' and other in routed.cells and other != name)
            if not references:
                sys.exit(f'eco_cones: no register on the clock of {name} in the routed netlist')
            out.write(f'eco_flop {tcl_word(name)} {SCAN_TWIN.get(cell, cell)} {tcl_word(references[0])}\n')
        for name in order:
            out.write(f'eco_cell {tcl_word(name)} {new.cells[name][0]}\n')
        for name in order + added:
            for pin, net in new.cells[name][1].items():
                if pin in OUTPUT_PINS:
                    out.write(f'eco_drive {tcl_word(name)} {pin} {tcl_word(net)}\n')
        for name in order + added:
            for pin, net in new.cells[name][1].items():
                if pin not in OUTPUT_PINS and pin != 'CLK':
                    out.write(f'eco_connect {tcl_word(name)} {pin} {tcl_word(resolve(net))}\n')
        for name, pins, swapped in changed:
            cell, connections = new.cells[new_name_of[name]]
            if swapped:
                out.write(f'eco_swap {tcl_word(name)} {SCAN_TWIN.get(cell, cell)}\n')
            for pin in pins:
                out.write(f'eco_connect {tcl_word(name)} {pin} {tcl_word(resolve(connections[pin]))}\n')

    # REPORT
    with open(args.report, 'w') as out:
        out.write(f'registers compared: {len(new_name_of)}, of which {len(new.rename)} under another name\n')
        out.write(f'registers with a new next state: {len(changed)}\n')
        out.write(f'registers added: {len(added)}\n')
        out.write(f'cells copied from the new netlist: {len(order)}\n')
        out.write(f'nets taken from the routed netlist: {len(reused)}'
                  f' ({proofs["structure"]} by structure, {proofs["proved"]} by value, proved on every input state)\n')
        out.write(f'value hints dropped: {proofs["refuted"]} not equal on every state,'
                  f' {proofs["too wide"]} with more than {MAX_SUPPORT} inputs\n')
        kinds = defaultdict(int)
        for name in order:
            kinds[new.cells[name][0]] += 1
        for cell in sorted(kinds):
            out.write(f'  {cell} {kinds[cell]}\n')
        out.write('registers renamed by synthesis (new name, routed name):\n')
        for new_name, old_name in sorted(new.rename.items()):
            out.write(f'  {new_name} {old_name}\n')
        out.write('changed registers:\n')
        for name, pins, swapped in changed:
            out.write(f'  {name} {",".join(pins)}{" (cell changed)" if swapped else ""}\n')
        for name in added:
            out.write(f'  {name} (new)\n')


if __name__ == '__main__':
    main()
