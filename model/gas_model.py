# ----------------------------------------------------------------------------
# gas_model.py : reference model of one engine iteration
# ----------------------------------------------------------------------------
"""Reference model of the engine as seen at its ports and registers.

Every FP32 operation is the engine's own (fp32.py), so a run in which the
order of additions is fixed is predicted bit for bit. Where the crossbar
leaves the order free, each rank is given as an interval from the error
bound of the interface specification, section 5.
"""

from fractions import Fraction

from fp32 import fp_abs, fp_add, fp_mul, fp_negate

NUM_TILES = 8
TILE_VERTICES = 512
RESULT_WORDS = 256
ALL_TILES = (1 << NUM_TILES) - 1

OP_INIT = 0
OP_SCATTER = 1
OP_APPLY = 2
OP_BIST = 3

END_WORD = 1 << 63
HEAD_BIT = 1 << 62
POSITIVE_ZERO = 0


# ----------------------------------------------------------------------------
# Vertex ownership
# ----------------------------------------------------------------------------
def owner(vertex):
    return (vertex ^ (vertex >> 3) ^ (vertex >> 6) ^ (vertex >> 9)) & 7


def local_index(vertex):
    return (vertex >> 3) & 0x1FF


def vertex_of(tile, index):
    low = tile ^ (index & 7) ^ ((index >> 3) & 7) ^ ((index >> 6) & 7)
    return (index << 3) | low


# ----------------------------------------------------------------------------
# Edge and result words
# ----------------------------------------------------------------------------
def edge_word(source, destination, inverse_degree, head):
    word = (source & 0xFFF) << 44 | (destination & 0xFFF) << 32 | (inverse_degree & 0xFFFFFFFF)
    return word | HEAD_BIT if head else word


def is_end(word):
    return bool(word & END_WORD)


def edge_fields(word):
    """Head flag, source, destination and inverse out-degree of an edge word."""
    return bool(word & HEAD_BIT), (word >> 44) & 0xFFF, (word >> 32) & 0xFFF, word & 0xFFFFFFFF


def result_words(values):
    """Pack 512 FP32 values of one tile into its 256 result words."""
    return [values[2 * k] | values[2 * k + 1] << 32 for k in range(RESULT_WORDS)]


# ----------------------------------------------------------------------------
# Exact values and intervals
# ----------------------------------------------------------------------------
def value(bits):
    """Exact value of an encoding; subnormals read as zero."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def unit_in_last_place(x):
    """Spacing of FP32 values at a positive value x."""
    exponent = 0
    while x >= 2:
        x /= 2
        exponent += 1
    while x < 1:
        x *= 2
        exponent -= 1
    return Fraction(2) ** (exponent - 23)


def lowest_bit(bits):
    """Value of the lowest set bit of a normal encoding's significand."""
    significand = (1 << 23) | (bits & 0x7FFFFF)
    trailing = (significand & -significand).bit_length() - 1
    return Fraction(2) ** (((bits >> 23) & 0xFF) - 150 + trailing)


def normal_at_or_above(x):
    """Smallest non-negative normal encoding not below x."""
    if x <= 0:
        return POSITIVE_ZERO
    bits = 0x00800000
    step = 1 << 30
    # binary search over positive encodings, which are ordered like their values
    while step:
        if bits + step < 0x7F800000 and value(bits + step) < x:
            bits += step
        step >>= 1
    return bits if value(bits) >= x else bits + 1


def normal_at_or_below(x):
    """Largest non-negative encoding not above x."""
    if x < value(0x00800000):
        return POSITIVE_ZERO
    above = normal_at_or_above(x)
    return above if value(above) == x else above - 1


# ----------------------------------------------------------------------------
# Residual
# ----------------------------------------------------------------------------
def tile_residual(new_ranks, old_ranks):
    partial = [POSITIVE_ZERO] * 4
    for index in range(TILE_VERTICES):
        change = fp_abs(fp_add(new_ranks[index], fp_negate(old_ranks[index])))
        partial[index % 4] = fp_add(partial[index % 4], change)
    return fp_add(fp_add(partial[0], partial[1]), fp_add(partial[2], partial[3]))


