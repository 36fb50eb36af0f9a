"""Bit-exact model of the HT block coder of one code-block."""

from dataclasses import dataclass

from model.ht_tables import MEL_EXPONENT, encoder_table, uvlc_fields

# Encoder choices. The standard leaves these to the encoder and the lane
# must make exactly the same ones.
#
# 1. U_q = max(E_max, kappa), so u_off is 1 only when E_max > kappa.
# 2. emb marks the samples of the quad with E_n = U_q (none when u_off = 0).
#    Among the CxtVLC rows with the quad's context, rho and u_off and with
#    (emb & e_k) == e_1, the row with the fewest codeword bits minus e_k bits
#    is used, then the shorter codeword, then the first row of the table
#    (ht_tables.ENCODE_INITIAL and ENCODE_OTHER hold the result).
# 3. A quad pair whose two quads have rho = 0 and context 0 codes two MEL
#    zeros and nothing else. A quad with rho = 0 and a non-zero context
#    sends its CxtVLC codeword, as the standard requires.
# 4. In the initial line pair with both u_off set, the MEL symbol is 1
#    exactly when both u_q are above 2.
# 5. u_q is at most 32, so the UVLC extension bits never occur (the store
#    holds 15-bit magnitudes, so u_q stays below 16).
# 6. MEL: a pending run at the end is closed with a 1 bit. The last byte is
#    padded with 0 bits. If the last byte is then 0xFF, one 0x00 byte is
#    appended so that the MEL part never ends in 0xFF.
# 7. VLC: the two Scup bytes are the first two bytes produced (Scup >> 4,
#    then Scup & 0xF in the low nibble of the second byte, whose upper
#    nibble takes the first four VLC bits). The second byte is always
#    written, even without VLC bits. The last byte is padded with 0 bits.
# 8. MagSgn: the last byte is padded with 1 bits. If the last byte is then
#    0xFF it is dropped, because the decoder reads 0xFF past the end.
# 9. SigProp: the last byte is padded with 0 bits. If the last byte is then
#    0xFF, one 0x00 byte is appended. An empty SigProp stream is one 0x00
#    byte, so that a two-pass refinement segment is never empty (a decoder
#    may reject an empty one).
# 10. MagRef: the last byte is padded with 0 bits. No byte is appended.
# 11. No MEL and VLC bytes are merged: the cleanup segment is the plain
#    concatenation MagSgn, MEL, reversed VLC.
# 12. An all-zero block at the cleanup plane writes no byte at all.
#
# Fixed by the standard, and easy to miss in hardware:
# - VLC and MagRef start as if the byte before was above 0x8F. For the
#   second VLC byte the Scup nibble counts as 0xF, so a 0 is stuffed after
#   three 1 bits in its upper nibble, and the byte after it is judged with
#   that nibble as 0xF.
# - SigProp sends, for each group of four columns of a stripe, first the
#   significance bits and then the signs of the samples that became
#   significant. A sample is a member when one of its eight neighbours is
#   significant at the moment it is visited.

_SCUP_LIMIT = 4079


class ForwardWriter:
    """MagSgn and SigProp packing, bits LSB first, 7 bits after 0xFF."""

    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.count = 0
        self.capacity = 8

    def put(self, bit):
        self.value |= bit << self.count
        self.count += 1
        if self.count == self.capacity:
            self._emit()

    def put_bits(self, value, length):
        for position in range(length):
            self.put((value >> position) & 1)

    def _emit(self):
        self.data.append(self.value)
        self.capacity = 7 if self.value == 0xFF else 8
        self.value = 0
        self.count = 0

    def finish_magsgn(self):
        if self.count:
            self.value |= (0xFF << self.count) & ((1 << self.capacity) - 1)
            self._emit()
        if self.data and self.data[-1] == 0xFF:
            self.data.pop()
        return bytes(self.data)

    def finish_sigprop(self):
        if self.count:
            self._emit()
        if not self.data or self.data[-1] == 0xFF:
            self.data.append(0x00)
        return bytes(self.data)


