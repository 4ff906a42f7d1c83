# ==============================================================================
# test_bucket.py    Severity, replacement, dropping and flush order
# ==============================================================================

from msd_model.bucket import Bucket, severity
from msd_model.regions import Record

ERRORS = (8, 32, 128)
SIZES = (2, 8, 32)


def record(errors, length=0, tracks=1, start=0):
    return Record(start, length, 0, tracks, errors).encode()


def test_severity_thresholds_are_inclusive():
    assert severity(record(7), ERRORS, SIZES) == 0
    assert severity(record(8), ERRORS, SIZES) == 4
    assert severity(record(128, length=40, tracks=2), ERRORS, SIZES) == 15
    assert severity(record(0, length=1, tracks=1), ERRORS, SIZES) == 1
    assert severity(record(0, length=1023, tracks=63), ERRORS, SIZES) == 3
    assert severity(record(0), (0, 0, 0), (0, 0, 0)) == 15


def test_flush_order_is_severity_then_age():
    bucket = Bucket(ERRORS, SIZES)
    values = [record(0, start=1), record(40, start=2), record(0, start=3),
              record(9, start=4), record(40, start=5)]
    for value in values:
        bucket.insert(value)
    assert bucket.flush() == [values[1], values[4], values[3], values[0],
                              values[2], 0]
    assert bucket.flush() == [0]


def test_full_store_replaces_oldest_of_lowest_list():
    bucket = Bucket(ERRORS, SIZES)
    low = [record(0, start=i) for i in range(3)]
    middle = [record(9, start=100 + i) for i in range(125)]
    for value in low + middle:
        bucket.insert(value)
    assert len(bucket) == 128 and not bucket.full

    high = record(40, start=500)
    bucket.insert(high)
    assert (bucket.drops, bucket.replaced, bucket.full) == (1, 1, True)
    words = bucket.flush()
    assert words[0] == high
    assert low[0] not in words
    assert words[-3:] == [low[1], low[2], 0]


def test_full_store_drops_record_not_above_lowest():
    bucket = Bucket(ERRORS, SIZES)
    for i in range(128):
        bucket.insert(record(9, start=i))
    bucket.insert(record(9, start=900))
    bucket.insert(record(0, start=901))
    assert (bucket.drops, bucket.replaced) == (2, 0)
    words = bucket.flush()
    assert len(words) == 129
    assert record(9, start=900) not in words


def test_replacement_moves_to_the_next_list_when_one_empties():
    bucket = Bucket(ERRORS, SIZES)
    first_low = record(0, start=1)
    bucket.insert(first_low)
    for i in range(127):
        bucket.insert(record(9, start=10 + i))
    bucket.insert(record(40, start=300))
    bucket.insert(record(40, start=301))
    assert bucket.replaced == 2
    words = bucket.flush()
    assert first_low not in words
    assert record(9, start=10) not in words
    assert record(9, start=11) in words
