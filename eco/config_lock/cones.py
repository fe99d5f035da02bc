# ==========================================================================
# cones.py : changed logic cones between two synthesized netlists
# ==========================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

CELL_PATTERN = re.compile(r'^(.*?)(x\d+[a-z]?|xp\d+)?_ASAP7_75t_[A-Z]+$')
TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+|\S')


def function_class(master):
    match = CELL_PATTERN.match(master)
    return match.group(1) if match else master


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';').lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def database_name(token):
    """Name as the layout database keeps it: an escaped identifier keeps its
    brackets escaped, a bit of a bus does not."""
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


def split_bits(text):
    """Net names of one connection, a single net or a concatenation."""
    text = text.strip()
    if text.startswith('{'):
        return [bit.strip() for bit in text[1:-1].split(',')]
    return [text]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        self.read(path, directions)
        self.index()

    def read(self, path, directions):
        text = open(path).read()
        body = text[text.index(';') + 1:]
        statements = re.split(r';\s*\n', body)
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith('endmodule'):
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout'):
                rest = statement.split(None, 1)[1]
                width = 1
                match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
                names = rest
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    names = match.group(3)
                for name in [item.strip() for item in names.split(',')]:
                    if match:
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{name}[{bit}]'] = head
                    else:
                        self.ports[name] = head
            elif head == 'wire':
                continue
            elif head == 'assign':
                target, source = statement[len('assign'):].split('=')
                self.aliases[database_name(target)] = database_name(source)
            else:
                self.read_cell(statement, directions)

    def read_cell(self, statement, directions):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'{self.path}: unparsed statement: {statement[:120]}')
        master, name, pins_text = match.group(1), match.group(2), match.group(3)
        name = database_name(name)
        if master not in directions:
            raise SystemExit(f'{self.path}: no LEF for {master} ({name})')
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*?)\)', pins_text):
            pin, nets = pin_match.group(1), split_bits(pin_match.group(2))
            if not nets or nets == ['']:
                continue
            if len(nets) == 1:
                pins[pin] = database_name(nets[0])
            else:
                width = len(nets)
                for position, net in enumerate(nets):
                    pins[f'{pin}[{width - 1 - position}]'] = database_name(net)
        self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.aliases.items():
            self.loads[source].append(('port', target))

    def direction(self, master, pin):
        pins = DIRECTIONS[master]
        return pins.get(pin) or pins.get(pin.split('[')[0], 'input')

    def is_leaf(self, name):
        master = self.cells[name][0]
        return is_sequential(master)


def is_sequential(master):
    kind = function_class(master)
    return kind.startswith(('DFF', 'SDF', 'ICG', 'DLL', 'DHL', 'ASYNC')) or not master.endswith(
        ('_ASAP7_75t_L', '_ASAP7_75t_R', '_ASAP7_75t_SL'))


# --------------------------------------------------------------------------
# Signatures
# --------------------------------------------------------------------------

# Synthesis of the patched RTL restructures logic far from the change, so
# cones are compared by function. Every register, macro output and input
# port gets the same random words in both netlists, and each net's
# signature is its value over all of them. The words are drawn at several
# densities so that wide decodes also switch. A match rests on simulation
# alone; the equivalence check of the result proves it.
WORDS = 65536
DENSITIES = ((1, False), (1, False), (1, False), (1, False), (2, False), (2, True), (3, False), (3, True),
             (4, False), (4, True), (5, False), (5, True), (1, False), (1, False), (6, False), (6, True))
MASK = (1 << WORDS) - 1
MIN_SWITCHING = 64


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    compiled = compile(text.strip(), text.strip(), 'eval')
    return compiled


def leaf_word(identity):
    generator = random.Random(identity)
    segment = WORDS // len(DENSITIES)
    word = 0
    for position, (depth, union) in enumerate(DENSITIES):
        bits = generator.getrandbits(segment)
        for _ in range(depth - 1):
            if union:
                bits |= generator.getrandbits(segment)
            else:
                bits &= generator.getrandbits(segment)
        word |= bits << (position * segment)
    return word


