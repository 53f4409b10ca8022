"""Bit-exact reference model of fpe_encoder.

The model turns register accesses and input beats into the 64-bit words of
every packed line. Timing is not modelled. Each stage is a function of its own
so that unit testbenches can compare against it:

    Registers                 register file with reset values, clamping, snapshot()
    Settings                  one frame snapshot (gaze, density, coefficients, budget, steps)
    ring_map, factor_map      ring and factor of every pixel of a frame
    keep_map                  kept pixels of a frame (bool per pixel)
    row_pass, column_pass     filter outputs, one value per beat and line
    kept_pixels               kept values of a frame in raster order with their x and y
    packed_lines              kept values cut into packed lines of 2,048 pixels
    fill_blocks               8-pixel blocks of a packed line, last block filled
    quantize, rebuild         Q = p >> q and R = Q * 2^q + 2^(q-1)
    channel_width, code_length  width w of eight differences, n = 4 + sum(4 + 8w)
    candidate_code            (length, code, widths, differences) of one block for one step and Rprev
    candidate_codes           (length, code) of every candidate after a given previous choice
    RateController            choice of each block, bits spent, slack, cut and guard
    pack_line                 header and block codes into 64-bit words with the fill rule
    header_word               header of a packed line
    encode_packed_line        LineCode (words, choices, lengths, cut) of one packed line
    encode_frame              LineCode list of one frame
    Encoder                   whole block: write, read, send_frame, send_beat, core_reset, drain
    line_signature            signature of a line's words as the testbench computes it
    expectation_words         header, count and signature of every line

Revisions: revision=1 adds the end-of-line guard and revision=2 also adds
the GUARD status bit, and the ID tells them apart. guard=True and flag=True
switch the two on alone, with the base ID.
"""

from dataclasses import dataclass, field

import numpy as np

NUM_QUANTIZERS = 4
PACKED_LINE_PIXELS = 2048
BEATS_PER_LINE_MAX = 1920
FRAME_LINES_MAX = 3840
COARSEST_STEP = 9
BLOCK_BITS_MAX = 256
WORD_MASK = (1 << 64) - 1

# Register addresses
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_STATUS = 0x0002
ADDR_BUDGET = 0x0003
ADDR_STEPS = 0x0004
ADDR_DENSITY = 0x0005
ADDR_ROW_COEF_2 = 0x0010
ADDR_ROW_COEF_4 = 0x0018
ADDR_COL_COEF_2 = 0x0020
ADDR_COL_COEF_4 = 0x0028

ROW_COEF_2_RESET = (-16, 48, 480, 480, 48, -16)
ROW_COEF_4_RESET = (64, 160, 288, 288, 160, 64)
COL_COEF_2_RESET = (0, 256, 512, 256)
COL_COEF_4_RESET = (192, 320, 320, 192)

STATUS_OVERRUN = 0x1
STATUS_GUARD = 0x2

# ID bits of each revision
ID_BASE = 0x46500100
ID_GUARD = 0x10
ID_FLAG = 0x20
REVISION_ID = {0: 0, 1: ID_GUARD, 2: ID_GUARD | ID_FLAG}


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass(frozen=True)
class Settings:
    frame_lines: int = FRAME_LINES_MAX
    gaze_x: int = 0
    gaze_y: int = 0
    gaze_ring: int = 0
    density: int = 0
    row_coef_2: tuple = ROW_COEF_2_RESET
    row_coef_4: tuple = ROW_COEF_4_RESET
    col_coef_2: tuple = COL_COEF_2_RESET
    col_coef_4: tuple = COL_COEF_4_RESET
    budget: int = 1024
    steps: tuple = (1, 3, 5, 9)

    @property
    def ring_width(self):
        return 128 * (self.gaze_ring + 1)


