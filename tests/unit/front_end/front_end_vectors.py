#!/usr/bin/env python3
"""Stimulus and expected px_ pixels for the front-end unit testbench.

The input-port rules (frames, dropped beats, early TUSER) decide which beats
reach px_ and which pixels make up each frame. The kept values of each frame
come from the reference model's kept_pixels.
"""

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import fpe_model as model  # noqa: E402

BEAT_LIMIT = 1920


class Frame:
    """One frame as sent: its settings, beats and how it is closed."""

    def __init__(self, settings, width, lines_sent, cut_beats=None, trailing_beats=0,
                 long_lines=(), done_delay=8, gap=None):
        self.settings = settings
        self.width = width
        self.lines_sent = lines_sent
        self.cut_beats = cut_beats
        self.trailing_beats = trailing_beats
        self.long_lines = set(long_lines)
        self.done_delay = done_delay
        self.gap = gap or (lambda rng: 0)


def random_settings(rng, frame_lines, width, lines, ring=None, gaze=None, density=None,
                    coefficients="random"):
    if ring is None:
        ring = int(rng.integers(0, 16))
    if gaze is None:
        # Shifting the gaze by whole rings puts ring edges across small frames.
        w = 128 * (ring + 1)
        gaze = (int(rng.integers(0, width + 8)) + w * int(rng.integers(0, 3)),
                int(rng.integers(0, lines + 8)) + w * int(rng.integers(0, 3)))
        gaze = (min(gaze[0], 4095), min(gaze[1], 4095))
    if density is None:
        density = int(rng.integers(0, 1 << 15)) << 1

    if coefficients == "reset":
        row_2, row_4 = model.ROW_COEF_2_RESET, model.ROW_COEF_4_RESET
        col_2, col_4 = model.COL_COEF_2_RESET, model.COL_COEF_4_RESET
    elif coefficients == "extreme":
        pick = (-2048, -1, 0, 1, 2047, 1024, -1024)
        row_2, row_4, col_2, col_4 = (tuple(int(rng.choice(pick)) for _ in range(n)) for n in (6, 6, 4, 4))
    else:
        row_2, row_4, col_2, col_4 = (tuple(int(c) for c in rng.integers(-2048, 2048, n)) for n in (6, 6, 4, 4))

    return model.Settings(frame_lines=frame_lines, gaze_x=gaze[0], gaze_y=gaze[1], gaze_ring=ring,
                          density=density, row_coef_2=row_2, row_coef_4=row_4,
                          col_coef_2=col_2, col_coef_4=col_4)


def pack_pixel(pixel):
    return (int(pixel[0]) << 20) | (int(pixel[1]) << 10) | int(pixel[2])


def beat_word(rng, left, right):
    spare = int(rng.integers(0, 16))
    return (spare << 60) | (pack_pixel(right) << 30) | pack_pixel(left)


def build_stream(frames, rng, junk_beats):
    """Beats as (tdata, tlast, tuser, gap, gaze) and each frame's pixel lines."""
    beats = []

    for _ in range(junk_beats):
        beats.append((int(rng.integers(0, 1 << 63)), bool(rng.integers(0, 2)), False, 0, (0, 0, 0)))

    for frame in frames:
        s = frame.settings
        gaze = (s.gaze_x, s.gaze_y, s.gaze_ring)
        frame.image = rng.integers(0, 1024, size=(frame.lines_sent, frame.width + 64, 3))
        for y in range(frame.lines_sent):
            count = frame.width // 2
            if y in frame.long_lines:
                count = BEAT_LIMIT + 5
            last_line = y == frame.lines_sent - 1
            if last_line and frame.cut_beats is not None:
                count = frame.cut_beats
            for b in range(count):
                left = frame.image[y, (2 * b) % frame.image.shape[1]]
                right = frame.image[y, (2 * b + 1) % frame.image.shape[1]]
                tlast = b == count - 1 and not (last_line and frame.cut_beats is not None)
                tuser = y == 0 and b == 0
                beats.append((beat_word(rng, left, right), tlast, tuser, frame.gap(rng), gaze))
        for b in range(frame.trailing_beats):
            beats.append((int(rng.integers(0, 1 << 63)), b % 7 == 6, False, frame.gap(rng), gaze))
    return beats


