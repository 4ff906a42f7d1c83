#!/usr/bin/env python3
# ============================================================================
# stitch_check.py    Stitch vectors from the model, run and compare
# ============================================================================
"""Feeds tb/unit/stitch_tb.sv with the orders and lane records of whole tracks
(lane records as tb/unit/lane_check.py derives and checks them) and compares
the stitch's spans, counts, classes and retire pulses with the track-level
result of the reference model."""

import argparse
import collections
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import lane_check                                                   # noqa: E402
from lane_check import LANES, ROOT, TrackSpec, build_channel, expected_block  # noqa: E402
from msd_model import pattern                                       # noqa: E402
from msd_model.blocks import TrackInput, cut_blocks, run_track, sample_wedges   # noqa: E402
from msd_model.clusters import TrackClusters, event_class, merge_spans      # noqa: E402
from msd_model.histogram import TrackHistogram, fill               # noqa: E402

RTL = ["msd_stitch.sv", "msd_stitch_queue.sv", "msd_lane_fifo.sv"]


def make_case(name):
    rng = random.Random(name)
    if name == "tracks":
        tracks = [TrackSpec(rng.randrange(2000, 6000), rng.randrange(1, 0x7FFF),
                            ("gauss", 3.3), "mixed", 200) for _ in range(6)]
        config = (16, 8, 64)
    elif name == "joins":
        tracks = [TrackSpec(rng.randrange(3000, 7000), rng.randrange(1, 0x7FFF),
                            ("gauss", 3.6), "mixed", 160) for _ in range(5)]
        config = (60, 15, 2000)
    elif name == "discards":
        tracks = [TrackSpec(5000, 0x3333, ("gauss", 3.3), "mixed", 230, lost=(30, 100)),
                  TrackSpec(4000, 0x4444, ("gauss", 3.3), "mixed", 230, lost=(26,)),
                  TrackSpec(900, 0x5555, ("gauss", 3.3), "mixed", 230)]
        config = (30, 3, 900)
    else:
        raise SystemExit("unknown case %s" % name)
    return tracks, config


def build(name, directory):
    tracks, (nf_threshold, gap, pad_along) = make_case(name)
    rng = random.Random(name + "/channel")
    os.makedirs(directory, exist_ok=True)
    script = []
    want = {"spans": [], "counts": collections.defaultdict(lambda: [0, 0]),
            "classes": [0] * 5, "retired": [0, 0]}
    lane = 0
    for number, spec in enumerate(tracks):
        bank = number & 1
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
        err = [flag or 0 for flag in flags.err]
        nf = [flag or 0 for flag in flags.nf]

        # Whole-track result of the model
        clusters = TrackClusters(err, nf, gap)
        histogram = TrackHistogram(number)
        fill(histogram, wedges, err, nf, clusters)
        for wedge, counters in histogram.totals.items():
            want["counts"][(bank, wedge)][0] += counters[1]
            want["counts"][(bank, wedge)][1] += counters[2]
        for first, last in clusters.events:
            want["classes"][event_class(last - first + 1)] += 1
        for span in merge_spans(clusters.spans, pad_along):
            want["spans"].append((0, span.first, span.last, span.errors, number))
        want["spans"].append((1, 0, 0, 0, number))

        # Orders and lane records; the lanes' own counts come off the expectation
        for block in blocks:
            if block.discarded:
                script.append((1 << 60) | (1 << 20) | (bank << 16) | number)
                continue
            start = block.first_word * 32
            new_samples = min(block.end_word * 32, len(samples)) - start
            _, counts, classes, records, spans = expected_block(
                flags.err, flags.nf, wedges, start, new_samples, gap, pad_along)
            for wedge, counters in counts.items():
                want["counts"][(bank, wedge)][0] -= counters[1]
                want["counts"][(bank, wedge)][1] -= counters[2]
            for index, value in enumerate(classes):
                want["classes"][index] -= value
            want["retired"][bank] += 1
            script.append((1 << 60) | (lane << 17) | (bank << 16) | number)
            ordered = [r for r in records if r[0] & 2 and not r[0] & 4]
            ordered += [(1, first, last, errors, 0) for first, last, errors in spans]
            ordered += [r for r in records if r[0] & 4]
            ordered.append((0, 0, 0, 0, 0))
            for kind, first, last, errors, wedge in ordered:
                script.append((2 << 60) | (lane << 48) | (kind << 45) | (first << 34)
                              | (last << 23) | (errors << 15) | (wedge << 7))
            lane = (lane + 1) % LANES
        script.append((1 << 60) | (2 << 20) | (bank << 16) | number)
    script.append((1 << 60) | (3 << 20))
    want["spans"].append((2, 0, 0, 0, 0))
    with open(os.path.join(directory, "script.hex"), "w") as handle:
        for value in script:
            handle.write("%016x\n" % value)
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n%08x\n" % (len(script), gap << 8 | nf_threshold,
                                                   pad_along, 0))
    return want


