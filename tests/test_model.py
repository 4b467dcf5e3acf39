import functools
import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import dfd_model as model  # noqa: E402
import make_cases  # noqa: E402

EDGE = model.WINDOWS_PER_ROW - 1


def config(**changes):
    fields = dict(ox=0, oy=0, zone0=0, zone1=0, zone2=0, weight=0, conf_threshold=0)
    fields.update(changes)
    return model.Config(**fields)


def flat_costs(c_values):
    """Tile costs whose C is c_values[n] in every window."""
    c_values = np.asarray(c_values, dtype=np.int64)
    return np.broadcast_to((c_values << 8)[:, None, None], (16, 15, 15)).copy()


def field(words, name, wrow, wcol):
    return model.unpack_depth_word(words[model.window_index(wrow, wcol)])[name]


# Generators
# Reference values computed with uint32_t arithmetic in C.

def test_mix_values():
    assert model.mix(0) == 0
    assert model.mix(1) == 0x688990C0
    assert model.mix(0x12345678) == 0xF5E71C96
    assert model.mix(0xFFFFFFFF) == 0x6768824A
    words = np.array([0, 1, 0x12345678, 0xFFFFFFFF], dtype=np.uint64)
    assert list(model.mix(words)) == [0, 0x688990C0, 0xF5E71C96, 0x6768824A]


def test_pixel_values():
    assert model.pixel(0x1234, 0, 0, 0, 0) == 865
    assert model.pixel(0x1234, 3, 1, 63, 63) == 289
    assert model.pixel(0xDEADBEEF, 883, 0, 17, 42) == 317
    assert model.generated_half_tile(0x1234, 3, 1)[63, 63] == 289
    assert model.generated_half_tile(0xDEADBEEF, 883, 0)[17, 42] == 317


def test_coefficient_values():
    assert model.coefficient(1, 29, 0, 0) == 3
    assert model.coefficient(1, 29, 63, 24) == 7
    assert model.coefficient(0xC0FFEE, 24, 17, 12) == 231
    assert model.coefficient(0xC0FFEE, 31, 5, 5) == 1
    kernels = model.generated_kernels(0xC0FFEE, 24)
    assert kernels[17, 1, 2] == 26
    assert model.generated_kernels(0x2468ACE, 28)[40, 4, 1] == 10


# Cost

def test_centre_tap_halves_left():
    rng = np.random.default_rng(1)
    left = 2 * rng.integers(0, 512, size=(64, 64))
    right = left // 2
    kernel = np.zeros((5, 5), dtype=np.int64)
    kernel[2, 2] = 128
    assert np.array_equal(model.filtered_left(left, kernel), 128 * left[2:62, 2:62])
    assert not model.window_sums(model.pixel_differences(left, right, kernel)).any()


def test_filter_orientation():
    rng = np.random.default_rng(2)
    left = rng.integers(0, 1024, size=(64, 64))
    corner = np.zeros((5, 5), dtype=np.int64)
    corner[0, 4] = 1
    assert np.array_equal(model.filtered_left(left, corner), left[0:60, 4:64])

    kernel = rng.integers(0, 256, size=(5, 5))
    filtered = model.filtered_left(left, kernel)
    for x, y in ((2, 2), (61, 2), (2, 61), (37, 11)):
        expected = sum(int(kernel[i, j]) * int(left[y - 2 + i, x - 2 + j]) for i in range(5) for j in range(5))
        assert filtered[y - 2, x - 2] == expected


def test_window_cost_by_hand():
    # S is 25 everywhere, and R[2][2] = 1 makes D(2, 2) = 256 - 25.
    left = np.ones((64, 64), dtype=np.int64)
    right = np.zeros((64, 64), dtype=np.int64)
    right[2, 2] = 1
    right[9, 6] = 3
    kernels = np.ones((64, 5, 5), dtype=np.int64)
    costs = model.window_costs(left, right, kernels, zone=0)
    assert costs.shape == (16, 15, 15)
    assert costs[0, 0, 0] == 15 * 25 + 231
    assert costs[0, 0, 1] == 400
    assert costs[0, 1, 1] == 15 * 25 + (768 - 25)
    assert model.saturated_cost(costs[0, 0, 0]) == 2
    assert model.saturated_cost(costs[0, 1, 1]) == 4


def test_kernel_address_by_zone():
    left = np.ones((64, 64), dtype=np.int64)
    right = np.zeros((64, 64), dtype=np.int64)
    kernels = np.zeros((64, 5, 5), dtype=np.int64)
    for k in range(64):
        kernels[k, 0, 0] = k
    costs = model.window_costs(left, right, kernels, zone=2)
    assert list(costs[:, 3, 4]) == [16 * (32 + n) for n in range(16)]


def test_cost_saturation():
    left = np.full((64, 64), 1023, dtype=np.int64)
    right = np.zeros((64, 64), dtype=np.int64)
    kernels = np.full((64, 5, 5), 255, dtype=np.int64)
    costs = model.window_costs(left, right, kernels, zone=3)
    assert costs.max() == 16 * 25 * 255 * 1023
    assert costs.max() < 1 << 27
    assert model.saturated_cost(costs.max()) == 65535
    assert model.saturated_cost(65534 * 256 + 255) == 65534
    assert model.saturated_cost(65535 * 256) == 65535
    assert model.saturated_cost(65536 * 256) == 65535


