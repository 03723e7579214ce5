#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py
# Generates the testbench cases from the reference model
# ----------------------------------------------------------------------

import argparse
import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ime_model import Engine, Row, compensate, pack_stats  # noqa: E402

HEADER = "// made by model/make_cases.py, do not edit"
NONE = 0xFFFF
MARGIN = 48


# ----------------------------------------------------------------------
# Picture content
# ----------------------------------------------------------------------

def blur(image, radius):
    kernel = np.ones(2 * radius + 1) / (2 * radius + 1)
    padded = np.pad(image, radius, mode="reflect")
    rows = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="valid"), 1, padded)
    return np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="valid"), 0, rows)


def scene(rng, height, width, low=20, high=230, detail=1.0):
    """Gradient, two scales of texture and a few hard-edged shapes."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    image = 60 + 0.35 * x + 0.25 * y
    image += detail * 40 * blur(rng.normal(size=(height, width)), 4)
    image += detail * 25 * blur(rng.normal(size=(height, width)), 1)
    image += detail * 6 * rng.normal(size=(height, width))
    for _ in range(width * height // 1500):
        top, left = rng.integers(0, height - 8), rng.integers(0, width - 8)
        image[top:top + rng.integers(4, 20), left:left + rng.integers(4, 20)] += rng.uniform(-40, 40)
    image = low + (image - image.min()) * (high - low) / (image.max() - image.min())
    return image


class Picture:
    """A frame of a few macroblock rows, with the fetch unit's padded border."""

    def __init__(self, rows, length):
        self.rows, self.length = rows, length
        self.height, self.width = 16 * rows + 32, 16 * length + 64
        self.shape = (self.height, self.width)

    def view(self, source, shift_x=0, shift_y=0):
        """Frame whose pixel (x, y) is source pixel (x + shift_x, y + shift_y)."""
        top, left = MARGIN + shift_y, MARGIN + shift_x
        return source[top:top + self.height, left:left + self.width].copy()

    def source_shape(self):
        return (self.height + 2 * MARGIN, self.width + 2 * MARGIN)


def to_pixels(frame):
    return np.clip(np.rint(frame), 0, 255).astype(np.int64)


def paste(frame, patch, x, y):
    """Object at picture position (x, y); frame origin is (-32, -16)."""
    height, width = patch.shape
    frame[y + 16:y + 16 + height, x + 32:x + 32 + width] = patch


def row_of(picture, references, current, y):
    refs = np.stack([frame[16 * y:16 * y + 48, :] for frame in references])
    cur = current[16 * y + 16:16 * y + 32, 32:32 + 16 * picture.length]
    return refs, cur


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, note):
        self.name, self.note = name, note
        self.rows = []
        self.true_gain = (0, 0)
        self.gain_tolerance = 0
        self.expect_events = []
        self.ref_entries = 0
        self.match_entries = 0

    def add_row(self, picture, references, current, y, frame_start, lambda_value=4, seeds=None,
                late_lambda=None, cut_after=None, core_reset_before=False, program=True):
        refs, cur = row_of(picture, references, current, y)
        length = picture.length
        lambdas = [lambda_value] * length
        late_value, late_index = (NONE, NONE) if late_lambda is None else late_lambda
        if late_lambda is not None:
            for n in range(late_index + 1, length):
                lambdas[n] = late_value
        row = Row(length, frame_start, refs, cur, lambdas, seeds or (64, 0, 64, 0), cut_after,
                  core_reset_before)
        row.program = program
        row.late = (late_value, late_index)
        self.rows.append(row)


def pixels_of(frames):
    return [to_pixels(frame) for frame in frames]


def moving_scene(rng, picture, pan0, pan1, fade1=(1.0, 0.0), noise=1.5, detail=1.0):
    source = scene(rng, *picture.source_shape(), detail=detail)
    cur = picture.view(source)
    ref0 = picture.view(source, -pan0[0], -pan0[1])
    ref1 = picture.view(source, -pan1[0], -pan1[1]) * fade1[0] + fade1[1]

    # A textured object moving against the pan
    patch = scene(rng, 20, 24, 0, 255, detail=1.5)
    x, y = 16 * picture.length // 2, 4
    paste(cur, patch, x, y)
    paste(ref0, patch, x - 7, y + 3)
    paste(ref1, patch * fade1[0] + fade1[1], x - 13, y + 5)
    cur += noise * rng.normal(size=cur.shape)
    return pixels_of([ref0, ref1]), to_pixels(cur)


