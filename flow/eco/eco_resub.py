# ----------------------------------------------------------------------------
# eco_resub.py : small expressions over existing nets by signatures
# ----------------------------------------------------------------------------
def popcount(value):
    return bin(value).count("1")


class Resub:
    """Splits of a target signature: literal OR rest, literal AND rest, cube OR rest, literal XOR rest.

    Each literal is an existing net in either polarity, and the rest is solved
    on the patterns that still matter. Signatures only propose: the caller
    proves every expression before it uses one.
    """

    def __init__(self, divisors, mask, branch=(8, 8, 6, 6, 4, 3), cube_starts=12, cube_literals=60, cube_size=4,
                 limit=12, work=400000):
        """divisors: name -> signature of the net."""
        self.mask = mask
        self.branch = branch
        self.cube_starts = cube_starts
        self.cube_size = cube_size
        self.cube_literals = cube_literals
        self.work = work
        self.limit = limit
        self.literals = []
        seen = set()
        for name in sorted(divisors):
            signature = divisors[name]
            if signature in (0, mask):
                continue
            for inverted in (False, True):
                value = signature ^ mask if inverted else signature
                if value in seen:
                    continue
                seen.add(value)
                expression = ("not", ("var", name)) if inverted else ("var", name)
                self.literals.append((value, expression, 0.5 if inverted else 0.0))
        self.by_value = {value: (expression, cost) for value, expression, cost in self.literals}
        self.memo = {}

    def solve(self, target, depth):
        """Up to limit expressions (cost, expression) for target on every pattern."""
        self.depth = depth
        self.work_left = self.work
        return self._solve(target & self.mask, self.mask, depth)

    def _solve(self, target, care, depth):
        key = (target & care, care, depth)
        if key in self.memo:
            return self.memo[key]
        found = []
        onset = target & care
        offset = ~target & care
        if onset == 0:
            found.append((0.0, ("const", 0)))
        elif offset == 0:
            found.append((0.0, ("const", 1)))
        for value, expression, cost in self.literals:
            if (value ^ target) & care == 0:
                found.append((cost, expression))
        # The search is bounded by literal scans rather than by time, so
        # that every run finds the same expressions.
        if depth > 0 and self.work_left > 0 and not any(cost == 0.0 for cost, _ in found):
            self.work_left -= 4 * len(self.literals) + self.cube_starts * self.cube_size * self.cube_literals
            found.extend(self._split(target, care, onset, offset, depth))
        found.sort(key=lambda item: (item[0], repr(item[1])))
        result = found[:self.limit]
        self.memo[key] = result
        return result

    def _cubes(self, onset, offset):
        meeting = sorted((item for item in self.literals if item[0] & onset),
                         key=lambda item: (-popcount(item[0] & onset), popcount(item[0] & offset), repr(item[1])))
        meeting = meeting[:self.cube_literals]
        cubes = {}
        for value, expression, cost in meeting[:self.cube_starts]:
            size = 1
            while value & offset and size < self.cube_size:
                best = None
                for other, other_expression, other_cost in meeting:
                    kept = popcount(value & other & onset)
                    if not kept:
                        continue
                    score = (kept / (popcount(value & other & offset) + 1), -other_cost, repr(other_expression))
                    if best is None or score > best[0]:
                        best = (score, other, other_expression, other_cost)
                if best is None or value & best[1] == value:
                    break
                value &= best[1]
                expression = ("and", expression, best[2])
                cost += 1 + best[3]
                size += 1
            if value & offset == 0 and value & onset:
                if value not in cubes or cubes[value][3] > cost:
                    cubes[value] = (popcount(value & onset), value, expression, cost)
        return sorted(cubes.values(), key=lambda item: (-item[0], item[3], repr(item[2])))

    def _split(self, target, care, onset, offset, depth):
        found = []
        level = self.depth - depth
        branch = self.branch[min(level, len(self.branch) - 1)]
        implying = []
        covering = []
        for value, expression, cost in self.literals:
            if value & offset == 0 and value & onset:
                implying.append((popcount(value & onset), value, expression, cost))
            if ~value & onset == 0 and ~value & offset:
                covering.append((popcount(~value & offset), value, expression, cost))
        implying.sort(key=lambda item: (-item[0], item[3], repr(item[2])))
        covering.sort(key=lambda item: (-item[0], item[3], repr(item[2])))

        # literal OR rest
        for _, value, expression, cost in implying[:branch]:
            for rest_cost, rest in self._solve(target, care & ~value, depth - 1)[:2]:
                found.append((1 + cost + rest_cost, ("or", expression, rest)))

        # literal AND rest
        for _, value, expression, cost in covering[:branch]:
            for rest_cost, rest in self._solve(target, care & value, depth - 1)[:2]:
                found.append((1 + cost + rest_cost, ("and", expression, rest)))

        # cube OR rest: each cube starts from a literal that meets the onset
        # and takes the literals that drop the most offset and keep the onset
        if depth >= 1:
            for _, value, expression, cost in self._cubes(onset, offset)[:branch]:
                for rest_cost, rest in self._solve(target, care & ~value, depth - 1)[:2]:
                    found.append((1 + cost + rest_cost, ("or", expression, rest)))

        # literal XOR rest
        if care == self.mask:
            for value, expression, cost in self.literals:
                other = self.by_value.get(target ^ value)
                if other is not None:
                    found.append((1 + cost + other[1], ("xor", expression, other[0])))
        return found
