import argparse
import sys
from pathlib import Path
from typing import NamedTuple

MASK32 = 0xFFFFFFFF

# REGISTER MAP
ID_VALUE = 0xDF1C0100

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_FRAME_SIZE = 0x02
ADDRESS_REJECT_THRESHOLD = 0x03
ADDRESS_MIN_COUNT = 0x04
ADDRESS_MIN_CONTRAST = 0x05
ADDRESS_GAIN_RANGE = 0x06
ADDRESS_OUTLIER_THRESHOLD = 0x07
ADDRESS_ALPHA = 0x08
ADDRESS_START_MARGIN = 0x09
ADDRESS_STATUS = 0x10
ADDRESS_ANA_FRAMES = 0x11
ADDRESS_COR_FRAMES = 0x12
ADDRESS_REJECTED = 0x13
ADDRESS_SPARSE = 0x14
ADDRESS_OUTLIERS = 0x15
ADDRESS_NO_UPDATE = 0x16
ADDRESS_ANA_ERRORS = 0x17
ADDRESS_COR_ERRORS = 0x18

WRITABLE = {  # address: (name, reset value, used bits)
    ADDRESS_CONTROL: ("CONTROL", 0x00000003, 0x00000003),
    ADDRESS_FRAME_SIZE: ("FRAME_SIZE", 0x06140800, 0x07FF0FFF),
    ADDRESS_REJECT_THRESHOLD: ("REJECT_THRESHOLD", 64, 0x000003FF),
    ADDRESS_MIN_COUNT: ("MIN_COUNT", 256, 0x000007FF),
    ADDRESS_MIN_CONTRAST: ("MIN_CONTRAST", 16, 0x0000FFFF),
    ADDRESS_GAIN_RANGE: ("GAIN_RANGE", 0x80002000, 0xFFFFFFFF),
    ADDRESS_OUTLIER_THRESHOLD: ("OUTLIER_THRESHOLD", 0x00000800, 0x0000FFFF),
    ADDRESS_ALPHA: ("ALPHA", 64, 0x000001FF),
    ADDRESS_START_MARGIN: ("START_MARGIN", 4096, 0x0000FFFF),
}

COUNTERS = {
    ADDRESS_ANA_FRAMES: "ANA_FRAMES",
    ADDRESS_COR_FRAMES: "COR_FRAMES",
    ADDRESS_REJECTED: "REJECTED",
    ADDRESS_SPARSE: "SPARSE",
    ADDRESS_OUTLIERS: "OUTLIERS",
    ADDRESS_NO_UPDATE: "NO_UPDATE",
    ADDRESS_ANA_ERRORS: "ANA_ERRORS",
    ADDRESS_COR_ERRORS: "COR_ERRORS",
}

REGISTER_NAMES = {ADDRESS_ID: "ID", ADDRESS_STATUS: "STATUS"}
REGISTER_NAMES.update({address: entry[0] for address, entry in WRITABLE.items()})
REGISTER_NAMES.update(COUNTERS)

# PACKETS
OPCODE_WRITE = 0x01
OPCODE_READ = 0x02

STATUS_OK = 0x00
STATUS_OPCODE = 0x01
STATUS_ADDRESS = 0x02
STATUS_LENGTH = 0x03
STATUS_VALUE = 0x04

# FORMATS
UNITY_GAIN = 0x4000
OFFSET_MIN = -16384
OFFSET_MAX = 16383
RECIP = (None, 65536, 32768, 21845, 16384, 13107, 10922, 9362, 8192)


class Geometry(NamedTuple):
    width: int
    height: int

    @property
    def columns(self):
        return self.width // 32

    @property
    def rows(self):
        return (self.height + 31) // 32

    @property
    def pixels(self):
        return self.width * self.height

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xFFF, (value >> 16) & 0x7FF)


def frame_size_word(width, height):
    return (height << 16) | width


def frame_size_legal(value):
    width = value & 0xFFF
    height = (value >> 16) & 0x7FF
    return width % 32 == 0 and 64 <= width <= 2048 and 32 <= height <= 1556


