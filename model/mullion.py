# ============================================================================
# mullion.py
# Array model: segments, dispatch, samples, beats, BIST
# ============================================================================

import htj2k

PAYLOAD_WORDS = 256
HALF_BYTES = 1024
DECODERS = 4
BEATS_PER_BLOCK = 128
BLOCK_NUMBER_BITS = 17

OVERLONG = 0x01
CLAMPED = 0x02
SHORT = 0x04
DECODE = 0x08
CHECKED = 0x80

# ----------------------------------------------------------------------------
# Header and segment checks
# ----------------------------------------------------------------------------


def make_header(lcup, lref, planes, passes, reserved=0):
    return (lcup & 0x7FF) | ((lref & 0x7FF) << 11) | ((planes & 15) << 22) | ((passes & 3) << 26) | ((reserved & 15) << 28)


def parse_header(word):
    return {
        "lcup": word & 0x7FF,
        "lref": (word >> 11) & 0x7FF,
        "planes": (word >> 22) & 15,
        "passes": (word >> 26) & 3,
    }


class Segment:
    """One segment as the dispatcher and a decoder see it."""

    def __init__(self, words):
        header = parse_header(words[0])
        payload = words[1:]
        self.header_word = words[0]
        self.planes = header["planes"]
        self.passes = header["passes"]
        self.flags = 0

        # payload beyond the half is dropped
        if len(payload) > PAYLOAD_WORDS:
            self.flags |= OVERLONG
            payload = payload[:PAYLOAD_WORDS]
        self.words = len(payload)

        # lengths are clamped to the half
        lcup = header["lcup"]
        lref = header["lref"]
        if lcup + lref > HALF_BYTES:
            self.flags |= CLAMPED
            lcup = min(lcup, HALF_BYTES)
            lref = HALF_BYTES - lcup
        self.lcup = lcup
        self.lref = lref

        if 4 * self.words < lcup + lref:
            self.flags |= SHORT

        # half contents, zero at and beyond the last payload word
        half = bytearray(HALF_BYTES)
        for index, word in enumerate(payload):
            half[4 * index:4 * index + 4] = word.to_bytes(4, "little")
        self.half = bytes(half)

        self.result = htj2k.decode_block(self.half, lcup, lref, self.planes, self.passes)
        if self.result.error:
            self.flags |= DECODE
        self.samples = htj2k.sample_values(self.result, self.planes, self.passes) if self.passes and not self.result.error else htj2k.grid()

    @property
    def checked(self):
        return self.flags == 0

    @property
    def status(self):
        return self.flags | (CHECKED if self.checked else 0)


def split_segments(stream):
    """Split (word, last) pairs into word lists, one per segment."""
    segments = []
    current = []
    for word, last in stream:
        current.append(word)
        if last:
            segments.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a segment")
    return segments


def segment_stream(header, payload):
    words = [header] + list(payload)
    return [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


def bytes_to_words(data):
    data = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(data[index:index + 4], "little") for index in range(0, len(data), 4)]


# ----------------------------------------------------------------------------
# Samples, beats and tags
# ----------------------------------------------------------------------------


def beat_data(samples, stripe, pair):
    value = 0
    for row_offset in range(4):
        for column_offset in range(2):
            sample = samples[4 * stripe + row_offset][2 * pair + column_offset]
            value |= (sample & 0xFFFF) << (32 * row_offset + 16 * column_offset)
    return value


def beat_tag(block_number, stripe, pair):
    return ((block_number % (1 << BLOCK_NUMBER_BITS)) << 7) | (stripe << 4) | pair


def block_beats(samples, block_number):
    """Beats of one block in scan order, as (data, tag) pairs."""
    return [(beat_data(samples, stripe, pair), beat_tag(block_number, stripe, pair))
            for stripe in range(8) for pair in range(16)]


# ----------------------------------------------------------------------------
# Dispatcher placement
# ----------------------------------------------------------------------------


class Dispatcher:
    """Round-robin from the last decoder served among decoders with a free
    half. Within a decoder the halves are used alternately."""

    def __init__(self):
        self.last_served = DECODERS - 1
        self.busy = [[False, False] for _ in range(DECODERS)]
        self.next_half = [0] * DECODERS
        self.block_number = 0

    def free(self, decoder):
        return not all(self.busy[decoder])

    def place(self):
        """Return (decoder, half, block number) for the next header, or None while no half is free."""
        for step in range(1, DECODERS + 1):
            decoder = (self.last_served + step) % DECODERS
            half = self.next_half[decoder]
            if not self.busy[decoder][half]:
                self.busy[decoder][half] = True
                self.next_half[decoder] = 1 - half
                self.last_served = decoder
                number = self.block_number
                self.block_number = (self.block_number + 1) % (1 << BLOCK_NUMBER_BITS)
                return decoder, half, number
        return None

    def release(self, decoder, half):
        self.busy[decoder][half] = False


