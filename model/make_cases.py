#!/usr/bin/env python3
# Regenerate the case files with: python3 model/make_cases.py

import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import dfd_model as model

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER_WORDS = 16
SIZE_LIMIT = 100_000


@dataclass(frozen=True)
class Case:
    name: str
    seed: int
    kseed: int
    kshift: int
    config: model.Config
    tiles: int
    cleared_kernel: int = -1


# Frame centre is (1020, 780), so tiles near the top-left corner spread over several zones.
CASES = [
    Case(
        "workload",
        seed=0x1234,
        kseed=0x1,
        kshift=29,
        config=model.Config(
            ox=1020, oy=780, zone0=1_300_000, zone1=1_500_000, zone2=2_000_000, weight=96, conf_threshold=250
        ),
        tiles=4,
    ),
    Case(
        "saturate",
        seed=0xBEEF,
        kseed=0x1,
        kshift=24,
        config=model.Config(
            ox=1020, oy=780, zone0=1_300_000, zone1=1_500_000, zone2=2_000_000, weight=64, conf_threshold=20
        ),
        tiles=2,
    ),
    Case(
        "frame_edge",
        seed=0x5A5A,
        kseed=0x5EED,
        kshift=29,
        config=model.Config(
            ox=1020, oy=780, zone0=600_000, zone1=1_000_000, zone2=1_400_000, weight=160, conf_threshold=120
        ),
        tiles=36,
    ),
    # The centre sits on tile (0, 0), so d2 is 0, 3600, 14400 and 32400 on tiles 0 to 3.
    # Each threshold equals one of those and they are given in descending order, so the
    # zone is only right if every threshold is counted with >=.
    Case(
        "zones",
        seed=0x0F0F,
        kseed=0xC0FFEE,
        kshift=29,
        config=model.Config(ox=30, oy=30, zone0=32400, zone1=14400, zone2=3600, weight=80, conf_threshold=100),
        tiles=4,
    ),
    # With coefficients of 0 to 31 the tile's sixteen kernels sum to 298 to 437, and the few
    # nearest 256 score close together. Confidence stays small (median 132), and in more than
    # half of the windows the runner-up has the winner's radius, under every left radius.
    Case(
        "margins",
        seed=0x6A6A,
        kseed=14,
        kshift=27,
        config=model.Config(
            ox=1020, oy=780, zone0=1_300_000, zone1=1_500_000, zone2=2_000_000, weight=32, conf_threshold=20
        ),
        tiles=1,
    ),
    # The workload's first tile after a commit of the staging buffer at its reset value to
    # kernel 45, the winner of 210 of its windows
    Case(
        "cleared_kernel",
        seed=0x1234,
        kseed=0x1,
        kshift=29,
        config=model.Config(
            ox=1020, oy=780, zone0=1_300_000, zone1=1_500_000, zone2=2_000_000, weight=96, conf_threshold=250
        ),
        tiles=1,
        cleared_kernel=45,
    ),
]


# Case file format

def header_words(case):
    config = case.config
    words = [
        case.seed,
        case.kseed,
        case.kshift,
        config.ox,
        config.oy,
        config.zone0,
        config.zone1,
        config.zone2,
        config.weight,
        config.conf_threshold,
        case.tiles,
        case.cleared_kernel + 1,
    ]
    return words + [0] * (HEADER_WORDS - len(words))


def case_from_header(name, header):
    if any(header[12:HEADER_WORDS]):
        raise ValueError("header words 12 to 15 must be zero")
    if header[11] > model.KERNELS:
        raise ValueError("header word 11 names no kernel")
    config = model.Config(*header[3:10])
    return Case(name, seed=header[0], kseed=header[1], kshift=header[2], config=config, tiles=header[10],
                cleared_kernel=header[11] - 1)


def run_case(case):
    tiles = model.generated_tiles(case.seed, case.tiles)
    kernels = model.generated_kernels(case.kseed, case.kshift)
    if case.cleared_kernel >= 0:
        kernels[case.cleared_kernel] = 0
    return model.run_frame(tiles, kernels, case.config)


def case_words(case, results):
    return header_words(case) + model.frame_depth_words(results)


def write_case(path, words):
    path.write_text("".join(f"{word:08x}\n" for word in words))


def read_case(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


# Summary

def histogram(values, bins):
    counts = np.bincount(values, minlength=bins)
    return " ".join(str(count) for count in counts)


def edge_use(results, name):
    """How often a tile's first window column or row takes its term from another tile."""
    if name == "left_used":
        windows = [(result, model.window_index(row, 0)) for result in results if result.tx > 0 for row in range(15)]
    else:
        windows = [(result, model.window_index(0, col)) for result in results if result.ty > 0 for col in range(15)]
    used = sum(model.unpack_depth_word(result.words[index])[name] for result, index in windows)
    return f"{used} of {len(windows)}"


def summary(case, results):
    fields = [model.unpack_depth_word(word) for word in model.frame_depth_words(results)]
    costs = np.stack([result.costs for result in results])
    candidates = [f["candidate"] for f in fields]
    confidence = np.array([f["confidence"] for f in fields])
    cost_bits = [(costs >> bit) & 1 for bit in range(model.COST_VALUE_BITS)]
    toggled = [bit for bit, values in enumerate(cost_bits) if values.min() == 0 and values.max() == 1]
    lines = [
        f"{case.name}: {case.tiles} tiles, {len(fields)} windows",
        f"  zones by tile:      {' '.join(str(result.zone) for result in results)}",
        f"  zone histogram:     {histogram([result.zone for result in results], 4)}",
        f"  winner histogram:   {histogram(candidates, model.CANDIDATES)}",
        f"  LEFT_USED:          {np.mean([f['left_used'] for f in fields]):.2f}",
        f"  UPPER_USED:         {np.mean([f['upper_used'] for f in fields]):.2f}",
        f"  LOW_CONFIDENCE:     {np.mean([f['low_confidence'] for f in fields]):.2f}",
        f"  LEFT_USED across tiles:  {edge_use(results, 'left_used')}",
        f"  UPPER_USED across tiles: {edge_use(results, 'upper_used')}",
        f"  FRAME_FIRST words:  {sum(f['frame_first'] for f in fields)}",
        f"  confidence p10/50/90, max: {' '.join(f'{v:.0f}' for v in np.percentile(confidence, [10, 50, 90]))}, {confidence.max()}",
        f"  C saturated:        {np.mean(model.saturated_cost(costs) == model.COST_LIMIT):.3f}",
        f"  cost range:         {costs.min()} to {costs.max()}, {len(toggled)} of {model.COST_VALUE_BITS} bits toggle, highest bit {max(toggled)}",
    ]
    return "\n".join(lines)


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for case in CASES:
        results = run_case(case)
        path = CASE_DIR / f"{case.name}.hex"
        write_case(path, case_words(case, results))
        size = path.stat().st_size
        if size > SIZE_LIMIT:
            sys.exit(f"{path.name} is {size} bytes, over the {SIZE_LIMIT} byte limit")
        print(summary(case, results))
        print(f"  file:               {path.name}, {size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
