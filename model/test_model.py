import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import deflicker_model as dm  # noqa: E402

REPOSITORY = Path(__file__).resolve().parents[1]
CASES = REPOSITORY / "tests" / "cases"
CASE_NAMES = ["workload", "basic", "grain", "scenecut", "heights", "sizechange", "relock",
              "darkframe", "packets", "framing", "alphaswap"]


def record(**changes):
    registers = {address: entry[1] for address, entry in dm.WRITABLE.items()}
    values = dm.record_from_registers(registers)._asdict()
    values.update(changes)
    return dm.FrameRecord(**values)


# SOLVER
def flat_grain_sums():
    samples = [(65, 65)] * 257 + [(65, 63)] * 255 + [(63, 63)] * 256 + [(63, 65)] * 256
    return dm.BlockSums.of(samples)


def test_flat_grain_block():
    sums = flat_grain_sums()
    assert sums == (1024, 65536, 65538, 4195328, 4194434)
    assert dm.covariances(sums) == (1048576, 2048)

    # Without the guards the gain is 512.0 and the offset -32,705 LSB.
    gain, offset = dm.raw_fit(sums)
    assert gain == 512 * 16384
    assert offset == -32705 * 16

    assert dm.sparse(sums, record())
    assert dm.solve(sums, record()) == 0
    assert dm.solve(sums, record(min_contrast=0, gain_max=0xFFFF)) == 0


def test_clean_fit_gain_1_25():
    # c = 4k and r = 5k + 10 for k = 20 to 147, eight times each.
    samples = [(5 * k + 10, 4 * k) for k in range(20, 148)] * 8
    sums = dm.BlockSums.of(samples)
    sxx, sxy = dm.covariances(sums)
    assert sxx * 4 == sxy * 5
    assert dm.raw_fit(sums) == (0x5000, 160)
    assert dm.solve(sums, record()) == 0x80A05000


def test_offset_clamp_low():
    # c = 1000 + 4j and r = 15j, so G = 3.75 and O = -3,750 LSB.
    samples = [(15 * j, 1000 + 4 * j) for j in range(6)] * 100
    sums = dm.BlockSums.of(samples)
    assert dm.raw_fit(sums) == (0xF000, -60000)
    assert dm.solve(sums, record(gain_max=0xFFFF)) == 0xC000F000
    assert dm.unpack_word(0xC000F000) == (0xF000, -16384, 1)


def test_offset_clamp_high():
    # An offset above 1,023.9375 LSB needs a mean reference above 1,023, so these sums
    # come from 12-bit references that the ports cannot carry.
    samples = [(2000 + 2 * j, 4 * j) for j in range(16)]
    sums = dm.BlockSums.of(samples)
    assert dm.raw_fit(sums) == (0x2000, 32000)
    assert dm.solve(sums, record(min_count=1)) == 0xBFFF2000
    assert dm.clamp_offset(16384) == 16383
    assert dm.clamp_offset(-16385) == -16384


def test_sparse_tests():
    samples = [(5 * k + 10, 4 * k) for k in range(20, 148)] * 2
    sums = dm.BlockSums.of(samples)
    assert sums.n == 256
    assert not dm.sparse(sums, record())
    assert dm.sparse(sums, record(min_count=257))
    assert dm.sparse(sums, record(gain_max=0x4FFF))
    assert not dm.sparse(sums, record(gain_max=0x5000, gain_min=0x5000))
    assert dm.sparse(sums, record(gain_min=0x5001))
    assert dm.sparse(dm.BlockSums(0, 0, 0, 0, 0), record(min_count=0))


# REJECTION
def test_prediction():
    assert dm.predict(0x4000, 16, 100) == 101
    assert dm.predict(0x4000, 8, 100) == 101
    assert dm.predict(0x4000, 7, 100) == 100
    assert dm.predict(0x5000, -160, 400) == 490
    assert not dm.rejected(0x4000, 0, 500, 564, 64)
    assert dm.rejected(0x4000, 0, 500, 565, 64)
    assert dm.rejected(0x4000, 0, 500, 435, 64)


