import argparse
import copy
import fnmatch
import random
import subprocess
import sys

sys.setrecursionlimit(100000)
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
WIDTH = 256
MASK = (1 << WIDTH) - 1
TIE = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}


def read_liberty(paths):
    # output pins of every cell, and the function of each output of a combinational cell
    outputs = {}
    functions = {}
    cell = None
    pin = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                pin = match.group(2)
                continue
            if cell is None or pin is None:
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match:
                functions[(cell, pin)] = python_function(match.group(1))
                SMT_FUNCTIONS[(cell, pin)] = smt_function(match.group(1))
    return outputs, functions


def python_function(text):
    # liberty's ! * + ^ on words of simulation bits, with not as an xor against all ones
    tokens = re.findall(r"[A-Za-z_]\w*|[01!*+^()]", text.replace("&", "*").replace("|", "+"))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def binary(operator, python, lower):
        terms = [lower()]
        while peek() == operator:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else "(" + python.join(terms) + ")"

    def unary():
        token = take()
        if token == "!":
            return "(mask ^ %s)" % unary()
        if token == "(":
            inner = either()
            take()
            return inner
        return {"1": "mask", "0": "0"}.get(token, token)

    def both():
        return binary("*", " & ", unary)

    def exclusive():
        return binary("^", " ^ ", both)

    def either():
        return binary("+", " | ", exclusive)

    expression = either()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, eval("lambda mask, %s: %s" % (", ".join(names), expression))


SMT_FUNCTIONS = {}


def smt_function(text):
    # the same function as an SMT-LIB term over named Booleans, with {name} fields for the inputs
    tokens = re.findall(r"[A-Za-z_]\w*|[01!*+^()]", text.replace("&", "*").replace("|", "+"))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def binary(operator, smt, lower):
        terms = [lower()]
        while peek() == operator:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else "(%s %s)" % (smt, " ".join(terms))

    def unary():
        token = take()
        if token == "!":
            return "(not %s)" % unary()
        if token == "(":
            inner = either()
            take()
            return inner
        return {"1": "true", "0": "false"}.get(token, "{%s}" % token)

    def both():
        return binary("*", "and", unary)

    def exclusive():
        return binary("^", "xor", both)

    def either():
        return binary("+", "or", exclusive)

    return either()


