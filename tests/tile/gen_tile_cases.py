#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_tile_cases.py : stimulus and expected data of the tile bench
# ----------------------------------------------------------------------------
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from fp32 import fp_abs, fp_add, fp_mul, fp_negate, to_bits  # noqa: E402

GENERATOR = "tests/tile/gen_tile_cases.py"

# ----------------------------------------------------------------------------
# Record layout
# ----------------------------------------------------------------------------
# Every record is 128 bits with its type in bits 127:124. The bench splits
# them into queues by type and takes each queue in order.
#   step    123:120 kind, 119:112 xbar_out_ready %, 111:104 result_ready %,
#           103:96 flags, 95:64 a, 63:32 b, 31:0 c
#   update  120 end of batch, 121 sum known, 111:96 idle cycles before it,
#           88:80 index, 63:32 value, 31:0 sum after it
#   edge    111:96 idle cycles before it, 63:0 edge word
#   xbar    120 end of scatter, 82:80 destination tile, 72:64 index, 31:0 value
#   result  120 residual (31:0) rather than a result word (63:0)
RECORD_STEP = 1
RECORD_UPDATE = 2
RECORD_EDGE = 3
RECORD_XBAR = 4
RECORD_RESULT = 5

STEP_END = 0
STEP_RESET = 1
STEP_INIT = 2
STEP_UPDATES = 3
STEP_SCATTER = 4
STEP_APPLY = 5
STEP_IDLE = 6

FLAG_CONCURRENT_UPDATES = 0x01
FLAG_EDGES_STARTED = 0x02
FLAG_RESET_MID = 0x04
FLAG_OFFER_UPDATE = 0x08
FLAG_OFFER_EDGE = 0x10
FLAG_HOLD_XBAR = 0x20
FLAG_READY_LOW = 0x40

RESET_CYCLES = 64
ONE = 0x3F800000
POSITIVE_ZERO = 0x00000000


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------
def random_value(rng, low=-12, high=12, negative=0.3):
    """Full-mantissa FP32 with a random exponent around 1.0."""
    exponent = 127 + rng.randint(low, high)
    sign = 1 if rng.random() < negative else 0
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def local_to_vertex(local, tile=0):
    """Vertex of local index `local` owned by `tile`."""
    low = (local & 7) ^ ((local >> 3) & 7) ^ ((local >> 6) & 7) ^ tile
    return (local << 3) | low


def vertex_owner(vertex):
    return (vertex & 7) ^ ((vertex >> 3) & 7) ^ ((vertex >> 6) & 7) ^ ((vertex >> 9) & 7)


def same_row_other_half(index):
    return index ^ 2


