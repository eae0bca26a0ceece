#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : engine bench inputs and expected results
# ----------------------------------------------------------------------------
"""Write the engine bench's cases to tests/cases/."""

import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gas_model as gm  # noqa: E402
from fp32 import to_bits  # noqa: E402

SEED = 20251
OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

KIND_INIT = 0
KIND_SCATTER = 1
KIND_APPLY = 2
KIND_PROBE = 3
FLAG_EXACT = 1

INIT_RANK = to_bits(1.0 / 4096)
INIT_RANK_FULL = to_bits(1.7 / 4096)
TELEPORT = to_bits(0.15 / 4096)
DAMPING = to_bits(0.85)

FIVE_LANE_EDGES = 50

STALL_EDGES = 60

# Local indices 0 to 76 of every tile take the cancelling contributions.
CANCEL_VERTICES = 77
CANCEL_RANK = to_bits(-512.0)
CANCEL_TELEPORT = to_bits(-3.0)
CANCEL_DAMPING = to_bits(2.0)


def complement_fraction(bits):
    return bits ^ 0x7FFFFF


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def full_mantissa(rng):
    """Random inverse out-degree in [1/32, 1) with all 23 fraction bits random."""
    return (rng.randint(122, 126) << 23) | rng.getrandbits(23)


def inverse_degree(rng, degree, mode):
    if mode == "degree":
        return to_bits(1.0 / degree)
    if mode == "random":
        return full_mantissa(rng)
    if mode == "power":
        return (127 - rng.randint(0, 3)) << 23
    raise ValueError(mode)


def make_stream(rng, tile, destinations, mode, lead_without_head=0):
    """Edge words of one lane, sorted by source, closed by an end word.

    Sources are drawn from the tile's own vertices, so degrees vary. Words
    that are not heads carry random bits where the inverse out-degree would
    be, because the engine must ignore them. The first lead_without_head edges
    come before any head and so carry +0.
    """
    sources = sorted(gm.vertex_of(tile, rng.randrange(gm.TILE_VERTICES)) for _ in destinations)
    degrees = Counter(sources)
    words = []
    for position, (source, destination) in enumerate(zip(sources, destinations)):
        if position < lead_without_head:
            words.append(gm.edge_word(source, destination, rng.getrandbits(32), False))
            continue
        head = position == lead_without_head or source != sources[position - 1]
        if head:
            words.append(gm.edge_word(source, destination, inverse_degree(rng, degrees[source], mode), True))
        else:
            words.append(gm.edge_word(source, destination, rng.getrandbits(32), False))
    return words + [gm.END_WORD]


def uniform(rng, count):
    return [rng.randrange(4096) for _ in range(count)]


