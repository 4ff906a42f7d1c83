# ==============================================================================
# test_detector.py    Branch metrics, ACS, survivor and traceback cross-check
# ==============================================================================

import random

import pytest

from msd_model import detector, pattern
from msd_model.channel import TrackChannel, ideal_samples

import traceback_viterbi


# ------------------------------------------------------------------------------
# Branch metrics and levels
# ------------------------------------------------------------------------------
def test_levels():
    assert {detector.level(t, b) for t in range(8) for b in (0, 1)} == \
        {-24, -12, 0, 12, 24}
    assert detector.level(7, 0) == 12
    assert detector.level(7, 1) == 0
    assert detector.level(4, 0) == 12
    assert detector.level(3, 1) == -12
    assert detector.level(0, 1) == -12


@pytest.mark.parametrize("sample, target, expected", [
    (1, 0, 0), (-3, 0, 2), (13, 12, 0), (-6, 0, 9), (31, -24, 127),
    (-32, 24, 127), (4, -12, 64), (-1, -24, 127),
])
def test_branch_metric(sample, target, expected):
    assert detector.branch_metric(sample, target) == expected


# ------------------------------------------------------------------------------
# Add-compare-select
# ------------------------------------------------------------------------------
def test_modulo_comparison():
    assert detector.less(1023, 0)
    assert not detector.less(0, 1023)
    assert not detector.less(5, 5)
    assert detector.less(0, 511)
    assert not detector.less(511, 0)
    assert detector.signed_difference(3, 1020) == 7
    assert detector.signed_difference(1020, 3) == -7


def test_tie_selects_p0():
    # -6 lies halfway between the two levels of state 0 (0 and -12).
    metrics, decisions, differences = detector.acs_step([0] * 8, -6)
    assert detector.LEVELS[0] == [0, -12]
    assert differences[0] == 0
    assert decisions[0] == 0
    assert metrics[0] == 9


def test_wrapped_metric_wins_by_modulo_compare():
    # p0 of state 0 is state 0, p1 is state 1.  1020 is below 5 modulo 1024.
    metrics = [1020, 5, 0, 0, 0, 0, 0, 0]
    new, decisions, differences = detector.acs_step(metrics, -6)
    assert decisions[0] == 0
    assert new[0] == (1020 + 9) % 1024 == 5
    assert differences[0] == 9
    metrics = [5, 1020, 0, 0, 0, 0, 0, 0]
    new, decisions, differences = detector.acs_step(metrics, -6)
    assert decisions[0] == 1
    assert new[0] == 5


def test_best_state_tree_ties_go_low():
    assert detector.best_state([3] * 8) == 0
    assert detector.best_state([9, 9, 4, 4, 9, 9, 4, 9]) == 2
    assert detector.best_state([9, 9, 9, 9, 9, 9, 9, 1020]) == 7
    assert detector.best_state([1000, 10, 10, 10, 10, 10, 10, 10]) == 0


# ------------------------------------------------------------------------------
# Whole blocks
# ------------------------------------------------------------------------------
def test_noiseless_block_has_no_errors():
    bits = pattern.bits(0x1234, 900)[0]
    result = detector.run_block(ideal_samples(bits))
    assert result.decisions == bits[:900 - 31]
    assert min(result.margins) > 60


def test_decision_and_margin_delays():
    result = detector.run_block([0] * 40)
    assert result.steps == 40
    assert len(result.decisions) == 40 - 31
    assert len(result.margins) == 40 - 3


def compare_with_traceback(samples):
    result = detector.run_block(samples)
    bits, margins = traceback_viterbi.detect(samples)
    assert result.decisions == bits
    assert result.margins == margins


def test_matches_traceback_on_random_blocks():
    rng = random.Random(11)
    for trial in range(12):
        length = rng.randint(40, 200)
        channel = TrackChannel(length, rng.randint(1, 0x7FFF),
                               ("gauss", rng.choice([2.0, 4.0, 6.0])),
                               noise_seed=trial)
        compare_with_traceback(channel.samples())


def test_matches_traceback_on_raw_random_samples():
    rng = random.Random(5)
    for _ in range(6):
        compare_with_traceback([rng.randint(-32, 31) for _ in range(120)])


def test_dropout_after_alternating_bits():
    # Zero samples fit both alternating and constant bits, so the survivors
    # stay apart for the whole dropout and many ties are taken.
    position = 300
    seed = pattern.seed_for(position, [0, 1] * 8)
    channel = TrackChannel(700, seed, ("gauss", 1.0), noise_seed=3)
    channel.dropout(position + 16, 48)
    samples = channel.samples()
    compare_with_traceback(samples[200:700])
    compare_with_traceback(samples[position + 10:position + 200])
    compare_with_traceback([0] * 90)


def run_with_stale_best_state(samples, lag):
    metrics = [0] * 8
    rows = [0] * 8
    best_states = []
    decisions = []
    for step, sample in enumerate(samples):
        metrics, selected, _ = detector.acs_step(metrics, sample)
        rows = [((rows[detector.PREDECESSORS[t][selected[t]]] << 1) | (t >> 2))
                & 0xFFFFFFFF for t in range(8)]
        best_states.append(detector.best_state(metrics))
        if step >= 31:
            decisions.append(rows[best_states[max(0, step - lag)]] >> 31 & 1)
    return decisions


def test_stale_best_state_is_caught_after_a_dropout():
    position = 300
    seed = pattern.seed_for(position, [0, 1] * 8)
    channel = TrackChannel(700, seed, ("gauss", 1.0), noise_seed=3)
    channel.dropout(position + 16, 48)
    samples = channel.samples()[200:700]
    bits = traceback_viterbi.detect(samples)[0]
    assert run_with_stale_best_state(samples, 0) == bits
    assert run_with_stale_best_state(samples, 3) != bits