class ReverseWriter:
    """VLC and MagRef packing, bits LSB first, 7 bits after a byte > 0x8F."""

    def __init__(self, value=0, count=0):
        self.data = bytearray()
        self.value = value
        self.count = count
        self.previous_above_8f = True

    def put(self, bit):
        self.value |= bit << self.count
        self.count += 1
        if self.count == 8:
            self._emit()
        elif self.count == 7 and self.previous_above_8f and self.value == 0x7F:
            self._emit()

    def put_bits(self, value, length):
        for position in range(length):
            self.put((value >> position) & 1)

    def put_string(self, bits):
        for bit in bits:
            self.put(int(bit))

    def _emit(self):
        self.data.append(self.value)
        self.previous_above_8f = self.value > 0x8F
        self.value = 0
        self.count = 0

    def finish(self):
        if self.count:
            self._emit()
        return self.data


class MelWriter:
    """MEL run coder and packing, bits MSB first, 7 bits after 0xFF."""

    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.count = 0
        self.capacity = 8
        self.state = 0
        self.run = 0

    def _put(self, bit):
        self.value = (self.value << 1) | bit
        self.count += 1
        if self.count == self.capacity:
            self._emit()

    def _emit(self):
        self.data.append(self.value)
        self.capacity = 7 if self.value == 0xFF else 8
        self.value = 0
        self.count = 0

    def symbol(self, bit):
        exponent = MEL_EXPONENT[self.state]
        if bit == 0:
            self.run += 1
            if self.run == 1 << exponent:
                self._put(1)
                self.run = 0
                self.state = min(self.state + 1, 12)
        else:
            self._put(0)
            for position in range(exponent - 1, -1, -1):
                self._put((self.run >> position) & 1)
            self.run = 0
            self.state = max(self.state - 1, 0)

    def finish(self):
        if self.run:
            self._put(1)
        if self.count:
            self.value <<= self.capacity - self.count
            self._emit()
        if self.data and self.data[-1] == 0xFF:
            self.data.append(0x00)
        return bytes(self.data)


@dataclass
class BlockStreams:
    plane: int
    height: int
    width: int
    empty: bool
    mel: bytes
    vlc: bytes
    magsgn: bytes
    sigprop: bytes
    magref: bytes

    def cleanup_segment(self):
        return self.magsgn + self.mel + self.vlc[::-1]

    def refinement_segment(self, passes):
        if self.empty or passes <= 1:
            return b""
        if self.plane == 0:
            raise ValueError("no refinement passes below plane 0")
        if passes == 2:
            return self.sigprop
        return self.sigprop + self.magref[::-1]

    def segment_lengths(self, passes):
        if self.empty or passes == 0:
            return 0, 0
        return len(self.cleanup_segment()), len(self.refinement_segment(passes))


def exponent(mu):
    return 0 if mu == 0 else (mu - 1).bit_length() + 1


def _as_rows(coefficients):
    rows = [[int(value) for value in row] for row in coefficients]
    height = len(rows)
    width = len(rows[0]) if height else 0
    if height % 2 or width % 4 or height == 0:
        raise ValueError("block must be of even height and width a multiple of 4")
    for row in rows:
        if len(row) != width:
            raise ValueError("ragged block")
    return rows, height, width


def encode_block(coefficients, plane):
    if plane < 0:
        raise ValueError("negative plane")
    coefficients, height, width = _as_rows(coefficients)
    magnitude = [[abs(value) for value in row] for row in coefficients]
    negative = [[1 if value < 0 else 0 for value in row] for row in coefficients]
    mu = [[m >> plane for m in row] for row in magnitude]
    if not any(any(row) for row in mu):
        return BlockStreams(plane, height, width, True, b"", b"", b"", b"", b"")

    significant = [[1 if m else 0 for m in row] for row in mu]
    mel, vlc, magsgn = _cleanup(mu, negative, significant, height, width)

    sigprop = b""
    magref = b""
    if plane > 0:
        sigprop, magref = _refinement(magnitude, negative, significant,
                                      height, width, plane - 1)
    return BlockStreams(plane, height, width, False, mel, vlc, magsgn,
                        sigprop, magref)


