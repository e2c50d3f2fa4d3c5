#!/usr/bin/env python3
# Reference model checks

import argparse
import math
import os
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dre_model as dm  # noqa: E402
import fp  # noqa: E402

ONE_BF16 = 0x3F80
E1 = [ONE_BF16] + [0] * 127
ONES = [ONE_BF16] * 128
ZEROS = [0] * 128

# invsqrt(1.0) after three Newton steps from 0x3F7759DF, one ulp below 1
RHO_ONE = 0x3F7FFFFF


class Checker:
    def __init__(self, fault):
        self.fault = fault
        self.passed = 0
        self.failed = 0

    def expect(self, name, got, want):
        if got == want:
            self.passed += 1
            print(f"PASS {name}")
        elif isinstance(got, list) and isinstance(want, list) and len(got) == len(want):
            self.failed += 1
            index = next(n for n in range(len(got)) if got[n] != want[n])
            print(f"FAIL {name}: item {index} is {show(got[index])}, expected {show(want[index])}")
        else:
            self.failed += 1
            print(f"FAIL {name}: got {show(got)}, expected {show(want)}")

    def require(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return f"0x{value:08x}"
    if isinstance(value, (list, tuple)) and len(value) > 6:
        return f"[{show(value[0])}, ... {len(value)} items]"
    return repr(value)


def bits(value):
    return fp.from_float(value)


def elements(record):
    """FP32 elements of an output or state record, in index order."""
    values = []
    for beat in record.beats:
        values.extend(dm.split32(beat))
    return values


def filled_state(value):
    return [[value] * 128 for _ in range(128)]


def run(beats, rounding="A"):
    model = dm.Slice(rounding)
    results = model.run(beats)
    return model, results


def exact(x):
    """Exact value of finite FP32 bits as a Fraction."""
    sign = -1 if x >> 31 else 1
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if biased == 0:
        return sign * Fraction(fraction, 1 << 149)
    return sign * Fraction(fraction | 0x800000, 1) * Fraction(2) ** (biased - 150)


def ulp(x):
    biased = (x >> 23) & 0xFF
    return Fraction(2) ** (max(biased, 1) - 150)


def within_ulps_of_invsqrt(result, s, ulps):
    """True when result is within ulps of 1/sqrt(s), compared exactly on squares."""
    low = exact(result) - ulps * ulp(result)
    high = exact(result) + ulps * ulp(result)
    value = exact(s)
    return (low <= 0 or low * low * value <= 1) and high * high * value >= 1


def host_reference(operation, x, y):
    """FP32 result by host double arithmetic, which rounds once for a single FP32 op.

    A binary64 result of an FP32 add or multiply rounds to the same FP32 value
    as the exact result, so it stands as an independent reference. Results
    below 2^-126 are rounded to 24 bits here before the flush.
    """
    if fp.is_nan(x) or fp.is_nan(y):
        return fp.CANONICAL_NAN
    a = fp.to_float(fp.flush_input(x))
    b = fp.to_float(fp.flush_input(y))
    value = a + b if operation == "add" else a * b
    if math.isnan(value):
        return fp.CANONICAL_NAN
    if value != 0 and abs(value) < 2.0 ** -126:
        mantissa, exponent = math.frexp(abs(value))
        rounded = math.ldexp(round(mantissa * 2 ** 24), exponent - 24)
        sign = fp.SIGN if value < 0 else 0
        return sign | (0x00800000 if rounded >= 2.0 ** -126 else 0)
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return fp.NEG_INF if value < 0 else fp.POS_INF


def check_fp_specials(check):
    print("-- FP32 special values")
    nan_payload = 0x7F800123
    check.expect("NaN payload gives canonical NaN", fp.add(nan_payload, fp.ONE), fp.CANONICAL_NAN)
    check.expect("negative NaN gives canonical NaN", fp.mul(0xFFC00001, fp.ONE), fp.CANONICAL_NAN)
    check.expect("Inf - Inf", fp.sub(fp.POS_INF, fp.POS_INF), fp.CANONICAL_NAN)
    check.expect("0 * Inf", fp.mul(0x80000000, fp.POS_INF), fp.CANONICAL_NAN)

    # A subnormal input is a zero, so this is 0 * Inf as well
    check.expect("subnormal * Inf", fp.mul(0x00000001, fp.POS_INF), fp.CANONICAL_NAN)
    check.expect("Inf + finite", fp.add(fp.NEG_INF, 0x7F7FFFFF), fp.NEG_INF)
    check.expect("-Inf * -2", fp.mul(fp.NEG_INF, 0xC0000000), fp.POS_INF)

    # Check zero signs
    check.expect("(+0) + (-0)", fp.add(0x00000000, 0x80000000), 0x00000000)
    check.expect("(-0) + (-0)", fp.add(0x80000000, 0x80000000), 0x80000000)
    check.expect("x + (-x)", fp.add(0x40490FDB, 0xC0490FDB), 0x00000000)
    check.expect("(-x) + x", fp.add(0xC0490FDB, 0x40490FDB), 0x00000000)
    check.expect("-0 * 3", fp.mul(0x80000000, 0x40400000), 0x80000000)
    check.expect("-0 * -3", fp.mul(0x80000000, 0xC0400000), 0x00000000)

    # Read subnormal inputs as signed zeros
    check.expect("-subnormal + -0", fp.add(0x807FFFFF, 0x80000000), 0x80000000)
    check.expect("subnormal + 1", fp.add(0x007FFFFF, fp.ONE), fp.ONE)
    check.expect("-subnormal * 2^127", fp.mul(0x80400000, 0x7F000000), 0x80000000)

    print("-- FP32 rounding, flush and overflow")

    # 1 + 2^-24 is a tie and rounds to the even 1.0
    check.expect("tie to even, down", fp.add(0x3F800000, 0x33800000), 0x3F800000)

    # (1 + 2^-23) + 2^-24 is a tie and rounds up to the even 1 + 2^-22
    check.expect("tie to even, up", fp.add(0x3F800001, 0x33800000), 0x3F800002)

    # (1 + 2^-23) * 1.5 = 1.5 + 2^-23 + 2^-24, a tie between odd 0x3FC00001 and even 0x3FC00002
    check.expect("product tie", fp.mul(0x3F800001, 0x3FC00000), 0x3FC00002)

    # 2^-126 (1 + 2^-23) (1 - 2^-23) = 2^-126 (1 - 2^-46) rounds up to 2^-126 before the flush
    check.expect("rounds up to 2^-126, kept", fp.mul(0x00800001, 0x3F7FFFFE), 0x00800000)

    # 2^-126 (1 - 2^-24) is exact on 24 bits and below 2^-126, so it flushes to zero
    check.expect("below 2^-126 flushes", fp.mul(0x00800000, 0x3F7FFFFF), 0x00000000)
    check.expect("negative flush keeps sign", fp.mul(0x80800000, 0x3F7FFFFF), 0x80000000)

    # 2^-125 - 1.5 * 2^-126 = 2^-127 flushes to a zero with the sign of the difference
    check.expect("difference flushes", fp.sub(0x01000000, 0x00C00000), 0x00000000)
    check.expect("difference flushes, negative", fp.sub(0x00C00000, 0x01000000), 0x80000000)

    # (2^128 - 2^104) + 2^103 is a tie between the largest finite and 2^128, which is even
    check.expect("tie to overflow", fp.add(0x7F7FFFFF, 0x73000000), fp.POS_INF)

    # (2^128 - 2^104) + 2^102 is below the tie
    check.expect("largest finite kept", fp.add(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)
    check.expect("2^64 * 2^65 overflows", fp.mul(0x5F800000, 0x60000000), fp.POS_INF)
    check.expect("negative overflow", fp.mul(0xDF800000, 0x60000000), fp.NEG_INF)

    # 2^-63 squared is exactly 2^-126, the smallest kept magnitude
    check.expect("2^-63 squared kept", fp.mul(0x20000000, 0x20000000), 0x00800000)

    # 2^-64 squared is 2^-128 and flushes
    check.expect("2^-64 squared flushes", fp.mul(0x1F800000, 0x1F800000), 0x00000000)

    print("-- BF16")
    check.expect("widen", fp.widen(0xBF80), 0xBF800000)
    check.expect("trunc", fp.trunc(0x3F7FFFFF), 0x3F7F)
    check.expect("round, tie to even down", fp.round_bf16(0x3F808000), 0x3F80)
    check.expect("round, tie to even up", fp.round_bf16(0x3F818000), 0x3F82)
    check.expect("round, above the tie", fp.round_bf16(0x3F808001), 0x3F81)
    check.expect("round, below the tie", fp.round_bf16(0x3F807FFF), 0x3F80)
    check.expect("round, carry into the exponent", fp.round_bf16(0x3F7FFFFF), 0x3F80)
    check.expect("round, largest finite to Inf", fp.round_bf16(0x7F7F8000), 0x7F80)
    check.expect("round, canonical NaN unchanged", fp.round_bf16(fp.CANONICAL_NAN), 0x7FC0)
    check.expect("round, Inf unchanged", fp.round_bf16(fp.NEG_INF), 0xFF80)


def check_invsqrt(check):
    print("-- inverse square root")
    check.expect("invsqrt(+0)", fp.invsqrt(0x00000000), 0)
    check.expect("invsqrt(-0)", fp.invsqrt(0x80000000), 0)
    check.expect("invsqrt(+Inf)", fp.invsqrt(fp.POS_INF), 0)
    check.expect("invsqrt(NaN)", fp.invsqrt(0x7FC00001), fp.CANONICAL_NAN)
    check.expect("invsqrt(1.0)", fp.invsqrt(fp.ONE), RHO_ONE)

    # 1/sqrt(4) = 0.5 exactly, and the iteration lands one ulp below it
    check.expect("invsqrt(4.0)", fp.invsqrt(0x40800000), 0x3EFFFFFF)
    for value in (1.0, 4.0, 2.0, 3.0, 10.0, 128.0, 0.01, 1.0e-30, 2.0 ** -126, 1.0e30, 3.0e38):
        s = bits(value)
        result = fp.invsqrt(s)
        check.require(f"invsqrt({value:g}) within 2 ulp", within_ulps_of_invsqrt(result, s, 2),
                      f"0x{result:08x}")


def check_against_host(check):
    print("-- FP32 against host arithmetic")
    for operation in ("add", "mul", "bf16mul"):
        mismatches = []
        for line in fp.vectors(operation, 20000, 11):
            x, y, result = (int(word, 16) for word in line.split())
            want = host_reference("add" if operation == "add" else "mul", x, y)
            if want != result:
                mismatches.append(line)
        check.require(f"{operation} matches on 20000 vectors", not mismatches,
                      f"{len(mismatches)} differ, first {mismatches[:1]}")


def check_rank_one(check):
    print("-- rank-one answer, S = 0, k = q = e1, v = 1, beta = 1")
    beats = dm.token_beats(0, E1, E1, ONES, fp.ONE) * 2 + dm.unload_beats(0)
    model, results = run(beats)
    first, second, unload = results

    # Kss = Qss = KQ = 1, so rho_k = rho_q = 1 - 2^-24 and gamma = rho_q
    record = dm.Record(0, dm.KEY)
    for beat in beats[:49]:
        record.take(beat)
    check.expect("scalars of e1", list(record.scalars()), [fp.ONE, RHO_ONE, RHO_ONE, RHO_ONE])

    # Token 1 has a = b = 0, d = 1, e32 = 1 - 2^-24, e = trunc(e32) = 255/256 (0x3F7F)
    # and o = gamma * e = 255/256 - 2^-24
    output = elements(first)
    if check.fault:
        output[5] ^= 1
        print("fault injected: bit 0 of output row 5 of token 1 flipped, the next check must fail")
    check.expect("token 1 output on every row", output, [0x3F7EFFFF] * 128)

    # Token 2 has S[r][0] = 255/256, a = b = 255/256, rho_k * a = 255/256 - 2^-24,
    # d = 2^-8 + 2^-24, e32 = 2^-8 + 2^-24 - 2^-31 and e = 2^-8, so
    # o = (255/256 - 2^-24) + (2^-8 - 2^-32) = 1 - 2^-24 after rounding
    check.expect("token 2 output on every row", elements(second), [0x3F7FFFFF] * 128)

    # The unload adds e = 2^-8 to column 0, giving 255/256 + 2^-8 = 1.0
    state = elements(unload)
    want = [0] * (128 * 128)
    for row in range(128):
        want[128 * row] = fp.ONE
    check.expect("unload after token 2", state, want)
    check.expect("unload indexes 4096 words", len(unload.beats), 4096)
    check.expect("TOKENS after two tokens", model.registers()["TOKENS"], [2, 0, 0, 0])
    check.expect("pending clear and 3 passes", model.part_status(1), 3 << 4)

    print("-- rank-one answer with revision B rounding")
    model, results = run(beats, rounding="B")

    # Token 1 rounds e to 1.0, so o = gamma = 1 - 2^-24
    check.expect("revision B token 1", elements(results[0]), [0x3F7FFFFF] * 128)

    # Token 2 has S[r][0] = 1, d = 2^-24 and e32 = 2^-24 - 2^-48, which rounds to 2^-24,
    # so o = (1 - 2^-24) + (2^-24 - 2^-48) = 1 - 2^-48, which rounds to 1.0
    check.expect("revision B token 2", elements(results[1]), [fp.ONE] * 128)

    # The unload gives 1.0 + 2^-24, a tie that stays 1.0
    check.expect("revision B unload column 0", elements(results[2])[0], fp.ONE)


def check_pending_unload(check):
    print("-- unload applies the pending correction")
    beats = dm.token_beats(2, E1, E1, ONES, fp.ONE) + dm.unload_beats(2)
    model, results = run(beats)

    # The token's e = 255/256 on every row goes into column 0 only, and the rest stays +0
    state = elements(results[1])
    want = [0] * (128 * 128)
    for row in range(128):
        want[128 * row] = 0x3F7F0000
    check.expect("unload adds e * k_prev", state, want)
    check.expect("unload result on head 2", (results[1].head, results[1].kind), (2, 1))

    # A second unload has nothing pending and repeats the state
    results = model.run(dm.unload_beats(2))
    check.expect("second unload unchanged", elements(results[0]), want)
    check.expect("pending clear after unload", model.part_status(4) & 2, 0)


def check_zero_vectors(check):
    print("-- zero key, zero query, flushed key")
    two = filled_state(0x40000000)
    load = dm.load_beats(0, dm.state_words(two))

    # A zero key gives Kss = 0, rho_k = 0 and e = 0, so the unload returns the loaded state.
    # With gamma = 0 the output is rho_q * b = (1 - 2^-24) * 2 on every row.
    model, results = run(load + dm.token_beats(0, ZEROS, E1, ONES, fp.ONE) + dm.unload_beats(0))
    check.expect("zero key output", elements(results[0]), [0x3FFFFFFF] * 128)
    check.expect("zero key leaves the state", elements(results[1]), [0x40000000] * 16384)

    # A zero query gives rho_q = gamma = 0, so every output is a zero
    model, results = run(load + dm.token_beats(0, E1, ZEROS, ONES, fp.ONE))
    check.expect("zero query output", [x & 0x7FFFFFFF for x in elements(results[0])], [0] * 128)

    # Keys of 2^-64 square to 2^-128, which flushes, so Kss = 0 and rho_k = 0
    tiny = [0x1F80] * 128
    record = dm.Record(0, dm.KEY)
    for beat in dm.token_beats(0, tiny, E1, ONES, fp.ONE):
        record.take(beat)
    check.expect("flushed key gives rho_k = 0", record.scalars()[1], 0)
    model, results = run(load + dm.token_beats(0, tiny, E1, ONES, fp.ONE) + dm.unload_beats(0))
    check.expect("flushed key leaves the state", elements(results[1]), [0x40000000] * 16384)

    # One key element of 2^-63 squares to 2^-126 exactly, so rho_k = invsqrt(2^-126), about 2^63
    edge = [0x2000] + [0] * 127
    record = dm.Record(0, dm.KEY)
    for beat in dm.token_beats(0, edge, E1, ONES, fp.ONE):
        record.take(beat)
    rho_k = record.scalars()[1]
    check.require("key of 2^-63 keeps its norm", within_ulps_of_invsqrt(rho_k, 0x00800000, 2),
                  f"rho_k 0x{rho_k:08x}")


def check_load_unload(check):
    print("-- load and unload round trip")
    words = []
    specials = [0x00000001, 0x807FFFFF, 0x80000000, 0x7FC00000, 0x7F800123, 0xFF800000,
                0x7F7FFFFF, 0x3F800000, 0xC1200000]
    for n in range(dm.WORDS):
        words.append([specials[(4 * n + i) % len(specials)] ^ (n << 8 if i == 3 else 0)
                      for i in range(4)])
    model, results = run(dm.load_beats(3, words) + dm.unload_beats(3))
    check.expect("unload returns loaded bits", [dm.split32(beat) for beat in results[0].beats], words)
    check.expect("load gives no record", len(results), 1)
    check.expect("well-formed load not counted", model.registers()["MALFORMED"], 0)


def check_records(check):
    print("-- record framing and repairs")
    key = [0x3F80 + (n % 7) for n in range(128)]

    # A 17th key beat is dropped, so the record equals the complete one and counts once
    good = dm.token_beats(1, key, key, ONES, 0x3F000000)
    extra = list(good)
    extra.insert(32, dm.Beat(dm.KEY, 1, False, False, 0x3F80))
    model, results = run(good)
    reference = elements(results[0])
    model, results = run(extra)
    check.expect("17th key beat dropped", elements(results[0]), reference)
    check.expect("17th key beat counted", model.registers()["MALFORMED"], 1)

    # A state beat and a second gate beat make one malformed record. The gate moves forward
    # and the closing beat becomes a second gate of 1.0, which must be dropped.
    extra = list(good[:-1])
    extra.insert(40, dm.Beat(dm.STATE, 1, False, False, 0x12345678))
    extra.insert(10, dm.Beat(dm.GATE, 1, False, False, 0x3F000000))
    extra.append(dm.Beat(dm.GATE, 1, False, True, fp.ONE))
    model, results = run(extra)
    check.expect("state and second gate dropped", elements(results[0]), reference)
    check.expect("counted once", model.registers()["MALFORMED"], 1)

    # A reserved kind inside a token record is dropped like any other foreign beat
    extra = list(good)
    extra.insert(5, dm.Beat(7, 1, False, False, 0x3F80))
    model, results = run(extra)
    check.expect("reserved beat inside a token dropped",
                 (elements(results[0]), model.registers()["MALFORMED"]), (reference, 1))

    # A tok_head that changes inside a record is ignored
    moved = [dm.Beat(beat.kind, 1 if n == 0 else 3, beat.first, beat.last, beat.data)
             for n, beat in enumerate(good)]
    model, results = run(moved)
    check.expect("head from the first beat", (results[0].head, elements(results[0])), (1, reference))
    check.expect("later head not counted", model.registers()["MALFORMED"], 0)

    # Beats outside any record are discarded without a count
    stray = [dm.Beat(dm.KEY, 0, False, False, 0x3F80), dm.Beat(dm.UNLOAD, 0, False, True, 0)]
    model, results = run(stray + good + stray)
    check.expect("stray beats discarded", (len(results), model.registers()["MALFORMED"]), (1, 0))

    # A reserved first kind discards the record and counts it
    reserved = dm.frame(0, [(6, 0), (dm.UNLOAD, 0), (dm.KEY, 0x3F80)])
    model, results = run(reserved + dm.frame(1, [(7, 0)]) + dm.unload_beats(0))
    check.expect("reserved records discarded", [r.kind for r in results], [1])
    check.expect("reserved records counted", model.registers()["MALFORMED"], 2)

    # A tok_first in the middle closes the open record. Its gate is missing, so beta = 0,
    # e = 0, and the unload returns S = 0 with every element +0.
    cut = good[:20]
    model, results = run(cut + dm.unload_beats(1))
    check.expect("cut record runs a pass", [r.kind for r in results], [0, 1])
    check.expect("missing gate gives no correction", elements(results[1]), [0] * 16384)
    check.expect("cut record counted", model.registers()["MALFORMED"], 1)
    check.expect("cut record counts as a token", model.registers()["TOKENS"], [0, 1, 0, 0])

    # Query beats 0 to 7 alone equal a query whose elements from 64 on are zero
    sequence = [(beat.kind, beat.data) for beat in good if beat.kind != dm.QUERY]
    for n in range(8):
        sequence.insert(2 * n + 1, (dm.QUERY, dm.join16(key[8 * n:8 * n + 8])))
    short = dm.frame(1, sequence)
    half_query = key[:64] + [0] * 64
    model, results = run(short)
    check.expect("short query counted", model.registers()["MALFORMED"], 1)
    model, results_full = run(dm.token_beats(1, key, half_query, ONES, 0x3F000000))
    check.expect("short query filled with zeros", elements(results[0]), elements(results_full[0]))

    # Sixteen keys sent before the queries pair every query beat with key beat 15, which
    # is zero for k = e1, so KQ = 0, gamma = 0 and the first output from S = 0 is +0
    pairs_late = dm.frame(0, [(dm.KEY, dm.join16(E1[8 * n:8 * n + 8])) for n in range(16)] +
                          [(dm.QUERY, dm.join16(E1[8 * n:8 * n + 8])) for n in range(16)] +
                          [(dm.VALUE, dm.join16(ONES[:8]))] * 16 + [(dm.GATE, fp.ONE)])
    record = dm.Record(0, dm.KEY)
    for beat in pairs_late:
        record.take(beat)
    check.expect("query paired with the last key", record.scalars()[3], 0)
    model, results = run(pairs_late)
    check.expect("keys before queries give o = 0", elements(results[0]), [0] * 128)

    # An unload with extra beats runs the unload and counts once
    model, results = run(dm.frame(2, [(dm.UNLOAD, 0), (dm.UNLOAD, 0), (dm.KEY, 0)]))
    check.expect("unload with extra beats", ([r.kind for r in results], model.registers()["MALFORMED"]),
                 ([1], 1))

    # A short load fills the rest of the state with zeros
    words = [[fp.ONE] * 4] * 100
    model, results = run(dm.load_beats(0, words) + dm.unload_beats(0))
    state = [dm.split32(beat) for beat in results[0].beats]
    check.expect("short load filled", state, words + [[0] * 4] * (dm.WORDS - 100))
    check.expect("short load counted", model.registers()["MALFORMED"], 1)


def check_reset(check):
    print("-- core reset")
    model, results = run(dm.token_beats(0, E1, E1, ONES, fp.ONE) + dm.frame(0, [(6, 0)]))
    model.reset()
    check.expect("reset clears the counters", model.registers(),
                 {"MALFORMED": 0, "TOKENS": [0, 0, 0, 0]})
    results = model.run(dm.token_beats(0, E1, E1, ONES, fp.ONE))
    check.expect("token after reset starts from S = 0", elements(results[0]), [0x3F7EFFFF] * 128)


def check_exception_flag(check):
    print("-- revision B exception flag")
    state = [[0, 0, 0, 0] for _ in range(dm.WORDS)]
    state[32 * 70 + 5][2] = fp.POS_INF
    state[32 * 3][1] = 0x7F7FFFFF
    model, results = run(dm.load_beats(1, state), rounding="B")

    # A load writes no word back, so nothing is flagged yet
    check.expect("load sets no flag", [model.part_status(part) & 8 for part in range(8)], [0] * 8)

    # The unload writes row 70 back into partition 3, and row 3 into partition 2
    model.run(dm.unload_beats(1))
    flags = [model.part_status(part) & 8 for part in range(8)]
    check.expect("unload flags partition 3 alone", flags, [0, 0, 0, 8, 0, 0, 0, 0])
    check.expect("PART_STATUS of partition 3", model.part_status(3), 0x18)

    # A load of zeros and a token keep the flag until a core reset
    model.run(dm.load_beats(1, [[0, 0, 0, 0]] * dm.WORDS) + dm.token_beats(1, E1, E1, ONES, fp.ONE))
    check.expect("flag held after a clean pass", model.part_status(3), 0x2A)
    model.reset()
    check.expect("core reset clears the flag", model.part_status(3), 0)

    # Revision A never reports the flag
    model, results = run(dm.load_beats(1, state) + dm.unload_beats(1))
    check.expect("revision A reads bit 3 as 0", model.part_status(3), 0x10)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against worked cases.")
    parser.add_argument("--fault", action="store_true",
                        help="perturb one model result to show that a check fails")
    parser.add_argument("--revision", choices=("A", "B"), default="A",
                        help="B adds the worked cases of the revision B exception flag")
    arguments = parser.parse_args()
    check = Checker(arguments.fault)

    check_fp_specials(check)
    check_invsqrt(check)
    check_against_host(check)
    check_rank_one(check)
    check_pending_unload(check)
    check_zero_vectors(check)
    check_load_unload(check)
    check_records(check)
    check_reset(check)
    if arguments.revision == "B":
        check_exception_flag(check)

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