class FrameRecord(NamedTuple):
    geometry: Geometry
    reject_enable: bool
    refill_enable: bool
    reject_threshold: int
    min_count: int
    min_contrast: int
    gain_min: int
    gain_max: int
    outlier_threshold: int
    alpha: int


def record_from_registers(registers):
    control = registers[ADDRESS_CONTROL]
    gain_range = registers[ADDRESS_GAIN_RANGE]
    return FrameRecord(
        geometry=Geometry.from_register(registers[ADDRESS_FRAME_SIZE]),
        reject_enable=bool(control & 1),
        refill_enable=bool(control & 2),
        reject_threshold=registers[ADDRESS_REJECT_THRESHOLD],
        min_count=registers[ADDRESS_MIN_COUNT],
        min_contrast=registers[ADDRESS_MIN_CONTRAST],
        gain_min=gain_range & 0xFFFF,
        gain_max=gain_range >> 16,
        outlier_threshold=registers[ADDRESS_OUTLIER_THRESHOLD],
        alpha=registers[ADDRESS_ALPHA],
    )


# FIT WORDS
def pack_word(gain, offset, flag):
    return (int(bool(flag)) << 31) | ((offset & 0x7FFF) << 16) | (gain & 0xFFFF)


def unpack_word(word):
    offset = (word >> 16) & 0x7FFF
    if offset & 0x4000:
        offset -= 0x8000
    return word & 0xFFFF, offset, (word >> 31) & 1


# REJECTION
def predict(gain, offset, current):
    return (gain * current + offset * 1024 + 8192) >> 14


def rejected(gain, offset, current, reference, threshold):
    return abs(predict(gain, offset, current) - reference) > threshold


# SOLVER
class BlockSums(NamedTuple):
    n: int
    sr: int
    sc: int
    srr: int
    src: int

    @classmethod
    def of(cls, samples):
        n = sr = sc = srr = src = 0
        for reference, current in samples:
            n += 1
            sr += reference
            sc += current
            srr += reference * reference
            src += reference * current
        return cls(n, sr, sc, srr, src)


def covariances(sums):
    sxx = sums.n * sums.srr - sums.sr * sums.sr
    sxy = sums.n * sums.src - sums.sr * sums.sc
    return sxx, sxy


def sparse(sums, record):
    sxx, sxy = covariances(sums)
    return (sums.n < record.min_count
            or sxy <= 0
            or sxx < record.min_contrast * sums.n * sums.n
            or sxx * 16384 < record.gain_min * sxy
            or sxx * 16384 > record.gain_max * sxy)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def raw_fit(sums):
    sxx, sxy = covariances(sums)
    gain = (sxx * 16384) // sxy
    offset = divide_toward_zero(sums.sr * 16384 - gain * sums.sc, sums.n * 1024)
    return gain, offset


def clamp_offset(offset):
    return min(max(offset, OFFSET_MIN), OFFSET_MAX)


def solve(sums, record):
    if sparse(sums, record):
        return 0
    gain, offset = raw_fit(sums)
    return pack_word(gain, clamp_offset(offset), 1)


# OUTLIER FILTER
def neighbour_mean(total, count):
    return (total * RECIP[count] + 32768) >> 16


def neighbours(row, column, rows, columns):
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if dr == 0 and dc == 0:
                continue
            r = row + dr
            c = column + dc
            if 0 <= r < rows and 0 <= c < columns:
                yield r, c


class FilterResult(NamedTuple):
    gain: int
    offset: int
    updated: bool
    outlier: bool
    refilled: bool


def filter_block(fits, row, column, record):
    rows = len(fits)
    columns = len(fits[0])
    gain, offset, valid = unpack_word(fits[row][column])
    count = 0
    gain_total = 0
    offset_total = 0
    for r, c in neighbours(row, column, rows, columns):
        g, o, v = unpack_word(fits[r][c])
        if v:
            count += 1
            gain_total += g
            offset_total += o
    if count:
        mean_gain = neighbour_mean(gain_total, count)
        mean_offset = neighbour_mean(offset_total, count)
    outlier = bool(valid and count and abs(gain - mean_gain) > record.outlier_threshold)

    if record.refill_enable:
        if valid and not outlier:
            return FilterResult(gain, offset, True, False, False)
        if count:
            return FilterResult(mean_gain, mean_offset, True, outlier, True)
        return FilterResult(UNITY_GAIN, 0, False, False, False)
    if valid:
        return FilterResult(gain, offset, True, outlier, False)
    return FilterResult(UNITY_GAIN, 0, False, False, False)