def signatures(netlist, functions):
    values = {}
    waiting = {}
    ready = []
    for net, (source, pin) in netlist.driver.items():
        if source == 'port':
            values[net] = leaf_word(f'port {pin}')
        elif netlist.is_leaf(source):
            values[net] = leaf_word(f'leaf {source} {pin}')
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_leaf(name):
            continue
        inputs = [net for pin, net in pins.items() if netlist.direction(master, pin) != 'output']
        waiting[name] = len(inputs)
        if not inputs:
            ready.append(name)
    users = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_leaf(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != 'output':
                users[net].append(name)
    for net in list(values):
        for name in users.get(net, []):
            waiting[name] -= 1
            if waiting[name] == 0:
                ready.append(name)
    for net in netlist.loads:
        if net not in netlist.driver and net not in values:
            values[net] = MASK if net.endswith("'b1") else 0
            for name in users.get(net, []):
                waiting[name] -= 1
                if waiting[name] == 0:
                    ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        scope = {pin: values[net] for pin, net in pins.items()
                 if netlist.direction(master, pin) != 'output'}
        for pin, net in pins.items():
            if netlist.direction(master, pin) != 'output':
                continue
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f'{netlist.path}: no function for {master}/{pin}')
            values[net] = eval(functions[master][pin], {}, scope) & MASK
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    unsettled = [name for name, count in waiting.items() if count > 0]
    if unsettled:
        raise SystemExit(f'{netlist.path}: {len(unsettled)} gates not evaluated (a loop?), such as {unsettled[:5]}')
    return values


def switching(word):
    ones = bin(word).count('1')
    return min(ones, WORDS - ones)


