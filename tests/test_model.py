#!/usr/bin/env python3
"""Self-checks of the fpe_encoder reference model and decoder."""

import filecmp
import os
import subprocess
import sys
import tempfile
import time
import traceback

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fpe_decoder as fd  # noqa: E402
import fpe_model as fm  # noqa: E402
from gen_cases import FLAT, NOISY, SMOOTH, TEXTURED, content_frame  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def fovea_settings(**fields):
    return fm.Settings(gaze_x=1920, gaze_y=1920, gaze_ring=15, **fields)


def encode_run(frames, num_quantizers=4, guard=False, flag=False, budget=1024, steps=None):
    """Frames of (content, seed, width, lines, gaze, density) through the Encoder."""
    encoder = fm.Encoder(num_quantizers, guard=guard, flag=flag)
    encoder.write(fm.ADDR_BUDGET, budget)
    if steps is not None:
        encoder.write(fm.ADDR_STEPS, steps)
    pixels = []
    for content, seed, width, lines, gaze, density in frames:
        encoder.write(fm.ADDR_CONTROL, lines)
        encoder.write(fm.ADDR_DENSITY, density)
        frame = content_frame(content, seed, width, lines)
        pixels.append(frame)
        encoder.send_frame(frame, gaze)
    return encoder, pixels


def bit_string(value, width):
    return format(value, f"0{width}b") if width else ""


# Registers

@check
def register_reset_values():
    registers = fm.Registers(4)
    table = {0x00: 0x46500104, 0x01: 3840, 0x02: 0, 0x03: 1024, 0x04: 0x531, 0x05: 0,
             0x10: 0xFF0, 0x11: 48, 0x12: 480, 0x13: 480, 0x14: 48, 0x15: 0xFF0,
             0x18: 64, 0x19: 160, 0x1A: 288, 0x1B: 288, 0x1C: 160, 0x1D: 64,
             0x20: 0, 0x21: 256, 0x22: 512, 0x23: 256,
             0x28: 192, 0x29: 320, 0x2A: 320, 0x2B: 192}
    for addr, value in table.items():
        expect(registers.read(addr) == value, f"address {addr:#x} reads {registers.read(addr):#x}, not {value:#x}")
    expect(fm.Registers(6).read(0x04) == 0x97531, "STEPS reset with six candidates")
    expect(fm.Registers(2).read(0x00) == 0x46500102, "ID with two candidates")


@check
def register_clamping():
    registers = fm.Registers(4)
    cases = ((0x01, 0, 1), (0x01, 4095, 3840), (0x01, 3840, 3840), (0x01, 1, 1),
             (0x01, 0x1000, 3840), (0x01, 0x80000005, 3840),
             (0x03, 0, 257), (0x03, 256, 257), (0x03, 2047, 1024), (0x03, 600, 600), (0x03, 0x1388, 1024),
             (0x04, 0x00000, 0x111), (0x04, 0xFFFFF, 0x999), (0x04, 0x5A0A0, 0x191),
             (0x05, 0xFFFFFFFF, 0xFFFE), (0x12, 0xFFFFF801, 0x801), (0x00, 0, 0x46500104),
             (0x06, 0xFFFFFFFF, 0), (0x24, 0xFFFFFFFF, 0), (0xFFFF, 1, 0))
    for addr, data, value in cases:
        registers.write(addr, data)
        expect(registers.read(addr) == value, f"write {data:#x} to {addr:#x} reads {registers.read(addr):#x}")

    registers.set_status(3)
    expect(registers.read(0x02) == 1, "GUARD must read 0 in the base revision")
    registers.write(0x02, 2)
    expect(registers.read(0x02) == 1, "writing 0 to OVERRUN cleared it")
    registers.write(0x02, 1)
    expect(registers.read(0x02) == 0, "write 1 did not clear OVERRUN")

    flagged = fm.Registers(4, flag=True)
    flagged.set_status(3)
    flagged.write(0x02, 1)
    expect(flagged.read(0x02) == 2, "clearing OVERRUN changed GUARD")
    flagged.write(0x02, 2)
    expect(flagged.read(0x02) == 0, "write 1 did not clear GUARD")


