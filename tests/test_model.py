import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import ppc_model as model  # noqa: E402

IDENTITY = model.IDENTITY


# HAND-COMPUTED SLOT
# Record: raw_prev 1600, 100, 700, 20; calls C/100 (newest) and G/1; valid.
# Identity matrix, lag[1] = 64, lag[2] = 32, lead = 102, raw_now 200, 1000, 80, 40.
#   lag_corr[1] = (64*100 + 32) >> 6 = 100, lag_corr[2] = (32*1 + 32) >> 6 = 1
#   lead_corr   = (102*s_now + 512) >> 10 = 20, 100, 8, 4
#   x = 1580, -100, 691, 16, so b0 = A, x2 = 691
#   q = floor(16*889/691) = 20, a0 = 1580 >> 4 = 98
#   sample on channel C: x_lag = 800, x_lead = 1000 >> 3 = 125, y = -100 >>> 3 = -13
def hand_record():
    calls = [(1, 100), (2, 1)] + [(0, 0)] * 3
    return model.pack_record([1600, 100, 700, 20], calls, 0, 1, 5)


HAND_COEFFICIENTS = (IDENTITY, (64, 32, 0, 0, 0), 102)


def hand_slot(blank=False):
    return model.process_slot(hand_record(), 0x1234, [200, 1000, 80, 40], blank, HAND_COEFFICIENTS, 5)


def slot_x():
    return tuple(hand_slot().x)


def slot_call():
    return hand_slot().call


def slot_sample():
    return hand_slot().sample


def slot_record():
    return model.unpack_record(hand_slot().record, 5)


# Blank slot: lead off and raw zero, x = 1600, 0, 699, 20, q = floor(16*901/699) = 20, a0 = 100
def blank_call():
    return hand_slot(blank=True).call


def blank_record():
    return model.unpack_record(hand_slot(blank=True).record, 5)


def blank_sample():
    return hand_slot(blank=True).sample is None


def new_cluster():
    result = model.process_slot(0, 7, [1, 2, 3, 4], False, HAND_COEFFICIENTS, 5)
    return (result.call, result.sample, result.record)


# Saturated sample: all coefficients 511, raw_now 4095, five calls C/255, row 1023.
#   s_now = (511*4*4095 + 128) >> 8 = 32697, x_lead = sat12(4087) = 2047
#   lag_corr[1] = (5*1023*255 + 32) >> 6 = 20380, y = sat12(-20380 >>> 3) = -2048
#   x = 0, -20380, 0, 0, so b0 = A with x1 = 0 and q = 0
def saturated_slot():
    record = model.pack_record([0, 0, 0, 0], [(1, 255)] * 5, 0, 1, 5)
    result = model.process_slot(record, 0, [4095] * 4, False, ((511,) * 16, (1023,) * 5, 0), 5)
    return (tuple(result.x), result.sample, result.call)


# All coefficients -512 on raw_prev 4095: s_prev = -32760, x[1] = sat16(-32760 - 20380)
def negative_saturation():
    record = model.pack_record([4095] * 4, [(1, 255)] * 5, 0, 1, 5)
    result = model.process_slot(record, 0, [0] * 4, False, ((-512,) * 16, (1023,) * 5, 0), 5)
    return tuple(result.x)


# DATAPATH PIECES
def crosstalk_round():
    return model.crosstalk((300, -50, 0, 0) * 4, [1000, 200, 0, 0])[0]


def crosstalk_half():
    return model.crosstalk((128, 0, 0, 0) * 4, [3, 0, 0, 0])[0]


# Lead of 0.5 on s_now = 1, 3: lead_corr = (512 + 512) >> 10 = 1, (1536 + 512) >> 10 = 2
def lead_half():
    record = model.pack_record([10, 10, 10, 10], [(0, 0)] * 5, 0, 1, 5)
    result = model.process_slot(record, 0, [1, 3, 0, 0], False, (IDENTITY, (0,) * 5, 512), 5)
    return (tuple(result.x), result.call & 0xFFFF)


def crosstalk_floor():
    return model.crosstalk((-3, 0, 0, 0) * 4, [43, 0, 0, 0])[0]


def call_tie():
    return model.base_call([100, 300, 300, 50], 0)


def call_ratio():
    return model.base_call([800, 200, -5, 0], 0)


def call_second_dark():
    return model.base_call([800, -10, -5, 0], 0)


def call_all_dark():
    return model.base_call([-4, -5, -6, -7], 0)


