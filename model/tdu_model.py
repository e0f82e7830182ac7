import math
import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "tdu_pkg.sv"

ADDRESS_MASK = (1 << 48) - 1
TIME_MASK = (1 << 56) - 1
TIMESTAMP_BASE = 0x10
BRANCH_BASE = 0x20
ATOM_FIRST = 0x81


def _literal(match):
    radix = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2).lower()]
    return str(int(match.group(3).replace("_", ""), radix))


def read_package(path=PACKAGE_PATH):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    names = {"clog2": lambda value: max(0, math.ceil(math.log2(value)))}
    params = {}
    pattern = r"localparam\s+(?:int|logic\s*(?:\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);"
    for name, expression in re.findall(pattern, text):
        expression = re.sub(r"(\d*)'([hdbo])([0-9a-fA-F_]+)", _literal, expression)
        expression = expression.replace("$clog2", "clog2").replace("/", "//")
        params[name] = eval(expression, {"__builtins__": {}}, {**names, **params})
    return params


def atom_bits(header):
    low = header & 0x7F
    return [(low >> i) & 1 for i in range(low.bit_length() - 1)]


class Protocol:

    def __init__(self, package=None):
        package = package or read_package()
        self.package = package
        self.contexts = package["NUM_CONTEXTS"]
        self.depth = package["STACK_DEPTH"]
        self.window = package["WINDOW_RECORDS"]
        self.implicit = package["IMPLICIT_COMMIT_RECORDS"]
        self.pad = package["HDR_PAD"]
        self.sync = package["HDR_SYNC"]
        self.context = package["HDR_CONTEXT"]
        self.call = package["HDR_CALL"]
        self.ret = package["HDR_RETURN"]
        self.exception = package["HDR_EXCEPTION"]
        self.commit = package["HDR_COMMIT"]
        self.cancel = package["HDR_CANCEL"]
        self.sync_bytes = package["SYNC_PATTERN"].to_bytes(8, "little")
        self.kind = {name[5:].lower(): value for name, value in package.items() if name.startswith("KIND_")}
        self.flag = {name[5:].lower(): 1 << value for name, value in package.items() if name.startswith("FLAG_")}

    def length(self, header):
        if header in (self.pad, self.commit, self.cancel) or header >= ATOM_FIRST:
            return 1
        if header == self.context:
            return 2
        if header in (self.sync, self.call, self.ret, self.exception):
            return 8
        if TIMESTAMP_BASE + 1 <= header <= TIMESTAMP_BASE + 7:
            return header - TIMESTAMP_BASE + 1
        if BRANCH_BASE + 1 <= header <= BRANCH_BASE + 6:
            return header - BRANCH_BASE + 1
        return None

    def records(self, packet):
        header = packet[0]
        if self.length(header) is None:
            return 1
        if header >= ATOM_FIRST:
            return len(atom_bits(header))
        if header in (self.pad, self.sync, self.commit, self.cancel):
            return 0
        return 1


@dataclass
class Record:
    value: int
    offset: int