# Zone map, filters and keep rule

@check
def keep_rule_at_a_ring_edge():
    # Gaze (200, 0), ring 0, ring 1 at 2:1: x 0..72 are in ring 1, 73 and up in the fovea
    settings = fm.Settings(gaze_x=200, gaze_y=0, gaze_ring=0, density=0)
    keep = fm.keep_map(settings, 80, 4)
    for y in range(4):
        expected = [x >= 73 or (x % 2 == 0 and y % 2 == 0) for x in range(80)]
        expect(list(keep[y]) == expected, f"keep map of line {y}")
    expect(int(keep.sum()) == 102, "kept pixel count")

    # Beat 36 holds x = 72 (ring 1) and x = 73 (fovea)
    pixels = content_frame(TEXTURED, 5, 80, 4)
    values, xs, ys = fm.kept_pixels(pixels, settings)
    column = fm.column_pass(fm.row_pass(pixels, settings), settings)
    index = list(zip(ys, xs)).index((0, 72))
    expect((values[index] == column[0, 36]).all(), "x = 72 must be the column-pass value")
    expect((values[index + 1] == pixels[0, 73]).all(), "x = 73 must be the raw pixel")

    far = fm.Settings(gaze_x=4095, gaze_y=4095, gaze_ring=0, density=0x8000)
    expect((fm.ring_map(far, 16, 4) == 15).all(), "rings beyond 15 must count as 15")
    expect((fm.factor_map(far, 16, 4) == 4).all(), "ring 15 factor from density bit 15")


@check
def row_pass_left_edge():
    pixels = np.zeros((1, 8, 3), dtype=np.int64)
    pixels[0, :, 0] = [100, 200, 300, 400, 500, 600, 700, 800]
    pixels[0, :, 1] = 1
    pixels[0, :, 2] = 1023
    values = fm.row_pass(pixels, fovea_settings())

    # Beat 0 sees 100 x 5 and 200, beat 1 sees 100 x 3, 200, 300, 400 (2:1 set)
    expect(values[0, 0, 0] == 98, f"beat 0 gives {values[0, 0, 0]}, hand value 98")
    expect(values[0, 1, 0] == 152, f"beat 1 gives {values[0, 1, 0]}, hand value 152")
    expect(values[0, 2, 0] == 350, f"beat 2 gives {values[0, 2, 0]}, hand value 350")

    low = fovea_settings(row_coef_2=(-2048, 0, 0, 0, 0, 0))
    expect(fm.row_pass(pixels, low)[0, 0, 1] == 0, "negative result must clamp to 0")
    high = fovea_settings(row_coef_2=(0, 0, 0, 0, 2047, 2047))
    expect(fm.row_pass(pixels, high)[0, 3, 2] == 1023, "large result must clamp to 1023")


@check
def column_pass_top_edge():
    rows = np.zeros((4, 2, 3), dtype=np.int64)
    rows[:, :, :] = np.array([100, 200, 300, 400])[:, None, None]
    values = fm.column_pass(rows, fovea_settings())
    expect(list(values[:, 0, 0]) == [100, 125, 200, 300], f"2:1 set gives {list(values[:, 0, 0])}")

    periphery = fm.Settings(gaze_x=4095, gaze_y=4095, gaze_ring=0, density=0x8000)
    values = fm.column_pass(rows, periphery)
    expect(list(values[:, 1, 2]) == [100, 119, 169, 250], f"4:1 set gives {list(values[:, 1, 2])}")


# Block code