def call_missing():
    return model.base_call([3000, 99, 0, 0], 1)


def call_caps():
    return model.base_call([5000, 100, 0, 0], 0)


def record_pack():
    return model.pack_record([1, 2, 3, 4], [(3, 255)] + [(0, 0)] * 4, 1, 1, 5)


def reserved_cleared():
    word = model.pack_record([1, 2, 3, 4], [(2, 9)] * 5, 0, 0, 5) | 1 << 100 | 1 << 125
    result = model.process_slot(word, 0, [0, 0, 0, 0], False, (IDENTITY, (0,) * 5, 0), 5)
    return result.record >> 98


# INDEX RULE
def signed_difference():
    return (model.to_signed(0x8A00 - 0x0A00, 16), model.to_signed(0x7FFF - 0, 16), model.to_signed(0x0003 - 0xFFFF, 16))


def gap_and_drop():
    block = model.PpcModel(5)
    block.start_segment(2048, [0] * 2048)
    block.cluster(0 << 48)
    block.cluster(4 << 48)
    block.cluster(2 << 48)
    block.cluster(5 << 48)
    block.cluster(0x8006 << 48)
    return (block.csr_read(model.REG_STATUS), block.csr_read(model.REG_DROP_COUNT),
            block.csr_read(model.REG_SKIP_COUNT), block.expected)


# ESTIMATOR
def accumulator(sums, overflow=False):
    result = model.Accumulators()
    result.sums = list(sums)
    result.overflow = [overflow] + [False] * 4
    return result


def solve_accepted():
    sums = accumulator([1 << 20, 0, 1 << 20, 1 << 18, 1 << 17])
    return model.solve(sums, [100, 50, 0, 0, 0], 1, 1023, 5)


def solve_rate_max():
    sums = accumulator([1 << 20, 0, 1 << 20, 1 << 18, 1 << 17])
    return model.solve(sums, [100, 50, 0, 0, 0], 1, 102, 5)[0]


def solve_threshold():
    sums = accumulator([(1 << 20) - 1, 0, 1 << 20, 1 << 18, 1 << 17])
    return model.solve(sums, [0] * 5, 1, 1023, 5)[0]


def solve_zero():
    return model.solve(accumulator([0] * 5), [0] * 5, 0, 1023, 5)[0]


def solve_overflow_first():
    return model.solve(accumulator([0] * 5, overflow=True), [0] * 5, 1, 1023, 5)[0]


def solve_numerator_equal():
    sums = accumulator([1 << 20, 0, 1 << 20, 1 << 20, 0])
    return model.solve(sums, [0] * 5, 1, 1023, 5)[0]


def solve_negative():
    sums = accumulator([1 << 20, 0, 1 << 20, -1, 1 << 17])
    return model.solve(sums, [0] * 5, 1, 1023, 5)[0]


def row_cap():
    return model.advance_row([1023] * 5, 1023, 5)[0]


def full_scale_cycle():
    sums = model.Accumulators()
    for _ in range(1 << 16):
        sums.add((2040, -2048, -2048))
    return (sums.sums[2], any(sums.overflow))


def forced_overflow():
    sums = model.Accumulators()
    sums.sums[2] = (1 << 39) - 1
    sums.add((0, 1, 0))
    return (sums.sums[2], sums.overflow[2])


# COEFFICIENTS AND CHEMISTRY CYCLES
def commit_at_cycle_start():
    block = model.PpcModel(5)
    block.start_segment(2048, [0] * 2048)
    block.csr_write(model.REG_LEAD, 40)
    block.csr_write(model.REG_COMMAND, model.COMMAND_APPLY)
    block.cluster(0)
    first = block.working[2]
    block.csr_write(model.REG_LEAD, 50)
    block.csr_write(model.REG_COMMAND, model.COMMAND_APPLY)
    block.csr_write(model.REG_XTALK, 0x3FF)
    cancelled = block.csr_read(model.REG_STATUS)
    for index in range(1, 2049):
        block.cluster(index << 48)
    return (first, block.working[2], block.working[0][0], cancelled, block.csr_read(model.REG_XTALK))


def close_pass():
    block = model.PpcModel(5)
    block.start_segment(2048, [0] * 2048)
    block.csr_write(model.REG_CYCLE_BATCHES, 0)
    for index in range(1024):
        block.cluster(index << 48 | 100)
    block.csr_write(model.REG_COMMAND, model.COMMAND_CLOSE)
    return (len(block.segment.calls), len(block.segment.drains), block.expected,
            block.csr_read(model.REG_CYCLE_COUNT), block.csr_read(model.REG_STATUS) >> 8)