def _quad(values, top, left):
    # Sample order TL, BL, TR, BR, the bit order of rho.
    return (values[top][left], values[top + 1][left],
            values[top][left + 1], values[top + 1][left + 1])


def _cleanup(mu, negative, significant, height, width):
    mel = MelWriter()
    # Low nibble holds the place of Scup & 0xF until the block ends.
    vlc = ReverseWriter(value=0xF, count=4)
    magsgn = ForwardWriter()
    exponents = [[exponent(m) for m in row] for row in mu]

    for top in range(0, height, 2):
        initial = top == 0
        table = encoder_table(initial)
        left_rho = 0
        for left in range(0, width, 4):
            quads = []
            for quad_left in (left, left + 2):
                # Context
                if initial:
                    context = ((left_rho & 1) | ((left_rho >> 1) & 1)
                               | ((left_rho >> 1) & 6))
                else:
                    above = significant[top - 1]
                    context = (_any(above, quad_left - 1, quad_left, width)
                               | ((left_rho >> 2 | left_rho >> 3) & 1) << 1
                               | _any(above, quad_left + 1, quad_left + 2, width) << 2)

                sig = _quad(significant, top, quad_left)
                rho = sig[0] | sig[1] << 1 | sig[2] << 2 | sig[3] << 3
                quad_exponents = _quad(exponents, top, quad_left)

                # Exponent bound
                if initial or bin(rho).count("1") < 2:
                    kappa = 1
                else:
                    above_exponent = max(exponents[top - 1][column]
                                         for column in range(quad_left - 1, quad_left + 3)
                                         if 0 <= column < width)
                    kappa = max(1, above_exponent - 1)
                largest = max(quad_exponents)
                u_bound = max(largest, kappa)
                u = u_bound - kappa
                emb = 0
                if u:
                    for index in range(4):
                        if quad_exponents[index] == u_bound:
                            emb |= 1 << index

                # Significance: MEL and CxtVLC
                if context == 0:
                    mel.symbol(1 if rho else 0)
                entry = None
                if context or rho:
                    entry = table[(context, rho, emb)]
                    vlc.put_string(entry.bits)
                quads.append((quad_left, rho, u, u_bound, entry))
                left_rho = rho

            # Exponent residuals
            u_first = quads[0][2]
            u_second = quads[1][2]
            if initial and u_first and u_second:
                both_above_two = u_first > 2 and u_second > 2
                mel.symbol(1 if both_above_two else 0)
                if both_above_two:
                    _put_uvlc_pair(vlc, u_first - 2, u_second - 2)
                elif u_first > 2:
                    prefix, suffix, length = uvlc_fields(u_first)
                    vlc.put_string(prefix)
                    vlc.put(u_second - 1)
                    vlc.put_bits(suffix, length)
                else:
                    _put_uvlc_pair(vlc, u_first, u_second)
            else:
                _put_uvlc_pair(vlc, u_first, u_second)

            # Magnitudes and signs
            for quad_left, rho, u, u_bound, entry in quads:
                if not rho:
                    continue
                for index, (row, column) in enumerate(
                        ((top, quad_left), (top + 1, quad_left),
                         (top, quad_left + 1), (top + 1, quad_left + 1))):
                    if not rho >> index & 1:
                        continue
                    coded = 2 * (mu[row][column] - 1) + negative[row][column]
                    length = u_bound - (entry.e_k >> index & 1)
                    magsgn.put_bits(coded, length)

    mel_bytes = mel.finish()
    vlc_bytes = vlc.finish()
    scup = len(mel_bytes) + len(vlc_bytes) + 1
    if scup > _SCUP_LIMIT:
        raise ValueError("MEL and VLC exceed the Scup range: %d" % scup)
    # The first byte (v1) took its low nibble as a placeholder; make room
    # for Scup >> 4 in front of it.
    vlc_bytes[0] = (vlc_bytes[0] & 0xF0) | (scup & 0xF)
    vlc_bytes.insert(0, scup >> 4)
    return mel_bytes, bytes(vlc_bytes), magsgn.finish_magsgn()


