#!/usr/bin/env python3
# ==============================================================================
# bucket_vectors.py    Record streams and expected defect lists for bucket_tb
# ==============================================================================
"""Write closed-region records and the model's defect lists for the bucket testbench.

Usage: bucket_vectors.py OUTDIR [SEED]

OUTDIR/bucket_<name>.in holds the six thresholds, then per round a line with
the record count followed by the records in hex. OUTDIR/bucket_<name>.out holds
per round the word count, the words in hex (end-of-list word included) and the
number of drops.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from msd_model.bucket import Bucket  # noqa: E402
from msd_model.regions import Record  # noqa: E402


def random_record(rng, narrow):
    if narrow:
        return Record(rng.randrange(1 << 19), 3, rng.randrange(1 << 20), 2, 20, 0).encode()
    return Record(rng.randrange(1 << 19),
                  rng.choice([0, 1, 5, 30, 200, 1023, rng.randrange(1024)]),
                  rng.randrange(1 << 20),
                  rng.choice([1, 2, 7, 40, 63, rng.randint(1, 63)]),
                  rng.choice([0, 1, 7, 8, 31, 32, 127, 128, 255, rng.randrange(256)]),
                  rng.randint(0, 1)).encode()


def write_case(outdir, name, rng, thresholds, rounds, narrow=False):
    errors, sizes = thresholds[:3], thresholds[3:]
    with open(os.path.join(outdir, "bucket_%s.in" % name), "w") as source, \
            open(os.path.join(outdir, "bucket_%s.out" % name), "w") as result:
        source.write(" ".join(str(value) for value in thresholds) + "\n")
        source.write("%d\n" % len(rounds))
        for count in rounds:
            bucket = Bucket(errors, sizes)
            records = [random_record(rng, narrow) for _ in range(count)]
            for value in records:
                bucket.insert(value)
            words = bucket.flush()
            source.write("%d\n" % count)
            for value in records:
                source.write("%016x\n" % value)
            result.write("%d\n" % len(words))
            for value in words:
                result.write("%016x\n" % value)
            result.write("%d\n" % bucket.drops)
            print("%-8s records %4d words %4d drops %4d" % (name, count, len(words), bucket.drops))


def main():
    outdir = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    os.makedirs(outdir, exist_ok=True)
    write_case(outdir, "basic", rng, (8, 32, 128, 2, 8, 32), [60, 0, 127, 128])
    write_case(outdir, "full", rng, (8, 32, 128, 2, 8, 32), [300, 129, 1000])
    write_case(outdir, "narrow", rng, (8, 32, 128, 2, 8, 32), [200], narrow=True)
    write_case(outdir, "zero", rng, (0, 0, 0, 0, 0, 0), [150])
    write_case(outdir, "odd", rng, (200, 3, 255, 255, 1, 100), [400, 50])


if __name__ == "__main__":
    main()