@check
def code_length_formula():
    worst = np.zeros((8, 3), dtype=np.int64)
    worst[0::2] = 1023
    for step, bits in ((1, 256), (9, 64)):
        length, code, widths, _ = fm.candidate_code(worst, step, np.zeros(3))
        expect(length == bits, f"worst block at q={step} is {length} bits, not {bits}")
        expect(code.bit_length() <= length, "code longer than its length")

    flat = np.full((8, 3), 100, dtype=np.int64)
    length, code, widths, _ = fm.candidate_code(flat, 1, np.zeros(3))
    expected = "0001" + ("0111" + "0110010" + "0000000" * 7) * 3
    expect(length == 184 and widths == [7, 7, 7], f"flat block length {length}")
    expect(bit_string(code, length) == expected, "flat block code bits")

    rebuilt = fm.rebuild(fm.quantize(flat[7], 1), 1)
    length, _, _, _ = fm.candidate_code(flat, 1, rebuilt)
    expect(length == 16, f"flat block after itself is {length} bits, not 16")

    generator = np.random.default_rng(1)
    for step in range(1, 10):
        limit = 4 + 3 * (4 + 8 * ((1023 >> step).bit_length() + 1))
        for _ in range(200):
            block = generator.integers(0, 1024, (8, 3))
            rprev = fm.rebuild(generator.integers(0, 1024 >> step, 3), step)
            length, code, widths, differences = fm.candidate_code(block, step, rprev)
            expect(length == 4 + sum(4 + 8 * w for w in widths), "length formula")
            expect(16 <= length <= min(256, limit), f"length {length} at q={step}")
            for c in range(3):
                w = widths[c]
                d = differences[:, c]
                fits = w == 0 and not d.any() or w > 0 and (d >= -(1 << (w - 1))).all() and (d < (1 << (w - 1))).all()
                expect(fits, "differences do not fit their width")
                if w > 1:
                    expect(not ((d >= -(1 << (w - 2))).all() and (d < (1 << (w - 2))).all()), "width not minimal")


@check
def last_block_fill():
    line = np.arange(33 * 3).reshape(33, 3)
    blocks = fm.fill_blocks(line)
    expect(blocks.shape == (5, 8, 3), f"{blocks.shape} blocks for 33 pixels")
    expect((blocks[4, 1:] == line[32]).all() and (blocks.reshape(40, 3)[:33] == line).all(), "fill copies")


@check
def bit_packer_fill_rule():
    header = 0x8000000000000000
    words = fm.pack_line(header, [(16, 0xAAAA), (16, 0xBBBB), (16, 0xCCCC)])
    expect(words == [header, 0xAAAABBBB00000000, 0xCCCC000000000000], "two short blocks share one word")

    # 40 and 256 bits share a word, the 16-bit block ends in the long block's
    # last word and is filled, and the 8-bit block starts a new word
    long_code = (1 << 255) | 1
    words = fm.pack_line(header, [(40, 0x1122334455), (256, long_code), (16, 0xDDDD), (8, 0x99)])
    stream = (((((0x1122334455 << 256) | long_code) << 16 | 0xDDDD) << 16) | 0x99) << 56
    expected = [header] + [(stream >> (64 * (5 - i))) & fm.WORD_MASK for i in range(6)]
    expect(words == expected, "fill after a block that ends in a shared word")

    words = fm.pack_line(header, [(64, 0x0123456789ABCDEF), (20, 0xFFFFF)])
    expect(words == [header, 0x0123456789ABCDEF, 0xFFFFF00000000000], "line end fill")
    expect(fm.pack_line(header, []) == [header], "a line with no blocks is its header")


def bits_spent(lengths):
    spent = 64
    for length in lengths:
        position = spent % 64
        spent = spent - position + 64 if position and position + length < 64 else spent + length
    return spent