# Decision

def test_penalty_by_hand():
    c_values = [1000] * 16
    c_values[1] = 990
    costs = np.array(c_values) << 8
    totals = model.candidate_totals(costs, weight=7, left_radius=3, use_left=True, upper_radius=0, use_upper=True)
    assert totals[1] == 990 + 7 * 2 + 7 * 1
    assert totals[4] == 1000 + 7 * 3
    assert totals[7] == 1000 + 7 * 3
    off = model.candidate_totals(costs, weight=7, left_radius=3, use_left=False, upper_radius=0, use_upper=False)
    assert list(off) == c_values


def test_tie_takes_lowest_candidate():
    assert model.choose([500] * 16) == (0, 0)
    totals = [900] * 16
    totals[9] = 300
    totals[5] = 300
    assert model.choose(totals) == (5, 0)
    totals[5] = 301
    assert model.choose(totals) == (9, 1)


def test_confidence_saturates():
    totals = [65535 + 40] * 16
    totals[6] = 0
    assert model.choose(totals) == (6, 65535)
    totals[3] = 65534
    assert model.choose(totals) == (6, 65534)


def test_low_confidence_threshold():
    assert model.low_confidence(99, 100)
    assert not model.low_confidence(100, 100)
    assert not model.low_confidence(65535, 4095)
    assert not model.low_confidence(0, 0)


def test_edges_and_threshold_at_first_tile():
    c_values = [300] * 16
    c_values[0] = 0
    costs = flat_costs(c_values)

    words = model.decide_tile(costs, 0, 0, config(conf_threshold=300))
    for wrow, wcol in ((0, 0), (0, 7), (5, 0), (14, 14)):
        assert field(words, "left_used", wrow, wcol) == (wcol > 0)
        assert field(words, "upper_used", wrow, wcol) == (wrow > 0)
        assert field(words, "low_confidence", wrow, wcol) == 0

    words = model.decide_tile(costs, 0, 0, config(conf_threshold=301))
    for wrow, wcol in ((0, 0), (0, 7), (5, 0), (14, 14)):
        assert field(words, "left_used", wrow, wcol) == 0
        assert field(words, "upper_used", wrow, wcol) == 0
        assert field(words, "low_confidence", wrow, wcol) == 1


def neighbour_words(confidence):
    """Depth words of a neighbour tile with radius (wrow + 2 wcol) mod 4."""
    return [
        model.pack_depth_word(confidence, 4 + (wrow + 2 * wcol) % 4, wcol, wrow, 0, 0, 0, 0)
        for wrow in range(15)
        for wcol in range(15)
    ]


def test_left_neighbour_from_previous_tile():
    # Equal costs give every own window confidence 0, which is low, so only the
    # previous tile's windows add a term.
    costs = flat_costs([400] * 16)
    setting = config(weight=10, conf_threshold=1)
    words = model.decide_tile(costs, 1, 0, setting, left_tile=neighbour_words(2000))
    for wrow in range(15):
        assert field(words, "left_used", wrow, 0) == 1
        assert field(words, "upper_used", wrow, 0) == 0
        assert field(words, "candidate", wrow, 0) == wrow % 4
        assert field(words, "left_used", wrow, 1) == 0
        assert field(words, "candidate", wrow, 1) == 0

    words = model.decide_tile(costs, 1, 0, setting, left_tile=neighbour_words(0))
    assert [field(words, "left_used", wrow, 0) for wrow in range(15)] == [0] * 15


def test_upper_neighbour_from_tile_row_above():
    costs = flat_costs([400] * 16)
    setting = config(weight=10, conf_threshold=1)
    words = model.decide_tile(costs, 0, 1, setting, upper_tile=neighbour_words(2000))
    for wcol in range(15):
        assert field(words, "upper_used", 0, wcol) == 1
        assert field(words, "left_used", 0, wcol) == 0
        assert field(words, "candidate", 0, wcol) == (14 + 2 * wcol) % 4
        assert field(words, "upper_used", 1, wcol) == 0
    with pytest.raises(ValueError):
        model.decide_tile(costs, 0, 1, setting)


def test_zone_thresholds():
    # Tile (1, 0) has its centre at (90, 30), so d2 = 60^2 = 3600 from (30, 30).
    assert model.centre_distance_squared(1, 0, config(ox=30, oy=30)) == 3600
    assert model.zone_of(1, 0, config(ox=30, oy=30, zone0=3600, zone1=3601, zone2=3601)) == 1
    assert model.zone_of(1, 0, config(ox=30, oy=30, zone0=3601, zone1=3601, zone2=3601)) == 0
    assert model.zone_of(1, 0, config(ox=30, oy=30, zone0=9999, zone1=0, zone2=3600)) == 2
    assert model.zone_of(1, 0, config(ox=30, oy=30)) == 3
    assert model.zone_of(0, 0, config(ox=150, oy=110, zone0=20000, zone1=20801, zone2=20000)) == 2


