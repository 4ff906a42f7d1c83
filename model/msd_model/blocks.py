# ==============================================================================
# blocks.py    Word packing, block cutting and lane runs
# ==============================================================================

from . import pattern
from .detector import run_block

WORD_SAMPLES = 32
STORE_WORDS = 128


def block_size(lanes):
    words = (STORE_WORDS - 3) // (lanes + 1)
    return words, WORD_SAMPLES * words


# ------------------------------------------------------------------------------
# Words
# ------------------------------------------------------------------------------
class Word:
    def __init__(self, index, samples, prbs, wedge):
        self.index = index
        self.samples = samples
        self.prbs = prbs
        self.wedge = wedge
        self.changed = False
        self.offset = 0
        self.new_wedge = 0

    @property
    def count(self):
        return len(self.samples)

    def wedge_at(self, offset):
        if self.changed and offset >= self.offset:
            return self.new_wedge
        return self.wedge

    def encode(self):
        value = 0
        for i, sample in enumerate(self.samples):
            value |= (sample & 0x3F) << (6 * i)
        value |= (self.prbs & 0x7FFF) << 192
        value |= (self.wedge & 0xFF) << 207
        value |= int(self.changed) << 215
        value |= (self.offset & 0x1F) << 216
        value |= (self.new_wedge & 0xFF) << 221
        value |= (self.count & 0x3F) << 229
        value |= (self.index & 0x1FFFFF) << 235
        return value

    @classmethod
    def decode(cls, value):
        count = value >> 229 & 0x3F
        samples = []
        for i in range(count):
            sample = value >> (6 * i) & 0x3F
            samples.append(sample - 64 if sample >= 32 else sample)
        word = cls(value >> 235 & 0x1FFFFF, samples, value >> 192 & 0x7FFF,
                   value >> 207 & 0xFF)
        word.changed = bool(value >> 215 & 1)
        word.offset = value >> 216 & 0x1F
        word.new_wedge = value >> 221 & 0xFF
        return word


class TrackInput:
    """Samples of one track as the sample input sees them, beat by beat."""

    def __init__(self):
        self.samples = []
        self.beat_wedges = []
        self.changes = []

    def add_beat(self, samples, wedge):
        position = len(self.samples)
        if self.beat_wedges and self.beat_wedges[-1] != wedge:
            self.changes.append((position, wedge))
        self.samples.extend(samples)
        self.beat_wedges.extend([wedge] * len(samples))

    def short_wedges(self, minimum=64):
        positions = [position for position, _ in self.changes]
        return sum(1 for before, after in zip(positions, positions[1:])
                   if after - before < minimum)

    def words(self, seed):
        states = pattern.bits(seed, len(self.samples))[1]
        pending = list(self.changes)
        words = []
        for index, first in enumerate(range(0, len(self.samples), WORD_SAMPLES)):
            last = min(first + WORD_SAMPLES, len(self.samples))
            word = Word(index, self.samples[first:last], states[first],
                        self.beat_wedges[first])
            while pending and pending[0][0] < last:
                position, wedge = pending.pop(0)
                # A change on the first sample is carried by the wedge field,
                # and a second change inside one word is ignored.
                if position > first and not word.changed:
                    word.changed = True
                    word.offset = position - first
                    word.new_wedge = wedge
            words.append(word)
        return words


def sample_wedges(words):
    wedges = []
    for word in words:
        wedges.extend(word.wedge_at(offset) for offset in range(word.count))
    return wedges


# ------------------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------------------
class Block:
    def __init__(self, index, first_word, end_word, warmup, tail, discarded):
        self.index = index
        self.first_word = first_word
        self.end_word = end_word
        self.warmup = warmup
        self.tail = tail
        self.discarded = discarded


def cut_blocks(word_count, lanes, lost=()):
    block_words = block_size(lanes)[0]
    lost = set(lost)
    blocks = []
    for index, first in enumerate(range(0, word_count, block_words)):
        end = min(first + block_words, word_count)
        discarded = any(word in lost for word in range(first, end))
        warmup = index > 0 and (first - 1) not in lost
        tail = end < word_count and end not in lost
        blocks.append(Block(index, first, end, warmup, tail, discarded))
    return blocks


