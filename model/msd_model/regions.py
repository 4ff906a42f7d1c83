# ==============================================================================
# regions.py    Region records, tables and the track sweep
# ==============================================================================

UNIT = 128
TABLE_RECORDS = 128
TRACK_MASK = 0xFFFFF
POSITION_MASK = 0x3FFFFFF


# ------------------------------------------------------------------------------
# Record format
# ------------------------------------------------------------------------------
class Record:
    def __init__(self, start, length, first_track, tracks, errors, truncated=0):
        self.start = start
        self.length = length
        self.first_track = first_track
        self.tracks = tracks
        self.errors = errors
        self.truncated = truncated

    def encode(self):
        return ((self.start & 0x7FFFF) << 45
                | min(1023, self.length) << 35
                | (self.first_track & TRACK_MASK) << 15
                | min(63, self.tracks) << 9
                | min(255, self.errors) << 1
                | (self.truncated & 1))

    @classmethod
    def decode(cls, value):
        return cls(value >> 45 & 0x7FFFF, value >> 35 & 0x3FF,
                   value >> 15 & TRACK_MASK, value >> 9 & 0x3F,
                   value >> 1 & 0xFF, value & 1)

    @property
    def first(self):
        return self.start * UNIT

    @property
    def last(self):
        return (self.start + self.length) * UNIT + UNIT - 1

    def __repr__(self):
        return "Record(start=%d, length=%d, first_track=%d, tracks=%d, " \
            "errors=%d, truncated=%d)" % (self.start, self.length,
                                          self.first_track, self.tracks,
                                          self.errors, self.truncated)


# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
class OpenRecord:
    """The record that the sweep is building.

    With rounded set, a span enters in 128-sample units rounded outward, as
    every record is held.  Without it the open record keeps the span's exact
    extent, which is the alternative reading kept for comparison.
    """

    def __init__(self, first, last, first_track, tracks, errors,
                 has_span, has_region):
        self.first = first
        self.last = last
        self.first_track = first_track
        self.tracks = tracks
        self.errors = errors
        self.has_span = has_span
        self.has_region = has_region

    def join(self, other):
        self.first = min(self.first, other.first)
        self.last = max(self.last, other.last)
        self.first_track = min(self.first_track, other.first_track)
        self.tracks = max(self.tracks, other.tracks)
        self.errors = min(255, self.errors + other.errors)
        self.has_span |= other.has_span
        self.has_region |= other.has_region

    def record(self, tracks, truncated=0):
        start = self.first // UNIT
        return Record(start, min(1023, self.last // UNIT - start),
                      self.first_track, min(63, tracks), self.errors, truncated)


class RegionBuilder:
    def __init__(self, pad_cross, rounded=True):
        self.pad_cross = pad_cross
        self.rounded = rounded
        self.table = []
        self.closed = []
        self.dropped = 0
        self.truncated = 0

    def _span_item(self, span, track):
        first, last = span.first, span.last
        if self.rounded:
            first = first // UNIT * UNIT
            last = last // UNIT * UNIT + UNIT - 1
        item = OpenRecord(first, last, track, 1, span.errors, True, False)
        return span.first, item

    def _region_item(self, record):
        item = OpenRecord(record.first, record.last, record.first_track,
                          record.tracks, record.errors, False, True)
        return record.first, item

    def sweep(self, track, spans):
        """Sweep the spans of track against the previous track's live regions."""
        keyed = [(first, 0, index, item) for index, (first, item) in
                 enumerate(self._region_item(r) for r in self.table)]
        keyed += [(first, 1, index, item) for index, (first, item) in
                  enumerate(self._span_item(s, track) for s in spans)]
        keyed.sort(key=lambda entry: entry[:3])

        written = []
        current = None
        for first, _, _, item in keyed:
            if current is not None and first <= current.last + self.pad_cross:
                current.join(item)
                continue
            if current is not None:
                self._close(current, track, written)
            current = item
        if current is not None:
            self._close(current, track, written)
        self.table = written

    def _close(self, item, track, written):
        if not item.has_span:
            self.closed.append(item.record(item.tracks))
            return
        tracks = ((track - item.first_track) & TRACK_MASK) + 1
        if len(written) < TABLE_RECORDS:
            written.append(item.record(tracks))
        elif item.has_region:
            self.truncated += 1
            self.closed.append(item.record(tracks, truncated=1))
        else:
            self.dropped += 1
