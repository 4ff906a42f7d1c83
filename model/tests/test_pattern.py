# ==============================================================================
# test_pattern.py    PRBS15 period, first bits and seed placement
# ==============================================================================

from msd_model import pattern


def test_period_is_32767():
    state = pattern.load(1)
    seen = set()
    for _ in range(pattern.PERIOD):
        assert state not in seen
        seen.add(state)
        state = pattern.step(state)
    assert state == pattern.load(1)
    assert 0 not in seen


def test_first_bits_are_the_seed_msb_first():
    values, states = pattern.bits(0x4ACE, 15)
    assert values == [0x4ACE >> (14 - i) & 1 for i in range(15)]
    assert states[0] == 0x4ACE


def test_seed_one_and_recurrence():
    values = pattern.bits(1, 200)[0]
    assert values[:15] == [0] * 14 + [1]
    for n in range(15, 200):
        assert values[n] == values[n - 15] ^ values[n - 14]


def test_zero_seed_is_all_ones():
    assert pattern.bits(0, 15)[0] == [1] * 15
    assert pattern.load(0x8000) == 0x7FFF


def test_seed_for_places_the_window():
    window = [0, 1] * 8
    seed = pattern.seed_for(1234, window)
    assert pattern.bits(seed, 1250)[0][1234:1249] == window[:15]