def case_workload(rng):
    case = Case("workload", "sustained row of six macroblocks, then a row of three for the latency")
    picture = Picture(2, 6)
    refs, cur = moving_scene(rng, picture, (5, -3), (11, -6), fade1=(0.9, 12))
    case.add_row(picture, refs, cur, 0, True, lambda_value=4, seeds=(64, 0, 58, 12))
    small = Picture(2, 3)
    refs = [frame[:, :small.width] for frame in refs]
    case.add_row(small, refs, cur[:, :small.width], 1, False, program=False)
    return case


def case_two_rows(rng):
    case = Case("two_rows", "two rows of a frame, the second command buffered")
    picture = Picture(2, 4)
    refs, cur = moving_scene(rng, picture, (-6, 2), (9, 4), fade1=(1.1, -6))

    # Different texture strength per row, so stale statistics show
    for frame in refs + [cur]:
        frame[48:, :] = np.clip(128 + (frame[48:, :] - 128) * 0.4, 0, 255)
    case.add_row(picture, refs, cur, 0, True, lambda_value=3, seeds=(70, 0x1FD, 64, 4))
    case.add_row(picture, refs, cur, 1, False, lambda_value=3, program=False)
    return case


def case_fade(rng):
    case = Case("fade", "fade to black, zero gain seeds and flat current blocks")
    picture = Picture(1, 4)
    source = scene(rng, *picture.source_shape())
    ref0 = picture.view(source, 3, 1)
    ref1 = picture.view(source, -4, 2) * 0.8
    ref0[16:32, 32 + 32:32 + 48] = 9
    cur = np.full(picture.shape, 2.0)
    cur[16:32, 32 + 16:32 + 32] = 0
    cur[16:32, 32 + 48:32 + 64] = 5
    case.add_row(picture, pixels_of([ref0, ref1]), to_pixels(cur), 0, True, lambda_value=4,
                 seeds=(0, 0, 0, 0x1F0))
    case.expect_events = ["gain_block_low"]
    return case


def case_pan_fade(rng):
    case = Case("pan_fade", "16-pixel pan with a fade, flat grid blocks beside textured matches")
    picture = Picture(1, 6)
    shape = picture.source_shape()
    source = scene(rng, *shape, low=40, high=170, detail=2.5)

    # Flat sky over some grid columns of the current picture
    for block in (1, 4):
        left = MARGIN + 32 + 16 * block
        source[:, left:left + 16] = 90 + 12 * blur(rng.normal(size=(shape[0], 16)), 2)
    cur = picture.view(source) + 0.3 * rng.normal(size=picture.shape)
    gain0, offset0, gain1, offset1 = 0.75, 10.0, 0.85, 0.0
    ref0 = (picture.view(source, -16, 0) - offset0) / gain0
    ref1 = (picture.view(source, -16, -3) - offset1) / gain1
    case.add_row(picture, pixels_of([ref0, ref1]), to_pixels(cur), 0, True, lambda_value=2,
                 seeds=(54, 6, 50, 0x1FD))
    case.true_gain = (round(64 * gain0), round(64 * gain1))
    case.gain_tolerance = 6
    case.expect_events = ["neighbour_mad"]
    return case


def case_gain_clamp(rng):
    case = Case("gain_clamp", "flat dark grid block drives the block gain to its clamp")
    picture = Picture(1, 5)
    shape = picture.source_shape()
    source = scene(rng, *shape)
    left = MARGIN + 32 + 16
    source[:, left:left + 48] = 10 + 0.7 * rng.normal(size=(shape[0], 48))
    ref0 = picture.view(source)
    ref1 = picture.view(source, 1, 0)
    cur = picture.view(source) + 0.5 * rng.normal(size=picture.shape)
    block = 32 + 32
    checker = (np.indices((16, 16)).sum(axis=0) % 2) * 6 - 3
    cur[16:32, block:block + 16] += checker + rng.normal(size=(16, 16)) * 2
    case.add_row(picture, pixels_of([ref0, ref1]), to_pixels(cur), 0, True, lambda_value=4)
    case.expect_events = ["gain_block_high"]
    case.check_clamp_rule = True
    return case


