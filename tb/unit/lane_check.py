#!/usr/bin/env python3
# ============================================================================
# lane_check.py    Lane vectors from the model, run and compare
# ============================================================================
"""Builds lane cases from the reference model, runs tb/unit/lane_tb.sv under
Verilator and compares decided bits, count records, class pulses and the
record stream with what the model implies for each block."""

import argparse
import collections
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from msd_model import pattern                                      # noqa: E402
from msd_model.blocks import TrackInput, cut_blocks, run_track, sample_wedges   # noqa: E402
from msd_model.channel import TrackChannel                         # noqa: E402
from msd_model.clusters import clusters, effective_gap              # noqa: E402

LANES = 4
WORDS = (128 - 3) // (LANES + 1)
RTL = ["msd_lane.sv", "msd_lane_feed.sv", "msd_lane_fifo.sv", "msd_bmu.sv", "msd_acs.sv",
       "msd_survivor.sv", "msd_best_state.sv", "msd_decoder.sv", "msd_cluster.sv",
       "msd_clock_gate.sv"]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
class TrackSpec:
    def __init__(self, length, seed, noise, defects, wedge_every, lost=()):
        self.length = length
        self.seed = seed
        self.noise = noise
        self.defects = defects
        self.wedge_every = wedge_every
        self.lost = set(lost)


def make_case(name):
    rng = random.Random(name)
    if name == "noisy":
        tracks = [TrackSpec(3000, 0x1234, ("gauss", 3.2), "mixed", 152)]
        config = (8, 8, 64)
    elif name == "gap1":
        tracks = [TrackSpec(2900, 0x0001, ("gauss", 3.6), "mixed", 400)]
        config = (0, 1, 1000)
    elif name == "short_wedges":
        tracks = [TrackSpec(2000, 0x2222, ("gauss", 3.4), "mixed", 20),
                  TrackSpec(900, 0x0777, ("gauss", 3.0), "mixed", 36)]
        config = (20, 15, 10)
    elif name == "lost":
        tracks = [TrackSpec(2200, 0x4321, ("gauss", 3.0), "mixed", 200, lost=(27 + 27,)),
                  TrackSpec(1500, 0x0055, ("gauss", 3.0), "mixed", 300, lost=(26,))]
        config = (12, 6, 100)
    elif name == "near_fail":
        tracks = [TrackSpec(3500, 0x0F0F, ("gauss", 3.0), "mixed", 250)]
        config = (120, 5, 30)
    elif name == "tiny":
        tracks = [TrackSpec(length, rng.randrange(1, 0x7FFF), ("gauss", 3.5), "mixed", 64)
                  for length in (10, 40, 64, 95, 31, 880, 1, 33, 900)]
        config = (10, 4, 50)
    else:
        raise SystemExit("unknown case %s" % name)
    return tracks, config


