#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.dont_write_bytecode = True  # keep model/ free of caches
import numpy as np  # noqa: E402

import pectolite_model as model  # noqa: E402

PENS = model.PENS
CHIPS = model.CHIPS
AXIS = model.AXIS_ELECTRODES
FRAME_WORDS = model.FRAME_WORDS
CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases"
SPLIT_LOW_BITS = {3: 4, 6: 8, 9: 12, 12: 16}  # accumulator bits below the macro boundary


# SCENE

@dataclass
class Pen:
    x: float
    y: float
    amplitude: float
    offset: int = 0


def pen_chips(code, offset, data):
    chips = model.code_table([code])[0].astype(float)
    fraction = (offset & 0xFF) / 256
    wave = ((1 - fraction) * model.delayed(chips, offset >> 8)
            + fraction * model.delayed(chips, (offset >> 8) + 1))
    return -wave if data else wave


def profile(position):
    electrodes = np.arange(AXIS)
    return np.clip(1 - ((electrodes - position) / 2.5) ** 2, 0, None)


def frame_samples(pens, codes, data, rng, noise, extra=None):
    lanes = np.zeros((2, CHIPS, AXIS))
    for pen, code, bit in zip(pens, codes, data):
        wave = pen.amplitude * pen_chips(code, pen.offset, bit)
        lanes[0] += np.outer(wave, profile(pen.x))
        lanes[1] += np.outer(wave, profile(pen.y))
    if extra is not None:
        lanes += extra
    if noise:
        lanes += rng.normal(0, noise, lanes.shape)
    samples = np.rint(lanes).astype(np.int64)
    clipped = int(np.count_nonzero((samples < -2048) | (samples > 2047)))
    return np.clip(samples, -2048, 2047), clipped


def data_bits(rng, frames):
    # every frame carries both values and every pen changes at least once
    while True:
        bits = rng.integers(0, 2, (frames, PENS))
        mixed = all(0 < row.sum() < PENS for row in bits)
        changing = frames == 1 or all(len(set(bits[:, pen])) == 2 for pen in range(PENS))
        if mixed and changing:
            return bits.tolist()


def spread_pens(amplitudes, offsets=(0,) * PENS):
    x = [6.4, 13.7, 20.2, 28.9, 36.1, 43.6, 51.3, 58.8, 65.5, 72.2, 79.8, 86.4, 94.1, 101.7,
         109.2, 117.6]
    y = [88.3, 9.6, 117.2, 33.4, 64.8, 25.1, 101.9, 57.5, 47.7, 72.2, 15.5, 110.3, 80.6, 40.9,
         4.4, 95.0]
    return [Pen(x[pen], y[pen], amplitudes[pen], offsets[pen]) for pen in range(PENS)]


# STREAM

def encode(lane_a, lane_b, marker_a, marker_b):
    return ((lane_a & 0xFFF) | marker_a << 12 | (lane_b & 0xFFF) << 16 | marker_b << 28)


def regular_stream(frames):
    lane_a = np.concatenate([samples[0].ravel() for samples in frames])
    lane_b = np.concatenate([samples[1].ravel() for samples in frames])
    markers = np.zeros(lane_a.size, dtype=np.int64)
    markers[::FRAME_WORDS] = 1
    return encode(lane_a, lane_b, markers, markers)


def register_writes(ctrl=model.CTRL_RESET, codes=model.DEFAULT_CODES, offsets=(0,) * PENS):
    # Enable falls on its own first, so the other CTRL fields are never written
    # in the same word that opens the configuration window.
    writes = [(model.ADDRESS_CTRL, model.CTRL_RESET & ~1)]
    if ctrl & ~1 != model.CTRL_RESET & ~1:
        writes.append((model.ADDRESS_CTRL, ctrl & ~1))
    writes += [(model.ADDRESS_CODE + pen, code) for pen, code in enumerate(codes)
               if code != model.DEFAULT_CODES[pen]]
    writes += [(model.ADDRESS_OFFSET + pen, offset) for pen, offset in enumerate(offsets) if offset]
    writes.append((model.ADDRESS_CTRL, ctrl | 1))
    return writes


# CASES

@dataclass
class Case:
    name: str
    note: str
    writes: list
    words: np.ndarray
    clipped: int = 0
    checks: list = field(default_factory=list)


