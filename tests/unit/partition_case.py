#!/usr/bin/env python3
# Broadcast beats and expected collector words for one partition

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import dre_model  # noqa: E402
import fp  # noqa: E402

KEY, QUERY, VALUE, SCALARS, STATE, UNLOAD = range(6)


def bf16(rng, scale):
    return fp.from_float(rng.gauss(0.0, scale)) >> 16


def fp32(rng, scale):
    return fp.from_float(rng.gauss(0.0, scale))


def scalars(key, query, beta):
    """Scalars as the distributor forms them from interleaved key and query beats."""
    keys = [key[8 * n:8 * n + 8] for n in range(16)]
    queries = [query[8 * n:8 * n + 8] for n in range(16)]
    key_sum = dre_model.accumulate([dre_model.beat_sum(k, k) for k in keys])
    query_sum = dre_model.accumulate([dre_model.beat_sum(q, q) for q in queries])
    overlap = dre_model.accumulate([dre_model.beat_sum(k, q) for k, q in zip(keys, queries)])
    rho_k = fp.invsqrt(key_sum)
    rho_q = fp.invsqrt(query_sum)
    return beta, rho_k, rho_q, fp.mul(rho_q, overlap)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    head_id = args.part // 2
    half = args.part % 2
    head = dre_model.Head()
    beats = []
    expected = []
    passes = 0

    def send(kind, index, data, target=head_id):
        beats.append((kind, target, index, data))
        if rng.random() < 0.05:
            beats.append((rng.choice([KEY, STATE, VALUE]), (target + 1) % 4, rng.randrange(16), rng.getrandbits(128)))

    def token(zero_key=False, values_first=False):
        nonlocal passes
        key = [0 if zero_key else bf16(rng, 1.0) for _ in range(128)]
        query = [bf16(rng, 1.0) for _ in range(128)]
        value = [bf16(rng, 1.0) for _ in range(128)]
        beta = fp.from_float(rng.uniform(0.1, 0.9))
        beta, rho_k, rho_q, gamma = scalars(key, query, beta)
        if values_first:
            for n in range(16):
                send(VALUE, n, dre_model.join16(value[8 * n:8 * n + 8]))
        for n in range(16):
            send(KEY, n, dre_model.join16(key[8 * n:8 * n + 8]))
            send(QUERY, n, dre_model.join16(query[8 * n:8 * n + 8]))
        if not values_first:
            for n in range(16):
                send(VALUE, n, dre_model.join16(value[8 * n:8 * n + 8]))
        send(SCALARS, 0, beta | rho_k << 32 | rho_q << 64 | gamma << 96)
        output = head.token_pass(key, query, value, beta, rho_k, rho_q, gamma, "A")
        rows = output[64 * half:64 * half + 64]
        for j in range(16):
            expected.append((0, j, passes & 1, dre_model.join32(rows[4 * j:4 * j + 4])))
        passes += 1

    def unload():
        nonlocal passes
        send(UNLOAD, 0, 0)
        words = head.unload()
        for n in range(2048):
            expected.append((1, n, passes & 1, dre_model.join32(words[2048 * half + n])))
        passes += 1

    def load():
        matrix = [[fp32(rng, 0.5) for _ in range(128)] for _ in range(128)]
        words = dre_model.state_words(matrix)
        for n, word in enumerate(words):
            send(STATE, n, dre_model.join32(word))
        head.load(words)

    # Tokens from the cleared state, a load, back-to-back tokens and unloads
    token()
    token()
    load()
    token()
    token(zero_key=True)
    token(values_first=True)
    unload()
    unload()
    token()
    load()
    unload()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "beats.txt"), "w") as handle:
        for kind, target, index, data in beats:
            handle.write(f"{kind:x} {target:x} {index:03x} {data:032x}\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        for kind, index, parity, data in expected:
            handle.write(f"{kind:x} {index:03x} {parity:x} {data:032x}\n")
    with open(os.path.join(args.out, "passes.txt"), "w") as handle:
        handle.write(f"{passes:x}\n")
    print(f"partition {args.part}: {len(beats)} beats, {len(expected)} expected words, {passes} passes")


if __name__ == "__main__":
    main()
