#!/usr/bin/env python3
# Test vector generator

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dre_model as dm  # noqa: E402
import fp  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

ONE_BF16 = 0x3F80
E1 = [ONE_BF16] + [0] * 127
ONES = [ONE_BF16] * 128
ZEROS = [0] * 128


# Draw random data

def gauss_bf16(rng, scale=1.0):
    return fp.round_bf16(fp.from_float(rng.gauss(0.0, scale)))


def gauss_vector(rng, scale=1.0):
    return [gauss_bf16(rng, scale) for _ in range(128)]


def gate(rng):
    """A gate in (0, 1]."""
    return fp.from_float(1.0 - rng.random()) or fp.ONE


def random_token(rng, head, order="interleaved"):
    return dm.token_beats(head, gauss_vector(rng), gauss_vector(rng), gauss_vector(rng),
                          gate(rng), order)


def random_state(rng, scale):
    return [[fp.from_float(rng.gauss(0.0, scale)) for _ in range(4)] for _ in range(dm.WORDS)]


def round_robin(*queues):
    """Interleave lists of records, one record from each list in turn."""
    beats = []
    for position in range(max(len(queue) for queue in queues)):
        for queue in queues:
            if position < len(queue):
                beats.extend(queue[position])
    return beats


# Build the cases

def case_workload():
    rng = random.Random(1)
    beats = []
    for _ in range(20):
        for head in range(dm.HEADS):
            beats.extend(random_token(rng, head))
    return beats


def case_rank_one():
    rng = random.Random(2)
    first = dm.token_beats(0, E1, E1, ONES, fp.ONE)
    others = [random_token(rng, head) for head in (1, 2, 3)]
    return first + others[0] + first + others[1] + others[2]


def carry_and_infinite_rows(rng, head):
    """Load, one token and an unload whose correction meets three corner cases.

    Column 0 of most rows holds 0x3FFFFFFF and the key is e1, so the correction adds a
    term of about 0.75 ulp to that element alone. The sum rounds up with a carry out of
    the fraction and gives exactly 2.0. Rows 3 and 7 mod 8 have an infinite value and so
    an infinite correction, which meets the zero key elements and makes NaN in every
    other column of those rows. Rows 5 mod 8 start at zero, and their error
    beta * rho_k * v lies just below a BF16 step, so it depends on the lowest bits of
    beta * rho_k. The unload shows these three before a later pass hides them. Rows
    1 mod 8 hold 1.5 * 2^-126 and -2^-126, whose query products sum below the normal
    range and flush to +0.
    """
    almost_two = 0x3FFFFFFF
    beta = 0x374040C1
    step_value = 0x3FFD
    rows = {3: "inf", 7: "inf", 5: "step", 1: "tiny"}
    tiny = [0x00C00000, 0x80800000, 0, 0]
    state = []
    for n in range(dm.WORDS):
        row = n // 32
        if n % 32 != 0 or row % 8 == 5:
            state.append([0, 0, 0, 0])
        elif row % 8 == 1:
            state.append(list(tiny))
        else:
            state.append([almost_two, 0, 0, 0])
    value = [{3: 0x7F80, 7: 0xFF80, 5: step_value, 1: 0}.get(row % 8, 0x4000) for row in range(dm.ROWS)]
    query = gauss_vector(rng)
    query[0:2] = [ONE_BF16, ONE_BF16]
    records = [
        dm.load_beats(head, state),
        dm.token_beats(head, E1, query, value, beta),
        dm.unload_beats(head),
    ]

    # Check that the vectors still reach every case
    scale = fp.mul(beta, fp.invsqrt(fp.ONE))
    error = fp.trunc(fp.mul(scale, fp.widen(step_value)))
    if scale & 2 or fp.trunc(fp.mul(scale | 2, fp.widen(step_value))) == error:
        raise SystemExit("specials: the error of rows 5 mod 8 is not just below a BF16 step")
    unloaded = dm.Slice().run([beat for record in records for beat in record])[-1].beats
    for row in range(dm.ROWS):
        elements = dm.split32(unloaded[32 * row])
        kind = rows.get(row % 8)
        if kind == "inf":
            wanted = [0x7F800000 if row % 8 == 3 else 0xFF800000] + [fp.CANONICAL_NAN] * 3
        elif kind == "step":
            wanted = [fp.widen(error), 0, 0, 0]
        elif kind == "tiny":
            wanted = tiny
        else:
            wanted = [0x40000000, 0, 0, 0]
        if elements != wanted:
            raise SystemExit(f"specials: row {row} unloads as {elements}, not {wanted}")
    return records