def engine_residual(tile_residuals, mask):
    total = POSITIVE_ZERO
    for tile in range(NUM_TILES):
        total = fp_add(total, tile_residuals[tile] if mask >> tile & 1 else POSITIVE_ZERO)
    return total


# ----------------------------------------------------------------------------
# Order rule
# ----------------------------------------------------------------------------
def order_is_fixed(updates):
    """Whether every order that the crossbar may give a vertex's updates is the same.

    Updates are (scatter, source tile, value) in the order the source streams
    hold them. Updates from one source tile keep that order, and scatters do not
    overlap, so the order is free only between source tiles within one scatter.
    A +0 update leaves any non-negative sum unchanged and is left out.
    """
    sources = {}
    for scatter, source, bits in updates:
        if value(bits) != 0:
            sources.setdefault(scatter, set()).add(source)
    return all(len(tiles) <= 1 for tiles in sources.values())


def sums_are_representable(updates):
    """Whether every partial sum, in any order, is exact in 24 bits."""
    encodings = [bits for _, _, bits in updates if value(bits) != 0]
    if not encodings:
        return True
    grain = min(lowest_bit(bits) for bits in encodings)
    return sum(value(bits) for bits in encodings) / grain < 1 << 24


def canonical_sum(updates):
    """The model's sum: by scatter, then by source tile, each source in stream order."""
    ordered = sorted(enumerate(updates), key=lambda item: (item[1][0], item[1][1], item[0]))
    total = POSITIVE_ZERO
    for _, (_, _, bits) in ordered:
        total = fp_add(total, bits)
    return total


def sum_bound(updates):
    """Section 5 bound on the difference between two orders of one sum."""
    values = [value(bits) for _, _, bits in updates if value(bits) > 0]
    if len(values) < 2:
        return Fraction(0)
    return 2 * (len(values) - 1) * Fraction(1, 1 << 24) * sum(values)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class ApplyResult:
    """Expected outcome of one apply."""

    def __init__(self, mask):
        self.mask = mask
        self.ranks = [[POSITIVE_ZERO] * TILE_VERTICES for _ in range(NUM_TILES)]
        self.low = [[POSITIVE_ZERO] * TILE_VERTICES for _ in range(NUM_TILES)]
        self.high = [[POSITIVE_ZERO] * TILE_VERTICES for _ in range(NUM_TILES)]
        self.exact = True
        self.tile_residuals = [POSITIVE_ZERO] * NUM_TILES
        self.residual = POSITIVE_ZERO


