# ============================================================================
# htj2k.py
# HT block decoder and encoder for 32x32 code-blocks
# ============================================================================

from htj2k_tables import DECODE_ROM, ENCODE_INITIAL, ENCODE_OTHER, MEL_EXPONENT, rom_index, unpack_entry

SIZE = 32
HALF_BYTES = 1024

# Exponent bound above which the block is a DECODE error. It keeps every
# MagSgn field within 16 bits, which a legal block of 15-bit magnitudes never
# exceeds.
EXPONENT_LIMIT = 16
OUTPUT_BITS = 15

# ----------------------------------------------------------------------------
# Byte streams of one block
# ----------------------------------------------------------------------------


def suffix_length(half, lcup):
    return 16 * half[lcup - 1] + (half[lcup - 2] & 15)


def stream_ranges(lcup, lref, scup):
    """Return name -> (first byte, byte count, step, padding) for the five streams."""
    pcup = lcup - scup
    return {
        "magsgn": (0, pcup, 1, 0xFF),
        "mel": (pcup, scup - 1, 1, 0xFF),
        "vlc": (lcup - 2, scup - 1, -1, 0x00),
        "sigprop": (lcup, lref, 1, 0x00),
        "magref": (lcup + lref - 1, lref, -1, 0x00),
    }


def stream_bytes(half, first, count, step, padding, last_byte_mask=0):
    """Yield the bytes of one range in reading order, then padding forever."""
    for index in range(count):
        value = half[first + step * index]
        if index == count - 1:
            value |= last_byte_mask
        yield value
    while True:
        yield padding


# ----------------------------------------------------------------------------
# Bit readers
# ----------------------------------------------------------------------------


class ForwardReader:
    """LSB first. A byte that follows 0xFF carries 7 bits (MagSgn, SigProp)."""

    def __init__(self, source):
        self.source = source
        self.last = 0x00
        self.value = 0
        self.count = 0

    def fill(self, bits):
        while self.count < bits:
            byte = next(self.source)
            width = 7 if self.last == 0xFF else 8
            self.value |= (byte & ((1 << width) - 1)) << self.count
            self.count += width
            self.last = byte

    def peek(self, bits):
        self.fill(bits)
        return self.value & ((1 << bits) - 1)

    def read(self, bits):
        if bits == 0:
            return 0
        result = self.peek(bits)
        self.value >>= bits
        self.count -= bits
        return result


class ReverseReader(ForwardReader):
    """LSB first, read backward. A byte whose low 7 bits are all ones carries
    7 bits when the byte before it exceeds 0x8F (VLC, MagRef)."""

    def __init__(self, source):
        super().__init__(source)
        self.last = 0xFF

    def fill(self, bits):
        while self.count < bits:
            byte = next(self.source)
            width = 7 if (self.last > 0x8F and (byte & 0x7F) == 0x7F) else 8
            self.value |= (byte & ((1 << width) - 1)) << self.count
            self.count += width
            self.last = byte


class VlcReader(ReverseReader):
    """The first VLC byte holds the low four bits of Scup, which are read as
    ones and dropped."""

    def __init__(self, source):
        super().__init__(source)
        byte = next(self.source) | 0x0F
        width = 7 if (byte & 0x7F) == 0x7F else 8
        self.value = (byte & ((1 << width) - 1)) >> 4
        self.count = width - 4
        self.last = byte


class MelReader:
    """MSB first. A byte that follows 0xFF carries 7 bits."""

    def __init__(self, source):
        self.source = source
        self.last = 0x00
        self.current = 0
        self.count = 0

    def bit(self):
        if self.count == 0:
            width = 7 if self.last == 0xFF else 8
            byte = next(self.source)
            self.last = byte
            self.current = byte & ((1 << width) - 1)
            self.count = width
        self.count -= 1
        return (self.current >> self.count) & 1