def error_register(segments, decoders):
    """Sticky ERROR value after the segments, given the decoder of each."""
    value = 0
    for segment, decoder in zip(segments, decoders):
        value |= segment.flags & (OVERLONG | CLAMPED | SHORT)
        if segment.flags & DECODE:
            value |= 1 << (4 + decoder)
    return value


# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

BIST_WORDS = 512
MISR_POLYNOMIAL = 0x04C11DB7
DATA_ZERO = 0x00000000
DATA_ONE = 0xFFFFFFFF

MARCH_C_MINUS = (
    ("up", (("w", DATA_ZERO),)),
    ("up", (("r", DATA_ZERO), ("w", DATA_ONE))),
    ("up", (("r", DATA_ONE), ("w", DATA_ZERO))),
    ("down", (("r", DATA_ZERO), ("w", DATA_ONE))),
    ("down", (("r", DATA_ONE), ("w", DATA_ZERO))),
    ("up", (("r", DATA_ZERO),)),
)


def misr_fold(misr, data):
    feedback = MISR_POLYNOMIAL if misr & 0x80000000 else 0
    return ((misr << 1) & 0xFFFFFFFF) ^ feedback ^ data


PORT_ZERO = 1
PORT_ONE = 2
BOTH_PORTS = PORT_ZERO | PORT_ONE

# fault kinds
STUCK = 0
TRANSITION = 1
COUPLING_RISE = 2
COUPLING_FALL = 3


class SramFault:
    """One fault of a 512x32 SRAM at bit `bit` of word `address`.

    STUCK          reads on the ports of the mask see `value`, the cell keeps
                   what was written
    TRANSITION     a write never changes the cell to `value`
    COUPLING_RISE  a write that raises the same bit of word `aggressor` sets
                   the cell to `value`
    COUPLING_FALL  likewise when that bit falls
    """

    def __init__(self, address, bit, value, ports=BOTH_PORTS, kind=STUCK, aggressor=0):
        if kind != STUCK and ports != BOTH_PORTS:
            raise ValueError("a transition or coupling fault is a cell fault, seen by both ports")
        if kind in (COUPLING_RISE, COUPLING_FALL) and aggressor == address:
            raise ValueError("aggressor and victim of a coupling fault are different words")
        self.address = address
        self.bit = bit
        self.value = value
        self.ports = ports
        self.kind = kind
        self.aggressor = aggressor if kind in (COUPLING_RISE, COUPLING_FALL) else 0


def set_bit(word, bit, value):
    return (word | (1 << bit)) if value else (word & ~(1 << bit))


class SramModel:
    """512x32 SRAM with an optional fault. A stuck-at fault given as a tuple
    (address, bit, value, ports) acts on the reads of the ports in the mask:
    a stuck cell is seen by both, a read-path fault by one."""

    def __init__(self, fault=None, fill=0):
        self.cells = [fill] * BIST_WORDS
        if isinstance(fault, tuple):
            fault = SramFault(*fault)
        self.fault = fault

    def write(self, address, data):
        fault = self.fault
        old = self.cells[address]
        if fault and fault.kind == TRANSITION and address == fault.address:
            if (data >> fault.bit) & 1 == fault.value and (old >> fault.bit) & 1 != fault.value:
                data = set_bit(data, fault.bit, 1 - fault.value)
        self.cells[address] = data
        if fault and fault.kind in (COUPLING_RISE, COUPLING_FALL) and address == fault.aggressor:
            before = (old >> fault.bit) & 1
            after = (data >> fault.bit) & 1
            if (before, after) == ((0, 1) if fault.kind == COUPLING_RISE else (1, 0)):
                self.cells[fault.address] = set_bit(self.cells[fault.address], fault.bit, fault.value)

    def read(self, address, port):
        data = self.cells[address]
        fault = self.fault
        if fault and fault.kind == STUCK and address == fault.address and fault.ports & (1 << port):
            data = set_bit(data, fault.bit, fault.value)
        return data


def run_bist(sram=None):
    """Return (pass, (signature of port 0, signature of port 1), reads) of
    March C- on one SRAM."""
    sram = sram or SramModel()
    misrs = [0, 0]
    passed = True
    reads = 0
    for order, operations in MARCH_C_MINUS:
        addresses = range(BIST_WORDS) if order == "up" else range(BIST_WORDS - 1, -1, -1)
        for address in addresses:
            for kind, data in operations:
                if kind == "w":
                    sram.write(address, data)
                    continue
                for port in (0, 1):
                    read = sram.read(address, port)
                    passed = passed and read == data
                    misrs[port] = misr_fold(misrs[port], read)
                reads += 1
    return passed, tuple(misrs), reads


def run_bist_any_start(fault):
    """March C- result of a faulty SRAM, or None when it depends on what the
    SRAM held before the run."""
    results = {run_bist(SramModel(fault, fill))[:2] for fill in (0, DATA_ONE)}
    return results.pop() if len(results) == 1 else None
