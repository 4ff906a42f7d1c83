# ==============================================================================
# detector.py    EPR4 Viterbi detector of one lane block
# ==============================================================================

METRIC_MASK = 1023
SURVIVOR_DEPTH = 32
DECISION_DELAY = SURVIVOR_DEPTH - 1
MARGIN_DELAY = 3


def symbol(bit):
    return 2 * bit - 1


def level(state, branch):
    return 6 * (symbol(state >> 2 & 1) + symbol(state >> 1 & 1)
                - symbol(state & 1) - symbol(branch))


def branch_metric(sample, target):
    return min(127, (sample - target) ** 2 // 4)


def less(a, b):
    """Modulo-1024 comparison of two path metrics: a is smaller than b."""
    return (a - b) & METRIC_MASK >= 512


def signed_difference(a, b):
    difference = (a - b) & METRIC_MASK
    return difference - 1024 if difference >= 512 else difference


def best_state(metrics):
    def pick(left, right):
        return right if less(metrics[right], metrics[left]) else left
    return pick(pick(pick(0, 1), pick(2, 3)), pick(pick(4, 5), pick(6, 7)))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
LEVELS = [[level(t, b) for b in (0, 1)] for t in range(8)]
PREDECESSORS = [(2 * (t % 4), 2 * (t % 4) + 1) for t in range(8)]
METRIC_TABLE = {y: [[branch_metric(y, LEVELS[t][b]) for b in (0, 1)]
                    for t in range(8)]
                for y in range(-32, 32)}


# ------------------------------------------------------------------------------
# Block run
# ------------------------------------------------------------------------------
class BlockResult:
    """Decided bits and margins, both indexed by the step of the bit itself.

    decisions[s] exists for s + 31 < steps, margins[s] for s + 3 < steps.
    """

    def __init__(self, steps, decisions, margins):
        self.steps = steps
        self.decisions = decisions
        self.margins = margins


def acs_step(metrics, sample):
    """One add-compare-select step: new metrics, decisions, c1 - c0 per state."""
    table = METRIC_TABLE[sample]
    new_metrics = [0] * 8
    decisions = [0] * 8
    differences = [0] * 8
    for t in range(8):
        p0, p1 = PREDECESSORS[t]
        c0 = (metrics[p0] + table[t][0]) & METRIC_MASK
        c1 = (metrics[p1] + table[t][1]) & METRIC_MASK
        differences[t] = signed_difference(c1, c0)
        if less(c1, c0):
            new_metrics[t] = c1
            decisions[t] = 1
        else:
            new_metrics[t] = c0
    return new_metrics, decisions, differences


def run_block(samples):
    metrics = [0] * 8
    rows = [0] * 8
    decisions = []
    margins = []
    for step, sample in enumerate(samples):
        metrics, selected, differences = acs_step(metrics, sample)
        rows = [((rows[PREDECESSORS[t][selected[t]]] << 1) | (t >> 2)) & 0xFFFFFFFF
                for t in range(8)]

        # best state, decided bit and margin
        best = best_state(metrics)
        if step >= DECISION_DELAY:
            decisions.append(rows[best] >> DECISION_DELAY & 1)
        if step >= MARGIN_DELAY:
            margins.append(min(127, abs(differences[best])))
    return BlockResult(len(samples), decisions, margins)
