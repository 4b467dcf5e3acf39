"""Reference model of the depth-from-defocus engine, window costs to depth words."""

from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

MASK32 = 0xFFFFFFFF

# Frame and tile geometry
PIXEL_BITS = 10
TILE_SIZE = 64
OUT_TILE = 60
TILE_MARGIN = 2
TILES_X = 34
TILES_Y = 26
TILES_PER_FRAME = TILES_X * TILES_Y
WINDOW_SIZE = 4
WINDOWS_PER_ROW = 15
WINDOWS_PER_TILE = 225

# Kernels and candidates
COEFF_BITS = 8
KERNEL_SIZE = 5
KERNEL_TAPS = 25
KERNELS = 64
PASSES = 4
RADII = 4
CANDIDATES = 16

# Cost and decision limits
COST_VALUE_BITS = 27
COST_FRACTION_BITS = 8
COST_LIMIT = 65535
CONFIDENCE_LIMIT = 65535
CONFIDENCE_COMPARE_LIMIT = 4095
FRAME_COUNT_BITS = 12

# Cost beat fields
COST_RADIUS_LSB = 27
COST_PASS_LSB = 29
COST_ZONE_LSB = 31
COST_WCOL_LSB = 33
COST_WROW_LSB = 37
COST_TILE_X_LSB = 41
COST_TILE_Y_LSB = 47
COST_FRAME_LSB = 52

# Depth word fields
DEPTH_CONF_LSB = 0
DEPTH_CAND_LSB = 16
DEPTH_WCOL_LSB = 20
DEPTH_WROW_LSB = 24
DEPTH_LEFT_USED = 28
DEPTH_UPPER_USED = 29
DEPTH_FRAME_FIRST = 30
DEPTH_LOW_CONF = 31

# Register field widths
CENTRE_BITS = 12
ZONE_THRESHOLD_BITS = 24
WEIGHT_BITS = 8
CONF_THRESHOLD_BITS = 12


# Test data generators

def mix(x):
    # Works on Python ints and on uint64 arrays, since every product of a 32-bit word
    # and a 32-bit constant still fits in 64 bits before the mask.
    x = x & MASK32
    x = x ^ (x >> 16)
    x = (x * 0x7FEB352D) & MASK32
    x = x ^ (x >> 15)
    x = (x * 0x846CA68B) & MASK32
    x = x ^ (x >> 16)
    return x


def pixel(seed, tile, half, row, col):
    return mix(seed ^ mix(tile * 131072 + half * 65536 + row * 256 + col)) >> 22


def coefficient(kseed, kshift, k, n):
    return mix(kseed ^ (k * 32 + n)) >> kshift


def generated_half_tile(seed, tile, half):
    row, col = np.indices((TILE_SIZE, TILE_SIZE), dtype=np.uint64)
    return pixel(seed, tile, half, row, col).astype(np.int64)


def generated_tiles(seed, count):
    return [(generated_half_tile(seed, t, 0), generated_half_tile(seed, t, 1)) for t in range(count)]


def generated_kernels(kseed, kshift):
    k, n = np.indices((KERNELS, KERNEL_TAPS), dtype=np.uint64)
    taps = coefficient(kseed, kshift, k, n).astype(np.int64)
    return taps.reshape(KERNELS, KERNEL_SIZE, KERNEL_SIZE)


# Configuration

@dataclass(frozen=True)
class Config:
    ox: int
    oy: int
    zone0: int
    zone1: int
    zone2: int
    weight: int
    conf_threshold: int

    def __post_init__(self):
        widths = {
            "ox": CENTRE_BITS,
            "oy": CENTRE_BITS,
            "zone0": ZONE_THRESHOLD_BITS,
            "zone1": ZONE_THRESHOLD_BITS,
            "zone2": ZONE_THRESHOLD_BITS,
            "weight": WEIGHT_BITS,
            "conf_threshold": CONF_THRESHOLD_BITS,
        }
        for name, bits in widths.items():
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit in {bits} bits")

    @property
    def zone_thresholds(self):
        return (self.zone0, self.zone1, self.zone2)


# Zone

def tile_position(index):
    return index % TILES_X, index // TILES_X


def tile_centre(tx, ty):
    return OUT_TILE * tx + OUT_TILE // 2, OUT_TILE * ty + OUT_TILE // 2