def build_channel(spec, rng):
    channel = TrackChannel(spec.length, spec.seed, spec.noise, rng.randrange(1 << 30))
    if spec.defects == "mixed" and spec.length > 200:
        for _ in range(spec.length // 300):
            kind = rng.randrange(4)
            first = rng.randrange(0, spec.length - 60)
            if kind == 0:
                channel.burst(first, rng.randrange(1, 14))
            elif kind == 1:
                channel.dropout(first, rng.randrange(20, 50))
            elif kind == 2:
                channel.burst(first, rng.randrange(2, 6), spacing=rng.randrange(2, 6))
            else:
                channel.weak_bit(first, 0.5)
        # defects across the block edges
        for edge in range(864, spec.length - 20, 864):
            channel.burst(edge - rng.randrange(1, 8), rng.randrange(2, 12))
    return channel


# ----------------------------------------------------------------------------
# Expected results of one block
# ----------------------------------------------------------------------------
def expected_block(err, nf, wedges, start, new_samples, gap, pad_along):
    gap = effective_gap(gap)
    bits = [(err[start + j], nf[start + j]) for j in range(new_samples)]
    decided = [(j, e, n) for j, (e, n) in enumerate(bits) if e is not None]
    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for j, e, n in decided:
        counts[wedges[start + j]][0] += e
        counts[wedges[start + j]][3] += n
    records = []
    classes = [0] * 5
    error_positions = [j for j, e, _ in decided if e]
    defect_positions = [j for j, e, n in decided if e or n]
    error_set = set(error_positions)
    for first, last in clusters(error_positions, gap):
        lead = first < gap
        trail = last >= new_samples - gap
        if lead or trail:
            errors = min(255, sum(1 for p in range(first, last + 1) if p in error_set))
            records.append(((trail << 2) | (lead << 1), first, last, errors,
                            wedges[start + last]))
        else:
            length = last - first + 1
            classes[4 if length >= 8 else 3 if length >= 4 else length - 1] += 1
            counts[wedges[start + last]][1] += 1
    spans = []
    for first, last in clusters(defect_positions, gap):
        lead = first < gap
        trail = last >= new_samples - gap
        errors = min(255, sum(1 for p in range(first, last + 1) if p in error_set))
        if lead or trail:
            records.append(((trail << 2) | (lead << 1) | 1, first, last, errors,
                            wedges[start + last]))
        elif last - first + 1 >= 8:
            counts[wedges[start + last]][2] += 1
            if spans and first - spans[-1][1] <= pad_along:
                spans[-1] = (spans[-1][0], last, min(255, spans[-1][2] + errors))
            else:
                spans.append((first, last, errors))
    return decided, counts, classes, sorted(records), spans


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
def build(name, directory):
    tracks, (nf_threshold, gap, pad_along) = make_case(name)
    rng = random.Random(name + "/channel")
    os.makedirs(directory, exist_ok=True)
    store = [0] * 128
    descriptors = []
    expected = []
    slot_base = 100
    total_words = 0
    bank = 0
    for spec in tracks:
        channel = build_channel(spec, rng)
        samples = channel.samples()
        track_input = TrackInput()
        for first in range(0, len(samples), LANES):
            track_input.add_beat(samples[first:first + LANES], (first // spec.wedge_every) & 0xFF)
        words = track_input.words(spec.seed)
        blocks = cut_blocks(len(words), LANES, spec.lost)
        pattern_bits = pattern.bits(spec.seed, len(samples))[0]
        flags = run_track(samples, pattern_bits, blocks, nf_threshold)
        wedges = sample_wedges(words)
        for index, word in enumerate(words):
            store[(slot_base + index) % 128] = word.encode()
        for block in blocks:
            if block.discarded:
                continue
            first_word = block.first_word - (1 if block.warmup else 0)
            new_words = block.end_word - block.first_word
            last_count = words[block.end_word - 1].count
            tail_count = words[block.end_word].count if block.tail else 32
            descriptor = ((slot_base + first_word) % 128) | (int(block.warmup) << 7) \
                | (new_words << 8) | ((last_count & 0x3F) << 14) | (int(block.tail) << 20) \
                | ((tail_count & 0x3F) << 21) | (bank << 27)
            descriptors.append(descriptor)
            start = block.first_word * 32
            new_samples = min(block.end_word * 32, len(samples)) - start
            expected.append((bank,) + expected_block(flags.err, flags.nf, wedges, start,
                                                     new_samples, gap, pad_along))
        slot_base = (slot_base + len(words)) % 128
        total_words += len(words)
        assert total_words <= 128, "case does not fit the store"
        bank ^= 1
    with open(os.path.join(directory, "words.hex"), "w") as handle:
        for value in store:
            handle.write("%064x\n" % value)
    with open(os.path.join(directory, "blocks.hex"), "w") as handle:
        for value in descriptors:
            handle.write("%08x\n" % value)
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n%08x\n" % (len(descriptors), gap << 8 | nf_threshold,
                                                   pad_along, 0))
    return expected


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
def parse(path):
    blocks = []
    current = {"bits": [], "counts": [], "records": [], "classes": [0] * 5}
    summary = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            values = [int(v) for v in fields[1:]]
            if fields[0] == "B":
                current["bits"].append(tuple(values))
            elif fields[0] == "C":
                current["counts"].append(tuple(values))
            elif fields[0] == "P":
                current["classes"][values[0]] += 1
            elif fields[0] == "R":
                if values[0] == 0:
                    blocks.append(current)
                    current = {"bits": [], "counts": [], "records": [], "classes": [0] * 5}
                else:
                    current["records"].append(tuple(values))
            elif fields[0] == "S":
                summary = values
    return blocks, summary


def compare(expected, blocks):
    failures = []
    if len(blocks) != len(expected):
        failures.append("blocks: rtl %d, model %d" % (len(blocks), len(expected)))
    stats = collections.Counter()
    for index, (want, got) in enumerate(zip(expected, blocks)):
        bank, decided, counts, classes, records, spans = want
        rtl_bits = [(j, e, n) for j, e, n, _ in got["bits"]]
        if rtl_bits != decided:
            first_bad = next((i for i, (a, b) in enumerate(zip(rtl_bits, decided)) if a != b),
                             min(len(rtl_bits), len(decided)))
            failures.append("block %d: decided bits differ at %d (rtl %d, model %d bits)"
                            % (index, first_bad, len(rtl_bits), len(decided)))
        rtl_counts = collections.defaultdict(lambda: [0, 0, 0, 0])
        for record_bank, wedge, b, e, u, n in got["counts"]:
            if record_bank != bank:
                failures.append("block %d: count record in bank %d" % (index, record_bank))
            if not (b or e or u or n):
                failures.append("block %d: zero count record" % index)
            for k, value in enumerate((b, e, u, n)):
                rtl_counts[wedge][k] += value
        want_counts = {w: c for w, c in counts.items() if any(c)}
        if dict(rtl_counts) != want_counts:
            failures.append("block %d: counts rtl %s model %s"
                            % (index, dict(rtl_counts), want_counts))
        if got["classes"] != classes:
            failures.append("block %d: classes rtl %s model %s" % (index, got["classes"], classes))
        rtl_fragments = sorted(r for r in got["records"] if r[0] >= 2)
        rtl_spans = [tuple(r[1:4]) for r in got["records"] if r[0] == 1]
        if rtl_fragments != records:
            failures.append("block %d: fragments rtl %s model %s" % (index, rtl_fragments, records))
        if rtl_spans != spans:
            failures.append("block %d: spans rtl %s model %s" % (index, rtl_spans, spans))
        stats["bits"] += len(decided)
        stats["errors"] += sum(e for _, e, _ in decided)
        stats["near_fails"] += sum(n for _, _, n in decided)
        stats["fragments"] += len(records)
        stats["spans"] += len(spans)
        stats["events"] += sum(classes)
    return failures, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*",
                        default=["noisy", "gap1", "short_wedges", "lost", "near_fail", "tiny"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "lane"))
    arguments = parser.parse_args()

    binary_dir = os.path.join(arguments.build, "obj_lane_tb")
    binary = os.path.join(binary_dir, "Vlane_tb")
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    sources += [os.path.join(ROOT, "tb", "unit", name) for name in ("lane_icg_model.sv", "lane_tb.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "lane_tb",
                    "--Mdir", binary_dir, "-o", "Vlane_tb"] + sources,
                   check=True, stdout=subprocess.DEVNULL)

    failed = 0
    for name in arguments.cases:
        directory = os.path.join(arguments.build, name)
        expected = build(name, directory)
        subprocess.run([binary, "+dir=" + directory], check=True, stdout=subprocess.DEVNULL)
        blocks, summary = parse(os.path.join(directory, "rtl_out.txt"))
        failures, stats = compare(expected, blocks)
        status = "FAIL" if failures else "PASS"
        print("%-13s %s  blocks %d  bits %d  errors %d  nf %d  events %d  fragments %d  spans %d"
              "  samples %d  cycles %d"
              % (name, status, len(blocks), stats["bits"], stats["errors"], stats["near_fails"],
                 stats["events"], stats["fragments"], stats["spans"], summary[0], summary[1]))
        for failure in failures[:10]:
            print("    " + failure)
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
