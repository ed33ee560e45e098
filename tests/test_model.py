import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from cycle_model import CycleModel, Workload
from ibc_model import IbcModel, pack_cu, pack_pu, pack_residual, unpack_word, walk_steps
from workload import make_stream

ZERO = [[0] * 4 for _ in range(3)]


def word_at(result, x_group, y):
    matches = [word for word in result.words if word[0] == x_group and word[1] == y]
    assert len(matches) == 1
    return matches[0]


def samples_at(result, x_group, y):
    return unpack_word(word_at(result, x_group, y)[2])


def direct_cu(commands, residuals, x, y, size, value, tu_depth=0, last=0):
    commands.append(pack_cu(x=x, y=y, size=size, tu_depth=tu_depth, last=last))
    for sx, sy in walk_steps(8 * x, 8 * y, 8 << size, tu_depth):
        residuals.append(pack_residual([[value(c, sx + k, sy) for k in range(4)] for c in range(3)]))


def run(width_ctus, height_ctus, chroma_420, commands, residuals):
    return IbcModel(width_ctus, height_ctus, chroma_420).run(commands, residuals)


# chroma filter

def chroma_content(c, x, y):
    # direct 4:2:0 words carry chroma (x/2, y/2) and (x/2 + 1, y/2) in samples 0 and 1
    u, v = x // 4 * 2 + x % 4, y // 2
    if c == 0:
        return (x + y) & 255
    if y % 2 or x % 4 >= 2:
        return 0
    value = min(255, u * u + 2 * v * v)
    return value if c == 1 else min(255, value + 100)


@pytest.mark.parametrize("bv_x, bv_y, expected", [
    (-60, 4, 12),
    (-59, 4, 14),
    (-60, 5, 17),
    (-59, 5, 19),
])
def test_chroma_filter(bv_x, bv_y, expected):
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 3, chroma_content, last=1)
    commands += [pack_cu(x=0, y=0, size=0, ibc=1), pack_pu(bv_x, bv_y)]
    residuals += [pack_residual(ZERO)] * 16

    result = run(2, 1, True, commands, residuals)

    samples = samples_at(result, 16, 0)
    assert samples[1][0] == expected
    assert samples[2][0] == expected + 100
    assert samples[1][2:] == [0, 0]
    assert samples_at(result, 16, 1)[1] == [0, 0, 0, 0]
    assert not (result.err_outside or result.err_not_ready or result.err_command)


def test_chroma_filter_clips_negative():
    def spikes(c, x, y):
        if c == 0 or y % 2 or x % 4 >= 2:
            return 0
        return 255 if x // 4 * 2 + x % 4 in (1, 4) else 0

    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 3, spikes, last=1)
    commands += [pack_cu(x=0, y=0, size=0, ibc=1), pack_pu(-59, 4)]
    residuals += [pack_residual(ZERO)] * 16

    result = run(2, 1, True, commands, residuals)

    # h = -4 * 255 * 2 = -2040, (h + 32) >> 6 = -32
    assert samples_at(result, 16, 0)[1][0] == 0


# colour transforms

@pytest.mark.parametrize("lossless, expected", [
    (0, [[113, 97, 100, 100], [112, 96, 100, 100], [102, 110, 100, 100]]),
    (1, [[112, 99, 100, 100], [112, 99, 100, 100], [107, 106, 100, 100]]),
])
def test_colour_transform(lossless, expected):
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 0, lambda c, x, y: 100)
    commands += [pack_cu(x=1, y=0, size=0, ibc=1, act=1, lossless=lossless), pack_pu(-8, 0)]
    residual = [[10, 0, 0, 0], [3, -3, 0, 0], [-5, 7, 0, 0]]
    residuals += [pack_residual(residual)] * 16

    result = run(1, 1, False, commands, residuals)

    assert samples_at(result, 2, 0) == expected