def follow_input_port(beats, frames):
    """Which beats reach px_, and the taken pixels of each frame."""
    emitted = []
    taken = []
    current = None
    settings_index = 0
    x = 0
    y = 0

    def close(record, by_last):
        record["closed_by_last"] = by_last
        taken.append(record)

    for tdata, tlast, tuser, _, _ in beats:
        if tuser:
            if current is not None:
                close(current, False)
            current = {"settings": frames[settings_index].settings, "lines": [], "partial": []}
            settings_index += 1
            x = 0
            y = 0
        if current is None:
            emitted.append(False)
            continue
        lines = current["settings"].frame_lines
        if x < BEAT_LIMIT:
            current["partial"].append(model.beat_pixels(tdata))
            emitted.append(True)
            x += 1
        else:
            emitted.append(bool(tlast) and y == lines - 1)
        if tlast:
            current["lines"].append(current["partial"])
            current["partial"] = []
            x = 0
            y += 1
            if y == lines:
                close(current, True)
                current = None
    if current is not None:
        close(current, False)
    return emitted, taken


def expected_pixels(record):
    """Kept values of one taken frame from the reference model."""
    lines = [np.concatenate(line).reshape(-1, 3) for line in record["lines"]]
    last_line_pixels = None
    if record["partial"]:
        partial = np.concatenate(record["partial"]).reshape(-1, 3)
        if lines and len(partial) < len(lines[0]):
            last_line_pixels = len(partial)
            partial = np.concatenate([partial, np.zeros((len(lines[0]) - len(partial), 3), dtype=np.int64)])
        lines.append(partial)
    widths = {len(line) for line in lines}
    if len(widths) != 1:
        raise ValueError("lines of one frame differ in length")
    pixels = np.stack(lines)
    values, _, _ = model.kept_pixels(pixels, record["settings"], last_line_pixels)
    return [pack_pixel(v) for v in values]


def gaps(probability, longest):
    def draw(rng):
        return int(rng.integers(1, longest + 1)) if rng.random() < probability else 0
    return draw


def case_frames(name, rng):
    frames = []
    windows = []
    junk = 0

    if name == "smoke":
        for width, lines in ((8, 6), (2, 5), (10, 7)):
            s = random_settings(rng, lines, width, lines, ring=0, gaze=(3 + 128, 2), density=0x5554,
                                coefficients="reset")
            frames.append(Frame(s, width, lines))

    elif name == "widths":
        for width in (2, 4, 6, 8, 10, 14, 22, 64, 130):
            lines = int(rng.integers(1, 9))
            s = random_settings(rng, lines, width, lines, ring=0)
            frames.append(Frame(s, width, lines))

    elif name == "gaze":
        places = [(4, 3), (0, 0), (7, 0), (0, 9), (7, 9), (5, 4), (4095, 4095), (4000, 2), (3, 3000),
                  (9, 11), (1, 1)]
        for gaze in places:
            s = random_settings(rng, 10, 8, 10, ring=0, gaze=gaze)
            frames.append(Frame(s, 8, 10))
        for gaze in ((130, 3), (255, 129), (129, 255), (300, 133)):
            s = random_settings(rng, 6, 512, 6, ring=0, gaze=gaze)
            frames.append(Frame(s, 512, 6))

    elif name == "gaps":
        for width in (2, 8, 10, 30, 254, 258):
            lines = int(rng.integers(3, 9))
            s = random_settings(rng, lines, width, lines, ring=0)
            frames.append(Frame(s, width, lines, gap=gaps(0.3, 4)))
        start = 50
        while start < 6000:
            length = int(rng.integers(1, 30))
            windows.append((start, length))
            start += length + int(rng.integers(5, 120))

    elif name == "tall":
        for width, lines, ring, gaze in ((6, 600, 0, (2, 201)), (10, 700, 1, (300, 257)),
                                         (4, 520, 0, (130, 129)), (8, 530, 0, (9, 4000))):
            s = random_settings(rng, lines, width, lines, ring=ring, gaze=gaze)
            frames.append(Frame(s, width, lines, gap=gaps(0.05, 2)))

    elif name == "wide":
        for width, lines in ((1022, 7), (3840, 5), (2048, 4), (3838, 4)):
            s = random_settings(rng, lines, width, lines, ring=int(rng.integers(0, 4)),
                                gaze=(int(rng.integers(0, width)), int(rng.integers(0, lines))))
            frames.append(Frame(s, width, lines, gap=gaps(0.05, 3)))

    elif name == "rings":
        for ring in range(16):
            w = 128 * (ring + 1)
            gaze_x = int(rng.integers(0, 3840))
            gaze_y = w * int(rng.integers(1, 3)) + 3
            s = random_settings(rng, 7, 3840, 7, ring=ring, gaze=(gaze_x, gaze_y))
            frames.append(Frame(s, 3840, 7))
        s = random_settings(rng, 4, 3840, 4, ring=15, gaze=(1920, 1920))
        frames.append(Frame(s, 3840, 4))

    elif name == "framing":
        junk = 23
        # frame ends at FRAME_LINES, then beats that must be dropped
        s = random_settings(rng, 4, 10, 8, ring=0)
        frames.append(Frame(s, 10, 4, trailing_beats=17))
        # early TUSER in mid-line, mid-frame and on line 0
        for cut in (3, 1, 5):
            s = random_settings(rng, 9, 12, 9, ring=0)
            frames.append(Frame(s, 12, 4, cut_beats=cut))
        s = random_settings(rng, 9, 12, 9, ring=0)
        frames.append(Frame(s, 12, 1, cut_beats=4))
        # one-beat frames back to back, snapshot banks held by slow frame_done
        for delay in (3, 40, 1, 60, 2, 2):
            s = random_settings(rng, 1, 2, 1, ring=0)
            frames.append(Frame(s, 2, 1, done_delay=delay))
        for delay in (90, 5):
            s = random_settings(rng, 5, 8, 5, ring=0)
            frames.append(Frame(s, 8, 2, cut_beats=3, done_delay=delay))
        # lines longer than 1,920 beats, the last one too
        s = random_settings(rng, 3, 3840, 3, ring=0)
        frames.append(Frame(s, 3840, 3, long_lines=(1, 2), trailing_beats=9))
        # more lines sent than FRAME_LINES, with gaps
        s = random_settings(rng, 3, 16, 6, ring=0)
        frames.append(Frame(s, 16, 6, gap=gaps(0.4, 2)))
        s = random_settings(rng, 2, 6, 2, ring=0)
        frames.append(Frame(s, 6, 2))

    elif name == "pressure":
        for width in (8, 100, 640):
            lines = int(rng.integers(4, 9))
            s = random_settings(rng, lines, width, lines, ring=int(rng.integers(0, 3)))
            frames.append(Frame(s, width, lines, gap=gaps(0.1, 2), done_delay=400))
        start = 20
        while start < 12000:
            length = int(rng.integers(1, 200))
            windows.append((start, length))
            start += length + int(rng.integers(1, 60))

    elif name == "clamp":
        for width in (16, 200):
            for _ in range(3):
                s = random_settings(rng, 6, width, 6, ring=0, coefficients="extreme")
                frames.append(Frame(s, width, 6))

    else:
        raise ValueError(f"unknown case {name}")
    return frames, windows, junk


