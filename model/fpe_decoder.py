"""Decoder of the fpe_encoder packed-line stream.

Frames are rebuilt from the words of each packed line and the panel format
(line width, line count) of each frame. Pixel places come from the gaze, ring
size and density map in the headers alone, so the decoder shares no code with
the encoder model.
"""

from dataclasses import dataclass

import numpy as np

PACKED_LINE_PIXELS = 2048


@dataclass
class Header:
    frame_start: bool
    index: int
    gaze_x: int
    gaze_y: int
    gaze_ring: int
    density: int


@dataclass
class DecodedFrame:
    header: Header
    values: np.ndarray
    steps: np.ndarray
    kept: np.ndarray
    received: np.ndarray


def parse_header(word):
    if word & 0x7F:
        raise ValueError("header bits 6:0 are not zero")
    return Header(frame_start=bool(word >> 63),
                  index=(word >> 50) & 0x1FFF,
                  gaze_x=(word >> 38) & 0xFFF,
                  gaze_y=(word >> 26) & 0xFFF,
                  gaze_ring=(word >> 22) & 0xF,
                  density=((word >> 7) & 0x7FFF) << 1)


def kept_places(header, width, lines, last_line_pixels=None):
    """Kept pixels of a frame as a bool array (lines, width)."""
    size = 128 * (header.gaze_ring + 1)
    ys, xs = np.mgrid[0:lines, 0:width]
    distance = np.maximum(np.abs(xs - header.gaze_x), np.abs(ys - header.gaze_y))
    ring = np.minimum(distance // size, 15)
    factor = np.where((header.density >> ring) & 1, 4, 2)
    kept = (ring == 0) | ((xs % factor == 0) & (ys % factor == 0))
    if last_line_pixels is not None:
        kept[-1, last_line_pixels:] = False
    return kept


class _BitReader:
    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << 64) | word
        self.size = 64 * len(words)
        self.position = 0

    def peek(self, count):
        if self.position + count > self.size:
            return None
        shift = self.size - self.position - count
        return (self.value >> shift) & ((1 << count) - 1)

    def take(self, count):
        value = self.peek(count)
        if value is None:
            raise ValueError("code runs past the line's last word")
        self.position += count
        return value


def _signed(value, width):
    if width and value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def decode_line(words, pixel_count):
    """Rebuilt values (pixel_count, 3) and steps of one packed line.

    Pixels of blocks missing from a cut line are -1 with step 0.
    """
    values = np.full((pixel_count, 3), -1, dtype=np.int64)
    steps = np.zeros(pixel_count, dtype=np.int64)
    reader = _BitReader(words[1:])
    rprev = [0, 0, 0]

    for block in range(-(-pixel_count // 8)):
        # A zero step can only be fill, so the line was cut before this block
        step = reader.peek(4)
        if not step:
            break
        start = reader.position
        reader.take(4)

        rebuilt = np.zeros((8, 3), dtype=np.int64)
        for c in range(3):
            width = reader.take(4)
            quantized = (rprev[c] >> step) + _signed(reader.take(width), width)
            rebuilt[0, c] = quantized
            for i in range(1, 8):
                quantized += _signed(reader.take(width), width)
                rebuilt[i, c] = quantized
        rebuilt = (rebuilt << step) + (1 << (step - 1))
        rprev = rebuilt[7].tolist()

        # Follow the encoder's fill rule for a block that ends in a shared word
        position = start % 64
        length = reader.position - start
        if position > 0 and position + length < 64:
            reader.position = start - position + 64

        first = 8 * block
        count = min(8, pixel_count - first)
        values[first:first + count] = rebuilt[:count]
        steps[first:first + count] = step

    return values, steps


def decode_stream(lines, formats):
    """Frames from packed lines (lists of words) and panel formats.

    formats holds (width, lines) or (width, lines, last_line_pixels) for each
    frame in order; the frame-start bit of a header moves to the next one.
    """
    frames = []
    places = None
    format_index = -1
    for words in lines:
        header = parse_header(words[0])
        if header.frame_start:
            format_index += 1
            width, line_count, *rest = formats[format_index]
            last_line_pixels = rest[0] if rest else None
            kept = kept_places(header, width, line_count, last_line_pixels)
            ys, xs = np.nonzero(kept)
            frame = DecodedFrame(header=header,
                                 values=np.full((line_count, width, 3), -1, dtype=np.int64),
                                 steps=np.zeros((line_count, width), dtype=np.int64),
                                 kept=kept,
                                 received=np.zeros((line_count, width), dtype=bool))
            frames.append(frame)
            places = (ys, xs)
        elif places is None:
            raise ValueError("stream does not start with a frame start")

        ys, xs = places
        first = PACKED_LINE_PIXELS * header.index
        count = min(PACKED_LINE_PIXELS, len(ys) - first)
        if count <= 0:
            raise ValueError("packed-line index past the frame's kept pixels")
        values, steps = decode_line(words, count)
        line_ys = ys[first:first + count]
        line_xs = xs[first:first + count]
        frame.values[line_ys, line_xs] = values
        frame.steps[line_ys, line_xs] = steps
        frame.received[line_ys, line_xs] = steps > 0
    return frames
