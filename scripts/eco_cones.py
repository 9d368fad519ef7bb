#!/usr/bin/env python3
"""Changed registers between two synthesized netlists, and their fan-in cones down to signals
that the base layout already has."""
import argparse
import collections
import fnmatch
import gzip
import hashlib
import re
import sys


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\[|\]|\d+|[(),;.:{}=]")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith('\\'):
            word = word[1:]
        yield word


def read_netlist(path):
    """Ports with directions, and instances as name -> (master, {pin: net})."""
    words = list(tokens(open(path).read()))
    ports = {}
    instances = {}
    assigns = {}
    index = words.index(';') + 1
    while index < len(words):
        word = words[index]
        if word in ('input', 'output', 'inout', 'wire'):
            direction = word
            index += 1
            width = None
            if words[index] == '[':
                width = (int(words[index + 1]), int(words[index + 3]))
                index += 5
            while words[index] != ';':
                if words[index] != ',' and direction != 'wire':
                    name = words[index]
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f'{name}[{bit}]'] = direction
                    else:
                        ports[name] = direction
                index += 1
            index += 1
        elif word == 'assign':
            end = words.index(';', index)
            left, right = words[index + 1], words[index + 3]
            if words[index + 2] != '=' or end != index + 4:
                raise SystemExit(f'{path}: unparsed assign near {" ".join(words[index:end])}')
            assigns[left] = right
            index = end + 1
        elif word == 'endmodule':
            break
        else:
            master, name = word, words[index + 1]
            if words[index + 2] != '(':
                raise SystemExit(f'{path}: unparsed statement near {" ".join(words[index:index + 6])}')
            index += 3
            pins = {}
            while words[index] != ')':
                if words[index] == '.':
                    pin = words[index + 1]
                    if words[index + 3] == ')':
                        index += 4
                        continue
                    if words[index + 3] == '{':
                        end = words.index('}', index)
                        bits = [word for word in words[index + 4:end] if word != ',']
                        for position, net in enumerate(bits):
                            pins[f'{pin}[{len(bits) - 1 - position}]'] = net
                        index = end + 2
                        continue
                    pins[pin] = words[index + 3]
                    index += 5
                else:
                    index += 1
            index += 2
            instances[name] = (master, pins)
    return ports, instances, assigns


def read_directions(lefs):
    """Output pins of every cell, from the LEF views."""
    outputs = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                macro = fields[1]
                outputs.setdefault(macro, set())
            elif fields[0] == 'PIN' and macro:
                pin = fields[1]
            elif fields[0] == 'DIRECTION' and macro and pin and fields[1] == 'OUTPUT':
                outputs[macro].add(pin)
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == macro:
                macro = None
    return outputs


