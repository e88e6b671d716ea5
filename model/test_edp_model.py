import random
import zlib

import pytest

import edp_model as edp


def frame_bits(header, flits):
    value = 0
    for block in edp.crc_blocks(header, flits):
        value = value << edp.BLOCK_BITS | block
    return value, edp.BLOCK_BITS * edp.FRAME_FLITS


def crc_by_division(value, length):
    # the all-ones preset is the same as inverting the first 32 message bits
    remainder = (value ^ 0xFFFFFFFF << (length - 32)) << 32
    divisor = 1 << 32 | edp.CRC_POLY
    while remainder.bit_length() > 32:
        remainder ^= divisor << (remainder.bit_length() - 33)
    return remainder ^ 0xFFFFFFFF


def reflect(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def crc_by_zlib(value, length):
    data = value.to_bytes(length // 8, "big")
    return reflect(zlib.crc32(bytes(reflect(byte, 8) for byte in data)), 32)


def random_flits(rng):
    return [rng.getrandbits(edp.FLIT_BITS) for _ in range(edp.FRAME_FLITS)]


# crc

def test_crc_check_value():
    crc = edp.CRC_INIT
    for byte in b"123456789":
        crc = edp.crc_update(crc, byte, 8)
    assert crc ^ 0xFFFFFFFF == 0xFC891918


def test_crc_zero_frame_two_ways():
    value, length = frame_bits(0, [0] * 8)
    assert value == 0 and length == 1104
    serial = edp.frame_crc(0, [0] * 8)
    assert serial == crc_by_division(value, length)
    assert serial == crc_by_zlib(value, length)
    assert serial == 0x0D0AB46F


def test_crc_random_frames_match_zlib():
    rng = random.Random(1)
    for _ in range(50):
        header = rng.getrandbits(32)
        flits = random_flits(rng)
        value, length = frame_bits(header, flits)
        assert edp.frame_crc(header, flits) == crc_by_zlib(value, length)
        assert edp.frame_crc(header, flits) == crc_by_division(value, length)


def test_crc_leaves_header_bits_above_47_out():
    flits = [5] * 8
    assert edp.crc_blocks(0xFFFF << 48, flits) == edp.crc_blocks(0, flits)


def test_every_single_bit_error_is_caught():
    rng = random.Random(2)
    words = edp.data_frame(2, 0x2ABCDEF, random_flits(rng), release=9, toggle=1)
    assert edp.decode_frame(words).ok
    for k in range(8):
        for bit in range(edp.WORD_BITS):
            damaged = list(words)
            damaged[k] ^= 1 << bit
            frame = edp.decode_frame(damaged)
            lane, position = divmod(bit, 18)
            sideband = 2 * lane + position - 16 if position >= 16 else None
            if sideband is None or sideband >= 6:
                assert not frame.crc_ok, (k, bit)
            elif sideband == 0:
                assert frame.crc_ok and not frame.framing_ok, (k, bit)
            else:
                assert frame.ok, (k, bit)
                assert (frame.releases[k], frame.toggles[k]) != (9, 1)


# scrambler

def test_keystream_prefix():
    expected = "0" * 28 + "111" + "0" * 25 + "111111" + "00"
    assert "".join(map(str, edp.keystream(64))) == expected


def test_keystream_recurrence():
    length = 3000
    bits = [1] * 31
    for _ in range(length):
        bits.append(bits[-31] ^ bits[-28])
    assert edp.keystream(length) == bits[31:]


def test_scrambler_masks_follow_bit_order():
    stream = 0
    for bit in edp.keystream(1104):
        stream = stream << 1 | bit
    for k, mask in enumerate(edp.scrambler_masks()):
        assert mask == stream >> (138 * (7 - k)) & edp.BLOCK_MASK


# link word

def test_lane_mapping():
    for lane in range(8):
        for position in range(16):
            word = edp.pack_word(1 << (16 * lane + position), 0)
            assert word == 1 << (18 * lane + position)
        for position in range(2):
            word = edp.pack_word(0, 1 << (2 * lane + position))
            assert word == 1 << (18 * lane + 16 + position)
    rng = random.Random(3)
    for _ in range(20):
        payload = rng.getrandbits(128)
        sideband = rng.getrandbits(16)
        assert edp.unpack_word(edp.pack_word(payload, sideband)) == (payload, sideband)


def test_sideband_fields_in_clear():
    releases = [3, 3, 4, 4, 4, 5, 5, 5]
    toggles = [0, 0, 0, 1, 1, 1, 1, 1]
    words = edp.idle_frame(releases, toggles)
    for k, word in enumerate(words):
        _, sideband = edp.unpack_word(word)
        assert sideband & 1 == (k == 0)
        assert sideband >> 1 & 0xF == releases[k]
        assert sideband >> 5 & 1 == toggles[k]


def test_slices_carry_header_then_crc():
    flits = [0x55 * k for k in range(8)]
    header = edp.make_header(edp.KIND_DATA, 1, 0x3FFFFFF)
    crc = edp.frame_crc(header, flits)
    slices = []
    for k, (word, mask) in enumerate(zip(edp.data_frame(1, 0x3FFFFFF, flits), edp.scrambler_masks())):
        payload, sideband = edp.unpack_word(word)
        assert payload ^ (mask & edp.FLIT_MASK) == flits[k]
        slices.append(sideband >> 6 ^ mask >> 128)
    assert slices[:4] == [header >> 10 * k & 0x3FF for k in range(4)]
    assert slices[4] == (crc & 0x3) << 8 | header >> 40
    assert slices[5:] == [crc >> (2 + 10 * k) & 0x3FF for k in range(3)]


def test_header_fields():
    header = edp.make_header(edp.KIND_DATA, 3, 0x2000001)
    assert header == 0x1 | 3 << 2 | 0x2000001 << 4
    assert edp.make_header(edp.KIND_CONTROL, 1, control=edp.ABORT) == 0x80000006
    fields = edp.parse_header(header)
    assert (fields.kind, fields.tag, fields.address, fields.control) == (1, 3, 0x2000001, 0)
    with pytest.raises(ValueError):
        edp.make_header(edp.KIND_DATA, 0, 1 << 26)
    with pytest.raises(ValueError):
        edp.make_header(edp.KIND_IDLE, 0, 5)


def test_control_entry_placement():
    entries = list(range(1, 17))
    flits = edp.control_flits(entries, 26)
    assert flits[0] == 1 | 2 << 32 | 3 << 64 | 4 << 96
    assert flits[3] == 13 | 14 << 32 | 15 << 64 | 16 << 96
    assert flits[4:] == [0] * 4
    words = edp.control_frame(edp.OFFSETS, 2, entries)
    frame = edp.decode_frame(words)
    assert frame.ok and frame.entries(16) == entries
    with pytest.raises(ValueError):
        edp.control_flits([1 << 16], 16)


def test_decode_round_trip():
    rng = random.Random(4)
    for _ in range(20):
        tag = rng.randrange(4)
        address = rng.getrandbits(26)
        flits = random_flits(rng)
        frame = edp.decode_frame(edp.data_frame(tag, address, flits))
        assert frame.ok and frame.flits == flits
        assert (frame.fields.kind, frame.fields.tag, frame.fields.address) == (1, tag, address)


def test_framing_error():
    words = edp.idle_frame()
    assert not edp.decode_frame(words[1:] + words[:1]).framing_ok


# receiver sideband and credits

def test_single_word_glitch_is_ignored():
    assert edp.agreed_values([1, 1, 9, 1, 2, 2, 3], 0) == [0, 1, 1, 1, 1, 2, 2]


def test_credit_window():
    assert edp.may_launch(7, 0)
    assert not edp.may_launch(8, 0)
    assert edp.may_launch(3, 12)
    assert not edp.may_launch(4, 12)


# routing list and counts

def test_route_beats_round_trip():
    tokens = [(0x10, 0x21), (0x83, 0x83), (0x05, 0x97)]
    beats = edp.route_beats(tokens)
    assert beats == [0x8383_0000_2110, 0xFFFF_0000_9705]
    assert edp.parse_route(beats) == tokens
    with pytest.raises(ValueError):
        edp.parse_route([0x0000_2110_0000_FFFF, 0x0000_0011_0000_0012])


def test_route_count_rules():
    tokens = [
        (0x12, 0x35),
        (0x12, 0x12),
        (0x18, 0x37),
        (0x90, 0x01),
        (0x40, 0x41),
    ]
    counted = edp.count_route(tokens)
    assert counted.tokens == 5
    assert counted.bad_id
    assert counted.counts[1][2] == 2
    assert counted.counts[3][5] == 1
    assert counted.counts[3][7] == 1
    assert counted.counts[0][1] == 1
    assert counted.counts[4][0] == 1 and counted.counts[4][1] == 1
    assert sum(map(sum, counted.counts)) == 7
    assert not edp.count_route(tokens[:2]).bad_id
    assert edp.count_route([(0x12, 0x9F)]).bad_id
    assert edp.count_route([(0x12, 0x1F)]).counts[1][2] == 1


# responder

def test_offsets_hand_worked():
    received = [[0, 0] for _ in range(9)]
    received[0] = [3, 1]
    received[1] = [2, 4]
    exchange = edp.respond(received, chiplet=1)
    assert exchange.totals == [5, 5]
    assert exchange.bases == [0, 5]
    assert exchange.offsets[0] == [0, 160]
    assert exchange.offsets[1] == [96, 192]
    assert all(row == [160, 320] for row in exchange.offsets[2:])
    assert exchange.expected_frames == 128


def test_address_bound_at_largest_counts():
    largest = edp.CHIPLETS * 2 * edp.COUNT_MAX * edp.ROW_FRAMES
    assert largest == 37_748_160
    assert largest < 1 << 26
    received = [[0] * 6 + [edp.COUNT_MAX] * 2 for _ in range(9)]
    exchange = edp.respond(received, chiplet=0)
    last = exchange.offsets[8][7] + 32 * (edp.COUNT_MAX - 1) + 31
    assert last == largest - 1
    assert exchange.totals[7] == 589_815 < 1 << 21
    assert exchange.expected_frames == 32 * 8 * 2 * edp.COUNT_MAX


def test_responder_rejects_counts_beyond_26_bits():
    received = [[edp.COUNT_MAX] * 8 for _ in range(9)]
    with pytest.raises(ValueError):
        edp.respond(received, chiplet=0)


# requester and write ports

def small_plan():
    routes = [[] for _ in range(9)]
    routes[0] = [(0x10, 0x11), (0x10, 0x00), (0x01, 0x10)]
    routes[1] = [(0x10, 0x11), (0x10, 0x11), (0x11, 0x00), (0x11, 0x11)]
    return edp.Batch(routes, experts=2)


def test_requester_hand_worked():
    batch = small_plan()
    assert batch.counts_entries(0, 1) == [3, 1]
    assert batch.offsets_entries(1, 0) == [0, 160]
    copies, over_count = batch.copies(0)
    assert not over_count
    assert [(c.token, c.expert, c.slot, c.row_base, c.port) for c in copies] == [
        (0, 0, 0, 0, 0), (0, 1, 0, 160, 0), (1, 0, 1, 32, 0), (2, 0, 2, 64, 0)]
    ports = batch.write_ports(1)
    assert all(not flits for port, flits in enumerate(ports) if port != 7)
    addresses = [address for address, _ in ports[7]]
    assert addresses[:24] == list(range(0, 8)) + list(range(1280, 1288)) + list(range(8, 16))
    assert len(addresses) == 4 * 256
    assert addresses[512:] == list(range(256, 768))
    assert ports[7][8][1] == edp.row_beat_pattern(0, 0, 0)
    assert ports[7][16][1] == edp.row_beat_pattern(0, 0, 8)


def test_hand_worked_registers():
    registers = small_plan().registers(1)
    assert registers["LOCAL_OFFSET"] == [96, 192]
    assert registers["EXPERT_BASE"] == [0, 160]
    assert registers["EXPERT_TOTAL"] == [5, 5]
    assert registers["TOKENS"] == 4
    assert registers["EXPECTED_FRAMES"] == 128


def test_over_count_drops_copy():
    routes = [[] for _ in range(9)]
    routes[0] = [(0x10, 0x20)]
    rows = [[] for _ in range(9)]
    rows[0] = [(0x10, 0x10), (0x10, 0x21)]
    batch = edp.Batch(routes, experts=2, rows=rows)
    copies, over_count = batch.copies(0)
    assert over_count
    assert [(c.token, c.chiplet, c.expert) for c in copies] == [(0, 1, 0)]


def random_plan(seed, tokens, experts=edp.EXPERTS):
    rng = random.Random(seed)
    choices = [edp.expert_id(c, e) for c in range(9) for e in range(experts)]
    routes = []
    for _ in range(9):
        route = []
        for _ in range(tokens):
            a = rng.choice(choices)
            b = rng.choice(choices + [a, a | 0xF0])
            route.append((a, b))
        routes.append(route)
    return edp.Batch(routes, experts)


@pytest.mark.parametrize("seed", [5, 6])
def test_every_remote_address_written_once(seed):
    batch = random_plan(seed, 45)
    for chiplet in range(9):
        registers = batch.registers(chiplet)
        counts = batch.received(chiplet)
        written = [address for port in batch.write_ports(chiplet) for address, _ in port]
        assert len(written) == 8 * registers["EXPECTED_FRAMES"]
        local = set()
        for e, offset in enumerate(registers["LOCAL_OFFSET"]):
            local.update(range(8 * offset, 8 * (offset + 32 * counts[chiplet][e])))
        assert len(set(written)) == len(written)
        assert not local & set(written)
        assert set(written) | local == set(range(8 * 32 * sum(registers["EXPERT_TOTAL"])))


def test_dual_copy_rows_alternate_addresses():
    batch = random_plan(7, 60)
    for source in range(9):
        copies, _ = batch.copies(source)
        for descriptors in edp.port_descriptors(copies):
            for descriptor in descriptors:
                if descriptor.dual:
                    first, second = descriptor.copies
                    assert first.chiplet == second.chiplet
                    assert first.expert != second.expert
    ports = batch.write_ports(0)
    dual_seen = False
    for port, flits in enumerate(ports):
        source = edp.peer(0, port)
        descriptors = edp.port_descriptors(batch.copies(source)[0])[edp.port_to(source, 0)]
        position = 0
        for descriptor in descriptors:
            for index in range(32):
                for copy in descriptor.copies:
                    chunk = flits[position:position + 8]
                    assert [a for a, _ in chunk] == [8 * (copy.row_base + index) + k for k in range(8)]
                    position += 8
            dual_seen |= descriptor.dual
        assert position == len(flits)
    assert dual_seen


# budgets

def test_budgets_match_the_plan():
    import budgets
    rows = budgets.budgets()
    assert rows["row on the link (core cycles)"] == pytest.approx(281.6)
    assert rows["offered load per link (flits per link cycle)"] == pytest.approx(0.55)
    assert rows["credit loop (ns)"] == 64
    assert 49 < rows["blocks at the 12-cycle limits (ns)"] < 51
    assert 6.5 < rows["PHY and channel allowance each way (ns)"] <= 7
    assert 4.5 < rows["rows until send_ready falls"] < rows["rows until the send buffer is full"] < 6
    assert rows["largest frames at one chiplet"] < rows["26-bit frame address space"]
    assert rows["RX pins to landing write, plan (core cycles)"] < 12
    assert rows["release to credit on TX pins, plan (core cycles)"] < 12
