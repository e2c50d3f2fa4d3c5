#!/usr/bin/env python3
# Slice reference model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp  # noqa: E402

HEADS = 4
ROWS = 128
COLUMNS = 128
WORDS = ROWS * COLUMNS // 4
VECTOR_BEATS = 16

KEY = 0
QUERY = 1
VALUE = 2
GATE = 3
STATE = 4
UNLOAD = 5

OUTPUT_RECORD = 0
STATE_RECORD = 1


class Beat:
    """One token-stream beat as the host presents it."""

    __slots__ = ("kind", "head", "first", "last", "data")

    def __init__(self, kind, head, first, last, data):
        self.kind = kind
        self.head = head
        self.first = first
        self.last = last
        self.data = data


class Result:
    """One result record: its head, kind and beats in index order."""

    __slots__ = ("head", "kind", "beats")

    def __init__(self, head, kind, beats):
        self.head = head
        self.kind = kind
        self.beats = beats


def split16(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(8)]


def split32(data):
    return [(data >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


def join32(elements):
    data = 0
    for i, element in enumerate(elements):
        data |= (element & 0xFFFFFFFF) << (32 * i)
    return data


def join16(elements):
    data = 0
    for i, element in enumerate(elements):
        data |= (element & 0xFFFF) << (16 * i)
    return data


def beat_sum(left, right):
    """Sum of the eight products of one beat, in the fixed tree order."""
    products = [fp.mul(fp.widen(left[i]), fp.widen(right[i])) for i in range(8)]
    return fp.add(
        fp.add(fp.add(products[0], products[1]), fp.add(products[2], products[3])),
        fp.add(fp.add(products[4], products[5]), fp.add(products[6], products[7])),
    )


def accumulate(beat_sums):
    """Four interleaved accumulators over beat sums, then their tree sum."""
    accumulators = [0, 0, 0, 0]
    for n, value in enumerate(beat_sums):
        accumulators[n % 4] = fp.add(accumulators[n % 4], value)
    return fp.add(
        fp.add(accumulators[0], accumulators[1]),
        fp.add(accumulators[2], accumulators[3]),
    )


class Record:
    """A record as the distributor collects it."""

    def __init__(self, head, kind):
        self.head = head
        self.malformed = False
        if kind in (KEY, QUERY, VALUE, GATE):
            self.type = "token"
        elif kind == STATE:
            self.type = "load"
        elif kind == UNLOAD:
            self.type = "unload"
        else:
            self.type = "discard"
            self.malformed = True
        self.keys = []
        self.queries = []
        self.values = []
        self.gate = None
        self.overlap_sums = []
        self.last_key = [0] * 8
        self.states = []
        self.unloads = 0

    def take(self, beat):
        """Add one beat to the record, dropping what the record type does not take."""
        kind = beat.kind
        if self.type == "discard":
            return
        if self.type == "token":
            if kind == KEY and len(self.keys) < VECTOR_BEATS:
                elements = split16(beat.data)
                self.keys.append(elements)
                self.last_key = elements
                return
            if kind == QUERY and len(self.queries) < VECTOR_BEATS:
                elements = split16(beat.data)
                self.queries.append(elements)
                self.overlap_sums.append(beat_sum(self.last_key, elements))
                return
            if kind == VALUE and len(self.values) < VECTOR_BEATS:
                self.values.append(split16(beat.data))
                return
            if kind == GATE and self.gate is None:
                self.gate = beat.data & 0xFFFFFFFF
                return
        elif self.type == "load":
            if kind == STATE and len(self.states) < WORDS:
                self.states.append(split32(beat.data))
                return
        elif self.type == "unload":
            if kind == UNLOAD and self.unloads < 1:
                self.unloads += 1
                return
        self.malformed = True

    def close(self, framed):
        """Fill what is short and mark the record malformed when anything was repaired."""
        if not framed:
            self.malformed = True
        if self.type == "token":
            complete = (
                len(self.keys) == VECTOR_BEATS
                and len(self.queries) == VECTOR_BEATS
                and len(self.values) == VECTOR_BEATS
                and self.gate is not None
            )
            if not complete:
                self.malformed = True
        elif self.type == "load":
            if len(self.states) != WORDS:
                self.malformed = True
        elif self.type == "unload":
            if self.unloads != 1:
                self.malformed = True

    def vector(self, beats):
        elements = []
        for beat in beats:
            elements.extend(beat)
        elements.extend([0] * (COLUMNS - len(elements)))
        return elements

    def scalars(self):
        """Return beta, rho_k, rho_q and gamma as the distributor broadcasts them."""
        key_sum = accumulate([beat_sum(beat, beat) for beat in self.keys])
        query_sum = accumulate([beat_sum(beat, beat) for beat in self.queries])
        overlap = accumulate(self.overlap_sums)
        beta = self.gate if self.gate is not None else 0
        rho_k = fp.invsqrt(key_sum)
        rho_q = fp.invsqrt(query_sum)
        gamma = fp.mul(rho_q, overlap)
        return beta, rho_k, rho_q, gamma


class Head:
    """State, pending correction and counters of one head (both halves)."""

    def __init__(self):
        self.state = [[0] * COLUMNS for _ in range(ROWS)]
        self.pending = False
        self.error = [0] * ROWS
        self.key = [0] * COLUMNS
        self.passes = 0
        self.tokens = 0

    def apply_row(self, row):
        """Add the pending correction to one row."""
        values = self.state[row]
        error = fp.widen(self.error[row])
        key = self.key
        mul = fp.mul
        add = fp.add
        for j in range(COLUMNS):
            values[j] = add(values[j], mul(error, key[j] << 16))

    def token_pass(self, key, query, value, beta, rho_k, rho_q, gamma, rounding):
        mul = fp.mul
        add = fp.add
        sub = fp.sub
        key32 = [element << 16 for element in key]
        query32 = [element << 16 for element in query]
        beta_rho = mul(beta, rho_k)
        error = [0] * ROWS
        output = [0] * ROWS

        for row in range(ROWS):
            # Apply the pending correction
            if self.pending:
                self.apply_row(row)
            values = self.state[row]

            # Reduce the row against k and q
            key_acc = [0, 0, 0, 0]
            query_acc = [0, 0, 0, 0]
            for word in range(COLUMNS // 4):
                j = 4 * word
                s0 = values[j] & 0xFFFF0000
                s1 = values[j + 1] & 0xFFFF0000
                s2 = values[j + 2] & 0xFFFF0000
                s3 = values[j + 3] & 0xFFFF0000
                key_word = add(
                    add(mul(s0, key32[j]), mul(s1, key32[j + 1])),
                    add(mul(s2, key32[j + 2]), mul(s3, key32[j + 3])),
                )
                query_word = add(
                    add(mul(s0, query32[j]), mul(s1, query32[j + 1])),
                    add(mul(s2, query32[j + 2]), mul(s3, query32[j + 3])),
                )
                key_acc[word & 3] = add(key_acc[word & 3], key_word)
                query_acc[word & 3] = add(query_acc[word & 3], query_word)
            a = add(add(key_acc[0], key_acc[1]), add(key_acc[2], key_acc[3]))
            b = add(add(query_acc[0], query_acc[1]), add(query_acc[2], query_acc[3]))

            # Form the error and the output
            d = sub(fp.widen(value[row]), mul(rho_k, a))
            e32 = mul(beta_rho, d)
            if rounding == "B":
                error[row] = fp.round_bf16(e32)
            else:
                error[row] = fp.trunc(e32)
            output[row] = add(mul(rho_q, b), mul(gamma, fp.widen(error[row])))

        self.error = error
        self.key = list(key)
        self.pending = True
        self.passes += 1
        self.tokens += 1
        return output

    def unload(self):
        if self.pending:
            for row in range(ROWS):
                self.apply_row(row)
        self.pending = False
        self.passes += 1
        return [list(self.state[n // 32][4 * (n % 32):4 * (n % 32) + 4]) for n in range(WORDS)]

    def load(self, words):
        for n in range(WORDS):
            row = n // 32
            column = 4 * (n % 32)
            self.state[row][column:column + 4] = words[n]
        self.pending = False


class Slice:
    """The slice as a function from token-stream beats to result records.

    The first argument is the revision, "A" or "B". Revision B rounds the error
    to nearest even and keeps the exception flag of each partition.
    """

    def __init__(self, rounding="A", log=None):
        self.rounding = rounding
        self.log = log
        self.reset()

    def reset(self):
        """Model a core reset: clear everything and start every head from S = 0."""
        self.heads = [Head() for _ in range(HEADS)]
        self.open = None
        self.malformed = 0
        self.exceptions = [False] * (2 * HEADS)

    def note_write_back(self, head_index):
        """Set the exception flag of each half whose written-back rows hold an Inf or a NaN.

        A token pass and an unload write back every word of the head, so the
        state after the pass is what was written.
        """
        if self.rounding != "B":
            return
        state = self.heads[head_index].state
        for half in range(2):
            rows = state[64 * half:64 * half + 64]
            if any(element & 0x7F800000 == 0x7F800000 for row in rows for element in row):
                self.exceptions[2 * head_index + half] = True

    def send(self, beat):
        """Take one beat and return the result records that it completes."""
        results = []
        if beat.first:
            if self.open is not None:
                results.extend(self.finish(framed=False))
            self.open = Record(beat.head, beat.kind)
            if self.open.type != "discard":
                self.open.take(beat)
        elif self.open is not None:
            self.open.take(beat)
        else:
            return results

        if beat.last:
            results.extend(self.finish(framed=True))
        return results

    def run(self, beats):
        results = []
        for beat in beats:
            results.extend(self.send(beat))
        return results

    def finish(self, framed):
        record = self.open
        self.open = None
        record.close(framed)
        if record.malformed:
            self.malformed += 1
        return self.execute(record)

    def execute(self, record):
        head = self.heads[record.head]
        if record.type == "token":
            beta, rho_k, rho_q, gamma = record.scalars()
            if self.log:
                self.log(f"head {record.head} token: beta {beta:08x} rho_k {rho_k:08x} "
                         f"rho_q {rho_q:08x} gamma {gamma:08x}")
            output = head.token_pass(
                record.vector(record.keys),
                record.vector(record.queries),
                record.vector(record.values),
                beta, rho_k, rho_q, gamma, self.rounding,
            )
            self.note_write_back(record.head)
            beats = [join32(output[4 * m:4 * m + 4]) for m in range(ROWS // 4)]
            return [Result(record.head, OUTPUT_RECORD, beats)]
        if record.type == "load":
            words = record.states + [[0, 0, 0, 0]] * (WORDS - len(record.states))
            head.load(words)
            if self.log:
                self.log(f"head {record.head} load: {len(record.states)} words")
            return []
        if record.type == "unload":
            words = head.unload()
            self.note_write_back(record.head)
            if self.log:
                self.log(f"head {record.head} unload")
            return [Result(record.head, STATE_RECORD, [join32(word) for word in words])]
        return []

    def registers(self):
        """Return MALFORMED and TOKENS of each head, as the ring reads them."""
        return {
            "MALFORMED": self.malformed & 0xFFFF,
            "TOKENS": [head.tokens & 0xFFFF for head in self.heads],
        }

    def part_status(self, part):
        """PART_STATUS of partition part once the slice is idle."""
        head = self.heads[part // 2]
        exception = int(self.exceptions[part]) << 3
        return (int(head.pending) << 1) | exception | ((head.passes & 0xF) << 4)


# Build records

def token_beats(head, key, query, value, beta, order="interleaved"):
    """Beats of one well-formed token record.

    key, query and value hold 128 BF16 elements. The order "interleaved" sends
    key beat n directly before query beat n, then the values and the gate.
    The order "values_first" sends the values, the key and query pairs, and the gate.
    """
    pairs = []
    for n in range(VECTOR_BEATS):
        pairs.append((KEY, join16(key[8 * n:8 * n + 8])))
        pairs.append((QUERY, join16(query[8 * n:8 * n + 8])))
    values = [(VALUE, join16(value[8 * n:8 * n + 8])) for n in range(VECTOR_BEATS)]
    gate = [(GATE, beta & 0xFFFFFFFF)]
    if order == "values_first":
        sequence = values + pairs + gate
    else:
        sequence = pairs + values + gate
    return frame(head, sequence)


def load_beats(head, words):
    return frame(head, [(STATE, join32(word)) for word in words])


def unload_beats(head):
    return frame(head, [(UNLOAD, 0)])


def frame(head, sequence):
    """Set tok_first on the first beat and tok_last on the last."""
    beats = []
    for n, (kind, data) in enumerate(sequence):
        beats.append(Beat(kind, head, n == 0, n == len(sequence) - 1, data))
    return beats


def state_words(matrix):
    return [matrix[n // 32][4 * (n % 32):4 * (n % 32) + 4] for n in range(WORDS)]
