# ==============================================================================
# test_blocks.py    Words, wedge tags and block cutting
# ==============================================================================

import random

from msd_model.blocks import TrackInput, Word, block_size, cut_blocks, sample_wedges


def make_input(wedges_by_beat, lanes=4):
    track_input = TrackInput()
    for index, wedge in enumerate(wedges_by_beat):
        track_input.add_beat([(index * lanes + i) % 64 - 32 for i in range(lanes)],
                             wedge)
    return track_input


def test_block_sizes():
    assert [block_size(lanes) for lanes in (3, 4, 5, 6)] == \
        [(31, 992), (25, 800), (20, 640), (17, 544)]


def test_word_round_trip():
    rng = random.Random(4)
    for _ in range(50):
        count = rng.randint(1, 32)
        word = Word(rng.getrandbits(21), [rng.randint(-32, 31) for _ in range(count)],
                    rng.getrandbits(15), rng.getrandbits(8))
        word.changed = rng.random() < 0.5
        word.offset = rng.randint(1, 31)
        word.new_wedge = rng.getrandbits(8)
        copy = Word.decode(word.encode())
        assert vars(copy) == vars(word)
        assert word.encode() >> 229 & 0x3F == count


def test_tags_of_first_word():
    words = make_input([3] * 8 + [4] * 2).words(seed=0x1234)
    assert (words[0].prbs, words[0].wedge, words[0].changed) == (0x1234, 3, False)
    assert (words[1].wedge, words[1].count, words[1].index) == (4, 8, 1)


def test_change_inside_word():
    words = make_input([7, 7, 7, 9, 9, 9, 9, 9, 9]).words(seed=1)
    assert (words[0].changed, words[0].offset, words[0].new_wedge) == (True, 12, 9)
    assert sample_wedges(words)[11:13] == [7, 9]


def test_second_change_in_word_is_ignored():
    # Beats 1 and 6 of the second word change the wedge, 20 samples apart.
    beats = [0] * 8 + [0] + [1] * 5 + [2] * 2 + [2] * 8
    track_input = make_input(beats)
    words = track_input.words(seed=1)
    assert (words[1].changed, words[1].offset, words[1].new_wedge) == (True, 4, 1)
    wedges = sample_wedges(words)
    assert wedges[32 + 3] == 0
    assert wedges[32 + 4:64] == [1] * 28
    assert words[2].wedge == 2 and wedges[64] == 2
    assert track_input.short_wedges() == 1


def test_change_on_word_boundary_is_carried_by_wedge_field():
    beats = [0] * 8 + [5] * 2 + [6] * 6
    words = make_input(beats).words(seed=1)
    assert (words[1].wedge, words[1].changed, words[1].offset) == (5, True, 8)


def test_blocks_with_lost_words():
    blocks = cut_blocks(100, 4)
    assert [(b.first_word, b.end_word, b.warmup, b.tail) for b in blocks] == \
        [(0, 25, False, True), (25, 50, True, True), (50, 75, True, True),
         (75, 100, True, False)]

    blocks = cut_blocks(100, 4, lost={25})
    assert [b.discarded for b in blocks] == [False, True, False, False]
    assert blocks[0].tail is False
    assert blocks[2].warmup is True

    blocks = cut_blocks(100, 4, lost={49})
    assert [b.discarded for b in blocks] == [False, True, False, False]
    assert blocks[0].tail is True
    assert blocks[2].warmup is False