def workload():
    rng = np.random.default_rng(11)
    offsets = [0, 64, 128, 0, 200, 0, 160, 0, 256 + 40, 40, 0, 96, 0, 256 + 96, 0, 0]
    amplitudes = [420, 610, 350, 780, 500, 270, 1350, 1200, 880, 320, 690, 540, 960, 400,
                  740, 300]
    pens = spread_pens(amplitudes, offsets)
    pens[0].x = 1.6
    pens[7].x, pens[7].y = 53.1, 103.6  # overlaps pen 6 so the sum saturates
    bits = data_bits(rng, 5)
    frames, clipped = [], 0
    for frame in range(5):
        samples, count = frame_samples(pens, model.DEFAULT_CODES, bits[frame], rng, 2.0)
        frames.append(samples)
        clipped += count
    fractional = [str(pen) for pen in range(PENS) if offsets[pen] & 0xFF]
    late = [str(pen) for pen in range(PENS) if offsets[pen] >> 8]
    note = (f"Five frames of 16 pens on the default codes. Pens {', '.join(fractional[:-1])} "
            f"and {fractional[-1]} have fractional offsets, pens {' and '.join(late)} also a "
            f"whole chip, all preset, and tracking runs with the reset settings. Pens 6 and 7 "
            f"overlap on both axes so that their sum saturates the 12-bit samples, and pen 0 "
            f"lies next to X electrode 0, which every pen's peak holds in the first two frames. "
            f"Those frames leave the preset offsets as they are, and tracking starts in frame 2 "
            f"on the peaks of frame 0.")
    return Case("workload", note,
                register_writes(offsets=offsets), regular_stream(frames), clipped)


def singular(name, offsets, delay, invalid):
    rng = np.random.default_rng(sum(map(ord, name)))
    codes = list(range(PENS))
    amplitudes = [300 + 37 * pen for pen in range(PENS)]
    pens = spread_pens(amplitudes, offsets)
    samples, clipped = frame_samples(pens, codes, data_bits(rng, 1)[0], rng, 2.0)

    def check(result):
        found = [pen for pen in range(PENS) if not result.published[0].inversion.valid[pen]]
        return found == invalid, f"invalid pens {found}"

    ctrl = model.CTRL_RESET & ~(1 << 8)
    if not invalid:
        invalid_text = "no pen is"
    elif len(invalid) == 1:
        invalid_text = f"pen {invalid[0]} is"
    else:
        invalid_text = f"pens {' and '.join(map(str, invalid))} are"
    note = (f"One frame with codes 0 to 15 on pens 0 to 15, {delay}, "
            f"offsets preset and tracking off. Every pen sends at its preset offset, and "
            f"{invalid_text} invalid.")
    return Case(name, note, register_writes(ctrl, codes, offsets),
                regular_stream([samples]), clipped, [check])


def disturbance_code(pen_code, codes):
    # The disturbance is a Walsh code that no pen uses, so its full-frame
    # correlation with every reference is zero. It is subtracted, and its
    # partial sums against the split pen's reference must dip far below zero
    # early in the frame to drive the accumulator positive.
    best, best_score = None, 0.0
    reference = model.code_table([pen_code])[0]
    for code in range(1, 64):
        if code in codes:
            continue
        partial = np.cumsum(reference * model.code_table([code])[0])
        score = float(np.max(-partial / np.arange(1, CHIPS + 1)))
        if score > best_score:
            best, best_score = code, score
    return best


def running_sums(samples, code):
    return np.cumsum(model.code_table([code])[0] * samples)


def crosses_twice(sums):
    positive = np.nonzero(sums > 0)[0]
    return sums[0] < 0 and positive.size > 0 and (sums[positive[0]:] < 0).any()