def case_lambda(rng):
    case = Case("lambda", "lambda written during the search of macroblock 1")
    picture = Picture(1, 4)
    refs, cur = moving_scene(rng, picture, (9, -5), (-13, 7), noise=6.0, detail=0.5)
    case.add_row(picture, refs, cur, 0, True, lambda_value=2, late_lambda=(60, 1))
    return case


def case_axi_reset(rng):
    case = Case("axi_reset", "AXI reset during macroblock 2, then a new frame-start row")
    picture = Picture(2, 5)
    refs, cur = moving_scene(rng, picture, (3, 4), (-8, -2), fade1=(0.85, 5))
    case.add_row(picture, refs, cur, 0, True, lambda_value=24, seeds=(80, 5, 60, 0x1FC), cut_after=2)
    small = Picture(2, 3)
    refs = [frame[:, :small.width] for frame in refs]
    case.add_row(small, refs, cur[:, :small.width], 1, True, program=False)
    return case


def case_core_reset(rng):
    case = Case("core_reset", "core reset during a row, then a continued row from the reset state")
    picture = Picture(2, 5)
    refs, cur = moving_scene(rng, picture, (-2, -1), (6, 3), fade1=(1.2, -10))
    case.add_row(picture, refs, cur, 0, True, lambda_value=6, seeds=(96, 20, 40, 0x1F6))
    small = Picture(2, 3)
    refs = [frame[:, :small.width] for frame in refs]
    case.add_row(small, refs, cur[:, :small.width], 1, False, lambda_value=6, program=False,
                 core_reset_before=True)

    # The reset lands in macroblock 1 of the first row, whose entry 3 is written by then
    case.ref_entries, case.match_entries = 4, 3
    return case


def case_registers(rng):
    case = Case("registers", "short rows behind the register and statistics checks")
    picture = Picture(1, 2)
    refs, cur = moving_scene(rng, picture, (1, 1), (-3, 2))
    case.add_row(picture, refs, cur, 0, True, lambda_value=5, seeds=(72, 3, 66, 0x1FE))
    single = Picture(1, 1)
    refs = [frame[:, :single.width] for frame in refs]
    case.add_row(single, refs, cur[:, :single.width], 0, False, lambda_value=5, program=False)
    return case


def case_long_row(rng):
    case = Case("long_row", "a 4K row of 240 macroblocks, then rows of one and two")
    picture = Picture(3, 240)
    refs, cur = moving_scene(rng, picture, (-3, 2), (7, -4), fade1=(0.95, 4))
    case.add_row(picture, refs, cur, 0, True, lambda_value=4, seeds=(64, 0, 60, 3))
    for y, length in ((1, 1), (2, 2)):
        short = Picture(3, length)
        case.add_row(short, [frame[:, :short.width] for frame in refs], cur[:, :short.width], y, False,
                     program=False)

    # Entries from 128 on share their low address bits with entries of the same row
    case.min_entries = 129
    return case


def case_vectors(rng):
    case = Case("vectors", "a different motion for every macroblock, winners in every column")
    picture = Picture(1, 8)
    shape = picture.source_shape()
    cur = picture.view(scene(rng, *shape, detail=1.6))
    ref0 = picture.view(scene(rng, *shape, detail=1.6))
    ref1 = picture.view(scene(rng, *shape, detail=1.6))

    # Rising dx keeps the pasted blocks apart, and dx + 32 takes every value mod 16
    motions = [
        [(-32, -16), (-15, 15), (-14, -9), (-13, 3), (4, 11), (5, -2), (6, 7), (23, -13)],
        [(-24, 0), (-7, -16), (-6, 14), (-5, -6), (12, 9), (13, -11), (14, 2), (31, 15)],
    ]
    for block in range(picture.length):
        patch = cur[16:32, 32 + 16 * block:48 + 16 * block]
        for frame, fade, vectors in ((ref0, (1.0, 0.0), motions[0]), (ref1, (1.05, 3.0), motions[1])):
            dx, dy = vectors[block]
            paste(frame, patch * fade[0] + fade[1], 16 * block + dx, dy)
    cur += 1.0 * rng.normal(size=cur.shape)
    case.add_row(picture, pixels_of([ref0, ref1]), to_pixels(cur), 0, True, lambda_value=1,
                 seeds=(64, 0, 61, 0x1FD))
    case.motions = motions
    return case