def _any(row, first, last, width):
    return 1 if any(row[column] for column in range(first, last + 1)
                    if 0 <= column < width) else 0


def _put_uvlc_pair(vlc, u_first, u_second):
    fields = [uvlc_fields(u) for u in (u_first, u_second) if u]
    for prefix, _, _ in fields:
        vlc.put_string(prefix)
    for _, suffix, length in fields:
        vlc.put_bits(suffix, length)


def _stripes(height):
    return [(top, min(top + 4, height)) for top in range(0, height, 4)]


def _refinement(magnitude, negative, significant, height, width, plane):
    sigprop = ForwardWriter()
    magref = ReverseWriter()
    added = [[0] * width for _ in range(height)]

    def neighbour_significant(row, column):
        for r in range(row - 1, row + 2):
            for c in range(column - 1, column + 2):
                if (r, c) != (row, column) and 0 <= r < height and 0 <= c < width:
                    if significant[r][c] or added[r][c]:
                        return True
        return False

    for top, bottom in _stripes(height):
        # SigProp, in groups of four columns: significance bits, then signs
        for group in range(0, width, 4):
            newly = []
            for column in range(group, group + 4):
                for row in range(top, bottom):
                    if significant[row][column] or not neighbour_significant(row, column):
                        continue
                    bit = magnitude[row][column] >> plane & 1
                    sigprop.put(bit)
                    if bit:
                        added[row][column] = 1
                        newly.append((row, column))
            for row, column in newly:
                sigprop.put(negative[row][column])

        # MagRef
        for column in range(width):
            for row in range(top, bottom):
                if significant[row][column]:
                    magref.put(magnitude[row][column] >> plane & 1)

    return sigprop.finish_sigprop(), bytes(magref.finish())


def reconstruct(coefficients, plane, passes):
    """Coefficients as rebuilt from `passes` coding passes at `plane`.

    Every non-zero value is put at the middle of its remaining interval,
    which is what a decoder taking bin centres gives."""
    coefficients, height, width = _as_rows(coefficients)
    result = [[0] * width for _ in range(height)]
    if passes == 0:
        return result
    significant = [[(abs(value) >> plane) != 0 for value in row] for row in coefficients]
    added = [[False] * width for _ in range(height)]
    if passes >= 2:
        if plane == 0:
            raise ValueError("no refinement passes below plane 0")
        _sigprop_members(coefficients, significant, added, height, width, plane - 1)

    for row in range(height):
        for column in range(width):
            value = coefficients[row][column]
            magnitude = abs(value)
            if significant[row][column]:
                lowest = plane - 1 if passes == 3 else plane
            elif added[row][column]:
                lowest = plane - 1
            else:
                continue
            known = (magnitude >> lowest) << lowest
            if lowest > 0:
                known += 1 << (lowest - 1)
            result[row][column] = -known if value < 0 else known
    return result


def _sigprop_members(coefficients, significant, added, height, width, plane):
    for top, bottom in _stripes(height):
        for column in range(width):
            for row in range(top, bottom):
                if significant[row][column]:
                    continue
                near = any(
                    (significant[r][c] or added[r][c])
                    for r in range(row - 1, row + 2)
                    for c in range(column - 1, column + 2)
                    if (r, c) != (row, column) and 0 <= r < height and 0 <= c < width)
                if near and abs(coefficients[row][column]) >> plane & 1:
                    added[row][column] = True
