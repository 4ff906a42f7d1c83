# ==============================================================================
# histogram.py    Per-track per-wedge saturating counters
# ==============================================================================

COUNTER_LIMIT = 0xFFFF
BIT_ERRORS, EVENTS, BURSTS, NEAR_FAILURES = range(4)


class TrackHistogram:
    def __init__(self, track):
        self.track = track
        self.totals = {}

    def add(self, wedge, counter, amount=1):
        self.totals.setdefault(wedge, [0, 0, 0, 0])[counter] += amount

    @property
    def saturated(self):
        return any(value > COUNTER_LIMIT
                   for counters in self.totals.values() for value in counters)

    def entry(self, wedge):
        counters = self.totals.get(wedge, [0, 0, 0, 0])
        value = 0
        for index, count in enumerate(counters):
            value |= min(COUNTER_LIMIT, count) << (16 * index)
        return value

    def entries(self):
        """Nonzero entries by wedge."""
        result = {}
        for wedge in sorted(self.totals):
            value = self.entry(wedge)
            if value:
                result[wedge] = value
        return result


def fill(histogram, wedges, err, nf, clusters):
    for position, flag in enumerate(err):
        if flag:
            histogram.add(wedges[position], BIT_ERRORS)
        if nf[position]:
            histogram.add(wedges[position], NEAR_FAILURES)
    for _, last in clusters.events:
        histogram.add(wedges[last], EVENTS)
    for _, last in clusters.bursts:
        histogram.add(wedges[last], BURSTS)
