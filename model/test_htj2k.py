# ============================================================================
# test_htj2k.py
# Tables, byte-stream readers and HT block round trips
# ============================================================================

import random

import pytest

import gen_vlc_rom
import htj2k
from htj2k_tables import DECODE_ROM, ENCODE_INITIAL, ENCODE_OTHER, INITIAL_LINE_PAIR, OTHER_LINE_PAIRS, unpack_entry

# ----------------------------------------------------------------------------
# CxtVLC tables
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("table, entries", [(INITIAL_LINE_PAIR, 444), (OTHER_LINE_PAIRS, 358)])
def test_table_is_complete_prefix_code(table, entries):
    assert len(table) == entries
    for context in range(8):
        codes = [(code.codeword, code.length) for code in table if code.context == context]
        assert sum(1 << (7 - length) for _, length in codes) == 128
        for codeword, length in codes:
            assert codeword < 1 << length
            for other, other_length in codes:
                if (other, other_length) != (codeword, length) and length <= other_length:
                    assert other & ((1 << length) - 1) != codeword


@pytest.mark.parametrize("table", [INITIAL_LINE_PAIR, OTHER_LINE_PAIRS])
def test_table_entries_are_consistent(table):
    for code in table:
        assert code.e_1 & ~code.e_k == 0
        assert code.e_k & ~code.rho == 0
        if code.u_off == 0:
            assert code.e_k == 0
        if code.rho == 0:
            assert code.u_off == 0 and code.context != 0


def test_every_quad_has_a_codeword():
    for initial, choice in ((True, ENCODE_INITIAL), (False, ENCODE_OTHER)):
        for context in range(8):
            for rho in range(16):
                if context == 0 and rho == 0:
                    continue
                for emb in range(16):
                    if emb & ~rho:
                        continue
                    u_off = int(emb != 0)
                    assert (context, rho, u_off, emb) in choice, (initial, context, rho, emb)


def test_rom_matches_tables():
    for index, entry in enumerate(DECODE_ROM):
        initial = index >> 10
        context = (index >> 7) & 7
        window = index & 127
        length, u_off, rho, e_k, e_1 = unpack_entry(entry)
        table = INITIAL_LINE_PAIR if initial else OTHER_LINE_PAIRS
        matches = [code for code in table
                   if code.context == context and window & ((1 << code.length) - 1) == code.codeword]
        assert len(matches) == 1
        code = matches[0]
        assert (length, u_off, rho, e_k, e_1) == (code.length, code.u_off, code.rho, code.e_k, code.e_1)


def test_verilog_rom_is_current():
    with open(gen_vlc_rom.TARGET) as handle:
        assert handle.read() == gen_vlc_rom.render()


# ----------------------------------------------------------------------------
# Byte-stream readers
# ----------------------------------------------------------------------------


def source(data, padding):
    return htj2k.stream_bytes(bytes(data), 0, len(data), 1, padding)


def test_forward_reader_unstuffs_after_ff():
    reader = htj2k.ForwardReader(source([0xFF, 0x7F, 0x01], 0xFF))
    assert reader.read(8) == 0xFF
    assert reader.read(7) == 0x7F
    assert reader.read(8) == 0x01
    assert reader.read(8) == 0xFF


def test_reverse_reader_unstuffs_after_byte_above_8f():
    # reading order 0x7F (after the implied 0xFF), then 0x90, then 0x7F
    reader = htj2k.ReverseReader(source([0x7F, 0x90, 0x7F, 0x12], 0x00))
    assert reader.read(7) == 0x7F
    assert reader.read(8) == 0x90
    assert reader.read(7) == 0x7F
    assert reader.read(8) == 0x12
    assert reader.read(8) == 0x00


def test_vlc_reader_skips_scup_nibble():
    reader = htj2k.VlcReader(source([0xA3, 0x55], 0x00))
    assert reader.read(4) == 0xA
    assert reader.read(8) == 0x55
    stuffed = htj2k.VlcReader(source([0x72, 0x55], 0x00))
    assert stuffed.read(3) == 0x7
    assert stuffed.read(8) == 0x55


def test_mel_reader_is_msb_first():
    reader = htj2k.MelReader(source([0xFF, 0x40], 0xFF))
    assert [reader.bit() for _ in range(8)] == [1] * 8
    assert [reader.bit() for _ in range(7)] == [1, 0, 0, 0, 0, 0, 0]
    assert [reader.bit() for _ in range(3)] == [1, 1, 1]


# ----------------------------------------------------------------------------
# Round trips
# ----------------------------------------------------------------------------


