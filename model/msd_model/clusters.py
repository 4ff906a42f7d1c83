# ==============================================================================
# clusters.py    Error events, defect clusters, bursts and spans
# ==============================================================================

BURST_LENGTH = 8
ERROR_LIMIT = 255
CLASS_NAMES = ("CLASS_1", "CLASS_2", "CLASS_3", "CLASS_4", "CLASS_8")


def effective_gap(gap):
    return gap if gap else 1


def clusters(positions, gap):
    """Maximal runs of sorted positions whose neighbours are at most gap apart."""
    gap = effective_gap(gap)
    runs = []
    for position in positions:
        if runs and position - runs[-1][1] <= gap:
            runs[-1][1] = position
        else:
            runs.append([position, position])
    return [tuple(run) for run in runs]


def event_class(length):
    if length >= 8:
        return 4
    if length >= 4:
        return 3
    return length - 1


class Span:
    def __init__(self, first, last, errors):
        self.first = first
        self.last = last
        self.errors = errors

    def __repr__(self):
        return "Span(%d, %d, %d)" % (self.first, self.last, self.errors)

    def __eq__(self, other):
        return (self.first, self.last, self.errors) == \
            (other.first, other.last, other.errors)


class TrackClusters:
    def __init__(self, err, nf, gap):
        error_positions = [p for p, flag in enumerate(err) if flag]
        defect_positions = [p for p in range(len(err)) if err[p] or nf[p]]
        error_set = set(error_positions)

        self.events = clusters(error_positions, gap)
        self.bursts = []
        self.spans = []
        for first, last in clusters(defect_positions, gap):
            if last - first + 1 < BURST_LENGTH:
                continue
            self.bursts.append((first, last))
            errors = sum(1 for p in range(first, last + 1) if p in error_set)
            self.spans.append(Span(first, last, min(ERROR_LIMIT, errors)))

    def class_counts(self):
        counts = [0] * 5
        for first, last in self.events:
            counts[event_class(last - first + 1)] += 1
        return counts


def merge_spans(spans, pad_along):
    merged = []
    for span in spans:
        if merged and span.first - merged[-1].last <= pad_along:
            previous = merged[-1]
            previous.last = max(previous.last, span.last)
            previous.errors = min(ERROR_LIMIT, previous.errors + span.errors)
        else:
            merged.append(Span(span.first, span.last, span.errors))
    return merged