def with_hot_runs(rng, destinations, hot, runs, length):
    """Overwrite runs of consecutive destinations with one of the hot vertices."""
    for _ in range(runs):
        start = rng.randrange(len(destinations) - length)
        vertex = rng.choice(hot)
        destinations[start:start + length] = [vertex] * length
    return destinations


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------
# Each run NAME has three files of 64-bit words. NAME.steps.hex holds ten
# words a step, in the order the bench uses them. NAME.edges.hex holds the
# edge words of every scatter, lane after lane. NAME.ranks.hex holds, for
# every apply and tile, 256 triples of result words (expected, lowest and
# highest accepted).
#
# Step word 0 holds the kind [63:56], tile mask [55:48], flags [47:40] and an
# argument [31:0], which is INIT_RANK, the expected UPDATES or the model's
# RESIDUAL. Flag 0 of an apply marks every rank exact. Word 1 of an apply
# holds TELEPORT [63:32] and DAMPING [31:0]. Words 2 to 9 of a scatter hold
# each lane's offset [63:32] and length [31:0] in the edge file, and word 2
# of an apply its offset in the rank file.
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = gm.Engine()
        self.steps = []
        self.edges = []
        self.ranks = []

    def init(self, mask=gm.ALL_TILES, init_rank=INIT_RANK):
        self.model.init(mask, init_rank)
        self.steps.append([KIND_INIT << 56 | mask << 48 | init_rank] + [0] * 9)

    def scatter(self, mask, streams, kind=KIND_SCATTER):
        """streams[t] is lane t's word list (or None); returns the update count."""
        lanes = []
        for tile in range(gm.NUM_TILES):
            words = streams[tile] or []
            lanes.append(len(self.edges) << 32 | len(words))
            self.edges.extend(words)
        count = 0
        if kind == KIND_SCATTER:
            count = self.model.scatter(mask, [s or [] for s in streams])
        else:
            count = sum(len(s) - 1 for t, s in enumerate(streams) if s and mask >> t & 1)
        self.steps.append([kind << 56 | mask << 48 | count, count] + lanes)
        return count

    def apply(self, mask=gm.ALL_TILES, teleport=TELEPORT, damping=DAMPING, require_exact=False):
        result = self.model.apply(mask, teleport, damping)
        if require_exact and not result.exact:
            raise AssertionError("%s: an apply meant to be exact has an order-free sum" % self.name)
        flags = FLAG_EXACT if result.exact else 0
        self.steps.append([KIND_APPLY << 56 | mask << 48 | flags << 40 | result.residual,
                           teleport << 32 | damping, len(self.ranks)] + [0] * 7)
        for tile in range(gm.NUM_TILES):
            expected = gm.result_words(result.ranks[tile])
            low = gm.result_words(result.low[tile])
            high = gm.result_words(result.high[tile])
            for k in range(gm.RESULT_WORDS):
                self.ranks.extend([expected[k], low[k], high[k]])
        return result

    def reset(self):
        self.model.reset()

    def write(self):
        os.makedirs(OUT_DIR, exist_ok=True)
        contents = {"steps": [w for step in self.steps for w in step], "edges": self.edges, "ranks": self.ranks}
        for part, words in contents.items():
            path = os.path.join(OUT_DIR, "%s.%s.hex" % (self.name, part))
            with open(path, "w") as handle:
                handle.write("// generated by model/gen_cases.py, seed %d\n" % self.seed)
                for word in words or [0]:
                    handle.write("%016x\n" % word)


def full_scatter(case, count, mode="degree", mask=gm.ALL_TILES):
    streams = [make_stream(case.rng, t, uniform(case.rng, count), mode) if mask >> t & 1 else None
               for t in range(gm.NUM_TILES)]
    return case.scatter(mask, streams)


def probe(case):
    """Three edges and an end word on lane 0, reused by the reset sweeps."""
    streams = [None] * gm.NUM_TILES
    streams[0] = make_stream(case.rng, 0, uniform(case.rng, 3), "degree")
    case.scatter(0x01, streams, KIND_PROBE)


