#!/usr/bin/env python3
"""Functional patch of a flat netlist: the registers that a new synthesis adds
or changes, and the logic cones that feed them, as a Tcl file of edits."""
import argparse
import random
import re
import sys


# Liberty: pin directions and the functions of combinational outputs
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', tail)
                function = re.search(r'function\s*:\s*"([^"]*)"', tail.split('\n    pin')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            sequential = bool(re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell)\b', body))
            cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


def python_expression(function):
    expression = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
    return expression.strip()


# Flat structural Verilog as written by synthesis
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        body = text[text.index(');') + 2:]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output', 'wire'):
                self.declare(words[0], words[1])
                continue
            if words[0] in ('endmodule', 'assign'):
                if words[0] == 'assign':
                    raise SystemExit('cone_diff: assign statements are not handled: ' + statement[:80])
                continue
            master = words[0]
            rest = words[1]
            name, connections = rest.split('(', 1)
            name = self.identifier(name.strip())
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
                nets = self.expand(net.strip())
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, bit in enumerate(reversed(nets)):
                        pins['%s[%d]' % (pin, index)] = bit
            self.instances[name] = (master, pins)
            cell = library.get(master)
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if cell is None:
                    direction = self.macro_direction(master, pin)
                else:
                    direction = cell['pins'].get(pin, cell['pins'].get(base, ('input', None)))[0]
                if direction == 'output':
                    if net in self.driver:
                        raise SystemExit('cone_diff: net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    macro_outputs = ('in_ready', 'rd_data', 'rd_gate', 'rd_beat', 'rd_pulses', 'rd_valid',
                     'st_tag_error', 'st_active', 'scan_out')

    def macro_direction(self, master, pin):
        return 'output' if pin.split('[')[0] in self.macro_outputs else 'input'

    @staticmethod
    def statements(body):
        for statement in body.split(';'):
            yield ' '.join(statement.split())

    @staticmethod
    def identifier(word):
        word = word.strip()
        if word.startswith('\\'):
            return word[1:].strip()
        return word

    def declare(self, kind, rest):
        match = re.match(r'(\[(\d+):(\d+)\])?\s*(.*)', rest)
        names = [self.identifier(name) for name in match.group(4).split(',')]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = ['%s[%d]' % (name, index) for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == 'input':
                self.inputs.update(bits)
            elif kind == 'output':
                self.outputs.update(bits)

    def expand(self, net):
        if net.startswith('{'):
            parts = []
            for part in re.findall(r"\\\S+\s|[\w'\[\]:.$]+", net[1:-1]):
                parts.extend(self.expand(part.strip()))
            return parts
        if re.fullmatch(r"\d+'b[01]+", net):
            return ['const' + bit for bit in net.split("'b")[1]]
        return [self.identifier(net)]


def registers(netlist, library):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        if cell and cell['sequential'] and ('D' in pins or 'GATE' in pins):
            found[name] = (master, pins)
    return found


def clock_gates(netlist, library):
    return {name: pins for name, (master, pins) in netlist.instances.items()
            if library.get(master) and library[master]['sequential'] and 'GCLK' in pins}


# Leaves of the cones: register and gate outputs, macro outputs, inputs, constants
def leaf_reference(netlist, library, net):
    if net in ('const0', 'const1'):
        return net
    if net in netlist.inputs:
        return 'port:' + net
    if net not in netlist.driver:
        raise SystemExit('cone_diff: net %s has no driver' % net)
    instance, pin = netlist.driver[net]
    master = netlist.instances[instance][0]
    cell = library.get(master)
    if cell is None:
        return 'pin:%s/%s' % (instance, pin)
    if master.startswith('sg13g2_tie'):
        return 'const1' if 'hi' in master else 'const0'
    if cell['sequential']:
        if pin == 'GCLK':
            return 'gclk:' + instance
        return 'q:' + instance
    return None


class Simulator:
    def __init__(self, netlist, library, width, seed_table):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.seed_table = seed_table
        self.compiled = {}

    def leaf_value(self, reference):
        if reference == 'const0':
            return 0
        if reference == 'const1':
            return self.mask
        if reference not in self.seed_table:
            self.seed_table[reference] = random.getrandbits(self.width)
        return self.seed_table[reference]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            reference = leaf_reference(self.netlist, self.library, current)
            if reference is not None:
                self.values[current] = self.leaf_value(reference)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            pending = [pins[name] for name, (direction, _) in self.library[master]['pins'].items()
                       if direction == 'input' and name in pins and pins[name] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.library[master]['pins'][pin][1]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), master, 'eval')
            scope = {name: self.values[pins[name]] for name, (direction, _) in self.library[master]['pins'].items()
                     if direction == 'input' and name in pins}
            self.values[current] = eval(self.compiled[key], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def cone(netlist, library, nets):
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if leaf_reference(netlist, library, net) is not None:
            continue
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if instance not in cells:
            cells.append(instance)
        for name, (direction, _) in library[master]['pins'].items():
            if direction == 'input' and name in pins:
                stack.append(pins[name])
    return cells


def tcl_name(name):
    return '{' + name.replace('[', '\\[').replace(']', '\\]') + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patterns', type=int, default=65536)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    random.seed(1)

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    old_registers = registers(old, library)
    new_registers = registers(new, library)

    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        raise SystemExit('cone_diff: %d registers are gone, first %s' % (len(missing), missing[0]))
    added_gates = sorted(set(clock_gates(new, library)) - set(clock_gates(old, library)))
    if added_gates:
        raise SystemExit('cone_diff: the new netlist adds clock gates: %s' % ' '.join(added_gates))

    # Changed registers: any input pin whose function of the leaves differs
    seeds = {}
    old_simulator = Simulator(old, library, arguments.patterns, seeds)
    new_simulator = Simulator(new, library, arguments.patterns, seeds)
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for name in sorted(old_registers):
        old_pins = old_registers[name][1]
        new_pins = new_registers[name][1]
        for pin in sorted(new_pins):
            if pin in ('Q', 'GCLK'):
                continue
            if old_simulator.value(old_pins[pin]) != new_simulator.value(new_pins[pin]):
                changed.append((name, pin))

    # Ports and macro inputs must keep their functions
    # Scan ports and the partitions' scan pins are stitched in the layout only
    for net in sorted(new.outputs):
        if net.startswith('scan_out'):
            continue
        if new_simulator.value(net) != old_simulator.value(net):
            raise SystemExit('cone_diff: output %s changes, which the patch does not handle' % net)
    for instance, (master, pins) in new.instances.items():
        if master in library:
            continue
        for pin, net in pins.items():
            if new.macro_direction(master, pin) == 'input' and not pin.startswith('scan_'):
                old_net = old.instances[instance][1][pin]
                if new_simulator.value(net) != old_simulator.value(old_net):
                    raise SystemExit('cone_diff: macro input %s/%s changes' % (instance, pin))

    # Every cone is copied down to registers, ports and macro pins. Nets of
    # the start netlist are not taken over by their values on random
    # patterns: a net of the dB scaler matched one that differs only where
    # the two power logs differ by one, which random patterns never reach.
    # Cones of the added registers and of the changed pins
    roots = [pins[pin] for name in added for pin, pins in [(pin, new_registers[name][1])
             for pin in new_registers[name][1] if pin not in ('Q', 'GCLK')]]
    roots += [new_registers[name][1][pin] for name, pin in changed]
    cells = cone(new, library, roots)

    # Nets of the copied logic, named afresh
    net_names = {}

    def reference(net):
        leaf = leaf_reference(new, library, net)
        if leaf is not None and not (leaf.startswith('q:') and leaf[2:] in added):
            return leaf
        if net not in net_names:
            net_names[net] = 'new:eco_net_%d' % len(net_names)
        return net_names[net]

    with open(arguments.out, 'w') as out:
        out.write('# Generated by flow/eco/cone_diff.py from %s and %s\n' % (arguments.old, arguments.new))
        out.write('set eco_added_registers {\n')
        for name in added:
            master, pins = new_registers[name]
            links = ' '.join('%s %s' % (pin, tcl_name(reference(net))) for pin, net in sorted(pins.items()))
            out.write('  {%s %s {%s}}\n' % (tcl_name(name), master, links))
        out.write('}\n')
        out.write('set eco_changed_pins {\n')
        for name, pin in changed:
            out.write('  {%s %s %s}\n' % (tcl_name(name), pin, tcl_name(reference(new_registers[name][1][pin]))))
        out.write('}\n')
        out.write('set eco_cells {\n')
        for index, instance in enumerate(cells):
            master, pins = new.instances[instance]
            links = ' '.join('%s %s' % (pin, tcl_name(reference(net))) for pin, net in sorted(pins.items()))
            out.write('  {eco_cell_%d %s {%s}}\n' % (index, master, links))
        out.write('}\n')

    print('cone_diff: %d registers added, %d register pins changed (%d registers), %d cells copied, %d new nets'
          % (len(added), len(changed), len({name for name, _ in changed}), len(cells), len(net_names)))
    for name, pin in changed:
        print('changed %s/%s' % (name, pin))


if __name__ == '__main__':
    main()
