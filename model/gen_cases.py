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

    # Put Inf in values and NaN in a key on head 2
    value_inf = gauss_vector(rng)
    value_inf[5] = 0x7F80
    value_inf[70] = 0xFF80
    key_nan = gauss_vector(rng)
    key_nan[17] = 0x7FC1
    head2 = [
        random_token(rng, 2),
        dm.token_beats(2, gauss_vector(rng), gauss_vector(rng), value_inf, gate(rng)),
        random_token(rng, 2),
        dm.token_beats(2, key_nan, gauss_vector(rng), gauss_vector(rng), gate(rng)),
        random_token(rng, 2),
    ]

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


def generate(name, build, output, revision, compare):
    """Write one case, or compare it with the files already written. Return False on a difference."""
    start = time.time()
    beats = build()
    model = dm.Slice(revision)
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
                        help="rounding of the error term (default: A, truncation)")
    parser.add_argument("--output", default=OUTPUT, help="folder for the files")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with the model instead of writing them")
    arguments = parser.parse_args()

    known = dict(CASES)
    names = arguments.names or [name for name, _ in CASES]
    for name in names:
        if name not in known:
            raise SystemExit(f"unknown case {name}")
    if not arguments.check:
        os.makedirs(arguments.output, exist_ok=True)
    differences = 0
    for name in names:
        if not generate(name, known[name], arguments.output, arguments.revision, arguments.check):
            differences += 1
    if arguments.check:
        print(f"{len(names) - differences} cases match, {differences} differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
