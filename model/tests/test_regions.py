# ==============================================================================
# test_regions.py    Region sweep shapes, table limits and record format
# ==============================================================================

import random

import pytest

from msd_model.clusters import Span
from msd_model.regions import OpenRecord, Record, RegionBuilder


def swept(builder, tracks):
    for number, spans in enumerate(tracks):
        builder.sweep(number, spans)
    builder.sweep(len(tracks), [])
    return builder.closed


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------
def check_y_shape(builder):
    closed = swept(builder, [
        [Span(1000, 1100, 20)],
        [Span(990, 1020, 5), Span(1080, 1110, 7)],
    ])
    assert len(closed) == 1
    record = closed[0]
    assert (record.start, record.length) == (7, 1)
    assert (record.first_track, record.tracks) == (0, 2)
    assert record.errors == 32
    assert record.truncated == 0


def check_v_shape(builder):
    builder.sweep(0, [Span(3000, 3030, 4), Span(3300, 3330, 6)])
    assert len(builder.table) == 2
    closed = swept(builder, [[Span(3000, 3330, 9)]])
    # swept() restarts at track 0, so the join is seen as track 0 against
    # the two regions written before.
    assert len(closed) == 1
    assert closed[0].errors == 19
    assert (closed[0].start, closed[0].length) == (3000 // 128, 3330 // 128 - 3000 // 128)


def test_y_shape_gives_one_record():
    check_y_shape(RegionBuilder(pad_cross=128))


def test_v_shape_gives_one_record():
    check_v_shape(RegionBuilder(pad_cross=128))


def test_region_over_three_tracks():
    closed = swept(RegionBuilder(pad_cross=0), [
        [Span(500, 520, 10)], [Span(530, 560, 11)], [Span(600, 700, 12)]])
    assert len(closed) == 1
    assert (closed[0].first_track, closed[0].tracks, closed[0].errors) == (0, 3, 33)
    assert (closed[0].start, closed[0].length) == (3, 2)


def test_errors_saturate_at_255():
    closed = swept(RegionBuilder(pad_cross=128),
                   [[Span(0, 100, 200)], [Span(50, 60, 100)]])
    assert closed[0].errors == 255


def test_separate_regions_close_in_position_order():
    builder = RegionBuilder(pad_cross=0)
    closed = swept(builder, [[Span(100, 120, 8), Span(300, 320, 9)],
                             [Span(310, 330, 3)]])
    assert [record.errors for record in closed] == [8, 12]
    assert [record.tracks for record in closed] == [1, 2]


def test_rounded_extent_joins_where_exact_does_not():
    spans = [Span(40, 100, 8), Span(240, 260, 8)]
    rounded = RegionBuilder(pad_cross=128)
    rounded.sweep(0, spans)
    exact = RegionBuilder(pad_cross=128, rounded=False)
    exact.sweep(0, spans)
    assert (len(rounded.table), len(exact.table)) == (1, 2)


def test_table_regions_can_join_without_a_span():
    # Read back from the table, a region starts on its 128-sample unit, which
    # can bring it within PAD_CROSS of the region before it.
    builder = RegionBuilder(pad_cross=100)
    builder.sweep(0, [Span(40, 100, 8), Span(240, 260, 8)])
    assert len(builder.table) == 2
    builder.sweep(1, [])
    assert len(builder.closed) == 1


# ------------------------------------------------------------------------------
# Table limits
# ------------------------------------------------------------------------------
def unit_span(unit, errors=8):
    return Span(unit * 128 + 40, unit * 128 + 47, errors)


def test_table_full_truncates_continued_and_drops_new():
    builder = RegionBuilder(pad_cross=0)
    builder.sweep(0, [unit_span(u) for u in range(129) if u != 5])
    assert len(builder.table) == 128
    assert builder.closed == []

    builder.sweep(1, [unit_span(u) for u in range(130)])
    assert len(builder.table) == 128
    assert (builder.truncated, builder.dropped) == (1, 1)
    assert len(builder.closed) == 1
    truncated = builder.closed[0]
    assert (truncated.start, truncated.truncated) == (128, 1)
    assert (truncated.first_track, truncated.tracks, truncated.errors) == (0, 2, 16)

    builder.sweep(2, [])
    assert len(builder.closed) == 129
    assert builder.table == []


# ------------------------------------------------------------------------------
# Record format
# ------------------------------------------------------------------------------
def test_record_fields():
    value = Record(1, 2, 3, 4, 5, 1).encode()
    assert value == (1 << 45) | (2 << 35) | (3 << 15) | (4 << 9) | (5 << 1) | 1


def test_record_round_trip():
    rng = random.Random(2)
    for _ in range(500):
        fields = (rng.getrandbits(19), rng.getrandbits(10), rng.getrandbits(20),
                  rng.randint(1, 63), rng.getrandbits(8), rng.getrandbits(1))
        record = Record.decode(Record(*fields).encode())
        assert (record.start, record.length, record.first_track, record.tracks,
                record.errors, record.truncated) == fields


def test_record_saturates_length_and_tracks():
    record = Record.decode(Record(0, 5000, 0, 100, 999).encode())
    assert (record.length, record.tracks, record.errors) == (1023, 63, 255)
    assert record.last == 1023 * 128 + 127


# ------------------------------------------------------------------------------
# The shape checks fail on a wrong sweep
# ------------------------------------------------------------------------------
class FirstErrorsRecord(OpenRecord):
    def join(self, other):
        errors = self.errors
        super().join(other)
        self.errors = errors


class FirstErrorsBuilder(RegionBuilder):
    """Keeps the errors of the record's first item instead of the sum."""

    def _span_item(self, span, track):
        first, item = super()._span_item(span, track)
        item.__class__ = FirstErrorsRecord
        return first, item

    def _region_item(self, record):
        first, item = super()._region_item(record)
        item.__class__ = FirstErrorsRecord
        return first, item


class ForkSplitBuilder(RegionBuilder):
    """Closes the record when a second span of the same track arrives."""

    def sweep(self, track, spans):
        if len(spans) > 1 and self.table:
            saved = self.table
            self.sweep_part(track, spans[:1], saved)
            first_written = self.table
            self.sweep_part(track, spans[1:], saved)
            self.table = first_written + self.table
        else:
            super().sweep(track, spans)

    def sweep_part(self, track, spans, table):
        self.table = list(table)
        super().sweep(track, spans)


@pytest.mark.parametrize("mutant", [FirstErrorsBuilder, ForkSplitBuilder])
def test_y_shape_check_fails_on_mutated_sweep(mutant):
    with pytest.raises(AssertionError):
        check_y_shape(mutant(pad_cross=128))


def test_v_shape_check_fails_on_mutated_sweep():
    with pytest.raises(AssertionError):
        check_v_shape(FirstErrorsBuilder(pad_cross=128))