# TEMPORAL SMOOTHER
def smooth_step(previous, target, alpha):
    return previous + ((alpha * (target - previous) + 128) >> 8)


def smooth(previous_word, result, alpha):
    gain_s, offset_s, _ = unpack_word(previous_word)
    if not result.updated:
        return pack_word(gain_s, offset_s, 0)
    return pack_word(smooth_step(gain_s, result.gain, alpha),
                     smooth_step(offset_s, result.offset, alpha), 1)


# INTERPOLATION
def axis_position(coordinate, count):
    a = 2 * coordinate - 31
    if a < 0:
        first, weight = 0, 0
    else:
        first, weight = a >> 6, a & 63
    if first >= count - 1:
        first, weight = count - 1, 0
    return first, min(first + 1, count - 1), weight


def interpolate(table, row_position, column_position):
    top, bottom, v = row_position
    left, right, w = column_position
    vertical_left = 64 * table[top][left] + v * (table[bottom][left] - table[top][left])
    vertical_right = 64 * table[top][right] + v * (table[bottom][right] - table[top][right])
    return 64 * vertical_left + w * (vertical_right - vertical_left)


def correct_unclipped(gain_q26, offset_q16, luma):
    return (gain_q26 * luma + offset_q16 * 1024 + (1 << 25)) >> 26


def clip_luma(value):
    return min(max(value, 0), 1023)