CASES = ("smoke", "widths", "gaze", "gaps", "tall", "wide", "rings", "framing", "pressure", "clamp")


def write_case(name, out_dir, seed, corrupt):
    rng = np.random.default_rng(seed)
    frames, windows, junk = case_frames(name, rng)
    beats = build_stream(frames, rng, junk)
    emitted, taken = follow_input_port(beats, frames)
    if len(taken) != len(frames):
        raise RuntimeError(f"{name}: {len(taken)} frames taken, {len(frames)} sent")

    out = pathlib.Path(out_dir) / name
    out.mkdir(parents=True, exist_ok=True)
    kept_total = 0
    with open(out / "stimulus.txt", "w") as f:
        for (tdata, tlast, tuser, gap, gaze), emit in zip(beats, emitted):
            f.write(f"B {tdata:016x} {int(tlast)} {int(tuser)} {gap} {int(emit)} {gaze[0]} {gaze[1]} {gaze[2]}\n")
        for start, length in windows:
            f.write(f"P {start} {length}\n")
        for frame, record in zip(frames, taken):
            s = record["settings"]
            values = expected_pixels(record)
            if corrupt and values:
                values[len(values) // 2] ^= 1
                corrupt = False
            kept_total += len(values)
            coefficients = [c & 0xFFF for c in s.row_coef_2 + s.row_coef_4 + s.col_coef_2 + s.col_coef_4]
            f.write(f"S {s.frame_lines} {s.density} {' '.join(map(str, coefficients))} "
                    f"{frame.done_delay} {int(record['closed_by_last'])} {len(values)}\n")
            for value in values:
                f.write(f"V {value:08x}\n")
    print(f"{name}: {len(beats)} beats, {len(frames)} frames, {kept_total} kept pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="directory for the case folders")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in each case")
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()
    for index, name in enumerate(args.cases):
        write_case(name, args.out, args.seed * 100 + index, args.corrupt)


if __name__ == "__main__":
    main()