def laplacian_block(rng, scale, dense_rows=()):
    values = []
    for row in range(htj2k.SIZE):
        line = []
        for _ in range(htj2k.SIZE):
            if row in dense_rows:
                magnitude = rng.randrange(1 << 13, 1 << 15)
            else:
                magnitude = min(int(rng.expovariate(1.0 / scale)), (1 << 15) - 1)
            line.append(-magnitude if rng.random() < 0.5 else magnitude)
        values.append(line)
    return values


def assert_round_trip(block, decoded):
    assert decoded.error is None
    assert decoded.sigma == block.sigma
    assert decoded.mu == block.mu
    for row in range(htj2k.SIZE):
        for column in range(htj2k.SIZE):
            if block.sigma[row][column]:
                assert decoded.sign[row][column] == block.sign[row][column]
            if block.sigprop[row][column]:
                assert decoded.sigprop_sign[row][column] == block.sigprop_sign[row][column]
    if block.passes >= 2:
        assert decoded.sigprop == block.sigprop
    if block.passes >= 3:
        assert decoded.refine == block.refine


@pytest.mark.parametrize("passes", [1, 2, 3])
def test_round_trip(passes):
    rng = random.Random(100 + passes)
    for trial in range(24):
        scale = rng.choice((0.3, 1.0, 3.0, 12.0, 60.0, 400.0, 4000.0))
        planes = rng.choice((0, 1, 2, 4)) if passes == 1 else rng.choice((1, 2, 4))
        block = htj2k.encode_block(laplacian_block(rng, scale), planes, passes)
        if len(block.cleanup) + len(block.refinement) > htj2k.HALF_BYTES:
            continue
        decoded = htj2k.decode_segments(block.cleanup, block.refinement, planes, passes)
        assert_round_trip(block, decoded)


def test_round_trip_dense_and_filled():
    rng = random.Random(7)
    block = htj2k.encode_block(laplacian_block(rng, 1.0, dense_rows=range(8, 16)), 0, 1)
    assert len(block.cleanup) <= htj2k.HALF_BYTES
    assert_round_trip(block, htj2k.decode_segments(block.cleanup, b"", 0, 1))
    block.cleanup = htj2k.pad_cleanup(block.cleanup, len(block.cleanup) + 37)
    assert_round_trip(block, htj2k.decode_segments(block.cleanup, b"", 0, 1))


def test_empty_block():
    block = htj2k.encode_block(htj2k.grid(), 2, 3)
    assert_round_trip(block, htj2k.decode_segments(block.cleanup, block.refinement, 2, 3))


def test_corrupt_stream_is_detected():
    rng = random.Random(11)
    block = htj2k.encode_block(laplacian_block(rng, 20.0), 1, 1)
    corrupt = bytearray(block.cleanup)
    corrupt[len(corrupt) - 4] ^= 0x5A
    decoded = htj2k.decode_segments(bytes(corrupt), b"", 1, 1)
    assert decoded.error is not None or decoded.mu != block.mu or decoded.sigma != block.sigma


# ----------------------------------------------------------------------------
# DECODE checks
# ----------------------------------------------------------------------------


def test_front_end_errors():
    rng = random.Random(12)
    block = htj2k.encode_block(laplacian_block(rng, 5.0), 1, 2)
    assert htj2k.decode_segments(block.cleanup, block.refinement, 0, 2).error
    assert htj2k.decode_segments(block.cleanup[:1], b"", 1, 1).error
    bad = bytearray(block.cleanup)
    bad[-1] = 0xFF
    assert htj2k.decode_segments(bytes(bad), b"", 1, 1).error
    bad[-1] = 0
    bad[-2] = 1
    assert htj2k.decode_segments(bytes(bad), b"", 1, 1).error
    assert htj2k.decode_segments(b"", b"", 0, 0).error is None


def test_magnitude_errors():
    values = htj2k.grid()
    values[5][6] = 1 << 15
    block = htj2k.encode_block(values, 3, 1, check_range=False)
    assert "magnitude" in htj2k.decode_segments(block.cleanup, b"", 3, 1).error
    values[5][6] = (1 << 15) - 8
    block = htj2k.encode_block(values, 3, 1)
    assert htj2k.decode_segments(block.cleanup, b"", 3, 1).error is None
    values[5][6] = (1 << 15) + 3
    block = htj2k.encode_block(values, 0, 1, check_range=False)
    assert "exponent bound" in htj2k.decode_segments(block.cleanup, b"", 0, 1).error
