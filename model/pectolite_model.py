#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402


# SIZES

PENS = 16
AXIS_ELECTRODES = 128
ELECTRODES = 2 * AXIS_ELECTRODES
CHIPS = 64
FRAME_WORDS = CHIPS * AXIS_ELECTRODES
OFFSET_MODULUS = 1 << 14
ONE = 1 << 18  # 1.0 in Q6.18


# REGISTER MAP

ADDRESS_CTRL = 0x01
ADDRESS_PIVOT_FLOOR = 0x04
ADDRESS_CODE = 0x10
ADDRESS_OFFSET = 0x20
CTRL_RESET = 0x0149
PIVOT_FLOOR_RESET = 0x4000
DEFAULT_CODES = (10, 11, 14, 15, 18, 19, 26, 27, 34, 35, 42, 43, 50, 51, 58, 59)


# PUBLICATION WINDOW

# A frame is published between 17,920 and 28,672 core cycles (4,480 and 7,168
# words) after its last sample. The window is widened by 16 words for the lane
# FIFOs. A frame that starts inside it would load its peaks from a report that
# may or may not be out yet, so the model refuses such a stream.
PUBLISH_EARLIEST = 17920 // 4 - 16
PUBLISH_LATEST = 28672 // 4 + 16


# FIXED POINT

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def sat16(value):
    return saturate(value, 16)


def sat24(value):
    return saturate(value, 24)


def magnitude16(value):
    return 32767 if value == -32768 else abs(value)


