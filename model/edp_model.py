from dataclasses import dataclass, field
from functools import lru_cache

CHIPLETS = 9
PORTS = 8
EXPERTS = 8

FLIT_BITS = 128
FRAME_FLITS = 8
ROW_FRAMES = 32
ROW_FLITS = FRAME_FLITS * ROW_FRAMES
LANES = 8
WORD_BITS = 144
SLICE_BITS = 10
BLOCK_BITS = SLICE_BITS + FLIT_BITS
HEADER_BITS = 48
ADDRESS_BITS = 26
COUNT_MAX = 0xFFFF

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

KIND_IDLE = 0
KIND_DATA = 1
KIND_CONTROL = 2

COUNTS = 0
OFFSETS = 1
ABORT = 2

EMPTY = 0xFF
FLIT_MASK = (1 << FLIT_BITS) - 1
BLOCK_MASK = (1 << BLOCK_BITS) - 1


# chiplets, ports and expert ids

def expert_id(chiplet, expert):
    return chiplet << 4 | expert


def id_chiplet(ident):
    return ident >> 4


def id_expert(ident):
    return ident & 0xF


def is_valid(ident, experts=EXPERTS):
    return id_chiplet(ident) < CHIPLETS and id_expert(ident) < experts


def peer(chiplet, port):
    return (chiplet + 1 + port) % CHIPLETS


def port_to(chiplet, destination):
    if destination == chiplet:
        raise ValueError("no port leads to the chiplet itself")
    return (destination - chiplet - 1) % CHIPLETS


# crc-32, msb first, no reflection

def crc_update(crc, value, width):
    for position in range(width - 1, -1, -1):
        feedback = (crc >> 31 ^ value >> position) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_blocks(header, flits):
    # slice bits above header bit 47 hold the crc and are taken as 0
    header &= (1 << HEADER_BITS) - 1
    return [((header >> SLICE_BITS * k) & 0x3FF) << FLIT_BITS | flits[k]
            for k in range(FRAME_FLITS)]


def frame_crc(header, flits):
    crc = CRC_INIT
    for block in crc_blocks(header, flits):
        crc = crc_update(crc, block, BLOCK_BITS)
    return crc ^ 0xFFFFFFFF


# scrambler keystream

def keystream(length):
    state = (1 << 31) - 1
    bits = []
    for _ in range(length):
        output = (state >> 30 ^ state >> 27) & 1
        bits.append(output)
        state = (state << 1 | output) & ((1 << 31) - 1)
    return bits


@lru_cache(maxsize=None)
def scrambler_masks():
    # mask bit j of word k is keystream bit 138k + 137 - j
    bits = keystream(BLOCK_BITS * FRAME_FLITS)
    masks = []
    for k in range(FRAME_FLITS):
        mask = 0
        for bit in bits[BLOCK_BITS * k:BLOCK_BITS * (k + 1)]:
            mask = mask << 1 | bit
        masks.append(mask)
    return tuple(masks)


# link word lanes

def pack_word(payload, sideband):
    word = 0
    for lane in range(LANES):
        word |= ((payload >> 16 * lane) & 0xFFFF) << 18 * lane
        word |= ((sideband >> 2 * lane) & 0x3) << (18 * lane + 16)
    return word


def unpack_word(word):
    payload = 0
    sideband = 0
    for lane in range(LANES):
        payload |= ((word >> 18 * lane) & 0xFFFF) << 16 * lane
        sideband |= ((word >> (18 * lane + 16)) & 0x3) << 2 * lane
    return payload, sideband


# header

def make_header(kind, tag=0, address=0, control=0):
    if not (0 <= kind < 4 and 0 <= tag < 4 and 0 <= control < 4):
        raise ValueError("header field out of range")
    if not 0 <= address < 1 << ADDRESS_BITS:
        raise ValueError("frame address above 26 bits")
    if kind != KIND_DATA and address:
        raise ValueError("only data frames carry an address")
    if kind != KIND_CONTROL and control:
        raise ValueError("only control frames carry a control kind")
    return kind | tag << 2 | address << 4 | control << 30


@dataclass
class Header:
    kind: int
    tag: int
    address: int
    control: int
    reserved: int


def parse_header(header):
    return Header(kind=header & 0x3,
                  tag=header >> 2 & 0x3,
                  address=header >> 4 & ((1 << ADDRESS_BITS) - 1),
                  control=header >> 30 & 0x3,
                  reserved=header >> 32 & 0xFFFF)


# control payload

def control_flits(entries, width):
    payload = 0
    for index, value in enumerate(entries):
        if not 0 <= value < 1 << width:
            raise ValueError(f"entry {index} does not fit {width} bits")
        payload |= value << 32 * index
    if payload >> FLIT_BITS * FRAME_FLITS:
        raise ValueError("too many entries")
    return [payload >> FLIT_BITS * k & FLIT_MASK for k in range(FRAME_FLITS)]


