# ----------------------------------------------------------------------
# ime_model.py
# Bit-exact reference model of the motion search engine
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

GAIN_MIN, GAIN_MAX = 16, 255
OFFSET_MIN, OFFSET_MAX = -256, 255
DX_RANGE = np.arange(-32, 32)
DY_RANGE = np.arange(-16, 16)


def clamp(value, low, high):
    return min(max(value, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def golomb_bits(v):
    v = np.asarray(v, dtype=np.int64)
    k = np.where(v > 0, 2 * v - 1, -2 * v)
    return 2 * np.floor(np.log2(k + 1)).astype(np.int64) + 1


def on_edge(vector):
    dx, dy = vector
    return int(dx in (-32, 31) or dy in (-16, 15))


def block_stats(block):
    dc = int(block.astype(np.int64).sum())
    mean = (dc + 128) >> 8
    mad = int(np.abs(block.astype(np.int64) - mean).sum())
    return dc, mad


def compensate(block, gain, offset):
    inverse = (16384 + (gain >> 1)) // gain
    q = ((block.astype(np.int64) - offset) * inverse + 128) >> 8
    return np.clip(q, 0, 255)


def search_rank(columns):
    """Position of every (dy, dx) candidate in search order: g, then dy, then c."""
    dx = DX_RANGE[None, :] + 32
    dy = DY_RANGE[:, None] + 16
    group = dx // columns
    column = dx % columns
    return group * 32 * columns + dy * columns + column


# ----------------------------------------------------------------------
# Row description
# ----------------------------------------------------------------------

@dataclass
class Row:
    length: int
    frame_start: bool
    references: np.ndarray          # (2, 48, 16 * (length + 4)), stripes -2 to length + 1
    current: np.ndarray             # (16, 16 * length)
    lambdas: list                   # shadowed lambda of every macroblock
    seeds: tuple = (64, 0, 64, 0)   # register values GAIN_SEED0, OFFSET_SEED0, GAIN_SEED1, OFFSET_SEED1
    cut_after: int = None           # last macroblock when an AXI reset ends the row
    core_reset_before: bool = False


@dataclass
class Result:
    row: int
    index: int
    sequence: int
    plain_cost: list
    plain_vector: list
    comp_cost: list
    comp_vector: list
    compensated: list
    gain: list
    offset: list
    matched_dc: list
    events: list = field(default_factory=list)

    def beats(self):
        words = []
        for ref in range(2):
            head = (self.sequence << 63) | (self.index << 53)
            dx, dy = self.plain_vector[ref]
            plain = head | ((2 * ref) << 61) | (self.compensated[ref] << 52)
            plain |= (self.plain_cost[ref] << 32) | ((dx & 0x3F) << 26) | ((dy & 0x1F) << 21)
            plain |= (on_edge(self.plain_vector[ref]) << 20) | (on_edge(self.comp_vector[ref]) << 19)
            dx, dy = self.comp_vector[ref]
            comp = head | ((2 * ref + 1) << 61) | ((self.offset[ref] & 0x1FF) << 44)
            comp |= (self.gain[ref] << 36) | (self.comp_cost[ref] << 16)
            comp |= ((dx & 0x3F) << 10) | ((dy & 0x1F) << 5)
            words += [plain, comp]
        return words


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------

class Engine:
    def __init__(self, columns=16, clamp_before_offset=True):
        assert columns in (8, 16)
        self.columns = columns
        self.rank = search_rank(columns).ravel()
        self.order = np.argsort(self.rank, kind="stable")
        self.clamp_before_offset = clamp_before_offset
        self.ref_stats = [None] * 256
        self.match_stats = [None] * 256
        self.core_reset()

    def core_reset(self):
        self.gain = [64, 64]
        self.offset = [0, 0]
        self.completed = 0

    def best(self, cost):
        """Lowest cost, the earlier candidate in search order on a tie."""
        flat = cost.ravel()[self.order]
        position = self.order[int(np.argmin(flat))]
        dy_index, dx_index = divmod(int(position), 64)
        return int(cost.ravel()[position]), dx_index - 32, dy_index - 16

    def run_row(self, row, row_number=0):
        length = row.length
        if row.core_reset_before:
            self.core_reset()

        # Frame seeds
        if row.frame_start:
            gain0, offset0, gain1, offset1 = row.seeds
            self.gain = [clamp(gain0 & 0xFF, GAIN_MIN, GAIN_MAX), clamp(gain1 & 0xFF, GAIN_MIN, GAIN_MAX)]
            self.offset = [clamp(signed(offset0, 9), OFFSET_MIN, OFFSET_MAX),
                           clamp(signed(offset1, 9), OFFSET_MIN, OFFSET_MAX)]

        # Reference statistics of the grid macroblocks
        stats = []
        for s in range(length):
            word = []
            for ref in range(2):
                word += block_stats(row.references[ref, 16:32, 16 * (s + 2):16 * (s + 3)])
            stats.append(word)
            self.ref_stats[s] = word

        last = length - 1 if row.cut_after is None else row.cut_after
        predictor = [(0, 0), (0, 0)]
        results = []
        for n in range(last + 1):
            current = row.current[:, 16 * n:16 * (n + 1)].astype(np.int64)
            dc_cur, mad_cur = block_stats(current)
            lam = row.lambdas[n]
            result = Result(row_number, n, self.completed & 1, [0, 0], [None, None], [0, 0], [None, None],
                            [0, 0], [0, 0], [0, 0], [0, 0])

            for ref in range(2):
                gain, offset = self.gain[ref], self.offset[ref]
                comp = compensate(current, gain, offset)
                window = row.references[ref, :, 16 * n:16 * n + 80].astype(np.int64)
                blocks = sliding_window_view(window, (16, 16))[0:32, 0:64]
                sad_plain = np.abs(blocks - current).sum(axis=(2, 3))
                sad_comp = np.abs(blocks - comp).sum(axis=(2, 3))
                block_sum = blocks.sum(axis=(2, 3))

                px, py = predictor[ref]
                mv_cost = lam * (golomb_bits(DX_RANGE[None, :] - px) + golomb_bits(DY_RANGE[:, None] - py))
                cost_plain = sad_plain + mv_cost
                cost_comp = ((sad_comp * gain) >> 6) + mv_cost
                assert cost_plain.max() < 1 << 20 and cost_comp.max() < 1 << 20

                plain_cost, plain_dx, plain_dy = self.best(cost_plain)
                comp_cost, comp_dx, comp_dy = self.best(cost_comp)
                matched = int(block_sum[comp_dy + 16, comp_dx + 32])

                # Estimator
                k = (comp_dx + 8) >> 4
                m = clamp(n + k, 0, length - 1)
                mad_ref = stats[m][2 * ref + 1]
                if mad_ref == 0:
                    gain_block = gain
                    result.events.append("mad_ref_zero")
                else:
                    raw = (mad_cur * 64 + (mad_ref >> 1)) // mad_ref
                    gain_block = clamp(raw, GAIN_MIN, GAIN_MAX)
                    if raw > GAIN_MAX:
                        result.events.append("gain_block_high")
                    if raw < GAIN_MIN:
                        result.events.append("gain_block_low")
                    if not self.clamp_before_offset:
                        gain_block = raw
                offset_block = (dc_cur * 64 - gain_block * matched + 8192) >> 14
                if not self.clamp_before_offset:
                    gain_block = clamp(gain_block, GAIN_MIN, GAIN_MAX)
                self.gain[ref] = clamp((gain + gain_block + 1) >> 1, GAIN_MIN, GAIN_MAX)
                new_offset = (offset + offset_block + 1) >> 1
                if not OFFSET_MIN <= new_offset <= OFFSET_MAX:
                    result.events.append("offset_clamp")
                self.offset[ref] = clamp(new_offset, OFFSET_MIN, OFFSET_MAX)
                if k != 0:
                    result.events.append("neighbour_mad")

                chosen_comp = comp_cost < plain_cost
                predictor[ref] = (comp_dx, comp_dy) if chosen_comp else (plain_dx, plain_dy)
                result.plain_cost[ref] = plain_cost
                result.plain_vector[ref] = (plain_dx, plain_dy)
                result.comp_cost[ref] = comp_cost
                result.comp_vector[ref] = (comp_dx, comp_dy)
                result.compensated[ref] = int(chosen_comp)
                result.gain[ref] = gain
                result.offset[ref] = offset
                result.matched_dc[ref] = matched

            self.match_stats[n] = [dc_cur, mad_cur, result.matched_dc[0], result.matched_dc[1]]
            self.completed += 1
            results.append(result)
        return results


def pack_stats(word):
    return sum((value & 0xFFFF) << (16 * i) for i, value in enumerate(word))
