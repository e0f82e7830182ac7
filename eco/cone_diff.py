"""Gate-level change of a functional ECO, as a list that the ECO script applies.

Cones that differ between the release's synthesis and the new one are rebuilt in the routed
design, from the gates that it already has where their function matches, and from new gates.
"""
import argparse
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
REGISTER_BASES = {"DFFHQN", "DFFHQ", "SDFH", "SDFL", "DFFASRHQN", "DFFLQN", "DFFLQ", "ICG", "DHL", "DLL"}
BUFFER_BASES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def cell_base(master):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d+)", master)
    return match.group(1) if match else master


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, block_pins):
        self.ports = {}
        self.instances = {}
        self.block_pins = block_pins
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        self.tokens = [unescape(token) for token in TOKEN.findall(text)]
        self.position = 0
        self.parse()
        self.index()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SystemExit(f"cone_diff: expected {token!r}, found {found!r} at token {self.position}")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def parse_expression(self):
        # a net, a bit of a bus, or a concatenation, as a list of bit names, most significant first
        if self.peek() == "{":
            self.next()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.next() == "}":
                    return bits
        if self.peek() == ")":
            return []
        name = self.next()
        if re.match(r"^\d+'b[01]+$", name):
            return [f"1'b{bit}" for bit in name.split("'b")[1]]
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self):
        self.widths = {}
        self.expect("module")
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                width = self.parse_range()
                while True:
                    name = self.next()
                    if width:
                        self.widths[name] = width
                    if token in ("input", "output"):
                        bits = [name] if not width else [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
                        for bit in bits:
                            self.ports[bit] = token
                    if self.next() == ";":
                        break
                continue
            if token == "assign":
                raise SystemExit("cone_diff: assign statements are not handled")
            master, name = token, self.next()
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                self.expect(".")
                pin = self.next()
                self.expect("(")
                bits = self.parse_expression()
                self.expect(")")
                pins[pin] = bits
                if self.peek() == ",":
                    self.next()
            self.expect(")")
            self.expect(";")
            self.instances[name] = (master, pins)

    def direction(self, master, pin):
        if master in self.block_pins:
            return self.block_pins[master][pin]
        return "output" if pin in OUTPUT_PINS else "input"

    def is_boundary(self, master):
        return master in self.block_pins or cell_base(master) in REGISTER_BASES

    def index(self):
        # each bit of a net: its driver, and its loads
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                count = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if count == 1 else f"{pin}[{count - 1 - position}]"
                    if direction == "output":
                        self.driver[bit] = ("pin", name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append(("pin", name, pin_bit))

    def pin_net(self, name, pin_bit):
        master, pins = self.instances[name]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            return pins[pin_bit][0]
        pin, bit = match.group(1), int(match.group(2))
        bits = pins[pin]
        return bits[len(bits) - 1 - bit]

    def sinks(self):
        # register and partition inputs, and output ports, by name
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_boundary(master):
                continue
            for pin, bits in pins.items():
                if self.direction(master, pin) != "input":
                    continue
                count = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if count == 1 else f"{pin}[{count - 1 - position}]"
                    found[(name, pin_bit)] = bit
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


LEAF_LIMIT = 20


class Cones:
    """Structural and functional signatures of the nets of one synthesized netlist."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.signature = {}
        self.inverted = {}
        self.leaf_sets = {}
        self.function_signature = {}

    def leaves(self, net):
        # the named leaves of a cone, or None past the limit
        if net in self.leaf_sets:
            return self.leaf_sets[net]
        inputs = self.gate_inputs(net)
        if inputs is None:
            result = frozenset([self.leaf(net)])
        else:
            result = frozenset()
            for _, bit in inputs:
                child = self.leaves(bit)
                if child is None:
                    result = None
                    break
                result = result | child
            if result is not None and len(result) > LEAF_LIMIT:
                result = None
        self.leaf_sets[net] = result
        return result

    def evaluate(self, net, patterns, full, cache):
        if net in cache:
            return cache[net]
        inputs = self.gate_inputs(net)
        if inputs is None:
            value = patterns.get(self.leaf(net), 0)
        else:
            name, pin = self.netlist.driver[net][1], self.netlist.driver[net][2]
            master = self.netlist.instances[name][0]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise KeyError(master)
            values = {input_pin: self.evaluate(bit, patterns, full, cache) for input_pin, bit in inputs}
            values["FULL"] = full
            value = eval(python_expression(function), {"__builtins__": {}}, values) & full
        cache[net] = value
        return value

    def functional(self, net):
        # the truth table over the leaves that the cone depends on, or None where too wide
        if net in self.function_signature:
            return self.function_signature[net]
        result = None
        leaves = self.leaves(net)
        if leaves is not None:
            try:
                names = sorted(leaves)
                size = 1 << len(names)
                full = (1 << size) - 1
                patterns = {name: self.pattern(index, size) for index, name in enumerate(names)}
                table = self.evaluate(net, patterns, full, {})
                support = [name for name in names
                           if (table & patterns[name]) >> (1 << names.index(name)) != table & (full ^ patterns[name])]
                size = 1 << len(support)
                full = (1 << size) - 1
                patterns = {name: self.pattern(index, size) for index, name in enumerate(support)}
                table = self.evaluate(net, patterns, full, {})
                result = hashlib.sha1((repr(support) + hex(table)).encode()).hexdigest()
            except KeyError:
                result = None
        self.function_signature[net] = result
        return result

    @staticmethod
    def pattern(index, size):
        period = 1 << index
        value = ((1 << period) - 1) << period
        length = period * 2
        while length < size:
            value |= value << length
            length *= 2
        return value

    def of(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            if inputs is None:
                self.signature[current] = self.leaf(current)
                stack.pop()
                continue
            pending = [bit for _, bit in inputs if bit not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            base = cell_base(self.netlist.instances[self.netlist.driver[current][1]][0])
            self.signature[current] = self.gate_signature(base, [(pin, self.signature[bit]) for pin, bit in inputs])
            stack.pop()
        return self.signature[net]

    def gate_signature(self, base, inputs):
        # buffers and inverter pairs carry their input, so a changed buffer tree changes no cone;
        # drive strength and threshold voltage are left out, and swappable inputs are sorted
        if base in BUFFER_BASES:
            return inputs[0][1]
        if base == "INV" and inputs[0][1] in self.inverted:
            return self.inverted[inputs[0][1]]
        if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$", base) or base.startswith("MAJ"):
            text = base + "(" + ",".join(sorted(signature for _, signature in inputs)) + ")"
        elif re.match(r"^(AO|OA|AOI|OAI)\d+$", base):
            groups = {}
            for pin, signature in inputs:
                groups.setdefault(pin[0], []).append(signature)
            text = base + "(" + ";".join(sorted(",".join(sorted(group)) for group in groups.values())) + ")"
        else:
            text = base + "(" + ",".join(f"{pin}={signature}" for pin, signature in inputs) + ")"
        result = hashlib.sha1(text.encode()).hexdigest()
        if base == "INV":
            self.inverted[result] = inputs[0][1]
        return result

    def gate_inputs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        master, pins = self.netlist.instances[driver[1]]
        if self.netlist.is_boundary(master):
            return None
        return sorted((pin, bits[0]) for pin, bits in pins.items() if self.netlist.direction(master, pin) == "input")

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if net.startswith("1'b"):
            return "const:" + net
        if driver is None:
            return "undriven:" + net
        if driver[0] == "port":
            return "port:" + driver[1]
        return f"pin:{driver[1]}:{driver[2]}"


def block_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
    return pins


def cell_functions(lib_dir):
    # output functions of the kit's cells, from the slow corner's Liberty
    import glob
    import gzip
    functions = {}
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(function):
    # Liberty's function syntax, fully parenthesised for bit-parallel evaluation
    tokens = re.findall(r"\w+|[()!'*&+|^]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(FULL ^ {factor()})"
        elif token == "(":
            result = disjunction()
            take()
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(FULL ^ {result})"
        return result

    def conjunction():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return disjunction()


def verilog_cone(cones, net, leaf_index, prefix, lines, done):
    # the cone as assignments, for a proof by the open synthesis tool's SAT solver
    if net in done:
        return done[net]
    inputs = cones.gate_inputs(net)
    if inputs is None:
        name = f"leaf[{leaf_index[cones.leaf(net)]}]"
    else:
        driver = cones.netlist.driver[net]
        master = cones.netlist.instances[driver[1]][0]
        function = cones.functions[master][driver[2]]
        expression = python_expression(function)
        for pin, bit in inputs:
            expression = re.sub(rf"\b{pin}\b", verilog_cone(cones, bit, leaf_index, prefix, lines, done), expression)
        name = f"{prefix}_{len(done)}"
        lines.append(f"  wire {name} = {expression.replace('(FULL ^ ', '(~')};")
    done[net] = name
    return name


def proved_equal(old_cones, old_net, new_cones, new_net):
    import subprocess
    import tempfile
    leaves = sorted(wide_leaves(old_cones, old_net) | wide_leaves(new_cones, new_net))
    leaf_index = {name: index for index, name in enumerate(leaves)}
    lines = []
    old_out = verilog_cone(old_cones, old_net, leaf_index, "old", lines, {})
    new_out = verilog_cone(new_cones, new_net, leaf_index, "new", lines, {})
    text = (f"module miter(input [{len(leaves) - 1}:0] leaf, output same);\n" + "\n".join(lines) +
            f"\n  assign same = {old_out} == {new_out};\nendmodule\n")
    with tempfile.TemporaryDirectory() as folder:
        with open(f"{folder}/miter.v", "w") as miter:
            miter.write(text)
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {folder}/miter.v; prep -top miter; sat -prove same 1 -verify"],
                                capture_output=True, text=True)
    if result.returncode == 0:
        return True
    if "proof did fail" in result.stdout + result.stderr:
        return False
    raise SystemExit(f"cone_diff: the proof could not run: {result.stderr.strip()[-300:]}")


def wide_leaves(cones, net):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        inputs = cones.gate_inputs(current)
        if inputs is None:
            found.add(cones.leaf(current))
        else:
            stack.extend(bit for _, bit in inputs)
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    blocks = block_pins(arguments.lef)
    old = Netlist(arguments.release_synth, blocks)
    new = Netlist(arguments.new_synth, blocks)
    routed = Netlist(arguments.routed, blocks)
    functions = cell_functions(arguments.lib_dir)
    old_cones = Cones(old, functions)
    new_cones = Cones(new, functions)

    def same(old_net, new_net):
        if old_cones.of(old_net) == new_cones.of(new_net):
            return True
        signature = new_cones.functional(new_net)
        if signature is not None:
            return signature == old_cones.functional(old_net)
        return proved_equal(old_cones, old_net, new_cones, new_net)

    # sub-cones of the release, by signature, and the gate that drives each
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    release_net = {}
    release_function = {}
    for net in old.driver:
        release_net.setdefault(old_cones.of(net), net)
        signature = old_cones.functional(net)
        if signature is not None:
            release_function.setdefault(signature, net)

    # scan pins are joined by the chains of the layout, never by synthesis
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key in old_sinks and same(old_sinks[key], net):
            continue
        if re.match(r"^(scan_in|scan_out|SI|SE)\b", key[1]):
            raise SystemExit(f"cone_diff: scan pin {key[0]} {key[1]} changed in synthesis")
        changed.append(key)
    removed_registers = sorted({name for name, _ in old_sinks if name != "port" and name not in new.instances})
    new_registers = sorted({name for name, _ in changed if name != "port" and name not in old.instances})

    # where a sub-cone already exists in the routed design
    def routed_source(net):
        signature = new_cones.of(net)
        kind = signature.split(":")[0]
        if kind == "port":
            port = new.driver[net][1]
            return ("port", port)
        if kind == "pin":
            _, name, pin = signature.split(":")
            if name in new_registers:
                return ("new", name, pin)
            if name not in routed.instances:
                raise SystemExit(f"cone_diff: leaf {name} is not in the routed netlist")
            return ("pin", name, pin)
        if kind in ("const", "undriven"):
            raise SystemExit(f"cone_diff: cone leaf {signature} is not handled")
        old_net = release_net.get(signature)
        if old_net is None:
            old_net = release_function.get(new_cones.functional(net))
        if old_net is None:
            return None
        driver = old.driver[old_net]
        name = driver[1]
        if name in routed.instances and cell_base(routed.instances[name][0]) == cell_base(old.instances[name][0]):
            return ("pin", name, driver[2])
        return None

    gates = []
    copied = {}
    counter = [0]

    def copy(net):
        # the routed net that carries this bit of the new netlist, copying gates where needed
        if net in copied:
            return copied[net]
        source = routed_source(net)
        if source is not None:
            copied[net] = source
            return source
        driver = new.driver[net]
        master, pins = new.instances[driver[1]]
        counter[0] += 1
        gate = f"{arguments.prefix}_gate_{counter[0]}"
        output = ("net", f"{arguments.prefix}_net_{counter[0]}")
        copied[net] = output
        connections = []
        for pin, bits in sorted(pins.items()):
            if new.direction(master, pin) == "input":
                connections.append((pin, copy(bits[0])))
            else:
                connections.append((pin, output))
        gates.append((gate, master, connections))
        return output

    rewires = []
    for key in changed:
        name, pin = key
        net = new_sinks[key]
        if name != "port" and name in new_registers:
            continue
        if name == "port":
            print(f"cone_diff: output port {pin} changed", file=sys.stderr)
            continue
        if new.direction(new.instances[name][0], pin.split("[")[0]) != "input":
            continue
        rewires.append((name, pin, copy(net)))

    registers = []
    for name in new_registers:
        master, pins = new.instances[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            if pin == "CLK":
                continue
            if new.direction(master, pin) == "input":
                connections.append((pin, copy(bits[0])))
            else:
                connections.append((pin, ("net", f"{arguments.prefix}_q_{len(registers)}")))
        registers.append((name, master, connections))

    def reference(source):
        if source[0] == "new":
            for index, (name, _, connections) in enumerate(registers):
                if name == source[1]:
                    return "net " + tcl_word(dict(connections)[source[2]][1])
            raise SystemExit(f"cone_diff: new register {source[1]} has no output {source[2]}")
        if source[0] == "port":
            return "port " + tcl_word(source[1])
        if source[0] == "pin":
            return "pin " + tcl_word(source[1]) + " " + source[2]
        return "net " + tcl_word(source[1])

    with open(arguments.out, "w") as out:
        out.write("# generated by eco/cone_diff.py from the release's synthesis, the new synthesis and the routed netlist\n")
        for name, master, connections in registers:
            pins = " ".join(f"{pin} {{{reference(source)}}}" for pin, source in connections)
            out.write(f"register {tcl_word(name)} {master} {{{pins}}}\n")
        for gate, master, connections in gates:
            pins = " ".join(f"{pin} {{{reference(source)}}}" for pin, source in connections)
            out.write(f"gate {gate} {master} {{{pins}}}\n")
        for name, pin, source in rewires:
            out.write(f"rewire {tcl_word(name)} {pin} {{{reference(source)}}}\n")
        for name in removed_registers:
            out.write(f"removed {tcl_word(name)}\n")

    print(f"cone_diff: {len(changed)} sinks changed, {len(new_registers)} new registers, "
          f"{len(removed_registers)} removed, {len(gates)} gates copied, {len(rewires)} pins moved")
    for key in changed:
        print("changed", *key)


if __name__ == "__main__":
    sys.exit(main())
