# ----------------------------------------------------------------------------
# tile_smoke_case.py : stimulus and expected values for the tile smoke bench
# ----------------------------------------------------------------------------
"""Writes two scatter and apply iterations of one tile as hex files.

The bench loops every update back into the same tile in stream order, so each
sum is the in-order sum of its contributions and every value is exact.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from fp32 import fp_abs, fp_add, fp_mul, fp_negate, to_bits  # noqa: E402

TILE = 0
VERTICES = 512
ITERATIONS = 2
END_WORD = 1 << 63
HEAD_BIT = 1 << 62


# ----------------------------------------------------------------------------
# Vertex map
# ----------------------------------------------------------------------------
def owner(vertex):
    return (vertex ^ (vertex >> 3) ^ (vertex >> 6) ^ (vertex >> 9)) & 7


def vertex_of(tile, index):
    low = tile ^ (index & 7) ^ ((index >> 3) & 7) ^ ((index >> 6) & 7)
    return (index << 3) | low


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def full_mantissa(rng, low_exponent, high_exponent):
    """Positive FP32 with a random 23-bit fraction."""
    return rng.randint(low_exponent, high_exponent) << 23 | rng.getrandbits(23)


def make_stream(rng, runs):
    """Edge words of one stream, with two edges before the first head."""
    # Destinations near each other in index and row exercise the forwarding
    # in the accumulate pipeline; the rest are spread over the partition.
    hot = [rng.randrange(4096) for _ in range(3)]
    hot += [vertex ^ 0x10 for vertex in hot]
    words = []
    for _ in range(2):
        words.append(rng.randrange(4096) << 32 | full_mantissa(rng, 120, 126))
    for _ in range(runs):
        source = vertex_of(TILE, rng.randrange(VERTICES))
        inverse_degree = full_mantissa(rng, 120, 126)
        for position in range(rng.randint(1, 7)):
            if rng.random() < 0.4:
                destination = rng.choice(hot)
            else:
                destination = rng.randrange(4096)
            word = source << 44 | destination << 32
            if position == 0:
                word |= HEAD_BIT | inverse_degree
            else:
                # Bits 31:0 of a non-head edge are not read
                word |= rng.getrandbits(32)
            words.append(word)
    words.append(END_WORD | rng.getrandbits(32))
    return words


# ----------------------------------------------------------------------------
# Expected values
# ----------------------------------------------------------------------------
def scatter(ranks, words):
    """Updates in stream order and the sums they leave."""
    updates = []
    sums = [0] * VERTICES
    run_product = 0
    for word in words:
        if word & END_WORD:
            break
        source = (word >> 44) & 0xFFF
        destination = (word >> 32) & 0xFFF
        if word & HEAD_BIT:
            run_product = fp_mul(ranks[source >> 3], word & 0xFFFFFFFF)
        index = destination >> 3
        updates.append(owner(destination) << 41 | index << 32 | run_product)
        sums[index] = fp_add(sums[index], run_product)
    return updates, sums


def apply(ranks, sums, teleport, damping):
    """New ranks and the tile residual."""
    new_ranks = []
    partial = [0, 0, 0, 0]
    for index in range(VERTICES):
        new = fp_add(teleport, fp_mul(damping, sums[index]))
        change = fp_abs(fp_add(new, fp_negate(ranks[index])))
        partial[index % 4] = fp_add(partial[index % 4], change)
        new_ranks.append(new)
    residual = fp_add(fp_add(partial[0], partial[1]), fp_add(partial[2], partial[3]))
    return new_ranks, residual


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=80)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    init_rank = to_bits(1.0 / 4096)
    damping = to_bits(0.85)
    teleport = to_bits(0.15 / 4096)
    write_hex(os.path.join(args.out, "config.hex"), [init_rank, teleport, damping], 8)

    ranks = [init_rank] * VERTICES
    counts = []
    for iteration in range(ITERATIONS):
        words = make_stream(rng, args.runs)
        updates, sums = scatter(ranks, words)
        ranks_after, residual = apply(ranks, sums, teleport, damping)
        result = [ranks_after[2 * k] | ranks_after[2 * k + 1] << 32 for k in range(VERTICES // 2)]
        write_hex(os.path.join(args.out, f"edges{iteration}.hex"), words, 16)
        write_hex(os.path.join(args.out, f"updates{iteration}.hex"), updates, 11)
        write_hex(os.path.join(args.out, f"sums{iteration}.hex"), sums, 8)
        write_hex(os.path.join(args.out, f"results{iteration}.hex"), result, 16)
        write_hex(os.path.join(args.out, f"residual{iteration}.hex"), [residual], 8)
        counts += [len(words), len(updates)]
        ranks = ranks_after
    write_hex(os.path.join(args.out, "counts.hex"), counts, 8)


if __name__ == "__main__":
    main()