def split_carry():
    rng = np.random.default_rng(23)
    codes = model.DEFAULT_CODES
    amplitudes = [380, 450, 330, 150, 520, 290, 150, 410, 360, 150, 470, 310, 150, 440, 390, 350]
    pens = spread_pens(amplitudes)
    bits = data_bits(rng, 1)[0]
    extra = np.zeros((2, CHIPS, AXIS))
    for pen in SPLIT_LOW_BITS:
        bits[pen] = 1
        wave = 900.0 * model.code_table([disturbance_code(codes[pen], codes)])[0]
        extra[0] -= np.outer(wave, profile(pens[pen].x))
        extra[1] -= np.outer(wave, profile(pens[pen].y))
    samples, clipped = frame_samples(pens, codes, bits, rng, 2.0, extra)

    def check_crossing(result):
        failing = []
        for pen in SPLIT_LOW_BITS:
            for lane, position in enumerate((pens[pen].x, pens[pen].y)):
                for electrode in np.nonzero(profile(position) > 0.3)[0]:
                    if not crosses_twice(running_sums(samples[lane][:, electrode], codes[pen])):
                        failing.append((pen, lane, int(electrode)))
        return not failing, f"accumulators not crossing zero twice: {failing}"

    def check_broken_carry(result):
        publication = result.published[0]
        broken = broken_carry_acc(np.concatenate(samples, axis=1), codes)
        outputs = model.decorrelate(broken, publication.inversion, result.xshift)
        reports = model.locate(outputs, publication.inversion, result.offsets)
        changed = [pen for pen in range(PENS)
                   if reports[pen].word != publication.reports[pen].word]
        return all(pen in changed for pen in SPLIT_LOW_BITS), \
            f"a broken carry changes the reports of pens {changed}"

    ctrl = model.CTRL_RESET & ~(1 << 8)
    note = ("One frame. Pens 3, 6, 9 and 12 send a data bit of 1 at a low amplitude, and a "
            "strong Walsh pattern that no pen uses is added on their electrodes. Their "
            "accumulators start negative at chip 0, turn positive and end negative, and "
            "dropping the carry between the macro slices changes all four reports. Tracking "
            "is off, so the matrix stays the identity and the outputs are the accumulators "
            "shifted by two.")
    return Case("split_carry", note,
                register_writes(ctrl), regular_stream([samples]), clipped,
                [check_crossing, check_broken_carry])


def carry_sum(chips, samples, low_bits, carry_link):
    low_mask = (1 << low_bits) - 1
    total = 0
    for chip, (sign, sample) in enumerate(zip(chips, samples)):
        base = 0 if chip == 0 else total
        operand = (sample if sign > 0 else ~sample) & 0xFFFFF
        low = (base & low_mask) + (operand & low_mask) + (sign < 0)
        carry = (low >> low_bits) if carry_link else 0
        high = (base >> low_bits) + (operand >> low_bits) + carry
        total = ((high << low_bits) | (low & low_mask)) & 0xFFFFF
    return model.wrap(total, 20)


def broken_carry_acc(samples, codes):
    table = model.code_table(codes)
    acc = model.correlate(samples[:, :AXIS], samples[:, AXIS:], codes)
    broken = acc.copy()
    for pen, low_bits in SPLIT_LOW_BITS.items():
        for electrode in range(model.ELECTRODES):
            column = samples[:, electrode].tolist()
            if carry_sum(table[pen], column, low_bits, True) != acc[electrode][pen]:
                raise AssertionError("carry model disagrees with the correlator")
            broken[electrode][pen] = carry_sum(table[pen], column, low_bits, False)
    return broken


def edges():
    rng = np.random.default_rng(31)
    ctrl = model.CTRL_RESET & ~(1 << 8 | 7 << 2) | 1 << 2
    amplitudes = [800, 700, 420, 380, 900, 650, 330, 360, 1800, 1700, 340, 390, 1900, 310, 350,
                  370]
    offsets = [0] * PENS
    offsets[8], offsets[9] = 128, 3 * 256 + 128
    pens = spread_pens(amplitudes, offsets)
    pens[0].x, pens[0].y = 0.0, 127.0
    pens[1].x, pens[1].y = 127.0, 0.0
    pens[4].x, pens[5].x = 64.2, 63.8
    pens[4].y, pens[5].y = 20.0, 110.3
    pens[8].x, pens[9].x, pens[12].x = 30.4, 90.6, 110.0
    bits = data_bits(rng, 1)[0]
    bits[8], bits[9], bits[12], bits[1] = 0, 1, 0, 1
    samples, clipped = frame_samples(pens, model.DEFAULT_CODES, bits, rng, 2.0)

    def check_peaks(result):
        reports = result.published[0].reports
        shared = reports[4].x_peak == reports[5].x_peak
        corners = (reports[0].x_peak, reports[1].x_peak, reports[1].y_pos, reports[0].y_pos)
        return shared and corners == (0, 127, 0, 127 * 256), \
            f"pens 4 and 5 peak at {reports[4].x_peak} and {reports[5].x_peak}, corners {corners}"

    def check_saturation(result):
        publication = result.published[0]
        amplitudes = [publication.reports[pen].amplitude for pen in (8, 9, 12)]
        inputs = int(np.count_nonzero(np.abs(publication.acc >> result.xshift) > 32767))
        return amplitudes == [32767, -32768, 32767] and inputs > 0, \
            f"amplitudes of pens 8, 9 and 12 {amplitudes}, saturated inputs {inputs}"

    note = ("One frame. Pen 0 sits on X electrode 0 and Y electrode 127, pen 1 on X 127 and "
            "Y 0, and pens 4 and 5 share X electrode 64. Pen 8 is half a chip late and pen 9 "
            "three and a half chips, and they saturate the decorrelator output high and low. "
            "Pen 12 saturates the decorrelator input. CTRL.xshift is 1 because at the reset "
            "value of 2 a 12-bit signal can't reach 16-bit saturation (64 x 2047 / 4 = "
            "32,752). Tracking is off so that the preset offsets match the signal.")
    return Case("edges", note, register_writes(ctrl, offsets=offsets), regular_stream([samples]),
                clipped, [check_peaks, check_saturation])