# OUTLIER FILTER
def test_recip_mean_three_neighbours():
    fits = [[dm.pack_word(20000, 0, 1), dm.pack_word(16384, -3, 1)],
            [dm.pack_word(16385, -1, 1), dm.pack_word(16390, -1, 1)]]
    # 49,159 x 21,845 + 32,768 = 1,073,911,123, and >> 16 gives 16,386.
    assert dm.neighbour_mean(49159, 3) == 16386
    # -5 x 21,845 + 32,768 = -76,457, and >>> 16 gives -2.
    assert dm.neighbour_mean(-5, 3) == -2
    result = dm.filter_block(fits, 0, 0, record())
    assert result == dm.FilterResult(16386, -2, True, True, True)


def test_recip_mean_six_neighbours():
    gains = [16384, 16385, 16386, 16387, 16388, 16389]
    offsets = [-10, -20, 5, 0, 7, -3]
    fits = [[0] * 3 for _ in range(3)]
    positions = [(0, 0), (0, 1), (0, 2), (1, 0), (2, 1), (2, 2)]
    for (row, column), gain, offset in zip(positions, gains, offsets):
        fits[row][column] = dm.pack_word(gain, offset, 1)
    fits[1][1] = dm.pack_word(16390, 0, 1)
    # 98,319 x 10,922 + 32,768 = 1,073,872,886, just under 16,386 x 65,536, so the mean is
    # 16,385 where the exact mean is 16,386.5: RECIP[6] is rounded down.
    assert dm.neighbour_mean(98319, 6) == 16385
    assert dm.neighbour_mean(-21, 6) == -3
    result = dm.filter_block(fits, 1, 1, record())
    assert result == dm.FilterResult(16390, 0, True, False, False)
    result = dm.filter_block(fits, 1, 1, record(outlier_threshold=4))
    assert result == dm.FilterResult(16385, -3, True, True, True)


def test_filter_without_neighbours():
    alone = [[dm.pack_word(30000, 5, 1), 0], [0, 0]]
    assert dm.filter_block(alone, 0, 0, record()) == dm.FilterResult(30000, 5, True, False, False)
    assert dm.filter_block(alone, 0, 1, record()) == dm.FilterResult(30000, 5, True, False, True)
    empty = [[0, 0], [0, 0]]
    assert not dm.filter_block(empty, 1, 1, record()).updated


def test_filter_without_refill():
    fits = [[dm.pack_word(20000, 0, 1), dm.pack_word(16384, 0, 1)],
            [0, dm.pack_word(16384, 0, 1)]]
    plain = record(refill_enable=False)
    assert dm.filter_block(fits, 0, 0, plain) == dm.FilterResult(20000, 0, True, True, False)
    assert not dm.filter_block(fits, 1, 0, plain).updated
    assert dm.filter_block(fits, 1, 0, record()).updated


# TEMPORAL SMOOTHER
def test_alpha_rounding():
    assert dm.smooth_step(16384, 16389, 64) == 16385
    assert dm.smooth_step(16384, 16379, 64) == 16383
    assert dm.smooth_step(16384, 16385, 128) == 16385
    assert dm.smooth_step(16384, 16383, 128) == 16384
    assert dm.smooth_step(-100, 60, 64) == -60
    assert dm.smooth_step(60, -100, 64) == 20
    assert dm.smooth_step(16384, 20480, 256) == 20480
    assert dm.smooth_step(16384, 20480, 0) == 16384


def test_smoother_keeps_previous_without_update():
    previous = dm.pack_word(20480, -8, 1)
    kept = dm.smooth(previous, dm.FilterResult(16384, 0, False, False, False), 64)
    assert kept == dm.pack_word(20480, -8, 0)
    moved = dm.smooth(previous, dm.FilterResult(16384, 8, True, False, False), 64)
    assert dm.unpack_word(moved) == (19456, -4, 1)


