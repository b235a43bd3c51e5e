from dataclasses import dataclass

# CONSTANTS

RAW = 0
DPCM = 1
PALETTE = 2

BLOCK_PIXELS = 32
TILE_COLUMNS = 8
CENTROIDS = 8
RAW_BITS = 768
DPCM_HEADER_BITS = 36
PALETTE_HEADER_BITS = 292
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1

TLAST_ERROR = 1
SOF_ERROR = 2
SIZE_ERROR = 4
COUNT_OVERRUN = 8

FRAMES_CLOSED_MASK = 0xFFFF
COUNT_MASK = 0xFFFFFF
FRAME_SIZE_MASK = 0xFFF
MIN_TILES = 2


class StreamError(Exception):
    pass


# PIXEL FIELDS

def rgb(pixel):
    return (pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF


def pack_rgb(red, green, blue):
    return (red << 16) | (green << 8) | blue


def yccg(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co, cg


def width(values):
    needed = 0
    for value in values:
        if value >= 0:
            bits = value.bit_length() + 1 if value else 0
        else:
            bits = (-value - 1).bit_length() + 1
        needed = max(needed, bits)
    return needed


# DPCM

def dpcm(pixels):
    """Return (wY, wCo, wCg, residuals), with one (dY, dCo, dCg) triple for each of pixels 1 to 31."""
    converted = [yccg(*rgb(pixel)) for pixel in pixels]
    residuals = []
    for index in range(1, BLOCK_PIXELS):
        if index % TILE_COLUMNS == 0:
            reference = converted[index - TILE_COLUMNS]
        else:
            reference = converted[index - 1]
        residuals.append(tuple(a - b for a, b in zip(converted[index], reference)))

    wy = width(r[0] for r in residuals)
    wco = width(r[1] for r in residuals)
    wcg = width(r[2] for r in residuals)
    return wy, wco, wcg, residuals


def dpcm_bits(wy, wco, wcg):
    return DPCM_HEADER_BITS + (BLOCK_PIXELS - 1) * (wy + wco + wcg)


# PALETTE

def _distance(a, b):
    return sum(abs(x - y) for x, y in zip(a, b))


def _nearest(pixel, centroids):
    best = 0
    best_distance = _distance(pixel, centroids[0])
    for index in range(1, CENTROIDS):
        candidate = _distance(pixel, centroids[index])
        if candidate < best_distance:
            best = index
            best_distance = candidate
    return best


def _update(pixels, indices, centroids):
    updated = []
    for index in range(CENTROIDS):
        members = [pixel for pixel, owner in zip(pixels, indices) if owner == index]
        count = len(members)
        if count == 0:
            updated.append(centroids[index])
            continue
        sums = [sum(member[channel] for member in members) for channel in range(3)]
        updated.append(tuple((2 * total + count) // (2 * count) for total in sums))
    return updated


def palette(pixels):
    """Return (centroids, indices, residuals, W).

    Centroids are 0xRRGGBB values. Residuals are (B, G, R) triples, pixel
    minus centroid, in the order they are appended to the stream.
    """
    channels = [rgb(pixel) for pixel in pixels]
    centroids = [channels[4 * index] for index in range(CENTROIDS)]

    # two assignment passes and updates
    indices = []
    for _ in range(2):
        indices = [_nearest(pixel, centroids) for pixel in channels]
        centroids = _update(channels, indices, centroids)

    # Coding keeps the second pass index even where the last update moved
    # another centroid nearer, so there is no argmin here.
    residuals = []
    for pixel, index in zip(channels, indices):
        centroid = centroids[index]
        residuals.append((pixel[2] - centroid[2], pixel[1] - centroid[1], pixel[0] - centroid[0]))

    w = width(value for triple in residuals for value in triple)
    return [pack_rgb(*centroid) for centroid in centroids], indices, residuals, w


def palette_bits(w):
    return PALETTE_HEADER_BITS + BLOCK_PIXELS * 3 * w


# DECISION

def choose_mode(raw_bits, dpcm_size, palette_size):
    if raw_bits <= dpcm_size and raw_bits <= palette_size:
        return RAW
    if dpcm_size <= palette_size:
        return DPCM
    return PALETTE


# BIT PACKING

class BitStream:
    def __init__(self):
        self.value = 0
        self.length = 0

    def append(self, value, bits):
        if bits == 0:
            return
        self.value |= (value & ((1 << bits) - 1)) << self.length
        self.length += bits

    def words(self):
        count = -(-self.length // WORD_BITS)
        return [(self.value >> (WORD_BITS * index)) & WORD_MASK for index in range(count)]


def _raw_stream(pixels):
    stream = BitStream()
    for pixel in pixels:
        stream.append(pixel, 24)
    return stream


def _dpcm_stream(pixels, wy, wco, wcg, residuals):
    stream = BitStream()
    stream.append(wy, 4)
    stream.append(wco, 4)
    stream.append(wcg, 4)
    stream.append(pixels[0], 24)
    for dy, dco, dcg in residuals:
        stream.append(dy, wy)
        stream.append(dco, wco)
        stream.append(dcg, wcg)
    return stream


def _palette_stream(centroids, indices, residuals, w):
    stream = BitStream()
    stream.append(w, 4)
    for centroid in centroids:
        stream.append(centroid, 24)
    for index in indices:
        stream.append(index, 3)
    for triple in residuals:
        for value in triple:
            stream.append(value, w)
    return stream


# BLOCK CODING

@dataclass
class Block:
    mode: int
    bits: int
    sizes: tuple
    length: int
    words: list
    widths: dict
    pixels: list
    sof: bool = False
    eof: bool = False
    closes_previous: bool = False
    forced: bool = False            # sent raw because its frame is raw-only

    @property
    def user(self):
        return (int(self.sof) << 7) | (self.length << 2) | self.mode


def encode_block(pixels, force_raw=False):
    """Code one block. With force_raw, as in a raw-only frame, the block is sent raw whatever its sizes."""
    pixels = [pixel & 0xFFFFFF for pixel in pixels]
    if len(pixels) != BLOCK_PIXELS:
        raise ValueError("a block has 32 pixels")

    wy, wco, wcg, dpcm_residuals = dpcm(pixels)
    centroids, indices, palette_residuals, w = palette(pixels)
    sizes = (RAW_BITS, dpcm_bits(wy, wco, wcg), palette_bits(w))
    mode = RAW if force_raw else choose_mode(*sizes)

    if mode == RAW:
        stream = _raw_stream(pixels)
    elif mode == DPCM:
        stream = _dpcm_stream(pixels, wy, wco, wcg, dpcm_residuals)
    else:
        stream = _palette_stream(centroids, indices, palette_residuals, w)

    words = stream.words()
    widths = {"y": wy, "co": wco, "cg": wcg, "palette": w}
    return Block(mode, sizes[mode], sizes, len(words), words, widths, pixels, forced=bool(force_raw))


def words_of(block):
    last = len(block.words) - 1
    return [(word, index == last, block.user) for index, word in enumerate(block.words)]


# FRAMING AND FRAME CLOSE

@dataclass
class Close:
    raw: int
    dpcm: int
    palette: int
    frames_closed: int
    status: int
    sent: bool = True


class Stream:
    """Accepted input beats in, blocks and frame closes out.

    The calls are taken at the time their value reaches the core, so the
    crossing delay of ENABLE, FORCE_RAW and FRAME_SIZE is not modelled. A
    frame start in mid-block reads FORCE_RAW and FRAME_SIZE when its beat is
    taken here, while the hardware reads them once the padding is over, so a
    change that lands during the padding belongs before that beat. A block leaves
    as soon as its last pixel or padding is taken, so a close carries the
    status bits raised up to its block. In the hardware a close comes about
    190 cycles later and can also carry bits raised by the beats in between.

    With stop_on_error_bit, as in a 1.4 ECO macro and in the source from 1.5
    on, CONTROL[2] is STOP_ON_ERROR. Without it, as in 1.0 to 1.3 and the 1.4
    base, the bit is ignored. The count transfer's update of the ring registers is taken at the
    close here, so a stop clears ENABLE there and the input closes at the end
    of the block whose close carried the bit, or at the next block boundary
    after a frame start in mid-block. In the hardware the update comes after
    the close and the cleared ENABLE then crosses to the core, so the input
    can take several more blocks before it closes. A CONTROL write that meets
    the update is passed with at_update and is taken at the next close that
    sends a transfer.

    ring_reset() is taken at once on both sides, with no count transfer in
    flight. The read-only count registers are not kept, so closes[-1] still
    holds the last close after it. CONTROL and FRAME_SIZE are not modelled for
    reading.
    """

    def __init__(self, stop_on_error_bit=True):
        self.blocks = []
        self.closes = []
        self.status = 0                # STATUS as read on the ring
        self.core_status = 0           # sticky bits not yet sent
        self.frames_closed = 0

        self._enable = False
        self._force_raw = False        # off unless the run sets it, as in a 1.0 macro
        self._frame_force_raw = False
        self._stop_on_error_bit = bool(stop_on_error_bit)
        self._stop_on_error = False
        self._control_at_update = None
        self._accepting = False
        self._across = 0
        self._down = 0
        self._waiting = True
        self._unclosed = False
        self._close_at_next_block = False
        self._first_block = False
        self._frame_tiles = 0
        self._tiles = 0
        self._pixels = []
        self._counts = [0, 0, 0]

    # REGISTERS

    def set_enable(self, enable):
        self._enable = bool(enable)
        if not self._pixels:
            self._apply_enable()

    def set_force_raw(self, force_raw):
        self._force_raw = bool(force_raw)

    def set_control(self, value, at_update=False):
        """A CONTROL write, whose ENABLE and FORCE_RAW reach the core together.

        With at_update, the write is held and taken at the ring_clk edge of the
        next count transfer update.
        """
        if at_update:
            self._control_at_update = value
            return
        self._write_control(value)
        self.set_enable(value & 1)

    def _write_control(self, value):
        self.set_force_raw(value & 2)
        if self._stop_on_error_bit:
            self._stop_on_error = bool(value & 4)
        self._enable = bool(value & 1)

    def set_frame_size(self, across, down):
        self._across = across & FRAME_SIZE_MASK
        self._down = down & FRAME_SIZE_MASK

    def clear_status(self, mask):
        self.status &= ~mask

    def ring_reset(self):
        """Every ring register returns to 0, and so do the core's copies and unsent status bits."""
        self.status = 0
        self.core_status = 0
        self.frames_closed = 0
        self._stop_on_error = False
        self._control_at_update = None
        self.set_frame_size(0, 0)
        self.set_force_raw(False)
        self.set_enable(False)

    @property
    def accepting(self):
        return self._accepting

    # INPUT BEATS

    def beat(self, tdata, tlast, tuser):
        if not self._accepting:
            raise StreamError("beat offered while s_axis_tready is low")

        pixel = tdata & 0xFFFFFFFF
        tlast = bool(tlast)
        tuser = bool(tuser & 1)

        # waiting for a frame start
        if self._waiting:
            if not tuser:
                return
            self._start_frame()
            self._take(pixel, tlast)
            return

        position = len(self._pixels)
        tlast_wrong = tlast != (position == BLOCK_PIXELS - 1)

        # start of frame inside a frame
        if tuser:
            self.core_status |= SOF_ERROR
            if tlast_wrong:
                self.core_status |= TLAST_ERROR
            # ENABLE is not sampled between the padded block and the new one,
            # because this beat has already been taken as the new pixel 0.
            if position:
                self._finish_block(padded=True, last=True)
            self._start_frame()
            self._pixels.append(pixel)
            return

        self._take(pixel, tlast)

    def _take(self, pixel, tlast):
        self._pixels.append(pixel)
        position = len(self._pixels) - 1

        # early or missing TLAST
        if tlast != (position == BLOCK_PIXELS - 1):
            self.core_status |= TLAST_ERROR
            self._finish_block(padded=True, last=True)
            self._apply_enable()
            return

        if position == BLOCK_PIXELS - 1:
            self._tiles += 1
            self._finish_block(padded=False, last=self._tiles == self._frame_tiles)
            self._apply_enable()

    def _start_frame(self):
        across = self._across
        down = self._down
        if across < MIN_TILES or down < MIN_TILES:
            self.core_status |= SIZE_ERROR
        self._frame_tiles = max(across, MIN_TILES) * max(down, MIN_TILES)
        self._frame_force_raw = self._force_raw
        self._tiles = 0
        self._waiting = False
        self._first_block = True
        self._close_at_next_block = self._unclosed
        self._unclosed = True

    def _apply_enable(self):
        if self._enable == self._accepting:
            return
        self._accepting = self._enable
        if self._enable:
            self._waiting = True

    # OUTPUT BLOCKS

    def _finish_block(self, padded, last):
        pixels = self._pixels
        if padded:
            pixels = pixels + [0] * (BLOCK_PIXELS - len(pixels))
        self._pixels = []

        block = encode_block(pixels, force_raw=self._frame_force_raw)
        block.sof = self._first_block
        block.eof = last
        block.closes_previous = self._close_at_next_block
        self._first_block = False
        self._close_at_next_block = False
        if last:
            self._unclosed = False
            self._waiting = True
        self.blocks.append(block)

        # counts at the last word of the block
        closed_here = False
        if block.closes_previous:
            self._close(lost=False)
            closed_here = True
        self._counts[block.mode] += 1
        if block.eof:
            self._close(lost=closed_here)

    def _close(self, lost):
        # A second close at the same word finds the first transfer still
        # crossing, so its counts are dropped and COUNT_OVERRUN is raised.
        self.frames_closed = (self.frames_closed + 1) & FRAMES_CLOSED_MASK
        raw, dpcm_count, palette_count = (count & COUNT_MASK for count in self._counts)
        self._counts = [0, 0, 0]
        if lost:
            self.core_status |= COUNT_OVERRUN
            self.closes.append(Close(raw, dpcm_count, palette_count, self.frames_closed, 0, sent=False))
            return
        sent = self.core_status
        self.core_status = 0
        self._update_registers(sent)
        self.closes.append(Close(raw, dpcm_count, palette_count, self.frames_closed, sent))

    def _update_registers(self, sent):
        # ENABLE is left for the caller to apply at the block boundary, since a
        # frame start in mid-block has already taken its beat as the new pixel 0.
        stop = self._stop_on_error and sent != 0
        self.status |= sent
        if self._control_at_update is not None:
            self._write_control(self._control_at_update)
            self._control_at_update = None
        if stop:
            self._enable = False