def centre_distance_squared(tx, ty, config):
    cx, cy = tile_centre(tx, ty)
    return (cx - config.ox) ** 2 + (cy - config.oy) ** 2


def zone_of(tx, ty, config):
    d2 = centre_distance_squared(tx, ty, config)
    return sum(1 for threshold in config.zone_thresholds if d2 >= threshold)


# Cost

def filtered_left(left, kernels):
    """S for every output pixel, indexed [..., y - 2, x - 2]."""
    left = np.asarray(left, dtype=np.int64)
    kernels = np.asarray(kernels, dtype=np.int64)
    patches = sliding_window_view(left, (KERNEL_SIZE, KERNEL_SIZE))
    return np.einsum("yxij,...ij->...yx", patches, kernels)


def pixel_differences(left, right, kernels):
    right = np.asarray(right, dtype=np.int64)
    inner = slice(TILE_MARGIN, TILE_MARGIN + OUT_TILE)
    return np.abs(filtered_left(left, kernels) - 256 * right[inner, inner])


def window_sums(values):
    shape = values.shape[:-2] + (WINDOWS_PER_ROW, WINDOW_SIZE, WINDOWS_PER_ROW, WINDOW_SIZE)
    return values.reshape(shape).sum(axis=(-3, -1))


def window_costs(left, right, kernels, zone):
    """Costs of the 16 candidates, indexed [n, wrow, wcol]."""
    zone_kernels = np.asarray(kernels)[CANDIDATES * zone:CANDIDATES * (zone + 1)]
    costs = window_sums(pixel_differences(left, right, zone_kernels))
    assert costs.max() < (1 << COST_VALUE_BITS)
    return costs


def saturated_cost(cost):
    return np.minimum(np.asarray(cost) >> COST_FRACTION_BITS, COST_LIMIT)


def pack_cost_beat(cost, radius, pass_index, zone, wcol, wrow, tx, ty, frame):
    return (
        int(cost)
        | (radius << COST_RADIUS_LSB)
        | (pass_index << COST_PASS_LSB)
        | (zone << COST_ZONE_LSB)
        | (wcol << COST_WCOL_LSB)
        | (wrow << COST_WROW_LSB)
        | (tx << COST_TILE_X_LSB)
        | (ty << COST_TILE_Y_LSB)
        | ((frame % (1 << FRAME_COUNT_BITS)) << COST_FRAME_LSB)
    )


# Decision

def candidate_totals(costs, weight, left_radius, use_left, upper_radius, use_upper):
    radius = np.arange(CANDIDATES) % RADII
    left_term = weight * np.abs(radius - left_radius) * int(use_left)
    upper_term = weight * np.abs(radius - upper_radius) * int(use_upper)
    return saturated_cost(costs) + left_term + upper_term


def choose(totals):
    """Winner and confidence. np.argmin takes the lowest n on a tie."""
    totals = np.asarray(totals, dtype=np.int64)
    winner = int(np.argmin(totals))
    runner_up = int(np.delete(totals, winner).min())
    return winner, min(runner_up - int(totals[winner]), CONFIDENCE_LIMIT)


def low_confidence(confidence, conf_threshold):
    return min(confidence, CONFIDENCE_COMPARE_LIMIT) < conf_threshold


# Depth word

def pack_depth_word(confidence, candidate, wcol, wrow, left_used, upper_used, frame_first, low_conf):
    return (
        (confidence << DEPTH_CONF_LSB)
        | (candidate << DEPTH_CAND_LSB)
        | (wcol << DEPTH_WCOL_LSB)
        | (wrow << DEPTH_WROW_LSB)
        | (int(left_used) << DEPTH_LEFT_USED)
        | (int(upper_used) << DEPTH_UPPER_USED)
        | (int(frame_first) << DEPTH_FRAME_FIRST)
        | (int(low_conf) << DEPTH_LOW_CONF)
    )


def unpack_depth_word(word):
    word = int(word)
    return {
        "confidence": (word >> DEPTH_CONF_LSB) & 0xFFFF,
        "candidate": (word >> DEPTH_CAND_LSB) & 0xF,
        "wcol": (word >> DEPTH_WCOL_LSB) & 0xF,
        "wrow": (word >> DEPTH_WROW_LSB) & 0xF,
        "left_used": (word >> DEPTH_LEFT_USED) & 1,
        "upper_used": (word >> DEPTH_UPPER_USED) & 1,
        "frame_first": (word >> DEPTH_FRAME_FIRST) & 1,
        "low_confidence": (word >> DEPTH_LOW_CONF) & 1,
    }


