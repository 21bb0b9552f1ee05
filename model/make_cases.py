#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Expectation files of the top-level testbench runs
# ============================================================================
"""Writes tests/cases/<run>.hex, read by the testbench with $readmemh.

Each line is one 128-bit record, type in bits [127:120]:

  type 5  run       [63:32] epoch count, [31:0] pattern seed
  type 4  config    [119:112] id, [63:32] CONFIG value, [31:0] ANGLE value
  type 1  share     [119:112] epoch, [111:104] config id, [103:88] first frame
                    of the window in its epoch, [87:80] slice, [79:72] kind
                    (0 every frame accepted, 1 some frames dropped),
                    [71:64] accepted-frame mask of the first eight frames,
                    [63:32] low-stream hash,
                    [31:0] high-stream hash
  type 2  beat list same key as type 1 in [119:80], [79:64] beat count,
                    [63:32] record index of its first type 3 record
  type 3  beat      [63:32] low-stream beat hash, [31:0] high-stream beat hash

A window is identified by its epoch (the traffic between two alignment
restarts), its configuration and its first frame. Frame k of epoch e carries
the pattern serial 4096 e + k. A share is the 2L beats of one slice on one
stream. Hashes are those of model/rockjumper_model.py: a beat hash over its
eight lanes, a share hash chained over the beat hashes. Shares of every
accept pattern are listed for windows of at most three frames.
"""

import argparse
import itertools
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rockjumper_model import (ACCUMULATE, CONCATENATE, REG_ANGLE, REG_APPLY, REG_CONFIG,  # noqa: E402
                              REG_ENABLE, SLICES, Configuration, Rockjumper, ShareCalculator,
                              frame_words, hash_beat, hash_beats)

SERIAL_STRIDE    = 4096
SUBSET_LIMIT     = 3
RING_HOLD_FRAMES = (28, 10)
FULL_TILE_FRAMES = 10
FULL_TILE_EPOCHS = 4
RACE_POINTS      = (116, 47)
RACE_FRAMES      = (5, 7)
REPLACE_POINTS   = 81
REPLACE_FRAMES   = 6


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

@dataclass
class Epoch:
    configs: list
    frames: int
    subsets: bool = True
    beats: bool = False


@dataclass
class Run:
    seed: int
    configs: list
    epochs: list = field(default_factory=list)


def config(mode, length, frames, angles):
    return Configuration(mode=mode, length=length, frames=frames, angles=tuple(angles))