class MelDecoder:
    def __init__(self, reader):
        self.reader = reader
        self.state = 0
        self.run = 0
        self.one_pending = False

    def symbol(self):
        if self.run == 0 and not self.one_pending:
            exponent = MEL_EXPONENT[self.state]
            if self.reader.bit():
                self.run = 1 << exponent
                self.state = min(self.state + 1, 12)
            else:
                run = 0
                for _ in range(exponent):
                    run = (run << 1) | self.reader.bit()
                self.run = run
                self.one_pending = True
                self.state = max(self.state - 1, 0)
        if self.run > 0:
            self.run -= 1
            return 0
        self.one_pending = False
        return 1


# ----------------------------------------------------------------------------
# Cleanup pass decoding
# ----------------------------------------------------------------------------


def magnitude_exponent(mu):
    return (2 * mu - 1).bit_length() if mu else 0


def grid(value=0):
    return [[value] * SIZE for _ in range(SIZE)]


def at(plane, row, column):
    if 0 <= row < SIZE and 0 <= column < SIZE:
        return plane[row][column]
    return 0


def quad_context(sigma, initial, top, column):
    if initial:
        return ((at(sigma, top, column - 2) | at(sigma, top + 1, column - 2))
                | (at(sigma, top, column - 1) << 1)
                | (at(sigma, top + 1, column - 1) << 2))
    above = top - 1
    return ((at(sigma, above, column - 1) | at(sigma, above, column))
            | ((at(sigma, top, column - 1) | at(sigma, top + 1, column - 1)) << 1)
            | ((at(sigma, above, column + 1) | at(sigma, above, column + 2)) << 2))


def exponent_bound_base(exponent, initial, top, column, rho):
    """kappa_q: 1 in the initial line pair, else from the row above."""
    if initial or bin(rho).count("1") < 2:
        return 1
    above = top - 1
    largest = max(at(exponent, above, column + offset) for offset in (-1, 0, 1, 2))
    return max(1, largest - 1)


def quad_samples(top, column):
    return ((top, column), (top + 1, column), (top, column + 1), (top + 1, column + 1))


def decode_u_prefix(vlc):
    if vlc.read(1):
        return 1
    if vlc.read(1):
        return 2
    if vlc.read(1):
        return 3
    return 5


def decode_u_suffix(vlc, prefix):
    if prefix == 3:
        return vlc.read(1)
    if prefix == 5:
        return vlc.read(5)
    return 0


def decode_u_extension(vlc, suffix):
    return vlc.read(4) if suffix >= 28 else 0


def decode_u_pair(vlc, mel, initial, u_offsets):
    first, second = u_offsets
    if first and second:
        if initial and mel.symbol():
            prefixes = [decode_u_prefix(vlc), decode_u_prefix(vlc)]
            suffixes = [decode_u_suffix(vlc, prefix) for prefix in prefixes]
            extensions = [decode_u_extension(vlc, suffix) for suffix in suffixes]
            return [2 + p + s + 4 * e for p, s, e in zip(prefixes, suffixes, extensions)]
        prefix = decode_u_prefix(vlc)
        if initial and prefix > 2:
            u_second = 1 + vlc.read(1)
            suffix = decode_u_suffix(vlc, prefix)
            extension = decode_u_extension(vlc, suffix)
            return [prefix + suffix + 4 * extension, u_second]
        prefixes = [prefix, decode_u_prefix(vlc)]
        suffixes = [decode_u_suffix(vlc, prefix) for prefix in prefixes]
        extensions = [decode_u_extension(vlc, suffix) for suffix in suffixes]
        return [p + s + 4 * e for p, s, e in zip(prefixes, suffixes, extensions)]
    if first or second:
        prefix = decode_u_prefix(vlc)
        suffix = decode_u_suffix(vlc, prefix)
        value = prefix + suffix + 4 * decode_u_extension(vlc, suffix)
        return [value, 0] if first else [0, value]
    return [0, 0]


class CleanupResult:
    def __init__(self):
        self.mu = grid()
        self.sign = grid()
        self.sigma = grid()
        self.quads = []
        self.error = None