# INTERPOLATION
@pytest.mark.parametrize("x, expected", [
    (0, (0, 1, 0)), (15, (0, 1, 0)), (16, (0, 1, 1)), (47, (0, 1, 63)), (48, (1, 2, 1)),
    (111, (2, 3, 63)), (112, (3, 3, 0)), (127, (3, 3, 0)),
])
def test_axis_position_width_128(x, expected):
    assert dm.axis_position(x, 4) == expected


def test_axis_position_edges():
    assert dm.axis_position(63, 2) == (1, 1, 0)
    assert dm.axis_position(32, 2) == (0, 1, 33)
    assert dm.axis_position(20, 1) == (0, 0, 0)
    assert dm.axis_position(2047, 64) == (63, 63, 0)
    assert dm.axis_position(1555, 49) == (48, 48, 0)
    assert dm.axis_position(1551, 49) == (47, 48, 63)


def test_pixel_interpolation():
    gains = [[16384, 20480]]
    offsets = [[0, 160]]
    rows = dm.axis_position(10, 1)

    def pixel(x, luma):
        position = dm.axis_position(x, 2)
        gain = dm.interpolate(gains, rows, position)
        offset = dm.interpolate(offsets, rows, position)
        return gain, offset, dm.clip_luma(dm.correct_unclipped(gain, offset, luma))

    assert pixel(0, 500) == (1 << 26, 0, 500)
    assert pixel(15, 500) == (1 << 26, 0, 500)
    assert pixel(16, 500) == (67371008, 10240, 502)
    assert pixel(47, 500)[2] == 633
    assert pixel(63, 500) == (83886080, 655360, 635)
    assert pixel(63, 1000)[2] == 1023
    offsets[0][0] = -160
    assert pixel(0, 5)[2] == 0


def test_vertical_interpolation():
    gains = [[16384, 16384], [20480, 20480]]
    top = dm.interpolate(gains, dm.axis_position(15, 2), dm.axis_position(0, 2))
    middle = dm.interpolate(gains, dm.axis_position(32, 2), dm.axis_position(0, 2))
    assert top == 16384 * 4096
    assert middle == 4096 * 16384 + 64 * 33 * 4096


# PARAMETER STORE
def test_store_locations():
    assert dm.ParameterStore.location(0, 0) == ("E0", 0)
    assert dm.ParameterStore.location(1, 63) == ("O0", 63)
    assert dm.ParameterStore.location(17, 5) == ("O1", 5)
    assert dm.ParameterStore.location(47, 2) == ("O2", 450)
    assert dm.ParameterStore.location(48, 5) == ("E3", 5)


def test_store_halves():
    store = dm.ParameterStore()
    geometry = dm.Geometry(64, 32)
    store.start_field(0, geometry)
    store.write(0, 0, 0, 0x80004000)
    store.write(0, 0, 1, 0x80004000)
    store.start_field(1, geometry)
    store.write(1, 0, 0, 0x00001234)
    store.write(1, 0, 1, 0x00001234)
    assert store.field(0, geometry) == [[0x80004000, 0x80004000]]
    assert store.field(1, geometry) == [[0x00001234, 0x00001234]]
    assert store.field(1, dm.Geometry(96, 32)) is None
    store.start_field(2, geometry)
    assert store.field(0, geometry) is None


# WHOLE UNIT
def frame_beats(width, height, pixel):
    for y in range(height):
        for x in range(width):
            yield pixel(x, y), int(x == 0 and y == 0), int(x == width - 1)


def configure(model, address, values):
    header = dm.OPCODE_WRITE << 24 | address << 8 | len(values)
    words = [header] + values
    return model.configure([(word, int(index == len(words) - 1)) for index, word in enumerate(words)])


