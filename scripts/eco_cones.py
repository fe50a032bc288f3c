#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# ============================================================================

import argparse
import collections
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

# Random patterns at three densities of ones, so that wide AND and OR terms
# are exercised as well as balanced logic
PATTERN_BITS = 256
WIDTH = 3 * PATTERN_BITS
EXHAUSTIVE_SUPPORT = 16

# ----------------------------------------------------------------------------
# Netlist and library reading
# ----------------------------------------------------------------------------

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(' + IDENTIFIER + r')\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
DECLARATION = re.compile(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', re.M)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace(' ', '')


def expand(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [clean(part) for part in expression.strip('{} \n').split(',')]
    return [clean(expression)]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, _, high, low, names in DECLARATION.findall(body):
            for name in names.split(','):
                name = clean(name)
                bits = [name] if not high else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == 'input' else self.outputs).update(bits)
        self.masters = {}
        self.pins = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            name = clean(name)
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                nets = expand(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f'{pin}[{len(nets) - 1 - index}]'] = net
            self.masters[name] = master
            self.pins[name] = pins


def lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = words[1]
            elif words[0] == 'PIN' and master:
                pin = words[1]
            elif words[0] == 'DIRECTION' and master and pin:
                directions[(master, pin)] = words[1]
    return directions


EXPRESSIONS = {}


def smt_expression(expression, operand):
    """A Liberty function as an SMT-LIB term, with operand() naming the pins"""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[()!*+^01]', expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == '!':
            return f'(not {factor()})'
        if token == '(':
            value = disjunction()
            take()
            return value
        if token == '0':
            return 'false'
        if token == '1':
            return 'true'
        return operand(token)

    def conjunction():
        terms = [factor()]
        while peek() in ('*', '^'):
            operator = take()
            right = factor()
            terms = [f'(xor {terms[0]} {right})'] if operator == '^' else terms + [right]
        return terms[0] if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'

    def disjunction():
        terms = [conjunction()]
        while peek() == '+':
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else '(or ' + ' '.join(terms) + ')'

    return disjunction()


def liberty_functions(paths):
    """Output pin functions as Python expressions over the input pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).strip()
                    EXPRESSIONS[(cell, pin)] = expression
                    if expression == '0':
                        text = '0'
                    elif expression == '1':
                        text = 'MASK'
                    else:
                        text = re.sub(r'!\s*([A-Za-z_][A-Za-z0-9_]*)', r'(MASK ^ v["\1"])', expression)
                        text = re.sub(r'(?<![\w"])([A-Za-z_][A-Za-z0-9_]*)(?![\w"])',
                                      lambda m: m.group(1) if m.group(1) in ('MASK', 'v') else f'v["{m.group(1)}"]',
                                      text)
                        text = text.replace('*', '&').replace('+', '|')
                    functions[(cell, pin)] = compile(text, f'{cell}.{pin}', 'eval')
    return functions


def is_leaf_master(master):
    return master.startswith(('DFF', 'SDF', 'DLL', 'DHL', 'ICG', 'fakeregfile'))


# ----------------------------------------------------------------------------
# Simulation signatures
# ----------------------------------------------------------------------------

def leaf_value(key, width):
    """The same pseudo-random value for a leaf of either netlist"""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    if width != WIDTH:
        return generator.getrandbits(width)
    balanced = generator.getrandbits(PATTERN_BITS)
    sparse = generator.getrandbits(PATTERN_BITS) & generator.getrandbits(PATTERN_BITS) & generator.getrandbits(PATTERN_BITS)
    dense = generator.getrandbits(PATTERN_BITS) | generator.getrandbits(PATTERN_BITS) | generator.getrandbits(PATTERN_BITS)
    return balanced | (sparse << PATTERN_BITS) | (dense << (2 * PATTERN_BITS))


class Design:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        for name, pins in netlist.pins.items():
            master = netlist.masters[name]
            for pin, net in pins.items():
                direction = directions.get((master, pin), directions.get((master, pin.split('[')[0])))
                if direction is None:
                    sys.exit(f'eco cones: no direction for {master} pin {pin}')
                if direction == 'OUTPUT':
                    self.driver[net] = (name, pin)
        self.signature = {}

    def leaf_key(self, net):
        """The leaf that drives a net, or None for a gate output"""
        if net in self.netlist.inputs:
            return 'port ' + net
        if net not in self.driver:
            sys.exit(f'eco cones: net {net} has no driver')
        name, pin = self.driver[net]
        master = self.netlist.masters[name]
        if is_leaf_master(master):
            return f'{name} {pin}'
        if master.startswith('TIEHI'):
            return 'one'
        if master.startswith('TIELO'):
            return 'zero'
        return None

    def gate_inputs(self, name):
        return {pin: net for pin, net in self.netlist.pins[name].items() if self.driver.get(net) != (name, pin)}

    def evaluate(self, net, memo, leaf, width):
        if net in memo:
            return memo[net]
        key = self.leaf_key(net)
        mask = (1 << width) - 1
        if key == 'one':
            value = mask
        elif key == 'zero':
            value = 0
        elif key is not None:
            value = leaf(key, width)
        else:
            name, pin = self.driver[net]
            values = {input_pin: self.evaluate(input_net, memo, leaf, width)
                      for input_pin, input_net in self.gate_inputs(name).items()}
            function = self.functions.get((self.netlist.masters[name], pin))
            if function is None:
                sys.exit(f'eco cones: no function for {self.netlist.masters[name]} pin {pin}')
            value = eval(function, {'MASK': mask, 'v': values}) & mask
        memo[net] = value
        return value

    def net_signature(self, net):
        return self.evaluate(net, self.signature, leaf_value, WIDTH)

    def support(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key in ('one', 'zero'):
                continue
            if key is not None:
                found.add(key)
                continue
            name, _ = self.driver[current]
            stack.extend(self.gate_inputs(name).values())
        return frozenset(found)


def cone_terms(design, net, prefix, leaves, lines, defined):
    """Defines the nets of a cone as SMT-LIB functions, inputs first"""
    stack = [(net, False)]
    while stack:
        current, ready = stack.pop()
        if current in defined:
            continue
        key = design.leaf_key(current)
        if key == 'one' or key == 'zero':
            defined[current] = 'true' if key == 'one' else 'false'
            continue
        if key is not None:
            leaves.setdefault(key, f'leaf{len(leaves)}')
            defined[current] = leaves[key]
            continue
        name, pin = design.driver[current]
        inputs = design.gate_inputs(name)
        if not ready:
            stack.append((current, True))
            stack.extend((input_net, False) for input_net in inputs.values() if input_net not in defined)
            continue
        symbol = f'{prefix}{len(defined)}'
        term = smt_expression(EXPRESSIONS[(design.netlist.masters[name], pin)], lambda token: defined[inputs[token]])
        lines.append(f'(define-fun {symbol} () Bool {term})')
        defined[current] = symbol
    return defined[net]


def proved_equal(new, new_net, old, old_net):
    """Asks the solver for an input that tells the two cones apart"""
    leaves = {}
    lines = []
    new_term = cone_terms(new, new_net, 'n', leaves, lines, {})
    old_term = cone_terms(old, old_net, 'o', leaves, lines, {})
    text = ''.join(f'(declare-const {symbol} Bool)\n' for symbol in leaves.values())
    text += '\n'.join(lines) + f'\n(assert (distinct {new_term} {old_term}))\n(check-sat)\n'
    answer = subprocess.run(['z3', '-in', '-T:60'], input=text, capture_output=True, text=True).stdout.strip()
    if answer not in ('sat', 'unsat'):
        sys.exit(f'eco cones: the solver gave no answer ({answer}) on {new_net}')
    return answer == 'unsat'


def same_function(new, new_net, old, old_net):
    """Equal supports, and equal values on every assignment of a small one
    or by the solver on a large one"""
    support = new.support(new_net)
    if support != old.support(old_net):
        return 'other support'
    if len(support) > EXHAUSTIVE_SUPPORT:
        return 'equal by the solver' if proved_equal(new, new_net, old, old_net) else 'differs by the solver'
    order = sorted(support)
    width = 1 << len(order)
    patterns = {}
    for index, key in enumerate(order):
        value = 0
        for assignment in range(width):
            if (assignment >> index) & 1:
                value |= 1 << assignment
        patterns[key] = value

    def leaf(key, _):
        return patterns[key]

    if new.evaluate(new_net, {}, leaf, width) == old.evaluate(old_net, {}, leaf, width):
        return 'equal on every input'
    return 'differs on some input'


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist written from the start database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--inserted', nargs='*', default=[], help='ports and cells that only the layout has')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', required=True, help='name prefix of added gates and nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    functions = liberty_functions(arguments.liberty)
    old = Design(Netlist(arguments.old), directions, functions)
    new = Design(Netlist(arguments.new), directions, functions)

    # Sinks are registers, macros, clock gates and output ports
    def sinks(design):
        found = {}
        for name, master in design.netlist.masters.items():
            if is_leaf_master(master):
                found[name] = {pin: design.net_signature(net) for pin, net in design.gate_inputs(name).items()}
        for port in design.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
                found['port ' + port] = {'': design.net_signature(port)}
        return found

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    added = sorted(name for name in new_sinks if name not in old_sinks)

    # A sink whose cone reaches an added register has changed, whatever the
    # random patterns show, since they can miss a rare difference
    reached = set()
    loads = collections.defaultdict(list)
    for name, pins in new.netlist.pins.items():
        for pin, net in pins.items():
            if new.driver.get(net) != (name, pin):
                loads[net].append((name, pin))
    stack = [net for name in added for pin, net in new.netlist.pins[name].items() if new.driver.get(net) == (name, pin)]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in loads[net]:
            if not is_leaf_master(new.netlist.masters[name]):
                stack.extend(n for p, n in new.netlist.pins[name].items() if new.driver.get(n) == (name, p))
    changed_pins = {}
    for name in new_sinks:
        if name not in old_sinks:
            continue
        if name.startswith('port '):
            if new_sinks[name] != old_sinks[name] or name[5:] in reached:
                sys.exit(f'eco cones: {name} changed, which this script does not patch')
            continue
        pins = [pin for pin, net in sorted(new.gate_inputs(name).items())
                if net in reached or old_sinks[name].get(pin) != new_sinks[name][pin]]
        if pins:
            changed_pins[name] = pins
    changed = sorted(changed_pins)
    removed = sorted(name for name in old_sinks if name not in new_sinks
                     and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.inserted))

    # Gate outputs of the start layout, by signature. The layout is read
    # rather than its synthesized netlist, because repair has moved
    # inverters, so that a gate of the same name may now drive the other
    # polarity.
    existing = collections.defaultdict(list)
    for net in list(old.driver) + sorted(old.netlist.inputs):
        if net in old.netlist.inputs:
            existing[old.net_signature(net)].append((('port', net), net))
            continue
        name, pin = old.driver[net]
        if not is_leaf_master(old.netlist.masters[name]) and old.leaf_key(net) is None:
            existing[old.net_signature(net)].append((('old', name, pin), net))

    gates = {}
    order = []
    reused = collections.Counter()

    def resolve(net):
        key = new.leaf_key(net)
        if key is not None and key not in ('one', 'zero'):
            if net in new.netlist.inputs:
                return ('port', net)
            name, pin = new.driver[net]
            return ('added', name, pin) if name in added else ('old', name, pin)
        for reference, old_net in existing.get(new.net_signature(net), [])[:4]:
            verdict = same_function(new, net, old, old_net)
            reused[verdict] += 1
            if verdict.startswith('equal'):
                return reference
        name, pin = new.driver[net]
        if name not in gates:
            gates[name] = None
            connections = [(input_pin, resolve(input_net))
                           for input_pin, input_net in sorted(new.gate_inputs(name).items())]
            outputs = sorted(p for p, n in new.netlist.pins[name].items() if new.driver.get(n) == (name, p))
            gates[name] = (new.netlist.masters[name], connections, outputs)
            order.append(name)
        return ('gate', name, pin)

    sink_connections = {}
    for name in changed + added:
        connections = []
        for pin, net in sorted(new.gate_inputs(name).items()):
            if name in added or pin in changed_pins[name]:
                connections.append((pin, resolve(net)))
        sink_connections[name] = connections

    def reference(ref):
        if ref[0] == 'port':
            return f'port {{{ref[1]}}}'
        if ref[0] in ('old', 'added'):
            return f'old {{{ref[1]}}} {ref[2]}'
        return f'new {{{arguments.prefix + ref[1]}}} {ref[2]}'

    with open(arguments.tcl, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from the two synthesized netlists\n')
        out.write('set eco_gates {}\n')
        for name in order:
            master, connections, outputs = gates[name]
            pins = ' '.join(f'{pin} {{{reference(ref)}}}' for pin, ref in connections)
            out.write(f'lappend eco_gates [list {{{arguments.prefix + name}}} {master} {{{" ".join(outputs)}}} {{{pins}}}]\n')
        out.write('set eco_registers_added {}\n')
        for name in added:
            pins = ' '.join(f'{pin} {{{reference(ref)}}}' for pin, ref in sink_connections[name])
            out.write(f'lappend eco_registers_added [list {{{name}}} {new.netlist.masters[name]} {{{pins}}}]\n')
        out.write('set eco_registers_changed {}\n')
        for name in changed:
            pins = ' '.join(f'{pin} {{{reference(ref)}}}' for pin, ref in sink_connections[name])
            out.write(f'lappend eco_registers_changed [list {{{name}}} {{{pins}}}]\n')

    masters = collections.Counter(gates[name][0] for name in order)
    lines = [f'eco cones: changed sinks {len(changed)}, added {len(added)}, removed {len(removed)}',
             f'eco cones: gates to add {len(order)}, start nets reused '
             f'{reused["equal on every input"] + reused["equal by the solver"]}',
             'eco cones: start nets of equal random values ' +
             ', '.join(f'{verdict} {count}' for verdict, count in sorted(reused.items())),
             f'eco cones: start cells {len(old.netlist.masters)}, '
             f'changed design gates {sum(1 for m in new.netlist.masters.values() if not is_leaf_master(m))}']
    lines += [f'changed {name} {" ".join(pin for pin, _ in sink_connections[name])}' for name in changed]
    lines += [f'added {name} {new.netlist.masters[name]}' for name in added]
    lines += [f'removed {name}' for name in removed]
    lines += [f'master {master} {count}' for master, count in sorted(masters.items())]
    with open(arguments.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:4]))
    if removed:
        sys.exit('eco cones: registers removed, which this script does not patch')


if __name__ == '__main__':
    main()