def read_functions(libs):
    """Boolean function of each output pin, from Liberty."""
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        for line in opener(path, 'rt'):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Design:
    def __init__(self, path, outputs, boxes, functions):
        self.functions = functions
        self.ports, self.instances, assigns = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
        self.alias = assigns
        self.outputs = outputs
        self.boxes = boxes
        self.memo = {}
        self.state = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_register(self, name):
        master = self.instances[name][0]
        return 'CLK' in self.instances[name][1] and not master.startswith('ICG')

    def cut_kind(self, net):
        """How a net is driven, where the walk stops: port, register, box, constant, gate."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ('const', net)
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        if name == 'port':
            return ('port', pin)
        master = self.instances[name][0]
        if master in self.boxes:
            return ('box', f'{name}/{pin}')
        if master.startswith('TIEHI'):
            return ('const', "1'b1")
        if master.startswith('TIELO'):
            return ('const', "1'b0")
        if self.is_register(name) or master.startswith('ICG'):
            return ('cell', f'{name}/{pin}')
        return None

    def signature(self, net):
        """Values of a net over random patterns of the ports, registers and box outputs, as one
        integer. Equal values are taken as the same signal."""
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            kind = self.cut_kind(current)
            if kind:
                self.memo[current] = self.state[kind] if kind in self.state else source_value(kind)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: self.resolve(n) for p, n in pins.items() if p not in self.outputs[master]}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            evaluate = compiled(self.functions, master, pin)
            self.memo[current] = evaluate({p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def settle(self, sources):
        self.state = sources
        self.memo = {}

    def register_clock(self, name):
        return repr(self.cut_kind(self.instances[name][1]['CLK']) or 'gate')


# SIMULATION
PATTERNS = 8192
RESET_CYCLES = 6
MASK = (1 << PATTERNS) - 1
_sources = {}
_compiled = {}


def source_value(kind):
    """The same random pattern for a source of the same name in both netlists."""
    if kind[0] == 'const':
        return MASK if kind[1] == "1'b1" else 0
    if kind not in _sources:
        seed = int(hashlib.sha256(repr(kind).encode()).hexdigest(), 16)
        value = 0
        for block in range(PATTERNS // 256):
            value |= int(hashlib.sha256(f'{seed}:{block}'.encode()).hexdigest(), 16) << (256 * block)
        _sources[kind] = value
    return _sources[kind]


def compiled(functions, master, pin):
    key = (master, pin)
    if key not in _compiled:
        function = functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f'no function for {master}/{pin}')
        expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
        expression = re.sub(r'\b([A-Z]\w*)\b', lambda m: f'v["{m.group(1)}"]', expression)
        _compiled[key] = eval(f'lambda v: ({expression}) & MASK', {'MASK': MASK})
    return _compiled[key]


# PROOF
def parse_function(text):
    """Liberty function as a tree of ('not', x), ('and', ...), ('or', ...), ('xor', ...) and pins."""
    items = re.findall(r'[A-Za-z_]\w*|[()!*+^&|]', text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = take()
        if word == '!':
            return ('not', primary())
        if word == '(':
            node = disjunction()
            take()
            return node
        return word

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() not in (None, ')', '+', '|', '^')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ('and', *terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('xor', *terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('or', *terms)

    return disjunction()


class Prover:
    """Both netlists in one SAT instance, with shared variables for ports, registers and box
    outputs, encoded lazily cone by cone."""

    def __init__(self, functions, outputs, low):
        from pysat.solvers import Solver
        self.solver = Solver(name='cadical153')
        self.functions = functions
        self.outputs = outputs
        self.count = 1
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.sources = {('port', name): -self.true for name in low}
        self.literals = {}
        self.trees = {}

    def fresh(self):
        self.count += 1
        return self.count

    def gate(self, kind, inputs):
        output = self.fresh()
        if kind == 'and':
            for literal in inputs:
                self.solver.add_clause([-output, literal])
            self.solver.add_clause([output] + [-literal for literal in inputs])
        elif kind == 'or':
            for literal in inputs:
                self.solver.add_clause([output, -literal])
            self.solver.add_clause([-output] + list(inputs))
        else:
            left = inputs[0]
            for right in inputs[1:]:
                result = self.fresh() if right is not inputs[-1] else output
                self.solver.add_clause([-result, left, right])
                self.solver.add_clause([-result, -left, -right])
                self.solver.add_clause([result, -left, right])
                self.solver.add_clause([result, left, -right])
                left = result
        return output

    def tree(self, node, pins):
        if isinstance(node, str):
            return pins[node]
        if node[0] == 'not':
            return -self.tree(node[1], pins)
        return self.gate(node[0], [self.tree(child, pins) for child in node[1:]])

    def literal(self, design, net):
        net = design.resolve(net)
        key = (id(design), net)
        stack = [net]
        while stack:
            current = stack[-1]
            current_key = (id(design), current)
            if current_key in self.literals:
                stack.pop()
                continue
            kind = design.cut_kind(current)
            if kind:
                if kind[0] == 'const':
                    value = self.true if kind[1] == "1'b1" else -self.true
                else:
                    value = self.sources.setdefault(kind, self.fresh())
                self.literals[current_key] = value
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.instances[name]
            inputs = {p: design.resolve(n) for p, n in pins.items() if p not in self.outputs[master]}
            missing = [n for n in inputs.values() if (id(design), n) not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in self.trees:
                self.trees[(master, pin)] = parse_function(self.functions[master][pin])
            values = {p: self.literals[(id(design), n)] for p, n in inputs.items()}
            self.literals[current_key] = self.tree(self.trees[(master, pin)], values)
            stack.pop()
        return self.literals[key]

    def equal_replaced(self, base, base_net, replaced, new, replacement, new_net, downstream, inverted):
        """Whether a base net equals a new one once a net of the base is replaced."""
        value = -self.literal(new, replacement) if inverted else self.literal(new, replacement)
        cache = {}

        def encode(net):
            net = base.resolve(net)
            if net == replaced:
                return value
            if net not in downstream:
                return self.literal(base, net)
            if net not in cache:
                gate, pin = base.driver[net]
                master, pins = base.instances[gate]
                values = {p: encode(n) for p, n in pins.items() if p not in self.outputs[master]}
                if (master, pin) not in self.trees:
                    self.trees[(master, pin)] = parse_function(self.functions[master][pin])
                cache[net] = self.tree(self.trees[(master, pin)], values)
            return cache[net]

        left = encode(base_net)
        right = self.literal(new, new_net)
        if left == right:
            return True
        differ = self.gate('xor', [left, right])
        return not self.solver.solve(assumptions=[differ])

    def equal(self, first, first_net, second, second_net):
        left = self.literal(first, first_net)
        right = self.literal(second, second_net)
        if left == right:
            return True
        differ = self.gate('xor', [left, right])
        return not self.solver.solve(assumptions=[differ])


# CONE
def verilog_name(text):
    return '\\' + text + ' ' if re.search(r'[^\w]', text) else text


def liberty_to_verilog(function, pins):
    expression = function
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Z]\w*)\b', lambda m: pins[m.group(1)], expression)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist that the routed base was built from')
    parser.add_argument('--new', required=True, help='netlist of the new RTL')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--layout', required=True, help='routed netlist of the base')
    parser.add_argument('--box', nargs='*', default=[])
    parser.add_argument('--low', nargs='*', default=[], help='inputs held low, such as scan enable')
    parser.add_argument('--tie-pairs', default='', help='pattern of the tie cells that hold a metal-programmable value')
    parser.add_argument('--cone', required=True, help='Verilog of the changed cones, for mapping')
    parser.add_argument('--cuts', required=True, help='cut points and changed registers')
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions = read_functions(args.lib)
    boxes = set(args.box)
    base = Design(args.base, outputs, boxes, functions)
    new = Design(args.new, outputs, boxes, functions)

    _, placed, _ = read_netlist(args.layout)

    # TIE MOVES
    # Each programmable bit has a TIEHI and a TIELO cell, and a new value moves the bit's loads
    # to the other one. The base is rewired so before it is compared, and the move is listed.
    moves = []
    if args.tie_pairs:
        pairs = collections.defaultdict(dict)
        for name, (master, pins) in new.instances.items():
            if fnmatch.fnmatchcase(name, args.tie_pairs) and master.startswith('TIE'):
                pairs[name.rsplit('.', 1)[0]][name] = master
        for group, cells in sorted(pairs.items()):
            def loaded(design):
                return [name for name in cells if name in design.instances and
                        any(design.loads.get(net) for net in design.instances[name][1].values())]
            before, after = loaded(base), loaded(new)
            if before == after:
                continue
            if len(before) != 1 or len(after) != 1 or any(name not in placed for name in cells):
                raise SystemExit(f'tie pair {group}: loads on {before} in the base and on {after} in the new netlist')
            old, moved = before[0], after[0]
            old_pin, old_net = next(iter(base.instances[old][1].items()))
            master, pins = base.instances[moved]
            pin = next(iter(outputs[master]))
            target = pins.get(pin) or f'{moved}/{pin}'
            pins[pin] = target
            base.driver[target] = (moved, pin)
            for gate, gate_pin in base.loads.pop(old_net, []):
                base.instances[gate][1][gate_pin] = target
                base.loads.setdefault(target, []).append((gate, gate_pin))
            moves.append((old, moved))
        base.memo = {}

    # RANDOM PATTERNS, THEN PROOF
    # Patterns tell most changed signals apart at once. Signals that agree on every pattern are
    # proved equal, because a wide decode (an address, say) is rarely hit at random.
    sources = {('port', name): 0 for name in args.low}
    base.settle(dict(sources))
    new.settle(dict(sources))
    prover = Prover(functions, outputs, args.low)

    def same(new_net, base_net):
        if new.signature(new_net) != base.signature(base_net):
            return False
        return prover.equal(new, new_net, base, base_net)

    # CHANGED REGISTERS
    changed = []
    for name in sorted(new.instances):
        if not new.is_register(name):
            continue
        if name not in base.instances:
            changed.append((name, 'new'))
        elif new.register_clock(name) != base.register_clock(name) or \
                not all(same(net, base.instances[name][1].get(pin, ''))
                        for pin, net in new.instances[name][1].items()
                        if pin not in outputs[new.instances[name][0]] and pin != 'CLK'):
            changed.append((name, 'fan-in'))
    removed = [name for name in base.instances if base.is_register(name) and name not in new.instances]
    for name in removed:
        print(f'register gone from the new netlist: {name}', file=sys.stderr)
    for name in base.ports:
        if name not in new.ports:
            raise SystemExit(f'port {name} is gone from the new netlist')

    # OUTPUTS AND BOX INPUTS
    # A port or a partition pin whose fan-in changed would need an output of the patch as well.
    for net_port, direction in new.ports.items():
        if direction == 'output' and net_port in base.ports:
            if not same(net_port, net_port):
                raise SystemExit(f'output {net_port} changed; only register inputs are patched')

    # SIGNALS THE BASE ALREADY HAS
    # A net that is constant over every pattern is matched with nothing, because wide decodes
    # read as constants too.
    # Only nets whose driver is still in the routed base qualify: repair removes some buffers
    # and inverters.
    known = {}
    for net in base.driver:
        value = base.signature(net)
        if value in (0, MASK):
            continue
        driver = base.driver[net][0]
        if driver != 'port' and driver not in placed:
            continue
        if value not in known or base.cut_kind(net):
            known[value] = net

    # POINTS TO DRIVE
    # A changed register is often fed by logic that only passes the change along (a FIFO's
    # write multiplexer, say). A base net is then searched in its cone, with a net of the new
    # netlist that can take its place: the base net's loads are driven anew, and the rest of the
    # base cone stays. Every register that the base net reaches must be a changed one, and each
    # is proved equal to the new netlist with the net replaced.
    changed_names = {name for name, _ in changed}
    covered = set()
    drives = []

    def cone_nets(design, net, depth):
        found = []
        level = [design.resolve(net)]
        seen_nets = set(level)
        for _ in range(depth):
            following = []
            for current in level:
                if design.cut_kind(current):
                    continue
                found.append(current)
                gate = design.driver[current][0]
                master, pins = design.instances[gate]
                for pin, input_net in pins.items():
                    input_net = design.resolve(input_net)
                    if pin not in outputs[master] and input_net not in seen_nets:
                        seen_nets.add(input_net)
                        following.append(input_net)
            level = following
        return found

    def reached_registers(net, limit=2000):
        """Registers that a base net reaches through logic, and the nets on the way."""
        registers_reached = set()
        nets_on_way = {net}
        pending_nets = [net]
        while pending_nets and len(nets_on_way) < limit:
            current = pending_nets.pop()
            for gate, pin in base.loads.get(current, []):
                if base.is_register(gate) or base.instances[gate][0] in boxes or gate not in placed:
                    registers_reached.add(gate if base.is_register(gate) else '?')
                    continue
                master, pins = base.instances[gate]
                for output_pin in outputs[master]:
                    output_net = pins.get(output_pin)
                    if output_net and output_net not in nets_on_way:
                        nets_on_way.add(output_net)
                        pending_nets.append(output_net)
        if pending_nets:
            registers_reached.add('?')
        return registers_reached, nets_on_way

    def with_net_replaced(net, replaced, value, downstream, cache):
        net = base.resolve(net)
        if net == replaced:
            return value
        if net not in downstream:
            return base.signature(net)
        if net not in cache:
            gate, pin = base.driver[net]
            master, pins = base.instances[gate]
            inputs = {p: with_net_replaced(n, replaced, value, downstream, cache)
                      for p, n in pins.items() if p not in outputs[master]}
            cache[net] = compiled(functions, master, pin)(inputs)
        return cache[net]

    for name, reason in changed:
        data = new.resolve(new.instances[name][1]['D'])
        if reason == 'new':
            drives.append(((name, 'D'), data, 'new'))
            continue
        if name in covered:
            continue
        target = new.signature(data)
        choice = None
        for candidate in reversed(cone_nets(base, base.instances[name][1]['D'], 6)):
            if base.driver[candidate][0] == 'port':
                continue
            registers_reached, downstream = reached_registers(candidate)
            if not registers_reached <= changed_names:
                continue
            for replacement in cone_nets(new, data, 6):
                for inverted in (False, True):
                    value = new.signature(replacement) ^ (MASK if inverted else 0)
                    if with_net_replaced(base.instances[name][1]['D'], candidate, value, downstream, {}) != target:
                        continue
                    if all(prover.equal_replaced(base, base.instances[register][1]['D'], candidate, new,
                                                 replacement, new.instances[register][1]['D'], downstream, inverted)
                           for register in registers_reached):
                        choice = (candidate, replacement, inverted, registers_reached)
                        break
                if choice:
                    break
            if choice:
                break
        if choice is None:
            drives.append(((name, 'D'), data, 'fan-in'))
            continue
        candidate, replacement, inverted, registers_reached = choice
        covered |= registers_reached
        for gate, pin in base.loads[candidate]:
            drives.append(((gate, pin), replacement, 'inverted' if inverted else 'fan-in'))

    # CONE WALK
    cuts = {}
    gates = []
    seen = set()
    pending = [net for _, net, _ in drives]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        kind = new.cut_kind(net)
        signature = new.signature(net)
        if kind:
            cuts[net] = kind
            continue
        if signature in known and kind is None and same(net, known[signature]):
            base_net = known[signature]
            name, pin = base.driver[base_net]
            cuts[net] = ('port', pin) if name == 'port' else ('cell', f'{name}/{pin}')
            continue
        name, pin = new.driver[net]
        gates.append(name)
        master, pins = new.instances[name]
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(new.resolve(input_net))

    # CONE AS LOGIC
    # Each cone cell becomes its Liberty function, so that the mapping starts from logic alone.
    wires = {}

    def wire(net):
        return wires.setdefault(net, f'n{len(wires)}')

    def literal(net):
        kind = new.cut_kind(net)
        return kind[1] if kind and kind[0] == 'const' else wire(new.resolve(net))

    lines = []
    inputs = []
    cut_lines = []
    for net, (kind, where) in sorted(cuts.items()):
        if kind == 'const':
            continue
        if kind == 'undriven':
            raise SystemExit(f'cone net {net} has no driver')
        inputs.append(wire(net))
        cut_lines.append(f'cut {wire(net)} {kind} {where}')
    for name in sorted(set(gates)):
        master, pins = new.instances[name]
        names = {p: literal(n) for p, n in pins.items()}
        for pin in outputs[master]:
            if pin not in pins:
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f'no function for {master}/{pin}')
            lines.append(f'  assign {names[pin]} = {liberty_to_verilog(function, names)};')
    outputs_v = []
    for (name, pin), net, reason in drives:
        port = f'd{len(outputs_v)}'
        outputs_v.append(port)
        lines.append(f'  assign {port} = {"~" if reason == "inverted" else ""}{literal(net)};')
        if reason == 'new':
            qn = new.resolve(new.instances[name][1].get('QN', ''))
            cut_lines.append(f'register {port} new {name} {new.instances[name][0]} '
                             f'{wire(qn) if qn in wires else "-"}')
        else:
            cut_lines.append(f'drive {port} {name} {pin}')

    with open(args.cone, 'w') as cone:
        cone.write('module eco_cone (' + ', '.join(inputs + outputs_v) + ');\n')
        for port in inputs:
            cone.write(f'  input {port};\n')
        for port in outputs_v:
            cone.write(f'  output {port};\n')
        internal = sorted(set(wires.values()) - set(inputs))
        for net in internal:
            cone.write(f'  wire {net};\n')
        cone.write('\n'.join(lines) + '\nendmodule\n')
    cut_lines += [f'tie {old} {moved}' for old, moved in moves]
    with open(args.cuts, 'w') as listing:
        listing.write('\n'.join(cut_lines) + '\n')

    print(f'changed registers {len(changed)} ({sum(1 for _, r in changed if r == "new")} new), '
          f'pins driven anew {len(drives)}, cone cells {len(set(gates))}, cut points {len(cuts)}, tie moves {len(moves)}')
    for name, reason in changed:
        print(f'  {reason:7s} {name}')


if __name__ == '__main__':
    main()