def cancellation_streams(rng, lanes):
    """Edges that make subtractions cancel to every depth in every tile.

    Each rank is CANCEL_RANK, a power of two, and each edge is a head, so
    every contribution is exactly the one wanted. Vertices of the first kind
    take one contribution, whose product with CANCEL_DAMPING lies 2^j units in
    the last place above or below -CANCEL_TELEPORT, so the teleport addition
    of apply cancels down to bit j. Vertices of the second kind take 1.5 and
    then -(1.5 +- 2^j units), so the accumulate addition cancels the same way.
    Lane lanes[k] serves the destination tiles 4k to 4k+3, so each vertex has
    one source tile and every sum is exact.
    """
    rank_scale = ((CANCEL_RANK >> 23) & 0xFF) - 127
    damping_scale = ((CANCEL_DAMPING >> 23) & 0xFF) - 127

    def inverse_degree(contribution):
        return (contribution ^ (CANCEL_RANK & 0x80000000)) - (rank_scale << 23)

    targets = {}
    for tile in range(gm.NUM_TILES):
        # 46 vertices for the teleport addition, 8 at random and 23 for accumulate
        index = 0
        for j in range(23):
            for sign in (1, -1):
                product = (CANCEL_TELEPORT ^ 0x80000000) + sign * (1 << j)
                targets[gm.vertex_of(tile, index)] = [inverse_degree(product - (damping_scale << 23))]
                index += 1
        for _ in range(8):
            product = (rng.randint(127, 129) << 23) | rng.getrandbits(23)
            targets[gm.vertex_of(tile, index)] = [inverse_degree(product - (damping_scale << 23))]
            index += 1
        for j in range(23):
            sign = 1 if j % 2 else -1
            first = to_bits(1.5)
            second = 0x80000000 | (first + sign * (1 << j))
            targets[gm.vertex_of(tile, index)] = [inverse_degree(first), inverse_degree(second)]
            index += 1
        assert index == CANCEL_VERTICES

    streams = [None] * gm.NUM_TILES
    for k, lane in enumerate(lanes):
        words = []
        position = 0
        for vertex, inverse_degrees in sorted(targets.items()):
            if gm.owner(vertex) // 4 != k:
                continue
            for inverse_degree in inverse_degrees:
                words.append(gm.edge_word(gm.vertex_of(lane, position), vertex, inverse_degree, True))
                position += 1
        streams[lane] = words + [gm.END_WORD]
    return streams


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def workload(case):
    case.init()
    full_scatter(case, 3000)
    case.apply()


def exact_one_tile(case):
    # Tile 5 scatters alone. In the first iteration every one of its vertices
    # receives an update, so its ranks are full-mantissa values in the second.
    # Across the run every bit of INIT_RANK, TELEPORT and DAMPING is both 0
    # and 1 in an init or apply of every tile.
    tile = 5
    case.init(init_rank=INIT_RANK_FULL)
    own = [gm.vertex_of(tile, i) for i in range(gm.TILE_VERTICES)]
    destinations = own + uniform(case.rng, 1000)
    case.rng.shuffle(destinations)
    streams = [None] * gm.NUM_TILES
    streams[tile] = make_stream(case.rng, tile, destinations, "random", lead_without_head=2)
    case.scatter(1 << tile, streams)
    case.apply(require_exact=True)
    # Runs of updates to one vertex make the picker hold back a repeated index.
    hot = uniform(case.rng, 3)
    destinations = with_hot_runs(case.rng, uniform(case.rng, 1500), hot, 12, 5)
    streams[tile] = make_stream(case.rng, tile, destinations, "random", lead_without_head=1)
    case.scatter(1 << tile, streams)
    case.apply(teleport=complement_fraction(TELEPORT), damping=complement_fraction(DAMPING), require_exact=True)

    # Tile 2 scatters from its new ranks; an init of tiles 0 to 3 alone then
    # clears their sums and ranks while tiles 4 to 7 keep theirs.
    streams = [None] * gm.NUM_TILES
    streams[2] = make_stream(case.rng, 2, uniform(case.rng, 1200), "random")
    case.scatter(1 << 2, streams)
    case.init(0x0F, to_bits(2.0 ** -11))
    # A teleport term near 1.4 and a negative damping set the sign and
    # exponent bits that the other applies leave at one value.
    case.apply(teleport=to_bits(2.0 ** 0.5), damping=to_bits(-0.4), require_exact=True)

    # Ranks near 2^-126 with no teleport term, so products and new ranks
    # below 2^-126 are flushed to zero. The rank's fraction is the complement
    # of the first init's.
    case.init(init_rank=to_bits(2.0 ** -122) | complement_fraction(INIT_RANK_FULL) & 0x7FFFFF)
    streams = [None] * gm.NUM_TILES
    streams[tile] = make_stream(case.rng, tile, uniform(case.rng, 1000), "random")
    case.scatter(1 << tile, streams)
    case.apply(teleport=0, require_exact=True)

    # Subtractions in every tile's adders that cancel to each depth
    case.init(init_rank=CANCEL_RANK)
    case.scatter((1 << 2) | (1 << tile), cancellation_streams(case.rng, (2, tile)))
    case.apply(teleport=CANCEL_TELEPORT, damping=CANCEL_DAMPING, require_exact=True)

    # Every lane sends heads of sources with different ranks, all to one
    # vertex of the next tile. The index rule halves the delivery rate, so
    # every scatter unit stalls with heads of two sources in its stages. Each
    # vertex has one source tile, so every sum is exact.
    streams = []
    for lane in range(gm.NUM_TILES):
        sources = sorted(case.rng.sample(range(CANCEL_VERTICES), STALL_EDGES))
        target = gm.vertex_of((lane + 1) % gm.NUM_TILES, gm.TILE_VERTICES - 1)
        streams.append([gm.edge_word(gm.vertex_of(lane, index), target, full_mantissa(case.rng), True)
                        for index in sources] + [gm.END_WORD])
    case.scatter(gm.ALL_TILES, streams)
    case.apply(require_exact=True)


