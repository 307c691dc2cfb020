# ============================================================================
# test_mullion.py
# Array model: segment checks, samples, beats, dispatch, BIST
# ============================================================================

import filecmp
import os
import random

import gen_cases
import htj2k
import mullion

# ----------------------------------------------------------------------------
# Segment checks
# ----------------------------------------------------------------------------


def encoded_segment(passes=3, planes=2, seed=1, scale=8.0):
    rng = random.Random(seed)
    values = [[int(rng.expovariate(1.0 / scale)) * rng.choice((-1, 1)) for _ in range(32)] for _ in range(32)]
    block = htj2k.encode_block(values, planes, passes)
    return block, gen_cases.block_segment(block)


def test_header_fields():
    header = mullion.make_header(1020, 200, 9, 3, reserved=15)
    assert mullion.parse_header(header) == {"lcup": 1020, "lref": 200, "planes": 9, "passes": 3}
    assert header >> 28 == 15


def test_good_segment_decodes():
    block, words = encoded_segment()
    segment = mullion.Segment(words)
    assert segment.status == mullion.CHECKED
    expected = htj2k.sample_values(htj2k.decode_segments(block.cleanup, block.refinement, 2, 3), 2, 3)
    assert segment.samples == expected


def test_overlong_segment():
    _, words = encoded_segment()
    words = words + [0xDEADBEEF] * (301 - len(words))
    segment = mullion.Segment(words)
    assert segment.words == 256
    assert segment.flags & mullion.OVERLONG
    assert not segment.checked


def test_clamped_lengths():
    segment = mullion.Segment([mullion.make_header(1020, 200, 1, 1)] + [0] * 256)
    assert (segment.lcup, segment.lref) == (1020, 4)
    assert segment.flags & mullion.CLAMPED
    assert not segment.flags & mullion.SHORT
    segment = mullion.Segment([mullion.make_header(2000, 300, 1, 1)] + [0] * 256)
    assert (segment.lcup, segment.lref) == (1024, 0)


def test_short_segment_reads_zero():
    block, words = encoded_segment(passes=1)
    segment = mullion.Segment(words[:5])
    assert segment.flags & mullion.SHORT
    assert segment.half[16:] == bytes(1024 - 16)
    assert segment.flags & mullion.DECODE


def test_late_last_is_legal():
    _, words = encoded_segment()
    segment = mullion.Segment(words + [0xFFFFFFFF] * 30)
    assert segment.status == mullion.CHECKED


def test_passes_zero_gives_zeros():
    segment = mullion.Segment([mullion.make_header(0, 0, 0, 0)])
    assert segment.status == mullion.CHECKED
    assert all(sample == 0 for row in segment.samples for sample in row)
    segment = mullion.Segment([mullion.make_header(0, 0, 0, 1)])
    assert segment.flags == mullion.DECODE


# ----------------------------------------------------------------------------
# Samples, beats and tags
# ----------------------------------------------------------------------------


def test_sample_format_examples():
    result = htj2k.BlockResult()
    result.sigma[0][0] = 1
    result.mu[0][0] = 5
    assert htj2k.sample_values(result, 3, 1)[0][0] == 40
    result.refine[0][0] = 1
    assert htj2k.sample_values(result, 3, 3)[0][0] == 44
    assert htj2k.sample_values(result, 3, 2)[0][0] == 40
    result.sigprop[0][1] = 1
    result.sigprop_sign[0][1] = 1
    assert htj2k.sample_values(result, 3, 2)[0][1] == -4
    assert htj2k.sample_values(result, 3, 1)[0][1] == 0


def test_beat_layout_and_tag():
    samples = htj2k.grid()
    samples[4 * 2 + 3][2 * 5 + 1] = -2
    samples[4 * 2][2 * 5] = 7
    beats = mullion.block_beats(samples, (1 << 17) + 9)
    data, tag = beats[2 * 16 + 5]
    assert data == (0xFFFE << (32 * 3 + 16)) | 7
    assert tag == (9 << 7) | (2 << 4) | 5
    assert len(beats) == 128


# ----------------------------------------------------------------------------
# Dispatcher
# ----------------------------------------------------------------------------


def test_round_robin_placement():
    dispatcher = mullion.Dispatcher()
    placed = [dispatcher.place() for _ in range(8)]
    assert placed == [(0, 0, 0), (1, 0, 1), (2, 0, 2), (3, 0, 3), (0, 1, 4), (1, 1, 5), (2, 1, 6), (3, 1, 7)]
    assert dispatcher.place() is None
    dispatcher.release(2, 0)
    assert dispatcher.place() == (2, 0, 8)
    dispatcher.release(1, 0)
    dispatcher.release(3, 0)
    assert dispatcher.place() == (3, 0, 9)
    assert dispatcher.place() == (1, 0, 10)