class Engine:
    """Architectural state of the engine: ranks, and the updates behind each sum.

    A rank that an order-free apply left inside an interval is marked
    uncertain. The specification bounds only the order of additions, so a
    scatter may not read such a rank; an init must come first.
    """

    def __init__(self):
        self.ranks = None
        self.certain = None
        self.updates = None
        self.scatters = 0

    def reset(self):
        """Core reset or BIST: ranks and sums are undefined until an init."""
        self.ranks = None
        self.certain = None
        self.updates = None

    def init(self, mask, init_rank):
        if self.ranks is None:
            self.ranks = [None] * NUM_TILES
            self.certain = [None] * NUM_TILES
            self.updates = [None] * NUM_TILES
        for tile in range(NUM_TILES):
            if mask >> tile & 1:
                self.ranks[tile] = [init_rank] * TILE_VERTICES
                self.certain[tile] = [True] * TILE_VERTICES
                self.updates[tile] = [[] for _ in range(TILE_VERTICES)]

    def scatter(self, mask, streams):
        """Run a scatter; streams[t] holds lane t's words up to its end word. Returns the update count."""
        self.scatters += 1
        count = 0
        for tile in range(NUM_TILES):
            if not mask >> tile & 1:
                continue
            product = POSITIVE_ZERO
            for word in streams[tile]:
                if is_end(word):
                    break
                head, source, destination, inverse_degree = edge_fields(word)
                if head:
                    if owner(source) != tile:
                        raise ValueError("source %03x is not owned by tile %d" % (source, tile))
                    if not self.certain[tile][local_index(source)]:
                        raise ValueError("scatter reads rank %03x, which an order-free apply left uncertain" % source)
                    product = fp_mul(self._rank(tile, local_index(source)), inverse_degree)
                target = self.updates[owner(destination)]
                if target is None:
                    raise ValueError("update to a tile whose sums are undefined")
                target[local_index(destination)].append((self.scatters, tile, product))
                count += 1
            else:
                raise ValueError("lane %d has no end word" % tile)
        return count & 0xFFFFFFFF

    def apply(self, mask, teleport, damping):
        result = ApplyResult(mask)
        slack = value(damping)
        for tile in range(NUM_TILES):
            if not mask >> tile & 1:
                continue
            old = [self._rank(tile, index) for index in range(TILE_VERTICES)]
            new = []
            certain = []
            for index in range(TILE_VERTICES):
                updates = self.updates[tile][index]
                rank = fp_add(teleport, fp_mul(damping, canonical_sum(updates)))
                new.append(rank)
                result.ranks[tile][index] = rank
                certain.append(order_is_fixed(updates) or sums_are_representable(updates))
                if certain[-1]:
                    result.low[tile][index] = rank
                    result.high[tile][index] = rank
                else:
                    # The ulp is taken at the top of the interval, since the two ranks
                    # may lie in neighbouring binades.
                    spread = slack * sum_bound(updates)
                    spread += unit_in_last_place(value(rank) + spread)
                    result.low[tile][index] = normal_at_or_above(value(rank) - spread)
                    result.high[tile][index] = normal_at_or_below(value(rank) + spread)
                    result.exact = False
            result.tile_residuals[tile] = tile_residual(new, old)
            self.ranks[tile] = new
            self.certain[tile] = certain
            self.updates[tile] = [[] for _ in range(TILE_VERTICES)]
        result.residual = engine_residual(result.tile_residuals, mask)
        return result

    def _rank(self, tile, index):
        if self.ranks is None or self.ranks[tile] is None:
            raise ValueError("rank of tile %d read before init" % tile)
        return self.ranks[tile][index]


# ----------------------------------------------------------------------------
# Interrupt registers
# ----------------------------------------------------------------------------
IRQ_DONE = 1 << 0
IRQ_REFUSED = 1 << 1


def command_accepted(op, mask, busy, core_reset):
    """Whether a COMMAND write is accepted (interface specification, section 4.1)."""
    return not busy and not core_reset and (op == OP_BIST or mask != 0)


class Interrupts:
    """IRQ_STATUS, IRQ_ENABLE and irq as the APB side holds them.

    A core reset alone leaves them as they are, and an APB reset clears them.
    Refused writes to other registers change nothing here.
    """

    def __init__(self):
        self.apb_reset()

    def apb_reset(self):
        self.status = 0
        self.enable = 0

    def command(self, op, mask, busy, core_reset):
        accepted = command_accepted(op, mask, busy, core_reset)
        if not accepted:
            self.status |= IRQ_REFUSED
        return accepted

    def completion(self):
        self.status |= IRQ_DONE

    def write_status(self, data):
        self.status &= ~data

    def write_enable(self, data):
        self.enable = data & (IRQ_DONE | IRQ_REFUSED)

    def irq(self):
        return bool(self.status & self.enable)