def control_entries(flits, count, width):
    payload = 0
    for k in range(FRAME_FLITS):
        payload |= flits[k] << FLIT_BITS * k
    return [payload >> 32 * index & ((1 << width) - 1) for index in range(count)]


# frame encoding

def per_word(value):
    if isinstance(value, int):
        return [value] * FRAME_FLITS
    values = list(value)
    if len(values) != FRAME_FLITS:
        raise ValueError("need one value per word")
    return values


def encode_frame(header, flits, release=0, toggle=0):
    releases = per_word(release)
    toggles = per_word(toggle)
    masks = scrambler_masks()
    crc = frame_crc(header, flits)
    frame = crc << HEADER_BITS | header
    words = []
    for k in range(FRAME_FLITS):
        block = ((frame >> SLICE_BITS * k) & 0x3FF) << FLIT_BITS | flits[k]
        block ^= masks[k]
        sideband = int(k == 0)
        sideband |= (releases[k] & 0xF) << 1
        sideband |= (toggles[k] & 1) << 5
        sideband |= (block >> FLIT_BITS) << 6
        words.append(pack_word(block & FLIT_MASK, sideband))
    return words


def idle_frame(release=0, toggle=0):
    # the idle frame's tag field is unused and sent as 0
    return encode_frame(make_header(KIND_IDLE), [0] * FRAME_FLITS, release, toggle)


def data_frame(tag, address, flits, release=0, toggle=0):
    return encode_frame(make_header(KIND_DATA, tag, address), flits, release, toggle)


def control_frame(control, tag, entries=(), release=0, toggle=0):
    if control == ABORT and entries:
        raise ValueError("ABORT carries no entries")
    width = 16 if control == COUNTS else ADDRESS_BITS
    header = make_header(KIND_CONTROL, tag, control=control)
    return encode_frame(header, control_flits(entries, width), release, toggle)


# frame decoding

@dataclass
class Frame:
    header: int
    crc: int
    flits: list
    releases: list
    toggles: list
    framing_ok: bool
    crc_ok: bool

    @property
    def ok(self):
        return self.framing_ok and self.crc_ok

    @property
    def fields(self):
        return parse_header(self.header)

    def entries(self, experts=EXPERTS):
        width = 16 if self.fields.control == COUNTS else ADDRESS_BITS
        return control_entries(self.flits, experts, width)


def decode_frame(words):
    masks = scrambler_masks()
    frame = 0
    flits = []
    releases = []
    toggles = []
    framing_ok = True
    for k, word in enumerate(words):
        payload, sideband = unpack_word(word)
        if (sideband & 1) != (k == 0):
            framing_ok = False
        releases.append(sideband >> 1 & 0xF)
        toggles.append(sideband >> 5 & 1)
        block = ((sideband >> 6) << FLIT_BITS | payload) ^ masks[k]
        frame |= (block >> FLIT_BITS) << SLICE_BITS * k
        flits.append(block & FLIT_MASK)
    header = frame & ((1 << HEADER_BITS) - 1)
    crc = frame >> HEADER_BITS
    return Frame(header=header, crc=crc, flits=flits, releases=releases,
                 toggles=toggles, framing_ok=framing_ok,
                 crc_ok=frame_crc(header, flits) == crc)


# receiver sideband filter

def agreed_values(values, initial=0):
    taken = initial
    previous = None
    result = []
    for value in values:
        if value == previous:
            taken = value
        previous = value
        result.append(taken)
    return result


def may_launch(launched, release_count):
    return (launched - release_count) % 16 < 8


# routing list

def route_beats(tokens):
    halves = [(b & 0xFF) << 8 | (a & 0xFF) for a, b in tokens]
    if len(halves) % 2:
        halves.append(EMPTY << 8 | EMPTY)
    return [halves[i] | halves[i + 1] << 32 for i in range(0, len(halves), 2)]


def parse_route(beats):
    tokens = []
    for index, beat in enumerate(beats):
        for odd in (0, 1):
            half = beat >> 32 * odd & 0xFFFFFFFF
            if half & 0xFF == EMPTY:
                if not odd or index != len(beats) - 1:
                    raise ValueError("only the odd half of the last beat may be empty")
                continue
            tokens.append((half & 0xFF, half >> 8 & 0xFF))
    return tokens


@dataclass
class RouteCount:
    counts: list
    tokens: int
    bad_id: bool


def copy_ids(token, experts=EXPERTS):
    a, b = token
    ids = [a] if b == a else [a, b]
    return [ident for ident in ids if is_valid(ident, experts)]


def count_route(tokens, experts=EXPERTS):
    if len(tokens) > COUNT_MAX:
        raise ValueError("a batch holds at most 65,535 tokens")
    counts = [[0] * experts for _ in range(CHIPLETS)]
    bad_id = False
    for a, b in tokens:
        if not is_valid(a, experts) or (b != a and not is_valid(b, experts)):
            bad_id = True
        for ident in copy_ids((a, b), experts):
            counts[id_chiplet(ident)][id_expert(ident)] += 1
    return RouteCount(counts=counts, tokens=len(tokens), bad_id=bad_id)