def representable(case):
    for init_rank in (to_bits(2.0 ** -12), to_bits(2.0 ** -9)):
        case.init(init_rank=init_rank)
        full_scatter(case, 800, "power")
        case.apply(require_exact=True)
    # A rank whose fraction ends in binary 11, scaled by powers of two, times
    # a damping of 0.75 lies exactly halfway between two FP32 values, so a
    # vertex with one update checks the multiplier's round-to-even and its
    # sticky bit. Vertices with more updates have order-free sums.
    case.init(init_rank=to_bits(2.0 ** -12) | 3)
    full_scatter(case, 800, "power")
    case.apply(teleport=0, damping=to_bits(0.75))

    # More than 2^16 updates in one scatter carry into the high halves of the
    # engine's update totals and of UPDATES.
    case.init(init_rank=to_bits(2.0 ** -14))
    full_scatter(case, 8200, "power")
    case.apply(require_exact=True)


def backpressure(case):
    # Every lane also sends runs to four shared vertices, so heads of one
    # index meet in the output queues.
    case.init()
    hot = uniform(case.rng, 4)
    streams = [make_stream(case.rng, t, with_hot_runs(case.rng, uniform(case.rng, 600), hot, 10, 4), "degree")
               for t in range(gm.NUM_TILES)]
    case.scatter(gm.ALL_TILES, streams)
    case.apply()

    # Lanes 0 and 2 send every edge to local index 0 of tile 0 and lane 1 to
    # local index 1, so each delivery from lane 2 bars the head of lane 0
    # (counterexample C1 of the protocol models).
    case.init()
    streams = [None] * gm.NUM_TILES
    for lane, index in ((0, 0), (1, 1), (2, 0)):
        streams[lane] = make_stream(case.rng, lane, [gm.vertex_of(0, index)] * 600, "power")
    case.scatter(0x07, streams)

    # Lanes 3 and 7 send to local index 0 of one tile and lanes 4 to 6 to
    # indices 1 to 3, stepping through the tiles together. Without its
    # reservation a queue then passes lane 3's FIFO over for as long as the
    # other four last. With C1's three lanes a FIFO is passed over only while
    # both others stay nonempty, and a queue whose reservation never cleared
    # was not seen there in simulation. The step draws from a generator of its
    # own, so the steps after it keep the streams that they had without it.
    rng = random.Random(case.seed + 1000)
    streams = [None] * gm.NUM_TILES
    for lane, index in ((3, 0), (4, 1), (5, 2), (6, 3), (7, 0)):
        destinations = [gm.vertex_of(tile, index) for tile in range(gm.NUM_TILES) for _ in range(FIVE_LANE_EDGES)]
        streams[lane] = make_stream(rng, lane, destinations, "power")
    case.scatter(0xF8, streams)

    # Lanes 1 and 2 of the south row start together with runs to one vertex
    # of tile 3, so its queue holds two heads of one index (counterexample C2).
    streams = [None] * gm.NUM_TILES
    target = gm.vertex_of(3, case.rng.randrange(gm.TILE_VERTICES))
    for lane in (1, 2):
        streams[lane] = make_stream(case.rng, lane, [target] * 4, "power")
    case.scatter(0x06, streams)

    # Every lane sends every edge to tile 0, so all eight FIFOs of its queue
    # stay full and each source waits its turn.
    streams = [make_stream(case.rng, t, [gm.vertex_of(0, case.rng.randrange(gm.TILE_VERTICES)) for _ in range(300)],
                           "power")
               for t in range(gm.NUM_TILES)]
    case.scatter(gm.ALL_TILES, streams)
    case.apply(require_exact=True)