def endpoints(netlist):
    """Register, clock gate and macro inputs and output ports, each with its net."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_leaf(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == 'output':
                continue
            if pin in ('CLK', 'clk') or pin.startswith('clk'):
                continue
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == 'output':
            net = netlist.aliases.get(port, port)
            points[('port', port)] = net
    return points


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesized netlist of the released RTL')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--final', required=True, help='netlist of the released final database')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--report', required=True)
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()

    global DIRECTIONS
    DIRECTIONS = read_directions(arguments.lef)
    old = Netlist(arguments.old, DIRECTIONS)
    new = Netlist(arguments.new, DIRECTIONS)
    final = Netlist(arguments.final, DIRECTIONS)

    functions = read_functions(arguments.liberty)
    old_values = signatures(old, functions)
    new_values = signatures(new, functions)

    # Old nets by signature, for those that switch often enough to tell
    # them apart
    old_by_value = defaultdict(list)
    for net in sorted(old.driver):
        if switching(old_values[net]) >= MIN_SWITCHING:
            old_by_value[old_values[net]].append(net)

    # Changed endpoints
    old_points = endpoints(old)
    new_points = endpoints(new)
    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))[:10]
        only_new = sorted(set(new_points) - set(old_points))[:10]
        raise SystemExit(f'endpoints differ between the netlists: {only_old} / {only_new}')
    changed = sorted(point for point in new_points
                     if new_values[new_points[point]] != old_values[old_points[point]])
    if not changed:
        raise SystemExit('no endpoint differs: nothing to carry')
    quiet = sorted(point for point in new_points
                   if switching(new_values[new_points[point]]) < MIN_SWITCHING and point not in changed)

    # Old net to the net of the final database that carries it
    def final_net(old_net):
        source, pin = old.driver[old_net]
        if source == 'port':
            return pin
        if source not in final.cells:
            return None
        return final.cells[source][1].get(pin)

    # New cone: gates whose output has no equal in the old netlist
    added = {}
    net_map = {}
    counter = [0]

    def carry(new_net):
        if new_net in net_map:
            return net_map[new_net]
        source, pin = new.driver.get(new_net, (None, None))
        if source is None:
            raise SystemExit(f'net {new_net} of the new netlist has no driver')
        if source == 'port':
            net_map[new_net] = pin
            return pin
        if new.is_leaf(source):
            if source not in final.cells or pin not in final.cells[source][1]:
                raise SystemExit(f'{source}/{pin} is not in the final database')
            net_map[new_net] = final.cells[source][1][pin]
            return net_map[new_net]
        for old_net in old_by_value.get(new_values[new_net], []):
            mapped = final_net(old_net)
            if mapped is not None:
                net_map[new_net] = mapped
                return mapped
        counter[0] += 1
        mapped = f'{arguments.prefix}_net_{counter[0]}'
        net_map[new_net] = mapped
        if source not in added:
            master, pins = new.cells[source]
            connections = {}
            added[source] = (f'{arguments.prefix}_{len(added) + 1}', master, connections)
            for input_pin, input_net in pins.items():
                if new.direction(master, input_pin) != 'output':
                    connections[input_pin] = carry(input_net)
        added[source][2][pin] = mapped
        return mapped

    reconnect = []
    for point in changed:
        name, pin = point
        mapped = carry(new_points[point])
        if name == 'port':
            raise SystemExit(f'output port {pin} changed, which this script does not carry')
        if name not in final.cells:
            raise SystemExit(f'endpoint {name} is not in the final database')
        reconnect.append((name, pin, final.cells[name][1].get(pin), mapped))

    # Old cone in the final database: cells left without a load once the
    # endpoints are moved to the new cone
    detached = set()
    for name, pin, old_net, mapped in reconnect:
        if old_net != mapped:
            detached.add((name, pin))
    removed = set()

    # A net that the new cones take over keeps its driver.
    reused = set(net_map.values())

    def dead(net):
        if net in final.ports or net in reused:
            return False
        return all(load[0] in removed or load in detached for load in final.loads.get(net, []))

    pending = [old_net for name, pin, old_net, mapped in reconnect if old_net != mapped]
    while pending:
        net = pending.pop()
        source, pin = final.driver.get(net, (None, None))
        if source in (None, 'port') or source in removed or final.is_leaf(source):
            continue
        master, pins = final.cells[source]
        outputs = [output_net for output_pin, output_net in pins.items()
                   if final.direction(master, output_pin) == 'output']
        if not all(dead(output_net) for output_net in outputs):
            continue
        removed.add(source)
        for input_pin, input_net in pins.items():
            if final.direction(master, input_pin) != 'output':
                pending.append(input_net)

    # Nets whose pins change
    touched = set()
    for name, pin, old_net, mapped in reconnect:
        touched.update([old_net, mapped])
    for cell_name, master, connections in added.values():
        touched.update(connections.values())
    for name in removed:
        touched.update(final.cells[name][1].values())
    touched.discard(None)

    # Report
    with open(arguments.report, 'w') as report:
        report.write('# generated by eco/config_lock/cones.py\n')
        report.write(f'{"endpoints_changed":28s} {len(changed)}\n')
        report.write(f'{"cells_added":28s} {len(added)}\n')
        report.write(f'{"cells_removed":28s} {len(removed)}\n')
        report.write(f'{"nets_touched":28s} {len(touched)}\n')
        report.write(f'{"endpoints_quiet":28s} {len(quiet)}\n')
        for name, pin, old_net, mapped in reconnect:
            report.write(f'endpoint {name}/{pin} {old_net} -> {mapped}\n')
        for source, (cell_name, master, connections) in added.items():
            report.write(f'added {cell_name} {master} from {source}\n')
        for name, pin in quiet:
            report.write(f'quiet {name}/{pin}\n')
        for name in sorted(removed):
            report.write(f'removed {name} {final.cells[name][0]}\n')

    with open(arguments.tcl, 'w') as tcl:
        tcl.write('# generated by eco/config_lock/cones.py\n')
        tcl.write('set eco_added {\n')
        for cell_name, master, connections in added.values():
            pins = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(connections.items()))
            tcl.write(f'    {{{cell_name} {master} {{{pins}}}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_reconnect {\n')
        for name, pin, old_net, mapped in reconnect:
            tcl.write(f'    {{{{{name}}} {pin} {{{old_net}}} {{{mapped}}}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_removed {\n')
        for name in sorted(removed):
            tcl.write(f'    {{{name}}}\n')
        tcl.write('}\n')
    print(f'cones: {len(changed)} endpoints changed, {len(added)} cells added, {len(removed)} removed, '
          f'{len(touched)} nets touched')


DIRECTIONS = {}

if __name__ == '__main__':
    main()