def test_act_ignored_for_direct_and_420():
    residual = [[10, 0, 0, 0], [3, 0, 0, 0], [-5, 0, 0, 0]]

    commands = [pack_cu(x=0, y=0, size=0, act=1)]
    result = run(1, 1, False, commands, [pack_residual(residual)] * 16)
    assert samples_at(result, 0, 0) == [[10, 0, 0, 0], [3, 0, 0, 0], [0, 0, 0, 0]]

    commands = [pack_cu(x=0, y=0, size=0), pack_cu(x=1, y=0, size=0, ibc=1, act=1), pack_pu(-8, 0)]
    result = run(1, 1, True, commands, [pack_residual(ZERO)] * 16 + [pack_residual(residual)] * 16)
    assert samples_at(result, 2, 0) == [[10, 0, 0, 0], [3, 0, 0, 0], [0, 0, 0, 0]]


# clipping

def test_clipping():
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 0, lambda c, x, y: 100)
    commands += [pack_cu(x=1, y=0, size=0, ibc=1), pack_pu(-8, 0)]
    residuals += [pack_residual([[200, -150, 155, -100]] * 3)] * 16
    commands.append(pack_cu(x=2, y=0, size=0))
    residuals += [pack_residual([[300, -5, 255, 0]] * 3)] * 16

    result = run(1, 1, False, commands, residuals)

    assert samples_at(result, 2, 0) == [[255, 0, 255, 0]] * 3
    assert samples_at(result, 4, 0) == [[255, 0, 255, 0]] * 3


# walk order

def test_walk_64x64_four_transform_units():
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 3, lambda c, x, y: (x + 3 * y + c) & 255, last=1)

    result = run(1, 1, False, commands, residuals)

    positions = [(x_group, y) for x_group, y, _, _ in result.words]
    assert len(positions) == 1024
    assert positions[:9] == [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (0, 1)]
    assert positions[255] == (7, 31)
    assert positions[256] == (8, 0)
    assert positions[511] == (15, 31)
    assert positions[512] == (0, 32)
    assert positions[768] == (8, 32)
    assert positions[1023] == (15, 63)
    assert samples_at(result, 9, 33)[2] == [137, 138, 139, 140]
    assert result.ctu_count == 1


def halves_setup(part, vectors):
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 1, lambda c, x, y: 10)
    direct_cu(commands, residuals, 2, 0, 1, lambda c, x, y: 20)
    commands.append(pack_cu(x=0, y=2, size=1, part=part, ibc=1))
    commands += [pack_pu(*vector) for vector in vectors]
    residuals += [pack_residual(ZERO)] * 64
    return run(1, 1, False, commands, residuals)


def test_walk_2NxN():
    result = halves_setup(1, [(0, -16), (16, -24)])

    unit = result.words[-64:]
    assert [(x_group, y) for x_group, y, _, _ in unit[:5]] == [(0, 16), (1, 16), (2, 16), (3, 16), (0, 17)]
    for x_group, y, data, checked in unit:
        assert checked
        assert unpack_word(data)[0] == [10 if y < 24 else 20] * 4


def test_walk_Nx2N():
    result = halves_setup(2, [(0, -16), (8, -16)])

    for x_group, y, data, _ in result.words[-64:]:
        assert unpack_word(data)[1] == [10 if x_group < 2 else 20] * 4
    assert not result.err_not_ready


# reference checks

def single_reference(bv_x, bv_y, chroma_420=False):
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 2, lambda c, x, y: 50)
    direct_cu(commands, residuals, 4, 0, 2, lambda c, x, y: 50)
    commands += [pack_cu(x=0, y=4, size=0, ibc=1), pack_pu(bv_x, bv_y)]
    residuals += [pack_residual(ZERO)] * 16
    return run(2, 2, chroma_420, commands, residuals)


def flags(result):
    return (result.err_outside, result.err_not_ready, result.err_command, result.error_count)