def markers():
    rng = np.random.default_rng(47)
    misplaced = 3000
    amplitudes = [520, 610, 350, 780, 500, 270, 940, 430, 880, 320, 690, 540, 960, 400, 740, 300]
    pens = spread_pens(amplitudes)
    bits = data_bits(rng, 4)
    frames = [frame_samples(pens, model.DEFAULT_CODES, bits[frame], rng, 2.0)[0]
              for frame in range(4)]

    # lane A restarts its frame at word 3000 and drops its marker one frame later
    lane_a = np.concatenate([frames[0][0].ravel()[:misplaced]]
                            + [samples[0].ravel() for samples in frames[1:]])
    lane_b = np.concatenate([frames[0][1].ravel()[:misplaced]]
                            + [samples[1].ravel() for samples in frames[1:]])
    marker_a = np.zeros(lane_a.size, dtype=np.int64)
    marker_a[[0, misplaced, misplaced + 2 * FRAME_WORDS]] = 1

    # lane B restarts its own phase inside the frame that lane A leaves invalid
    lane_b_restart = misplaced + FRAME_WORDS + 2808
    marker_b = np.zeros(lane_a.size, dtype=np.int64)
    marker_b[[0, FRAME_WORDS, lane_b_restart, lane_b_restart + FRAME_WORDS]] = 1

    def check_frames(result):
        starts = [publication.frame.start for publication in result.published]
        return starts == [misplaced, misplaced + 2 * FRAME_WORDS], f"published frames at {starts}"

    note = (f"Lane A has markers at words 0, {misplaced:,} and {misplaced + 2 * FRAME_WORDS:,}. "
            f"The marker at word {misplaced:,} is misplaced and aborts the first frame, and "
            f"the one due at word {misplaced + FRAME_WORDS:,} is missing, so that frame is "
            f"accumulated but not reported. The frames starting at words {misplaced:,} and "
            f"{misplaced + 2 * FRAME_WORDS:,} are reported. The first leaves the offsets at 0, "
            f"and the second tracks on the X peaks of the first. Lane B has markers at words 0 and {FRAME_WORDS:,}, then a "
            f"misplaced one at word {lane_b_restart:,} inside the invalid frame, and the next "
            f"{FRAME_WORDS:,} words later, so both receivers report a marker error and the "
            f"reported frames are the same.")
    return Case("markers", note,
                register_writes(), encode(lane_a, lane_b, marker_a, marker_b), 0, [check_frames])


def all_cases():
    return [
        workload(),
        singular("singular_a", [128 if pen == 1 else 0 for pen in range(PENS)],
                 "pen 1 half a chip late", [1]),
        singular("singular_b", [256 if pen == 2 else 0 for pen in range(PENS)],
                 "pen 2 one chip late", [2, 3]),
        singular("singular_c", [256] * PENS, "every pen one chip late", []),
        split_carry(),
        edges(),
        markers(),
    ]


# OUTPUT

