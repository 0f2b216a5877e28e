#!/usr/bin/env python3
import argparse
import copy
import os
import sys
from dataclasses import dataclass
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.dont_write_bytecode = True  # keep model/ free of caches
import numpy as np  # noqa: E402

import make_cases  # noqa: E402
import pectolite_model as model  # noqa: E402

PENS = model.PENS
FRAME_WORDS = model.FRAME_WORDS
CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases" / "host"

# The host changes the settings at the publication of frame CHANGED, while
# frame CHANGED + 1 accumulates.
CHANGED = 1
SETTINGS_FRAMES = 5
ROTATION = 3


# CASES

@dataclass
class Case:
    name: str
    note: str
    words: np.ndarray
    expected: list        # 16 report words a frame of the stream
    writes: list = None
    other: list = None    # the same frames on the other set of settings
    changed: int = 0
    clipped: int = 0


def fail_unless(condition, name, message):
    if not condition:
        raise AssertionError(f"{name}: {message}")


def scene_stream(pens, frame_count, seed):
    rng = np.random.default_rng(seed)
    bits = make_cases.data_bits(rng, frame_count)
    samples, clipped = [], 0
    for frame in range(frame_count):
        frame_samples, count = make_cases.frame_samples(pens, model.DEFAULT_CODES, bits[frame], rng,
                                                        2.0)
        samples.append(frame_samples)
        clipped += count
    return make_cases.regular_stream(samples), clipped


# Pens beyond count are off the panel, with no signal on their codes.
def panel(count, amplitudes, offsets):
    return make_cases.spread_pens(list(amplitudes) + [0] * (PENS - count),
                                  list(offsets) + [0] * (PENS - count))


def lanes(words):
    words = np.asarray(words, dtype=np.int64)
    frames = model.synchronise((words >> 12) & 1, (words >> 28) & 1)
    return (model.wrap_array(words & 0xFFF, 12), model.wrap_array((words >> 16) & 0xFFF, 12),
            [frame for frame in frames if frame.complete])


def take(state, frame, lane_a, lane_b):
    state.take_frame(frame, lane_a, lane_b)
    return state.published[-1].words


def apply_writes(state, writes):
    for address, data in writes:
        state.write(address, data)


# SETTINGS CHANGED WHILE A FRAME ACCUMULATES

# Frames up to CHANGED run on the reset settings. The writes end frame
# CHANGED + 1, which is never published, and the frames from the next marker
# on run on the new settings. other.hex holds each frame on the settings that
# the chip must not use for it, and for frame CHANGED + 1 the old ones, while
# expect.hex holds it on the new settings.
def settings_case(name, block, note):
    offsets = [0, 64, 256 + 32, 0, 128, 512 + 96, 0, 200]
    amplitudes = [620, 540, 700, 480, 660, 580, 520, 750]
    words, clipped = scene_stream(panel(8, amplitudes, offsets), SETTINGS_FRAMES, 41)
    writes = [(model.ADDRESS_CTRL, model.CTRL_RESET & ~1)] + block + [(model.ADDRESS_CTRL,
                                                                      model.CTRL_RESET)]
    lane_a, lane_b, frames = lanes(words)
    fail_unless(len(frames) == SETTINGS_FRAMES, name, f"{len(frames)} frames in the stream")

    unchanged = model.Pectolite()
    old = [take(unchanged, frame, lane_a, lane_b) for frame in frames]

    state = model.Pectolite()
    expected, other = [], []
    for number, frame in enumerate(frames):
        if number <= CHANGED:
            written = copy.deepcopy(state)
            apply_writes(written, writes)
            other.append(take(written, frame, lane_a, lane_b))
            expected.append(take(state, frame, lane_a, lane_b))
            if number == CHANGED:
                apply_writes(state, writes)
        elif number == CHANGED + 1:
            expected.append(take(copy.deepcopy(state), frame, lane_a, lane_b))
            other.append(old[number])
        else:
            expected.append(take(state, frame, lane_a, lane_b))
            other.append(old[number])

    fail_unless(expected[:CHANGED + 1] == old[:CHANGED + 1], name,
                "the frames before the change differ from the run without it")
    for number in range(SETTINGS_FRAMES):
        fail_unless(expected[number] != other[number], name,
                    f"frame {number} is the same on both sets of settings")
    return Case(name, note, words, expected, writes, other, CHANGED, clipped)


def settings_code():
    codes = [model.DEFAULT_CODES[(pen + ROTATION) % PENS] for pen in range(PENS)]
    block = [(model.ADDRESS_CODE + pen, code) for pen, code in enumerate(codes)]
    note = (f"Eight pens on the default codes of pens 0 to 7, reset settings. At the "
            f"publication of frame {CHANGED} the host writes CODE0 to CODE15 with the default "
            f"set rotated by {ROTATION} pens (CODE0 is {codes[0]}), so that pen 0's reports "
            f"follow the panel's pen {ROTATION}.")
    return settings_case("settings_code", block, note)