def registers_width_four():
    block = model.PpcModel(4)
    block.csr_write(model.REG_ROW + 4, 5)
    block.csr_write(model.REG_ROW + 3, 7)
    return (block.csr_read(model.REG_ID), block.csr_read(model.REG_ROW + 4), block.csr_read(model.REG_ROW + 3),
            block.csr_read(0x0B))


CHECKS = [
    ("slot x", slot_x, (1580, -100, 691, 16)),
    ("slot call word", slot_call, 0x1234 << 16 | 0 << 14 | 20 << 8 | 98),
    ("slot sample", slot_sample, (800, 125, -13)),
    ("slot record", slot_record, ([200, 1000, 80, 40], [(0, 98), (1, 100), (2, 1), (0, 0), (0, 0)], 0, 1)),
    ("blank call word", blank_call, 0x1234 << 16 | 0 << 14 | 20 << 8 | 100),
    ("blank record", blank_record, ([0, 0, 0, 0], [(0, 100), (1, 100), (2, 1), (0, 0), (0, 0)], 1, 1)),
    ("blank takes no sample", blank_sample, True),
    ("saturated sample", saturated_slot, ((0, -20380, 0, 0), (2040, 2047, -2048), 0)),
    ("x saturates", negative_saturation, (-32760, -32768, -32760, -32760)),
    ("new cluster", new_cluster, (None, None, 1 << 127 | 0x004003002001)),
    ("crosstalk rounding", crosstalk_round, 1133),
    ("crosstalk floors", crosstalk_floor, -1),
    ("crosstalk half rounds up", crosstalk_half, 2),
    ("lead half rounds up", lead_half, ((9, 8, 10, 10), 2 << 14 | 0 << 8 | 0)),
    ("tie to lowest channel", call_tie, (1, 0, 18)),
    ("quality ratio", call_ratio, (0, 48, 50)),
    ("second channel dark", call_second_dark, (0, 63, 50)),
    ("all channels dark", call_all_dark, (0, 0, 0)),
    ("missing gives quality 0", call_missing, (0, 0, 187)),
    ("quality and intensity caps", call_caps, (0, 63, 255)),
    ("record packing", record_pack, 0xC000000000000000_03FF004003002001),
    ("reserved bits cleared", reserved_cleared, 1 << 29),
    ("signed index difference", signed_difference, (-32768, 32767, 4)),
    ("gap and drop", gap_and_drop, (0x3, 2, 3, 6)),
    ("solve accepted", solve_accepted, (0, 256, 128, [331, 63, 13, 0, 0])),
    ("rate above RATE_MAX", solve_rate_max, model.STATUS_EST_RANGE),
    ("det below threshold", solve_threshold, model.STATUS_EST_SINGULAR),
    ("all sums zero", solve_zero, model.STATUS_EST_SINGULAR),
    ("overflow checked first", solve_overflow_first, model.STATUS_EST_OVERFLOW),
    ("negative numerator", solve_negative, model.STATUS_EST_RANGE),
    ("numerator equal to det", solve_numerator_equal, model.STATUS_EST_RANGE),
    ("row capped at 1023", row_cap, 1023),
    ("64 full-scale batches", full_scale_cycle, (1 << 38, False)),
    ("forced overflow wraps", forced_overflow, (-(1 << 39), True)),
    ("commit and cancel", commit_at_cycle_start, (40, 40, 256, 0x20, 0x3FF)),
    ("closing pass", close_pass, (1024, 3072, 3072, 2, 0x18)),
    ("registers at W = 4", registers_width_four, (0x50500004, 0, 7, 0)),
]


def wrong(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value + 1
    if value is None:
        return 0
    items = list(value)
    items[-1] = wrong(items[-1])
    return type(value)(items)


def test_hand_values():
    failures = [name for name, compute, expected in CHECKS if compute() != expected]
    assert not failures, failures


def test_wrong_values_fail():
    passing = [name for name, compute, expected in CHECKS if compute() == wrong(expected)]
    assert not passing, passing


def main():
    failed = 0
    for name, compute, expected in CHECKS:
        got = compute()
        if got != expected:
            failed += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))
        if got == wrong(expected):
            failed += 1
            print("FAIL %s: a wrong value was not caught" % name)
    print("%d checks, %d failures" % (len(CHECKS), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