def overflowing_key_token(rng, head):
    """A token whose key norm overflows, so rho_k and every error are zero.

    Element 3 of the key is 2^96, an exponent of 223 in the lane that takes
    element 3 of each word. The next pass must add exactly zero to every row,
    although the key element is huge.
    """
    key = gauss_vector(rng)
    key[3] = 0x6F80
    return dm.token_beats(head, key, gauss_vector(rng), gauss_vector(rng), gate(rng))


def case_specials():
    rng = random.Random(3)

    # Send a zero key, a zero query and keys whose squares flush on head 0
    tiny = [0x1F80 if n % 3 else 0x9C00 for n in range(128)]
    head0 = [
        random_token(rng, 0),
        dm.token_beats(0, ZEROS, gauss_vector(rng), gauss_vector(rng), fp.ONE),
        dm.token_beats(0, gauss_vector(rng), ZEROS, gauss_vector(rng), fp.ONE),
        dm.token_beats(0, tiny, gauss_vector(rng), gauss_vector(rng), fp.ONE),
        random_token(rng, 0),
    ]
    head0 += carry_and_infinite_rows(random.Random(31), 0)

    # Load head 1 with subnormals and signed zeros, and rows 96 to 127 with large values, Inf and NaN
    tiny_values = [0x00000001, 0x807FFFFF, 0x00400000, 0x80000000, 0x00000000]
    state = [[fp.from_float(rng.gauss(0.0, 0.1)) for _ in range(4)] for _ in range(dm.WORDS)]
    for n in range(0, 96 * 32, 3):
        state[n][n % 4] = tiny_values[(n // 3) % len(tiny_values)]
    for row in range(96, 128):
        special = [0x7F7FFFFF, 0xFE800000, 0x7F800000, 0xFFC00000][(row - 96) // 8]
        state[32 * row + row % 32][row % 4] = special
    head1 = [
        dm.load_beats(1, state),
        random_token(rng, 1),
        random_token(rng, 1),
        dm.unload_beats(1),
    ]

    # Put Inf in values, an overflowing key norm and NaN in a key on head 2
    value_inf = gauss_vector(rng)
    value_inf[5] = 0x7F80
    value_inf[70] = 0xFF80
    key_nan = gauss_vector(rng)
    key_nan[17] = 0x7FC1
    head2 = [
        random_token(rng, 2),
        overflowing_key_token(random.Random(32), 2),
        dm.token_beats(2, gauss_vector(rng), gauss_vector(rng), value_inf, gate(rng)),
        random_token(rng, 2),
        dm.token_beats(2, key_nan, gauss_vector(rng), gauss_vector(rng), gate(rng)),
        random_token(rng, 2),
    ]

    # Check that the zero correction leaves the next output finite
    output = dm.Slice().run([beat for record in head2[:3] for beat in record])[-1]
    elements = [element for data in output.beats for element in dm.split32(data)]
    for row, element in enumerate(elements):
        if row not in (5, 70) and (fp.is_nan(element) or fp.is_inf(element)):
            raise SystemExit(f"specials: row {row} of head 2 is {element:08x} after the overflowing key")

    # Overflow the error of head 3 with huge values over a short key, then send Inf in a key
    small_key = gauss_vector(rng, 2.0 ** -20)
    huge = [0x7F7F if n % 2 else 0xFF70 for n in range(128)]
    key_inf = gauss_vector(rng)
    key_inf[100] = 0xFF80
    head3 = [
        dm.token_beats(3, small_key, gauss_vector(rng), huge, fp.ONE),
        random_token(rng, 3),
        dm.token_beats(3, key_inf, gauss_vector(rng), gauss_vector(rng), gate(rng)),
        random_token(rng, 3),
    ]
    return round_robin(head0, head1, head2, head3)


def case_state():
    rng = random.Random(4)
    beats = []

    # Load head 1 among tokens of the other heads, run two tokens and unload
    beats += random_token(rng, 0)
    beats += dm.load_beats(1, random_state(rng, 0.05))
    beats += random_token(rng, 2)
    beats += random_token(rng, 1)
    beats += random_token(rng, 3)
    beats += random_token(rng, 1)
    beats += random_token(rng, 0)
    beats += dm.unload_beats(1)
    beats += random_token(rng, 2)
    beats += random_token(rng, 3)

    # Send a load right behind a token of the same head
    beats += random_token(rng, 3)
    beats += dm.load_beats(3, random_state(rng, 0.05))
    beats += random_token(rng, 3)

    # Unload head 2 while the other heads run tokens
    beats += random_token(rng, 2)
    beats += dm.unload_beats(2)
    for _ in range(2):
        for head in (0, 1, 3):
            beats += random_token(rng, head)
    return beats


def case_records():
    rng = random.Random(5)
    beats = []

    def token_sequence(head):
        return [(beat.kind, beat.data) for beat in random_token(rng, head)]

    # Start with a good record
    beats += random_token(rng, 0)

    # Add a 17th key beat after the last query beat
    sequence = token_sequence(1)
    sequence.insert(32, (dm.KEY, dm.join16(gauss_vector(rng)[:8])))
    beats += dm.frame(1, sequence)
    beats += random_token(rng, 2)

    # Send 12 key and query pairs and 10 value beats
    sequence = token_sequence(3)
    sequence = sequence[:24] + sequence[32:42] + sequence[-1:]
    beats += dm.frame(3, sequence)

    # Leave out the gate
    beats += dm.frame(0, token_sequence(0)[:-1])

    # Put a state beat inside a token record
    sequence = token_sequence(1)
    sequence.insert(20, (dm.STATE, 0x3F800000_3F800000_3F800000_3F800000))
    beats += dm.frame(1, sequence)

    # Open records with reserved kinds
    beats += dm.frame(2, [(6, 0)] + token_sequence(2)[:6])
    beats += dm.frame(3, [(7, 0x1234)])

    # Cut a record with the next tok_first
    beats += dm.frame(2, token_sequence(2))[:25]
    beats += random_token(rng, 3)

    # Send beats outside any record
    beats += [
        dm.Beat(dm.KEY, 0, False, False, dm.join16(gauss_vector(rng)[:8])),
        dm.Beat(dm.STATE, 1, False, False, 0),
        dm.Beat(dm.UNLOAD, 2, False, True, 0),
    ]
    beats += random_token(rng, 1)

    # Add extra beats to an unload
    beats += dm.frame(0, [(dm.UNLOAD, 0), (dm.UNLOAD, 0), (dm.KEY, dm.join16(ONES[:8]))])

    # Send a short load, a token and an unload
    beats += dm.load_beats(3, random_state(rng, 0.05)[:1000])
    beats += random_token(rng, 3)
    beats += dm.unload_beats(3)

    # Send a load with a key beat inside and a 4,097th state beat, then unload it
    words = [(dm.STATE, dm.join32(word)) for word in random_state(random.Random(51), 0.05)]
    words.insert(1500, (dm.KEY, dm.join16(ONES[:8])))
    words.append((dm.STATE, 0x7F800000_7F800000_7F800000_7F800000))
    beats += dm.frame(1, words)
    beats += dm.unload_beats(1)

    # Change tok_head inside a good record
    good = random_token(rng, 2)
    for n, beat in enumerate(good[1:]):
        beat.head = n % 4
    beats += good

    # Send tokens of one head back to back, value beats first
    for _ in range(4):
        beats += random_token(rng, 0, order="values_first")

    # Close with a good record on each head
    for head in range(dm.HEADS):
        beats += random_token(rng, head)
    return beats


def key_norm_scale(key):
    """rho for a key, summed in the distributor's order."""
    beats = [key[8 * n:8 * n + 8] for n in range(dm.VECTOR_BEATS)]
    return fp.invsqrt(dm.accumulate([dm.beat_sum(beat, beat) for beat in beats]))


def error_term(value, rho, key_sum):
    """The truncated error for beta = 1."""
    return fp.trunc(fp.mul(rho, fp.sub(fp.widen(value), fp.mul(rho, key_sum))))


def upper_pair_rows(state, value, rows, rho):
    """Fill rows whose key sums come from elements 2 and 3 alone.

    The key holds 2^-20 in elements 2 and 3, so these elements meet the second
    pair adder of each word and, at four lanes, the last update lane. The first
    row sums 2^97 and -2^67, which rounds up with a carry to 2^97. The next seven
    sum 2^k and -0.9375 * 2^k exactly, a cancellation of four bits with no
    bit lost, and take a value whose truncated error changes when the key sum
    is one ulp lower. The last four hold -2^m * (1 - 2^-24) in element 3 and
    take an error of exactly 2^(m + 20), so the write-back at the unload adds
    2^m and leaves 2^(m - 24), whose leading one lies 24 places down.
    """
    for row in rows:
        state[32 * row][0:4] = [0, 0, 0, 0]

    # Round a large pair sum up with a carry
    carry_row = rows[0]
    state[32 * carry_row][2] = fp.from_float(2.0 ** 117)
    state[32 * carry_row][3] = fp.from_float(-2.0 ** 87)
    value[carry_row] = ONE_BF16
    if fp.add(fp.from_float(2.0 ** 97), fp.from_float(-2.0 ** 67)) != fp.from_float(2.0 ** 97):
        raise SystemExit("cancellation: the large pair sum does not round up to 2^97")

    # Cancel exact pairs by four bits
    for row, exponent in zip(rows[1:8], range(-3, 4)):
        state[32 * row][2] = fp.from_float(2.0 ** (exponent + 20))
        state[32 * row][3] = fp.from_float(-0.9375 * 2.0 ** (exponent + 20))
        key_sum = fp.from_float(2.0 ** (exponent - 4))
        base = fp.round_bf16(fp.mul(rho, key_sum))
        for step in range(64):
            value[row] = base + step
            if error_term(value[row], rho, key_sum) != error_term(value[row], rho, key_sum - 1):
                break
        else:
            raise SystemExit(f"cancellation: no value shows one ulp of the key sum on row {row}")

    # Leave only the lowest bit of a lane 3 write-back
    for row, exponent in zip(rows[8:12], (-2, -1, 0, 1)):
        element = fp.SIGN | ((exponent + 126) << 23) | 0x7FFFFF
        state[32 * row][3] = element
        key_sum = fp.mul(fp.widen(fp.trunc(element)), fp.from_float(2.0 ** -20))
        wanted = fp.trunc(fp.from_float(2.0 ** (exponent + 20)))
        for step in range(-8, 8):
            value[row] = wanted + step
            if error_term(value[row], rho, key_sum) == wanted:
                break
        else:
            raise SystemExit(f"cancellation: no value gives the error 2^{exponent + 20} on row {row}")


def cancellation_depth(state, value, row, rho, small):
    """Leading bits lost in v - rho_k * a on one row, or None for an exact zero."""
    first = state[32 * row][0]
    second = fp.mul(state[32 * row][1], fp.widen(small))
    scaled = fp.mul(rho, fp.add(first, second))
    difference = fp.sub(fp.widen(value[row]), scaled)
    if not difference & 0x7FFFFFFF:
        return None
    larger = max((fp.widen(value[row]) >> 23) & 0xFF, (scaled >> 23) & 0xFF)
    return larger - ((difference >> 23) & 0xFF)


def cancellation_rows(rng, head):
    """Load, one token and an unload whose errors cancel to every depth.

    The key is 1.0 in element 0 and 2^-20 in elements 1 to 3, so rho_k is
    1 - 2^-24 and the key sum of row i is x_i + y_i * 2^-20, where x_i and y_i
    are the row's first two elements. With y_i = x_i * 2^(20 - n) and v_i = x_i,
    the difference v - rho_k * a loses about n leading bits, for n = 1 to 23
    across the rows. Rows with y_i = 0 cancel exactly, and every 26th row takes
    a random value and cancels little. Twelve rows of each half whose depth
    another row of the half repeats hold elements 2 and 3 instead (see
    upper_pair_rows). The query equals the key, so the output adds
    gamma * e back to rho_q * a and shows each error.
    """
    small = fp.round_bf16(fp.from_float(2.0 ** -20))
    key = [ONE_BF16, small, small, small] + [0] * 124
    rho = key_norm_scale(key)
    state = [[0, 0, 0, 0] for _ in range(dm.WORDS)]
    value = []
    for row in range(dm.ROWS):
        depth = row % 26
        base = gauss_bf16(rng)
        while base & 0x7F80 < 0x3000 or base & 0x7F80 > 0x4800:
            base = gauss_bf16(rng)
        state[32 * row][0] = fp.widen(base)
        if 1 <= depth <= 23:
            state[32 * row][1] = fp.widen(base + ((20 - depth) << 7))
        value.append(gauss_bf16(rng) if depth == 0 else base)

    # Give twelve rows of each half to elements 2 and 3, keeping every depth of the half
    depths = [cancellation_depth(state, value, row, rho, small) for row in range(dm.ROWS)]
    pair_rows = []
    for half in range(2):
        rows = range(64 * half, 64 * half + 64)
        chosen = []
        for row in reversed(rows):
            if len(chosen) == 12:
                break
            kept = [depths[other] for other in rows if other != row and other not in chosen]
            if depths[row] in kept:
                chosen.append(row)
        chosen.sort()
        upper_pair_rows(state, value, chosen, rho)
        pair_rows.append(chosen)
    records = [
        dm.load_beats(head, state),
        dm.token_beats(head, key, key, value, fp.ONE),
        dm.unload_beats(head),
    ]

    # Check that every half meets cancellations of at least 20 depths in v - rho_k * a
    for half in range(2):
        rows = [row for row in range(64 * half, 64 * half + 64) if row not in pair_rows[half]]
        found = {cancellation_depth(state, value, row, rho, small) for row in rows} - {None}
        if len(found & set(range(1, 25))) < 20:
            raise SystemExit(f"cancellation: half {half} of head {head} cancels to depths {sorted(found)}")

    # Check the write-backs of the lane 3 rows
    unloaded = dm.Slice().run([beat for record in records for beat in record])[-1].beats
    for half in range(2):
        for row, exponent in zip(pair_rows[half][8:12], (-2, -1, 0, 1)):
            element = dm.split32(unloaded[32 * row])[3]
            if element != fp.from_float(2.0 ** (exponent - 24)):
                raise SystemExit(f"cancellation: row {row} of head {head} unloads {element:08x} in element 3")
    return records


def case_cancellation():
    rng = random.Random(12)
    return round_robin(*[cancellation_rows(rng, head) for head in range(dm.HEADS)])


def case_reset_tail():
    rng = random.Random(6)
    beats = []
    for _ in range(2):
        for head in range(dm.HEADS):
            beats.extend(random_token(rng, head))
    return beats


def case_short():
    rng = random.Random(7)
    beats = []
    for head in range(dm.HEADS):
        beats.extend(random_token(rng, head))
    return beats


CASES = [
    ("workload", case_workload),
    ("rank_one", case_rank_one),
    ("specials", case_specials),
    ("state", case_state),
    ("records", case_records),
    ("reset_tail", case_reset_tail),
    ("short", case_short),
    ("cancellation", case_cancellation),
]


# Revision B cases. Each returns its records in segments, and the status of
# every partition is written after each segment.

RHO_ONE = fp.invsqrt(fp.ONE)


def unit_vector(column):
    vector = [0] * 128
    vector[column] = ONE_BF16
    return vector


def gate_for_scale(scale):
    """A gate beta with mul(beta, rho_k) equal to scale, for a key of norm 1."""
    for step in range(64):
        for candidate in (scale + step, scale - step):
            if fp.mul(candidate, RHO_ONE) == scale:
                return candidate
    raise SystemExit(f"no gate gives the scale {scale:08x}")


# Scaled errors e32 for v = 1.0, each with its BF16 result in revision B
ROUNDING_PATTERNS = (
    [0x3F808000, 0x3F818000, 0x3F807FFF, 0x3F817FFF]
    + [0x3F808000 | (1 << bit) for bit in range(15)]
    + [0x3F7F8000, 0x3F7FFFFF, 0x3FFF7FFF, 0x3FFF8000, 0x3FFFFFFF]
)
ROUNDING_SPECIAL_VALUES = [0x7FC0, 0xFFC0, 0x7F81, 0x7F80, 0xFF80, 0x0000, 0x8000, 0x0001]
ROUNDING_EXPONENTS = [0, 127, -1, 7, -19, 33, -64, 90, 126, -110, 12, 1]


def rounding_values():
    """Values v: signed powers of two on rows 0 to 119, NaN, Inf and zeros on rows 120 to 127."""
    values = []
    for row in range(120):
        exponent = ROUNDING_EXPONENTS[row % len(ROUNDING_EXPONENTS)]
        sign = 0x8000 if (row // len(ROUNDING_EXPONENTS)) % 2 else 0
        values.append(sign | ((127 + exponent) << 7))
    return values + ROUNDING_SPECIAL_VALUES


def case_rounding():
    """Six tokens on each head, each with its own scale, then an unload of each head.

    With S = 0 in the token's key column, a = 0 and d = v, so e32 is the scale
    times v. Each token uses the next unit key, which leaves the columns of the
    earlier corrections out of a. Rows with v = 2^127 overflow the patterns
    0x3FFF8000 and 0x3FFFFFFF to Inf when rounded.
    """
    values = rounding_values()
    queues = [[] for _ in range(dm.HEADS)]
    for index, scale in enumerate(ROUNDING_PATTERNS):
        head = index % dm.HEADS
        column = index // dm.HEADS
        beta = gate_for_scale(scale)
        key = unit_vector(column)
        queues[head].append(dm.token_beats(head, key, key, values, beta))

        # Check that the pattern rounds as intended
        exact = fp.round_bf16(scale)
        cut = fp.trunc(scale)
        up = (scale >> 15) & 1 and ((scale >> 16) & 1 or scale & 0x7FFF)
        if (exact != cut) != bool(up):
            raise SystemExit(f"rounding: pattern {scale:08x} does not round as intended")
    for head in range(dm.HEADS):
        queues[head].append(dm.unload_beats(head))
    records = []
    for position in range(max(len(queue) for queue in queues)):
        records.extend(queue[position] for queue in queues if position < len(queue))
    return [records]


def near_special(bit, sign):
    """An element whose exponent is all ones but for one bit, with an all-ones fraction."""
    return (sign << 31) | ((0xFF ^ (1 << bit)) << 23) | 0x7FFFFF


def case_exception():
    """Write-backs that must and must not set the exception flags.

    Head 0 writes back elements whose exponent misses all ones by one bit, the
    largest finite values among them, and sets no flag. Then, one partition at
    a time: head 1 overflows the largest finite value to +Inf in row 10 (p2),
    head 3 writes back a loaded -Inf in row 70 (p7), and head 2 spreads a NaN
    correction over row 100 (p5). A load and an output that hold Inf or NaN set
    nothing. Loads of zeros and a token on each of these heads then show the
    flags held.
    """
    rng = random.Random(11)
    largest = 0x7F7FFFFF
    segments = []

    # Write back near-special elements of every lane and group on head 0
    state = [[0, 0, 0, 0] for _ in range(dm.WORDS)]
    for half in range(2):
        for element in range(4):
            for bit in range(8):
                row = 64 * half + 8 * element + bit
                state[32 * row][element] = near_special(bit, (row // 3) % 2)
        state[32 * (64 * half + 32)][0] = largest
        state[32 * (64 * half + 33)][3] = largest | fp.SIGN
    clear = gauss_vector(rng)
    clear[0:4] = [0, 0, 0, 0]
    other = gauss_vector(rng)
    other[0:4] = [0, 0, 0, 0]
    segments.append([
        dm.load_beats(0, state),
        dm.token_beats(0, clear, other, gauss_vector(rng), gate(rng)),
        dm.token_beats(0, other, clear, gauss_vector(rng), gate(rng)),
        dm.unload_beats(0),
    ])

    # Overflow the largest finite value to +Inf on head 1, row 10
    state = [[0, 0, 0, 0] for _ in range(dm.WORDS)]
    state[32 * 10][0] = largest
    segments.append([dm.load_beats(1, state)])
    segments.append([dm.token_beats(1, E1, E1, ZEROS, fp.SIGN | fp.ONE)])
    segments.append([dm.token_beats(1, unit_vector(1), unit_vector(1), ZEROS, fp.ONE)])

    # Write back a loaded -Inf on head 3, row 70, element 3
    state = [[0, 0, 0, 0] for _ in range(dm.WORDS)]
    state[32 * 70][3] = fp.NEG_INF
    segments.append([dm.load_beats(3, state)])
    segments.append([dm.unload_beats(3)])

    # Spread a NaN correction over head 2, row 100
    value = [0] * 128
    value[100] = 0x7FC0
    segments.append([dm.token_beats(2, E1, E1, value, fp.ONE)])
    segments.append([dm.token_beats(2, unit_vector(1), unit_vector(1), ZEROS, fp.ONE)])

    # Clear the state of heads 1 to 3 and run a token on each
    zeros = [[0, 0, 0, 0] for _ in range(dm.WORDS)]
    segments.append([dm.load_beats(head, zeros) for head in (1, 2, 3)] +
                    [random_token(rng, head) for head in (1, 2, 3)])

    # Check that each segment flags what it should
    model = dm.Slice("B")
    wanted = [set(), set(), set(), {2}, {2}, {2, 7}, {2, 7}, {2, 5, 7}, {2, 5, 7}]
    for number, segment in enumerate(segments):
        model.run([beat for record in segment for beat in record])
        flagged = {part for part in range(8) if model.part_status(part) & 0x08}
        if flagged != wanted[number]:
            raise SystemExit(f"exception: segment {number} flags {sorted(flagged)}, "
                             f"not {sorted(wanted[number])}")
    return segments


CASES_B = [
    ("rounding", case_rounding),
    ("exception", case_exception),
]


# Write the files

def token_line(beat):
    value = (beat.data & ((1 << 128) - 1)) | (beat.kind << 128) | (beat.head << 131)
    value |= (int(beat.first) << 133) | (int(beat.last) << 134)
    return f"{value:036x}"


def result_lines(record):
    lines = []
    for index, data in enumerate(record.beats):
        value = data | (index << 128) | (record.kind << 140) | (record.head << 141)
        lines.append(f"{value:036x}")
    return lines


def contents(lines):
    return "".join(line + "\n" for line in lines)


def read(path):
    with open(path) as handle:
        return handle.read()


def generate(name, build, output, revision, compare, segmented=False):
    """Write one case, or compare it with the files already written. Return False on a difference."""
    start = time.time()
    model = dm.Slice(revision)
    if segmented:
        beats = []
        results = []
        checkpoints = []
        records = 0
        for segment in build():
            for record in segment:
                beats.extend(record)
                results.extend(model.run(record))
            records += len(segment)
            status = "".join(f"{model.part_status(part):02x}" for part in reversed(range(8)))
            checkpoints.append(f"{records:04x}{status}")
    else:
        beats = build()
        results = model.run(beats)
    if model.open is not None:
        raise SystemExit(f"{name}: the case ends inside an open record")

    tokens = [token_line(beat) for beat in beats]
    expected = []
    for record in results:
        expected.extend(result_lines(record))
    registers = model.registers()
    files = {
        ".tok.hex": contents(tokens),
        ".res.hex": contents(expected),
        ".len.hex": contents([f"{len(tokens):08x}", f"{len(expected):08x}"]),
        ".regs.hex": contents([f"{registers['MALFORMED']:04x}"] +
                              [f"{count:04x}" for count in registers["TOKENS"]]),
    }
    if segmented:
        files[".status.hex"] = contents(checkpoints)

    # Compare or write each file
    same = True
    for suffix, text in files.items():
        path = os.path.join(output, name + suffix)
        if compare:
            if not os.path.exists(path):
                print(f"{name}{suffix}: missing")
                same = False
            elif read(path) != text:
                print(f"{name}{suffix}: differs from the model")
                same = False
        else:
            with open(path, "w") as handle:
                handle.write(text)

    verdict = ("matches" if same else "DIFFERS") if compare else "written"
    print(f"{name}: {len(tokens)} beats in, {len(results)} records and {len(expected)} beats out, "
          f"MALFORMED {registers['MALFORMED']}, TOKENS {registers['TOKENS']}, "
          f"{verdict}, {time.time() - start:.1f} s")
    return same


def main():
    parser = argparse.ArgumentParser(description="Write the token and result vectors of every case.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--revision", choices=("A", "B"), default="A",
                        help="revision of the cases that both revisions run (default: A); "
                             "the revision B cases are always written for revision B")
    parser.add_argument("--output", default=OUTPUT, help="folder for the files")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with the model instead of writing them")
    arguments = parser.parse_args()

    known = dict(CASES)
    known_b = dict(CASES_B)
    names = arguments.names or [name for name, _ in CASES + CASES_B]
    for name in names:
        if name not in known and name not in known_b:
            raise SystemExit(f"unknown case {name}")
    if not arguments.check:
        os.makedirs(arguments.output, exist_ok=True)
    differences = 0
    for name in names:
        if name in known_b:
            same = generate(name, known_b[name], arguments.output, "B", arguments.check, segmented=True)
        else:
            same = generate(name, known[name], arguments.output, arguments.revision, arguments.check)
        if not same:
            differences += 1
    if arguments.check:
        print(f"{len(names) - differences} cases match, {differences} differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