def settings_offset():
    offsets = [0, 64, 256 + 32, 0, 128, 512 + 96, 0, 200] + [0] * (PENS - 8)
    block = [(model.ADDRESS_OFFSET + pen, offset) for pen, offset in enumerate(offsets)]
    note = (f"The scene of settings_code, in which pens 2 and 5 send one and two chips late. "
            f"At the publication of frame {CHANGED} the host writes OFFSET0 to OFFSET15 with "
            f"the pens' offsets, whole chips included.")
    return settings_case("settings_offset", block, note)


# REPORT COPIES

def report_copy():
    name = "report_copy"
    amplitudes = [520, 610, 350, 780, 500, 430, 660, 590, 700, 450]
    offsets = [0, 64, 128, 0, 200, 0, 160, 0, 40, 96]
    words, clipped = scene_stream(panel(10, amplitudes, offsets), 6, 53)
    result = model.Pectolite()
    result.run(words)
    frames = [publication.words for publication in result.published]
    fail_unless(len(frames) == 6, name, f"{len(frames)} frames published")
    for first in range(len(frames)):
        for second in range(first + 1, len(frames)):
            fail_unless(all(frames[first][pen] != frames[second][pen] for pen in range(10)), name,
                        f"frames {first} and {second} share a pen's report")
    note = ("Six frames of ten pens on the default codes, reset settings. Every pen's "
            "report differs from frame to frame, so that each pen of a read names its frame.")
    return Case(name, note, words, frames, clipped=clipped)


# FRAME AFTER A RESET

def mbist_reset():
    name = "mbist_reset"
    amplitudes = [600, 480, 720, 530, 650, 560, 500, 690]
    words, clipped = scene_stream(panel(8, amplitudes, [0] * 8), 1, 61)
    result = model.Pectolite()
    result.run(words)
    fail_unless(len(result.published) == 1, name, "the frame is not published")
    note = ("One frame of eight pens, which the bench repeats. Out of reset every frame "
            "gives the same reports, those of a first frame with every offset and peak at 0.")
    return Case(name, note, words, [result.published[0].words], clipped=clipped)


# OUTPUT

def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "adc.hex").write_text("".join(f"{int(word):08x}\n" for word in case.words))
    (folder / "expect.hex").write_text("".join(f"{word:016x}\n" for frame in case.expected
                                               for word in frame))
    (folder / "count.hex").write_text(f"{len(case.words):08x}\n{len(case.expected):08x}\n"
                                      f"{case.changed:08x}\n")
    if case.writes:
        (folder / "regs.hex").write_text("".join(f"{address:04x}{data:04x}\n"
                                                 for address, data in case.writes) + "ffffffff\n")
    if case.other:
        (folder / "other.hex").write_text("".join(f"{word:016x}\n" for frame in case.other
                                                  for word in frame))


def write_readme(cases, folder):
    rows = [(case.name, str(len(case.words)), str(len(case.expected)),
             str(case.changed) if case.writes else "", "yes" if case.other else "")
            for case in cases]
    table = make_cases.rst_table(("case", "words", "frames", "changed at", "other.hex"), rows)
    notes = "\n".join(make_cases.wrap_text(f"* ``{case.name}``. {case.note}", 2) for case in cases)
    text = f"""Host cases
==========

This file and the case folders below are generated by
model/make_host_cases.py from the reference model in
model/pectolite_model.py. Change the generator and run it again instead of
editing them.

The streams are continuous, with a lane marker every 8,192 words, and the
chip starts them with its reset settings. Each folder holds adc.hex,
expect.hex and count.hex in the format of the other cases. count.hex has a
third line, the frame at whose publication the host changes the settings.

The settings cases add regs.hex, the writes that the host makes at that
publication, and other.hex. expect.hex holds the reports of every frame as
the chip must publish them. The frame that accumulates at the change is
never published, and its expect.hex entry holds it on the new settings.
other.hex holds every frame on the settings that the chip must not use for
it: the new ones up to the change, the old ones from then on.

{table}

{notes}
"""
    (folder / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="write the Pectolite-DIG host cases")
    parser.add_argument("--output", type=Path, default=CASES_FOLDER)
    arguments = parser.parse_args()

    cases = [settings_code(), settings_offset(), report_copy(), mbist_reset()]
    for case in cases:
        write_case(case, arguments.output / case.name)
        print(f"{case.name:16s} {len(case.words)} words  {len(case.expected)} frames  "
              f"clipped samples {case.clipped}")
        for number, frame in enumerate(case.expected):
            print(f"  frame {number} pen 0 {frame[0]:016x}"
                  + (f"  other {case.other[number][0]:016x}" if case.other else ""))
    write_readme(cases, arguments.output)


if __name__ == "__main__":
    main()