def test_whole_unit_clean_gain():
    model = dm.DeflickerModel()
    configure(model, dm.ADDRESS_FRAME_SIZE, [dm.frame_size_word(64, 32)])
    configure(model, dm.ADDRESS_ALPHA, [256])

    def pixel(x, y):
        k = 20 + (x * 7 + y * 3) % 128
        return (5 * k + 10) << 16 | 4 * k

    for data, user, last in frame_beats(64, 32, pixel):
        model.analysis_beat(data, user, last)
    field = model.fields[0]
    assert field.words == [[0x80A05000, 0x80A05000]]

    outputs = [model.correction_beat(0x01230000 | 400, user, last)
               for _, user, last in frame_beats(64, 32, pixel)]
    assert all(output == (0x01230000 | 510, user, last)
               for output, (_, user, last) in zip(outputs, frame_beats(64, 32, pixel)))
    assert model.read_register(dm.ADDRESS_STATUS) == (0x00010101, True)


def test_framing_errors():
    model = dm.DeflickerModel()
    configure(model, dm.ADDRESS_FRAME_SIZE, [dm.frame_size_word(64, 32)])
    model.analysis_beat(0, 0, 0)
    model.analysis_beat(0, 0, 1)
    for index, (data, user, last) in enumerate(frame_beats(64, 32, lambda x, y: 0x01000100)):
        if index == 70:
            user = 1
        if index == 127:
            last = 0
        model.analysis_beat(data, user, last)
    assert model.counters[dm.ADDRESS_ANA_ERRORS] == 4
    assert model.counters[dm.ADDRESS_ANA_FRAMES] == 1
    assert model.correction_beat(0, 0, 0) is None
    assert model.counters[dm.ADDRESS_COR_ERRORS] == 1


# PACKETS
def test_packet_faults():
    model = dm.DeflickerModel()
    assert model.configure([(0x07000101, 0), (1, 1)]) == [(0x01000101, 1)]
    assert model.configure([(0x02000101, 1)]) == [(0x00000101, 0), (0x00000003, 1)]
    assert model.configure([(0x0200FE03, 1)]) == [(0x0200FE03, 0), (0, 0), (0, 0), (dm.ID_VALUE, 1)]
    assert model.configure([(0x01000002, 0), (1, 0), (2, 1)]) == [(0x02000002, 1)]
    assert model.read_register(dm.ADDRESS_CONTROL) == (2, True)
    assert model.configure([(0x01000302, 0), (7, 1)]) == [(0x03000302, 1)]
    assert model.configure([(0x01000301, 0), (9, 0), (0x02000001, 1)]) == [(0x03000301, 1)]
    assert model.read_register(dm.ADDRESS_REJECT_THRESHOLD) == (9, True)
    assert model.configure([(0x01000201, 0), (0x00400050, 1)]) == [(0x04000201, 1)]
    assert model.configure([(0x01000801, 0), (0x80000100, 1)]) == [(0x00000801, 1)]
    assert model.read_register(dm.ADDRESS_ALPHA) == (256, True)
    assert model.configure([(0x01000000, 1), (0x02000000, 1)]) == [(0x00000000, 1), (0x00000000, 1)]
    model.counters[dm.ADDRESS_REJECTED] = 5
    assert model.configure([(0x01001301, 0), (0, 1)]) == [(0x00001301, 1)]
    assert model.counters[dm.ADDRESS_REJECTED] == 0


# CASE FILES
@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_replays(name):
    _, outputs, expected_outputs, responses, expected_responses = dm.replay(CASES / name)
    assert outputs == expected_outputs
    assert responses == expected_responses


def test_cases_match_a_fresh_run(tmp_path):
    subprocess.run([sys.executable, str(CASES / "generate.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert fresh, "generate.py wrote nothing"
    for relative in fresh:
        assert (CASES / relative).is_file(), f"{relative} is missing from tests/cases"
        assert filecmp.cmp(tmp_path / relative, CASES / relative, shallow=False), \
            f"{relative} differs from a fresh run of generate.py"
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
    assert committed == [path for path in fresh if path.suffix == ".hex"]
