#!/usr/bin/env python3
import argparse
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
AXIS = model.AXIS_ELECTRODES
FRAME_WORDS = model.FRAME_WORDS
CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases" / "tracker"
SOFT_RESET = 0x0002
GAIN_SHIFT = 5

# The loop update ends 720 cycles after a frame's last sample, and a report
# read of 64 words at 20 MHz takes about 1,800 adc words.
LOOP_WORDS = 720 // 4
READ_WORDS = 1800


# CASES

@dataclass
class Case:
    name: str
    note: str
    writes: list
    words: np.ndarray
    frames: list          # publications the chip makes, in order
    reset_word: int = 0   # 0 for a case without a reset
    frames_before: int = 0
    clipped: int = 0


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


def run_model(writes, words):
    result = model.Pectolite()
    for address, data in writes:
        result.write(address, data)
    result.run(words)
    return result


def count_words(number):
    return "zero one two three four five six seven eight nine ten".split()[number]


def listed(values):
    values = [str(value) for value in values]
    return values[0] if len(values) == 1 else f"{', '.join(values[:-1])} and {values[-1]}"


def fail_unless(condition, name, message):
    if not condition:
        raise AssertionError(f"{name}: {message}")


# RESETS

FRAMES_BEFORE = 4
FRAMES_AFTER = 3


def all_offsets_writes(ctrl, offsets):
    # Every OFFSET register is written, zeros too, so each pen's whole-chip
    # delay holds written data when the reset comes.
    writes = [(model.ADDRESS_CTRL, model.CTRL_RESET & ~1)]
    if ctrl & ~1 != model.CTRL_RESET & ~1:
        writes.append((model.ADDRESS_CTRL, ctrl & ~1))
    writes += [(model.ADDRESS_OFFSET + pen, offset) for pen, offset in enumerate(offsets)]
    writes.append((model.ADDRESS_CTRL, ctrl | 1))
    return writes


def whole_chips_at(result, word):
    updated = [publication for publication in result.published
               if publication.frame.last + LOOP_WORDS < word]
    return [report.offset >> 8 for report in updated[-1].reports]


def reset_case(name, soft, seed, ctrl, offsets, amplitudes, reset_word, note):
    pens = make_cases.spread_pens(amplitudes, offsets)
    pens[0].x = 1.6
    words, clipped = scene_stream(pens, FRAMES_BEFORE + FRAMES_AFTER, seed)
    writes = all_offsets_writes(ctrl, offsets)
    split = FRAMES_BEFORE * FRAME_WORDS
    before = run_model(writes, words[:split])
    after = run_model((writes + [(model.ADDRESS_CTRL, ctrl | 1 | SOFT_RESET)]) if soft else [],
                      words[split:])

    # Frames whose reports are read before the reset, and none published near it
    shown = [publication for publication in before.published
             if publication.frame.last + model.PUBLISH_LATEST + READ_WORDS < reset_word]
    fail_unless(all(publication.frame.last + model.PUBLISH_EARLIEST > reset_word
                    for publication in before.published[len(shown):]), name,
                "a frame may be published close to the reset")
    fail_unless(len(after.published) == FRAMES_AFTER, name, "frames lost after the reset")
    fail_unless(any(whole_chips_at(before, reset_word)), name,
                "every whole-chip delay is 0 before the reset")
    fail_unless(any(report.x_peak for report in shown[-1].reports), name,
                "every X peak is 0 before the reset")
    fail_unless(not any(after.published[0].peaks + after.published[1].peaks), name,
                "the first two frames after the reset do not track on electrode 0")
    fail_unless(all(all(publication.inversion.valid) for publication in after.published[:2]), name,
                "the first two frames after the reset have invalid pens")
    fail_unless(not any(report.offset for publication in after.published[:2]
                        for report in publication.reports), name,
                "the first two frames after the reset move an offset")
    fail_unless(any(report.offset for report in after.published[2].reports), name,
                "the third frame after the reset does not track")
    return Case(name, note, writes, words, shown + after.published, reset_word, len(shown), clipped)


