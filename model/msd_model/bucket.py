# ==============================================================================
# bucket.py    Severity classes, bucket store and flush order
# ==============================================================================

from .regions import Record

STORE_RECORDS = 128
SEVERITIES = 16


def severity(value, error_thresholds, size_thresholds):
    record = Record.decode(value)
    size = min(255, record.length + record.tracks)
    e = sum(1 for threshold in error_thresholds if record.errors >= threshold)
    s = sum(1 for threshold in size_thresholds if size >= threshold)
    return 4 * e + s


class Bucket:
    def __init__(self, error_thresholds=(8, 32, 128), size_thresholds=(2, 8, 32)):
        self.error_thresholds = tuple(error_thresholds)
        self.size_thresholds = tuple(size_thresholds)
        self.lists = [[] for _ in range(SEVERITIES)]
        self.drops = 0
        self.replaced = 0
        self.full = False

    def __len__(self):
        return sum(len(entries) for entries in self.lists)

    def insert(self, value):
        level = severity(value, self.error_thresholds, self.size_thresholds)
        if len(self) < STORE_RECORDS:
            self.lists[level].append(value)
            return
        self.full = True
        self.drops += 1
        lowest = min(index for index in range(SEVERITIES) if self.lists[index])
        if level > lowest:
            self.lists[lowest].pop(0)
            self.lists[level].append(value)
            self.replaced += 1

    def flush(self):
        words = [value for level in reversed(range(SEVERITIES))
                 for value in self.lists[level]]
        self.lists = [[] for _ in range(SEVERITIES)]
        return words + [0]