class TrackFlags:
    """Decided flags of one track: err and nf per position, None if undecided."""

    def __init__(self, length):
        self.err = [None] * length
        self.nf = [None] * length
        self.discarded_blocks = 0


def run_track(samples, pattern_bits, blocks, nf_threshold):
    flags = TrackFlags(len(samples))
    for block in blocks:
        if block.discarded:
            flags.discarded_blocks += 1
            continue
        first = block.first_word * WORD_SAMPLES
        end = min(block.end_word * WORD_SAMPLES, len(samples))
        start = first - WORD_SAMPLES if block.warmup else first
        stop = min(end + WORD_SAMPLES, len(samples)) if block.tail else end
        result = run_block(samples[start:stop])
        for position in range(first, end):
            step = position - start
            if step >= len(result.decisions):
                break
            flags.err[position] = result.decisions[step] ^ pattern_bits[position]
            flags.nf[position] = int(nf_threshold > 0
                                     and result.margins[step] < nf_threshold)
    return flags


# ------------------------------------------------------------------------------
# Dispatch queue
# ------------------------------------------------------------------------------
QUEUE_DEPTH = 16
QUEUE_GUARD = 4


class DispatchQueue:
    """Entry queue of the dispatcher with its guard, on an estimated time line.

    Entries follow the specification's rule: a block that arrives while more
    than QUEUE_DEPTH - QUEUE_GUARD entries are held is discarded and folds
    into a discarded entry at the tail, and the rest of a track that stays
    open after such a fold is discarded too. When entries leave is only
    estimated (lanes of one sample a cycle, a fixed bank turnover), so which
    blocks the guard takes is not cycle exact.
    """

    LANE_OVERHEAD = 24
    BANK_TURNOVER = 40

    def __init__(self, lanes):
        self.lanes = lanes
        self.held = []
        self.last_issue = 0
        self.lane_free = [0] * lanes
        self.bank_free = [0, 0]
        self.track_done = 0
        self.most = 0

    def _occupancy(self, cycle):
        self.held = [entry for entry in self.held if entry[1] > cycle]
        return len(self.held)

    def track(self, number, arrivals, blocks):
        """Queue one track's blocks; arrivals holds each block's entry cycle.

        Returns the indices of the blocks that the guard discards.
        """
        guarded = set()
        first_issue = None
        folded = False
        for block, arrival in zip(blocks, arrivals):
            count = self._occupancy(arrival)
            if folded or count > QUEUE_DEPTH - QUEUE_GUARD:
                guarded.add(block.index)
            discarded = block.discarded or block.index in guarded
            issue = max(arrival + 1, self.last_issue + 1)
            if block.index == 0:
                issue = max(issue, self.bank_free[number % 2])
                first_issue = issue
            if not discarded:
                lane = min(range(self.lanes), key=lambda i: self.lane_free[i])
                issue = max(issue, self.lane_free[lane] - self.LANE_OVERHEAD)
                words = block.end_word - block.first_word
                words += int(block.warmup) + int(block.tail)
                self.lane_free[lane] = max(issue, self.lane_free[lane]) \
                    + 32 * words + self.LANE_OVERHEAD
                self.track_done = max(self.track_done, self.lane_free[lane])
            fold = (count > QUEUE_DEPTH - QUEUE_GUARD
                    and self.held and self.held[-1][2])
            if fold:
                self.held[-1][1] = max(self.held[-1][1], issue)
                folded = True
            else:
                self.held.append([arrival, issue, discarded])
            self.most = max(self.most, len(self.held))
            self.last_issue = issue + int(block.index == len(blocks) - 1)
        done = max(self.last_issue, self.track_done if first_issue is not None else 0)
        self.bank_free[number % 2] = done + self.BANK_TURNOVER
        return guarded
