#!/usr/bin/env python3
"""Logic difference between a routed netlist and a resynthesized one, as an ECO patch."""

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

# Liberty

GROUP = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{'
                   r'|(\})'
                   r'|([A-Za-z_]\w*)\s*\([^)]*\)\s*;'
                   r'|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    fanouts = []
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        text = text.replace('\\\n', ' ')
        fanouts.extend(float(value) for value in re.findall(r'default_max_fanout\s*:\s*([\d.]+)', text))
        stack = []
        cell = None
        for match in GROUP.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == 'cell':
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ('ff', 'latch', 'statetable') and cell:
                    cell.sequential = True
            elif match.group(3):
                if stack:
                    kind, _ = stack.pop()
                    if kind == 'cell':
                        cell = None
            elif match.group(5) and cell and stack and stack[-1][0] in ('pin', 'bus'):
                key, value = match.group(5), match.group(6).strip().strip('"')
                pin = stack[-1][1]
                if len(stack) > 2 and stack[-2][0] == 'bus':
                    continue
                if key == 'direction':
                    if value == 'input':
                        cell.inputs.add(pin)
                    elif value in ('output', 'inout'):
                        cell.outputs.setdefault(pin, None)
                elif key == 'function':
                    cell.outputs[pin] = value
                elif key == 'clock' and value == 'true':
                    cell.clocks.add(pin)
                elif key == 'state_function':
                    cell.sequential = True
    return cells, min(fanouts, default=float('inf'))


def compile_function(text, mask):
    """Python expression of a Liberty function over integers used as bit vectors."""
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace("'", '')
    expression = re.sub(r'\)\s+\(', ') & (', expression)
    expression = re.sub(r'(\w)\s+(?=[\w(~])', r'\1 & ', expression)
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = re.sub(r'\b1\b', 'MASK', expression)
    return eval(f'lambda v, MASK=mask: ({expression}) & MASK', {'mask': mask})


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:])")


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.ports = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.library = library
        tokens = []
        with open(path) as handle:
            text = re.sub(r'//[^\n]*|/\*.*?\*/', '', handle.read(), flags=re.S)
        for match in TOKEN.finditer(text):
            if match.group(1) is not None:
                tokens.append(('id', match.group(1)))
            elif match.group(2) is not None:
                tokens.append(('id', match.group(2)))
            elif match.group(3) is not None:
                tokens.append(('const', match.group(3)))
            elif match.group(4) is not None:
                tokens.append(('num', match.group(4)))
            else:
                tokens.append(('sym', match.group(5)))
        self.parse(tokens)

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ('sym', ';'):
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head == 'module':
                continue
            if head in ('input', 'output', 'inout'):
                self.declare(statement)
            elif head in ('wire', 'endmodule') or statement[0][0] != 'id':
                continue
            else:
                self.instance(statement)

    def declare(self, statement):
        direction = statement[0][1]
        width = None
        rest = statement[1:]
        if rest and rest[0] == ('sym', '['):
            high, low = int(rest[1][1]), int(rest[3][1])
            width = (high, low)
            rest = rest[5:]
        for kind, name in rest:
            if kind != 'id':
                continue
            if width:
                step = 1 if width[0] >= width[1] else -1
                for bit in range(width[1], width[0] + step, step):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction

    def expression(self, tokens):
        """Net names of a connection, most significant first."""
        names = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == 'id':
                if index + 1 < len(tokens) and tokens[index + 1] == ('sym', '['):
                    names.append(f'{value}[{tokens[index + 2][1]}]')
                    index += 4
                    continue
                names.append(value)
            elif kind == 'const':
                size, digits = value.lower().split("'")
                bits = bin(int(digits[1:].replace('_', ''), 16 if digits[0] == 'h' else 2))[2:].zfill(int(size))
                names.extend('1\'b' + bit for bit in bits)
            index += 1
        return names

    def instance(self, statement):
        master, name = statement[0][1], statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ('sym', '.'):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == ('sym', '('):
                        depth += 1
                    elif token == ('sym', ')'):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = self.expression(statement[start:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f'{pin}[{len(nets) - 1 - offset}]'] = net
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)
        cell = self.library.get(master)
        for pin, net in pins.items():
            base = pin.split('[')[0]
            if cell and (pin in cell.outputs or base in cell.outputs):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_cut(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is None or cell.sequential or master.startswith('sg13g2_IOPad') or \
            any(function is None for function in cell.outputs.values())


# Signatures by random simulation

class Simulator:
    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}
        self.functions = {}

    def source(self, key):
        generator = random.Random(f'{self.seed}:{key}')
        return generator.getrandbits(self.width)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.library[master].outputs[pin], self.mask)
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
                continue
            if current == "1'b1":
                self.values[current] = self.mask
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                # A port, or a net that nothing drives, which reads 0
                self.values[current] = self.source('port:' + current) if current in self.netlist.ports else 0
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            if self.netlist.is_cut(name):
                self.values[current] = self.source(f'{name}/{pin}')
                stack.pop()
                continue
            cell = self.netlist.library[master]
            inputs = {p: n for p, n in pins.items() if p in cell.inputs}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.function(master, pin)({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def observed_pins(netlist, name):
    master, pins = netlist.instances[name]
    cell = netlist.library.get(master)
    result = {}
    for pin, net in pins.items():
        base = pin.split('[')[0]
        if cell and not (pin in cell.inputs or base in cell.inputs):
            continue
        if cell and (pin in cell.clocks or base in cell.clocks):
            continue
        result[pin] = net
    return result


def two_input_cells(library, mask):
    """Cells of two inputs and one output, with their functions over bit vectors."""
    cells = []
    for name, cell in sorted(library.items()):
        if cell.sequential or len(cell.inputs) != 2 or len(cell.outputs) != 1 or not name.endswith('_1'):
            continue
        pin, text = next(iter(cell.outputs.items()))
        if text is None or name.startswith('sg13g2_IOPad'):
            continue
        first, second = sorted(cell.inputs)
        cells.append((name, first, second, pin, compile_function(text, mask)))
    return cells


def cone(netlist, net, limit):
    """Nets of the gates behind a net, nearest first, up to registers and blocks."""
    order = [net]
    seen = {net}
    index = 0
    while index < len(order) and len(order) < limit:
        driver = netlist.driver.get(order[index])
        index += 1
        if driver is None or netlist.is_cut(driver[0]):
            continue
        master, pins = netlist.instances[driver[0]]
        for pin in sorted(netlist.library[master].inputs):
            if pins[pin] not in seen:
                seen.add(pins[pin])
                order.append(pins[pin])
    return order


def mend(old_net, old_value, new_value, pool, values, cells, mask):
    """Gates that turn an old signal into the new one with signals at hand, fewest first.

    The new signal is sought as cell(old, t), where t is a net of the pool or a cell of two of them.
    Each outer cell leaves t free where either value of t gives the new signal, so most nets qualify.
    """
    needs = []
    for outer in cells:
        name, first, second, pin, function = outer
        for old_pin, t_pin in ((first, second), (second, first)):
            low = function({old_pin: old_value, t_pin: 0})
            high = function({old_pin: old_value, t_pin: mask})
            fits_low = ~(low ^ new_value) & mask
            fits_high = ~(high ^ new_value) & mask
            if fits_low | fits_high != mask:
                continue
            needs.append((outer, old_pin, t_pin, fits_high & ~fits_low, fits_low & ~fits_high))

    # One cell and a net at hand
    for net in pool:
        value = values[net]
        for outer, old_pin, t_pin, ones, zeros in needs:
            if value & ones == ones and value & zeros == 0:
                return [(outer[0], {old_pin: old_net, t_pin: net}, outer[3])]

    # Two cells: t from two nets at hand
    for outer, old_pin, t_pin, ones, zeros in needs:
        for index, a in enumerate(pool):
            for b in pool[index + 1:]:
                for name, first, second, pin, function in cells:
                    for x, y in ((a, b), (b, a)):
                        value = function({first: values[x], second: values[y]})
                        if value & ones == ones and value & zeros == 0:
                            return [(name, {first: x, second: y}, pin),
                                    (outer[0], {old_pin: old_net, t_pin: None}, outer[3])]
    return None


def read_places(path):
    """Placed location of each instance in a DEF, in database units."""
    places = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    return places


def family(master):
    """A register's kind without its drive strength or scan input."""
    return re.sub(r'_\d+$', '', master.replace('sg13g2_sdf', 'sg13g2_df'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database, for places')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--ignore', nargs='*', default=[], help='instances whose inputs are not compared')
    parser.add_argument('--pad-buffer', default='sg13g2_buf_4', help='cell that drives a new pad input')
    parser.add_argument('--pool', type=int, default=400, help='nets behind a changed input tried for a mend')
    parser.add_argument('--width', type=int, default=1 << 16)
    parser.add_argument('--seed', default='eco')
    parser.add_argument('--edits', required=True, help='Tcl lists of the edits for the ECO stage')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    # Read the cells and both netlists
    library, max_fanout = read_liberty(args.liberty)
    print(f'eco_diff: {len(library)} cells in Liberty, fanout at most {max_fanout:g}')
    routed = Netlist(args.routed, library)
    places = read_places(args.def_file)
    new = Netlist(args.new, library)
    print(f'eco_diff: routed netlist {len(routed.instances)} cells, new netlist {len(new.instances)} cells')
    unknown = sorted({master for master, _ in list(routed.instances.values()) + list(new.instances.values())
                      if master not in library})
    if unknown:
        print(f'eco_diff: cells without Liberty, taken as blocks: {" ".join(unknown)}')

    # Pair registers, blocks and pads by name
    routed_cuts = {name for name in routed.instances if routed.is_cut(name)}
    new_cuts = {name for name in new.instances if new.is_cut(name)}
    only_new = sorted(new_cuts - routed_cuts)
    only_routed = sorted(name for name in routed_cuts - new_cuts if observed_pins(routed, name))
    print(f'eco_diff: {len(new_cuts & routed_cuts)} registers, blocks and pads pair by name, '
          f'{len(only_new)} only in the new netlist, {len(only_routed)} only in the routed one')
    if only_new:
        sys.exit(f'eco_diff: the new netlist adds registers or blocks, which this stage cannot place: {only_new[:10]}')
    swaps = sorted((name, new.instances[name][0]) for name in new_cuts & routed_cuts
                   if family(new.instances[name][0]) != family(routed.instances[name][0]))

    # Simulate both from the same values at registers, blocks and ports
    # Random values find a difference, but equal signatures prove nothing. The equivalence tool proves
    # the patched layout's netlist afterwards, so a wrong match shows up there.
    routed_sim = Simulator(routed, args.width, args.seed)
    new_sim = Simulator(new, args.width, args.seed)
    changed = []
    compared = 0
    for name in sorted(new_cuts & routed_cuts):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ignore):
            continue
        routed_pins = observed_pins(routed, name)
        for pin, net in sorted(observed_pins(new, name).items()):
            compared += 1
            if pin not in routed_pins:
                changed.append((name, pin, net, 'new pin'))
            elif new_sim.value(net) != routed_sim.value(routed_pins[pin]):
                changed.append((name, pin, net, 'other function'))
    print(f'eco_diff: {compared} inputs of registers, blocks and pads compared, {len(changed)} differ')
    for name, pin, net, why in changed:
        print(f'eco_diff:   {name}/{pin}: {why}')

    # Index the routed nets by signature for reuse
    by_value = defaultdict(list)
    for net in list(routed.driver) + [port for port, direction in routed.ports.items() if direction == 'input']:
        by_value[routed_sim.value(net)].append(net)

    # Build each changed input from routed nets where they exist, else from copies of the new netlist's gates
    cells = []
    made = {}
    anchor = (0, 0)

    def distance(net):
        driver = routed.driver.get(net)
        place = places.get(driver[0]) if driver else None
        if place is None:
            return float('inf')
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    # A net at hand takes one more load only below the fanout limit, and clock nets take none
    added_loads = defaultdict(int)

    def usable(net):
        return not net.startswith('clknet') and len(routed.loads.get(net, [])) + added_loads[net] < max_fanout

    def add_cell(master, connections):
        for pin_name, net in connections.items():
            if pin_name in library[master].inputs:
                added_loads[net] += 1
        cells.append((f'eco_cell_{len(cells)}', master, connections))

    # Of equal signals at hand, take the one driven nearest the changed input
    def realize(net):
        if net in made:
            return made[net]
        value = new_sim.value(net)
        candidates = [candidate for candidate in by_value.get(value, []) if usable(candidate)]
        if candidates and value not in (0, new_sim.mask):
            made[net] = min(candidates, key=lambda candidate: (distance(candidate), candidate))
            return made[net]
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if new.is_cut(name):
            sys.exit(f'eco_diff: {net} comes from {name}, which the routed netlist lacks')
        cell = library[master]
        connections = {}
        for input_pin in sorted(cell.inputs):
            connections[input_pin] = realize(pins[input_pin])
        output = f'eco_net_{len(cells)}'
        connections[pin] = output
        add_cell(master, connections)
        made[net] = output
        return output

    # Mend a changed input from its old signal where a cell or two do it, else copy the new gates
    # The pool of each input is its own cone first, then the cones of the other changed inputs
    gates = two_input_cells(library, routed_sim.mask)
    cones = {}
    for name, pin, _, _ in changed:
        old_net = routed.instances[name][1].get(pin)
        if old_net is not None:
            cones[(name, pin)] = [candidate for candidate in cone(routed, old_net, args.pool)[1:]
                                  if candidate in routed.driver]
    reconnect = []
    for name, pin, net, why in changed:
        old_net = routed.instances[name][1].get(pin)
        patch = None
        if old_net is not None:
            pool = list(cones[(name, pin)])
            for other, nets in cones.items():
                if other != (name, pin):
                    pool.extend(candidate for candidate in nets if candidate not in pool and candidate != old_net)
            pool = [candidate for candidate in pool if usable(candidate)]
            values = {candidate: routed_sim.value(candidate) for candidate in pool}
            patch = mend(old_net, routed_sim.value(old_net), new_sim.value(net), pool, values, gates,
                         routed_sim.mask)
        if patch:
            inner = None
            for master, connections, output in patch:
                connections = {pin_name: inner if value is None else value for pin_name, value in connections.items()}
                inner = f'eco_net_{len(cells)}'
                connections[output] = inner
                add_cell(master, connections)
            print(f'eco_diff:   {name}/{pin} mended by {" and ".join(master for master, _, _ in patch)}')
            reconnect.append((name, pin, inner))
            continue
        # A pad's new input is built beside the logic that drives the pad's other inputs, and buffered there
        master = new.instances[name][0]
        anchor = places.get(name, (0, 0))
        if master.startswith('sg13g2_IOPad'):
            others = [routed.driver.get(other) for other_pin, other in routed.instances[name][1].items()
                      if other_pin in library[routed.instances[name][0]].inputs]
            others = [places[driver[0]] for driver in others if driver and driver[0] in places]
            if others:
                anchor = others[0]
        source = realize(net)
        if master.startswith('sg13g2_IOPad'):
            output = f'eco_net_{len(cells)}'
            add_cell(args.pad_buffer, {'A': source, 'X': output})
            source = output
        reconnect.append((name, pin, source))

    # Sweep the gates whose outputs nothing reads once the inputs move
    loads = {net: list(pins) for net, pins in routed.loads.items()}
    for cell_name, master, connections in cells:
        for pin_name, net in connections.items():
            if pin_name in library[master].inputs:
                loads.setdefault(net, []).append((cell_name, pin_name))
    for name, pin, source in reconnect:
        old = routed.instances[name][1].get(pin)
        if old is not None:
            loads[old].remove((name, pin))
    removed = []
    queue = [routed.instances[name][1].get(pin) for name, pin, _ in reconnect]
    while queue:
        net = queue.pop()
        if net is None or net in routed.ports or net not in routed.driver:
            continue
        readers = [load for load in loads.get(net, [])
                   if load[0] not in routed.instances or routed.instances[load[0]][0] != 'sg13g2_antennanp']
        if readers:
            continue
        driver = routed.driver[net][0]
        if routed.is_cut(driver) or driver in removed:
            continue
        removed.append(driver)
        removed.extend(load[0] for load in loads.get(net, []))
        for input_pin, input_net in routed.instances[driver][1].items():
            if input_pin in library[routed.instances[driver][0]].inputs:
                loads[input_net].remove((driver, input_pin))
                queue.append(input_net)

    # Write the edits for the layout stage
    with open(args.edits, 'w') as handle:
        handle.write('# Generated by flow/eco_diff.py from the routed and the resynthesized netlist\n')
        handle.write('set eco_swaps {\n' + ''.join(f'  {{{{{name}}} {master}}}\n' for name, master in swaps) + '}\n')
        handle.write('set eco_cells {\n')
        for name, master, connections in cells:
            pins = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(connections.items()))
            handle.write(f'  {{{name} {master} {{{pins}}}}}\n')
        handle.write('}\n')
        handle.write('set eco_pins {\n' + ''.join(f'  {{{{{name}}} {pin} {{{net}}}}}\n' for name, pin, net in reconnect) + '}\n')
        handle.write('set eco_removed {\n' + ''.join(f'  {{{name}}}\n' for name in removed) + '}\n')

    report = {
        'compared_inputs': compared,
        'changed_inputs': [f'{name}/{pin}' for name, pin, _, _ in changed],
        'swapped': [f'{name} {master}' for name, master in swaps],
        'added': [f'{name} {master}' for name, master, _ in cells],
        'removed': removed,
        'reconnected': [f'{name}/{pin} {net}' for name, pin, net in reconnect],
    }
    with open(args.report, 'w') as handle:
        json.dump(report, handle, indent=1)
    print(f'eco_diff: {len(swaps)} cells change master, {len(cells)} cells added, {len(removed)} removed, '
          f'{len(reconnect)} inputs reconnected')
    for name, master in swaps:
        print(f'eco_diff:   swap {name} to {master}')
    for name, master, connections in cells:
        print(f'eco_diff:   add {name} {master} {connections}')
    for name in removed:
        print(f'eco_diff:   remove {name} {routed.instances[name][0]}')


if __name__ == '__main__':
    main()
