"""HTJ2K codestream of one tile built from the slice's code-blocks."""

import struct

BIT_DEPTH = 10
LEVELS = 3
TILE_WIDTH = 256
BAND_ROWS = 16
# Worst cases after three levels are near 1458 (LL3), 2376 (HL3, LH3) and
# 3872 (HH3), so two guard bits keep every magnitude below 2^Mb.
GUARD_BITS = 2

# Block index of the slice -> subband and decomposition level
BLOCKS = (("HL", 1), ("LH", 1), ("HH", 1),
          ("HL", 2), ("LH", 2), ("HH", 2),
          ("LL", 3), ("HL", 3), ("LH", 3), ("HH", 3))

# Blocks of each resolution level 0 to 3, in packet order
RESOLUTION_BLOCKS = ((6,), (7, 8, 9), (3, 4, 5), (0, 1, 2))

# Subbands in QCD order
QCD_BLOCKS = (6, 7, 8, 9, 3, 4, 5, 0, 1, 2)

# log2 of the subband gain of the 5/3 transform
GAIN = {"LL": 0, "HL": 1, "LH": 1, "HH": 2}

# Precinct exponents (PPx, PPy) per resolution. They clip the 128x8
# code-block to 64x4 at resolution 2 and 32x2 at resolutions 0 and 1, and
# make every band one precinct at every resolution.
PRECINCTS = ((5, 1), (6, 2), (7, 3), (8, 4))

PASS_CODES = {1: "0", 2: "10", 3: "1100"}

HT_BLOCK_STYLE = 0x40
CAP_PART15 = 0x00020000


def exponent_bits(index):
    subband, _ = BLOCKS[index]
    return BIT_DEPTH + GAIN[subband]


def magnitude_bits(index):
    """Mb of a block, the number of magnitude bit-planes of its subband."""
    return GUARD_BITS + exponent_bits(index) - 1


class HeaderBits:
    """Packet header bits, MSB first, with a 0 bit stuffed after 0xFF."""

    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.count = 0
        self.capacity = 8

    def put(self, bit):
        self.value = (self.value << 1) | bit
        self.count += 1
        if self.count == self.capacity:
            self._emit()

    def put_value(self, value, length):
        for position in range(length - 1, -1, -1):
            self.put((value >> position) & 1)

    def put_string(self, bits):
        for bit in bits:
            self.put(int(bit))

    def _emit(self):
        self.data.append(self.value)
        self.capacity = 7 if self.value == 0xFF else 8
        self.value = 0
        self.count = 0

    def finish(self):
        if self.count:
            self.value <<= self.capacity - self.count
            self._emit()
        if self.data[-1] == 0xFF:
            self.data.append(0x00)
        return bytes(self.data)


def _floor_log2(value):
    return value.bit_length() - 1


def packet(blocks):
    """Header and body of one packet.

    `blocks` holds (index, streams, passes) for each code-block of the
    precinct in packet order, with passes 0 for a block left out."""
    header = HeaderBits()
    body = bytearray()
    if not any(passes for _, _, passes in blocks):
        header.put(0)
        return header.finish()

    header.put(1)
    for index, streams, passes in blocks:
        # Inclusion tag tree of one leaf, first layer
        if not passes:
            header.put(0)
            continue
        header.put(1)

        # Zero bit-planes tag tree of one leaf
        zero_planes = magnitude_bits(index) - 1 - streams.plane
        if zero_planes < 0:
            raise ValueError("plane %d not below Mb of block %d" % (streams.plane, index))
        header.put_string("0" * zero_planes + "1")

        header.put_string(PASS_CODES[passes])

        # Cleanup and refinement segments with their length fields
        segments = [(streams.cleanup_segment(), 0)]
        if passes > 1:
            segments.append((streams.refinement_segment(passes), _floor_log2(passes - 1)))
        increment = 0
        while any(len(data) >= 1 << (3 + increment + extra) for data, extra in segments):
            increment += 1
        header.put_string("1" * increment + "0")
        for data, extra in segments:
            header.put_value(len(data), 3 + increment + extra)
            body += data
    return header.finish() + bytes(body)


def _marker(code, payload):
    return struct.pack(">HH", code, len(payload) + 2) + payload


def _main_header(bands):
    height = BAND_ROWS * bands
    siz = struct.pack(">HIIIIIIIIH", 0x4000, TILE_WIDTH, height, 0, 0,
                      TILE_WIDTH, height, 0, 0, 1)
    siz += struct.pack(">BBB", BIT_DEPTH - 1, 1, 1)

    largest = max(magnitude_bits(index) for index in range(len(BLOCKS)))
    magb = 0 if largest <= 8 else largest - 8
    cap = struct.pack(">IH", CAP_PART15, magb)

    cod = struct.pack(">BBHB", 0x01, 0, 1, 0)
    cod += struct.pack(">BBBBB", LEVELS, 7 - 2, 3 - 2, HT_BLOCK_STYLE, 1)
    cod += bytes(ppy << 4 | ppx for ppx, ppy in PRECINCTS)

    qcd = struct.pack(">B", GUARD_BITS << 5)
    qcd += bytes(exponent_bits(index) << 3 for index in QCD_BLOCKS)

    return (b"\xff\x4f" + _marker(0xFF51, siz) + _marker(0xFF50, cap)
            + _marker(0xFF52, cod) + _marker(0xFF5C, qcd))


def tile_codestream(bands):
    """Codestream of one tile.

    `bands` holds, for each band of the tile, the ten (streams, passes)
    pairs of its blocks in block order. Packets are in LRCP order with one
    layer, so band b is precinct b at every resolution."""
    data = bytearray()
    for resolution_blocks in RESOLUTION_BLOCKS:
        for band in bands:
            data += packet([(index, band[index][0], band[index][1])
                            for index in resolution_blocks])

    tile_part = bytes(data)
    sot_length = 12 + 2 + len(tile_part)
    sot = _marker(0xFF90, struct.pack(">HIBB", 0, sot_length, 0, 1))
    return _main_header(len(bands)) + sot + b"\xff\x93" + tile_part + b"\xff\xd9"