def parse(path):
    got = {"spans": [], "counts": collections.defaultdict(lambda: [0, 0]),
           "classes": [0] * 5, "retired": [0, 0], "dropped": 0, "end": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            values = [int(v) for v in fields[1:]]
            if fields[0] == "S":
                kind, first, last, errors, track = values
                got["spans"].append((kind, first, last, errors, track if kind < 2 else 0))
            elif fields[0] == "C":
                bank, wedge, bits, events, bursts, near_fails = values
                got["counts"][(bank, wedge)][0] += events
                got["counts"][(bank, wedge)][1] += bursts
                if bits or near_fails:
                    got["counts"][(bank, wedge)].append("bits")
            elif fields[0] == "P":
                got["classes"][values[0]] += 1
            elif fields[0] == "X":
                got["retired"][values[0]] += 1
            elif fields[0] == "D":
                got["dropped"] += values[0]
            elif fields[0] == "E":
                got["end"] = values
    return got


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=["tracks", "joins", "discards"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "lane"))
    arguments = parser.parse_args()

    binary_dir = os.path.join(arguments.build, "obj_stitch_tb")
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    sources.append(os.path.join(HERE, "stitch_tb.sv"))
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "stitch_tb",
                    "--Mdir", binary_dir, "-o", "Vstitch_tb"] + sources,
                   check=True, stdout=subprocess.DEVNULL)

    failed = 0
    for name in arguments.cases:
        directory = os.path.join(arguments.build, "stitch_" + name)
        want = build(name, directory)
        subprocess.run([os.path.join(binary_dir, "Vstitch_tb"), "+dir=" + directory],
                       check=True, stdout=subprocess.DEVNULL)
        got = parse(os.path.join(directory, "rtl_out.txt"))
        failures = []
        if got["spans"] != want["spans"]:
            index = next((i for i, (a, b) in enumerate(zip(got["spans"], want["spans"])) if a != b),
                         min(len(got["spans"]), len(want["spans"])))
            failures.append("spans differ at %d: rtl %s model %s"
                            % (index, got["spans"][index:index + 3], want["spans"][index:index + 3]))
        want_counts = {k: v for k, v in want["counts"].items() if any(v)}
        got_counts = {k: v for k, v in got["counts"].items() if any(v)}
        if got_counts != want_counts:
            failures.append("counts rtl %s model %s" % (got_counts, want_counts))
        if got["classes"] != want["classes"]:
            failures.append("classes rtl %s model %s" % (got["classes"], want["classes"]))
        if got["retired"] != want["retired"]:
            failures.append("retired rtl %s model %s" % (got["retired"], want["retired"]))
        if got["dropped"]:
            failures.append("%d spans dropped" % got["dropped"])
        if not got["end"] or not got["end"][1]:
            failures.append("stitch not idle at the end")
        status = "FAIL" if failures else "PASS"
        print("%-9s %s  spans %d  stitch events %d  stitch bursts %d  classes %s  retired %s  cycles %s"
              % (name, status, sum(1 for s in want["spans"] if s[0] == 0),
                 sum(v[0] for v in want_counts.values()), sum(v[1] for v in want_counts.values()),
                 want["classes"], want["retired"], got["end"][0] if got["end"] else "-"))
        for failure in failures[:10]:
            print("    " + failure)
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
