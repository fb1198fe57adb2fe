# ============================================================================
# eco_logic.py : functional patch between a layout and a new netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.area = 0.0
        self.buses = {}


def liberty_groups(text, start, end):
    """Yields (head, body_start, body_end) of the groups directly inside text[start:end]."""
    position = start
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find('{', index, end)
            close = text.find('}', index, end)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_liberty(paths, cells):
    for path in paths:
        text = open(path).read()
        library = next(liberty_groups(text, 0, len(text)))
        for kind, name, start, end in liberty_groups(text, library[2], library[3]):
            if kind != 'cell' or name in cells:
                continue
            cell = Cell(name)
            body = text[start:end]
            area = attribute(body[:body.find('pin') if 'pin' in body else len(body)], 'area')
            cell.area = float(area) if area else 0.0
            for sub_kind, sub_name, sub_start, sub_end in liberty_groups(text, start, end):
                sub = text[sub_start:sub_end]
                if sub_kind in ('ff', 'latch', 'statetable'):
                    cell.sequential = True
                elif sub_kind == 'pin':
                    direction = attribute(sub, 'direction')
                    if direction == 'input':
                        cell.inputs.append(sub_name)
                        if attribute(sub, 'clock') == 'true':
                            cell.clocks.add(sub_name)
                    elif direction == 'output':
                        cell.outputs[sub_name] = attribute(sub, 'function')
                elif sub_kind == 'bus':
                    cell.sequential = True
                    cell.buses[sub_name] = attribute(sub, 'direction')
            if 'clock_gating_integrated_cell' in body:
                cell.sequential = True
            cells[name] = cell
    return cells