# Register sequences worked by hand from the interface specification, section
# 4: each step gives the event and IRQ_STATUS and irq after it. A command is
# (op, mask, busy, core_reset).
INTERRUPT_HAND_CASES = [
    ("enable", IRQ_DONE, 0, False),
    ("command", (OP_INIT, 0x00, False, False), IRQ_REFUSED, False),
    ("enable", IRQ_DONE | IRQ_REFUSED, IRQ_REFUSED, True),
    ("status", 0, IRQ_REFUSED, True),
    ("status", IRQ_DONE, IRQ_REFUSED, True),
    ("status", IRQ_REFUSED, 0, False),
    ("command", (OP_BIST, 0x00, False, False), 0, False),
    ("completion", None, IRQ_DONE, True),
    ("command", (OP_SCATTER, 0xFF, True, False), IRQ_DONE | IRQ_REFUSED, True),
    ("enable", IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, True),
    ("status", IRQ_REFUSED, IRQ_DONE, False),
    ("command", (OP_BIST, 0xFF, True, False), IRQ_DONE | IRQ_REFUSED, True),
    ("status", IRQ_DONE | IRQ_REFUSED, 0, False),
    ("command", (OP_APPLY, 0x01, False, True), IRQ_REFUSED, True),
    ("core_reset", None, IRQ_REFUSED, True),
    ("apb_reset", None, 0, False),
]


def check_interrupts():
    """Raise if the register model disagrees with any hand sequence."""
    registers = Interrupts()
    for step, (event, argument, status, irq) in enumerate(INTERRUPT_HAND_CASES):
        if event == "enable":
            registers.write_enable(argument)
        elif event == "status":
            registers.write_status(argument)
        elif event == "command":
            registers.command(*argument)
        elif event == "completion":
            registers.completion()
        elif event == "apb_reset":
            registers.apb_reset()
        elif event != "core_reset":
            raise ValueError("unknown event %s" % event)
        if registers.status != status or registers.irq() != irq:
            raise AssertionError("interrupt step %d (%s): IRQ_STATUS %d, irq %d, expected %d and %d" %
                                 (step, event, registers.status, registers.irq(), status, irq))


# ----------------------------------------------------------------------------
# Arithmetic hand cases
# ----------------------------------------------------------------------------
# Operands and results worked by hand from the interface specification,
# section 5: ties to even, flush of subnormal inputs, flush after rounding
# with an unbounded exponent, signed zeros and overflow.
FP32_HAND_CASES = [
    ("add", 0x3F800000, 0x3F800000, 0x40000000),
    ("add", 0x3F800000, 0x33800000, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("add", 0x3F800000, 0x33800001, 0x3F800001),
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("add", 0xBF800000, 0x3F800000, 0x00000000),
    ("add", 0x00000001, 0x00000001, 0x00000000),
    ("add", 0x3F800000, 0x007FFFFF, 0x3F800000),
    ("add", 0x00800001, 0x80800000, 0x00000000),
    ("add", 0x80800001, 0x00800000, 0x80000000),
    ("add", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("add", 0x3F800000, 0xB3000000, 0x3F800000),
    ("add", 0x3F800000, 0xB3040000, 0x3F7FFFFF),
    ("mul", 0x3FC00000, 0x3FC00000, 0x40100000),
    ("mul", 0x3F800001, 0x3F800001, 0x3F800002),
    ("mul", 0x3F800001, 0x3FC00000, 0x3FC00002),
    ("mul", 0x1F800000, 0x1F800000, 0x00000000),
    ("mul", 0x9F800000, 0x1F800000, 0x80000000),
    ("mul", 0x3F7FFFFE, 0x00800001, 0x00800000),
    ("mul", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("mul", 0x3F800000, 0x00400000, 0x00000000),
]


def check_fp32():
    """Raise if fp32.py disagrees with any hand case."""
    for operation, a, b, expected in FP32_HAND_CASES:
        got = fp_add(a, b) if operation == "add" else fp_mul(a, b)
        if got != expected:
            raise AssertionError("fp_%s(%08x, %08x) = %08x, expected %08x" % (operation, a, b, got, expected))