def settings_note(result, preset):
    _, xshift, gain, track = model.unpack_ctrl(model.CTRL_RESET)
    notes = [f"{name} {value}" for name, value, reset in
             (("xshift", result.xshift, xshift), ("gain", result.gain, gain),
              ("track", result.track, track)) if value != reset]
    if result.codes == list(range(PENS)):
        notes.append("codes 0 to 15")
    elif result.codes != list(model.DEFAULT_CODES):
        notes.append("codes " + " ".join(map(str, result.codes)))
    if any(preset):
        notes.append("offsets preset")
    return ", ".join(notes) or "reset values"


def write_case(case, folder):
    result = model.Pectolite()
    for address, data in case.writes:
        result.write(address, data)
    preset = list(result.offsets)
    if result.pivot_floor != model.PIVOT_FLOOR_RESET or not result.enable:
        raise AssertionError(f"{case.name}: PIVOT_FLOOR must keep its reset value")
    result.run(case.words)

    for check in case.checks:
        passed, message = check(result)
        if not passed:
            raise AssertionError(f"{case.name}: {message}")

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "adc.hex").write_text("".join(f"{int(word):08x}\n" for word in case.words))
    (folder / "regs.hex").write_text("".join(f"{address:04x}{data:04x}\n"
                                             for address, data in case.writes) + "ffffffff\n")
    (folder / "expect.hex").write_text("".join(f"{word:016x}\n" for publication in result.published
                                               for word in publication.words))
    (folder / "count.hex").write_text(f"{len(case.words):08x}\n{len(result.published):08x}\n")

    return {
        "case": case,
        "words": len(case.words),
        "frames": len(result.published),
        "valid": [sum(publication.inversion.valid) for publication in result.published],
        "swept": [sum(publication.inversion.swept) for publication in result.published],
        "settings": settings_note(result, preset),
    }


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def write_readme(summaries, folder):
    table = rst_table(("case", "words", "frames", "valid pens", "settings"),
                      [(s["case"].name, str(s["words"]), str(s["frames"]),
                        " ".join(map(str, s["valid"])), s["settings"]) for s in summaries])
    notes = "\n".join(wrap_text(f"* ``{s['case'].name}``. {s['case'].note}", 2)
                      for s in summaries)
    total = sum(s["words"] for s in summaries)
    text = f"""Test cases
==========

This file and the case folders in the table below are generated by
model/make_cases.py from the reference model in model/pectolite_model.py.
Change the generator and run it again instead of editing them. Each such
folder holds four files of hex lines for ``$readmemh``, with no comments. The
other folders here hold hand-written bad inputs for the project's own checks,
each with the edit it makes and the message it must produce.

========== =====================================================================
file       lines
========== =====================================================================
adc.hex    one per adc_clk cycle, 8 digits: bits 11:0 lane A data, bit 12 lane A
           frame marker, bits 27:16 lane B data, bit 28 lane B frame marker
regs.hex   one register write each, 8 digits ``{{address[15:0], data[15:0]}}``,
           ended by ``ffffffff``
expect.hex 16 per published frame, 16 digits, the report words of pens 0 to 15
count.hex  two, 8 digits: adc words, published frames
========== =====================================================================

The register writes are made over SPI after reset and before the first adc
word. The first write clears ``CTRL.enable`` on its own and the last one sets
it, so every other setting is written while the correlator is disabled. The
stream starts with a frame marker on both lanes at the first word. The last
frame of a case ends with the last adc word, and its reports are published up
to 28,672 core cycles later.

{table}

The settings column lists what differs from the reset values after regs.hex.
PIVOT_FLOOR keeps its reset value in every case. The cases hold {total:,} adc
words in all.

{notes}
"""
    (folder / "README.rst").write_text(text)


def wrap_text(text, indent):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + len(word) + 1 > 76 - indent:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return ("\n" + " " * indent).join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the Pectolite-DIG test cases")
    parser.add_argument("--output", type=Path, default=CASES_FOLDER)
    arguments = parser.parse_args()

    summaries = []
    total = 0
    for case in all_cases():
        summary = write_case(case, arguments.output / case.name)
        summaries.append(summary)
        total += summary["words"]
        print(f"{case.name:12s} {summary['words']:6d} words  {summary['frames']} frames  "
              f"valid {' '.join(map(str, summary['valid']))}  "
              f"swept {' '.join(map(str, summary['swept']))}  "
              f"clipped samples {case.clipped}  settings: {summary['settings']}")
    write_readme(summaries, arguments.output)
    print(f"total {total} words")


if __name__ == "__main__":
    main()