# ----------------------------------------------------------------------------
# Tile model
# ----------------------------------------------------------------------------
class Tile:
    """Sums and ranks as the ports see them; None where undefined."""

    def __init__(self):
        self.records = []
        self.last_residual = None
        self.reset()

    def reset(self):
        self.sums = [None] * 512
        self.ranks = [None] * 512

    def step(self, kind, a=0, b=0, c=0, flags=0, xbar_pct=100, result_pct=100):
        word = (RECORD_STEP << 124) | (kind << 120) | (xbar_pct << 112) | (result_pct << 104)
        word |= (flags << 96) | (a << 64) | (b << 32) | c
        self.records.append(word)

    # Commands
    def init(self, rank):
        self.step(STEP_INIT, a=rank)
        self.ranks = [rank] * 512
        self.sums = [POSITIVE_ZERO] * 512

    def hard_reset(self, flags=0):
        self.step(STEP_RESET, a=RESET_CYCLES, flags=flags)
        self.reset()

    def idle(self, cycles):
        self.step(STEP_IDLE, a=cycles)

    def updates(self, batch):
        self.step(STEP_UPDATES)
        self.update_records(batch)

    def update_records(self, batch):
        """Batch of (gap, index, value); expected sum after every update."""
        last_index = None
        for gap, index, value in batch:
            if gap == 0 and index == last_index:
                raise ValueError("same index in consecutive moves")
            last_index = index
            old = self.sums[index]
            new = None if old is None else fp_add(old, value)
            self.sums[index] = new
            known = 0 if new is None else 1
            word = (RECORD_UPDATE << 124) | ((known << 1) << 120) | (gap << 96)
            word |= (index << 80) | (value << 32) | (new or 0)
            self.records.append(word)
        self.records.append((RECORD_UPDATE << 124) | (1 << 120))

    def scatter(self, stream, batch=None, flags=0, xbar_pct=100, hold=0, reset_after=0,
                ready_low=False):
        """Stream of (gap, head, source_local, destination, inverse); end word appended."""
        if batch is not None:
            flags |= FLAG_CONCURRENT_UPDATES
        if hold:
            flags |= FLAG_HOLD_XBAR
        if reset_after:
            flags |= FLAG_RESET_MID
        if ready_low:
            flags |= FLAG_READY_LOW
        self.step(STEP_SCATTER, b=hold if hold else RESET_CYCLES, c=reset_after,
                  flags=flags, xbar_pct=xbar_pct)

        if not flags & FLAG_EDGES_STARTED:
            self.edge_records(stream)
        expected = self.contributions(stream)
        if batch is not None:
            self.update_records(batch)
        for dest, index, value in expected:
            word = (RECORD_XBAR << 124) | (dest << 80) | (index << 64) | value
            self.records.append(word)
        self.records.append((RECORD_XBAR << 124) | (1 << 120))
        if reset_after:
            self.reset()

    def edge_records(self, stream):
        """Edge words, then the end word right after the last edge."""
        for gap, head, source, destination, inverse in stream:
            word = (head << 62) | (local_to_vertex(source) << 44) | (destination << 32) | inverse
            self.records.append((RECORD_EDGE << 124) | (gap << 96) | word)
        self.records.append((RECORD_EDGE << 124) | (1 << 63))

    def contributions(self, stream):
        product = POSITIVE_ZERO
        expected = []
        for _gap, head, source, destination, inverse in stream:
            if head:
                rank = self.ranks[source]
                if rank is None:
                    raise ValueError("scatter reads an undefined rank")
                product = fp_mul(rank, inverse)
            expected.append((vertex_owner(destination), destination >> 3, product))
        return expected

    def apply(self, teleport, damping, result_pct=100, reset_after=0, flags=0, ready_low=False):
        if reset_after:
            flags |= FLAG_RESET_MID
        if ready_low:
            flags |= FLAG_READY_LOW
        self.step(STEP_APPLY, a=teleport, b=damping, c=reset_after, flags=flags,
                  result_pct=result_pct)
        if any(value is None for value in self.sums + self.ranks):
            raise ValueError("apply on undefined state")

        new = [fp_add(teleport, fp_mul(damping, total)) for total in self.sums]
        partial = [POSITIVE_ZERO] * 4
        for index in range(512):
            change = fp_abs(fp_add(new[index], fp_negate(self.ranks[index])))
            partial[index % 4] = fp_add(partial[index % 4], change)
        residual = fp_add(fp_add(partial[0], partial[1]), fp_add(partial[2], partial[3]))
        self.last_residual = residual

        for k in range(256):
            data = (new[2 * k + 1] << 32) | new[2 * k]
            self.records.append((RECORD_RESULT << 124) | data)
        self.records.append((RECORD_RESULT << 124) | (1 << 120) | residual)

        self.ranks = new
        self.sums = [POSITIVE_ZERO] * 512
        if reset_after:
            self.reset()

    def finish(self):
        self.step(STEP_END)


# ----------------------------------------------------------------------------
# Update patterns
# ----------------------------------------------------------------------------
def pair_patterns(rng):
    """Two updates per pattern at distances 1 to 5, same index and other half, both banks."""
    batch = []
    for bank in (0, 1):
        for half in (0, 1):
            for distance in (1, 2, 3, 4, 5):
                for other_half in (False, True):
                    if distance == 1 and not other_half:
                        continue
                    row = rng.randrange(128)
                    first = (row << 2) | (half << 1) | bank
                    second = same_row_other_half(first) if other_half else first
                    batch.append((8, first, random_value(rng)))
                    batch.append((distance - 1, second, random_value(rng)))
    return batch


def chain_patterns(rng):
    """Chains of two to five updates to one index, two cycles apart, interleaved."""
    batch = []
    for bank in (0, 1):
        for length in (2, 3, 4, 5):
            for filler in ("none", "other_half", "other_bank", "random"):
                row = rng.randrange(128)
                target = (row << 2) | (rng.randrange(2) << 1) | bank
                batch.append((8, target, random_value(rng)))
                for _ in range(length - 1):
                    if filler == "none":
                        batch.append((1, target, random_value(rng)))
                        continue
                    if filler == "other_half":
                        between = same_row_other_half(target)
                    elif filler == "other_bank":
                        between = target ^ 1
                    else:
                        between = rng.choice([i for i in range(512) if i != target])
                    batch.append((0, between, random_value(rng)))
                    batch.append((0, target, random_value(rng)))
    return batch


