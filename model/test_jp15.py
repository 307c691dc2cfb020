# ============================================================================
# test_jp15.py
# Cleanup decoding of OpenJPH code-blocks through jp15
# ============================================================================

import struct

import jp15
import numpy

import htj2k
from htj2k_tables import INITIAL_LINE_PAIR, OTHER_LINE_PAIRS

SOD = 0xFF93


class PacketHeader:
    """Packet header bits, MSB first, 7 bits after 0xFF."""

    def __init__(self, data, position):
        self.data = data
        self.position = position
        self.last = 0
        self.current = 0
        self.count = 0

    def bit(self):
        if self.count == 0:
            width = 7 if self.last == 0xFF else 8
            self.last = self.data[self.position]
            self.position += 1
            self.current = self.last & ((1 << width) - 1)
            self.count = width
        self.count -= 1
        return (self.current >> self.count) & 1

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def end(self):
        return self.position + (1 if self.last == 0xFF else 0)


def cleanup_segment(codestream):
    """Cleanup segment of the only code-block of a one-tile, one-resolution
    codestream without SOP or EPH markers (ITU-T T.800 | ISO/IEC 15444-1, B.10)."""
    position = 2
    while struct.unpack(">H", codestream[position:position + 2])[0] != SOD:
        length = struct.unpack(">H", codestream[position + 2:position + 4])[0]
        position += 2 + length
    header = PacketHeader(codestream, position + 2)
    assert header.bit() == 1, "empty packet"
    assert header.bit() == 1, "code-block not included"
    while header.bit() == 0:
        pass
    assert header.bit() == 0, "more than one coding pass"
    length_bits = 3
    while header.bit() == 1:
        length_bits += 1
    length = header.bits(length_bits)
    body = header.end()
    assert body + length + 2 == len(codestream)
    return codestream[body:body + length]


def decode_with_model(image):
    codestream = jp15.encode(image, num_decompositions=0, block_size=(32, 32))
    cleanup = cleanup_segment(codestream)
    assert 2 <= len(cleanup) <= htj2k.HALF_BYTES
    result = htj2k.decode_segments(cleanup, b"", 0, 1)
    assert result.error is None
    mu = numpy.array(result.mu)
    decoded = numpy.where(numpy.array(result.sign) == 1, -mu, mu)
    return decoded, result


def quad_keys():
    """Every (context, rho, u_off, emb) that a quad can be coded with."""
    keys = []
    for context in range(8):
        for rho in range(16):
            if rho == 0:
                if context:
                    keys.append((context, 0, 0, 0))
                continue
            keys.append((context, rho, 0, 0))
            keys += [(context, rho, 1, emb) for emb in range(1, 16) if emb & ~rho == 0]
    return keys


def place_quad(image, top, column, rho, u_off, emb):
    """Magnitudes that give the quad an exponent bound of 3 where u_off is
    set, and of 1 otherwise, with emb marking the samples at the bound."""
    for index, (row, col) in enumerate(htj2k.quad_samples(top, column)):
        if (rho >> index) & 1:
            magnitude = (4 if (emb >> index) & 1 else 2) if u_off else 1
            image[row, col] = -magnitude if (row + col) % 3 == 0 else magnitude


def crafted_images():
    """Images whose second quad of every pair in line pairs 0, 2, 4 ... 14
    takes one key each. The first quad and the row above set its context."""
    initial = quad_keys()
    other = quad_keys()
    images = []
    while initial or other:
        image = numpy.zeros((32, 32), numpy.int16)
        for pair in range(0, 16, 2):
            keys = initial if pair == 0 else other
            top = 2 * pair
            for first_quad in range(0, 16, 2):
                if not keys:
                    break
                context, rho, u_off, emb = keys.pop()
                column = 2 * (first_quad + 1)
                if pair == 0:
                    left = (1 if context & 1 else 0) | (4 if context & 2 else 0) | (8 if context & 4 else 0)
                else:
                    left = 4 if context & 2 else 0
                    image[top - 1, column] = context & 1
                    image[top - 1, column + 1] = (context >> 2) & 1
                place_quad(image, top, column - 2, left, 0, 0)
                place_quad(image, top, column, rho, u_off, emb)
        if image.any():
            images.append(image)
    return images


def test_openjph_cleanup_segments():
    rng = numpy.random.default_rng(2024)
    images = []
    for scale in (0.4, 2.0, 9.0):
        samples = rng.laplace(0.0, scale, (32, 32)) + 128
        images.append((samples.clip(1, 255).astype(numpy.uint8), -128))
    sparse = numpy.zeros((32, 32), numpy.int16)
    positions = rng.choice(1024, 70, replace=False)
    sparse.flat[positions] = (rng.integers(1, 1 << 14, 70) * rng.choice((-1, 1), 70)).astype(numpy.int16)
    images.append((sparse, 0))
    smooth = rng.laplace(0.0, 1.0, (32, 32)) * numpy.linspace(0.5, 60.0, 32)[None, :]
    images.append((smooth.clip(-32000, 32000).astype(numpy.int16), 0))
    images += [(image, 0) for image in crafted_images()]

    used = set()
    for image, offset in images:
        decoded, result = decode_with_model(image)
        assert numpy.array_equal(decoded, image.astype(int) + offset)
        for index, quad in enumerate(result.quads):
            if quad["context"] or quad["rho"]:
                used.add((index < 16, quad["context"], quad["rho"], quad["u_off"], quad["e_k"], quad["e_1"]))

    # every table entry was decoded from OpenJPH output
    for initial, table in ((True, INITIAL_LINE_PAIR), (False, OTHER_LINE_PAIRS)):
        entries = {(initial, code.context, code.rho, code.u_off, code.e_k, code.e_1) for code in table}
        assert entries <= used, sorted(entries - used)[:8]