def rst_n():
    return reset_case(
        "rst_n", False, 5, model.CTRL_RESET,
        [40, 256 + 64, 128, 0, 200, 0, 160, 96, 256 + 40, 40, 160, 256 + 96, 0, 256 + 96, 64,
         2 * 256 + 30],
        [420, 610, 350, 780, 500, 270, 950, 700, 880, 320, 690, 540, 960, 400, 740, 300],
        3 * FRAME_WORDS + 2000,
        "rst_n comes while frame 2 is inverted and frame 3 accumulates. The chip returns "
        "to its reset values, so the frames after it track from offset 0 with the reset "
        "settings.")


def soft_reset():
    return reset_case(
        "soft_reset", True, 9, model.CTRL_RESET & ~(7 << GAIN_SHIFT) | 3 << GAIN_SHIFT,
        [96, 0, 256 + 128, 40, 0, 2 * 256 + 64, 160, 0, 64, 256 + 200, 0, 128, 256 + 16, 40, 200,
         0],
        [700, 420, 610, 350, 880, 500, 270, 950, 540, 780, 320, 690, 400, 960, 300, 740],
        3 * FRAME_WORDS + 4000,
        "The soft reset comes while frame 2 is decorrelated and frame 3 accumulates. "
        "CTRL.gain is 3 and stays so across it, and the frames after it track from "
        "offset 0.")


# SHARED AND ADJACENT PEAKS

def peak_sets(publication):
    peaks = publication.peaks
    shared = {peak for peak in peaks if peak and peaks.count(peak) > 1}
    adjacent = {peak for peak in set(peaks) if peak and peak - 1 in peaks}
    return shared, adjacent


def emulated_tracker(fault):
    # Early and late sums of a tracker with a fault, to show that the case
    # tells it from the model.
    original = model.early_late_sums

    def sums(samples_a, codes, peaks, whole_chips):
        if fault == "late_127":
            samples_a = samples_a.copy()
            samples_a[:, AXIS - 1] = np.roll(samples_a[:, AXIS - 1], 1)
        early, late = original(samples_a, codes, peaks, whole_chips)
        for pen in range(PENS):
            if fault == "one_pen_a_word" and peaks[pen] and peaks[pen] in peaks[:pen]:
                early[pen] = late[pen] = 0
            if fault == "adjacent_missed" and peaks[pen] and peaks[pen] - 1 in peaks:
                early[pen] = late[pen] = 0
        return early, late

    return sums


def reports_with(fault, writes, words):
    original = model.early_late_sums
    model.early_late_sums = emulated_tracker(fault)
    try:
        result = run_model(writes, words)
    finally:
        model.early_late_sums = original
    return [publication.words for publication in result.published]


def peaks():
    name = "peaks"
    layout = [
        (126.9, 20.3, 700, 64),
        (127.0, 88.7, 650, 128),
        (125.9, 52.4, 600, 0),
        (0.0, 110.2, 700, 200),
        (1.0, 70.6, 650, 40),
        (63.9, 9.5, 620, 96),
        (64.0, 100.8, 660, 0),
        (64.1, 40.1, 680, 160),
        (40.0, 60.2, 580, 32),
        (41.0, 118.4, 600, 180),
        (41.0, 29.9, 620, 64),
        (20.2, 80.3, 600, 100),
        (85.4, 3.2, 650, 0),
        (100.6, 47.7, 700, 150),
        (110.3, 122.6, 640, 50),
        (90.0, 64.0, 680, 220),
    ]
    pens = [make_cases.Pen(x, y, amplitude, offset) for x, y, amplitude, offset in layout]
    offsets = [offset for *_, offset in layout]
    words, clipped = scene_stream(pens, 5, 6)
    writes = make_cases.register_writes(offsets=offsets)
    result = run_model(writes, words)

    tracked = result.published[2:]
    shared = set().union(*(peak_sets(publication)[0] for publication in tracked))
    adjacent = set().union(*(peak_sets(publication)[1] for publication in tracked))
    wraps = any(0 in publication.peaks and AXIS - 1 in publication.peaks for publication in tracked)
    fail_unless(AXIS - 1 in shared and len(shared) >= 3, name, f"shared peaks {sorted(shared)}")
    fail_unless({1, AXIS - 1} <= adjacent and len(adjacent) >= 3, name,
                f"peaks next to another {sorted(adjacent)}")
    fail_unless(wraps, name, "no frame tracks on electrodes 127 and 0 together")
    good = [publication.words for publication in result.published]
    for fault in ("one_pen_a_word", "adjacent_missed", "late_127"):
        fail_unless(reports_with(fault, writes, words) != good, name,
                    f"a tracker with the fault {fault} gives the model's reports")

    note = (f"Five frames of 16 pens on the default codes, offsets preset and tracking with "
            f"the reset settings. From frame 2 the pens track on the peaks of frame f-2. X "
            f"electrodes {listed(sorted(shared))} are shared by two or more pens, and "
            f"{listed(sorted(adjacent))} each lie next to a peak one electrode lower. Electrodes "
            f"126 and 127 end the axis, and one frame tracks on 127 and 0, which follow each "
            f"other across a chip boundary. A tracker that serves one pen a word, misses a pen "
            f"next to a served one, or takes electrode 127 one chip late changes the reports.")
    return Case(name, note, writes, words, result.published, clipped=clipped)


