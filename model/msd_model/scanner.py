# ==============================================================================
# scanner.py    Whole-block model: registers, scan states, tracks
# ==============================================================================

from . import pattern
from . import registers as reg
from .blocks import (DispatchQueue, TrackInput, WORD_SAMPLES, block_size,
                     cut_blocks, run_track, sample_wedges)
from .bucket import Bucket
from .clusters import TrackClusters, merge_spans
from .histogram import TrackHistogram, fill
from .regions import RegionBuilder, TRACK_MASK

FREE, ACTIVE, READY = range(3)


class TrackResult:
    """Everything the model derived for one track, kept for tests and cases."""

    def __init__(self, number, words, blocks, flags, clusters, spans, histogram):
        self.number = number
        self.words = words
        self.blocks = blocks
        self.flags = flags
        self.clusters = clusters
        self.spans = spans
        self.histogram = histogram


class Scanner:
    def __init__(self, lanes=4, lost_words=(), rounded_sweep=True, queue_guard=True):
        self.lanes = lanes
        self.queue_guard = queue_guard
        self.block_words, self.block_samples = block_size(lanes)
        self.lost_words = set(lost_words)
        self.rounded_sweep = rounded_sweep
        self.config = {address: value for address, (value, _) in reg.CONFIG.items()}
        self.state = reg.IDLE
        self.sticky = 0
        self.accepted_samples = 0
        self.defect_list = None
        self._clear_scan()

    # --------------------------------------------------------------------------
    # Scan state
    # --------------------------------------------------------------------------
    def _clear_scan(self):
        self.counters = {address: 0 for address in reg.COUNTERS}
        self.track = 0
        self.track_count = 0
        self.current = None
        self.bank_track = [0, 0]
        self.bank_state = [FREE, FREE]
        self.bank_taken = [False, False]
        self.regions = RegionBuilder(self.config[reg.PAD_CROSS], self.rounded_sweep)
        self.bucket = Bucket()
        self.results = {}
        self.queue = DispatchQueue(self.lanes)
        self.cycle = 0
        self.beat_cycles = []

    def _count(self, address, amount=1):
        self.counters[address] = min(reg.COUNTER_LIMIT,
                                     self.counters[address] + amount)

    def _set_sticky(self, bit):
        self.sticky |= 1 << bit

    # --------------------------------------------------------------------------
    # Register port
    # --------------------------------------------------------------------------
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == reg.CONTROL:
            self._command(data)
        elif address == reg.STICKY:
            self.sticky &= ~data & reg.STICKY_MASK
        elif address in reg.CONFIG:
            self.config[address] = data & reg.CONFIG[address][1]

    def read(self, address):
        if address == reg.CAPABILITY:
            return reg.CAPABILITY_ID << 16 | self.block_words << 8 | self.lanes
        if address == reg.STATUS:
            value = self.state
            for bank in (0, 1):
                if self.bank_state[bank] == READY:
                    value |= 1 << (4 + bank)
                if self.bank_state[bank] == ACTIVE:
                    value |= 1 << (6 + bank)
            return value
        if address == reg.STICKY:
            return self.sticky
        if address in reg.CONFIG:
            return self.config[address]
        if address == reg.TRACK:
            return self.track
        if address in (reg.BANK0_TRACK, reg.BANK1_TRACK):
            return self.bank_track[address - reg.BANK0_TRACK]
        if address == reg.ACCEPTED_SAMPLES:
            return self.accepted_samples & 0xFFFFFFFF
        if address in self.counters:
            return self.counters[address]
        if reg.HIST_WINDOW <= address < reg.HIST_WINDOW + 1024:
            return self._read_histogram(address - reg.HIST_WINDOW)
        return 0

    def _read_histogram(self, offset):
        bank = offset >> 9
        result = self.results.get(self.bank_track[bank])
        if not self.bank_taken[bank] or result is None:
            return 0
        entry = result.histogram.entry(offset >> 1 & 0xFF)
        return entry >> (32 * (offset & 1)) & 0xFFFFFFFF

    def _command(self, data):
        if data >> reg.START_BIT & 1:
            if self.state in (reg.IDLE, reg.DONE):
                self._clear_scan()
                self.state = reg.SCANNING
            else:
                self._set_sticky(reg.START_REFUSED)
        if data >> reg.END_SCAN_BIT & 1 and self.state == reg.SCANNING:
            self.state = reg.ENDING
        if data >> reg.FLUSH_BIT & 1:
            if self.state == reg.DONE:
                self.state = reg.FLUSHING
            else:
                self._set_sticky(reg.FLUSH_REFUSED)
        for bank in (0, 1):
            if data >> (reg.RELEASE_BANK0_BIT + bank) & 1 \
                    and self.bank_state[bank] == READY:
                self.bank_state[bank] = FREE

        # The drains take no time here, so they run after every command bit.
        if self.state == reg.ENDING:
            self._end_scan()
        if self.state == reg.FLUSHING:
            self.defect_list = self.bucket.flush()
            self.state = reg.IDLE

    # --------------------------------------------------------------------------
    # Convenience commands
    # --------------------------------------------------------------------------
    def start(self):
        self.write(reg.CONTROL, 1 << reg.START_BIT)

    def end_scan(self):
        self.write(reg.CONTROL, 1 << reg.END_SCAN_BIT)

    def flush(self):
        self.defect_list = None
        self.write(reg.CONTROL, 1 << reg.FLUSH_BIT)
        return self.defect_list

    def release(self, bank):
        self.write(reg.CONTROL, 1 << (reg.RELEASE_BANK0_BIT + bank))

    # --------------------------------------------------------------------------
    # Sample bus
    # --------------------------------------------------------------------------
    def beat(self, samples, wedge, sync=False, gap=0):
        if len(samples) != self.lanes:
            raise ValueError("a beat carries %d samples" % self.lanes)
        if self.state != reg.SCANNING:
            return
        self.cycle += 1 + gap
        if sync:
            if self.current is not None:
                self._end_track()
            self.track = self.track_count & TRACK_MASK
            self.track_count += 1
            self.current = TrackInput()
            self.beat_cycles = []
            self.bank_state[self.track % 2] = ACTIVE
            self.bank_track[self.track % 2] = self.track
            self.bank_taken[self.track % 2] = True
        if self.current is not None:
            self.current.add_beat(list(samples), wedge & 0xFF)
            self.beat_cycles.append(self.cycle)

    def _end_scan(self):
        if self.current is not None:
            self._end_track()
        self.regions.pad_cross = self.config[reg.PAD_CROSS]
        self.regions.sweep((self.track + 1) & TRACK_MASK, [])
        self._drain_regions()
        self.state = reg.DONE

    # --------------------------------------------------------------------------
    # Track processing
    # --------------------------------------------------------------------------
    def _end_track(self):
        track_input = self.current
        self.current = None
        number = self.track
        seed = self.config[reg.SEED]
        nf_threshold, gap = reg.unpack_detect(self.config[reg.DETECT])

        # sample input and store
        if track_input.short_wedges():
            self._set_sticky(reg.WEDGE_SHORT)
        words = track_input.words(seed)
        lost = {word for track, word in self.lost_words
                if track == number and word < len(words)}
        if lost:
            self._set_sticky(reg.STORE_OVERFLOW)
            self._count(reg.LOST_WORDS, len(lost))
        self.accepted_samples += sum(word.count for word in words
                                     if word.index not in lost)

        # dispatch queue
        blocks = cut_blocks(len(words), self.lanes, lost)
        if self.queue_guard:
            guarded = self.queue.track(number, self._arrivals(blocks, len(words)), blocks)
            for block in blocks:
                if block.index in guarded:
                    block.discarded = True
            if guarded:
                self._set_sticky(reg.DISPATCH_QUEUE_FULL)

        # lanes
        pattern_bits = pattern.bits(seed, len(track_input.samples))[0]
        flags = run_track(track_input.samples, pattern_bits, blocks, nf_threshold)
        self._count(reg.DISCARDED_BLOCKS, flags.discarded_blocks)
        err = [flag or 0 for flag in flags.err]
        nf = [flag or 0 for flag in flags.nf]

        # clusters and counts
        clusters = TrackClusters(err, nf, gap)
        for address, count in zip(reg.CLASS_COUNTERS, clusters.class_counts()):
            self._count(address, count)
        histogram = TrackHistogram(number)
        fill(histogram, sample_wedges(words), err, nf, clusters)
        if histogram.saturated:
            self._set_sticky(reg.HIST_SATURATED)
        self.bank_state[number % 2] = READY

        # spans and regions
        spans = merge_spans(clusters.spans, self.config[reg.PAD_ALONG])
        self.regions.pad_cross = self.config[reg.PAD_CROSS]
        self.regions.sweep(number, spans)
        self._drain_regions()

        self.results[number] = TrackResult(number, words, blocks, flags,
                                           clusters, spans, histogram)

    def _arrivals(self, blocks, word_count):
        """Cycle at which each block's entry reaches the dispatch queue."""
        arrivals = []
        for block in blocks:
            if block.end_word < word_count:
                last = (block.end_word + 1) * WORD_SAMPLES - 1
            else:
                last = word_count * WORD_SAMPLES
            beat = min(last // self.lanes, len(self.beat_cycles) - 1)
            arrivals.append(self.beat_cycles[beat] + 1)
        return arrivals

    def _drain_regions(self):
        regions = self.regions
        self.counters[reg.DROPPED_REGIONS] = min(reg.COUNTER_LIMIT, regions.dropped)
        self.counters[reg.TRUNCATED_REGIONS] = min(reg.COUNTER_LIMIT, regions.truncated)
        if regions.dropped or regions.truncated:
            self._set_sticky(reg.REGION_TABLE_FULL)
        self.bucket.error_thresholds = reg.unpack_thresholds(self.config[reg.SEV_ERR])
        self.bucket.size_thresholds = reg.unpack_thresholds(self.config[reg.SEV_SIZE])
        for record in regions.closed:
            self.bucket.insert(record.encode())
        regions.closed = []
        self.counters[reg.BUCKET_DROPS] = min(reg.COUNTER_LIMIT, self.bucket.drops)
        if self.bucket.full:
            self._set_sticky(reg.BUCKET_FULL)

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------
    def histograms(self):
        """Nonzero entries per track: {track: {wedge: entry}}."""
        return {number: result.histogram.entries()
                for number, result in sorted(self.results.items())}