# responder

@dataclass
class Exchange:
    totals: list
    bases: list
    offsets: list
    expected_frames: int


def respond(received, chiplet):
    experts = len(received[chiplet])
    totals = [sum(received[source][e] for source in range(CHIPLETS))
              for e in range(experts)]
    bases = [sum(totals[:e]) for e in range(experts)]
    offsets = []
    for source in range(CHIPLETS):
        row = []
        for e in range(experts):
            before = sum(received[s][e] for s in range(source))
            row.append(ROW_FRAMES * (bases[e] + before))
        offsets.append(row)
    if ROW_FRAMES * sum(totals) > 1 << ADDRESS_BITS:
        raise ValueError("frame addresses exceed 26 bits")
    expected = ROW_FRAMES * sum(sum(received[s]) for s in range(CHIPLETS)
                                if s != chiplet)
    return Exchange(totals=totals, bases=bases, offsets=offsets,
                    expected_frames=expected)


# requester

@dataclass
class Copy:
    source: int
    token: int
    chiplet: int
    expert: int
    slot: int
    row_base: int

    @property
    def port(self):
        return port_to(self.source, self.chiplet)


@dataclass
class Descriptor:
    token: int
    copies: list

    @property
    def dual(self):
        return len(self.copies) == 2


def row_copies(source, rows, sent_counts, offsets, experts=EXPERTS):
    # offsets[c][e] is the OFFSETS entry that chiplet c returned to this source
    slots = [[0] * experts for _ in range(CHIPLETS)]
    copies = []
    over_count = False
    for token, ids in enumerate(rows):
        for ident in copy_ids(ids, experts):
            chiplet = id_chiplet(ident)
            expert = id_expert(ident)
            if chiplet == source:
                continue
            slot = slots[chiplet][expert]
            slots[chiplet][expert] += 1
            if slot >= sent_counts[chiplet][expert]:
                over_count = True
                continue
            row_base = offsets[chiplet][expert] + ROW_FRAMES * slot
            copies.append(Copy(source, token, chiplet, expert, slot, row_base))
    return copies, over_count


def port_descriptors(copies):
    ports = [[] for _ in range(PORTS)]
    for copy in copies:
        queue = ports[copy.port]
        if queue and queue[-1].token == copy.token:
            queue[-1].copies.append(copy)
        else:
            queue.append(Descriptor(copy.token, [copy]))
    return ports


def link_frames(descriptors):
    for descriptor in descriptors:
        for index in range(ROW_FRAMES):
            for copy in descriptor.copies:
                yield copy, index


# whole package

def row_beat_pattern(source, token, beat):
    key = source << 24 | token << 8 | beat
    return key << 96 | key << 64 | key << 32 | key


class Batch:
    def __init__(self, routes, experts=EXPERTS, rows=None):
        if len(routes) != CHIPLETS:
            raise ValueError("need one routing list per chiplet")
        self.routes = routes
        self.rows = rows if rows is not None else routes
        self.experts = experts
        self.counted = [count_route(route, experts) for route in routes]
        self.exchanges = [respond(self.received(c), c) for c in range(CHIPLETS)]

    def received(self, chiplet):
        return [self.counted[source].counts[chiplet] for source in range(CHIPLETS)]

    def counts_entries(self, source, destination):
        return list(self.counted[source].counts[destination])

    def offsets_entries(self, responder, source):
        return list(self.exchanges[responder].offsets[source])

    def copies(self, source):
        offsets = [self.exchanges[c].offsets[source] for c in range(CHIPLETS)]
        return row_copies(source, self.rows[source], self.counted[source].counts,
                          offsets, self.experts)

    def write_ports(self, chiplet, data=row_beat_pattern):
        ports = []
        for port in range(PORTS):
            source = peer(chiplet, port)
            copies, _ = self.copies(source)
            descriptors = port_descriptors(copies)[port_to(source, chiplet)]
            flits = []
            for copy, index in link_frames(descriptors):
                for k in range(FRAME_FLITS):
                    address = (copy.row_base + index) * FRAME_FLITS + k
                    flits.append((address, data(source, copy.token, index * FRAME_FLITS + k)))
            ports.append(flits)
        return ports

    def registers(self, chiplet):
        exchange = self.exchanges[chiplet]
        _, over_count = self.copies(chiplet)
        return {
            "LOCAL_OFFSET": list(exchange.offsets[chiplet]),
            "EXPERT_BASE": [ROW_FRAMES * base for base in exchange.bases],
            "EXPERT_TOTAL": list(exchange.totals),
            "TOKENS": self.counted[chiplet].tokens,
            "EXPECTED_FRAMES": exchange.expected_frames,
            "BAD_ID": int(self.counted[chiplet].bad_id),
            "OVER_COUNT": int(over_count),
        }
