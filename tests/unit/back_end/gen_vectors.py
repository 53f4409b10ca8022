#!/usr/bin/env python3
"""Vectors for the back-end unit testbench, expected words from the reference model.

Usage: gen_vectors.py OUTDIR [--quantizers N]

Per test NAME it writes NAME.meta.hex (16 words of 32 bits per packed line),
NAME.data.hex (512 pack-buffer words of 128 bits per line, unused words random)
and NAME.exp.hex (the expected 64-bit words of every line, in order), and a
list of tests with their enc_ready mode in tests.txt.
"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fpe_model  # noqa: E402

# enc_ready modes of the testbench
READY_HIGH = 0
READY_RANDOM = 1
READY_LONG_LOW = 2
READY_PERIODIC = 3


def noisy(rng, pixels):
    return rng.integers(0, 1024, size=(pixels, 3))


def flat(rng, pixels):
    return np.full((pixels, 3), int(rng.integers(0, 1024)))


def textured(rng, pixels):
    x = np.arange(pixels)
    base = np.stack([(x * 3) % 1024, (x // 2 + 100) % 1024, (512 + x // 5) % 1024], axis=1)
    return (base + rng.integers(0, 8, size=(pixels, 3))) & 1023


def extreme(rng, pixels):
    """Alternating full-scale pixels: every channel needs width 10 at step 1."""
    x = np.arange(pixels)
    column = np.where(x % 2 == 0, 0, 1023)
    return np.stack([column, 1023 - column, column], axis=1)


def mixed(rng, pixels):
    """Blocks of random kind, so code lengths and word positions vary widely."""
    kinds = [noisy, flat, textured, extreme]
    blocks = []
    for _ in range(-(-pixels // 8)):
        kind = kinds[int(rng.integers(0, len(kinds)))]
        block = kind(rng, 8)
        if kind is noisy:
            # Noise of a random amplitude gives every width from 1 to 10
            block = (int(rng.integers(0, 1024)) + (block >> int(rng.integers(0, 10)))) & 1023
        blocks.append(block)
    return np.concatenate(blocks)[:pixels]


def flat_then_extreme(rng, pixels):
    """Cheap blocks build slack, then 256-bit blocks end the line."""
    split = max(0, pixels - 64)
    return np.concatenate([flat(rng, split), extreme(rng, pixels - split)])


CONTENT = {
    "noisy": noisy,
    "flat": flat,
    "textured": textured,
    "extreme": extreme,
    "mixed": mixed,
    "flat_then_extreme": flat_then_extreme,
}


def frame_settings(rng, budget, quantizers, steps=None):
    if steps is None:
        steps = tuple(sorted(int(s) for s in rng.choice(np.arange(1, 10), quantizers - 1, replace=False)))
    return fpe_model.Settings(
        gaze_x=int(rng.integers(0, 4096)),
        gaze_y=int(rng.integers(0, 4096)),
        gaze_ring=int(rng.integers(0, 16)),
        density=int(rng.integers(0, 1 << 15)) << 1,
        budget=budget,
        steps=tuple(steps) + (fpe_model.COARSEST_STEP,),
    )


def frame_lines(rng, pixel_counts, contents):
    """Packed lines of one frame: a list of (pixels, content name)."""
    return [CONTENT[name](rng, count).astype(np.int64) for count, name in zip(pixel_counts, contents)]


def line_words(values):
    """Pack-buffer words of a packed line, 4 pixels a word, R at the top."""
    words = []
    for w in range(-(-len(values) // 4)):
        word = 0
        for i, pixel in enumerate(values[4 * w:4 * w + 4]):
            word |= ((int(pixel[0]) << 20) | (int(pixel[1]) << 10) | int(pixel[2])) << (30 * i)
        words.append(word)
    return words


def write_test(outdir, name, frames, rng):
    """frames: list of (settings, [line values])."""
    meta = []
    data = []
    expected = []
    cut_lines = 0
    for number, (settings, lines) in enumerate(frames):
        for index, values in enumerate(lines):
            code = fpe_model.encode_packed_line(values, settings, index, frame=number)
            steps = 0
            for i, step in enumerate(settings.steps[:-1]):
                steps |= step << (4 * i)
            record = [len(values), index, int(index == len(lines) - 1), number, settings.budget, steps,
                      settings.gaze_x, settings.gaze_y, settings.gaze_ring, settings.density,
                      len(code.words), len(expected), int(code.cut_at is not None), 0, 0, 0]
            meta += record
            cut_lines += code.cut_at is not None
            words = line_words(values)
            garbage = [int(rng.integers(0, 1 << 62)) << 66 | int(rng.integers(0, 1 << 62)) for _ in range(512)]
            data += words + garbage[len(words):]
            expected += code.words
    base = os.path.join(outdir, name)
    with open(base + ".meta.hex", "w") as f:
        f.writelines(f"{v:08x}\n" for v in meta)
    with open(base + ".data.hex", "w") as f:
        f.writelines(f"{v:032x}\n" for v in data)
    with open(base + ".exp.hex", "w") as f:
        f.writelines(f"{v:016x}\n" for v in expected)
    return len(meta) // 16, len(expected), cut_lines


def build_tests(quantizers, rng):
    tests = []

    def add(name, ready, frames):
        tests.append((name, ready, frames))

    full = [2048] * 3
    for budget in (257, 600, 1024):
        settings = frame_settings(rng, budget, quantizers)
        add(f"noisy_{budget}", READY_HIGH, [(settings, frame_lines(rng, full, ["noisy"] * 3))])
        settings = frame_settings(rng, budget, quantizers)
        add(f"flat_{budget}", READY_HIGH, [(settings, frame_lines(rng, full, ["flat"] * 3))])
        settings = frame_settings(rng, budget, quantizers)
        add(f"textured_{budget}", READY_HIGH, [(settings, frame_lines(rng, full, ["textured"] * 3))])

    # Short lines, each the last line of a frame, frames back to back
    frames = []
    for pixels in (1, 7, 8, 9, 1792, 2047, 1, 2):
        for content in ("noisy", "textured", "extreme"):
            settings = frame_settings(rng, int(rng.choice([257, 600, 1024])), quantizers)
            frames.append((settings, frame_lines(rng, [2048, pixels], ["mixed", content])))
    add("short_lines", READY_HIGH, frames)

    # One-line frames of a single block: the snapshot pair and frame done at full rate
    frames = []
    for pixels in (1, 3, 8, 5, 8, 2, 8, 8):
        settings = frame_settings(rng, int(rng.choice([257, 1024])), quantizers)
        frames.append((settings, frame_lines(rng, [pixels], ["noisy"])))
    add("tiny_frames", READY_HIGH, frames)

    # Lines that end right after 256-bit blocks, and every bit position
    frames = []
    for _ in range(3):
        settings = frame_settings(rng, 1024, quantizers, steps=[1] + [9] * (quantizers - 2))
        frames.append((settings, frame_lines(rng, [2048, 2048, 1024, 1000],
                                             ["flat_then_extreme", "mixed", "flat_then_extreme", "mixed"])))
    add("long_blocks", READY_HIGH, frames)

    # Mixed content at random budgets and steps, back-to-back frames
    frames = []
    for _ in range(6):
        settings = frame_settings(rng, int(rng.integers(257, 1025)), quantizers)
        count = int(rng.integers(1, 4))
        pixels = [2048] * (count - 1) + [int(rng.integers(1, 2049))]
        frames.append((settings, frame_lines(rng, pixels, ["mixed"] * count)))
    add("mixed_frames", READY_HIGH, frames)

    # Back-pressure on the same kinds of streams
    frames = []
    for budget in (257, 600, 1024):
        settings = frame_settings(rng, budget, quantizers)
        frames.append((settings, frame_lines(rng, [2048, 2048, 9], ["mixed", "noisy", "extreme"])))
    add("random_ready", READY_RANDOM, frames)
    frames = []
    for budget in (1024, 600):
        settings = frame_settings(rng, budget, quantizers, steps=[1] + [9] * (quantizers - 2))
        frames.append((settings, frame_lines(rng, [2048, 1024, 1, 2048],
                                             ["flat_then_extreme", "mixed", "noisy", "textured"])))
    add("long_low_ready", READY_LONG_LOW, frames)

    # Full-size blocks with enc_ready low 4 cycles in 64, spread out
    frames = []
    for budget in (1024, 1024, 700):
        settings = frame_settings(rng, budget, quantizers, steps=[1] + [9] * (quantizers - 2))
        frames.append((settings, frame_lines(rng, [2048, 2048, 1500], ["noisy", "extreme", "mixed"])))
    add("periodic_ready", READY_PERIODIC, frames)
    return tests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--quantizers", type=int, default=fpe_model.NUM_QUANTIZERS)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    with open(os.path.join(args.outdir, "tests.txt"), "w") as listing:
        for name, ready, frames in build_tests(args.quantizers, rng):
            lines, words, cut = write_test(args.outdir, name, frames, rng)
            listing.write(f"{name} {ready} {lines} {words} {cut}\n")
            print(f"{name}: {lines} lines, {words} words, {cut} cut")


if __name__ == "__main__":
    main()
