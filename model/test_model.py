import re
import pytest

from tdu_model import LaneDecoder, StallInterrupt, decode_lane, interval_violations, read_package, stall_set_edge

PACKAGE = dict(read_package(), NUM_CONTEXTS=16, STACK_DEPTH=16, WINDOW_RECORDS=256, IMPLICIT_COMMIT_RECORDS=248)
SYNC = bytes.fromhex("0100000000000080")
COMMIT = b"\x0c"
CANCEL = b"\x0d"

SPECULATIVE = 1 << 48
NO_TARGET = 1 << 49
WRAP = 1 << 50
NOT_TAKEN = 1 << 51


def decode(stream, vectors=None, lane=0):
    return decode_lane(SYNC + bytes.fromhex(stream) if isinstance(stream, str) else SYNC + stream,
                       vectors, lane, PACKAGE)


def record(kind, context=0, target=0, flags=0):
    return (kind << 60) | (context << 53) | flags | target


def call(target, address):
    return b"\x08\x00\x00" + target.to_bytes(3, "little") + address.to_bytes(2, "little")


RETURN = bytes.fromhex("0901005a5a5a5a5a")


# package

def test_package_sizes():
    package = read_package()
    assert package["STACK_DEPTH"] == 256 // package["NUM_CONTEXTS"]
    assert package["WINDOW_RECORDS"] == 256
    assert package["IMPLICIT_COMMIT_RECORDS"] == 248
    assert package["SYNC_PATTERN"] == 0x8000_0000_0000_0001


def test_model_follows_package(tmp_path):
    text = re.sub(r"NUM_CONTEXTS = \d+", "NUM_CONTEXTS = 8", read_package.__defaults__[0].read_text())
    path = tmp_path / "tdu_pkg.sv"
    path.write_text(text)
    package = read_package(path)
    assert package["NUM_CONTEXTS"] == 8 and package["STACK_DEPTH"] == 32
    stream = SYNC + b"\x02\x0b" + b"".join(call(0x100 + i, i) for i in range(33)) + COMMIT
    records = decode_lane(stream, package=package)
    assert records[0] == record(6, 3)
    assert [value & WRAP for value in records[1:]] == [0] * 32 + [WRAP]


# alignment and pads

def test_bytes_before_sync_are_discarded():
    stream = bytes.fromhex("21050c0100000000000081" "0c") + SYNC + bytes.fromhex("2134" "0c")
    assert decode_lane(stream, package=PACKAGE) == [record(1, 0, 0x34)]


def test_sync_across_slot_boundary():
    stream = bytes.fromhex("8888888888") + SYNC + bytes.fromhex("2177" "0c")
    assert decode_lane(stream, package=PACKAGE) == [record(1, 0, 0x77)]


def test_pads_and_sync_while_aligned():
    assert decode("0000" "2134" "00" + SYNC.hex() + "0000" "2212ab" "000c00") == [
        record(1, 0, 0x34), record(1, 0, 0xAB12)]


def test_error_record_and_realignment():
    stream = "0205" "2133" "80" "21110c" "0100" + SYNC.hex() + "0c" "2144" "0c"
    assert decode(stream) == [
        record(6, 5), record(1, 5, 0x33), record(15, 5, 0x80), record(1, 5, 0x44)]


@pytest.mark.parametrize("header", [0x03, 0x07, 0x0B, 0x0E, 0x0F, 0x10, 0x18, 0x1F, 0x20, 0x27, 0x7F, 0x80])
def test_error_headers(header):
    assert decode(bytes([header]) + SYNC + COMMIT) == [record(15, 0, header)]


# packets

def test_context_modulo():
    assert decode("0213" "2101" "021f" "0c") == [record(6, 3), record(1, 3, 0x01), record(6, 15)]


def test_timestamp_lengths():
    stream = "1711223344556677" "11aa" "120102" "1605060708090a" "0c"
    assert decode(stream) == [
        0x5077_6655_4433_2211,
        0x5077_6655_4433_22AA,
        0x5077_6655_4433_0201,
        0x5077_0a09_0807_0605,
    ]


def test_timestamp_keeps_context_out():
    assert decode("0207" "1105" "0c") == [record(6, 7), 0x5000_0000_0000_0005]


def test_branch_lengths():
    stream = "26103254769Bba" "21ff" "23010203" "2477665544" "0c"
    assert decode(stream) == [
        record(1, 0, 0xBA9B_7654_3210),
        record(1, 0, 0xBA9B_7654_32FF),
        record(1, 0, 0xBA9B_7603_0201),
        record(1, 0, 0xBA9B_4455_6677),
    ]


def test_atoms():
    stream = "223412" "81" "83" "c0" "96" "2156" "0c"
    branch = record(1, 0, 0x1234)
    not_taken = branch | NOT_TAKEN
    assert decode(stream) == (
        [branch, branch] + [not_taken] * 6 + [not_taken, branch, branch, not_taken] + [record(1, 0, 0x1256)])