class Registers:
    """Configuration registers in clk_core and the frame snapshot."""

    def __init__(self, num_quantizers=NUM_QUANTIZERS, flag=False, revision=0):
        if not 2 <= num_quantizers <= 6:
            raise ValueError("NUM_QUANTIZERS must be 2 to 6")
        if revision not in REVISION_ID:
            raise ValueError("revision must be 0, 1 or 2")
        self.num_quantizers = num_quantizers
        self.revision = revision
        self.flag = flag or revision >= 2
        self.reset()

    def reset(self):
        self.frame_lines = FRAME_LINES_MAX
        self.status = 0
        self.budget = 1024
        self.step_fields = [2 * i + 1 for i in range(self.num_quantizers - 1)]
        self.density = 0
        self.row_coef_2 = [c & 0xFFF for c in ROW_COEF_2_RESET]
        self.row_coef_4 = [c & 0xFFF for c in ROW_COEF_4_RESET]
        self.col_coef_2 = [c & 0xFFF for c in COL_COEF_2_RESET]
        self.col_coef_4 = [c & 0xFFF for c in COL_COEF_4_RESET]

    def _coefficient_bank(self, addr):
        for base, bank in ((ADDR_ROW_COEF_2, self.row_coef_2),
                           (ADDR_ROW_COEF_4, self.row_coef_4),
                           (ADDR_COL_COEF_2, self.col_coef_2),
                           (ADDR_COL_COEF_4, self.col_coef_4)):
            if base <= addr < base + len(bank):
                return bank, addr - base
        return None, None

    def write(self, addr, data):
        addr &= 0xFFFF
        data &= 0xFFFFFFFF

        # CONTROL and BUDGET clamp the whole 32-bit write data, so 0x1388
        # written to BUDGET gives 1024 and not its low 11 bits (904)
        if addr == ADDR_CONTROL:
            self.frame_lines = clamp(data, 1, FRAME_LINES_MAX)
        elif addr == ADDR_STATUS:
            self.status &= ~data & 0x3
        elif addr == ADDR_BUDGET:
            self.budget = clamp(data, 257, 1024)
        elif addr == ADDR_STEPS:
            self.step_fields = [clamp((data >> (4 * i)) & 0xF, 1, COARSEST_STEP)
                                for i in range(self.num_quantizers - 1)]
        elif addr == ADDR_DENSITY:
            self.density = data & 0xFFFE
        else:
            bank, index = self._coefficient_bank(addr)
            if bank is not None:
                bank[index] = data & 0xFFF

    def read(self, addr):
        addr &= 0xFFFF
        # nn of the ID is the candidate count itself, 0x04 for four
        if addr == ADDR_ID:
            return ID_BASE | REVISION_ID[self.revision] | self.num_quantizers
        if addr == ADDR_CONTROL:
            return self.frame_lines
        if addr == ADDR_STATUS:
            return self.status if self.flag else self.status & STATUS_OVERRUN
        if addr == ADDR_BUDGET:
            return self.budget
        if addr == ADDR_STEPS:
            return sum(step << (4 * i) for i, step in enumerate(self.step_fields))
        if addr == ADDR_DENSITY:
            return self.density
        bank, index = self._coefficient_bank(addr)
        if bank is not None:
            return bank[index]
        return 0

    def set_status(self, bits):
        if not self.flag:
            bits &= STATUS_OVERRUN
        self.status |= bits

    # FRAME_LINES is taken into the snapshot like every other datapath
    # setting, so a CONTROL write never changes the length of a frame that
    # has already started.
    def snapshot(self, gaze_x, gaze_y, gaze_ring):
        return Settings(
            frame_lines=self.frame_lines,
            gaze_x=gaze_x & 0xFFF,
            gaze_y=gaze_y & 0xFFF,
            gaze_ring=gaze_ring & 0xF,
            density=self.density,
            row_coef_2=tuple(signed12(c) for c in self.row_coef_2),
            row_coef_4=tuple(signed12(c) for c in self.row_coef_4),
            col_coef_2=tuple(signed12(c) for c in self.col_coef_2),
            col_coef_4=tuple(signed12(c) for c in self.col_coef_4),
            budget=self.budget,
            steps=tuple(self.step_fields) + (COARSEST_STEP,),
        )


# Zone map