# ----------------------------------------------------------------------
# Range edge case
# ----------------------------------------------------------------------

# Best plain and compensated vectors of reference 0, one pair for each
# macroblock of a row. Reference 1 has the same two places with the kinds
# swapped.
EDGE_ROWS = [
    [((-32, 15), (-32, -16)), ((-32, -16), (-32, 15)), ((-31, -12), (-32, 9)), ((-32, 9), (-31, -12)),
     ((-28, 15), (-28, -1)), ((-28, -1), (-28, 15)), ((-28, 14), (-28, -15)), ((-28, -15), (-28, 14)),
     ((-1, -12), (-28, -16)), ((2, -16), (-1, 9)), ((31, -16), (0, 0)), ((0, 0), (30, 9)),
     ((30, -12), (31, 15)), ((31, 15), (31, -12)), ((31, 9), (31, -16))],
    [((-32, 7), (-2, -16)), ((10, 15), (31, -6)), ((31, -3), (-32, 10)), ((-28, -16), (28, 15))],
]

EDGE_SEEDS = (56, -30, 72, 30)


def inside(dx, dy):
    return -32 < dx < 31 and -16 < dy < 15


# (0, 0) and the vectors at -1 catch a decode of the edges from their low bits
EDGE_PLACES = {
    "west edge": lambda dx, dy: dx == -32 and -16 < dy < 15,
    "east edge": lambda dx, dy: dx == 31 and -16 < dy < 15,
    "north edge": lambda dx, dy: dy == -16 and -32 < dx < 31,
    "south edge": lambda dx, dy: dy == 15 and -32 < dx < 31,
    "corner (-32, -16)": lambda dx, dy: (dx, dy) == (-32, -16),
    "corner (31, -16)": lambda dx, dy: (dx, dy) == (31, -16),
    "corner (-32, 15)": lambda dx, dy: (dx, dy) == (-32, 15),
    "corner (31, 15)": lambda dx, dy: (dx, dy) == (31, 15),
    "dx -31": lambda dx, dy: dx == -31 and inside(dx, dy),
    "dx 30": lambda dx, dy: dx == 30 and inside(dx, dy),
    "dy -15": lambda dx, dy: dy == -15 and inside(dx, dy),
    "dy 14": lambda dx, dy: dy == 14 and inside(dx, dy),
    "dx -1": lambda dx, dy: dx == -1 and inside(dx, dy),
    "dy -1": lambda dx, dy: dy == -1 and inside(dx, dy),
    "(0, 0)": lambda dx, dy: (dx, dy) == (0, 0),
}


def edge_sides(vector):
    dx, dy = vector
    return {side for side, hit in (("west", dx == -32), ("east", dx == 31), ("north", dy == -16),
                                   ("south", dy == 15)) if hit}


def check_edge_plan(rows):
    """Every place for both kinds, kinds on different edges, no overlapping blocks."""
    pairs = [pair for row in rows for pair in row]
    for ref in range(2):
        for kind, index in (("plain", ref), ("compensated", 1 - ref)):
            for name, rule in EDGE_PLACES.items():
                if not any(rule(*pair[index]) for pair in pairs):
                    raise SystemExit(f"range_edges: no {kind} winner of reference {ref} at {name}")

    crossed = [pair for pair in pairs if edge_sides(pair[0]) and edge_sides(pair[1])
               and not edge_sides(pair[0]) & edge_sides(pair[1])]
    if len(crossed) < 4:
        raise SystemExit("range_edges: fewer than four macroblocks with the kinds on different edges")

    for row in rows:
        blocks = [(16 * n + dx, dy) for n, pair in enumerate(row) for dx, dy in pair]
        for first in range(len(blocks)):
            for second in range(first + 1, len(blocks)):
                (x0, y0), (x1, y1) = blocks[first], blocks[second]
                if abs(x0 - x1) < 16 and abs(y0 - y1) < 16:
                    raise SystemExit(f"range_edges: pasted blocks at {blocks[first]} and {blocks[second]} overlap")