# Index sequences of the accumulate pipeline model's mutants, each driven
# literally at consecutive edges after a pause
MODEL_SEQUENCES = [
    ("row rule for the other half", [0, 2, 4, 0, 2]),
    ("same index at distance 4", [0, 2, 4, 2, 0]),
    ("row rule under distance 2", [0, 2, 0, 2, 0]),
    ("other half at distance 1", [0, 2, 4, 2, 4, 0]),
    ("own half only", [0]),
    ("bank bit in the row compare", [0, 2, 1]),
]


def model_sequences(rng):
    batch = []
    for _name, indices in MODEL_SEQUENCES:
        for position, index in enumerate(indices):
            batch.append((8 if position == 0 else 0, index, random_value(rng)))
    return batch


def dense_batch(rng, count, indices, gaps=(0,)):
    """Back-to-back updates over a small index set, never one index twice in a row."""
    batch = []
    last = None
    for _ in range(count):
        index = rng.choice([i for i in indices if i != last])
        batch.append((rng.choice(gaps), index, random_value(rng)))
        last = index
    return batch


def hot_indices(rng, rows=2):
    """Both halves of a few rows in both banks."""
    indices = []
    for _ in range(rows):
        row = rng.randrange(128)
        for bank in (0, 1):
            for half in (0, 1):
                indices.append((row << 2) | (half << 1) | bank)
    return sorted(set(indices))


def random_batch(rng, count, gaps=(0, 0, 0, 1, 2, 3)):
    return dense_batch(rng, count, list(range(512)), gaps)


def cancelling_pairs(rng, count):
    """Each index gets a value and then its negation, so every sum returns to +0."""
    batch = []
    for index in rng.sample(range(512), count):
        value = random_value(rng)
        batch.append((1, index, value))
        batch.append((1, index, fp_negate(value)))
    return batch


def cancellation_batch(rng):
    """Exact and near cancellation, flushed tiny sums, subnormal and -0 inputs.

    Every pattern has an index of its own and starts from the +0 of init.
    """
    batch = []
    indices = rng.sample(range(512), 24)
    for index in indices[:12]:
        value = random_value(rng)
        batch.append((2, index, value))
        batch.append((1, index, fp_negate(value)))
        other = random_value(rng)
        near = (other & ~0x7) | rng.getrandbits(3)
        batch.append((1, index, other))
        batch.append((1, index, fp_negate(near)))
    for index in indices[12:18]:
        batch.append((2, index, 0x00C00000 | rng.getrandbits(20)))
        batch.append((1, index, 0x80A00000 | rng.getrandbits(20)))
        batch.append((1, index, random_value(rng, -3, 3, 0.0)))
    for index in indices[18:]:
        batch.append((2, index, random_value(rng)))
        batch.append((1, index, (rng.getrandbits(1) << 31) | rng.getrandbits(23)))
        batch.append((1, index, 0x80000000))
    return batch


# ----------------------------------------------------------------------------
# Edge streams
# ----------------------------------------------------------------------------
def edge_stream(rng, runs, gaps=(0,), lead=0, pause_before_last=0):
    """Source runs of length 1 to 8; `lead` non-head edges come first."""
    stream = []
    for _ in range(lead):
        stream.append((rng.choice(gaps), 0, 0, rng.getrandbits(12), 0))
    for _ in range(runs):
        length = rng.randint(1, 8)
        source = rng.randrange(512)
        if rng.random() < 0.25:
            inverse = random_value(rng, -6, 0, 0.0)
        else:
            inverse = to_bits(1.0 / length)
        for position in range(length):
            head = 1 if position == 0 else 0
            stream.append((rng.choice(gaps), head, source, rng.getrandbits(12),
                           inverse if head else rng.getrandbits(32)))
    if pause_before_last:
        gap, head, source, destination, inverse = stream[-1]
        stream[-1] = (pause_before_last, head, source, destination, inverse)
    return stream


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_latency(rng, tile):
    tile.hard_reset()
    tile.updates(random_batch(rng, 40))
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(pair_patterns(rng))
    tile.updates(chain_patterns(rng))
    tile.updates(model_sequences(rng))
    tile.updates(dense_batch(rng, 600, hot_indices(rng)))
    tile.idle(10)
    tile.apply(POSITIVE_ZERO, ONE)
    tile.scatter(edge_stream(rng, 6, gaps=(0, 4, 9)),
                 batch=dense_batch(rng, 300, hot_indices(rng), gaps=(0, 0, 1)))
    tile.apply(POSITIVE_ZERO, ONE, result_pct=60)
    tile.finish()


def run_exact(rng, tile):
    tile.hard_reset()
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(cancellation_batch(rng))
    tile.updates(random_batch(rng, 1500))
    tile.updates(dense_batch(rng, 400, hot_indices(rng, 3)))
    tile.apply(POSITIVE_ZERO, ONE)
    tile.updates(random_batch(rng, 600, gaps=(0, 1)))
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0))
    tile.finish()