@check
def cut_line_end_word():
    header = 0x8000000000000000
    expect(fm.pack_line(header, [], cut=True) == [header, 0], "a line cut at its first block is its header and a zero word")
    expect(fm.pack_line(header, [(64, 0x0123456789ABCDEF)], cut=True) == [header, 0x0123456789ABCDEF, 0],
           "a cut line whose last word is complete ends with a zero word")
    expect(fm.pack_line(header, [(40, 0x1122334455)], cut=True) == [header, 0x1122334455 << 24],
           "a cut line whose last word is partial ends with that word filled")

    # Cut lines of whole runs, both ends and a cut first block among them
    frames = [(NOISY, 61, 64, 33, (1920, 1920, 15), 0),
              (NOISY, 62, 2, 1, (0, 0, 0), 0),
              (NOISY, 63, 16, 1, (0, 0, 0), 0),
              (NOISY, 64, 3840, 4, (1920, 1920, 15), 0),
              (TEXTURED, 65, 1024, 8, (300, 3, 0), 0xAAAA)]
    kinds = {"complete": 0, "partial": 0, "first": 0}
    for budget in (257, 300, 600, 1024):
        for steps in (0x531, 0x321, 0x999):
            encoder, _ = encode_run(frames, budget=budget, steps=steps)
            for line in encoder.lines:
                if line.cut_at is None:
                    continue
                spent = bits_spent(line.lengths)
                complete = spent % 64 == 0
                kinds["complete" if complete else "partial"] += 1
                kinds["first"] += line.cut_at == 0
                expect(len(line.words) == -(-spent // 64) + complete,
                       f"cut line of {spent} bits sent {len(line.words)} words")
                if complete:
                    expect(line.words[-1] == 0, "the word after a complete last word is not zero")
                expect(len(line.words) <= limit_words(line), "the extra word passes the line's limit")
    expect(all(kinds.values()), f"cut line ends not all exercised: {kinds}")


@check
def header_fields():
    settings = fm.Settings(gaze_x=0xABC, gaze_y=0x123, gaze_ring=0x9, density=0x8002)
    word = fm.header_word(settings, 0)
    expect(word == (1 << 63) | (0xABC << 38) | (0x123 << 26) | (0x9 << 22) | (1 << 21) | (1 << 7), f"{word:#x}")
    word = fm.header_word(settings, 7199)
    expect(word >> 63 == 0 and (word >> 50) & 0x1FFF == 7199 and word & 0x7F == 0, "index and low bits")


@check
def line_code_matches_scalar_path():
    generator = np.random.default_rng(7)
    for content, budget, steps, count in ((NOISY, 1024, (1, 3, 5, 9), 2048), (TEXTURED, 600, (2, 4, 6, 9), 2048),
                                          (FLAT, 257, (1, 3, 5, 9), 2048), (NOISY, 1024, (1, 2, 3, 9), 77),
                                          (NOISY, 257, (4, 9), 2048), (SMOOTH, 400, (1, 9, 2, 3, 4, 9), 1500)):
        values = content_frame(content, int(generator.integers(1 << 30)), count, 1)[0]
        settings = fovea_settings(budget=budget, steps=steps)
        line = fm.encode_packed_line(values, settings, 3)

        # Scalar rebuild of the same line
        blocks = fm.fill_blocks(values)
        controller = fm.RateController(budget, len(blocks))
        codes = []
        previous = None
        for k, block in enumerate(blocks):
            options = fm.candidate_codes(block, steps, blocks[k - 1] if k else None, previous)
            choice = controller.select([length for length, _ in options])
            if not controller.advance(options[choice][0]):
                break
            codes.append(options[choice])
            previous = choice
        words = fm.pack_line(fm.header_word(settings, 3), codes, controller.cut)
        expect(words == line.words, f"content {content} budget {budget}: vector and scalar paths differ")


@check
def two_blocks_per_word_at_most():
    encoder, _ = encode_run([(NOISY, 11, 3840, 4, (1920, 1920, 15), 0),
                             (SMOOTH, 12, 1024, 4, (1920, 1920, 15), 0),
                             (TEXTURED, 13, 2048, 4, (600, 2, 0), 0x5554)], budget=700, steps=0x921)
    for line in encoder.lines:
        spent = 64
        owners = {}
        for k, length in enumerate(line.lengths):
            start = spent
            for word in range(start // 64, (start + length - 1) // 64 + 1):
                owners.setdefault(word, set()).add(k)
            position = spent % 64
            spent = spent - position + 64 if position and position + length < 64 else spent + length
        expect(max(len(o) for o in owners.values()) <= 2, "a word holds bits of three blocks")
        expect(len(line.words) == -(-spent // 64), "word count differs from bits spent")


# Rate control

@check
def rate_control_hand_trace():
    # Budget 257, four blocks: spent S and slack Z after each block, worked by hand
    controller = fm.RateController(257, 4)
    trace = (([100, 40], 1, 104, 96),
             ([88, 16], 0, 192, 0),
             ([16, 16], 0, 208, 192),
             ([24, 16], 0, 256, 256))
    for k, (lengths, choice, spent, slack) in enumerate(trace):
        got = controller.select(lengths)
        expect(got == choice, f"block {k}: choice {got}, hand value {choice}")
        expect(controller.advance(lengths[got]), f"block {k} cut")
        expect((controller.spent, controller.slack) == (spent, slack),
               f"block {k}: S, Z = {controller.spent}, {controller.slack}, hand values {spent}, {slack}")

    # One block at budget 1024: 4 words allowed, q=3 code of 208 bits passes them
    controller = fm.RateController(1024, 1)
    expect(controller.select([256, 208, 160, 64]) == 1, "choice at budget 1024")
    expect(not controller.advance(208) and controller.cut, "block past 4 words not cut")

    controller = fm.RateController(1024, 1, guard=True)
    expect(controller.select([256, 208, 160, 64]) == 3 and controller.guard_blocks == 1, "guard not engaged")
    expect(controller.advance(64) and controller.spent == 128, "guarded block")


def limit_words(line):
    return min(line.settings.budget, 4 * line.blocks)


@check
def budget_never_passed():
    frames = [(NOISY, 21, 3840, 4, (1920, 1920, 15), 0),
              (NOISY, 22, 64, 33, (1920, 1920, 15), 0),
              (TEXTURED, 23, 1024, 8, (300, 3, 0), 0xAAAA),
              (NOISY, 24, 2, 1, (0, 0, 0), 0),
              (FLAT, 25, 2048, 2, (1920, 1920, 15), 0)]
    cuts = 0
    for budget in (257, 300, 512, 600, 769, 900, 1000, 1024):
        for steps in (0x531, 0x321, 0x999):
            encoder, _ = encode_run(frames, budget=budget, steps=steps)
            for line in encoder.lines:
                expect(len(line.words) <= limit_words(line), f"budget {budget}: {len(line.words)} words")
                if line.cut_at is not None:
                    cuts += 1
                    expect(len(line.choices) == line.cut_at, "cut line sends blocks after its cut")
            expect(bool(encoder.status & 1) == any(l.cut_at is not None for l in encoder.lines), "OVERRUN")
    expect(cuts > 0, "no line was cut, so the limit was never tested")


@check
def guard_prevents_cuts():
    frames = [(NOISY, 31, 3840, 8, (1920, 1920, 15), 0),
              (NOISY, 32, 64, 33, (1920, 1920, 15), 0),
              (NOISY, 33, 2048, 8, (4000, 4000, 0), 0x5554),
              (NOISY, 34, 2, 1, (0, 0, 0), 0),
              (NOISY, 35, 16, 1, (0, 0, 0), 0)]
    base_cuts = 0
    for budget in (257, 600, 1024):
        base, _ = encode_run(frames, budget=budget)
        guarded, _ = encode_run(frames, budget=budget, guard=True)
        base_cuts += sum(line.cut_at is not None for line in base.lines)
        for line in guarded.lines:
            expect(line.cut_at is None, f"guarded line cut at budget {budget}")
            expect(len(line.words) <= limit_words(line), f"guarded line over its limit at budget {budget}")
        expect(guarded.status == 0, "GUARD must read 0 without the flag")
    expect(base_cuts > 0, "the base revision cut no line, so the guard was not exercised")

    flagged, _ = encode_run([(NOISY, 0x55, 64, 33, (1920, 1920, 15), 0)], budget=1024, flag=True)
    expect(flagged.status == fm.STATUS_GUARD, f"STATUS {flagged.status:#x} with the guard flag")
    # At 257 words the bits left start below 256 + 64 x 255, so the first block is forced
    for line in encode_run(frames[:1], budget=257, guard=True)[0].lines:
        expect(line.choices[0] == 3 and line.guard_blocks > 0, "guard idle on the first block at 257 words")


@check
def first_block_predicts_from_zero():
    encoder, _ = encode_run([(NOISY, 41, 64, 33, (1920, 1920, 15), 0),
                             (NOISY, 42, 1024, 4, (1920, 1920, 15), 0)])
    expect(encoder.lines[1].cut_at is not None, "the first frame's short line was not cut")
    alone, _ = encode_run([(NOISY, 42, 1024, 4, (1920, 1920, 15), 0)])
    expect([l.words for l in encoder.lines[2:]] == [l.words for l in alone.lines], "a cut line changed the next line")

    for line in encoder.lines:
        words = line.words
        stream = bit_string(int("".join(f"{w:064b}" for w in words[1:]), 2), 64 * (len(words) - 1))
        if line.cut_at == 0:
            continue
        step = int(stream[:4], 2)
        width = int(stream[4:8], 2)
        first = int(stream[8:8 + width], 2) if width else 0
        if width and first >= 1 << (width - 1):
            first -= 1 << width
        values, _, _ = fm.kept_pixels(content_frame(NOISY, 41 if line.frame == 0 else 42,
                                                    64 if line.frame == 0 else 1024, 33 if line.frame == 0 else 4),
                                      fovea_settings())
        expect(first == values[2048 * line.index][0] >> step, "first difference does not use Rprev = 0")


# Encode and decode

def decode_and_compare(encoder, pixels_of_frames, formats):
    frames = fd.decode_stream([line.words for line in encoder.lines], formats)
    expect(len(frames) == len(formats), "frame count")
    for n, (frame, pixels) in enumerate(zip(frames, pixels_of_frames)):
        settings, width, lines, last_line_pixels = encoder.frames[n]
        values, xs, ys = fm.kept_pixels(pixels, settings, last_line_pixels)
        model_keep = np.zeros((lines, width), dtype=bool)
        model_keep[ys, xs] = True
        expect((frame.kept == model_keep).all(), f"frame {n}: decoder places differ")

        cut = [line for line in encoder.lines if line.frame == n and line.cut_at is not None]
        missing = sum(line.pixels - min(line.pixels, 8 * line.cut_at) for line in cut)
        expect(int((~frame.received[ys, xs]).sum()) == missing, f"frame {n}: {missing} pixels should be missing")

        received = frame.received[ys, xs]
        step = frame.steps[ys, xs][received]
        error = np.abs(frame.values[ys, xs][received] - values[received])
        expect((error <= (1 << (step - 1))[:, None]).all(), f"frame {n}: value off by more than 2^(q-1)")

        fovea = fm.ring_map(settings, width, lines)[ys, xs] == 0
        expect((values[fovea] == pixels[ys[fovea], xs[fovea]]).all(), f"frame {n}: fovea values not raw")
    return frames


@check
def encode_then_decode():
    frames = [(TEXTURED, 51, 3840, 4, (1920, 1920, 15), 0),
              (NOISY, 52, 1024, 16, (512, 8, 0), 0x5555),
              (TEXTURED, 53, 640, 16, (300, 137, 0), 0x3333),
              (SMOOTH, 54, 1024, 12, (4000, 4000, 0), 0x8000),
              (TEXTURED, 55, 768, 20, (3, 5, 1), 0xAAAA),
              (NOISY, 56, 64, 33, (1920, 1920, 15), 0),
              (NOISY, 57, 2, 1, (4000, 0, 0), 0)]
    formats = [(width, lines) for _, _, width, lines, _, _ in frames]
    for budget in (257, 600, 1024):
        encoder, pixels = encode_run(frames, budget=budget)
        decode_and_compare(encoder, pixels, formats)
    encoder, pixels = encode_run(frames, budget=1024, num_quantizers=6, steps=0x86421)
    decode_and_compare(encoder, pixels, formats)


@check
def frame_tracking():
    pixels = content_frame(TEXTURED, 61, 256, 12)
    gaze = (100, 5, 0)

    # FRAME_LINES ends the frame, later lines are dropped up to the next TUSER
    encoder = fm.Encoder()
    encoder.write(fm.ADDR_CONTROL, 8)
    encoder.write(fm.ADDR_DENSITY, 0x5554)
    encoder.send_frame(pixels, gaze)
    settings = encoder.frames[0][0]
    expected = fm.encode_frame(pixels[:8], settings)
    expect([l.words for l in encoder.lines] == [l.words for l in expected], "FRAME_LINES drop rule")

    # Beats ahead of the first TUSER and after a core reset are dropped
    encoder = fm.Encoder()
    encoder.write(fm.ADDR_CONTROL, 8)
    encoder.write(fm.ADDR_DENSITY, 0x5554)
    for word in (0x123, 0x456):
        encoder.send_beat(word, tlast=True)
    encoder.send_frame(pixels[:8], gaze)
    encoder.core_reset()
    encoder.send_beat(0x789, tlast=True)
    expect([l.words for l in encoder.lines] == [l.words for l in expected], "beats without a frame not dropped")
    expect(encoder.read(fm.ADDR_CONTROL) == 3840, "core reset must reset registers")

    # TUSER in mid-line ends the frame with the beats already taken
    encoder = fm.Encoder()
    encoder.write(fm.ADDR_DENSITY, 0x5554)
    beats = pixels.reshape(12, 128, 2, 3)
    for y in range(3):
        for b in range(128):
            if y == 2 and b == 57:
                break
            pixel = beats[y, b]
            tdata = 0
            for i in (1, 0):
                tdata = (tdata << 30) | (int(pixel[i][0]) << 20) | (int(pixel[i][1]) << 10) | int(pixel[i][2])
            encoder.send_beat(tdata, tlast=(b == 127), tuser=(y == 0 and b == 0), gaze=gaze)
    encoder.write(fm.ADDR_CONTROL, 1)
    encoder.send_frame(pixels[:1], (0, 0, 15))
    settings = encoder.frames[0][0]
    partial = fm.encode_frame(pixels[:3], settings, last_line_pixels=114)
    expect([l.words for l in encoder.lines[:len(partial)]] == [l.words for l in partial], "mid-line TUSER")
    expect(encoder.frames[0][1:] == (256, 3, 114), f"mid-line frame format {encoder.frames[0][1:]}")
    decode_and_compare(encoder, [np.concatenate([pixels[:2], pixels[2:3]]), pixels[:1]], [(256, 3, 114), (256, 1)])

    # Beats past the 1,920th of a line are dropped up to TLAST
    encoder = fm.Encoder()
    encoder.write(fm.ADDR_CONTROL, 1)
    for b in range(1925):
        encoder.send_beat(b if b < 1920 else 0x3FFFFFFF3FFFFFFF, tlast=(b == 1924), tuser=(b == 0),
                          gaze=(1920, 1920, 15))
    expect(encoder.frames[0][1] == 3840, "line longer than 1,920 beats")
    expect(encoder.lines[-1].pixels == 3840 - 2048, "dropped beats reached the packer")

    # An open frame leaves only its complete packed lines
    encoder = fm.Encoder()
    encoder.send_frame(content_frame(NOISY, 62, 3000, 1), (1920, 1920, 15))
    expect(not encoder.lines, "a frame still open has closed")
    encoder.drain()
    expect([l.pixels for l in encoder.lines] == [2048], "drain must leave the complete line only")


@check
def snapshot_rule():
    first = content_frame(TEXTURED, 71, 512, 8)
    second = content_frame(TEXTURED, 72, 512, 8)
    encoder = fm.Encoder()
    encoder.write(fm.ADDR_CONTROL, 8)
    encoder.write(fm.ADDR_DENSITY, 0xAAAA)
    encoder.send_frame(first[:3], (200, 4, 0))
    for addr, data in ((fm.ADDR_DENSITY, 0x5554), (fm.ADDR_BUDGET, 300), (fm.ADDR_STEPS, 0x742),
                       (fm.ADDR_ROW_COEF_4, 0x100), (fm.ADDR_COL_COEF_2 + 1, 0x300), (fm.ADDR_CONTROL, 2)):
        encoder.write(addr, data)
    encoder.send_frame(second, (200, 4, 0))

    old = fm.Settings(frame_lines=8, gaze_x=200, gaze_y=4, density=0xAAAA)
    new = fm.Settings(frame_lines=2, gaze_x=200, gaze_y=4, density=0x5554, budget=300, steps=(2, 4, 7, 9),
                      row_coef_4=(256, 160, 288, 288, 160, 64), col_coef_2=(0, 768, 512, 256))
    expected = fm.encode_frame(first[:3], old) + fm.encode_frame(second[:2], new)
    expect([l.words for l in encoder.lines] == [l.words for l in expected], "frames must use their TUSER settings")
    expect((encoder.lines[-1].words[0] >> 7) & 0x7FFF == 0x5554 >> 1, "header density of the second frame")


# Generator and speed

@check
def content_functions():
    def h(s, x, y):
        v = (s ^ (x * 0x9E3779B1) ^ (y * 0x85EBCA77)) & 0xFFFFFFFF
        v ^= v >> 15
        v = (v * 0x2C1B3C6D) & 0xFFFFFFFF
        v ^= v >> 12
        v = (v * 0x297A2D39) & 0xFFFFFFFF
        return v ^ (v >> 15)

    for seed in (0, 1, 0x12345678, 0xFFFFFFFF):
        noisy = content_frame(NOISY, seed, 3840, 3)
        textured = content_frame(TEXTURED, seed, 3840, 3)
        for x, y in ((0, 0), (1, 0), (3839, 2), (1234, 1)):
            v = h(seed, x, y)
            expect(list(noisy[y, x]) == [(v >> 20) & 1023, (v >> 10) & 1023, v & 1023], "noisy pixel")
            smooth = [(x + seed) & 1023, (3 * y + (seed >> 10)) & 1023, ((x >> 1) + y + (seed >> 20)) & 1023]
            expect(list(textured[y, x]) == [(smooth[0] + (v & 7)) & 1023, (smooth[1] + ((v >> 10) & 7)) & 1023,
                                            (smooth[2] + ((v >> 20) & 7)) & 1023], "textured pixel")
    expect((content_frame(FLAT, 0x7FF, 4, 2) == 1023).all(), "flat pixel")


@check
def generator_is_deterministic():
    script = os.path.join(ROOT, "model", "gen_cases.py")
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        for directory in (first, second):
            subprocess.run([sys.executable, script, "4", directory], check=True, capture_output=True)
        names = sorted(os.listdir(first))
        expect(len(names) == 36, f"{len(names)} files generated")
        _, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
        expect(not mismatch and not errors, f"files differ between runs: {mismatch + errors}")
        for name in names:
            if name.endswith(".scn"):
                with open(os.path.join(first, name)) as scn:
                    words = [line for line in scn if not line.startswith("//")]
                expect(len(words) <= 4096 and words[-1].strip() == "00000000", f"{name} length or end")


@check
def full_width_frame_speed():
    pixels = content_frame(NOISY, 81, 3840, 16)
    start = time.time()
    encoder = fm.Encoder()
    encoder.write(fm.ADDR_CONTROL, 16)
    encoder.send_frame(pixels, (1920, 1920, 15))
    seconds = time.time() - start
    expect(len(encoder.lines) == 30, "3840 x 16 frame gives 30 packed lines")
    expect(seconds < 20, f"3840 x 16 frame took {seconds:.1f} s")


def main():
    passed = failed = 0
    for function in CHECKS:
        start = time.time()
        try:
            function()
        except Exception as error:
            failed += 1
            detail = str(error) if isinstance(error, AssertionError) else traceback.format_exc().strip().splitlines()[-1]
            print(f"FAIL {function.__name__}: {detail}")
        else:
            passed += 1
            print(f"PASS {function.__name__} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
