#!/usr/bin/env python3
# ==============================================================================
# region_vectors.py    Span streams and expected records for region_tb
# ==============================================================================
"""Write span streams and the model's closed records for the region testbench.

Usage: region_vectors.py OUTDIR [SEED]

Each case writes OUTDIR/region_<name>.in (one item a line: type first last
errors track, type 0 span, 1 track end, 2 final) and OUTDIR/region_<name>.out
(pad_cross, then the closed records in hex, then the dropped and truncated
counts).
"""

import os
import random
import sys
from collections import namedtuple

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from msd_model.regions import RegionBuilder, TRACK_MASK  # noqa: E402

Span = namedtuple("Span", "first last errors")
POSITION_LIMIT = 1 << 26


# ------------------------------------------------------------------------------
# Span streams
# ------------------------------------------------------------------------------
def track_spans(rng, centres, width, count, pad_along, long_spans):
    """Position-ordered, non-overlapping spans around some persistent centres."""
    candidates = []
    for centre in centres:
        if rng.random() < 0.7:
            first = max(0, centre + rng.randint(-width, width))
            length = rng.randint(0, 3000 if not long_spans else 200000)
            candidates.append((first, length))
    for _ in range(count):
        candidates.append((rng.randrange(POSITION_LIMIT - 300000), rng.randint(0, 2000)))
    candidates.sort()
    spans = []
    previous_last = -1
    for first, length in candidates:
        if first <= previous_last + pad_along:
            first = previous_last + pad_along + 1
        last = min(POSITION_LIMIT - 1, first + length)
        if first >= POSITION_LIMIT:
            break
        spans.append(Span(first, last, rng.choice([1, 2, 5, 40, 130, 255])))
        previous_last = last
    return spans


def grid_spans(rng, count):
    """Spans on a coarse 128-sample grid, so region and span first positions tie."""
    spans = []
    previous_last = -65
    for _ in range(count):
        first = ((previous_last + 65 + 127) // 128 + rng.randint(0, 3)) * 128 + rng.choice([0, 0, 5, 127])
        last = first + rng.choice([0, 10, 130, 300])
        spans.append(Span(first, last, rng.randint(1, 9)))
        previous_last = last
    return spans


def make_grid_case(rng, tracks, pad_cross):
    stream = [(track, grid_spans(rng, rng.randint(3, 30))) for track in range(tracks)]
    return pad_cross, stream


def make_order_case():
    """A region of the previous track must be taken before a later span in its first unit."""
    stream = [(0, []), (1, [])]
    for unit in range(10, 4000, 20):
        stream[0][1].append(Span(unit * 128, unit * 128 + 10, 1))
        stream[1][1].append(Span((unit - 1) * 128, (unit - 1) * 128 + 5, 2))
        stream[1][1].append(Span(unit * 128 + 127, unit * 128 + 140, 4))
    stream[0] = (0, stream[0][1][:100])
    return 40, stream


def make_case(rng, tracks, centres, width, extra, pad_cross, long_spans=False, dense_track=None):
    first_track = rng.choice([0, 5, TRACK_MASK - tracks // 2])
    stream = []
    for offset in range(tracks):
        track = (first_track + offset) & TRACK_MASK
        if dense_track is not None and offset in dense_track:
            count, between = dense_track[offset]
            spans = [Span(i * 5000 + rng.randint(0, 100), i * 5000 + 200 + rng.randint(0, 100), 3)
                     for i in range(count)]
            spans += [Span(i * 5000 + 2500, i * 5000 + 2600, 7) for i in range(between)]
            spans.sort()
        else:
            spans = track_spans(rng, centres, width, rng.randint(0, extra), 64, long_spans)
        stream.append((track, spans))
    return pad_cross, stream


def run_model(pad_cross, stream):
    builder = RegionBuilder(pad_cross)
    for track, spans in stream:
        builder.sweep(track, spans)
    last = stream[-1][0] if stream else 0
    builder.sweep((last + 1) & TRACK_MASK, [])
    return builder


def write_case(outdir, name, pad_cross, stream):
    builder = run_model(pad_cross, stream)
    with open(os.path.join(outdir, "region_%s.in" % name), "w") as handle:
        for track, spans in stream:
            for span in spans:
                handle.write("0 %d %d %d %d\n" % (span.first, span.last, span.errors, track))
            handle.write("1 0 0 0 %d\n" % track)
        handle.write("2 0 0 0 0\n")
    with open(os.path.join(outdir, "region_%s.out" % name), "w") as handle:
        handle.write("%d\n" % pad_cross)
        handle.write("%d\n" % len(builder.closed))
        for record in builder.closed:
            handle.write("%016x\n" % record.encode())
        handle.write("%d %d\n" % (builder.dropped, builder.truncated))
    return builder


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(outdir, exist_ok=True)
    centres = sorted(rng.randrange(1 << 20) for _ in range(40))
    cases = {
        "basic": make_case(rng, 30, centres, 2000, 3, 128),
        "wide_pad": make_case(rng, 30, centres, 20000, 5, 50000),
        "zero_pad": make_case(rng, 30, centres, 300, 2, 0),
        "long": make_case(rng, 20, centres, 5000, 2, 128, long_spans=True),
        "dense": make_case(rng, 40, [rng.randrange(1 << 26) for _ in range(300)], 50000, 200, 4096),
        "order": make_order_case(),
        "ties": make_grid_case(rng, 60, 0),
        "ties_pad": make_grid_case(rng, 60, 40),
        "table_full": make_case(rng, 6, centres, 2000, 3, 128,
                                dense_track={1: (140, 0), 2: (150, 0), 3: (130, 30), 4: (129, 0)}),
    }
    for name, (pad_cross, stream) in cases.items():
        builder = write_case(outdir, name, pad_cross, stream)
        print("%-10s spans %5d closed %4d dropped %3d truncated %3d" % (
            name, sum(len(spans) for _, spans in stream), len(builder.closed),
            builder.dropped, builder.truncated))


if __name__ == "__main__":
    main()
