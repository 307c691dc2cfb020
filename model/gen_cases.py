#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench vectors under tests/cases
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import htj2k  # noqa: E402
import mullion  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
SIZE = htj2k.SIZE
MAGNITUDE_CEILING = (1 << htj2k.OUTPUT_BITS) - 1

# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------


class Texture:
    """Fixed random draws of a subband-like block. Samples scale with one
    factor, so the coded size grows with it."""

    def __init__(self, rng):
        # smooth activity field on a 5x5 grid
        coarse = [[math.exp(0.9 * rng.gauss(0.0, 1.0)) for _ in range(5)] for _ in range(5)]
        angle = rng.uniform(0.0, math.pi)
        offset = rng.uniform(-8.0, 8.0)
        edge_gain = rng.choice((1.0, 3.0, 6.0))
        self.base = []
        for row in range(SIZE):
            line = []
            for column in range(SIZE):
                y = row / (SIZE - 1) * 4
                x = column / (SIZE - 1) * 4
                y0 = min(int(y), 3)
                x0 = min(int(x), 3)
                fy = y - y0
                fx = x - x0
                activity = ((1 - fy) * ((1 - fx) * coarse[y0][x0] + fx * coarse[y0][x0 + 1])
                            + fy * ((1 - fx) * coarse[y0 + 1][x0] + fx * coarse[y0 + 1][x0 + 1]))
                distance = abs((column - 15.5) * math.cos(angle) + (row - 15.5) * math.sin(angle) - offset)
                if distance < 1.5:
                    activity *= edge_gain
                magnitude = -math.log(1.0 - rng.random()) * activity
                sign = -1 if rng.random() < 0.5 else 1
                line.append(sign * magnitude)
            self.base.append(line)

    def values(self, scale):
        return [[max(-MAGNITUDE_CEILING, min(MAGNITUDE_CEILING, int(scale * value))) for value in line]
                for line in self.base]