def runs():
    table = {}

    table["workload"] = Run(1, [
        config(ACCUMULATE, 128, 1, [0] * 8),
        config(ACCUMULATE, 128, 1, [1] * 8),
    ], [Epoch([0, 1], 64, subsets=True)])

    table["angles"] = Run(2, [
        config(ACCUMULATE, 128, 3, [0, 1, 2, 3, 3, 2, 1, 0]),
        config(CONCATENATE, 128, 1, [1, 3, 0, 2, 2, 0, 3, 1]),
    ], [Epoch([0], 9), Epoch([1], 6)])

    table["short"] = Run(3, [
        config(ACCUMULATE, 128, 1, [0, 2, 0, 2, 2, 0, 2, 0]),
        config(ACCUMULATE, 16, 2, [2, 0, 0, 2, 2, 2, 0, 0]),
        config(ACCUMULATE, 64, 1, [0, 2, 2, 0, 1, 0, 2, 2]),
        config(CONCATENATE, 64, 1, [2, 2, 0, 0, 0, 2, 0, 2]),
        config(ACCUMULATE, 64, 2, [0, 0, 3, 0, 2, 0, 0, 2]),
        config(ACCUMULATE, 2, 50, [2, 0, 2, 2, 0, 0, 0, 2]),
    ], [Epoch([0], 2), Epoch([1], 12), Epoch([2], 6), Epoch([3], 8), Epoch([4], 6), Epoch([5], 200)])

    table["short_l1"] = Run(12, [
        config(ACCUMULATE, 1, 1, [2, 0, 0, 2, 0, 2, 2, 0]),
        config(CONCATENATE, 1, 1, [0, 2, 2, 0, 0, 0, 2, 2]),
        config(ACCUMULATE, 1, 2, [0, 0, 2, 2, 2, 0, 2, 0]),
        config(ACCUMULATE, 1, 8, [2, 2, 0, 0, 0, 2, 0, 2]),
    ], [Epoch([0], 256), Epoch([1], 64), Epoch([2], 64), Epoch([3], 128)])

    table["stall"] = Run(4, [
        config(CONCATENATE, 128, 1, [0, 1, 2, 3, 0, 1, 2, 3]),
        config(ACCUMULATE, 128, 2, [3, 2, 1, 0, 3, 2, 1, 0]),
        config(ACCUMULATE, 32, 1, [0, 2, 2, 0, 2, 0, 0, 2]),
        config(ACCUMULATE, 16, 1, [2, 0, 0, 2, 0, 2, 2, 0]),
    ], [Epoch([0], 20, subsets=True), Epoch([1], 20, subsets=True),
        Epoch([2], 24, subsets=True), Epoch([3], 24, subsets=True)])

    table["spread"] = Run(5, [
        config(ACCUMULATE, 128, 1, [1] * 8),
    ], [Epoch([0], 6), Epoch([0], 10)])

    table["rx_reset"] = Run(6, [
        config(ACCUMULATE, 128, 1, [0, 1, 2, 3, 1, 0, 3, 2]),
        config(ACCUMULATE, 4, 1, [0, 2, 0, 2, 2, 0, 2, 0]),
    ], [Epoch([0], 4, subsets=True, beats=True), Epoch([0], 3, subsets=True, beats=True),
        Epoch([0], 3, subsets=True, beats=True), Epoch([1], 10)]
       + [Epoch([1], 24, subsets=True, beats=True) for _ in range(16)]
       + [Epoch([1], 4)])

    table["core_reset"] = Run(7, [
        config(ACCUMULATE, 128, 1, [2, 2, 1, 1, 0, 0, 3, 3]),
        config(ACCUMULATE, 32, 2, [0, 2, 2, 0, 2, 0, 0, 2]),
    ], [Epoch([0], 4, subsets=True, beats=True), Epoch([0], 2), Epoch([1], 4)])

    table["apb_reset"] = Run(8, [
        config(ACCUMULATE, 128, 1, [1, 1, 3, 3, 0, 0, 2, 2]),
    ], [Epoch([0], 5), Epoch([0], 2)])

    table["apb_first_cycle"] = Run(13, [
        config(ACCUMULATE, 16, 1, [0, 2, 2, 0, 2, 0, 0, 2]),
    ], [Epoch([0], 64, subsets=False)])

    table["resets_together"] = Run(9, [
        config(ACCUMULATE, 32, 1, [0, 2, 2, 0, 2, 0, 0, 2]),
        config(CONCATENATE, 32, 1, [2, 0, 0, 2, 0, 2, 2, 0]),
    ], [Epoch([0], 24, subsets=True, beats=True), Epoch([1], 24, subsets=True, beats=True),
        Epoch([0], 24, subsets=True, beats=True), Epoch([1], 4)])

    table["disable"] = Run(10, [
        config(ACCUMULATE, 128, 1, [0, 1, 2, 3, 3, 2, 1, 0]),
        config(ACCUMULATE, 1, 1, [2, 0, 0, 2, 2, 2, 0, 0]),
    ], [Epoch([0], 4, beats=True), Epoch([0], 5, beats=True), Epoch([0], 3)]
       + [Epoch([1], 72) for _ in range(6)] + [Epoch([1], 40), Epoch([1], 16)])

    table["apply"] = Run(11, [
        config(ACCUMULATE, 128, 2, [0, 0, 1, 1, 2, 2, 3, 3]),
        config(CONCATENATE, 64, 1, [2, 0, 0, 2, 2, 2, 0, 0]),
        config(ACCUMULATE, 64, 3, [0, 2, 2, 0, 0, 0, 2, 2]),
        config(ACCUMULATE, 64, 3, [2, 2, 2, 2, 0, 0, 0, 0]),
        config(ACCUMULATE, 64, 1, [2, 2, 0, 0, 2, 0, 2, 0]),
        config(ACCUMULATE, 64, 1, [0, 0, 2, 2, 0, 2, 0, 2]),
        config(ACCUMULATE, 64, 1, [2, 0, 2, 0, 2, 2, 0, 0]),
        config(ACCUMULATE, 64, 1, [0, 2, 0, 2, 0, 0, 2, 2]),
        config(ACCUMULATE, 64, 1, [2, 2, 2, 2, 2, 2, 2, 2]),
    ], [Epoch([0, 1, 2, 3, 4, 5, 6, 7, 8], 64)])

    # The sweep's B and C share L, since the links send window 2 before its outcome is known.
    table["apply_replace"] = Run(14, [
        config(ACCUMULATE, 128, 1, [0, 1, 2, 3, 0, 1, 2, 3]),
        config(ACCUMULATE, 64, 1, [2, 0, 0, 2, 2, 2, 0, 0]),
        config(ACCUMULATE, 32, 1, [0, 2, 2, 0, 0, 0, 2, 2]),
        config(ACCUMULATE, 64, 1, [2, 2, 0, 0, 0, 2, 2, 0]),
        config(ACCUMULATE, 16, 1, [0, 2, 0, 2, 2, 0, 0, 2]),
        config(ACCUMULATE, 16, 1, [2, 0, 2, 0, 0, 0, 2, 2]),
    ], [Epoch([0, 1, 2], 6, subsets=False)]
       + [Epoch([3, 4, 5], REPLACE_FRAMES, subsets=False) for _ in range(REPLACE_POINTS)])

    table["ring_hold"] = Run(15, [
        config(ACCUMULATE, 32, 4, [0, 2, 2, 0, 2, 0, 0, 2]),
        config(ACCUMULATE, 32, 1, [2, 0, 0, 2, 0, 2, 2, 0]),
    ], [Epoch([0], RING_HOLD_FRAMES[0], subsets=False), Epoch([1], RING_HOLD_FRAMES[1], subsets=False)])

    table["enable_restart"] = Run(16, [
        config(ACCUMULATE, 64, 1, [0, 2, 2, 0, 2, 0, 0, 2]),
    ], [Epoch([0], 5, subsets=False, beats=True), Epoch([0], 2, subsets=False)])

    table["full_tile"] = Run(17, [
        config(ACCUMULATE, 32, 1, [0, 2, 2, 0, 2, 0, 0, 2]),
        config(ACCUMULATE, 128, 1, [2, 0, 0, 2, 0, 2, 2, 0]),
    ], [Epoch([0, 1], FULL_TILE_FRAMES, subsets=True) for _ in range(FULL_TILE_EPOCHS)])

    table["apb_read_reset"] = Run(18, [
        config(ACCUMULATE, 32, 1, [0, 2, 2, 0, 2, 0, 0, 2]),
    ], [Epoch([0], 2)])

    table["apply_race"] = Run(19, [
        config(ACCUMULATE, 32, 1, [0, 2, 2, 0, 0, 0, 2, 2]),
        config(ACCUMULATE, 32, 1, [2, 0, 0, 2, 2, 2, 0, 0]),
        config(ACCUMULATE, 32, 1, [0, 0, 2, 2, 0, 2, 2, 0]),
        config(ACCUMULATE, 32, 1, [2, 2, 0, 2, 2, 0, 0, 0]),
        config(ACCUMULATE, 32, 2, [0, 0, 2, 0, 0, 2, 2, 2]),
        config(ACCUMULATE, 32, 1, [2, 0, 0, 0, 2, 2, 0, 2]),
    ], [Epoch([0, 1, 2], RACE_FRAMES[0], subsets=False) for _ in range(RACE_POINTS[0])]
       + [Epoch([3, 4, 5], RACE_FRAMES[1], subsets=False) for _ in range(RACE_POINTS[1])])

    return table


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def record(kind, high=0, low=0):
    return f"{(kind << 120) | (high << 64) | low:032x}"


