import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


class Layout:
    def __init__(self, path):
        self.design = None
        self.masters = {}
        self.directions = {}
        self.supplies = set()
        self.pin_net = {}
        self.net_pins = {}
        self.net_ports = {}
        self.port_net = {}
        self.read(path)

    def read(self, path):
        section = None
        words = []
        routing = False
        with open(path) as file:
            for line in file:
                stripped = line.strip()
                if section is None:
                    fields = stripped.split()
                    if fields[:1] == ["DESIGN"]:
                        self.design = fields[1]
                    elif fields[:1] and fields[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = fields[0]
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                # a net's connections come ahead of its first '+', and its routing after
                if section != "NETS":
                    words.append(stripped)
                elif not routing:
                    head, plus, _ = stripped.partition("+")
                    words.append(head)
                    routing = bool(plus)
                if stripped.endswith(";"):
                    self.statement(section, " ".join(words).rstrip(";"))
                    words = []
                    routing = False

    def statement(self, section, text):
        fields = text.split()
        if not fields or fields[0] != "-":
            return
        if section == "COMPONENTS":
            self.masters[plain(fields[1])] = fields[2]
        elif section == "PINS":
            direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else "INPUT"
            self.directions[plain(fields[1])] = direction
            if "USE" in fields and fields[fields.index("USE") + 1] in ("POWER", "GROUND"):
                self.supplies.add(plain(fields[1]))
        else:
            net = fields[1]
            pins = []
            ports = []
            for inst, pin in CONNECTION.findall(text):
                if inst == "PIN":
                    ports.append(plain(pin))
                    self.port_net[plain(pin)] = net
                else:
                    pins.append((plain(inst), pin))
                    self.pin_net[(plain(inst), pin)] = net
            self.net_pins[net] = pins
            self.net_ports[net] = ports


class Tracer:
    def __init__(self, layout, blocks):
        self.layout = layout
        self.blocks = blocks

    def master(self, inst):
        return self.layout.masters.get(inst, "")

    # chain inputs that a net reaches directly or through repeaters
    def loads(self, net, inverted, seen):
        found = []
        for inst, pin in self.layout.net_pins.get(net, []):
            master = self.master(inst)
            match = SCAN_IN.match(pin)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, inverted))
            elif master in self.blocks and match:
                found.append(("block", (inst, int(match.group(1))), inverted))
            elif REPEATER.match(master) and pin == "A":
                output = self.layout.pin_net.get((inst, "Y"))
                if output is not None and output not in seen:
                    seen.add(output)
                    found += self.loads(output, inverted ^ bool(INVERTER.match(master)), seen)
        for port in self.layout.net_ports.get(net, []):
            if SCAN_OUT.match(port):
                found.append(("out", port, inverted))
        return found

    # the input port behind a clock pin, through repeaters and clock gates
    def clock_port(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            for port in self.layout.net_ports.get(net, []):
                if self.layout.directions.get(port) == "INPUT":
                    return port
            source = None
            for inst, pin in self.layout.net_pins.get(net, []):
                master = self.master(inst)
                if REPEATER.match(master) and pin == "Y":
                    source = (inst, "A")
                elif CLOCK_GATE.match(master) and pin == "GCLK":
                    source = (inst, "CLK")
            if source is None:
                return None
            net = self.layout.pin_net.get(source)
        return None

    def trace(self, index):
        port = f"scan_in[{index}]"
        net = self.layout.port_net.get(port)
        chain = {"index": index, "length": 0, "inverted": False, "clocks": [], "elements": [], "end": None}
        if net is None:
            return chain, f"chain {index}: {port} is not connected"
        inverted = False
        visited = set()
        while True:
            loads = self.loads(net, inverted, {net})
            if len(loads) != 1:
                where = "ends" if not loads else "branches"
                return chain, f"chain {index} {where} after {chain['length']} flops, at net {plain(net)}"
            kind, item, inverted = loads[0]
            if kind == "out":
                chain["end"] = item
                chain["inverted"] = inverted
                if item != f"scan_out[{index}]":
                    return chain, f"chain {index} ends on {item}"
                return chain, None
            if item in visited:
                return chain, f"chain {index} loops at {item}"
            visited.add(item)
            if kind == "flop":
                output = "QN" if (item, "QN") in self.layout.pin_net else "Q"
                inverted ^= output == "QN"
                clock = self.clock_port(self.layout.pin_net.get((item, "CLK")))
                chain["elements"].append(item)
                chain["length"] += 1
                net = self.layout.pin_net.get((item, output))
            else:
                inst, inner = item
                segment = self.blocks[self.master(inst)]["chains"][inner]
                inverted ^= segment["inverted"]
                clock = None
                for block_clock in segment["clocks"]:
                    clock = self.clock_port(self.layout.pin_net.get((inst, block_clock)))
                chain["elements"].append(f"{inst}/chain{inner}")
                chain["length"] += segment["length"]
                net = self.layout.pin_net.get((inst, f"scan_out[{inner}]"))
            if clock is not None and clock not in chain["clocks"]:
                chain["clocks"].append(clock)
            if net is None:
                return chain, f"chain {index} stops at {chain['elements'][-1]}, whose output is open"


def ports_of(layout):
    buses = {}
    for name, direction in layout.directions.items():
        if name in layout.supplies:
            continue
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction.lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    return buses


def write_bench(path, layout, chains, clocks):
    lines = []
    chain_count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(f"1'b{int(chain['inverted'])}" for chain in chains)
    lines.append(f"localparam int CHAINS = {chain_count};")
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};")
    lines.append(f"localparam string DESIGN = \"{layout.design}\";")
    lines.append("")

    connections = []
    for name, port in sorted(ports_of(layout).items()):
        width = f"[{max(port['bits'])}:{min(port['bits'])}] " if port["bits"] else ""
        if name in clocks:
            lines.append(f"wire {width}{name};")
            lines.append(f"assign {name} = shift_clock;")
        elif name in ("scan_en", "test_mode"):
            lines.append(f"wire {width}{name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"logic [CHAINS-1:0] {name};")
        elif name == "scan_out":
            lines.append(f"wire [CHAINS-1:0] {name};")
        elif port["direction"] == "input":
            lines.append(f"wire {width}{name} = '0;")
        else:
            lines.append(f"wire {width}{name};")
        connections.append(f"  .{name}({name})")
    lines.append("")
    lines.append(f"{layout.design} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=JSON")
    parser.add_argument("--json", required=True)
    parser.add_argument("--bench")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        master, path = entry.split("=", 1)
        with open(path) as file:
            data = json.load(file)
        blocks[master] = {"chains": {chain["index"]: chain for chain in data["chains"]}}
    layout = Layout(arguments.def_file)
    tracer = Tracer(layout, blocks)

    indexes = sorted(int(SCAN_IN.match(port).group(1)) for port in layout.directions if SCAN_IN.match(port))
    chains = []
    problems = []
    for index in indexes:
        chain, problem = tracer.trace(index)
        chains.append(chain)
        if problem:
            problems.append(problem)
    if not chains:
        problems.append("no scan_in port")

    # every scan flop must sit on a chain
    chained = {element for chain in chains for element in chain["elements"]}
    scan_flops = [inst for inst, master in layout.masters.items() if SCAN_FLOP.match(master)]
    loose = [inst for inst in scan_flops if inst not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")

    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
    result = {
        "design": layout.design,
        "source": arguments.def_file,
        "scan_flops": len(scan_flops),
        "clocks": clocks,
        "chains": chains,
        "problems": problems,
    }
    with open(arguments.json, "w") as file:
        json.dump(result, file, indent=1)
    if arguments.bench:
        write_bench(arguments.bench, layout, chains, clocks)

    for chain in chains:
        polarity = "inverting" if chain["inverted"] else "non-inverting"
        clock_names = ", ".join(chain["clocks"]) or "no clock"
        print(f"{layout.design} chain {chain['index']}: {chain['length']} flops, {polarity}, on {clock_names}")
    for problem in problems:
        print(f"{layout.design}: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