class Prover:
    """Equivalence of small cones by z3, with registers, ports and memory outputs as free inputs."""

    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.defined = set()
        self.queries = 0
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, netlist, prefix, net, overrides=None, changed=None):
        # the term of a net; gates with overridden pins, and the gates after them, get names of their own
        net = netlist.resolve(net)
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return "true" if leaf[1] == "1" else "false"
            name = "|l:%s|" % ":".join(leaf).replace("|", "/")
            if name not in self.defined:
                self.defined.add(name)
                self.send("(declare-const %s Bool)" % name)
            return name
        if changed is not None and net in changed:
            return "|t:%s|" % net
        name = "|%s:%s|" % (prefix, net)
        if name not in self.defined:
            gate = netlist.driver[net][1]
            master, connections = netlist.cells[gate]
            pin = netlist.driver[net][2]
            terms = {}
            for input_pin, input_net in netlist.inputs(gate):
                terms[input_pin] = self.symbol(netlist, prefix, input_net)
            self.send("(define-fun %s () Bool %s)" % (name, SMT_FUNCTIONS[(master, pin)].format(**terms)))
            self.defined.add(name)
        return name

    def equal(self, left, right, model=None):
        # whether the two terms are equal for all inputs; else the inputs of one difference go into model
        self.queries += 1
        self.send("(push 1)")
        self.send("(assert (not (= %s %s)))" % (left, right))
        self.send("(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit("cones: z3 answered %r" % answer)
        if answer == "sat" and model is not None:
            self.send("(get-model)")
            self.process.stdin.flush()
            text = ""
            depth = 0
            while True:
                line = self.process.stdout.readline()
                if not line:
                    raise SystemExit("cones: z3 stopped while giving a model")
                text += line
                depth += line.count("(") - line.count(")")
                if depth <= 0 and text.strip():
                    break
            for name, value in re.findall(r"\(define-fun \|l:([^|]*)\| \(\) Bool\s+(true|false)\)", text):
                model[tuple(name.split(":"))] = value == "true"
        self.send("(pop 1)")
        return answer == "unsat"

    def patched_equal(self, old, order, overrides, terms_of_choice, old_net, right, model=None):
        # whether the old cone, with some gate pins on other signals, equals the term on the right
        definitions = []
        changed = set()
        for gate in order:
            master, connections = old.cells[gate]
            inputs = dict(old.inputs(gate))
            touched = any((gate, pin) in overrides for pin in inputs)
            if not touched and not any(old.resolve(net) in changed for net in inputs.values()):
                continue
            terms = {}
            for pin, net in inputs.items():
                if (gate, pin) in overrides:
                    terms[pin] = terms_of_choice(overrides[(gate, pin)])
                elif old.resolve(net) in changed:
                    terms[pin] = "|t:%s|" % old.resolve(net)
                else:
                    terms[pin] = self.symbol(old, "o", net)
            for pin, net in connections.items():
                if old.is_output(master, pin):
                    net = old.resolve(net)
                    changed.add(net)
                    definitions.append("(define-fun |t:%s| () Bool %s)" % (
                        net, SMT_FUNCTIONS[(master, pin)].format(**terms)))
        old_net = old.resolve(old_net)
        left = "|t:%s|" % old_net if old_net in changed else self.symbol(old, "o", old_net)
        self.send("(push 1)")
        for definition in definitions:
            self.send(definition)
        answer = self.equal(left, right, model)
        self.send("(pop 1)")
        return answer

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def tokens_of(expression):
    # a connection is a net, a bit of a port, a constant or a concatenation of those, most significant first
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
        return [name_of(part) for part in parts]
    return [name_of(expression)]


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    match = re.match(r"^\d+'[hbd]([0-9a-fA-F]+)$", token)
    if match:
        return "const:" + str(int(match.group(1), 16) & 1)
    return token


class Netlist:
    def __init__(self, path, outputs, functions):
        text = open(path).read()
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        self.outputs = outputs
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.ports = set()
        self.rename = {}
        widths = {}
        for statement in re.split(r";\s*\n", body):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", statement)
            if match:
                kind, _, high, low, name = match.groups()
                name = name_of(name)
                bits = [name] if high is None else ["%s[%d]" % (name, i) for i in range(int(high), int(low) - 1, -1)]
                widths[name] = bits
                if kind == "input":
                    for bit in bits:
                        self.driver[bit] = ("port", bit)
                elif kind == "output":
                    self.ports.update(bits)
                continue
            match = re.match(r"^assign (\\\S+|\S+) = (.+)$", statement)
            if match:
                left = name_of(match.group(1))
                left_bits = widths.get(left, [left]) if "[" not in match.group(1) else [left]
                for target, source in zip(left_bits, tokens_of(match.group(2))):
                    self.alias[target] = source
                continue
            match = re.match(r"^(\S+) (\\\S+|\S+) \((.*)\)$", statement)
            if not match:
                raise SystemExit("cones: cannot read statement in %s: %s" % (path, statement[:120]))
            master, name, pins = match.group(1), name_of(match.group(2)), match.group(3)
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", pins):
                bits = tokens_of(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = bit
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = ("cell", name, pin)

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ())

    def inputs(self, name):
        master, connections = self.cells[name]
        return [(pin, self.resolve(net)) for pin, net in sorted(connections.items()) if not self.is_output(master, pin)]

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_macro(self, name):
        return not re.search(r"_ASAP7_75t_[A-Z]+$", self.cells[name][0])

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_register(name)}

    def leaf(self, net):
        # a cone's leaf as both netlists and the database name it; None for a combinational gate
        net = self.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        _, name, pin = driver
        master = self.cells[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if self.is_register(name):
            base = register_name(name)
            return ("reg", self.rename.get(base, base), pin)
        if self.is_macro(name):
            return ("macro", name, pin)
        return None

    def simulate(self, nets, stimulus):
        # bit-parallel values of the nets' cones, with each leaf's word taken from the stimulus
        values = {}
        for start in nets:
            stack = [self.resolve(start)]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    values[net] = stimulus(leaf)
                    stack.pop()
                    continue
                _, name, pin = self.driver[net]
                inputs = self.inputs(name)
                missing = [n for _, n in inputs if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                names, function = self.functions[(self.cells[name][0], pin)]
                pins = dict(inputs)
                values[net] = function(MASK, *(values[pins[n]] for n in names))
                stack.pop()
        return values


def register_name(name):
    return name.split("$")[0]


def family(master):
    match = re.match(r"^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def endpoints(netlist):
    # register data pins, macro inputs and output ports, by register, instance or port name
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if netlist.is_register(name):
            if "D" in connections:
                points[(register_name(name), "D")] = connections["D"]
        elif netlist.is_macro(name):
            for pin, net in netlist.inputs(name):
                points[(name, pin)] = net
    for port in netlist.ports:
        points[(port, "port")] = port
    return points


class Stimulus:
    # Random words for every leaf, alike in both netlists. In each round the bits of one register
    # bus share a bias towards 0 or 1, so that all-ones and all-zeros conditions such as a counter's
    # carry into its top bits occur often, together with any value of the other buses.
    def __init__(self, rounds, first=0):
        self.rounds = rounds
        self.first = first
        self.round = 0
        self.words = {}

    def __call__(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        key = (self.round, leaf)
        if key not in self.words:
            bus = re.sub(r"\[\d+\]", "", repr(leaf))
            bias = random.Random(repr((self.round, bus)))
            depth = bias.choice((0, 1, 3, 5, 6))
            ones = bias.random() < 0.5
            generator = random.Random(repr(key))
            word = generator.getrandbits(WIDTH)
            for _ in range(depth):
                if ones:
                    word |= generator.getrandbits(WIDTH)
                else:
                    word &= generator.getrandbits(WIDTH)
            self.words[key] = word
        return self.words[key]

    def values(self, netlist, points):
        nets = [netlist.resolve(net) for net in points.values()]
        result = {point: [] for point in points}
        for self.round in range(self.first, self.first + self.rounds):
            values = netlist.simulate(nets, self)
            for point, net in points.items():
                result[point].append(values[netlist.resolve(net)])
        return {point: tuple(words) for point, words in result.items()}


def cone_gates(netlist, net, order, seen):
    # gates of a cone, each after the gates that drive its inputs
    stack = [(netlist.resolve(net), False)]
    while stack:
        top, expanded = stack.pop()
        if netlist.leaf(top) is not None:
            continue
        name = netlist.driver[top][1]
        if expanded:
            if name not in seen:
                seen.add(name)
                order.append(name)
            continue
        if name in seen:
            continue
        stack.append((top, True))
        for _, input_net in netlist.inputs(name):
            stack.append((input_net, False))


def all_values(netlist, stimulus, rounds):
    # every driven net's words, round by round
    nets = sorted(netlist.driver)
    result = {net: [] for net in nets}
    for stimulus.round in rounds:
        values = netlist.simulate(nets, stimulus)
        for net in nets:
            result[net].append(values[net])
    return {net: tuple(words) for net, words in result.items()}


def popcount(word):
    return bin(word).count("1")


class Patch:
    """The release database's netlist patched towards the new netlist.

    A changed register is mended in the cheapest of three ways, counted in new gates: its data input
    moves to a release net that already carries the new function; or pins of gates that serve only
    that register move to signals of the new netlist, so that the release's gates compute the new
    function (a rewire, as an ECO by hand would do it); or the new netlist's cone is copied in. A
    signal of the new netlist is made of release nets wherever one carries its function, or its
    complement through one inverter; only the rest of its cone is copied.
    """

    def __init__(self, old, new, old_values, new_values):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.by_value = {}
        self.by_complement = {}
        ones = tuple(MASK for _ in next(iter(old_values.values())))
        zeros = tuple(0 for _ in ones)
        for net in sorted(old_values, key=lambda net: (self.is_buffered(net), net)):
            value = old_values[net]
            if value in (ones, zeros) or old.leaf(net) is not None and old.leaf(net)[0] == "const":
                continue
            self.by_value.setdefault(value, []).append(net)
        self.loads = {}
        for name, (master, connections) in old.cells.items():
            for pin, net in connections.items():
                if not old.is_output(master, pin):
                    self.loads.setdefault(old.resolve(net), []).append((name, pin))
        self.realized = {}
        self.lines = []
        self.inverters = 0
        self.new_registers = set()
        self.rewires = {}
        self.endpoints = {}
        self.private_memo = {}
        self.twins = {}
        self.unproven = 0
        self.notes = {}
        self.verbose = False
        self.copied = []
        self.found = []
        self.prover = Prover()

    def new_term(self, net, complement=False):
        term = self.prover.symbol(self.new, "n", net)
        return "(not %s)" % term if complement else term

    def twin(self, net, complement=False):
        # a release net proven to carry the new netlist's signal (or its complement)
        net = self.new.resolve(net)
        key = (net, complement)
        if key not in self.twins:
            value = self.new_values[net]
            if complement:
                value = tuple(MASK ^ word for word in value)
            found = None
            for old_net in self.by_value.get(value, [])[:4]:
                if self.prover.equal(self.prover.symbol(self.old, "o", old_net), self.new_term(net, complement)):
                    found = old_net
                    break
            self.twins[key] = found
        return self.twins[key]

    def is_buffered(self, net):
        driver = self.old.driver.get(net)
        if driver is None or driver[0] != "cell":
            return 0
        return int(family(self.old.cells[driver[1]][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"))

    # what a signal of the new netlist costs in new gates, given what is already made
    def cost(self, net, complement=False, seen=None):
        net = self.new.resolve(net)
        if (net, complement) in self.realized or self.twin(net, complement):
            return 0
        if self.twin(net, not complement):
            return 1
        if complement:
            return 1 + self.cost(net, False, seen)
        leaf = self.new.leaf(net)
        if leaf is not None:
            if leaf[0] == "reg" and leaf[1] in self.new_registers:
                return 0
            raise SystemExit("cones: leaf %s of the new netlist has no net in the release" % (leaf,))
        seen = set() if seen is None else seen
        name = self.new.driver[net][1]
        if name in seen:
            return 0
        seen.add(name)
        return 1 + sum(self.cost(input_net, False, seen) for _, input_net in self.new.inputs(name))

    # a signal of the new netlist as the database names it, with the gates that make it
    def realize(self, net, complement=False):
        net = self.new.resolve(net)
        key = (net, complement)
        if key in self.realized:
            return self.realized[key]
        if self.twin(net, complement):
            signal = "old:" + self.twin(net, complement)
        elif self.twin(net, not complement) or complement:
            if self.twin(net, not complement):
                source = "old:" + self.twin(net, not complement)
            else:
                source = self.realize(net)
            self.inverters += 1
            name = "eco_inverter_%d" % self.inverters
            self.lines.append("gate %s INVx1_ASAP7_75t_R INV A=%s Y=net:%s" % (name, source, name))
            signal = "net:" + name
        else:
            leaf = self.new.leaf(net)
            if leaf is not None:
                if leaf[0] != "reg" or leaf[1] not in self.new_registers:
                    raise SystemExit("cones: leaf %s of the new netlist has no net in the release" % (leaf,))
                signal = ":".join(leaf)
            else:
                name = self.new.driver[net][1]
                master, connections = self.new.cells[name]
                pins = []
                for pin, other in sorted(connections.items()):
                    if self.new.is_output(master, pin):
                        pins.append("%s=net:%s" % (pin, self.new.resolve(other)))
                    else:
                        pins.append("%s=%s" % (pin, self.realize(other)))
                self.lines.append("gate %s %s %s %s" % (name, master, family(master), " ".join(pins)))
                signal = "net:" + net
        self.realized[key] = signal
        return signal

    def private(self, gate, register):
        # whether every load reached from the gate through logic is the register's data input
        if gate in self.private_memo:
            return self.private_memo[gate] == register
        reached = set()
        stack = [gate]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            master, connections = self.old.cells[name]
            for pin, net in connections.items():
                if not self.old.is_output(master, pin):
                    continue
                net = self.old.resolve(net)
                if net in self.old.ports:
                    reached.add(("port", net))
                for load, load_pin in self.loads.get(net, ()):
                    if self.old.is_register(load) or self.old.is_macro(load):
                        reached.add((register_name(load), load_pin))
                    else:
                        stack.append(load)
        owner = register if reached == {(register, "D")} else None
        self.private_memo[gate] = owner
        return owner == register

    def evaluate(self, order, values, overrides):
        # the gates in order again, with some gate pins on other words
        values = dict(values)
        for name in order:
            master, connections = self.old.cells[name]
            pins = {}
            for pin, net in connections.items():
                if self.old.is_output(master, pin):
                    continue
                if (name, pin) in overrides:
                    pins[pin] = overrides[(name, pin)]
                else:
                    pins[pin] = values[self.old.resolve(net)]
            for pin, net in connections.items():
                if self.old.is_output(master, pin):
                    names, function = self.old.functions[(master, pin)]
                    values[self.old.resolve(net)] = function(MASK, *(pins[n] for n in names))
        return values

    def forward(self, start, order):
        # the start gate and the gates of the cone that it feeds, in order
        reached = [start]
        outputs = set()
        master, connections = self.old.cells[start]
        for pin, net in connections.items():
            if self.old.is_output(master, pin):
                outputs.add(self.old.resolve(net))
        for name in order[order.index(start) + 1:]:
            master, connections = self.old.cells[name]
            if any(self.old.resolve(net) in outputs for pin, net in connections.items()
                   if not self.old.is_output(master, pin)):
                reached.append(name)
                for pin, net in connections.items():
                    if self.old.is_output(master, pin):
                        outputs.add(self.old.resolve(net))
        return reached

    def word(self, netlist, net, round_index):
        # a net's word in a round of random patterns, or in a pattern that a failed proof gave
        net = netlist.resolve(net)
        values = self.old_values if netlist is self.old else self.new_values
        if round_index < len(next(iter(values.values()))):
            return values[net][round_index]
        found = self.found[round_index - len(next(iter(values.values())))]
        store = found[0 if netlist is self.old else 1]
        if net not in store:
            leaves = found[2]
            store.update(netlist.simulate([net], lambda leaf: (
                (MASK if leaf[1] == "1" else 0) if leaf[0] == "const" else MASK if leaves.get(leaf) else 0)))
        return store[net]

    def rectify(self, register, old_net, new_net, budget, depth=3, candidate_depth=4, steps=3, attempts=8):
        # pins of the register's own gates moved to signals of the new netlist, chosen greedily by how
        # many patterns they mend; None when no such rewiring gives the new function
        old_net = self.old.resolve(old_net)
        new_net = self.new.resolve(new_net)
        order = []
        cone_gates(self.old, old_net, order, set())
        near = {}
        frontier = [(old_net, 1)]
        while frontier:
            net, level = frontier.pop()
            if self.old.leaf(net) is not None:
                continue
            name = self.old.driver[net][1]
            step = 0 if family(self.old.cells[name][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4") else 1
            if name in near and near[name] <= level or level > depth:
                continue
            near[name] = level
            for _, other in self.old.inputs(name):
                frontier.append((self.old.resolve(other), level + step))
        gates = [name for name in order if name in near and self.private(name, register)]
        if not gates:
            return None
        candidates = []
        frontier = [(new_net, 0)]
        seen = set()
        while frontier:
            net, level = frontier.pop()
            if net in seen or level > candidate_depth:
                continue
            seen.add(net)
            candidates.append(net)
            if self.new.leaf(net) is None:
                for _, other in self.new.inputs(self.new.driver[net][1]):
                    frontier.append((self.new.resolve(other), level + 1))
        every_choice = [(net, complement) for net in candidates for complement in (False, True) if net != new_net]
        nets = self.cone_nets(order)
        forwards = {name: self.forward(name, order) for name in gates}
        cost_memo = {}

        def cost_of(choice):
            if choice not in cost_memo:
                cost_memo[choice] = self.cost(choice[0], choice[1])
            return cost_memo[choice]

        def choice_word(choice, r):
            word = self.word(self.new, choice[0], r)
            return MASK ^ word if choice[1] else word

        choices = []

        def greedy(judged):
            # up to a few pin moves, each the one that mends the most judged patterns
            chosen = {}
            words = {r: {c: choice_word(c, r) for c in choices} for r in judged}
            targets = {r: self.word(self.new, new_net, r) for r in judged}
            starts = {r: {net: self.word(self.old, net, r) for net in nets} for r in judged}
            while True:
                fixed = {r: {key: words[r][c] for key, c in chosen.items()} for r in judged}
                bases = {r: self.evaluate(order, starts[r], fixed[r]) for r in judged}
                current = sum(popcount(bases[r][old_net] ^ targets[r]) for r in judged)
                if current == 0:
                    return chosen
                if len(chosen) >= steps:
                    return None
                best = None
                for name in gates:
                    master, connections = self.old.cells[name]
                    for pin in sorted(connections):
                        if self.old.is_output(master, pin) or (name, pin) in chosen:
                            continue
                        for choice in choices:
                            miss = 0
                            for r in judged:
                                trial = dict(fixed[r])
                                trial[(name, pin)] = words[r][choice]
                                word = self.evaluate(forwards[name], bases[r], trial)[old_net]
                                miss += popcount(word ^ targets[r])
                                if best is not None and miss > best[0][0]:
                                    break
                            if best is not None and miss > best[0][0]:
                                continue
                            key = (miss, cost_of(choice), near[name])
                            if best is None or key < best[0]:
                                best = (key, (name, pin), choice)
                if best is None or best[0][0] >= current:
                    return None
                chosen[best[1]] = best[2]

        # Choices are judged on a few rounds of patterns, starting with one. A rewiring that mends those
        # is tried on every round and then proven; the first round that it fails, or the pattern of a
        # failed proof, joins the judged ones and the search starts again.
        # Signals that cost no new gate are tried first, then dearer ones, up to the copy's cost.
        judged = [0]
        rounds = len(next(iter(self.old_values.values())))
        for tier in sorted(set([0, 1, 2, 4, budget])):
            if tier > budget:
                continue
            choices[:] = [c for c in every_choice if cost_of(c) <= tier]
            if self.verbose:
                print("  rectify %s: tier %d of budget %d, %d choices, gates %s" % (register, tier, budget,
                      len(choices), " ".join("%s:%s" % (g, self.old.cells[g][0].split("_")[0]) for g in gates)))
            chosen = self.prove_rewiring(register, old_net, new_net, order, nets, judged, rounds, attempts,
                                         greedy, choice_word)
            if chosen is not None:
                return chosen
        return None

    def prove_rewiring(self, register, old_net, new_net, order, nets, judged, rounds, attempts, greedy, choice_word):
        for _ in range(attempts):
            chosen = greedy(judged)
            if self.verbose:
                print("    judged %s: %s" % (judged, chosen))
            if chosen is None:
                return None
            failed = None
            for r in range(rounds):
                if r in judged:
                    continue
                values = self.evaluate(order, {net: self.word(self.old, net, r) for net in nets},
                                       {key: choice_word(c, r) for key, c in chosen.items()})
                if values[old_net] != self.word(self.new, new_net, r):
                    failed = r
                    break
            if failed is not None:
                judged.append(failed)
                continue
            model = {}
            if self.prover.patched_equal(self.old, order, chosen, lambda c: self.new_term(c[0], c[1]),
                                         old_net, self.new_term(new_net), model):
                if self.verbose:
                    print("  rectify %s: %s" % (register, " ".join("%s.%s<-%s%s" % (key[0], key[1],
                          "~" if c[1] else "", c[0]) for key, c in chosen.items())))
                return chosen
            self.unproven += 1
            self.found.append(({}, {}, model))
            judged.append(rounds + len(self.found) - 1)
        if self.verbose:
            print("  rectify %s: no proof after %d attempts" % (register, attempts))
        return None

    def cone_nets(self, order):
        nets = set()
        for name in order:
            for _, net in self.old.cells[name][1].items():
                nets.add(self.old.resolve(net))
        return nets



def signal(netlist, net):
    net = netlist.resolve(net)
    leaf = netlist.leaf(net)
    if leaf is None:
        return "net:" + net
    return ":".join(leaf)


def patched_netlist(old, patch, new, eco_registers):
    # the release netlist with the patch applied, for the check against the new netlist
    patched = copy.copy(old)
    patched.cells = dict(old.cells)
    patched.driver = dict(old.driver)

    def net_of(signal):
        kind, _, rest = signal.partition(":")
        if kind == "old":
            return rest
        if kind == "net":
            return "eco#" + rest
        if kind == "reg":
            return "eco#reg#" + rest.split(":")[0]
        raise SystemExit("cones: cannot map signal %s" % signal)

    for line in patch.lines:
        fields = line.split()
        name, master = "eco#gate#" + fields[1], fields[2]
        connections = {}
        for pair in fields[4:]:
            pin, signal = pair.split("=", 1)
            connections[pin] = net_of(signal)
            if old.is_output(master, pin):
                patched.driver[connections[pin]] = ("cell", name, pin)
        patched.cells[name] = (master, connections)
    for name in patch.new_registers:
        master, connections = new.cells[eco_registers[name]]
        cell = name + "$eco"
        patched.cells[cell] = (master, {"QN": "eco#reg#" + name, "D": net_of(patch.endpoints[name]),
                                        "CLK": connections["CLK"]})
        patched.driver["eco#reg#" + name] = ("cell", cell, "QN")
    registers = old.registers()
    for name, signal in patch.endpoints.items():
        if name in patch.new_registers:
            continue
        master, connections = patched.cells[registers[name]]
        patched.cells[registers[name]] = (master, dict(connections, D=net_of(signal)))
    for (gate, pin), signal in patch.rewires.items():
        master, connections = patched.cells[gate]
        patched.cells[gate] = (master, dict(connections, **{pin: net_of(signal)}))
    return patched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the release database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched rtl")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--only", help="debug: mend only the registers that match this pattern")
    parser.add_argument("--skip-ports", default="scan_out*",
                        help="output ports that the release's layout drives and synthesis ties off")
    parser.add_argument("--check-rounds", type=int, default=32)
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty.split())
    release = Netlist(args.release, outputs, functions)
    eco = Netlist(args.eco, outputs, functions)
    stimulus = Stimulus(args.rounds)

    # Registers pair by name, and the rest by the function of their data inputs, since synthesis may
    # keep another one of two equal registers, or number an unnamed one differently. Each pass renames
    # the new netlist's paired registers, so that registers fed by them can pair in the next.
    release_registers = release.registers()
    eco_registers = eco.registers()
    release_left = set(release_registers) - set(eco_registers)
    eco_left = set(eco_registers) - set(release_registers)
    release_points = endpoints(release)
    release_values = stimulus.values(release, release_points)
    while release_left and eco_left:
        by_value = {}
        for name in release_left:
            by_value.setdefault(release_values[(name, "D")], []).append(name)
        eco_values = stimulus.values(eco, {(name, "D"): eco.cells[eco_registers[name]][1]["D"] for name in eco_left})
        paired = 0
        for name in sorted(eco_left):
            twins = by_value.get(eco_values[(name, "D")], [])
            if len(twins) == 1:
                eco.rename[name] = twins[0]
                release_left.discard(twins[0])
                eco_left.discard(name)
                by_value.pop(eco_values[(name, "D")])
                print("cones: register %s of the new netlist is %s of the release" % (name, eco.rename[name]))
                paired += 1
        if paired == 0:
            break

    # a register that feeds its own data input pairs only on trial: renamed to each candidate in turn
    if len(release_left) * len(eco_left) <= 100:
        for name in sorted(eco_left):
            clock = eco.leaf(eco.cells[eco_registers[name]][1]["CLK"])
            for twin in sorted(release_left):
                eco.rename[name] = twin
                point = {(name, "D"): eco.cells[eco_registers[name]][1]["D"]}
                if stimulus.values(eco, point)[(name, "D")] == release_values[(twin, "D")]:
                    release_left.discard(twin)
                    eco_left.discard(name)
                    print("cones: register %s of the new netlist is %s of the release, by trial" % (name, twin))
                    break
                del eco.rename[name]
    for name in sorted(release_left):
        print("cones: register %s of the release has no twin in the new netlist" % name)

    # an endpoint has changed when its value differs in some round
    eco_points = {}
    for (name, pin), net in endpoints(eco).items():
        if pin == "port" and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip_ports.split()):
            continue
        eco_points[(eco.rename.get(name, name), pin)] = net
    eco_values = stimulus.values(eco, eco_points)
    changed = []
    for point, net in sorted(eco_points.items()):
        if point not in release_values or eco_values[point] != release_values[point]:
            changed.append((point, net))
    for (name, pin), net in changed:
        if pin != "D":
            print("cones: changed %s %s" % (name, pin))
    ports = [name for (name, pin), _ in changed if pin != "D"]
    if ports:
        raise SystemExit("cones: outputs or memory inputs changed, which this script does not patch: " +
                         " ".join(name for name in ports[:20]))

    print("cones: %d endpoints changed; values of every net in both netlists, %d rounds of %d patterns" % (
        len(changed), args.rounds, WIDTH))
    patch = Patch(release, eco, all_values(release, stimulus, range(args.rounds)),
                  all_values(eco, stimulus, range(args.rounds)))
    # the final check below uses other patterns than those that chose the patch
    patch.new_registers = set(eco_left)
    ways = {"direct": 0, "rewire": 0, "copy": 0}
    if args.only:
        patch.verbose = True
        changed = [item for item in changed if item[0][0] in patch.new_registers or re.search(args.only, item[0][0])]
    # Two passes: the first takes only rewirings whose signals cost at most one new gate, so that a
    # signal shared by many registers (a count's step for all drives, say) is made once in the second
    # pass, and the registers after it find it made.
    deferred = []
    for (name, pin), net in changed:
        if name in patch.new_registers:
            patch.endpoints[name] = patch.realize(net)
            ways["copy"] += 1
            continue
        if patch.twin(net):
            patch.endpoints[name] = "old:" + patch.twin(net)
            ways["direct"] += 1
            continue
        deferred.append((name, net))
    for cheap in (True, False):
        left = []
        for name, net in deferred:
            old_net = release.cells[release_registers[name]][1]["D"]
            copy_cost = patch.cost(net)
            chosen = patch.rectify(name, old_net, net, min(copy_cost, 1) if cheap else copy_cost)
            rewire_cost = None
            if chosen is not None:
                seen = set()
                rewire_cost = 0
                for choice in chosen.values():
                    if (choice[0], choice[1]) not in seen:
                        seen.add((choice[0], choice[1]))
                        rewire_cost += patch.cost(choice[0], choice[1])
            if chosen is not None and rewire_cost <= copy_cost:
                for key, choice in chosen.items():
                    patch.rewires[key] = patch.realize(choice[0], choice[1])
                ways["rewire"] += 1
            elif cheap:
                left.append((name, net))
            else:
                patch.endpoints[name] = patch.realize(net)
                ways["copy"] += 1
                if len(patch.copied) < 12:
                    patch.copied.append(name)
        deferred = left

    print("cones: %d proofs by z3; %d rewirings that passed simulation failed their proof" % (
        patch.prover.queries, patch.unproven))
    patch.prover.close()

    # the patched release against the new netlist at every endpoint, on patterns not used above
    check = Stimulus(args.check_rounds, first=1000)
    patched = patched_netlist(release, patch, eco, eco_registers)
    patched_points = endpoints(patched)
    patched_values = check.values(patched, patched_points)
    new_values = check.values(eco, eco_points)
    wrong = [point for point in eco_points if patched_values.get(point) != new_values[point]]
    if wrong:
        # which signals taken from the release carry another function on these patterns
        nets = {}
        for (net, complement), value in patch.realized.items():
            if value.startswith("old:"):
                nets[(net, complement)] = value[4:]
        old_check = {}
        new_check = {}
        for check.round in range(check.first, check.first + 4):
            ov = release.simulate(sorted(set(nets.values())), check)
            nv = eco.simulate(sorted(set(n for n, _ in nets)), check)
            for key, old_net in nets.items():
                word = nv[eco.resolve(key[0])]
                if key[1]:
                    word ^= MASK
                if word != ov[old_net]:
                    print("cones: alias %s%s -> %s" % ("~" if key[1] else "", key[0], old_net))
        for point in sorted(wrong)[:3]:
            name = point[0]
            print("cones: wrong", name, patch.endpoints.get(name))
            order = []
            cone_gates(release, release.cells[release_registers[name]][1]["D"], order, set())
            for gate in order:
                for pin in release.cells[gate][1]:
                    if (gate, pin) in patch.rewires:
                        print("   rewire", gate, release.cells[gate][0], pin, patch.rewires[(gate, pin)])
        raise SystemExit("cones: the patched release differs from the new netlist at %d endpoints: %s" % (
            len(wrong), " ".join("%s/%s" % point for point in sorted(wrong)[:20])))
    print("cones: patched release equals the new netlist at all %d endpoints over %d further patterns" % (
        len(eco_points), args.check_rounds * WIDTH))

    gates = [line for line in patch.lines]
    with open(args.out, "w") as out:
        for name in sorted(patch.new_registers):
            master, connections = eco.cells[eco_registers[name]]
            out.write("register %s %s %s %s\n" % (name, eco_registers[name], master, signal(eco, connections["CLK"])))
        for line in gates:
            out.write(line + "\n")
        for (gate, pin), value in sorted(patch.rewires.items()):
            out.write("rewire %s %s %s\n" % (gate, pin, value))
        for name, value in sorted(patch.endpoints.items()):
            out.write("endpoint %s D %s\n" % (name, value))

    families = {}
    for line in gates:
        key = line.split()[3]
        families[key] = families.get(key, 0) + 1
    print("cones: %d registers mended by a release net, %d by rewiring, %d by a copied cone" % (
        ways["direct"], ways["rewire"], ways["copy"]))
    print("cones: %d new registers (%s), %d new gates (%s), %d gate pins rewired, %d register inputs moved" % (
        len(patch.new_registers), " ".join(sorted(patch.new_registers)), len(gates),
        " ".join("%s %d" % item for item in sorted(families.items(), key=lambda item: -item[1])),
        len(patch.rewires), len(patch.endpoints)))
    print("cones: copied cones of %s" % " ".join(patch.copied))
    groups = {}
    for (name, pin), _ in changed:
        key = re.sub(r"\[\d+\]", "[*]", name)
        groups[key] = groups.get(key, 0) + 1
    for key, count in sorted(groups.items()):
        print("cones: %6d %s" % (count, key))


if __name__ == "__main__":
    main()