# PARAMETER STORE
class ParameterStore:
    WORDS = 512

    def __init__(self):
        self.banks = {name: [None] * self.WORDS
                      for name in ("E0", "E1", "E2", "E3", "O0", "O1", "O2")}
        self.half_field = [None, None]
        self.half_geometry = [None, None]

    @staticmethod
    def location(row, column):
        pair = row // 2
        bank = ("E" if row % 2 == 0 else "O") + str(pair // 8)
        return bank, 64 * (pair % 8) + column

    def start_field(self, number, geometry):
        half = number % 2
        self.half_field[half] = number
        self.half_geometry[half] = geometry

    def write(self, half, row, column, word):
        bank, address = self.location(row, column)
        old = self.banks[bank][address] or 0
        shift = 32 * half
        self.banks[bank][address] = (old & ~(MASK32 << shift)) | (word << shift)

    def read(self, half, row, column):
        bank, address = self.location(row, column)
        stored = self.banks[bank][address]
        if stored is None:
            raise RuntimeError(f"read of unwritten parameter word {bank}[{address}]")
        return (stored >> (32 * half)) & MASK32

    def field(self, number, geometry):
        # The half holds field number only until field number + 2 is started.
        half = number % 2
        if number < 0 or self.half_field[half] != number or self.half_geometry[half] != geometry:
            return None
        return [[self.read(half, row, column) for column in range(geometry.columns)]
                for row in range(geometry.rows)]


# DEBUG RECORDS
class Field:
    def __init__(self, number, geometry, words):
        self.number = number
        self.geometry = geometry
        self.words = words

    def gain(self, row, column):
        return unpack_word(self.words[row][column])[0]

    def offset(self, row, column):
        return unpack_word(self.words[row][column])[1]

    def flag(self, row, column):
        return unpack_word(self.words[row][column])[2]

    def table(self, part):
        index = {"gain": 0, "offset": 1, "flag": 2}[part]
        return [[unpack_word(word)[index] for word in line] for line in self.words]

    def text(self):
        lines = [f"field {self.number}: {self.geometry.width} x {self.geometry.height}"]
        for row, line in enumerate(self.words):
            cells = []
            for word in line:
                gain, offset, flag = unpack_word(word)
                cells.append(f"{gain / 16384:6.4f}{offset / 16:+9.4f}{'*' if flag else ' '}")
            lines.append(f"  row {row:2d}: " + "  ".join(cells))
        return "\n".join(lines)


class AnalysisFrame:
    def __init__(self, number, record, previous):
        geometry = record.geometry
        blocks = geometry.rows * geometry.columns
        self.number = number
        self.record = record
        self.geometry = geometry
        self.previous = previous
        self.position = 0
        self.n = [0] * blocks
        self.sr = [0] * blocks
        self.sc = [0] * blocks
        self.srr = [0] * blocks
        self.src = [0] * blocks
        self.rejected = 0
        self.errors = 0
        self.predictors = [None] * blocks
        if previous is not None and record.reject_enable:
            for row in range(geometry.rows):
                for column in range(geometry.columns):
                    gain, offset, flag = unpack_word(previous[row][column])
                    if flag:
                        self.predictors[row * geometry.columns + column] = (gain, offset)
        self.sums = None
        self.fits = None
        self.filtered = None
        self.sparse = 0
        self.outliers = 0
        self.no_update = 0

    def block_sums(self, row, column):
        index = row * self.geometry.columns + column
        return BlockSums(self.n[index], self.sr[index], self.sc[index],
                         self.srr[index], self.src[index])


class CorrectionFrame:
    def __init__(self, number, field):
        geometry = field.geometry
        self.number = number
        self.field = field
        self.geometry = geometry
        self.position = 0
        self.errors = 0
        self.clipped = 0
        self.gains = field.table("gain")
        self.offsets = field.table("offset")
        self.column_positions = [axis_position(x, geometry.columns) for x in range(geometry.width)]
        self.line = -1
        self.line_gain = None
        self.line_offset = None

    def start_line(self, y):
        row_position = axis_position(y, self.geometry.rows)
        self.line = y
        self.line_gain = [interpolate(self.gains, row_position, position)
                          for position in self.column_positions]
        self.line_offset = [interpolate(self.offsets, row_position, position)
                            for position in self.column_positions]


# MODEL
class DeflickerModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {address: entry[1] for address, entry in WRITABLE.items()}
        self.counters = {address: 0 for address in COUNTERS}
        self.store = ParameterStore()
        self.frames = []
        self.fields = []
        self.corrections = []
        self.analysis = None
        self.correction = None
        self.analysis_completed = 0
        self.correction_completed = 0

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & MASK32

    # CONFIGURATION
    def configure(self, words):
        responses = []
        packet = []
        for data, last in words:
            packet.append(data & MASK32)
            if last:
                responses.extend(self.packet(packet))
                packet = []
        if packet:
            raise ValueError("configuration words without a closing cfg_last")
        return responses

    def packet(self, words):
        header = words[0]
        data = words[1:]
        opcode = header >> 24
        address = (header >> 8) & 0xFF
        count = header & 0xFF
        values = []

        if opcode == OPCODE_WRITE:
            status = STATUS_OK
            for index, value in enumerate(data[:count]):
                result = self.write_register((address + index) & 0xFF, value)
                if status == STATUS_OK:
                    status = result
            if len(data) != count and status == STATUS_OK:
                status = STATUS_LENGTH
        elif opcode == OPCODE_READ:
            # A read header without cfg_last is its first fault, ahead of any address fault.
            status = STATUS_LENGTH if data else STATUS_OK
            for index in range(count):
                value, known = self.read_register((address + index) & 0xFF)
                values.append(value)
                if not known and status == STATUS_OK:
                    status = STATUS_ADDRESS
        else:
            status = STATUS_OPCODE

        words_out = [(status << 24) | (address << 8) | count] + values
        return [(word, int(index == len(words_out) - 1)) for index, word in enumerate(words_out)]

    def write_register(self, address, value):
        if address in COUNTERS:
            self.counters[address] = 0
            return STATUS_OK
        if address not in WRITABLE:
            return STATUS_ADDRESS
        value &= WRITABLE[address][2]
        if address == ADDRESS_FRAME_SIZE and not frame_size_legal(value):
            return STATUS_VALUE
        if address == ADDRESS_ALPHA and value > 256:
            return STATUS_VALUE
        if address == ADDRESS_GAIN_RANGE and (value & 0xFFFF) > (value >> 16):
            return STATUS_VALUE
        self.registers[address] = value
        return STATUS_OK

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE, True
        if address == ADDRESS_STATUS:
            return self.status(), True
        if address in WRITABLE:
            return self.registers[address], True
        if address in COUNTERS:
            return self.counters[address], True
        return 0, False

    def status(self):
        return ((self.analysis_completed & 0xFF)
                | (len(self.fields) & 0xFF) << 8
                | (self.correction_completed & 0xFF) << 16
                | int(self.analysis is not None) << 24
                | int(self.correction is not None) << 25)

    # ANALYSIS STREAM
    def analysis_beat(self, data, user, last):
        frame = self.analysis
        if frame is None:
            if not user:
                self.count(ADDRESS_ANA_ERRORS)
                return
            frame = self.start_analysis()
            user = False
        width = frame.geometry.width
        position = frame.position
        x = position % width
        y = position // width
        if user or bool(last) != (x == width - 1):
            frame.errors += 1
            self.count(ADDRESS_ANA_ERRORS)

        current = data & 0x3FF
        reference = (data >> 16) & 0x3FF
        index = (y >> 5) * frame.geometry.columns + (x >> 5)
        predictor = frame.predictors[index]
        if predictor is not None and rejected(predictor[0], predictor[1], current, reference,
                                              frame.record.reject_threshold):
            frame.rejected += 1
            self.count(ADDRESS_REJECTED)
        else:
            frame.n[index] += 1
            frame.sr[index] += reference
            frame.sc[index] += current
            frame.srr[index] += reference * reference
            frame.src[index] += reference * current

        frame.position = position + 1
        if frame.position == frame.geometry.pixels:
            self.finish_analysis(frame)

    def start_analysis(self):
        number = len(self.frames)
        record = record_from_registers(self.registers)
        previous = None
        if number > 0:
            previous = self.store.field(number - 1, record.geometry)
        frame = AnalysisFrame(number, record, previous)
        self.frames.append(frame)
        self.analysis = frame
        return frame

    def finish_analysis(self, frame):
        record = frame.record
        geometry = frame.geometry
        rows = range(geometry.rows)
        columns = range(geometry.columns)

        frame.sums = [[frame.block_sums(row, column) for column in columns] for row in rows]
        frame.fits = [[solve(frame.sums[row][column], record) for column in columns] for row in rows]
        frame.sparse = sum(1 for line in frame.fits for word in line if not word >> 31)

        frame.filtered = [[filter_block(frame.fits, row, column, record) for column in columns]
                          for row in rows]
        frame.outliers = sum(1 for line in frame.filtered for result in line if result.outlier)
        frame.no_update = sum(1 for line in frame.filtered for result in line if not result.updated)

        unity = pack_word(UNITY_GAIN, 0, 0)
        half = frame.number % 2
        words = []
        self.store.start_field(frame.number, geometry)
        for row in rows:
            line = []
            for column in columns:
                previous = frame.previous[row][column] if frame.previous is not None else unity
                word = smooth(previous, frame.filtered[row][column], record.alpha)
                self.store.write(half, row, column, word)
                line.append(word)
            words.append(line)
        self.fields.append(Field(frame.number, geometry, words))

        self.count(ADDRESS_SPARSE, frame.sparse)
        self.count(ADDRESS_OUTLIERS, frame.outliers)
        self.count(ADDRESS_NO_UPDATE, frame.no_update)
        self.count(ADDRESS_ANA_FRAMES)
        self.analysis_completed += 1
        self.analysis = None

    # CORRECTION STREAM
    def field_for_correction(self, number):
        # Ownership keeps field number in its half until this frame has passed it,
        # so the untimed model reads the kept copy.
        if number >= len(self.fields):
            raise RuntimeError(f"correction frame {number} started before field {number} exists")
        return self.fields[number]

    def correction_beat(self, data, user, last):
        frame = self.correction
        if frame is None:
            if not user:
                self.count(ADDRESS_COR_ERRORS)
                return None
            frame = CorrectionFrame(len(self.corrections),
                                    self.field_for_correction(len(self.corrections)))
            self.corrections.append(frame)
            self.correction = frame
            first = True
        else:
            first = False
        width = frame.geometry.width
        position = frame.position
        x = position % width
        y = position // width
        if (user and not first) or bool(last) != (x == width - 1):
            frame.errors += 1
            self.count(ADDRESS_COR_ERRORS)

        if y != frame.line:
            frame.start_line(y)
        value = correct_unclipped(frame.line_gain[x], frame.line_offset[x], data & 0x3FF)
        if value < 0 or value > 1023:
            frame.clipped += 1
        output = (data & 0x03FF0000) | clip_luma(value)

        frame.position = position + 1
        if frame.position == frame.geometry.pixels:
            self.count(ADDRESS_COR_FRAMES)
            self.correction_completed += 1
            self.correction = None
        return output, int(bool(user)), int(bool(last))


# CASE FILES
ENTRY_PRESENT = 1 << 39
ENTRY_MARKER = 1 << 38


def read_case_file(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        value = int(text, 16)
        if not value & ENTRY_PRESENT:
            break
        entries.append(value)
    return entries


def split_at_markers(entries):
    segments = {}
    current = []
    for entry in entries:
        if entry & ENTRY_MARKER:
            segments[entry & 0xFF] = current
            current = []
        else:
            current.append(entry)
    return segments, current


def replay(case_directory, model=None):
    # Files are run segment by segment, marker by marker: analysis, then correction, then
    # configuration, which is the order the barriers allow.
    directory = Path(case_directory)
    model = model or DeflickerModel()
    streams = {name: split_at_markers(read_case_file(directory / f"{name}.hex"))
               for name in ("ana", "cin", "cfg")}
    numbers = sorted(set().union(*(segments.keys() for segments, _ in streams.values())))
    outputs = []
    responses = []

    def run(name, entries):
        for entry in entries:
            data = entry & MASK32
            if name == "ana":
                model.analysis_beat(data, (entry >> 33) & 1, (entry >> 32) & 1)
            elif name == "cin":
                beat = model.correction_beat(data, (entry >> 33) & 1, (entry >> 32) & 1)
                if beat is not None:
                    outputs.append(beat)
        if name == "cfg" and entries:
            words = [(entry & MASK32, (entry >> 32) & 1) for entry in entries]
            responses.extend(model.configure(words))

    for number in numbers + [None]:
        for name in ("ana", "cin", "cfg"):
            segments, tail = streams[name]
            run(name, tail if number is None else segments.get(number, []))

    expected_outputs = [(entry & MASK32, (entry >> 33) & 1, (entry >> 32) & 1)
                        for entry in read_case_file(directory / "cout.hex")
                        if not entry & ENTRY_MARKER]
    expected_responses = [(entry & MASK32, (entry >> 32) & 1)
                          for entry in read_case_file(directory / "rsp.hex")]
    return model, outputs, expected_outputs, responses, expected_responses


def first_difference(actual, expected):
    for index, (a, e) in enumerate(zip(actual, expected)):
        if a != e:
            return index
    if len(actual) != len(expected):
        return min(len(actual), len(expected))
    return None


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the deflicker reference model.")
    parser.add_argument("case", help="case folder, such as tests/cases/basic")
    parser.add_argument("--fields", action="store_true", help="print every field")
    arguments = parser.parse_args()

    model, outputs, expected_outputs, responses, expected_responses = replay(arguments.case)
    if arguments.fields:
        for field in model.fields:
            print(field.text())
    for frame in model.frames:
        print(f"analysis frame {frame.number}: {frame.geometry.width} x {frame.geometry.height}, "
              f"rejected {frame.rejected}, sparse {frame.sparse}, outliers {frame.outliers}, "
              f"no update {frame.no_update}, framing errors {frame.errors}")
    failed = False
    for name, actual, expected in (("cout", outputs, expected_outputs),
                                   ("rsp", responses, expected_responses)):
        index = first_difference(actual, expected)
        if index is None:
            print(f"{name}: {len(actual)} entries match")
        else:
            failed = True
            got = actual[index] if index < len(actual) else "end"
            want = expected[index] if index < len(expected) else "end"
            print(f"{name}: entry {index} differs, model {got}, file {want}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