def edge_row(rng, pairs, lambda_value):
    """A frame-start row whose winners lie where pairs puts them.

    Each current block is pasted twice into each reference, once as it is
    and once compensated with the gain and offset of its macroblock. The
    estimator derives those from the pictures, so the row is built again
    until they repeat.
    """
    picture = Picture(1, len(pairs))
    shape = picture.source_shape()
    current = to_pixels(picture.view(scene(rng, *shape, low=50, high=190, detail=1.6)))
    backgrounds = [picture.view(scene(rng, *shape, detail=1.6)) for _ in range(2)]
    noise = rng.normal(size=(len(pairs), 2, 2, 16, 16))
    running = [[EDGE_SEEDS[0:2], EDGE_SEEDS[2:4]] for _ in pairs]

    for _ in range(20):
        references = [frame.copy() for frame in backgrounds]
        for n, (plain, comp) in enumerate(pairs):
            block = current[16:32, 32 + 16 * n:48 + 16 * n]
            for ref, (here, there) in enumerate(((plain, comp), (comp, plain))):
                gain, offset = running[n][ref]
                paste(references[ref], block + noise[n, ref, 0], 16 * n + here[0], here[1])
                paste(references[ref], compensate(block, gain, offset) + noise[n, ref, 1],
                      16 * n + there[0], there[1])
        refs, cur = row_of(picture, pixels_of(references), current, 0)
        row = Row(picture.length, True, refs, cur, [lambda_value] * picture.length, EDGE_SEEDS)
        found = [[(result.gain[ref], result.offset[ref]) for ref in range(2)]
                 for result in Engine(16).run_row(row)]
        if found == running:
            return picture, pixels_of(references), current
        running = found
    raise SystemExit("range_edges: the running gain and offset do not settle")


def case_range_edges(rng):
    case = Case("range_edges", "best vectors of both kinds on, beside and inside the edges of the search range")
    check_edge_plan(EDGE_ROWS)
    case.winners = []
    for pairs in EDGE_ROWS:
        picture, refs, cur = edge_row(rng, pairs, lambda_value=2)
        case.add_row(picture, refs, cur, 0, True, lambda_value=2, seeds=EDGE_SEEDS, program=not case.rows)
        case.winners.append([[pair, pair[::-1]] for pair in pairs])
    return case


CASES = [case_workload, case_two_rows, case_fade, case_pan_fade, case_gain_clamp, case_lambda,
         case_axi_reset, case_core_reset, case_registers, case_long_row, case_vectors, case_range_edges]


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def stripe_beats(row):
    beats = []
    weights = [1 << (8 * i) for i in range(16)]
    for stripe in range(row.length + 4):
        for ref in range(2):
            for line in range(48):
                pixels = row.references[ref, line, 16 * stripe:16 * stripe + 16]
                beats.append(sum(int(p) * w for p, w in zip(pixels, weights)))
    return beats


def block_beats(row):
    beats = []
    weights = [1 << (8 * i) for i in range(16)]
    for block in range(row.length):
        for line in range(16):
            pixels = row.current[line, 16 * block:16 * block + 16]
            beats.append(sum(int(p) * w for p, w in zip(pixels, weights)))
    return beats


def write_hex(path, words, digits, comment=None):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        if comment:
            handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def simulate(case, columns, clamp_before_offset=True):
    engine = Engine(columns, clamp_before_offset)
    results = []
    for number, row in enumerate(case.rows):
        results.append(engine.run_row(row, number))
    return engine, results


def describe(results):
    lines = []
    for row_results in results:
        for result in row_results:
            text = f"row {result.row} mb {result.index} seq {result.sequence}"
            for ref in range(2):
                text += (f" | r{ref} plain {result.plain_cost[ref]} {result.plain_vector[ref]}"
                         f" comp {result.comp_cost[ref]} {result.comp_vector[ref]}"
                         f" kind {result.compensated[ref]} gain {result.gain[ref]} offset {result.offset[ref]}")
            if result.events:
                text += " | " + ",".join(sorted(set(result.events)))
            lines.append(text)
    return lines


