import argparse
import random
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
    # Random words for every leaf, alike in both netlists. A leaf is biased towards 0 or 1 in most
    # rounds, so that all-ones and all-zeros conditions such as a counter's carry occur often.
    def __init__(self, rounds):
        self.rounds = rounds
        self.round = 0
        self.words = {}

    def __call__(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        key = (self.round, leaf)
        if key not in self.words:
            generator = random.Random(repr(key))
            depth = generator.choice((0, 1, 2, 3, 5))
            word = generator.getrandbits(WIDTH)
            for _ in range(depth):
                if generator.random() < 0.5:
                    word &= generator.getrandbits(WIDTH)
                else:
                    word |= generator.getrandbits(WIDTH)
            self.words[key] = word
        return self.words[key]

    def values(self, netlist, points):
        nets = [netlist.resolve(net) for net in points.values()]
        result = {point: [] for point in points}
        for self.round in range(self.rounds):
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


def signal(netlist, net):
    net = netlist.resolve(net)
    leaf = netlist.leaf(net)
    if leaf is None:
        return "net:" + net
    return ":".join(leaf)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=16)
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
                if release.leaf(release.cells[release_registers[twin]][1]["CLK"]) != clock:
                    continue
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
        eco_points[(eco.rename.get(name, name), pin)] = net
    eco_values = stimulus.values(eco, eco_points)
    changed = []
    for point, net in sorted(eco_points.items()):
        if point not in release_values or eco_values[point] != release_values[point]:
            changed.append((point, net))
    ports = [name for (name, pin), _ in changed if pin == "port"]
    if ports:
        raise SystemExit("cones: outputs changed, which this script does not patch: " + " ".join(ports[:20]))

    new_registers = sorted(eco_left)
    order = []
    seen = set()
    for _, net in changed:
        cone_gates(eco, net, order, seen)

    with open(args.out, "w") as out:
        for name in new_registers:
            master, connections = eco.cells[eco_registers[name]]
            out.write("register %s %s %s %s\n" % (name, eco_registers[name], master, signal(eco, connections["CLK"])))
        for name in order:
            master, connections = eco.cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                pins.append("%s=%s" % (pin, "net:" + eco.resolve(net) if eco.is_output(master, pin) else signal(eco, net)))
            out.write("gate %s %s %s %s\n" % (name, master, family(master), " ".join(pins)))
        for (name, pin), net in changed:
            out.write("endpoint %s %s %s\n" % (name, pin, signal(eco, net)))

    families = {}
    for name in order:
        key = family(eco.cells[name][0])
        families[key] = families.get(key, 0) + 1
    print("cones: %d endpoints changed, %d of them on new registers (%s)" % (
        len(changed), len(new_registers), " ".join(new_registers)))
    print("cones: %d gates in the changed cones: %s" % (
        len(order), " ".join("%s %d" % item for item in sorted(families.items(), key=lambda item: -item[1]))))
    groups = {}
    for (name, pin), _ in changed:
        key = re.sub(r"\[\d+\]", "[*]", name)
        groups[key] = groups.get(key, 0) + 1
    for key, count in sorted(groups.items()):
        print("cones: %6d %s" % (count, key))


if __name__ == "__main__":
    main()
