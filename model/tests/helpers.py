# ==============================================================================
# helpers.py    Small scan driver shared by the tests
# ==============================================================================

from msd_model import Scanner, registers as reg


def run_scan(channels, config=None, wedge_samples=128, lanes=4, lost_words=(),
             flush=True):
    scanner = Scanner(lanes=lanes, lost_words=lost_words)
    for address, value in (config or {}).items():
        scanner.write(address, value)
    scanner.start()
    for channel in channels:
        samples = channel.samples()
        for first in range(0, len(samples), lanes):
            scanner.beat(samples[first:first + lanes], first // wedge_samples,
                         sync=(first == 0))
    scanner.end_scan()
    if flush:
        scanner.flush()
    return scanner


def detect_value(nf_threshold, gap):
    return gap << 8 | nf_threshold