def run_enables(rng, tile):
    tile.hard_reset()
    tile.idle(40)
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.idle(20)
    tile.updates(random_batch(rng, 30, gaps=(3, 6, 11)))
    tile.idle(20)
    tile.scatter(edge_stream(rng, 10, gaps=(0, 3, 7, 12), lead=2),
                 batch=random_batch(rng, 40, gaps=(2, 5, 9)))
    tile.idle(20)
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0))
    tile.idle(20)
    tile.scatter(edge_stream(rng, 0))
    tile.idle(20)
    tile.finish()


def run_scatter(rng, tile):
    tile.hard_reset()
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(random_batch(rng, 700))
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0))
    tile.scatter(edge_stream(rng, 40, gaps=(0, 0, 0, 1, 5), lead=2, pause_before_last=20),
                 xbar_pct=60, hold=30)
    tile.scatter(edge_stream(rng, 0))
    tile.scatter(edge_stream(rng, 60, lead=3), xbar_pct=30,
                 batch=random_batch(rng, 200, gaps=(0, 1)))
    tile.scatter(edge_stream(rng, 30, lead=1, pause_before_last=12), xbar_pct=100)
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0))
    tile.finish()


def run_apply(rng, tile):
    tile.hard_reset()
    tile.updates(random_batch(rng, 60))
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(random_batch(rng, 900))
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0), result_pct=40)
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0), result_pct=70)
    tile.updates(random_batch(rng, 200))
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0), result_pct=100)

    # Every rank unchanged under stalls, so the residual is exactly +0
    rank = random_value(rng, -13, -11, 0.0)
    tile.init(rank)
    tile.updates(cancelling_pairs(rng, 64))
    tile.apply(rank, random_value(rng, -1, -1, 0.0), result_pct=35)
    if tile.last_residual != POSITIVE_ZERO:
        raise ValueError("unchanged ranks give a residual other than +0")
    tile.finish()


def run_reset(rng, tile):
    tile.hard_reset()
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(random_batch(rng, 100))

    # Mid-scatter reset, then an update in the first cycle after it
    tile.scatter(edge_stream(rng, 40), xbar_pct=30, flags=FLAG_OFFER_UPDATE,
                 batch=random_batch(rng, 200, gaps=(0, 1)), reset_after=40)
    tile.updates(random_batch(rng, 20))

    # Mid-apply reset, then an update and an edge in the first cycle after it
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(random_batch(rng, 300))
    tile.apply(POSITIVE_ZERO, ONE, result_pct=50, reset_after=90,
               flags=FLAG_OFFER_UPDATE | FLAG_OFFER_EDGE)
    stream = edge_stream(rng, 20, gaps=(0, 1))
    tile.edge_records(stream)
    tile.updates(random_batch(rng, 10))

    # Clean run
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(random_batch(rng, 300))
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0), result_pct=70)
    tile.scatter(stream, flags=FLAG_EDGES_STARTED, xbar_pct=70,
                 batch=random_batch(rng, 100, gaps=(0, 1)))
    tile.apply(POSITIVE_ZERO, ONE)

    # Resets with the waiting word held valid and its ready low throughout
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.scatter(edge_stream(rng, 40), xbar_pct=30, reset_after=40, ready_low=True)
    tile.idle(20)
    tile.init(random_value(rng, -13, -11, 0.0))
    tile.updates(random_batch(rng, 50))
    tile.apply(random_value(rng, -8, -4, 0.0), random_value(rng, -1, -1, 0.0), result_pct=40,
               reset_after=60, ready_low=True)
    tile.idle(20)
    tile.finish()


RUNS = {
    "latency": (run_latency, 11),
    "exact": (run_exact, 12),
    "enables": (run_enables, 13),
    "scatter": (run_scatter, 14),
    "apply": (run_apply, 15),
    "reset": (run_reset, 16),
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_run(name, out_dir):
    generate, seed = RUNS[name]
    rng = random.Random(seed)
    tile = Tile()
    generate(rng, tile)
    path = os.path.join(out_dir, "tile_%s.hex" % name)
    with open(path, "w") as handle:
        handle.write("// generated by %s, seed %d\n" % (GENERATOR, seed))
        for word in tile.records:
            handle.write("%032x\n" % word)
    return path, len(tile.records)


def main():
    parser = argparse.ArgumentParser(description="write the tile bench cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    for name in args.runs:
        path, count = write_run(name, args.out)
        print("%s: %d records" % (os.path.relpath(path, ROOT), count))


if __name__ == "__main__":
    main()