def test_call_and_returns():
    stream = ("26665544332211" + call(0xABCDEF, 0x1234).hex() + RETURN.hex() + RETURN.hex()
              + "0900000504030201" "0c")
    assert decode(stream) == [
        record(1, 0, 0x1122_3344_5566),
        record(2, 0, 0x1122_33AB_CDEF),
        record(3, 0, 0x1122_3344_1234),
        record(3, 0, 0, NO_TARGET),
        record(3, 0, 0x1101_0203_0405),
    ]


def test_return_flags_beyond_bit_zero_are_ignored():
    stream = call(0x10, 0x20).hex() + "0983000000000000" "0982000102030405" "0c"
    assert decode(stream) == [record(2, 0, 0x10), record(3, 0, 0x20), record(3, 0, 0x05_0403_0201)]


def test_exceptions():
    vectors = {5: 0xDEAD_7654_3210_FEDC, 6: 0x1}
    stream = "0a010511223344ff" "0a007f0102030405" "0a030600000000ee" "0c"
    assert decode(stream, vectors) == [
        record(4, 0, 0x7654_3210_FEDC),
        record(4, 0, 0x7605_0403_0201),
        record(4, 0, 0x1),
    ]


def test_exception_leaves_stack():
    stream = call(0x10, 0x20).hex() + "0a010200000000ee" + RETURN.hex() + "0c"
    assert decode(stream, {2: 0x9000})[2] == record(3, 0, 0x20)


def test_last_address_per_context():
    stream = "0201" "26000000001000" "0202" "2101" "0201" "2102" "0c"
    assert decode(stream) == [
        record(6, 1), record(1, 1, 0x10_0000_0000), record(6, 2), record(1, 2, 0x01),
        record(6, 1), record(1, 1, 0x10_0000_0002)]


def test_lane_field():
    assert decode("2101" "0c", lane=2) == [record(1, 0, 0x01) | (2 << 58)]


# speculation

def test_commit_and_lost_tail():
    assert decode("2101" "2102" "0c" "2103" "2104") == [record(1, 0, 0x01), record(1, 0, 0x02)]


def test_cancel_drops_speculative_records():
    assert decode("2101" "0c" "2102" "0d" "2103" "0c") == [record(1, 0, 0x01), record(1, 0, 0x03)]


def test_cancel_keeps_context_and_last_address():
    stream = "0201" "26000000001000" "0c" "0202" "2277aa" "0d" "2101" "0c"
    assert decode(stream)[-1] == record(1, 2, 0xAA01)


def test_stack_wrap_and_underflow():
    calls = b"".join(call(0x100 + i, 0x1000 + i) for i in range(17))
    records = decode(calls + RETURN * 17 + COMMIT)
    assert [value & WRAP for value in records[:17]] == [0] * 16 + [WRAP]
    assert records[17:33] == [record(3, 0, 0x1000 + i) for i in range(16, 0, -1)]
    assert records[33] == record(3, 0, 0, NO_TARGET)


def test_cancel_restores_pointer_but_not_entry():
    stream = call(0x10, 0xA) + call(0x20, 0xB) + COMMIT + RETURN + call(0x30, 0xC) + CANCEL + RETURN * 3 + COMMIT
    assert decode(stream)[2:] == [
        record(3, 0, 0xC), record(3, 0, 0xA), record(3, 0, 0, NO_TARGET)]


def test_cancel_restores_every_context():
    stream = (b"\x02\x01" + call(0x10, 0x11) + b"\x02\x02" + call(0x20, 0x22) + COMMIT
              + RETURN + b"\x02\x01" + RETURN + CANCEL + RETURN + b"\x02\x02" + RETURN + COMMIT)
    assert decode(stream)[4:] == [record(3, 1, 0x11), record(6, 2), record(3, 2, 0x22)]


def test_checkpoints_zero_after_reset():
    assert decode(call(0x10, 0x11) + CANCEL + RETURN + COMMIT) == [record(3, 0, 0, NO_TARGET)]


def test_implicit_commit_flags_records():
    stream = b"\x11\x05" + b"\x87" * 123 + b"\x21\x09"
    records = decode(stream)
    assert len(records) == 248
    assert records[0] == 0x5000_0000_0000_0005
    assert records[1:247] == [record(1, 0, 0, SPECULATIVE)] * 246
    assert records[247] == record(1, 0, 0x09, SPECULATIVE)


def test_implicit_commit_keeps_timestamp_bit_48():
    stream = bytes.fromhex("1705000000000001") + b"\x87" * 127 + b"\x21\x09"
    records = decode(stream)
    assert len(records) == 248
    assert records[0] == 0x5001_0000_0000_0005
    assert records[1] == record(1, 0, 0, SPECULATIVE)