# OUTPUT

def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "adc.hex").write_text("".join(f"{int(word):08x}\n" for word in case.words))
    (folder / "regs.hex").write_text("".join(f"{address:04x}{data:04x}\n"
                                             for address, data in case.writes) + "ffffffff\n")
    (folder / "expect.hex").write_text("".join(f"{word:016x}\n" for publication in case.frames
                                               for word in publication.words))
    (folder / "count.hex").write_text(f"{len(case.words):08x}\n{len(case.frames):08x}\n")
    (folder / "reset.hex").write_text(f"{case.reset_word:08x}\n{case.frames_before:08x}\n")


def write_readme(cases, folder):
    rows = [(case.name, str(len(case.words)), str(len(case.frames)),
             f"{case.reset_word:,}" if case.reset_word else "none",
             str(case.frames_before) if case.reset_word else "")
            for case in cases]
    header = ("case", "words", "frames", "reset at word", "frames before")
    table = make_cases.rst_table(header, rows)
    notes = "\n".join(make_cases.wrap_text(f"* ``{case.name}``. {case.note}", 2) for case in cases)
    intro = make_cases.wrap_text(
        f"The reset cases run {count_words(FRAMES_BEFORE + FRAMES_AFTER)} frames of 16 pens on "
        f"the default codes. The first {count_words(FRAMES_BEFORE)} are tracked from preset "
        f"offsets, some of them whole chips, so that the per-pen delays, peaks and sums hold "
        f"data when the reset comes. The chip then takes a reset while one frame is processed "
        f"and the next accumulates, and the stream goes on to the next frame marker. The "
        f"{count_words(FRAMES_AFTER)} frames after the reset must match a model that starts at "
        f"that marker with every offset at 0 and every peak at electrode 0. The first two of "
        f"them leave every offset at 0, since their peaks come from no report, and the third "
        f"tracks on the peaks of the first.", 0)
    text = f"""Tracker cases
=============

This file and the case folders below are generated by
model/make_tracker_cases.py from the reference model in
model/pectolite_model.py. Change the generator and run it again instead of
editing them.

{intro}

Each folder holds the four files of the other cases (adc.hex, regs.hex,
expect.hex, count.hex) and reset.hex, two lines of 8 digits: the adc word at
which the reset is made (0 for none), and how many frames are published before
it. expect.hex holds the frames before the reset first.

{table}

{notes}
"""
    (folder / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="write the Pectolite-DIG tracker cases")
    parser.add_argument("--output", type=Path, default=CASES_FOLDER)
    arguments = parser.parse_args()

    cases = [rst_n(), soft_reset(), peaks()]
    for case in cases:
        write_case(case, arguments.output / case.name)
        peaks_used = [" ".join(map(str, publication.peaks)) for publication in case.frames]
        print(f"{case.name:10s} {len(case.words)} words  {len(case.frames)} frames  "
              f"reset at word {case.reset_word} after {case.frames_before}  "
              f"clipped samples {case.clipped}")
        for number, used in enumerate(peaks_used):
            print(f"  frame {number} tracks on {used}")
    write_readme(cases, arguments.output)


if __name__ == "__main__":
    main()