# Word layouts

def test_depth_word_layout():
    word = model.pack_depth_word(
        confidence=0x1234, candidate=0xA, wcol=3, wrow=14, left_used=1, upper_used=0, frame_first=1, low_conf=0
    )
    assert word == 0x5E3A1234
    assert model.pack_depth_word(0, 0, 0, 0, 0, 1, 0, 1) == 0xA0000000
    assert model.unpack_depth_word(0x5E3A1234) == {
        "confidence": 0x1234,
        "candidate": 0xA,
        "wcol": 3,
        "wrow": 14,
        "left_used": 1,
        "upper_used": 0,
        "frame_first": 1,
        "low_confidence": 0,
    }


def test_output_order_and_frame_first():
    tiles = model.generated_tiles(7, 2)
    kernels = model.generated_kernels(3, 29)
    results = model.run_frame(tiles, kernels, config(weight=20, conf_threshold=50))
    words = model.frame_depth_words(results)
    assert len(words) == 450
    for position, word in enumerate(words):
        fields = model.unpack_depth_word(word)
        window = position % 225
        assert (fields["wrow"], fields["wcol"]) == divmod(window, 15)
        assert fields["frame_first"] == (position == 0)


def test_cost_beat_layout():
    assert model.pack_cost_beat(0x7FFFFFF, 3, 0, 0, 0, 0, 0, 0, 0) == 0x1FFFFFFF
    assert model.pack_cost_beat(0, 0, 2, 0, 0, 0, 0, 0, 0) == 0x40000000
    assert model.pack_cost_beat(0, 0, 0, 3, 0, 0, 0, 0, 0) == 0x180000000
    assert model.pack_cost_beat(0, 0, 0, 0, 14, 0, 0, 0, 0) == 0x1C00000000
    assert model.pack_cost_beat(0, 0, 0, 0, 0, 9, 0, 0, 0) == 0x12000000000
    assert model.pack_cost_beat(0, 0, 0, 0, 0, 0, 33, 0, 0) == 0x420000000000
    assert model.pack_cost_beat(0, 0, 0, 0, 0, 0, 0, 25, 0) == 0xC800000000000
    assert model.pack_cost_beat(0, 0, 0, 0, 0, 0, 0, 0, 4097) == 0x10000000000000
    assert model.pack_cost_beat(0, 0, 0, 0, 0, 0, 0, 0, 4095) == 0xFFF0000000000000

    costs = np.arange(16 * 225).reshape(16, 15, 15)
    result = model.TileResult(index=35, tx=1, ty=1, zone=2, costs=costs, words=[])
    beat = result.cost_beat(slice_id=1, pass_index=3, wrow=4, wcol=5, frame=2)
    assert beat & 0x7FFFFFF == 13 * 225 + 4 * 15 + 5
    assert beat >> 27 == (1 | 3 << 2 | 2 << 4 | 5 << 6 | 4 << 10 | 1 << 14 | 1 << 20 | 2 << 25)


# Case files

@functools.cache
def case_results(case):
    return make_cases.run_case(case)


@pytest.mark.parametrize("case", make_cases.CASES, ids=lambda case: case.name)
def test_case_file_matches_model(case):
    path = make_cases.CASE_DIR / f"{case.name}.hex"
    words = make_cases.read_case(path)
    header = words[: make_cases.HEADER_WORDS]
    assert header == make_cases.header_words(case)
    assert len(words) == make_cases.HEADER_WORDS + 225 * case.tiles
    assert path.stat().st_size < make_cases.SIZE_LIMIT

    stored = make_cases.case_from_header(case.name, header)
    assert words[make_cases.HEADER_WORDS:] == model.frame_depth_words(case_results(stored))


def test_cases_cover_their_purpose():
    results = {case.name: case_results(case) for case in make_cases.CASES}

    def share(name, key):
        return np.mean([model.unpack_depth_word(word)[key] for word in model.frame_depth_words(results[name])])

    for key in ("left_used", "upper_used", "low_confidence"):
        assert 0.2 <= share("workload", key) <= 0.8, key
    winners = np.bincount([model.unpack_depth_word(word)["candidate"] for word in model.frame_depth_words(results["workload"])])
    assert (winners >= 10).sum() >= 4
    assert len({result.zone for result in results["workload"]}) >= 2

    costs = np.stack([result.costs for result in results["saturate"]])
    assert 0.5 < np.mean(model.saturated_cost(costs) == 65535) < 1.0
    assert ((costs >> 25) & 1).any() and not ((costs >> 25) & 1).all()

    below = [result for result in results["frame_edge"] if result.ty == 1]
    assert sum(field(result.words, "upper_used", 0, wcol) for result in below for wcol in range(15)) >= 10

    assert [result.zone for result in results["zones"]] == [0, 1, 2, 3]

    # Kernel 45 decides most of the workload's first tile, so clearing it shows
    workload_first = results["workload"][0].words
    cleared = results["cleared_kernel"][0].words
    assert sum(model.unpack_depth_word(word)["candidate"] == 13 for word in workload_first) >= 200
    assert sum(before != after for before, after in zip(workload_first, cleared)) >= 200