class LaneDecoder:

    def __init__(self, package=None, vectors=None, lookup=None):
        self.protocol = Protocol(package)
        self.vectors = dict(vectors or {})
        self.lookup = lookup
        self.lookups = 0
        self.offset = 0
        self.reset()

    def reset(self):
        contexts = self.protocol.contexts
        self.aligned = False
        self.hunt = bytearray()
        self.packet = bytearray()
        self.packet_offset = 0
        self.context = 0
        self.time = 0
        self.last = [0] * contexts
        self.ring = [[0] * self.protocol.depth for _ in range(contexts)]
        self.top = [0] * contexts
        self.count = [0] * contexts
        self.saved_top = [0] * contexts
        self.saved_count = [0] * contexts
        self.speculative = []
        self.committed = []
        self.trace = []

    def feed(self, data):
        for byte in data:
            self._byte(byte)
            self.offset += 1

    def _byte(self, byte):
        protocol = self.protocol
        if not self.aligned:
            self.hunt.append(byte)
            del self.hunt[:-8]
            if self.hunt == protocol.sync_bytes:
                self.aligned = True
                self.hunt.clear()
            return

        if not self.packet:
            if byte == protocol.pad:
                return
            self.packet_offset = self.offset
            if protocol.length(byte) is None:
                self.trace.append((self.offset, bytes([byte])))
                self._emit("error", byte)
                self.aligned = False
                return

        self.packet.append(byte)
        if len(self.packet) == protocol.length(self.packet[0]):
            packet = bytes(self.packet)
            self.packet.clear()
            self.trace.append((self.packet_offset, packet))
            self._execute(packet)

    def _emit(self, kind, target, flags=0):
        protocol = self.protocol
        if kind == "timestamp":
            value = (protocol.kind[kind] << 60) | (self.time & TIME_MASK)
        else:
            value = (protocol.kind[kind] << 60) | (self.context << 53) | flags | (target & ADDRESS_MASK)
        self.speculative.append(Record(value, self.packet_offset))
        if len(self.speculative) == protocol.implicit:
            self.flush()

    def flush(self):
        # timestamp records carry time in bits 55:0, so they take no flag
        timestamp = self.protocol.kind["timestamp"]
        for record in self.speculative:
            if record.value >> 60 != timestamp:
                record.value |= self.protocol.flag["speculative"]
        self.committed.extend(self.speculative)
        self.speculative = []

    def _push(self, value):
        context = self.context
        self.top[context] = (self.top[context] + 1) % self.protocol.depth
        self.ring[context][self.top[context]] = value
        if self.count[context] == self.protocol.depth:
            return True
        self.count[context] += 1
        return False

    def _pop(self):
        context = self.context
        if self.count[context] == 0:
            return None
        value = self.ring[context][self.top[context]]
        self.top[context] = (self.top[context] - 1) % self.protocol.depth
        self.count[context] -= 1
        return value

    def _vector(self, number):
        self.lookups += 1
        if self.lookup is not None:
            entry = self.lookup(number, self.lookups - 1)
        else:
            entry = self.vectors[number]
        return entry & ADDRESS_MASK

    def _execute(self, packet):
        protocol = self.protocol
        flag = protocol.flag
        header = packet[0]
        payload = int.from_bytes(packet[1:], "little")
        last = self.last[self.context]
        long_mask = (1 << 40) - 1

        if header == protocol.context:
            self.context = (packet[1] & 0x1F) % protocol.contexts
            self._emit("context", 0)

        elif TIMESTAMP_BASE < header < BRANCH_BASE:
            mask = (1 << (8 * (header - TIMESTAMP_BASE))) - 1
            self.time = (self.time & ~mask) | payload
            self._emit("timestamp", 0)

        elif BRANCH_BASE < header < ATOM_FIRST:
            mask = (1 << (8 * (header - BRANCH_BASE))) - 1
            target = (last & ~mask) | payload
            self.last[self.context] = target
            self._emit("branch", target)

        elif header >= ATOM_FIRST:
            for taken in atom_bits(header):
                self._emit("branch", last, 0 if taken else flag["not_taken"])

        elif header == protocol.call:
            target = (last & ~0xFFFFFF) | int.from_bytes(packet[3:6], "little")
            address = (last & ~0xFFFF) | int.from_bytes(packet[6:8], "little")
            wrapped = self._push(address)
            self.last[self.context] = target
            self._emit("call", target, flag["wrap"] if wrapped else 0)

        elif header == protocol.ret:
            target = self._pop()
            if not packet[1] & 1:
                target = (last & ~long_mask) | int.from_bytes(packet[3:8], "little")
            if target is None:
                self._emit("return", 0, flag["no_target"])
            else:
                self.last[self.context] = target
                self._emit("return", target)

        elif header == protocol.exception:
            if packet[1] & 1:
                target = self._vector(packet[2] & 0x7F)
            else:
                target = (last & ~long_mask) | int.from_bytes(packet[3:8], "little")
            self.last[self.context] = target
            self._emit("exception", target)

        elif header == protocol.commit:
            self.committed.extend(self.speculative)
            self.speculative = []
            self.saved_top = list(self.top)
            self.saved_count = list(self.count)

        elif header == protocol.cancel:
            self.speculative = []
            self.top = list(self.saved_top)
            self.count = list(self.saved_count)


def decode_lane(stream, vectors=None, lane=0, package=None, lookup=None):
    decoder = LaneDecoder(package, vectors, lookup)
    decoder.feed(stream)
    return [record.value | (lane << 58) for record in decoder.committed]


def interval_violations(records, slack=0):
    # A timestamp can trail a newer record of another lane only while it had
    # not yet reached its own lane's window, so the check allows slack in time.
    times = [0] * 4
    newest = [None] * 4
    violations = []
    for position, value in enumerate(records):
        lane = (value >> 58) & 3
        if value >> 60 == 0x5:
            times[lane] = value & TIME_MASK
            for other in range(4):
                if other != lane and newest[other] is not None and newest[other] > times[lane] + slack:
                    violations.append((position, lane, times[lane], other, newest[other]))
        if newest[lane] is None or times[lane] > newest[lane]:
            newest[lane] = times[lane]
    return violations


STALL_LIMIT_MASK = 0xFFFF


class StallInterrupt:
    # IRQ_STATUS bit 10, one call for each rising core_clk edge

    def __init__(self):
        self.reset()

    def reset(self):
        self.limit = 0
        self.run = 0
        self.fired = False
        self.hits = [False, False]
        self.status = False

    def edge(self, stalled, limit=None, clear=False, in_reset=False):
        if in_reset:
            self.reset()
            return self.status

        # a hit sets the bit two edges later, and wins over a clear at that edge
        status = (self.status and not clear) or self.hits[0]

        # a write takes effect for the comparison at its own edge's run length
        if limit is not None:
            self.limit = limit & STALL_LIMIT_MASK
        self.run = self.run + 1 if stalled else 0
        hit = stalled and not self.fired and self.limit != 0 and self.run >= self.limit
        self.fired = (self.fired and stalled) or hit

        self.hits = [self.hits[1], hit]
        self.status = status
        return status


def stall_set_edge(limit, length):
    # edge of a lone run, counted from its first stalled edge, at which bit 10 is set
    model = StallInterrupt()
    model.edge(False, limit=limit)
    for edge in range(1, length + 3):
        if model.edge(edge <= length):
            return edge
    return None
