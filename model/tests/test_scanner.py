# ==============================================================================
# test_scanner.py    Whole-block behaviour through the register view
# ==============================================================================

from msd_model import Scanner, registers as reg
from msd_model.channel import TrackChannel
from msd_model.histogram import TrackHistogram, BIT_ERRORS
from msd_model.regions import Record

from helpers import detect_value, run_scan

L = 800


def classes(scanner):
    return [scanner.read(address) for address in reg.CLASS_COUNTERS]


def entry_fields(value):
    return [value >> (16 * i) & 0xFFFF for i in range(4)]


# ------------------------------------------------------------------------------
# Clean channel
# ------------------------------------------------------------------------------
def test_clean_channel_gives_nothing():
    channels = [TrackChannel(3 * L + 100, 0x2222, ("uniform", 3), noise_seed=i)
                for i in range(2)]
    scanner = run_scan(channels, {reg.SEED: 0x2222, reg.DETECT: detect_value(8, 4)})
    assert classes(scanner) == [0] * 5
    assert scanner.histograms() == {0: {}, 1: {}}
    assert scanner.defect_list == [0]
    assert scanner.read(reg.TRACK) == 1
    assert scanner.read(reg.STATUS) & 7 == reg.IDLE


# ------------------------------------------------------------------------------
# Events and bursts
# ------------------------------------------------------------------------------
def test_single_flipped_bit_is_one_class_1_event():
    channel = TrackChannel(2 * L, 1)
    channel.flip([700])
    scanner = run_scan([channel], wedge_samples=128)
    assert classes(scanner) == [1, 0, 0, 0, 0]
    assert scanner.histograms() == {0: {700 // 128: 1 | 1 << 16}}
    assert scanner.defect_list == [0]


def test_burst_across_block_boundary_counts_once():
    channel = TrackChannel(3 * L, 1)
    channel.burst(L - 5, 10)
    scanner = run_scan([channel], wedge_samples=L)
    assert classes(scanner) == [0, 0, 0, 0, 1]
    histogram = scanner.histograms()[0]
    assert entry_fields(histogram[0]) == [5, 0, 0, 0]
    assert entry_fields(histogram[1]) == [5, 1, 1, 0]
    record = Record.decode(scanner.defect_list[0])
    assert (record.start, record.length, record.errors, record.tracks) == \
        ((L - 5) // 128, (L + 4) // 128 - (L - 5) // 128, 10, 1)


def test_two_errors_within_gap_across_boundary_are_one_event():
    channel = TrackChannel(3 * L, 1)
    channel.flip([2 * L - 2, 2 * L + 2])
    scanner = run_scan([channel], {reg.DETECT: detect_value(0, 8)})
    assert classes(scanner) == [0, 0, 0, 1, 0]
    scanner = run_scan([channel], {reg.DETECT: detect_value(0, 3)})
    assert classes(scanner) == [2, 0, 0, 0, 0]


def test_gap_zero_acts_as_one():
    channel = TrackChannel(L, 1)
    channel.flip([100, 101, 300, 302])
    scanner = run_scan([channel], {reg.DETECT: detect_value(0, 0)})
    assert classes(scanner) == [2, 1, 0, 0, 0]


def test_spans_merge_along_track():
    channel = TrackChannel(2 * L, 1)
    channel.burst(100, 10)
    channel.burst(150, 12)
    channel.burst(400, 9)
    scanner = run_scan([channel], {reg.PAD_ALONG: 41}, flush=False)
    spans = scanner.results[0].spans
    assert [(s.first, s.last, s.errors) for s in spans] == \
        [(100, 161, 22), (400, 408, 9)]
    scanner = run_scan([channel], {reg.PAD_ALONG: 40}, flush=False)
    assert len(scanner.results[0].spans) == 3


def test_last_31_bits_are_undecided():
    length = 2 * L + 52
    channel = TrackChannel(length, 1)
    channel.flip([length - 31, length - 32])
    scanner = run_scan([channel], {reg.DETECT: detect_value(0, 1)})
    assert classes(scanner) == [1, 0, 0, 0, 0]
    assert scanner.results[0].flags.err[length - 31] is None


# ------------------------------------------------------------------------------
# Near-failures
# ------------------------------------------------------------------------------
def test_weak_bit_flags_its_own_position():
    position = 1000
    for depth in (0.3, 0.35, 0.4, 0.45):
        channel = TrackChannel(2 * L, 1)
        channel.weak_bit(position, depth)
        scanner = run_scan([channel], {reg.DETECT: detect_value(40, 4)},
                           wedge_samples=1001, flush=False)
        flags = scanner.results[0].flags
        if sum(flag or 0 for flag in flags.nf) == 1:
            break
    assert flags.nf[position] == 1
    assert sum(flag or 0 for flag in flags.err) == 0
    assert entry_fields(scanner.histograms()[0][0]) == [0, 0, 0, 1]


# ------------------------------------------------------------------------------
# Lost words
# ------------------------------------------------------------------------------
def test_lost_new_word_discards_block():
    channel = TrackChannel(3 * L, 1)
    channel.flip([L + 100, 2 * L + 100])
    scanner = run_scan([channel], lost_words={(0, 30)})
    assert scanner.read(reg.DISCARDED_BLOCKS) == 1
    assert scanner.read(reg.LOST_WORDS) == 1
    assert scanner.read(reg.STICKY) >> reg.STORE_OVERFLOW & 1
    assert classes(scanner) == [1, 0, 0, 0, 0]
    flags = scanner.results[0].flags
    assert flags.err[L:2 * L] == [None] * L


def test_lost_tail_and_warmup_words():
    channel = TrackChannel(3 * L, 1)
    channel.flip([L - 10, 2 * L + 3])
    scanner = run_scan([channel], lost_words={(0, 25), (0, 49)})
    assert scanner.read(reg.DISCARDED_BLOCKS) == 1
    flags = scanner.results[0].flags
    # Block 0 lost its tail, block 2 its warm-up.
    assert flags.err[L - 32] == 0 and flags.err[L - 31] is None
    assert flags.err[2 * L + 3] == 1
    assert classes(scanner) == [1, 0, 0, 0, 0]


# ------------------------------------------------------------------------------
# Scan states and registers
# ------------------------------------------------------------------------------
def test_commands_and_refusals():
    scanner = Scanner()
    scanner.write(reg.CONTROL, 1 << reg.FLUSH_BIT)
    assert scanner.read(reg.STICKY) == 1 << reg.FLUSH_REFUSED
    scanner.write(reg.STICKY, 0xFFFF)
    assert scanner.read(reg.STICKY) == 0

    scanner.start()
    scanner.start()
    assert scanner.read(reg.STICKY) == 1 << reg.START_REFUSED
    assert scanner.read(reg.STATUS) & 7 == reg.SCANNING

    scanner.write(reg.CONTROL, 1 << reg.END_SCAN_BIT | 1 << reg.FLUSH_BIT)
    assert scanner.read(reg.STATUS) & 7 == reg.DONE
    assert scanner.read(reg.STICKY) >> reg.FLUSH_REFUSED & 1
    assert scanner.flush() == [0]
    assert scanner.read(reg.STATUS) & 7 == reg.IDLE


def test_beats_outside_tracks_are_ignored():
    scanner = Scanner()
    scanner.beat([24] * 4, 0, sync=True)
    scanner.start()
    scanner.beat([24, -24, 0, 12], 0)
    assert scanner.current is None
    scanner.beat([0] * 4, 0, sync=True)
    scanner.beat([0] * 4, 0, sync=True)
    scanner.end_scan()
    scanner.beat([0] * 4, 0, sync=True)
    assert scanner.read(reg.TRACK) == 1
    assert sorted(scanner.results) == [0, 1]
    assert scanner.read(reg.ACCEPTED_SAMPLES) == 8


def test_register_masks_and_capability():
    scanner = Scanner()
    assert scanner.read(reg.CAPABILITY) == 0x4D531904
    assert scanner.read(reg.DETECT) == 0x0408
    scanner.write(reg.DETECT, 0xFFFFFFFF)
    scanner.write(reg.SEED, 0xFFFFFFFF)
    scanner.write(reg.PAD_CROSS, 0xFFFFFFFF)
    assert scanner.read(reg.DETECT) == 0x0F7F
    assert scanner.read(reg.SEED) == 0x7FFF
    assert scanner.read(reg.PAD_CROSS) == 0x3FFFFFF
    assert scanner.read(0x0013) == 0


def test_start_clears_counters_but_not_sticky():
    channel = TrackChannel(L, 1)
    channel.flip([100])
    scanner = run_scan([channel], wedge_samples=64)
    assert scanner.read(reg.STICKY) == 0
    scanner.write(reg.CONTROL, 1 << reg.START_BIT | 1 << reg.START_BIT)
    assert classes(scanner) == [0] * 5


def test_wedge_short_sticky():
    scanner = Scanner()
    scanner.start()
    wedges = [0] * 20 + [1] * 5 + [2] * 30
    for index, wedge in enumerate(wedges):
        scanner.beat([0] * 4, wedge, sync=(index == 0))
    scanner.end_scan()
    assert scanner.read(reg.STICKY) == 1 << reg.WEDGE_SHORT


def test_histogram_saturates():
    histogram = TrackHistogram(0)
    histogram.add(3, BIT_ERRORS, 65535)
    assert not histogram.saturated
    histogram.add(3, BIT_ERRORS, 2)
    assert histogram.saturated
    assert histogram.entry(3) == 0xFFFF


def test_histogram_window_reads_each_bank():
    first = TrackChannel(L, 1)
    first.flip([100])
    second = TrackChannel(L, 1)
    second.burst(300, 3)
    scanner = run_scan([first, second], wedge_samples=L, flush=False)
    window = reg.HIST_WINDOW
    assert scanner.read(window + 0) == 1 | 1 << 16
    assert scanner.read(window + 1) == 0
    assert scanner.read(window + 512) == 3 | 1 << 16
    assert scanner.read(window + 512 + 2) == 0
    assert scanner.read(reg.STATUS) == reg.DONE | 0x30
    scanner.release(0)
    assert scanner.read(reg.STATUS) == reg.DONE | 0x20
    assert scanner.read(window + 0) == 1 | 1 << 16