def share_key(epoch, config_id, first, slice_index):
    assert epoch < 256 and config_id < 256 and first < 65536 and slice_index < 256
    return (epoch << 48) | (config_id << 40) | (first << 24) | (slice_index << 16)


def cross_check(name, run, shares):
    """Runs the first windows of the first epoch through the register-level model."""
    cfg = run.configs[run.epochs[0].configs[0]]
    model = Rockjumper()
    model.write(REG_CONFIG, cfg.config_word())
    model.write(REG_ANGLE, cfg.angle_word())
    model.write(REG_APPLY, 1)
    model.write(REG_ENABLE, 0xF)
    frames = min(run.epochs[0].frames, 2 * cfg.frames_per_window())
    for k in range(frames):
        length = model.frame_length()
        model.link_frame([frame_words(run.seed, link, k, length) for link in range(SLICES)])
    for image in model.images:
        first = image.window * cfg.frames_per_window()
        for slice_index, hashes in enumerate(image.share_hashes()):
            key = share_key(0, run.epochs[0].configs[0], first, slice_index)
            if shares.get(key) != hashes:
                raise SystemExit(f"{name}: model and share table differ at window {image.window} slice {slice_index}")


def build(name, run):
    lines = [f"// {name}: generated by model/make_cases.py, do not edit"]
    beat_lines = []
    lines.append(record(5, 0, (len(run.epochs) << 32) | run.seed))
    for config_id, cfg in enumerate(run.configs):
        lines.append(record(4, config_id << 48, (cfg.config_word() << 32) | cfg.angle_word()))

    calculator = ShareCalculator(run.seed)
    share_lines = []
    full = {}
    for epoch_index, epoch in enumerate(run.epochs):
        for config_id in epoch.configs:
            cfg = run.configs[config_id]
            size = cfg.frames_per_window()
            for first in range(0, epoch.frames - size + 1):
                serials = [SERIAL_STRIDE * epoch_index + first + n for n in range(size)]
                patterns = [(1,) * size]
                if epoch.subsets and size <= SUBSET_LIMIT:
                    patterns += [p for p in itertools.product((0, 1), repeat=size) if not all(p)]
                for slice_index in range(SLICES):
                    key = share_key(epoch_index, config_id, first, slice_index)
                    for pattern in patterns:
                        low, high = calculator.share(cfg, slice_index, serials, pattern)
                        mask = sum(bit << n for n, bit in enumerate(pattern)) & 0xFF
                        kind = 0 if all(pattern) else 1
                        if kind == 0:
                            full[key] = (hash_beats(low), hash_beats(high))
                        share_lines.append(record(1, key | (kind << 8) | mask,
                                                  (hash_beats(low) << 32) | hash_beats(high)))
                        if epoch.beats and kind == 0:
                            beat_lines.append((key | len(low), [(hash_beat(a) << 32) | hash_beat(b)
                                                               for a, b in zip(low, high)]))

    cross_check(name, run, full)
    lines += share_lines
    index = len(lines) - 1 + len(beat_lines)
    for key, beats in beat_lines:
        lines.append(record(2, key, index << 32))
        index += len(beats)
    for _, beats in beat_lines:
        lines += [record(3, 0, value) for value in beats]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    table = runs()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or table:
        lines = build(name, table[name])
        with open(os.path.join(args.out, f"{name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{name}: {len(lines) - 1} records")


if __name__ == "__main__":
    main()