def test_error_register():
    good = mullion.Segment([mullion.make_header(0, 0, 0, 0)])
    bad = mullion.Segment([mullion.make_header(0, 0, 0, 1)])
    clamped = mullion.Segment([mullion.make_header(1024, 1, 0, 0)] + [0] * 256)
    assert mullion.error_register([good, bad, clamped], [0, 2, 1]) == 0x40 | mullion.CLAMPED


# ----------------------------------------------------------------------------
# BIST
# ----------------------------------------------------------------------------


FAULT_FREE = (0x83A71AE9, 0x83A71AE9)


def test_bist_fault_free():
    passed, signatures, reads = mullion.run_bist()
    assert passed
    assert reads == 5 * 512
    assert signatures == FAULT_FREE


def test_bist_stuck_cell_changes_both_ports():
    for address, bit, value in ((0, 0, 1), (511, 31, 0), (200, 7, 1), (0x1A7, 21, 1)):
        passed, signatures, _ = mullion.run_bist(mullion.SramModel((address, bit, value, mullion.BOTH_PORTS)))
        assert not passed
        assert signatures[0] == signatures[1]
        assert signatures[0] != FAULT_FREE[0]


def test_bist_read_path_fault_changes_one_port():
    for address, bit, value in ((0, 0, 1), (511, 31, 0), (0xC5, 14, 0)):
        for port, mask in ((0, mullion.PORT_ZERO), (1, mullion.PORT_ONE)):
            passed, signatures, _ = mullion.run_bist(mullion.SramModel((address, bit, value, mask)))
            assert not passed
            assert signatures[port] != FAULT_FREE[port]
            assert signatures[1 - port] == FAULT_FREE[1 - port]


def test_bist_transition_fault():
    # Once M0 has written 0, a cell that never rises reads like a cell stuck
    # at 0. One that never falls depends on its value before the run.
    rising = mullion.SramFault(40, 3, 1, kind=mullion.TRANSITION)
    passed, signatures, _ = mullion.run_bist(mullion.SramModel(rising))
    assert not passed
    assert signatures[0] == signatures[1] != FAULT_FREE[0]
    assert (passed, signatures) == mullion.run_bist(mullion.SramModel((40, 3, 0, mullion.BOTH_PORTS)))[:2]
    assert mullion.run_bist_any_start(mullion.SramFault(40, 3, 0, kind=mullion.TRANSITION)) is None


def test_bist_coupling_faults_found_on_either_side():
    for kind in (mullion.COUPLING_RISE, mullion.COUPLING_FALL):
        for value in (0, 1):
            for victim, aggressor in ((100, 300), (300, 100)):
                fault = mullion.SramFault(victim, 9, value, kind=kind, aggressor=aggressor)
                passed, signatures, _ = mullion.run_bist(mullion.SramModel(fault))
                assert not passed
                assert signatures[0] == signatures[1] != FAULT_FREE[0]


def test_bist_coupling_needs_the_aggressor_edge():
    # A write of the value the aggressor already holds disturbs nothing.
    sram = mullion.SramModel(mullion.SramFault(5, 0, 1, kind=mullion.COUPLING_RISE, aggressor=6))
    sram.write(6, 0)
    assert sram.read(5, 0) == 0
    sram.write(6, 1)
    assert sram.read(5, 0) == 1 and sram.read(5, 1) == 1
    sram.write(5, 0)
    sram.write(6, 1)
    assert sram.read(5, 0) == 0


def test_bist_port_misrs_fold_alone():
    # one shift per read of each port, with nothing of the other port
    sram = mullion.SramModel((3, 0, 1, mullion.PORT_ONE))
    _, signatures, _ = mullion.run_bist(sram)
    misr = 0
    for order, operations in mullion.MARCH_C_MINUS:
        addresses = range(512) if order == "up" else range(511, -1, -1)
        for address in addresses:
            for kind, data in operations:
                if kind == "r":
                    misr = mullion.misr_fold(misr, data | (address == 3))
    assert signatures == (FAULT_FREE[0], misr)


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------


def test_vectors_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", str(tmp_path))
    gen_cases.small_case()
    gen_cases.bist_case()
    committed = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    for name in ("small/segments.hex", "small/expect.hex", "small/blocks.hex", "small/meta.hex", "bist/signature.hex",
                 "bist/fault.hex"):
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(committed, name), shallow=False), name


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_committed_vectors_match_model():
    committed = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    for name in ("workload", "dense", "malformed", "small", "sparse", "refine", "corners"):
        folder = os.path.join(committed, name)
        lines = read_hex(os.path.join(folder, "segments.hex"))
        assert all(line >> 33 == 0 for line in lines)
        segments = mullion.split_segments([(line & 0xFFFFFFFF, line >> 32) for line in lines])
        assert read_hex(os.path.join(folder, "meta.hex")) == [len(segments), len(lines)]
        models = [mullion.Segment(words) for words in segments]
        assert read_hex(os.path.join(folder, "blocks.hex")) == [model.status for model in models]
        expected = []
        for number, model in enumerate(models):
            expected += [data if model.checked else 0 for data, _ in mullion.block_beats(model.samples, number)]
        assert read_hex(os.path.join(folder, "expect.hex")) == expected, name