def test_implicit_commit_then_cancel():
    batch = call(0x20, 0xB) + b"\x87" * 123 + b"\x21\x01"
    stream = call(0x10, 0xA) + COMMIT + batch + b"\x21\x05" + CANCEL + RETURN * 2 + COMMIT
    records = decode(stream)
    assert len(records) == 1 + 248 + 2
    assert records[1] == record(2, 0, 0x20, SPECULATIVE)
    assert records[-2:] == [record(3, 0, 0xA), record(3, 0, 0, NO_TARGET)]


def test_flush_request():
    decoder = LaneDecoder(PACKAGE)
    decoder.feed(SYNC + bytes.fromhex("1101" "2102"))
    decoder.flush()
    decoder.feed(bytes.fromhex("2103" "0c"))
    assert [item.value for item in decoder.committed] == [
        0x5000_0000_0000_0001, record(1, 0, 0x02, SPECULATIVE), record(1, 0, 0x03)]


# merge order check

def stamp(lane, time):
    return 0x5000_0000_0000_0000 | (lane << 58) | time


def branch(lane):
    return 0x1000_0000_0000_0000 | (lane << 58)


def test_interval_order_passes():
    records = [stamp(0, 10), branch(0), stamp(1, 12), branch(1), stamp(0, 20), branch(0), branch(1)]
    assert interval_violations(records) == []


def test_interval_order_finds_late_timestamp():
    records = [stamp(0, 10), branch(0), stamp(0, 30), branch(0), stamp(1, 12)]
    assert interval_violations(records) == [(4, 1, 12, 0, 30)]
    assert interval_violations(records, slack=20) == []


def test_interval_order_restart():
    records = [stamp(0, 1000), branch(0), stamp(1, 1000), stamp(0, 5), stamp(1, 6)]
    assert interval_violations(records) == [(3, 0, 5, 1, 1000), (4, 1, 6, 0, 1000)]


# trace-stall interrupt

def stall_edges(model, count, stalled=True, **changes):
    return [model.edge(stalled, **changes) for _ in range(count)]


@pytest.mark.parametrize("limit", [1, 2, 37, 0xFFFF])
def test_stall_run_of_limit_sets_two_edges_later(limit):
    assert stall_set_edge(limit, limit) == limit + 2
    assert stall_set_edge(limit, limit + 40) == limit + 2


@pytest.mark.parametrize("limit", [2, 37, 0xFFFF])
def test_stall_run_one_short_never_sets(limit):
    assert stall_set_edge(limit, limit - 1) is None


def test_stall_limit_zero_and_upper_bits():
    assert stall_set_edge(0, 3000) is None
    assert stall_set_edge(0x5A5A_0003, 3) == 5
    assert stall_set_edge(0x0001_0000, 70000) is None


def test_stall_bit_once_a_run_and_again_in_the_next():
    model = StallInterrupt()
    model.edge(False, limit=4)
    assert stall_edges(model, 6) == [False] * 5 + [True]
    assert model.edge(True, clear=True) is False
    assert stall_edges(model, 70000) == [False] * 70000
    assert stall_edges(model, 1, stalled=False) == [False]
    assert stall_edges(model, 6) == [False] * 5 + [True]


def test_stall_clear_meets_setting():
    model = StallInterrupt()
    model.edge(False, limit=3)
    assert stall_edges(model, 4) == [False] * 4
    assert model.edge(True, clear=True) is True
    assert model.edge(True, clear=True) is False


def test_stall_limit_written_during_run():
    model = StallInterrupt()
    model.edge(False)
    assert stall_edges(model, 100) == [False] * 100
    assert model.edge(True, limit=50) is False
    assert stall_edges(model, 2) == [False, True]
    assert model.edge(True, clear=True) is False
    assert model.edge(True, limit=20) is False
    assert stall_edges(model, 10) == [False] * 10

    # a lower limit ahead of the run's length, then 0, then a reachable one
    model = StallInterrupt()
    model.edge(False, limit=500)
    assert stall_edges(model, 100) == [False] * 100
    assert model.edge(True, limit=300) is False
    assert stall_edges(model, 201) == [False] * 200 + [True]
    model = StallInterrupt()
    model.edge(False, limit=500)
    stall_edges(model, 99)
    model.edge(True, limit=0)
    assert stall_edges(model, 500) == [False] * 500
    model.edge(True, limit=700)
    assert stall_edges(model, 101) == [False] * 100 + [True]


def test_stall_core_reset_ends_run():
    model = StallInterrupt()
    model.edge(False, limit=10)
    stall_edges(model, 8)
    assert stall_edges(model, 5, in_reset=True) == [False] * 5
    assert model.limit == 0
    model.edge(False, limit=10)
    assert stall_edges(model, 9) == [False] * 9
    model.edge(False)
    assert stall_set_edge(10, 10) == 12
