# ==============================================================================
# test_queue.py    Dispatch queue guard
# ==============================================================================

import pytest

from msd_model import Scanner, registers as reg
from msd_model.blocks import QUEUE_DEPTH, QUEUE_GUARD, DispatchQueue, cut_blocks
from msd_model.channel import TrackChannel


def short_track_scan(count, words=1, gap=0, lanes=4):
    scanner = Scanner(lanes=lanes)
    scanner.start()
    for number in range(count):
        samples = TrackChannel(32 * words, 1, ("uniform", 2), noise_seed=number).samples()
        for first in range(0, len(samples), lanes):
            scanner.beat(samples[first:first + lanes], number & 0xFF,
                         sync=(first == 0), gap=gap if first == 0 else 0)
    scanner.end_scan()
    return scanner


# ------------------------------------------------------------------------------
# Queue alone
# ------------------------------------------------------------------------------
def test_queue_holds_two_word_tracks():
    queue = DispatchQueue(4)
    for number in range(400):
        queue.track(number, [16 * number + 1], cut_blocks(2, 4))
    assert queue.most <= QUEUE_DEPTH


# One-word tracks at the full rate of four lanes come every 8 cycles, faster
# than the estimated bank turnover lets entries leave.
def test_queue_holds_one_word_tracks():
    queue = DispatchQueue(4)
    for number in range(400):
        queue.track(number, [8 * number + 1], cut_blocks(1, 4))
    assert queue.most <= QUEUE_DEPTH


def test_guard_starts_at_its_threshold():
    queue = DispatchQueue(4)
    guarded = []
    for number in range(QUEUE_DEPTH + 4):
        guarded.append(bool(queue.track(number, [1], cut_blocks(1, 4))))
    free_run = QUEUE_DEPTH - QUEUE_GUARD + 1
    assert guarded.index(True) >= free_run
    assert all(guarded[guarded.index(True):])


def test_slow_tracks_are_never_guarded():
    queue = DispatchQueue(4)
    for number in range(50):
        assert not queue.track(number, [2000 * number + 1], cut_blocks(3, 4))


# ------------------------------------------------------------------------------
# Whole scans
# ------------------------------------------------------------------------------
def test_short_tracks_discard_blocks_and_set_the_sticky_bit():
    scanner = short_track_scan(120)
    assert scanner.read(reg.DISCARDED_BLOCKS) > 0
    assert scanner.read(reg.STICKY) == 1 << reg.DISPATCH_QUEUE_FULL
    assert scanner.read(reg.LOST_WORDS) == 0


def test_short_tracks_keep_track_count_and_banks():
    scanner = short_track_scan(120)
    assert scanner.read(reg.TRACK) == 119
    assert scanner.read(reg.BANK0_TRACK) == 118
    assert scanner.read(reg.BANK1_TRACK) == 119
    assert sorted(scanner.results) == list(range(120))
    discarded = sum(result.flags.discarded_blocks for result in scanner.results.values())
    assert discarded == scanner.read(reg.DISCARDED_BLOCKS)


def test_spaced_short_tracks_are_exact():
    scanner = short_track_scan(60, words=2, gap=3000)
    assert scanner.read(reg.DISCARDED_BLOCKS) == 0
    assert scanner.read(reg.STICKY) == 0


def test_guard_can_be_left_out_of_the_model():
    scanner = Scanner(lanes=4, queue_guard=False)
    scanner.start()
    for number in range(40):
        for first in range(0, 32, 4):
            scanner.beat([0] * 4, 0, sync=(first == 0))
    scanner.end_scan()
    assert scanner.read(reg.DISCARDED_BLOCKS) == 0