def parse_function(expression):
    """Liberty function to a tree: ('pin', name), ('const', 0|1), ('not', t), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == '!':
            tree = ('not', unary())
        elif token == '(':
            tree = either()
            take()
        elif token in ('0', '1'):
            tree = ('const', int(token))
        else:
            tree = ('pin', token)
        while peek() == "'":
            take()
            tree = ('not', tree)
        return tree

    def both():
        tree = unary()
        while peek() is not None and (peek() in ('*', '&') or re.match(r'\w', peek()) or peek() in ('(', '!')):
            if peek() in ('*', '&'):
                take()
            tree = ('and', tree, unary())
        return tree

    def exclusive():
        tree = both()
        while peek() == '^':
            take()
            tree = ('xor', tree, both())
        return tree

    def either():
        tree = exclusive()
        while peek() in ('+', '|'):
            take()
            tree = ('or', tree, exclusive())
        return tree

    tree = either()
    if position[0] != len(tokens):
        raise SystemExit('eco_logic: function not read: %s' % expression)
    return tree


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path, cells):
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        for kind, ranges, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for name in names.split(','):
                name = name.strip()
                bits = [name]
                if ranges:
                    high, low = map(int, ranges[1:-1].split(':'))
                    bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        body = text[text.find(');') + 2:]
        instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        for master, name, pins in instance.findall(body):
            if master in ('module', 'input', 'output', 'wire'):
                continue
            name = name.lstrip('\\')
            connections = {}
            cell = cells.get(master)
            if cell is None:
                raise SystemExit('eco_logic: no Liberty cell %s (%s)' % (master, name))
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
                net = net.strip()
                if net.startswith('{'):
                    bits = [bit.strip().lstrip('\\').strip() for bit in net.strip('{}').split(',')]
                    direction = cell.buses.get(pin)
                    for index, bit in enumerate(reversed(bits)):
                        bit_pin = '%s[%d]' % (pin, index)
                        if direction == 'output':
                            cell.outputs.setdefault(bit_pin, None)
                        elif bit_pin not in cell.inputs:
                            cell.inputs.append(bit_pin)
                        connections[bit_pin] = bit
                elif net:
                    connections[pin] = net.lstrip('\\').strip()
            self.insts[name] = (master, connections)
            for pin, net in connections.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def gate_order(netlist, cells):
    """Combinational gates, each after the gates that drive it."""
    order = []
    state = {}
    for start in netlist.insts:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if name in state:
                continue
            master, connections = netlist.insts[name]
            cell = cells[master]
            if cell.sequential or not cell.inputs:
                state[name] = 2
                continue
            state[name] = 1
            stack.append((name, True))
            for pin in cell.inputs:
                driver = netlist.driver.get(connections.get(pin))
                if driver and driver[0] not in state:
                    stack.append((driver[0], False))
    return [name for name in order if not cells[netlist.insts[name][0]].sequential and cells[netlist.insts[name][0]].inputs]


# ----------------------------------------------------------------------------
# Equivalence classes
# ----------------------------------------------------------------------------


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    a = evaluate(tree[1], values)
    b = evaluate(tree[2], values)
    return {'and': a & b, 'or': a | b, 'xor': a ^ b}[kind]


def cover(tree, pins):
    """Rows of a BLIF cover that give 1."""
    used = [pin for pin in pins]
    rows = []
    for minterm in range(1 << len(used)):
        values = {pin: (minterm >> index) & 1 for index, pin in enumerate(used)}
        if evaluate(tree, values):
            rows.append(''.join(str(values[pin]) for pin in used))
    return rows


def write_blif(path, netlists, cells, constants):
    """Both netlists over shared sources (ports and register outputs by name); every net an output."""
    names = {}
    lines = []
    sources = {}

    def source(key):
        if key not in sources:
            sources[key] = 's%d' % len(sources)
        return sources[key]

    outputs = []
    covers = {}
    for tag, netlist in netlists:
        def net_name(net):
            if net in constants:
                return 'c%d' % constants[net]
            if net in ("1'b0", "1'b1"):
                return 'c%s' % net[-1]
            if net in netlist.inputs and net not in netlist.driver:
                return source(('port', net))
            return names.setdefault((tag, net), '%s%d' % (tag, len(names)))

        for name, (master, connections) in netlist.insts.items():
            cell = cells[master]
            for pin, function in cell.outputs.items():
                net = connections.get(pin)
                if net is None:
                    continue
                if cell.sequential or (not cell.inputs and function not in ('0', '1')):
                    lines.append('.names %s %s\n1 1' % (source(('inst', name, pin)), net_name(net)))
                    continue
                if (master, pin) not in covers:
                    tree = parse_function(function)
                    covers[(master, pin)] = cover(tree, cell.inputs)
                inputs = [net_name(connections[input_pin]) if input_pin in connections else 'c0'
                          for input_pin in cell.inputs]
                rows = covers[(master, pin)]
                lines.append('.names %s %s' % (' '.join(inputs), net_name(net)))
                lines.extend('%s 1' % row for row in rows)
        for net in list(netlist.driver) + [net for net in netlist.inputs if net not in constants]:
            outputs.append(((tag, net), net_name(net)))
    with open(path, 'w') as handle:
        handle.write('.model both\n')
        handle.write('.inputs %s\n' % ' '.join(sources.values()))
        handle.write('.outputs %s\n' % ' '.join('p%d' % index for index in range(len(outputs))))
        handle.write('.names c0\n.names c1\n1\n')
        handle.write('\n'.join(lines) + '\n')
        for index, (key, name) in enumerate(outputs):
            handle.write('.names %s p%d\n1 1\n' % (name, index))
        handle.write('.end\n')
    return [key for key, name in outputs]


def equivalence_classes(folder, old, new, cells, constants, sweep):
    """AIG literal of every net of both netlists after SAT sweeping: equal literals are proved equal."""
    blif = os.path.join(folder, 'both.blif')
    aig = os.path.join(folder, 'both.aig')
    keys = write_blif(blif, [('o', old), ('n', new)], cells, constants)
    commands = 'read_blif %s; strash; %s; write_aiger %s' % (blif, sweep, aig)
    result = subprocess.run(['yosys-abc', '-c', commands], capture_output=True, text=True)
    with open(os.path.join(folder, 'abc.log'), 'w') as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(aig):
        raise SystemExit('eco_logic: SAT sweeping failed, see abc.log')
    with open(aig, 'rb') as handle:
        header = handle.readline().split()
        if header[0] != b'aig':
            raise SystemExit('eco_logic: no AIGER output')
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(count)]
    if count != len(keys):
        raise SystemExit('eco_logic: %d outputs read back, %d written' % (count, len(keys)))
    return {key: literal for key, literal in zip(keys, literals)}


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def read_locations(path):
    """Instance locations of a DEF, in database units."""
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                locations[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    return locations


def symmetric_groups(cell, output):
    """Input pins that can swap without changing the output."""
    tree = parse_function(cell.outputs[output])
    pins = cell.inputs
    table = cover(tree, pins)
    groups = []
    for pin in pins:
        for group in groups:
            other = group[0]
            swapped = [other if name == pin else pin if name == other else name for name in pins]
            if cover(tree, swapped) == table:
                group.append(pin)
                break
        else:
            groups.append([pin])
    return groups


def endpoints(netlist, cells, skip_ports):
    """Register, clock-gate and macro input pins, and output ports."""
    result = {}
    for name, (master, connections) in netlist.insts.items():
        cell = cells[master]
        if not cell.sequential:
            continue
        for pin in cell.inputs:
            if pin in cell.clocks or pin not in connections:
                continue
            result[(name, pin)] = connections[pin]
    for port in netlist.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            result[('port', port)] = port
    return result


def braced(text):
    if re.search(r'[{}\\\s]', text):
        raise SystemExit('eco_logic: name %s can not be written in braces' % text)
    return '{%s}' % text


def write_tcl(path, patch):
    lines = ['# Generated by flow/eco/eco_logic.py from the JSON patch beside it', '']
    lines.append('set eco_cells {')
    for cell in patch['cells']:
        pins = ' '.join('%s %s' % (braced(pin), braced(net if net is not None else '')) for pin, net in cell['pins'].items())
        lines.append('  {%s %s %d {%s}}' % (braced(cell['name']), braced(cell['master']), int(cell['sequential']), pins))
    lines.append('}')
    lines.append('set eco_reconnect {')
    for item in patch['reconnect']:
        lines.append('  {%s %s %s %s}' % (braced(item['inst']), braced(item['pin']), braced(item['net']), braced(item['was'])))
    lines.append('}')
    lines.append('set eco_remove {')
    for item in patch['remove']:
        lines.append('  {%s %s}' % (braced(item['inst']), braced(item['master'])))
    lines.append('}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Functional patch that turns a layout netlist into a new one.')
    parser.add_argument('--old', required=True, help='netlist of the start layout')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--constant', nargs='*', default=[], help='NET=0|1 held in both netlists')
    parser.add_argument('--skip-port', nargs='*', default=[], help='output ports not compared (regular expressions)')
    parser.add_argument('--work', required=True, help='folder for the sweep')
    parser.add_argument('--sweep', default='&get -n; &fraig -x; &put', help='ABC commands of the SAT sweep')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the start layout, for the cell locations')
    parser.add_argument('--partner', nargs=2, default=['.locked[', '.committed['],
                        help='name change from a new register to the old one beside which it is placed')
    parser.add_argument('--out', required=True, help='patch written here (JSON)')
    parser.add_argument('--tcl', help='the same patch as Tcl lists, for the router')
    args = parser.parse_args()

    cells = read_liberty(args.liberty, {})
    locations = read_locations(args.def_file)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    constants = {}
    for item in args.constant:
        net, level = item.split('=')
        constants[net] = int(level)
    print('eco_logic: old %d cells, new %d cells' % (len(old.insts), len(new.insts)), flush=True)

    # AIG literals after SAT sweeping: equal literals are proved equal
    literal = equivalence_classes(args.work, old, new, cells, constants, args.sweep)

    def literal_of(tag, net):
        if net in constants:
            return constants[net]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        return literal[(tag, net)]

    def rank(net):
        driver = old.driver.get(net)
        master = old.insts[driver[0]][0] if driver else ''
        return (1 if re.match(r'(BUF|HB|DLY)', master) else 0, net)

    by_literal = defaultdict(list)
    for net in set(old.driver) | set(old.inputs):
        if net not in constants:
            by_literal[literal_of('o', net)].append(net)
    for group in by_literal.values():
        group.sort(key=rank)

    # endpoints whose function differs, or that the old layout lacks
    old_points = endpoints(old, cells, args.skip_port)
    new_points = endpoints(new, cells, args.skip_port)
    changed = []
    added_insts = set()
    for key, net in sorted(new_points.items()):
        if key[0] != 'port' and key[0] not in old.insts:
            added_insts.add(key[0])
            changed.append(key)
            continue
        if key not in old_points:
            raise SystemExit('eco_logic: endpoint %s/%s missing in the old netlist' % key)
        if literal_of('o', old_points[key]) != literal_of('n', net):
            changed.append(key)
    for key in old_points:
        if key[0] != 'port' and key[0] not in new.insts:
            raise SystemExit('eco_logic: register or macro %s removed by the change' % key[0])
    print('eco_logic: %d endpoints, %d proved equal, %d changed, %d new registers'
          % (len(new_points), len(new_points) - len(changed), len(changed), len(added_insts)))

    # cones of the new netlist, cut at nets that the old one has, proved equal
    joins = {}
    inverted_joins = {}
    copied = []
    copied_set = set()
    new_nets = set()

    # Of several equal nets, the one whose driver is nearest the cell that
    # reads it, with the fewest loads.
    def nearest(candidates, anchor):
        def cost(net):
            driver = old.driver.get(net)
            place = locations.get(driver[0]) if driver else None
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if place and anchor else 10 ** 9
            return (distance, len(old.loads[net]), net)
        return min(candidates, key=cost)

    def join_of(net, anchor):
        value = literal_of('n', net)
        if value in by_literal:
            return nearest(by_literal[value], anchor), False
        if value ^ 1 in by_literal:
            return nearest(by_literal[value ^ 1], anchor), True
        return None, False

    def resolve(net, anchor):
        if net in joins or net in inverted_joins or net in new_nets:
            return
        driver = new.driver.get(net)
        if driver is None or driver[0] not in added_insts:
            old_net, inverted = join_of(net, anchor)
            master = new.insts[driver[0]][0] if driver else ''
            if old_net is not None and not (inverted and master.startswith('INV')):
                (inverted_joins if inverted else joins)[net] = old_net
                return
        if driver is None:
            raise SystemExit('eco_logic: net %s has no driver and no equal net in the old netlist' % net)
        name = driver[0]
        new_nets.add(net)
        if name in copied_set:
            return
        copied_set.add(name)
        copied.append(name)
        master, connections = new.insts[name]
        if cells[master].sequential:
            if name not in added_insts:
                raise SystemExit('eco_logic: register %s differs from the old one' % name)
            return
        for pin in cells[master].inputs:
            resolve(connections[pin], anchor)

    # From the endpoints back, an old gate whose every load wants the new
    # function and that has the new driver's function is kept, and only its
    # differing inputs move. Elsewhere the loads move to the new net, which is
    # built from the new netlist down to nets that both netlists have.
    if any(key[0] == 'port' for key in changed):
        raise SystemExit('eco_logic: a changed output port is not supported')
    desire = {}
    for key in changed:
        if key[0] not in added_insts and key[0] != 'port':
            desire[(key[0], key[1])] = new_points[key]
    rewire = {}
    kept = []

    def through_buffers(net):
        while True:
            driver = new.driver.get(net)
            if driver is None:
                return net
            master, connections = new.insts[driver[0]]
            if cells[master].outputs.get(driver[1]) != 'A' or 'A' not in connections:
                return net
            net = connections['A']

    for name in reversed(gate_order(old, cells)):
        master, connections = old.insts[name]
        cell = cells[master]
        outputs = [pin for pin in cell.outputs if connections.get(pin)]
        wanting = [load for output in outputs for load in old.loads[connections[output]] if load in desire]
        if not wanting:
            continue
        output_net = connections[outputs[0]]
        loads = old.loads[output_net]
        wanted = {desire[load] for load in wanting}
        whole = (len(outputs) == 1 and len(wanted) == 1 and len(wanting) == len(loads)
                 and output_net not in old.outputs)
        target = next(iter(wanted))
        if whole and literal_of('n', target) == literal_of('o', output_net):
            continue
        new_driver = new.driver.get(through_buffers(target)) if whole else None
        if whole and cell.outputs[outputs[0]] == 'A':
            desire[(name, 'A')] = target
            kept.append(name)
            continue
        if new_driver and not new_driver[0] in added_insts:
            new_master, new_connections = new.insts[new_driver[0]]
            new_cell = cells[new_master]
            same = (not new_cell.sequential and new_driver[1] == outputs[0]
                    and new_cell.outputs[new_driver[1]] == cell.outputs[outputs[0]]
                    and sorted(new_cell.inputs) == sorted(cell.inputs)
                    and all(pin in new_connections and pin in connections for pin in cell.inputs))
            if same:
                # pins that can swap are paired by equal function first
                for group in symmetric_groups(cell, outputs[0]):
                    free = list(group)
                    pairs = {}
                    for pin in group:
                        for other in free:
                            if literal_of('n', new_connections[other]) == literal_of('o', connections[pin]):
                                pairs[pin] = other
                                free.remove(other)
                                break
                    for pin in group:
                        if pin not in pairs:
                            pairs[pin] = free.pop(0)
                    for pin, other in pairs.items():
                        if literal_of('n', new_connections[other]) != literal_of('o', connections[pin]):
                            desire[(name, pin)] = new_connections[other]
                kept.append(name)
                continue
        for load in wanting:
            rewire[load] = desire[load]

    for load, net in sorted(rewire.items()):
        resolve(net, locations.get(load[0]))
    for name in sorted(added_insts):
        master, connections = new.insts[name]
        for pin in cells[master].inputs:
            if pin in connections and pin not in cells[master].clocks:
                resolve(connections[pin], locations.get(name.replace(*args.partner)))

    # patch: new cells, endpoint reconnections, inverters for inverted joins
    def patched_net(net):
        if net in joins:
            return joins[net]
        if net in inverted_joins:
            return '%s_inv_%s' % (args.prefix, re.sub(r'\W', '_', inverted_joins[net]))
        return '%s_%s' % (args.prefix, re.sub(r'\W', '_', net))

    patch = {'cells': [], 'reconnect': [], 'remove': [], 'joins': []}
    for old_net in sorted(set(inverted_joins.values())):
        patch['cells'].append({'name': '%s_inv_%s' % (args.prefix, re.sub(r'\W', '_', old_net)),
                               'master': 'INVx1_ASAP7_75t_R', 'sequential': False,
                               'pins': {'A': old_net, 'Y': '%s_inv_%s' % (args.prefix, re.sub(r'\W', '_', old_net))}})
    for name in copied:
        master, connections = new.insts[name]
        cell = cells[master]
        pins = {}
        for pin, net in connections.items():
            if pin in cell.clocks:
                pins[pin] = None
            elif pin in cell.outputs:
                pins[pin] = patched_net(net) if net in new_nets else None
            else:
                pins[pin] = patched_net(net)
        patch['cells'].append({'name': name if name in added_insts else '%s_%s' % (args.prefix, re.sub(r'\W', '_', name)),
                               'master': master, 'sequential': cell.sequential, 'pins': pins})
    for (inst, pin), net in sorted(rewire.items()):
        was = old.insts[inst][1][pin]
        patch['reconnect'].append({'inst': inst, 'pin': pin, 'net': patched_net(net), 'was': was})
    patch['kept'] = kept
    for net, old_net in sorted(joins.items()):
        patch['joins'].append({'new': net, 'old': old_net, 'inverted': False})
    for net, old_net in sorted(inverted_joins.items()):
        patch['joins'].append({'new': net, 'old': old_net, 'inverted': True})

    # gates of the old netlist that the reconnections leave without loads
    reconnected = {(item['inst'], item['pin']) for item in patch['reconnect'] if 'inst' in item}
    used = set()
    for entry in patch['cells']:
        for pin, net in entry['pins'].items():
            if net is not None:
                used.add(net)
    loads = {net: [load for load in old.loads[net] if load not in reconnected] for net in old.loads}
    dead = []
    frontier = [item['was'] for item in patch['reconnect'] if 'inst' in item]
    removed = set()
    while frontier:
        net = frontier.pop()
        if net in used or net in old.outputs or loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] in removed:
            continue
        name = driver[0]
        master, connections = old.insts[name]
        cell = cells[master]
        if cell.sequential or not cell.inputs:
            continue
        if any(loads.get(connections.get(pin)) or connections.get(pin) in used or connections.get(pin) in old.outputs
               for pin in cell.outputs if connections.get(pin)):
            continue
        removed.add(name)
        dead.append({'inst': name, 'master': master})
        for pin in cell.inputs:
            input_net = connections.get(pin)
            if input_net:
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
                frontier.append(input_net)
    patch['remove'] = dead
    patch['changed'] = ['%s/%s' % key for key in changed]

    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1)
    if args.tcl:
        write_tcl(args.tcl, patch)
    logic = sum(1 for entry in patch['cells'] if not entry.get('sequential'))
    print('eco_logic: %d cells added (%d registers, %d gates), %d removed, %d endpoints reconnected, '
          '%d joins (%d inverted)'
          % (len(patch['cells']), len(patch['cells']) - logic, logic, len(dead), len(patch['reconnect']),
             len(joins) + len(inverted_joins), len(inverted_joins)))


if __name__ == '__main__':
    main()