def write_case(case, folder):
    folder.mkdir(parents=True)
    ref_beats, cur_beats = [], []
    table = []
    variants = {columns: simulate(case, columns) for columns in (16, 8)}
    result_base = 0
    for number, row in enumerate(case.rows):
        produced = len(variants[16][1][number])
        table.append([row.length, int(row.frame_start), 3 if row.program else 0, row.lambdas[0],
                      *[value & 0x1FF for value in row.seeds], *row.late,
                      NONE if row.cut_after is None else row.cut_after, int(row.core_reset_before),
                      len(ref_beats), len(cur_beats), result_base, 4 * produced])
        ref_beats += stripe_beats(row)
        cur_beats += block_beats(row)
        result_base += 4 * produced

    last = case.rows[-1]
    engine16 = variants[16][0]
    ref_entries = case.ref_entries or max(row.length for row in case.rows)
    match_entries = case.match_entries or max(row.length if row.cut_after is None else row.cut_after + 1
                                              for row in case.rows)
    header = [len(case.rows), engine16.completed, *case.true_gain, case.gain_tolerance, ref_entries,
              match_entries, 0]
    params = header + [value for entry in table for value in entry]
    write_hex(folder / "case.hex", params, 8, case.note)
    write_hex(folder / "ref.hex", ref_beats, 32)
    write_hex(folder / "cur.hex", cur_beats, 32)

    lines = [HEADER, case.note]
    for columns, (engine, results) in variants.items():
        beats = [word for row_results in results for result in row_results for word in result.beats()]
        write_hex(folder / f"expect_c{columns}.hex", beats, 16)
        with open(folder / f"stats_c{columns}.hex", "w") as handle:
            handle.write(HEADER + "\n@0\n")
            handle.writelines(f"{pack_stats(engine.ref_stats[e]):016x}\n" for e in range(ref_entries))
            handle.write("@100\n")
            handle.writelines(f"{pack_stats(engine.match_stats[e]):016x}\n" for e in range(match_entries))
        lines += [f"columns {columns}"] + describe(results)
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    return variants


def check_case(case, variants):
    """Each case must reach the rule it was made for."""
    for columns, (engine, results) in variants.items():
        events = {event for row_results in results for result in row_results for event in result.events}
        for wanted in case.expect_events:
            if wanted not in events:
                raise SystemExit(f"{case.name}: no {wanted} with {columns} columns")
        for result in results[-1][2:]:
            for ref in range(2):
                if case.true_gain[ref] and abs(result.gain[ref] - case.true_gain[ref]) > case.gain_tolerance:
                    raise SystemExit(f"{case.name}: gain {result.gain[ref]} of reference {ref} "
                                     f"at macroblock {result.index} is not near {case.true_gain[ref]}")
        motions = getattr(case, "motions", None)
        if motions:
            for kind in ("plain_vector", "comp_vector"):
                found = [[getattr(r, kind)[ref] for r in results[0]] for ref in range(2)]
                if found != [[tuple(v) for v in m] for m in motions]:
                    raise SystemExit(f"{case.name}: {kind} {found} are not the pasted motions")
        winners = getattr(case, "winners", None)
        if winners:
            for row, (row_results, row_winners) in enumerate(zip(results, winners)):
                for result, intended in zip(row_results, row_winners):
                    for ref in range(2):
                        found = (result.plain_vector[ref], result.comp_vector[ref])
                        if found != intended[ref]:
                            raise SystemExit(f"{case.name}: row {row} mb {result.index} reference {ref} "
                                             f"won plain {found[0]} comp {found[1]}, not plain "
                                             f"{intended[ref][0]} comp {intended[ref][1]} "
                                             f"with {columns} columns")
        entries = getattr(case, "min_entries", 0)
        if entries and max(row.length for row in case.rows) < entries:
            raise SystemExit(f"{case.name}: no row of {entries} macroblocks")
        if getattr(case, "check_clamp_rule", False):
            _, other = simulate(case, columns, clamp_before_offset=False)
            same = [a.beats() == b.beats() for rows_a, rows_b in zip(results, other)
                    for a, b in zip(rows_a, rows_b)]
            if all(same):
                raise SystemExit(f"{case.name}: the clamp-before-offset rule changes no result")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    out = Path(args.out)
    for make in CASES:
        rng = np.random.default_rng(sum(map(ord, make.__name__)))
        case = make(rng)
        folder = out / case.name
        if folder.exists():
            shutil.rmtree(folder)
        variants = write_case(case, folder)
        check_case(case, variants)
        print(f"{case.name:12s} rows {len(case.rows)} results {sum(len(r) for r in variants[16][1])}")


if __name__ == "__main__":
    main()