def payload_words(block):
    return -(-(len(block.cleanup) + len(block.refinement)) // 4)


def encode_to_size(texture, planes, passes, target_words, exact=False):
    """Encode at the largest scale whose segment fits target_words (header
    included). With exact set, the cleanup segment is then filled up to the
    target."""
    low = -6.0
    high = 12.0
    best = htj2k.encode_block(texture.values(math.exp(low)), planes, passes)
    for _ in range(22):
        middle = (low + high) / 2
        block = htj2k.encode_block(texture.values(math.exp(middle)), planes, passes)
        if 1 + payload_words(block) <= target_words:
            low = middle
            best = block
        else:
            high = middle
    fill = 4 * (target_words - 1) - len(best.cleanup) - len(best.refinement)
    if exact and fill > 0:
        best.cleanup = htj2k.pad_cleanup(best.cleanup, len(best.cleanup) + fill)
    return best


def typical_block(rng, target_words, passes, exact=False):
    planes = rng.choice((0, 1, 2)) if passes == 1 else rng.choice((1, 2, 3))
    return encode_to_size(Texture(rng), planes, passes, target_words, exact)


def dense_block(rng, planes, passes, dense_rows):
    """Full-scale random magnitudes in dense_rows, sparse texture elsewhere."""
    texture = Texture(rng)
    values = texture.values(0.6)
    for row in dense_rows:
        for column in range(SIZE):
            magnitude = rng.randrange(1 << 13, 1 << 15)
            values[row][column] = -magnitude if rng.random() < 0.5 else magnitude
    return htj2k.encode_block(values, planes, passes)


def band_block(rng, rows, low_bits, high_bits):
    """Cleanup-only block whose rows hold magnitudes of low_bits to
    high_bits bits, with every other sample zero."""
    values = [[0] * SIZE for _ in range(SIZE)]
    for row in rows:
        for column in range(SIZE):
            magnitude = rng.randrange(1 << (low_bits - 1), 1 << high_bits)
            values[row][column] = -magnitude if rng.random() < 0.5 else magnitude
    return htj2k.encode_block(values, 0, 1)


def region_density(block, rows):
    bits = sum(block.magsgn_bits[row][column] for row in rows for column in range(SIZE))
    return bits / (len(rows) * SIZE)


def sparse_block(rng):
    """A few small samples anywhere and one in the bottom two stripes, with
    three passes."""
    planes = rng.choice((1, 2, 3))
    values = [[0] * SIZE for _ in range(SIZE)]
    count = rng.choice((0, 1, 2, 3, 5, 8, 12))
    positions = [(rng.randrange(SIZE), rng.randrange(SIZE)) for _ in range(count)]
    positions.append((rng.randrange(SIZE - 8, SIZE), rng.randrange(SIZE)))
    for row, column in positions:
        magnitude = rng.randrange(1 << planes, 16 << planes)
        values[row][column] = -magnitude if rng.random() < 0.5 else magnitude
    return htj2k.encode_block(values, planes, 3)


def full_block(rng):
    """Every sample significant, so the SigProp pass codes no bit and the
    MagRef bits fill the refinement segment."""
    planes = rng.choice((1, 2))
    ceiling = rng.choice((2, 4)) << planes
    values = [[rng.randrange(1 << planes, ceiling) * rng.choice((-1, 1)) for _ in range(SIZE)]
              for _ in range(SIZE)]
    return htj2k.encode_block(values, planes, 3)


def block_half(block):
    data = block.cleanup + block.refinement
    return bytes(data) + bytes(htj2k.HALF_BYTES - len(data))


def stream_range(block, stream):
    half = block_half(block)
    lcup = len(block.cleanup)
    scup = htj2k.suffix_length(half, lcup)
    return htj2k.stream_ranges(lcup, len(block.refinement), scup)[stream]


def decoded_samples(block, short_stream=None):
    """Samples of a block as the model decodes it. With short_stream, that
    stream gives its padding in place of the last four bytes of its range."""
    half = block_half(block)
    plain = htj2k.stream_bytes
    short_range = stream_range(block, short_stream) if short_stream else None

    def shortened(source, first, count, step, padding, last_byte_mask=0):
        if (first, count, step, padding) != short_range:
            return plain(source, first, count, step, padding, last_byte_mask)

        def generate():
            for index in range(max(0, count - 4)):
                yield source[first + step * index]
            while True:
                yield padding
        return generate()

    # decode_block reads every stream through htj2k.stream_bytes, so the
    # shortened stream is swapped in for this one call.
    htj2k.stream_bytes = shortened
    try:
        result = htj2k.decode_block(half, len(block.cleanup), len(block.refinement), block.planes, block.passes)
    finally:
        htj2k.stream_bytes = plain
    if result.error:
        return None
    return htj2k.sample_values(result, block.planes, block.passes)


def tail_keys(block, wanted):
    """The keys of wanted, (stream, first byte mod 4, length mod 4), that
    the block's MEL and MagRef ranges meet with last four bytes that change
    the samples."""
    keys = set()
    plain = None
    for stream in ("mel", "magref"):
        first, count, _, _ = stream_range(block, stream)
        key = (stream, first % 4, count % 4)
        if count == 0 or key not in wanted:
            continue
        plain = plain or decoded_samples(block)
        if decoded_samples(block, stream) != plain:
            keys.add(key)
    return keys


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------


def block_segment(block, reserved=0, extra_words=()):
    header = mullion.make_header(len(block.cleanup), len(block.refinement), block.planes, block.passes, reserved)
    payload = mullion.bytes_to_words(block.cleanup + block.refinement) + list(extra_words)
    return [header] + payload


def write_case(name, segments, note):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    models = [mullion.Segment(words) for words in segments]

    lines = []
    for words in segments:
        for index, word in enumerate(words):
            last = int(index == len(words) - 1)
            lines.append(f"{(last << 32) | word:09x}")
    with open(os.path.join(folder, "segments.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for number, model in enumerate(models):
            for data, _ in mullion.block_beats(model.samples, number):
                handle.write(f"{data if model.checked else 0:032x}\n")

    with open(os.path.join(folder, "blocks.hex"), "w") as handle:
        for model in models:
            handle.write(f"{model.status:02x}\n")

    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.write(f"{len(segments):08x}\n{len(lines):08x}\n")

    flags = 0
    for model in models:
        flags |= model.flags
    print(f"{name}: {len(segments)} segments, {len(lines)} words, {sum(model.checked for model in models)} checked, "
          f"flags {flags:02x} ({note})")
    return models


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def workload_case():
    rng = random.Random(1701)
    count = 80
    targets = [64, 160] + [int(round(rng.triangular(64, 160, 96))) for _ in range(count - 2)]
    passes = [1 + index % 3 for index in range(count)]
    order = list(range(count))
    rng.shuffle(order)
    segments = []
    for index in order:
        block = typical_block(rng, targets[index], passes[index], exact=index < 2)
        segments.append(block_segment(block))
    models = write_case("workload", segments, "throughput mix")

    sizes = [len(words) for words in segments]
    mix = {passes: sum(1 for model in models if model.passes == passes) for passes in (1, 2, 3)}
    print(f"workload: words per segment with header average {sum(sizes) / len(sizes):.1f}, "
          f"min {min(sizes)}, max {max(sizes)}; passes 1/2/3: {mix[1]}/{mix[2]}/{mix[3]}")
    if any(not model.checked for model in models):
        raise SystemExit("workload holds a malformed block")


def dense_case():
    rng = random.Random(4242)
    middle = range(8, 16)
    bottom = range(24, 32)
    blocks = [
        (dense_block(rng, 0, 1, middle), middle),
        (typical_block(rng, 100, 3), middle),
        (dense_block(rng, 1, 3, middle), middle),
        (typical_block(rng, 90, 1), middle),
        (dense_block(rng, 0, 1, bottom), bottom),
    ]
    for block, rows in blocks:
        density = region_density(block, rows)
        print(f"dense: PASSES {block.passes}, {len(block.cleanup) + len(block.refinement)} bytes, "
              f"rows {rows[0]} to {rows[-1]} at {density:.2f} MagSgn bits per sample")
    blocks = [block for block, _ in blocks]
    write_case("dense", [block_segment(block) for block in blocks], "dense region beside normal blocks")


# The single blocks come first, one for each magnitude width from 6 to 12
# bits, and the bench sends each alone. The stream follows, back to back.
BAND_SINGLE_BITS = range(6, 13)
BAND_STREAM_BLOCKS = 60


def band_case():
    rng = random.Random(2718)
    middle = range(8, 16)
    blocks = [band_block(rng, middle, bits, bits) for bits in BAND_SINGLE_BITS]
    for bits, block in zip(BAND_SINGLE_BITS, blocks):
        print(f"band: single block, rows 8 to 15 of {bits} magnitude bits at "
              f"{region_density(block, middle):.2f} MagSgn bits per sample")

    densities = []
    for _ in range(BAND_STREAM_BLOCKS):
        height = rng.randrange(4, 9)
        top = rng.randrange(SIZE - height + 1)
        rows = range(top, top + height)
        block = band_block(rng, rows, 9, 10)
        densities.append(region_density(block, rows))
        blocks.append(block)
    segments = [block_segment(block) for block in blocks]
    models = write_case("band", segments, "MagSgn bands below the stream's rate")

    sizes = [len(words) for words in segments]
    stream = sizes[len(BAND_SINGLE_BITS):]
    print(f"band: stream words per segment with header average {sum(stream) / len(stream):.1f}, "
          f"max {max(stream)}; bands at {min(densities):.2f} to {max(densities):.2f} MagSgn bits per sample")
    if max(sizes) >= 128 or any(not model.checked for model in models):
        raise SystemExit("band holds a segment of 128 words or more, or a malformed block")


def malformed_case():
    rng = random.Random(9001)
    segments = []

    def good(target=90, passes=3, reserved=0):
        segments.append(block_segment(typical_block(rng, target, passes), reserved))

    # payload of 300 words
    good()
    block = typical_block(rng, 120, 2)
    filler = [rng.getrandbits(32) for _ in range(300 - payload_words(block))]
    segments.append(block_segment(block, extra_words=filler))
    good(passes=1)

    # LCUP 1020 and LREF 200, clamped to LREF 4
    block = typical_block(rng, 150, 3)
    cleanup = htj2k.pad_cleanup(block.cleanup, 1020)
    header = mullion.make_header(1020, 200, block.planes, 3)
    segments.append([header] + mullion.bytes_to_words(cleanup + block.refinement[:4]))
    good(passes=2)

    # seg_last early, inside the refinement segment and inside the cleanup segment
    block = typical_block(rng, 140, 3)
    words = block_segment(block)
    cut = 1 + (len(block.cleanup) + len(block.refinement) // 2) // 4
    segments.append(words[:cut])
    good()
    block = typical_block(rng, 140, 1)
    segments.append(block_segment(block)[:1 + len(block.cleanup) // 8])
    good(passes=1)

    # seg_last late: 40 words beyond the lengths, under 256
    block = typical_block(rng, 110, 3)
    segments.append(block_segment(block, extra_words=[rng.getrandbits(32) for _ in range(40)]))
    good(passes=2)

    # Scup above LCUP, then Scup of 1
    for scup in (None, 1):
        block = typical_block(rng, 80, 1)
        cleanup = bytearray(block.cleanup)
        lcup = len(cleanup)
        value = lcup + 5 if scup is None else scup
        cleanup[lcup - 1] = value >> 4
        cleanup[lcup - 2] = (cleanup[lcup - 2] & 0xF0) | (value & 15)
        block.cleanup = bytes(cleanup)
        segments.append(block_segment(block))
        good()

    # PASSES 0 with payload, PASSES 0 without payload
    block = typical_block(rng, 70, 3)
    words = block_segment(block)
    words[0] = mullion.make_header(len(block.cleanup), len(block.refinement), block.planes, 0)
    segments.append(words)
    segments.append([mullion.make_header(0, 0, 0, 0)])
    good(passes=1)

    # LCUP 0 with PASSES 1, and refinement passes with PLANES 0
    segments.append([mullion.make_header(0, 0, 2, 1)])
    block = typical_block(rng, 90, 2)
    words = block_segment(block)
    words[0] = mullion.make_header(len(block.cleanup), len(block.refinement), 0, 2)
    segments.append(words)
    good()

    # magnitude beyond 15 bits at PLANES 3, and an exponent bound of 17
    values = Texture(rng).values(1.0)
    values[10][11] = 1 << 15
    segments.append(block_segment(htj2k.encode_block(values, 3, 1, check_range=False)))
    good(passes=2)
    values = Texture(rng).values(1.0)
    values[20][7] = -((1 << 15) + 5)
    segments.append(block_segment(htj2k.encode_block(values, 0, 1, check_range=False)))

    # reserved header bits set on good blocks
    good(passes=1, reserved=0xA)
    good(passes=3, reserved=0x5)
    write_case("malformed", segments, "malformed segments among good blocks")


def small_case():
    rng = random.Random(77)
    segments = []
    for index in range(8):
        target = rng.randrange(16, 48)
        segments.append(block_segment(typical_block(rng, target, 1 + index % 3)))
    write_case("small", segments, "short typical segments")


def sparse_case():
    rng = random.Random(6174)
    wanted = {(stream, first, length) for stream in ("mel", "magref") for first in range(4) for length in range(4)}
    blocks = []
    for _ in range(2500):
        block = sparse_block(rng)
        found = tail_keys(block, wanted)
        if found:
            wanted -= found
            blocks.append(block)
        if not wanted:
            break

    # The count is kept one above a multiple of four, so that each pass of
    # the case meets the decoders in another order.
    full = (1 - len(blocks)) % 4
    full += 4 if full < 2 else 0
    full_rng = random.Random(6175)
    blocks += [full_block(full_rng) for _ in range(full)]
    write_case("sparse", [block_segment(block) for block in blocks], "stream tails at byte offsets")
    print(f"sparse: {32 - len(wanted)} of 32 MEL and MagRef alignments with a tail that counts, "
          f"{full} blocks significant everywhere")


def refine_case():
    rng = random.Random(5081)
    segments = []
    while len(segments) < 17:
        planes = rng.choice((1, 2, 3))
        block = htj2k.encode_block(Texture(rng).values(math.exp(rng.uniform(-1.8, 0.5))), planes, 3)
        if 8 <= len(block.refinement) <= 30 and len(block.cleanup) + len(block.refinement) < 500:
            segments.append(block_segment(block))
    write_case("refine", segments, "three passes, short refinement segments")


def sigprop_tail_block(rng, first, length_bytes):
    """A two-pass block whose cleanup segment starts the SigProp range at
    first mod 4 and whose SigProp segment is cut to length_bytes mod 4, so
    that the pass reads on into the padding of the range's last word. None
    when no cut of this block lets those padding bytes change the samples."""
    block = typical_block(rng, rng.randrange(40, 90), 2)
    lcup = len(block.cleanup)
    if lcup % 4 != first:
        block.cleanup = htj2k.pad_cleanup(block.cleanup, lcup + (first - lcup) % 4)
    sigprop = block.refinement
    cuts = [cut for cut in range(len(sigprop) // 3, len(sigprop)) if cut % 4 == length_bytes]
    rng.shuffle(cuts)
    spare = bytes([0xFF] * (4 - length_bytes))
    for cut in cuts:
        plain = htj2k.decode_segments(block.cleanup, sigprop[:cut], block.planes, 2)
        ones = htj2k.decode_segments(block.cleanup, sigprop[:cut] + spare, block.planes, 2)
        if plain.error or ones.error:
            continue
        if htj2k.sample_values(plain, block.planes, 2) != htj2k.sample_values(ones, block.planes, 2):
            block.refinement = sigprop[:cut]
            return block
    return None


def split_suffix(cleanup, planes, passes, refinement, gap):
    """Open a gap of unused bytes between the MEL and VLC data of a cleanup
    segment, which raises Scup by the gap. The gap goes at the first point
    where the block still decodes to its own samples."""
    lcup = len(cleanup)
    scup = htj2k.suffix_length(cleanup, lcup)
    wanted = htj2k.sample_values(htj2k.decode_segments(cleanup, refinement, planes, passes), planes, passes)
    grown = scup + gap
    for split in range(lcup - scup, lcup - 1):
        body = bytearray(cleanup[:split] + bytes(gap) + cleanup[split:lcup - 1])
        body[-1] = (body[-1] & 0xF0) | (grown & 15)
        candidate = bytes(body) + bytes([grown >> 4])
        result = htj2k.decode_segments(candidate, refinement, planes, passes)
        if not result.error and htj2k.sample_values(result, planes, passes) == wanted:
            return candidate
    raise SystemExit("no split of the suffix keeps the samples")


def corners_case():
    rng = random.Random(3117)
    blocks = []

    # SigProp read past LREF, at every start and length mod 4
    for first in range(4):
        for length_bytes in (1, 2, 3):
            for _ in range(50):
                block = sigprop_tail_block(rng, first, length_bytes)
                if block:
                    blocks.append(block)
                    break
            else:
                raise SystemExit(f"no SigProp tail at start {first} and length {length_bytes} mod 4")

    # Scup of 512 and more
    for passes, suffix in ((1, 515), (3, 650), (2, 780)):
        block = typical_block(rng, 60, passes)
        gap = suffix - htj2k.suffix_length(block.cleanup, len(block.cleanup))
        block.cleanup = split_suffix(block.cleanup, block.planes, passes, block.refinement, gap)
        blocks.append(block)

    # significant everywhere
    full_rng = random.Random(3118)
    blocks += [full_block(full_rng) for _ in range(2)]
    write_case("corners", [block_segment(block) for block in blocks], "SigProp past LREF, Scup of 512 and more")
    suffixes = [htj2k.suffix_length(block.cleanup, len(block.cleanup)) for block in blocks]
    print(f"corners: Scup {', '.join(str(value) for value in suffixes if value >= 512)}; "
          f"SigProp lengths {', '.join(str(len(block.refinement)) for block in blocks[:12])}")


# Faults of the BIST runs. The first two are also decoded after their run
# (bench run bist_resets). Its stuck cell lies in the upper half of decoder
# 3's segment SRAM, at a word beyond the payload of every segment that the
# run sends, so the blocks decoded in the same run keep their samples, and
# its read-path fault is on port 0 of decoder 2's coefficient SRAM, which
# decoding only writes.
DECODED_FAULTS = (
    (3, mullion.SramFault(0x1A7, 21, 1, mullion.BOTH_PORTS)),
    (6, mullion.SramFault(0x0C5, 14, 0, mullion.PORT_ZERO)),
)

# Campaign faults: every SRAM with a fault on the read data of port 0, of
# port 1 and with a stuck cell, at drawn words and bits, then faults between
# cells that March C- must find. Each coupling fault acts on the same bit of
# two words, once with the aggressor below the victim and once above.
CELL_FAULTS = (
    (1, mullion.SramFault(0x13B, 5, 1, kind=mullion.COUPLING_RISE, aggressor=0x040)),
    (7, mullion.SramFault(0x022, 30, 0, kind=mullion.COUPLING_RISE, aggressor=0x1F0)),
    (4, mullion.SramFault(0x0FF, 0, 0, kind=mullion.COUPLING_FALL, aggressor=0x100)),
    (2, mullion.SramFault(0x0A9, 17, 1, kind=mullion.TRANSITION)),
)


FAULT_RECORD_LINES = 10


def campaign_faults():
    rng = random.Random(6145)
    faults = list(DECODED_FAULTS)
    for sram in range(8):
        for ports in (mullion.PORT_ZERO, mullion.PORT_ONE, mullion.BOTH_PORTS):
            address = rng.randrange(512)
            bit = rng.randrange(32)
            value = rng.randrange(2)
            if any(known == sram and fault.ports == ports for known, fault in DECODED_FAULTS):
                continue
            faults.append((sram, mullion.SramFault(address, bit, value, ports)))
    return faults + list(CELL_FAULTS)


def bist_case():
    folder = os.path.join(CASES, "bist")
    os.makedirs(folder, exist_ok=True)
    passed, signatures, reads = mullion.run_bist()
    if not passed:
        raise SystemExit("fault-free SRAM model fails March C-")
    with open(os.path.join(folder, "signature.hex"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in signatures))
    print(f"bist: {reads} reads per port, signatures {signatures[0]:08x} and {signatures[1]:08x}")

    # A result that depends on the SRAM's contents before the run could not
    # be expected of the bench, whose SRAMs start at random.
    lines = []
    for sram, fault in campaign_faults():
        result = mullion.run_bist_any_start(fault)
        if result is None:
            raise SystemExit(f"March C- result of the fault on SRAM {sram} depends on the SRAM's start")
        fault_passed, fault_signatures = result
        changed = [fault_signatures[port] != signatures[port] for port in (0, 1)]
        if fault_passed or changed != [bool(fault.ports & (1 << port)) for port in (0, 1)]:
            raise SystemExit(f"March C- result of the fault on SRAM {sram} does not follow its ports")
        lines += [sram, fault.address, fault.bit, fault.value, fault.ports, fault.kind, fault.aggressor,
                  int(fault_passed), *fault_signatures]
    print(f"bist: {len(lines) // FAULT_RECORD_LINES} fault records")
    with open(os.path.join(folder, "fault.hex"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in lines))


README = """\
.. ============================================================================
.. README.rst
.. Generated testbench vectors
.. ============================================================================

==========================
Mullion-T1 Test Vectors
==========================

1 Origin
========

Every file below this folder is generated by ``model/gen_cases.py`` from the
Python reference model in ``model/`` and must not be edited. The generator
uses fixed seeds, so ``make cases`` (which runs ``python3 model/gen_cases.py``)
rewrites the same files.

2 Files
=======

Each case folder holds the files in the following table. Every line is a
hexadecimal number for ``$readmemh``.

=============  ==================================================================
File           Line content
=============  ==================================================================
segments.hex   one input word: ``{3'b000, seg_last, seg_data[31:0]}``, 9 digits
expect.hex     one beat: ``coef_data[127:0]``, 32 digits, 128 lines per segment
               in scan order, all zero where the samples are not checked
blocks.hex     one segment: bit 7 samples checked, bit 0 OVERLONG, bit 1 CLAMPED,
               bit 2 SHORT, bit 3 DECODE
meta.hex       line 0 number of segments, line 1 number of lines in segments.hex
=============  ==================================================================

The folder ``bist`` holds the expected BIST results. In ``signature.hex``
line 0 is the MISR of port 0 of a fault-free SRAM after March C- and line 1
the MISR of its port 1. ``fault.hex`` holds a record of ten lines for each
fault that a bench run sets in the SRAM model, as the following table gives.

====  ==================================================================
Line  Content
====  ==================================================================
0     SRAM number, 0 to 3 for u_segmem0 to 3, 4 to 7 for u_coefmem0 to 3
1     word of the faulty cell
2     bit of the faulty cell
3     value: stuck value, value never written, or value forced
4     ports whose reads see the fault: 1 port 0, 2 port 1, 3 both
5     kind: 0 stuck-at, 1 transition, 2 coupling on a rising aggressor,
      3 coupling on a falling aggressor
6     aggressor word of a coupling fault, else 0
7     pass flag of the SRAM
8     MISR of port 0
9     MISR of port 1
====  ==================================================================

A stuck cell is seen by both ports, and a fault on the read data of one
port by that port alone. A transition fault keeps the cell from being
written to its value. A coupling fault sets the cell to its value when a
write raises, or lowers, the same bit of the aggressor word. Transition and
coupling faults are cell faults, seen by both ports. Every record's result
is the same whatever the SRAM held before the run.

3 Cases
=======

The cases are listed in the following table.

=========  =====================================================================
Case       Content
=========  =====================================================================
workload   80 typical blocks of one, two and three passes, 64 to 160 words each
dense      blocks whose rows 8 to 15, or 24 to 31, exceed 12.8 MagSgn bits
           per sample, between normal blocks
band       cleanup-only blocks with 4 to 8 rows of 9 and 10 magnitude bits and
           zeros elsewhere, after one block for each width of 6 to 12 bits in
           rows 8 to 15
malformed  overlong, clamped, short, late, bad Scup, PASSES 0, LCUP 0,
           PLANES 0 with refinement, magnitude overflow, among good blocks
small      8 short typical segments
sparse     blocks of few samples whose MEL and MagRef data reach the last word of
           their ranges, at many byte offsets, and blocks significant everywhere
refine     17 blocks of three passes with refinement segments of 8 to 30 bytes
corners    two-pass blocks whose SigProp pass reads past LREF into the padding,
           at every start and length mod 4, blocks with Scup of 512 to 780
           (unused bytes between the MEL and VLC data), and blocks significant
           everywhere
bist       expected BIST results, fault-free and with one fault in one SRAM: a
           fault on the read data of port 0, of port 1 and a stuck cell in
           every SRAM, coupling faults and a transition fault
=========  =====================================================================
"""


def main():
    os.makedirs(CASES, exist_ok=True)
    workload_case()
    dense_case()
    band_case()
    malformed_case()
    small_case()
    sparse_case()
    refine_case()
    corners_case()
    bist_case()
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README)


if __name__ == "__main__":
    main()