def decode_cleanup(magsgn, mel_reader, vlc, planes):
    result = CleanupResult()
    mel = MelDecoder(mel_reader)
    exponent = grid()
    magnitude_limit = 1 << (OUTPUT_BITS - planes)

    for pair in range(SIZE // 2):
        initial = pair == 0
        top = 2 * pair
        for first_quad in range(0, SIZE // 2, 2):
            # significance and EMB of both quads
            codes = []
            contexts = []
            for quad in (first_quad, first_quad + 1):
                column = 2 * quad
                context = quad_context(result.sigma, initial, top, column)
                contexts.append(context)
                if context == 0 and mel.symbol() == 0:
                    codes.append((0, 0, 0, 0))
                    continue
                window = vlc.peek(7)
                entry = DECODE_ROM[rom_index(initial, context, window)]
                length, u_off, rho, e_k, e_1 = unpack_entry(entry)
                vlc.read(length)
                codes.append((rho, u_off, e_k, e_1))
                for index, (row, col) in enumerate(quad_samples(top, column)):
                    result.sigma[row][col] = (rho >> index) & 1

            # U-VLC of the pair
            u_values = decode_u_pair(vlc, mel, initial, [code[1] for code in codes])

            # MagSgn of both quads
            for offset, (rho, u_off, e_k, e_1) in enumerate(codes):
                column = 2 * (first_quad + offset)
                kappa = exponent_bound_base(exponent, initial, top, column, rho)
                bound = u_values[offset] + kappa
                result.quads.append({"context": contexts[offset], "rho": rho, "u_off": u_off, "e_k": e_k, "e_1": e_1,
                                     "u": u_values[offset], "kappa": kappa, "bound": bound})
                if rho and bound > EXPONENT_LIMIT and result.error is None:
                    result.error = f"exponent bound {bound} at line pair {pair}, quad {first_quad + offset}"
                for index, (row, col) in enumerate(quad_samples(top, column)):
                    if not (rho >> index) & 1:
                        continue
                    known = (e_k >> index) & 1
                    bits = bound - known
                    value = magsgn.read(bits) | (((e_1 >> index) & 1) << bits)
                    mu = (value >> 1) + 1
                    result.mu[row][col] = mu
                    result.sign[row][col] = value & 1
                    exponent[row][col] = magnitude_exponent(mu)
                    if mu >= magnitude_limit and result.error is None:
                        result.error = f"magnitude {mu} at row {row}, column {col}"
    return result


# ----------------------------------------------------------------------------
# SigProp and MagRef decoding
# ----------------------------------------------------------------------------


def has_significant_neighbor(sigma, extra, row, column):
    for row_offset in (-1, 0, 1):
        for column_offset in (-1, 0, 1):
            if row_offset == 0 and column_offset == 0:
                continue
            neighbor_row = row + row_offset
            neighbor_column = column + column_offset
            if at(sigma, neighbor_row, neighbor_column) or at(extra, neighbor_row, neighbor_column):
                return True
    return False


def decode_sigprop(sigma, reader):
    significant = grid()
    sign = grid()
    for stripe in range(SIZE // 4):
        rows = range(4 * stripe, 4 * stripe + 4)
        for group in range(0, SIZE, 4):
            newly = []
            for column in range(group, group + 4):
                for row in rows:
                    if sigma[row][column]:
                        continue
                    if has_significant_neighbor(sigma, significant, row, column) and reader.read(1):
                        significant[row][column] = 1
                        newly.append((row, column))
            for row, column in newly:
                sign[row][column] = reader.read(1)
    return significant, sign


def decode_magref(sigma, reader):
    refine = grid()
    for stripe in range(SIZE // 4):
        for column in range(SIZE):
            for row in range(4 * stripe, 4 * stripe + 4):
                if sigma[row][column]:
                    refine[row][column] = reader.read(1)
    return refine


# ----------------------------------------------------------------------------
# Block decoding
# ----------------------------------------------------------------------------


class BlockResult:
    def __init__(self):
        self.mu = grid()
        self.sign = grid()
        self.sigma = grid()
        self.refine = grid()
        self.sigprop = grid()
        self.sigprop_sign = grid()
        self.error = None
        self.scup = None
        self.quads = []


def front_end_check(half, lcup, planes, passes):
    """Return (error text or None, Scup or None) of the checks made before decoding."""
    if lcup < 2:
        return f"LCUP {lcup} below 2", None
    scup = suffix_length(half, lcup)
    if scup < 2 or scup > lcup:
        return f"Scup {scup} outside 2 to LCUP {lcup}", scup
    if passes >= 2 and planes == 0:
        return "refinement passes with PLANES 0", scup
    return None, scup


def decode_block(half, lcup, lref, planes, passes):
    """Decode one block from its segment-memory half (1,024 bytes, zero filled
    at and beyond the payload)."""
    result = BlockResult()
    if passes == 0:
        return result
    error, scup = front_end_check(half, lcup, planes, passes)
    result.scup = scup
    if error:
        result.error = error
        return result

    ranges = stream_ranges(lcup, lref, scup)

    def source(name, last_byte_mask=0):
        first, count, step, padding = ranges[name]
        return stream_bytes(half, first, count, step, padding, last_byte_mask)

    # The low four bits of byte LCUP-2 hold Scup, so the MEL stream reads them as ones.
    cleanup = decode_cleanup(ForwardReader(source("magsgn")),
                             MelReader(source("mel", 0x0F)),
                             VlcReader(source("vlc")),
                             planes)
    result.mu = cleanup.mu
    result.sign = cleanup.sign
    result.sigma = cleanup.sigma
    result.quads = cleanup.quads
    result.error = cleanup.error

    if passes >= 2:
        result.sigprop, result.sigprop_sign = decode_sigprop(cleanup.sigma, ForwardReader(source("sigprop")))
    if passes >= 3:
        result.refine = decode_magref(cleanup.sigma, ReverseReader(source("magref")))
    return result


def sample_values(result, planes, passes):
    """Signed samples of a decoded block, least significant bit at bit-plane 0."""
    samples = grid()
    for row in range(SIZE):
        for column in range(SIZE):
            if result.sigma[row][column]:
                magnitude = result.mu[row][column] << planes
                if passes >= 3 and result.refine[row][column]:
                    magnitude += 1 << (planes - 1)
                negative = result.sign[row][column]
            elif passes >= 2 and result.sigprop[row][column]:
                magnitude = 1 << (planes - 1)
                negative = result.sigprop_sign[row][column]
            else:
                continue
            samples[row][column] = -magnitude if negative else magnitude
    return samples


# ----------------------------------------------------------------------------
# Bit writers
# ----------------------------------------------------------------------------


class ForwardWriter:
    def __init__(self, pad_bit):
        self.pad_bit = pad_bit
        self.data = bytearray()
        self.value = 0
        self.used = 0
        self.width = 8

    def write(self, value, bits):
        for index in range(bits):
            self.value |= ((value >> index) & 1) << self.used
            self.used += 1
            if self.used == self.width:
                self.data.append(self.value)
                self.width = 7 if self.value == 0xFF else 8
                self.value = 0
                self.used = 0

    def finish(self):
        if self.used:
            if self.pad_bit:
                self.value |= ((1 << self.width) - 1) & ~((1 << self.used) - 1)
            self.data.append(self.value)
            self.used = 0
        return bytes(self.data)


class ReverseWriter:
    """Bytes are kept in writing order, which is the reverse of memory order."""

    def __init__(self, reserved_bits=0):
        self.data = bytearray()
        self.value = (1 << reserved_bits) - 1
        self.used = reserved_bits
        self.last_above_8f = True

    def write(self, value, bits):
        for index in range(bits):
            self.value |= ((value >> index) & 1) << self.used
            self.used += 1
            if self.used == 7 and self.last_above_8f and self.value == 0x7F:
                self.flush()
            elif self.used == 8:
                self.flush()

    def flush(self):
        self.data.append(self.value)
        self.last_above_8f = self.value > 0x8F
        self.value = 0
        self.used = 0

    def finish(self):
        if self.used or not self.data:
            self.flush()
        return bytes(self.data)


class MelWriter:
    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.used = 0
        self.width = 8

    def bit(self, value):
        self.value = (self.value << 1) | value
        self.used += 1
        if self.used == self.width:
            self.data.append(self.value)
            self.width = 7 if self.value == 0xFF else 8
            self.value = 0
            self.used = 0

    def finish(self):
        if self.used:
            self.data.append(self.value << (self.width - self.used))
            self.used = 0
        return bytes(self.data)


class MelEncoder:
    def __init__(self):
        self.writer = MelWriter()
        self.state = 0
        self.run = 0

    def symbol(self, value):
        exponent = MEL_EXPONENT[self.state]
        if value == 0:
            self.run += 1
            if self.run == 1 << exponent:
                self.writer.bit(1)
                self.run = 0
                self.state = min(self.state + 1, 12)
        else:
            self.writer.bit(0)
            for index in reversed(range(exponent)):
                self.writer.bit((self.run >> index) & 1)
            self.run = 0
            self.state = max(self.state - 1, 0)

    def finish(self):
        if self.run:
            self.writer.bit(1)
        return self.writer.finish()


# ----------------------------------------------------------------------------
# Block encoding
# ----------------------------------------------------------------------------


def u_code(value):
    """Return (prefix bits, prefix length, suffix, suffix length) of one U-VLC value."""
    if value == 1:
        return 1, 1, 0, 0
    if value == 2:
        return 2, 2, 0, 0
    if value <= 4:
        return 4, 3, value - 3, 1
    if value <= 32:
        return 0, 3, value - 5, 5
    raise ValueError(f"U-VLC value {value} needs an extension")


def encode_u_pair(vlc, mel, initial, u_values, u_offsets):
    first, second = u_offsets
    if initial and first and second:
        both_large = min(u_values) > 2
        mel.symbol(int(both_large))
        if both_large:
            values = [value - 2 for value in u_values]
        elif u_values[0] > 2:
            prefix, prefix_length, suffix, suffix_length = u_code(u_values[0])
            vlc.write(prefix, prefix_length)
            vlc.write(u_values[1] - 1, 1)
            vlc.write(suffix, suffix_length)
            return
        else:
            values = list(u_values)
    else:
        values = [value for value, offset in zip(u_values, u_offsets) if offset]
    codes = [u_code(value) for value in values]
    for prefix, prefix_length, _, _ in codes:
        vlc.write(prefix, prefix_length)
    for _, _, suffix, suffix_length in codes:
        vlc.write(suffix, suffix_length)


class EncodedBlock:
    def __init__(self):
        self.cleanup = b""
        self.refinement = b""
        self.planes = 0
        self.passes = 1
        self.mu = grid()
        self.sign = grid()
        self.sigma = grid()
        self.refine = grid()
        self.sigprop = grid()
        self.sigprop_sign = grid()
        self.magsgn_bits = grid()


def encode_block(values, planes, passes, check_range=True):
    """Encode a 32x32 block of signed integers (rows of columns). Bits below
    plane p-1 are dropped, and plane p-1 is coded only where the passes reach
    it. With check_range off, magnitudes beyond the output are coded too."""
    if passes not in (1, 2, 3):
        raise ValueError("passes must be 1 to 3")
    if passes > 1 and planes == 0:
        raise ValueError("refinement passes need PLANES of at least 1")
    block = EncodedBlock()
    block.planes = planes
    block.passes = passes
    for row in range(SIZE):
        for column in range(SIZE):
            value = values[row][column]
            mu = abs(value) >> planes
            if check_range and mu >= 1 << (OUTPUT_BITS - planes):
                raise ValueError(f"magnitude {abs(value)} does not fit {OUTPUT_BITS} bits at PLANES {planes}")
            block.mu[row][column] = mu
            block.sigma[row][column] = int(mu > 0)
            block.sign[row][column] = int(value < 0) if mu else 0
    block.cleanup = encode_cleanup(block)

    if passes >= 2:
        sigprop = ForwardWriter(pad_bit=0)
        for stripe in range(SIZE // 4):
            rows = range(4 * stripe, 4 * stripe + 4)
            for group in range(0, SIZE, 4):
                newly = []
                for column in range(group, group + 4):
                    for row in rows:
                        if block.sigma[row][column]:
                            continue
                        if not has_significant_neighbor(block.sigma, block.sigprop, row, column):
                            continue
                        bit = (abs(values[row][column]) >> (planes - 1)) & 1
                        sigprop.write(bit, 1)
                        if bit:
                            block.sigprop[row][column] = 1
                            newly.append((row, column))
                for row, column in newly:
                    negative = int(values[row][column] < 0)
                    block.sigprop_sign[row][column] = negative
                    sigprop.write(negative, 1)
        refinement = sigprop.finish()
        if passes >= 3:
            magref = ReverseWriter()
            for stripe in range(SIZE // 4):
                for column in range(SIZE):
                    for row in range(4 * stripe, 4 * stripe + 4):
                        if block.sigma[row][column]:
                            bit = (abs(values[row][column]) >> (planes - 1)) & 1
                            block.refine[row][column] = bit
                            magref.write(bit, 1)
            refinement += bytes(reversed(magref.finish()))
        block.refinement = refinement
    return block


def encode_cleanup(block):
    magsgn = ForwardWriter(pad_bit=1)
    mel = MelEncoder()
    vlc = ReverseWriter(reserved_bits=4)
    exponent = grid()
    for row in range(SIZE):
        for column in range(SIZE):
            exponent[row][column] = magnitude_exponent(block.mu[row][column])

    for pair in range(SIZE // 2):
        initial = pair == 0
        top = 2 * pair
        choice = ENCODE_INITIAL if initial else ENCODE_OTHER
        for first_quad in range(0, SIZE // 2, 2):
            quads = []
            for quad in (first_quad, first_quad + 1):
                column = 2 * quad
                samples = quad_samples(top, column)
                rho = sum(block.sigma[row][col] << index for index, (row, col) in enumerate(samples))
                context = quad_context(block.sigma, initial, top, column)
                kappa = exponent_bound_base(exponent, initial, top, column, rho)
                largest = max(exponent[row][col] for row, col in samples)
                bound = max(largest, kappa)
                u_value = bound - kappa
                u_off = int(u_value > 0)
                emb = 0
                if u_off:
                    emb = sum(int(exponent[row][col] == bound) << index for index, (row, col) in enumerate(samples))
                if context == 0:
                    mel.symbol(int(rho != 0))
                if context == 0 and rho == 0:
                    code = None
                else:
                    code = choice[(context, rho, u_off, emb)]
                    vlc.write(code.codeword, code.length)
                quads.append((column, rho, code, bound, u_value, u_off))

            encode_u_pair(vlc, mel, initial, [quad[4] for quad in quads], [quad[5] for quad in quads])

            for column, rho, code, bound, _, _ in quads:
                for index, (row, col) in enumerate(quad_samples(top, column)):
                    if not (rho >> index) & 1:
                        continue
                    bits = bound - ((code.e_k >> index) & 1)
                    value = 2 * (block.mu[row][col] - 1) + block.sign[row][col]
                    magsgn.write(value, bits)
                    block.magsgn_bits[row][col] = bits

    magsgn_bytes = magsgn.finish()
    if magsgn_bytes.endswith(b"\xff"):
        magsgn_bytes = magsgn_bytes[:-1]
    mel_bytes = mel.finish()
    vlc_bytes = bytearray(vlc.finish())

    scup = len(mel_bytes) + len(vlc_bytes) + 1
    if scup > 4079:
        raise ValueError(f"Scup {scup} too large")
    vlc_bytes[0] = (vlc_bytes[0] & 0xF0) | (scup & 15)
    return magsgn_bytes + mel_bytes + bytes(reversed(vlc_bytes)) + bytes([scup >> 4])


def pad_cleanup(cleanup, length):
    """Grow a cleanup segment to length bytes by filling after the MagSgn
    bytes, which the decoder never reaches."""
    lcup = len(cleanup)
    scup = 16 * cleanup[lcup - 1] + (cleanup[lcup - 2] & 15)
    pcup = lcup - scup
    return cleanup[:pcup] + bytes([0xFF] * (length - lcup)) + cleanup[pcup:]


def decode_segments(cleanup, refinement, planes, passes):
    """Decode a block from its two segments, as the decoder sees them."""
    data = cleanup + refinement
    if len(data) > HALF_BYTES:
        raise ValueError(f"{len(data)} bytes exceed the segment-memory half")
    half = bytearray(HALF_BYTES)
    half[:len(data)] = data
    return decode_block(half, len(cleanup), len(refinement), planes, passes)