@pytest.mark.parametrize("bv_x, bv_y, chroma_420, expected", [
    (8, -8, False, (False, False, False, 0)),
    (-1, -8, False, (True, False, False, 1)),
    (0, -33, False, (True, False, False, 1)),
    (0, 89, False, (True, False, False, 1)),
    (0, -8, True, (False, False, False, 0)),
    (1, -8, True, (True, False, False, 1)),
    (64, 0, False, (False, True, False, 1)),
    (0, 64, False, (False, True, False, 1)),
    (8, 0, False, (False, True, False, 1)),
    (0, 0, False, (False, True, False, 1)),
    (0, -10, True, (False, False, False, 0)),
    (0, -11, True, (False, False, False, 0)),
    (0, -9, True, (False, True, False, 1)),
    (54, -8, True, (False, False, False, 0)),
    (53, -8, True, (False, False, False, 0)),
    (55, -8, True, (False, True, False, 1)),
])
def test_reference_check(bv_x, bv_y, chroma_420, expected):
    result = single_reference(bv_x, bv_y, chroma_420)

    assert flags(result) == expected
    unit = result.words[-16:]
    assert [(x_group, y) for x_group, y, _, _ in unit[:3]] == [(0, 32), (1, 32), (0, 33)]
    assert all(checked == (expected[3] == 0) for _, _, _, checked in unit)


def test_error_propagates_unchecked():
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 0, lambda c, x, y: 50)
    commands += [pack_cu(x=1, y=0, size=0, ibc=1), pack_pu(0, 0)]
    commands += [pack_cu(x=0, y=1, size=0, ibc=1), pack_pu(8, -8)]
    commands += [pack_cu(x=1, y=1, size=0, ibc=1), pack_pu(-8, -8)]
    residuals += [pack_residual(ZERO)] * 48

    result = run(1, 1, False, commands, residuals)

    assert result.error_count == 1
    checked = [word[3] for word in result.words]
    assert checked == [True] * 16 + [False] * 32 + [True] * 16


def test_command_errors():
    commands, residuals = [], []
    direct_cu(commands, residuals, 0, 0, 0, lambda c, x, y: 50)
    commands.append(2 << 46)
    commands += [pack_cu(x=1, y=0, size=0, part=3, ibc=1), pack_pu(-8, 0), pack_pu(-8, 0)]
    commands.append(pack_cu(x=6, y=0, size=2))
    commands.append(pack_pu(-8, 0))
    direct_cu(commands, residuals, 2, 0, 0, lambda c, x, y: 60, last=1)

    result = run(1, 1, False, commands, residuals)

    assert result.err_command
    assert result.error_count == 0
    assert len(result.words) == 32
    assert samples_at(result, 4, 0)[0] == [60] * 4
    assert result.ctu_count == 1


def test_picture_size_error():
    result = IbcModel(0, 26, False).run([pack_cu(x=0, y=0, size=3, last=1)], [pack_residual(ZERO)] * 1024)

    assert result.err_command
    assert result.ctu_count == 1


# generated streams

@pytest.mark.parametrize("chroma_420", [False, True])
def test_workload_is_legal(chroma_420):
    commands, residuals = make_stream(3, 2, chroma_420, seed=7)

    result = run(3, 2, chroma_420, commands, residuals)

    assert flags(result) == (False, False, False, 0)
    assert result.ctu_count == 6
    assert len(result.words) == len(residuals) == 6 * 1024
    assert all(checked for _, _, _, checked in result.words)


# cycle model

@pytest.mark.parametrize("part, held_words, expected", [
    (0, 1024, 2068),
    (1, 1024, 2071),
    (0, 1019, 2063),
    (2, 994, 2048),
])
def test_held_command(part, held_words, expected):
    # the 64x64 unit after a direct CTU waits for its CU command, which the
    # bench sends once pic_ has taken held_words steps
    commands = [pack_cu(x=0, y=0, size=3, last=1),
                pack_cu(x=0, y=0, size=3, part=part, tu_depth=1, ibc=1, last=1)]
    commands += [pack_pu(-64, 0)] * (1 if part == 0 else 2)
    holds = [0, held_words] + [0] * (len(commands) - 2)

    model = CycleModel(Workload(commands, 2, 1, False, holds), seed=1)

    assert model.run() == expected
    assert model.stalls["command"] == expected - 2048


def test_held_pu_command_is_refused():
    commands = [pack_cu(x=0, y=0, size=0, ibc=1, last=1), pack_pu(-8, 0)]

    with pytest.raises(ValueError):
        Workload(commands, 1, 1, False, [0, 16])