def wrap_array(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def saturate_array(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


# PEN CODES

def chip_value(code, chip):
    return -1 if bin(code & (chip % CHIPS)).count("1") % 2 else 1


def code_table(codes):
    rows = [[chip_value(code, chip) for chip in range(CHIPS)] for code in codes]
    return np.array(rows, dtype=np.int64)


def delayed(chips, delay):
    # np.roll gives element n of the result from element n - delay
    return np.roll(chips, delay % CHIPS)


# DIVIDER

def divide(numerator, denominator):
    if not -(1 << 39) <= numerator < 1 << 39 or not -(1 << 23) <= denominator < 1 << 23:
        raise ValueError(f"divider operands out of range: {numerator} / {denominator}")
    if denominator == 0:
        return (1 << 23) - 1 if numerator >= 0 else -(1 << 23)
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return sat24(quotient)


# FRAME SYNCHRONISATION

@dataclass
class Frame:
    start: int
    valid: bool = True
    complete: bool = False

    @property
    def last(self):
        return self.start + FRAME_WORDS - 1


def receive_marker(count, marked):
    if count is None:
        return (0 if marked else None), False
    count = (count + 1) % FRAME_WORDS
    error = marked != (count == 0)
    return (0 if marked else count), error


def synchronise(marker_a, marker_b):
    frames = []
    frame = None
    count_a = count_b = None

    for index, (marked_a, marked_b) in enumerate(zip(marker_a.tolist(), marker_b.tolist())):
        count_a, error_a = receive_marker(count_a, marked_a)
        count_b, error_b = receive_marker(count_b, marked_b)

        if frame is None:
            if marked_a:
                frame = Frame(index)
        elif marked_a and error_a:
            frames.append(frame)
            frame = Frame(index)
        elif index == frame.start + FRAME_WORDS:
            frame = Frame(index, valid=bool(marked_a))

        # A lane B error counts against the frame that this word belongs to.
        if frame is not None and error_b:
            frame.valid = False

        if frame is not None and index == frame.last:
            frame.complete = True
            frames.append(frame)

    if frame is not None and not frame.complete:
        frames.append(frame)
    return frames


# CORRELATOR

def correlate(samples_a, samples_b, codes):
    table = code_table(codes)
    acc = np.empty((ELECTRODES, PENS), dtype=np.int64)
    acc[:AXIS_ELECTRODES] = (table @ samples_a).T
    acc[AXIS_ELECTRODES:] = (table @ samples_b).T
    return wrap_array(acc, 20)


# OFFSET TRACKER

def early_late_sums(samples_a, codes, peaks, whole_chips):
    table = code_table(codes)
    early, late = [], []
    for pen in range(PENS):
        samples = samples_a[:, peaks[pen]]
        early.append(wrap(int(delayed(table[pen], whole_chips[pen]) @ samples), 20))
        late.append(wrap(int(delayed(table[pen], whole_chips[pen] + 1) @ samples), 20))
    return early, late


def loop_update(early, late, whole_chips, offsets, gain):
    updated = list(offsets)
    for pen in range(PENS):
        total = early[pen] + late[pen]
        if total == 0:
            continue
        quotient = min(max(divide(256 * late[pen], total), -128), 383)
        target = (whole_chips[pen] * 256 + quotient) % OFFSET_MODULUS
        error = wrap(target - offsets[pen], 14)
        updated[pen] = (offsets[pen] + (error >> gain)) % OFFSET_MODULUS
    return updated


# MATRIX UNIT

def build_matrix(codes, offsets):
    table = code_table(codes)
    matrix = [[0] * PENS for _ in range(PENS)]
    for pen in range(PENS):
        whole, fraction = offsets[pen] >> 8, offsets[pen] & 0xFF
        on_time = table @ delayed(table[pen], whole)
        one_late = table @ delayed(table[pen], whole + 1)
        for reference in range(PENS):
            value = (256 - fraction) * int(on_time[reference]) + fraction * int(one_late[reference])
            matrix[reference][pen] = value * 16
    return matrix


@dataclass
class Inversion:
    m: list
    rowmap: list
    swept: list
    valid: list


def invert(matrix, pivot_floor):
    m = [list(row) for row in matrix]
    rowmap = [0] * PENS
    used = [False] * PENS
    swept = [False] * PENS

    for column in range(PENS):
        # pivot search
        pivot_row, largest = None, -1
        for row in range(PENS):
            if not used[row] and abs(m[row][column]) > largest:
                pivot_row, largest = row, abs(m[row][column])
        if pivot_row is None or largest < pivot_floor:
            continue
        rowmap[column] = pivot_row
        used[pivot_row] = True
        swept[column] = True

        # pivot row
        inverse = sat24(divide(1 << 36, m[pivot_row][column]))
        prow = [inverse if c == column else sat24((m[pivot_row][c] * inverse) >> 18)
                for c in range(PENS)]
        m[pivot_row] = prow

        # other rows
        for row in range(PENS):
            if row == pivot_row:
                continue
            g = m[row][column]
            m[row] = [sat24((0 if c == column else m[row][c]) - ((g * prow[c]) >> 18))
                      for c in range(PENS)]

    # final check
    valid = list(swept)
    for pen in range(PENS):
        if not swept[pen]:
            continue
        for column in range(PENS):
            if not swept[column] and abs(m[rowmap[pen]][column]) >= pivot_floor:
                valid[pen] = False
    return Inversion(m, rowmap, swept, valid)


# DECORRELATOR

def coefficients(inversion):
    table = np.zeros((PENS, PENS), dtype=np.int64)
    for pen in range(PENS):
        if not inversion.valid[pen]:
            continue
        for column in range(PENS):
            if inversion.swept[column]:
                table[pen][column] = sat16(inversion.m[inversion.rowmap[pen]][column] >> 8)
    return table


def decorrelate(acc, inversion, xshift):
    inputs = saturate_array(acc >> xshift, 16)
    sources = [inversion.rowmap[q] if inversion.swept[q] else 0 for q in range(PENS)]
    sums = inputs[:, sources] @ coefficients(inversion).T
    return saturate_array(sums >> 10, 16)


# POSITION UNIT

def search_axis(values):
    peak, best, left, right = 0, values[0], 0, values[1]
    for electrode in range(1, AXIS_ELECTRODES):
        if magnitude16(values[electrode]) > magnitude16(best):
            peak, best, left = electrode, values[electrode], values[electrode - 1]
            right = values[electrode + 1] if electrode + 1 < AXIS_ELECTRODES else 0

    fraction = 0
    curvature = left - 2 * best + right
    if 0 < peak < AXIS_ELECTRODES - 1 and curvature != 0:
        fraction = min(max(divide(128 * (left - right), curvature), -128), 127)
    return peak, best, peak * 256 + fraction


# REPORTS

@dataclass
class PenReport:
    x_pos: int
    y_pos: int
    offset: int
    data: int
    valid: int
    amplitude: int
    x_peak: int

    @property
    def word(self):
        return ((self.x_pos & 0xFFFF) | (self.y_pos & 0xFFFF) << 16 | self.offset << 32
                | self.data << 46 | self.valid << 47 | (self.amplitude & 0xFFFF) << 48)


def locate(outputs, inversion, offsets):
    reports = []
    for pen in range(PENS):
        column = outputs[:, pen].tolist()
        x_peak, best, x_pos = search_axis(column[:AXIS_ELECTRODES])
        _, _, y_pos = search_axis(column[AXIS_ELECTRODES:])
        reports.append(PenReport(x_pos, y_pos, offsets[pen], int(best < 0),
                                 int(inversion.valid[pen]), best, x_peak))
    return reports


# SEQUENCER

@dataclass
class Publication:
    frame: Frame
    peaks: list
    whole_chips: list
    early: list
    late: list
    acc: np.ndarray
    matrix: list
    inversion: Inversion
    outputs: np.ndarray
    reports: list

    @property
    def words(self):
        return [report.word for report in self.reports]


class Pectolite:
    def __init__(self):
        self.enable, self.xshift, self.gain, self.track = unpack_ctrl(CTRL_RESET)
        self.pivot_floor = PIVOT_FLOOR_RESET
        self.codes = list(DEFAULT_CODES)
        self.reset_datapath()

    def reset_datapath(self):
        self.offsets = [0] * PENS
        self.published = []
        self.first_usable = 0

    def write(self, address, data):
        configurable = not self.enable
        if address == ADDRESS_CTRL:
            if data & 2:
                self.reset_datapath()
            if configurable:
                _, self.xshift, self.gain, self.track = unpack_ctrl(data)
            self.enable = data & 1
        elif not configurable:
            return
        elif address == ADDRESS_PIVOT_FLOOR:
            self.pivot_floor = data & 0xFFFF
        elif ADDRESS_CODE <= address < ADDRESS_CODE + PENS:
            self.codes[address - ADDRESS_CODE] = data & 0x3F
        elif ADDRESS_OFFSET <= address < ADDRESS_OFFSET + PENS:
            self.offsets[address - ADDRESS_OFFSET] = data & 0x3FFF
            self.first_usable = len(self.published)

    # The peaks and whether they come from a report published since the
    # last reset or OFFSET write, which the loop update needs
    def peaks_at(self, start):
        peaks, fresh = [0] * PENS, False
        for number, publication in enumerate(self.published):
            elapsed = start - publication.frame.last
            if PUBLISH_EARLIEST <= elapsed <= PUBLISH_LATEST:
                raise ValueError(f"frame at word {start} starts while the reports of the frame "
                                 f"ending at word {publication.frame.last} may be published")
            if elapsed > PUBLISH_LATEST:
                peaks = [report.x_peak for report in publication.reports]
                fresh = number >= self.first_usable
        return peaks, fresh

    def run(self, words):
        words = np.asarray(words, dtype=np.int64)
        lane_a = wrap_array(words & 0xFFF, 12)
        lane_b = wrap_array((words >> 16) & 0xFFF, 12)
        frames = synchronise((words >> 12) & 1, (words >> 28) & 1) if self.enable else []
        for frame in frames:
            if frame.complete:
                self.take_frame(frame, lane_a, lane_b)
        return frames

    def take_frame(self, frame, lane_a, lane_b):
        # an invalid frame leaves no trace, so it is not accumulated here
        if not frame.valid:
            return
        peaks, fresh = self.peaks_at(frame.start)
        whole_chips = [offset >> 8 for offset in self.offsets]
        words = slice(frame.start, frame.start + FRAME_WORDS)
        samples_a = lane_a[words].reshape(CHIPS, AXIS_ELECTRODES)
        samples_b = lane_b[words].reshape(CHIPS, AXIS_ELECTRODES)

        acc = correlate(samples_a, samples_b, self.codes)
        early, late = early_late_sums(samples_a, self.codes, peaks, whole_chips)

        if self.track and fresh:
            self.offsets = loop_update(early, late, whole_chips, self.offsets, self.gain)
        matrix = build_matrix(self.codes, self.offsets)
        inversion = invert(matrix, self.pivot_floor)
        outputs = decorrelate(acc, inversion, self.xshift)
        reports = locate(outputs, inversion, self.offsets)
        self.published.append(Publication(frame, peaks, whole_chips, early, late, acc,
                                          matrix, inversion, outputs, reports))


def unpack_ctrl(value):
    return value & 1, (value >> 2) & 7, (value >> 5) & 7, (value >> 8) & 1


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def run_case(directory):
    directory = Path(directory)
    model = Pectolite()
    for value in read_hex(directory / "regs.hex"):
        if value == 0xFFFFFFFF:
            break
        model.write(value >> 16, value & 0xFFFF)
    frames = model.run(read_hex(directory / "adc.hex"))
    return model, frames


def print_reports(model, frames):
    for frame in frames:
        state = "complete" if frame.complete else "incomplete"
        print(f"frame at words {frame.start} to {frame.last}: {state}, "
              f"{'valid' if frame.valid else 'invalid'}")
    for number, publication in enumerate(model.published):
        print(f"\npublished frame {number} (words {publication.frame.start} to "
              f"{publication.frame.last})")
        print("pen  report            x_pos  y_pos  offset  data  valid  amplitude")
        for pen, report in enumerate(publication.reports):
            print(f"{pen:3d}  {report.word:016x}  {report.x_pos:5d}  {report.y_pos:5d}  "
                  f"{report.offset:6d}  {report.data:4d}  {report.valid:5d}  {report.amplitude:9d}")


def compare_expect(model, directory):
    expected = read_hex(Path(directory) / "expect.hex")
    produced = [word for publication in model.published for word in publication.words]
    if expected == produced:
        print(f"\nreports match expect.hex ({len(produced) // PENS} frames)")
        return True
    print(f"\nreports differ from expect.hex ({len(produced)} words against {len(expected)})")
    return False


# SELF-CHECK

def example_validity(offsets):
    codes = list(range(PENS))
    return invert(build_matrix(codes, offsets), PIVOT_FLOOR_RESET)


def check_identity():
    for codes in (DEFAULT_CODES, tuple(range(PENS))):
        matrix = build_matrix(codes, [0] * PENS)
        if matrix != [[ONE if r == p else 0 for p in range(PENS)] for r in range(PENS)]:
            return False
        inversion = invert(matrix, PIVOT_FLOOR_RESET)
        if inversion.m != matrix or inversion.rowmap != list(range(PENS)):
            return False
        if not all(inversion.valid):
            return False
    return True


def check_half_chip():
    inversion = example_validity([128 if pen == 1 else 0 for pen in range(PENS)])
    return [pen for pen in range(PENS) if not inversion.valid[pen]] == [1]


def check_equal_columns():
    inversion = example_validity([256 if pen == 2 else 0 for pen in range(PENS)])
    swept = [inversion.swept[2], inversion.swept[3]]
    return sorted(swept) == [False, True] and \
        [pen for pen in range(PENS) if not inversion.valid[pen]] == [2, 3]


def check_all_late():
    inversion = example_validity([256] * PENS)
    return all(inversion.valid)


def check_default_codes():
    table = code_table(DEFAULT_CODES)
    for pen in range(PENS):
        shifted = delayed(table[pen], 1)
        if abs(int(shifted @ table[pen])) > 16:
            return False
        for other in range(PENS):
            if other != pen and abs(int(shifted @ table[other])) == CHIPS:
                return False
    return True


def check_divider():
    cases = [((7, 2), 3), ((-7, 2), -3), ((7, -2), -3), ((-7, -2), 3), ((5, 0), (1 << 23) - 1),
             ((0, 0), (1 << 23) - 1), ((-5, 0), -(1 << 23)), ((1 << 36, 1), (1 << 23) - 1),
             ((1 << 36, -(1 << 23)), -(1 << 13)), ((1 << 36, -1), -(1 << 23))]
    return all(divide(*operands) == result for operands, result in cases)


def check_inverse_accuracy():
    rng = np.random.default_rng(7)
    tested = 0
    for _ in range(20):
        offsets = [int(value) for value in rng.integers(0, OFFSET_MODULUS, PENS)]
        matrix = build_matrix(DEFAULT_CODES, offsets)
        inversion = invert(matrix, PIVOT_FLOOR_RESET)
        if not all(inversion.valid):
            continue
        tested += 1
        rows = [inversion.m[inversion.rowmap[pen]] for pen in range(PENS)]
        sources = [matrix[inversion.rowmap[q]] for q in range(PENS)]
        for pen in range(PENS):
            for column in range(PENS):
                total = sum(rows[pen][q] * sources[q][column] for q in range(PENS)) >> 18
                if abs(total - (ONE if pen == column else 0)) > ONE // 512:
                    return False
    return tested > 0


def check_position_unit():
    line = [0] * AXIS_ELECTRODES
    line[40:43] = [100, 200, 100]
    if search_axis(line) != (41, 200, 41 * 256):
        return False
    line[40:43] = [100, 200, 150]
    if search_axis(line)[2] != 41 * 256 + divide(128 * -50, -150):
        return False
    line = [0] * AXIS_ELECTRODES
    line[10], line[20] = 32767, -32768
    if search_axis(line)[:2] != (10, 32767):
        return False
    line = [0] * AXIS_ELECTRODES
    line[127], line[126] = 9000, 5000
    return search_axis(line) == (127, 9000, 127 * 256)


def check_loop_update():
    offsets = [1000] * PENS
    updated = loop_update([100] * PENS, [100] * PENS, [3] * PENS, offsets, 2)
    if updated[0] != 1000 + ((3 * 256 + 128 - 1000) >> 2):
        return False
    updated = loop_update([0] * PENS, [0] * PENS, [3] * PENS, offsets, 2)
    if updated != offsets:
        return False
    updated = loop_update([-50] * PENS, [10] * PENS, [0] * PENS, [16380] * PENS, 0)
    return updated[0] == (0 - 64) % OFFSET_MODULUS


def check_synchronisation():
    markers = np.zeros(5 * FRAME_WORDS, dtype=np.int64)
    markers[[0, 2 * FRAME_WORDS, 2 * FRAME_WORDS + 300]] = 1
    lane_b = np.zeros_like(markers)
    lane_b[::FRAME_WORDS] = 1
    frames = synchronise(markers, lane_b)
    summary = [(frame.start, frame.valid, frame.complete) for frame in frames]
    return summary == [(0, True, True), (FRAME_WORDS, False, True), (2 * FRAME_WORDS, True, False),
                       (2 * FRAME_WORDS + 300, True, True), (3 * FRAME_WORDS + 300, False, True),
                       (4 * FRAME_WORDS + 300, False, False)]


def check_single_pen():
    table = code_table(DEFAULT_CODES)
    samples = np.zeros((2, CHIPS, AXIS_ELECTRODES))
    electrodes = np.arange(AXIS_ELECTRODES)
    for lane, position in ((0, 40.3), (1, 90.0)):
        weights = np.clip(1 - ((electrodes - position) / 2.5) ** 2, 0, None)
        samples[lane] = -np.outer(table[5], weights) * 600
    words = (np.rint(samples[0]).astype(np.int64).ravel() & 0xFFF) \
        | (np.rint(samples[1]).astype(np.int64).ravel() & 0xFFF) << 16
    words[0] |= 1 << 12 | 1 << 28
    model = Pectolite()
    model.run(words)
    report = model.published[0].reports[5]
    amplitude = -(64 * round(600 * (1 - (0.3 / 2.5) ** 2)) >> 2)
    return (report.valid == 1 and report.data == 1 and abs(report.x_pos - round(40.3 * 256)) <= 4
            and report.y_pos == 90 * 256 and report.amplitude == amplitude)


SELF_CHECKS = [
    ("matrix at zero offsets is the identity", check_identity),
    ("pen 1 half a chip late is the only invalid pen", check_half_chip),
    ("pen 2 one chip late leaves pens 2 and 3 invalid", check_equal_columns),
    ("all pens one chip late stay valid", check_all_late),
    ("default codes meet the one-chip limits", check_default_codes),
    ("divider truncates and saturates", check_divider),
    ("inverse times matrix is the identity", check_inverse_accuracy),
    ("peak search and interpolation", check_position_unit),
    ("loop update arithmetic", check_loop_update),
    ("missing and misplaced markers", check_synchronisation),
    ("single pen report", check_single_pen),
]


def self_check():
    failures = 0
    for name, check in SELF_CHECKS:
        passed = check()
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    return failures == 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Pectolite-DIG reference model")
    parser.add_argument("case", nargs="?", help="case folder with regs.hex and adc.hex")
    parser.add_argument("--compare", action="store_true", help="compare with the case's expect.hex")
    parser.add_argument("--self-check", action="store_true", help="run the sanity checks")
    arguments = parser.parse_args()

    if arguments.self_check:
        return 0 if self_check() else 1
    if not arguments.case:
        parser.error("give a case folder or --self-check")
    model, frames = run_case(arguments.case)
    print_reports(model, frames)
    if arguments.compare and not compare_expect(model, arguments.case):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