def uneven(case):
    # Lane 6 holds its last edge back until every other lane has ended. That
    # edge is a head whose destination gets no other update. The init before
    # the second scatter gives it certain ranks to read.
    case.init()
    lengths = [900, 40, 1300, 0, 600, 1200, 1300, 250]
    streams = [make_stream(case.rng, t, uniform(case.rng, n), "degree") for t, n in enumerate(lengths)]
    used = {gm.edge_fields(w)[2] for s in streams for w in s if not gm.is_end(w)}
    lonely = next(v for v in range(4096) if v not in used)
    last_source = gm.vertex_of(6, gm.TILE_VERTICES - 1)
    streams[6] = [w for w in streams[6] if gm.edge_fields(w)[1] != last_source]
    streams[6].insert(-1, gm.edge_word(last_source, lonely, to_bits(0.75), True))
    case.scatter(gm.ALL_TILES, streams)
    case.apply()
    case.init()
    lengths = [100, 0, 300, 50, 0, 200, 80, 10]
    streams = [make_stream(case.rng, t, uniform(case.rng, n), "degree") for t, n in enumerate(lengths)]
    case.scatter(gm.ALL_TILES, streams)
    # Each tile applies alone, so that its own done ends the command.
    for tile in range(gm.NUM_TILES):
        case.apply(1 << tile)


def reset_core(case):
    probe(case)
    case.init()
    full_scatter(case, 1500)
    case.reset()
    case.init()
    full_scatter(case, 400)
    case.apply()
    case.reset()
    case.init()
    full_scatter(case, 400)
    case.apply()


def reset_apb(case):
    probe(case)
    case.init()
    full_scatter(case, 1500)
    case.apply()
    case.init()
    full_scatter(case, 400)
    case.apply()


def reset_both(case):
    # The first pair of resets falls in a scatter, the second in an apply.
    case.init()
    full_scatter(case, 800)
    case.reset()
    for _ in range(2):
        case.init()
        full_scatter(case, 400)
        case.apply()
    case.reset()
    case.init()
    full_scatter(case, 400)
    case.apply()


def commands(case):
    # Lanes outside the scatter mask offer a lone end word, which must wait.
    case.reset()
    case.init()
    mask = 0x5A
    streams = [make_stream(case.rng, t, uniform(case.rng, 300), "degree") if mask >> t & 1 else [gm.END_WORD]
               for t in range(gm.NUM_TILES)]
    case.scatter(mask, streams)
    case.apply()


def bist(case):
    # Full-mantissa ranks and inverse out-degrees, so that about four products
    # in five carry into the exponent in every tile's multiplier.
    case.reset()
    case.init(init_rank=INIT_RANK_FULL)
    full_scatter(case, 300, "random")
    case.apply()


def idle(case):
    case.init()


def two_scatter(case):
    case.init()
    full_scatter(case, 3000, mask=0x03)
    case.apply()


RUNS = [workload, exact_one_tile, representable, backpressure, uneven, reset_core, reset_apb,
        reset_both, commands, bist, idle, two_scatter]


def main():
    gm.check_fp32()
    gm.check_interrupts()
    for number, run in enumerate(RUNS):
        case = Case(run.__name__, SEED + number)
        run(case)
        case.write()
        print("%-16s %3d steps %6d edge words %6d rank words" %
              (case.name, len(case.steps), len(case.edges), len(case.ranks)))


if __name__ == "__main__":
    main()