def window_index(wrow, wcol):
    return wrow * WINDOWS_PER_ROW + wcol


def neighbour_term(word, conf_threshold):
    """Radius of a neighbour window and whether its term is added."""
    if word is None:
        return 0, False
    fields = unpack_depth_word(word)
    return fields["candidate"] % RADII, not low_confidence(fields["confidence"], conf_threshold)


def decide_tile(costs, tx, ty, config, left_tile=None, upper_tile=None):
    """Depth words of a tile in output order.

    left_tile and upper_tile are the depth words of tiles (tx - 1, ty) and (tx, ty - 1),
    needed unless the tile sits on that frame edge.
    """
    if tx > 0 and left_tile is None:
        raise ValueError("tile needs its left neighbour's depth words")
    if ty > 0 and upper_tile is None:
        raise ValueError("tile needs its upper neighbour's depth words")

    words = [0] * WINDOWS_PER_TILE
    last = WINDOWS_PER_ROW - 1
    for wrow in range(WINDOWS_PER_ROW):
        for wcol in range(WINDOWS_PER_ROW):
            # Neighbour windows
            if wcol > 0:
                left_word = words[window_index(wrow, wcol - 1)]
            elif tx > 0:
                left_word = left_tile[window_index(wrow, last)]
            else:
                left_word = None
            if wrow > 0:
                upper_word = words[window_index(wrow - 1, wcol)]
            elif ty > 0:
                upper_word = upper_tile[window_index(last, wcol)]
            else:
                upper_word = None
            left_radius, use_left = neighbour_term(left_word, config.conf_threshold)
            upper_radius, use_upper = neighbour_term(upper_word, config.conf_threshold)

            # Totals and winner
            totals = candidate_totals(
                costs[:, wrow, wcol], config.weight, left_radius, use_left, upper_radius, use_upper
            )
            winner, confidence = choose(totals)

            words[window_index(wrow, wcol)] = pack_depth_word(
                confidence=confidence,
                candidate=winner,
                wcol=wcol,
                wrow=wrow,
                left_used=use_left,
                upper_used=use_upper,
                frame_first=(tx == 0 and ty == 0 and wrow == 0 and wcol == 0),
                low_conf=low_confidence(confidence, config.conf_threshold),
            )
    return words


# Frame

@dataclass
class TileResult:
    index: int
    tx: int
    ty: int
    zone: int
    costs: np.ndarray
    words: list

    def cost_beat(self, slice_id, pass_index, wrow, wcol, frame=0):
        """Beat that slice slice_id sends for a window in pass pass_index."""
        candidate = RADII * pass_index + slice_id
        return pack_cost_beat(
            self.costs[candidate, wrow, wcol],
            slice_id,
            pass_index,
            self.zone,
            wcol,
            wrow,
            self.tx,
            self.ty,
            frame,
        )


def check_kernels(kernels):
    kernels = np.asarray(kernels)
    if kernels.shape != (KERNELS, KERNEL_SIZE, KERNEL_SIZE) or kernels.min() < 0 or kernels.max() >= (1 << COEFF_BITS):
        raise ValueError("kernels must be 64 of 5x5 coefficients of 8 bits")


def check_half_tile(half):
    half = np.asarray(half)
    if half.shape != (TILE_SIZE, TILE_SIZE) or half.min() < 0 or half.max() >= (1 << PIXEL_BITS):
        raise ValueError("a half-tile must be 64x64 pixels of 10 bits")


def run_frame(tiles, kernels, config):
    """Results of a frame's tiles, given in stream order from tile (0, 0)."""
    check_kernels(kernels)
    results = []
    for index, (left, right) in enumerate(tiles):
        if index >= TILES_PER_FRAME:
            raise ValueError("more tiles than a frame holds")
        check_half_tile(left)
        check_half_tile(right)
        tx, ty = tile_position(index)
        zone = zone_of(tx, ty, config)
        costs = window_costs(left, right, kernels, zone)
        left_tile = results[index - 1].words if tx > 0 else None
        upper_tile = results[index - TILES_X].words if ty > 0 else None
        words = decide_tile(costs, tx, ty, config, left_tile, upper_tile)
        results.append(TileResult(index, tx, ty, zone, costs, words))
    return results


def frame_depth_words(results):
    return [word for result in results for word in result.words]