def fault_records():
    committed = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    lines = read_hex(os.path.join(committed, "bist", "fault.hex"))
    size = gen_cases.FAULT_RECORD_LINES
    assert lines and len(lines) % size == 0
    return [lines[first:first + size] for first in range(0, len(lines), size)]


def test_bist_signature_file():
    committed = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    assert tuple(read_hex(os.path.join(committed, "bist", "signature.hex"))) == FAULT_FREE


def test_bist_fault_case():
    records = fault_records()
    for sram, address, bit, value, ports, kind, aggressor, passed, signature0, signature1 in records:
        assert 0 <= sram < 8 and 0 <= address < 512 and 0 <= bit < 32 and value in (0, 1)
        assert not passed
        fault = mullion.SramFault(address, bit, value, ports, kind, aggressor)
        for fill in (0, 0xFFFFFFFF, 0x5A5A5A5A):
            assert (passed, (signature0, signature1)) == mullion.run_bist(mullion.SramModel(fault, fill))[:2]
        assert [signature0 != FAULT_FREE[0], signature1 != FAULT_FREE[1]] == [bool(ports & 1), bool(ports & 2)]


def test_bist_campaign_reaches_every_port():
    seen = {(record[0], record[4]) for record in fault_records() if record[5] == mullion.STUCK}
    assert seen == {(sram, ports) for sram in range(8)
                    for ports in (mullion.PORT_ZERO, mullion.PORT_ONE, mullion.BOTH_PORTS)}
    kinds = [record[5] for record in fault_records()]
    assert {mullion.TRANSITION, mullion.COUPLING_RISE, mullion.COUPLING_FALL} <= set(kinds)


def test_bist_decoded_faults_spare_the_small_case():
    # The bist_resets run also decodes the small case. Port 0 of every SRAM
    # is only written while decoding, and any other fault must sit in a
    # segment SRAM word beyond every payload of that case.
    committed = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    lines = read_hex(os.path.join(committed, "small", "segments.hex"))
    segments = mullion.split_segments([(line & 0xFFFFFFFF, line >> 32) for line in lines])
    longest = max(len(words) - 1 for words in segments)
    records = [tuple(record[:7]) for record in fault_records()]
    for sram, fault in gen_cases.DECODED_FAULTS:
        assert (sram, fault.address, fault.bit, fault.value, fault.ports, fault.kind, fault.aggressor) in records
        assert fault.kind == mullion.STUCK
        if fault.ports != mullion.PORT_ZERO:
            assert sram < 4
            assert longest <= fault.address % 256


def corner_reach(name):
    """Return the SigProp (start, length) pairs mod 4 of a committed case
    whose padding in the range's last word changes the samples, and the
    count of its blocks with Scup of 512 or more whose samples change when
    bit 9 of Scup is cleared."""
    committed = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    lines = read_hex(os.path.join(committed, name, "segments.hex"))
    segments = mullion.split_segments([(line & 0xFFFFFFFF, line >> 32) for line in lines])
    tails = set()
    long_suffixes = 0
    for model in (mullion.Segment(words) for words in segments):
        if not model.checked or model.passes == 0:
            continue
        cleanup = model.half[:model.lcup]
        refinement = model.half[model.lcup:model.lcup + model.lref]

        if model.passes == 2 and model.lref % 4 != 0:
            padding = bytes([0xFF] * (4 - model.lref % 4))
            ones = htj2k.decode_segments(cleanup, refinement + padding, model.planes, 2)
            if ones.error or htj2k.sample_values(ones, model.planes, 2) != model.samples:
                tails.add((model.lcup % 4, model.lref % 4))

        if model.result.scup >= 512:
            shortened = bytearray(cleanup)
            shortened[-1] &= 0xDF
            result = htj2k.decode_segments(bytes(shortened), refinement, model.planes, model.passes)
            if result.error or htj2k.sample_values(result, model.planes, model.passes) != model.samples:
                long_suffixes += 1
    return tails, long_suffixes


def test_corner_vectors_reach_their_corners():
    tails, long_suffixes = corner_reach("corners")
    assert tails == {(first, length) for first in range(4) for length in (1, 2, 3)}
    assert long_suffixes >= 3