def ring_map(settings, width, lines):
    x = np.arange(width, dtype=np.int64)
    y = np.arange(lines, dtype=np.int64)
    dx = np.abs(x - settings.gaze_x)[np.newaxis, :]
    dy = np.abs(y - settings.gaze_y)[:, np.newaxis]
    return np.minimum(15, np.maximum(dx, dy) // settings.ring_width)


def factor_map(settings, width, lines):
    """Factor of every pixel as the filters use it (2 in the fovea)."""
    rings = ring_map(settings, width, lines)
    density_bit = (settings.density >> rings) & 1
    return np.where((rings > 0) & (density_bit == 1), 4, 2)


def keep_map(settings, width, lines):
    rings = ring_map(settings, width, lines)
    factors = factor_map(settings, width, lines)
    x = np.arange(width)[np.newaxis, :]
    y = np.arange(lines)[:, np.newaxis]
    on_grid = (x % factors == 0) & (y % factors == 0)
    return (rings == 0) | on_grid


# Row and column pass

def _round_clamp(acc):
    return np.clip((acc + 512) >> 10, 0, 1023)


def row_pass(pixels, settings):
    """Row-pass value of every beat: array (lines, width / 2, 3)."""
    pixels = np.asarray(pixels, dtype=np.int64)
    lines, width, _ = pixels.shape
    beats = width // 2
    padded = np.concatenate([np.repeat(pixels[:, :1], 4, axis=1), pixels], axis=1)
    windows = [padded[:, i:i + 2 * beats:2] for i in range(6)]
    acc_2 = sum(c * w for c, w in zip(settings.row_coef_2, windows))
    acc_4 = sum(c * w for c, w in zip(settings.row_coef_4, windows))
    factors = factor_map(settings, width, lines)[:, 0::2, np.newaxis]
    return _round_clamp(np.where(factors == 4, acc_4, acc_2))


def column_pass(row_values, settings):
    """Column-pass value of every beat: array (lines, beats, 3)."""
    row_values = np.asarray(row_values, dtype=np.int64)
    lines, beats, _ = row_values.shape
    padded = np.concatenate([np.repeat(row_values[:1], 3, axis=0), row_values], axis=0)
    taps = [padded[i:i + lines] for i in range(4)]
    acc_2 = sum(c * t for c, t in zip(settings.col_coef_2, taps))
    acc_4 = sum(c * t for c, t in zip(settings.col_coef_4, taps))
    factors = factor_map(settings, 2 * beats, lines)[:, 0::2, np.newaxis]
    return _round_clamp(np.where(factors == 4, acc_4, acc_2))


def kept_pixels(pixels, settings, last_line_pixels=None):
    """Kept values of a frame in raster order.

    Returns (values, xs, ys): values is an (N, 3) array of R, G, B. A frame
    ended by a TUSER in mid-line passes its partial last line padded to full
    width and gives the number of pixels taken in last_line_pixels.
    """
    pixels = np.asarray(pixels, dtype=np.int64)
    lines, width, _ = pixels.shape
    periphery = column_pass(row_pass(pixels, settings), settings)
    rings = ring_map(settings, width, lines)
    keep = keep_map(settings, width, lines)
    if last_line_pixels is not None:
        keep[-1, last_line_pixels:] = False

    ys, xs = np.nonzero(keep)
    in_fovea = rings[ys, xs] == 0
    values = np.where(in_fovea[:, np.newaxis], pixels[ys, xs], periphery[ys, xs // 2])
    return values, xs, ys


# Packed lines and blocks

def packed_lines(values):
    return [values[i:i + PACKED_LINE_PIXELS] for i in range(0, len(values), PACKED_LINE_PIXELS)]


def fill_blocks(line):
    line = np.asarray(line, dtype=np.int64)
    blocks = -(-len(line) // 8)
    fill = np.repeat(line[-1:], 8 * blocks - len(line), axis=0)
    return np.concatenate([line, fill]).reshape(blocks, 8, 3)


# Trial quantizer

def quantize(values, step):
    return np.asarray(values, dtype=np.int64) >> step


def rebuild(quantized, step):
    return (np.asarray(quantized, dtype=np.int64) << step) + (1 << (step - 1))


def _width_of(d):
    if d == 0:
        return 0
    return (d if d > 0 else ~d).bit_length() + 1


_WIDTH_TABLE = np.array([_width_of(d) for d in range(-1024, 1024)], dtype=np.int64)


def channel_width(differences):
    return max(_width_of(int(d)) for d in differences)


def code_length(widths):
    return 4 + sum(4 + 8 * w for w in widths)


def candidate_code(block, step, rprev):
    """Code of one 8-pixel block for one step, given Rprev per channel.

    Returns (length, code, widths, differences), the code as an integer whose
    most significant of length bits is sent first.
    """
    quantized = quantize(block, step)
    rprev = np.asarray(rprev, dtype=np.int64)
    differences = np.empty((8, 3), dtype=np.int64)
    differences[0] = quantized[0] - (rprev >> step)
    differences[1:] = quantized[1:] - quantized[:-1]

    code = step
    widths = []
    for c in range(3):
        width = channel_width(differences[:, c])
        widths.append(width)
        code = (code << 4) | width
        for d in differences[:, c]:
            code = (code << width) | (int(d) & ((1 << width) - 1))
    return code_length(widths), code, widths, differences


def candidate_codes(block, steps, previous_block=None, previous_choice=None):
    """(length, code) of every candidate for a block.

    previous_block and previous_choice describe the block before in the same
    packed line; leave them None for the line's first block (Rprev = 0).
    """
    if previous_block is None:
        rprev = np.zeros(3, dtype=np.int64)
    else:
        previous_step = steps[previous_choice]
        rprev = rebuild(quantize(np.asarray(previous_block)[7], previous_step), previous_step)
    return [candidate_code(block, step, rprev)[:2] for step in steps]


# Rate controller

class RateController:
    def __init__(self, budget, blocks, guard=False):
        self.budget = budget
        self.blocks = blocks
        self.guard = guard
        self.limit_words = min(budget, 4 * blocks)
        self.spent = 64
        self.slack = 0
        self.block = 0
        self.cut = False
        self.guard_blocks = 0

    def bits_after(self, length):
        position = self.spent % 64
        if position > 0 and position + length < 64:
            return self.spent - position + 64
        return self.spent + length

    def select(self, lengths):
        last = len(lengths) - 1

        # GUARD counts every block that meets the condition, also one whose
        # lowest fitting candidate would have been the last one anyway
        if self.guard:
            bits_left = 64 * self.limit_words - self.spent
            if bits_left < BLOCK_BITS_MAX + 64 * (self.blocks - self.block - 1):
                self.guard_blocks += 1
                return last

        allowance = self.slack + self.budget - 1
        for j, length in enumerate(lengths):
            if 4 * length <= allowance:
                return j
        return last

    def advance(self, length):
        """Account for the chosen code. Returns False when the block is cut."""
        new_spent = self.bits_after(length)
        if new_spent > 64 * self.limit_words:
            self.cut = True
            return False
        self.slack += self.budget - 1 - 4 * (new_spent - self.spent)
        self.spent = new_spent
        self.block += 1
        return True


# Bit packer

def pack_line(header, codes, cut=False):
    """Header and block codes, (length, code) pairs, into 64-bit words.

    A cut line whose last word is already complete gets one more word of
    zeros, which then carries enc_last. That includes a line cut at its
    first block, which is its header and one word of zeros.
    """
    stream = header
    spent = 64
    for length, code in codes:
        position = spent % 64
        stream = (stream << length) | code
        spent += length
        if position > 0 and position + length < 64:
            pad = 64 - position - length
            stream <<= pad
            spent += pad

    words = -(-spent // 64)
    stream <<= 64 * words - spent
    result = [(stream >> (64 * (words - 1 - i))) & WORD_MASK for i in range(words)]
    if cut and spent % 64 == 0:
        result.append(0)
    return result


def header_word(settings, index):
    word = (1 << 63) if index == 0 else 0
    word |= (index & 0x1FFF) << 50
    word |= (settings.gaze_x & 0xFFF) << 38
    word |= (settings.gaze_y & 0xFFF) << 26
    word |= (settings.gaze_ring & 0xF) << 22
    word |= ((settings.density >> 1) & 0x7FFF) << 7
    return word


@dataclass
class LineCode:
    frame: int
    index: int
    pixels: int
    words: list
    choices: list
    lengths: list
    cut_at: int = None
    guard_blocks: int = 0
    settings: Settings = None

    @property
    def blocks(self):
        return -(-self.pixels // 8)


def encode_packed_line(line, settings, index, guard=False, frame=0):
    """Code one packed line of L kept values (array (L, 3))."""
    blocks = fill_blocks(line)
    block_count = len(blocks)
    steps = np.array(settings.steps, dtype=np.int64)
    candidates = len(steps)

    # Every candidate's quantized values, inner widths and rebuilt pixel 7
    shift = steps[:, None, None, None]
    quantized = blocks[np.newaxis] >> shift
    inner = quantized[:, :, 1:, :] - quantized[:, :, :-1, :]
    inner_width = _WIDTH_TABLE[inner + 1024].max(axis=2)
    last_rebuilt = (quantized[:, :, 7, :] << steps[:, None, None]) + (1 << (steps[:, None, None] - 1))

    # First differences for each previous choice i and candidate j
    first = quantized[:, :, 0, :]
    first_of_line = first[:, 0, :]
    predicted = last_rebuilt[:, np.newaxis, :-1, :] >> steps[np.newaxis, :, None, None]
    first_following = first[np.newaxis, :, 1:, :] - predicted

    def lengths_of(first_width, inner_widths):
        widths = np.maximum(first_width, inner_widths)
        return 4 + (4 + 8 * widths).sum(axis=-1)

    first_lengths = lengths_of(_WIDTH_TABLE[first_of_line + 1024], inner_width[:, 0, :]).tolist()
    following_lengths = lengths_of(_WIDTH_TABLE[first_following + 1024],
                                   inner_width[np.newaxis, :, 1:, :])
    following_lengths = np.moveaxis(following_lengths, 2, 0).tolist()

    quantized_list = quantized.tolist()
    first_of_line_list = first_of_line.tolist()
    first_following_list = np.moveaxis(first_following, 2, 0).tolist()

    controller = RateController(settings.budget, block_count, guard)
    codes = []
    choices = []
    lengths = []
    previous = None
    for k in range(block_count):
        options = first_lengths if k == 0 else following_lengths[k - 1][previous]
        choice = controller.select(options)
        length = options[choice]
        if not controller.advance(length):
            break

        # Assemble the chosen code
        values = quantized_list[choice][k]
        first_differences = first_of_line_list[choice] if k == 0 else first_following_list[k - 1][previous][choice]
        code = int(steps[choice])
        for c in range(3):
            differences = [first_differences[c]] + [values[i][c] - values[i - 1][c] for i in range(1, 8)]
            width = max(_width_of(d) for d in differences)
            code = (code << 4) | width
            mask = (1 << width) - 1
            for d in differences:
                code = (code << width) | (d & mask)

        codes.append((length, code))
        choices.append(choice)
        lengths.append(length)
        previous = choice

    words = pack_line(header_word(settings, index), codes, controller.cut)
    return LineCode(frame=frame, index=index, pixels=len(line), words=words, choices=choices,
                    lengths=lengths, cut_at=len(codes) if controller.cut else None,
                    guard_blocks=controller.guard_blocks, settings=settings)


def encode_frame(pixels, settings, guard=False, last_line_pixels=None, frame=0):
    values = kept_pixels(pixels, settings, last_line_pixels)[0]
    return [encode_packed_line(line, settings, index, guard, frame)
            for index, line in enumerate(packed_lines(values))]


# Expected stream

def line_signature(words):
    signature = 0
    for word in words:
        signature = (signature * 0x100000001B3 + word) & WORD_MASK
    return signature


def expectation_words(lines):
    result = []
    for line in lines:
        result += [line.words[0], len(line.words), line_signature(line.words)]
    return result


# Whole block

def beat_pixels(tdata):
    """The two pixels of a TDATA word as an array (2, 3)."""
    pixels = []
    for shift in (0, 30):
        pixel = (tdata >> shift) & 0x3FFFFFFF
        pixels.append([(pixel >> 20) & 0x3FF, (pixel >> 10) & 0x3FF, pixel & 0x3FF])
    return np.array(pixels, dtype=np.int64)


@dataclass
class _OpenFrame:
    settings: Settings
    number: int
    lines: list = field(default_factory=list)
    current: list = field(default_factory=list)
    beats: int = 0


class Encoder:
    """fpe_encoder from its ports: registers, beats in, packed lines out.

    lines collects a LineCode for every packed line in output order, and
    frames a (settings, width, lines, last_line_pixels) tuple for every frame,
    which is the panel format the decoder needs.
    """

    def __init__(self, num_quantizers=NUM_QUANTIZERS, guard=False, flag=False, revision=0):
        self.num_quantizers = num_quantizers
        self.revision = revision
        self.guard = guard or flag or revision >= 1
        self.registers = Registers(num_quantizers, flag, revision)
        self.lines = []
        self.frames = []
        self._frame = None
        self._frame_count = 0

    @property
    def status(self):
        return self.registers.read(ADDR_STATUS)

    @property
    def frame_open(self):
        return self._frame is not None

    def write(self, addr, data):
        self.registers.write(addr, data)

    def read(self, addr):
        return self.registers.read(addr)

    def core_reset(self):
        """Frames in flight are lost, registers go back to their reset values."""
        self._frame = None
        self.registers.reset()

    def send_frame(self, pixels, gaze):
        """A whole frame of (lines, width, 3) pixels, TLAST on every line."""
        pixels = np.asarray(pixels, dtype=np.int64)
        lines, width, _ = pixels.shape
        if width % 2 or not 2 <= width:
            raise ValueError("line width must be even and at least 2")
        beats = pixels.reshape(lines, width // 2, 2, 3)
        for y in range(lines):
            self._take(beats[y], tuser=(y == 0), tlast=True, gaze=gaze)

    def send_beat(self, tdata, tlast=False, tuser=False, gaze=(0, 0, 0)):
        self._take(beat_pixels(tdata)[np.newaxis], tuser, tlast, gaze)

    def drain(self):
        """Lines of a frame still open at the end: only complete packed lines leave."""
        if self._frame is not None:
            self._close(self._frame, complete_only=True)
            self._frame = None

    # Frame tracking

    # A TUSER in mid-line starts the new frame at that beat, so its first line
    # is short. Only a short last line is accepted, because the line stores
    # hold unspecified values past the end of a shorter line above.
    def _take(self, beats, tuser, tlast, gaze):
        if tuser:
            if self._frame is not None:
                self._close(self._frame)
            settings = self.registers.snapshot(*gaze)
            self._frame = _OpenFrame(settings=settings, number=self._frame_count)
            self._frame_count += 1

        frame = self._frame
        if frame is None:
            return

        room = BEATS_PER_LINE_MAX - frame.beats
        if room > 0:
            taken = beats[:room]
            frame.current.append(taken)
            frame.beats += len(taken)

        if tlast:
            frame.lines.append(np.concatenate(frame.current))
            frame.current = []
            frame.beats = 0
            if len(frame.lines) == frame.settings.frame_lines:
                self._close(frame)
                self._frame = None

    def _close(self, frame, complete_only=False):
        lines = list(frame.lines)
        last_line_pixels = None
        if frame.current:
            partial = np.concatenate(frame.current)
            if lines and len(partial) < len(lines[0]):
                last_line_pixels = 2 * len(partial)
                filler = np.zeros((len(lines[0]) - len(partial), 2, 3), dtype=np.int64)
                partial = np.concatenate([partial, filler])
            lines.append(partial)
        if not lines:
            return

        beats = len(lines[0])
        for line in lines:
            if len(line) != beats:
                raise ValueError("lines of one frame differ in length")
        pixels = np.stack(lines).reshape(len(lines), 2 * beats, 3)

        settings = frame.settings
        values = kept_pixels(pixels, settings, last_line_pixels)[0]
        chunks = packed_lines(values)
        if complete_only:
            chunks = [chunk for chunk in chunks if len(chunk) == PACKED_LINE_PIXELS]
        self.frames.append((settings, 2 * beats, len(lines), last_line_pixels))

        for index, chunk in enumerate(chunks):
            line = encode_packed_line(chunk, settings, index, self.guard, frame.number)
            self.lines.append(line)
            if line.cut_at is not None:
                self.registers.set_status(STATUS_OVERRUN)
            if line.guard_blocks:
                self.registers.set_status(STATUS_GUARD)
