#!/usr/bin/env python3
# ==============================================================================
# liberty_compare.py    Liberty model against the block's port timing
# ==============================================================================
import argparse
import sys
from pathlib import Path

INTERFACES = [("samples", "smp_"), ("defect list", "dl_"), ("pass-through", "pt_"),
              ("register port", "rp_"), ("scan", "scan_")]
RESETS = {"rst_n", "rp_rst_n"}
QUANTITIES = {"input": ("setup", "hold"), "output": ("clock_to_output_max", "clock_to_output_min")}
DIRECTIONS = ("input", "output", "inout", "power", "ground")
# Earliest output arrival is a hold figure: the smaller value is the worse.
EARLIEST = {"clock_to_output_min"}


class FigureError(Exception):
    pass


def read_figures(path):
    if not path.exists():
        raise FigureError(f"{path} is missing")
    figures = {}
    directions = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[1] == "direction" and fields[2] in DIRECTIONS:
            directions[fields[0]] = fields[2]
            continue
        try:
            if len(fields) != 3 or fields[1] not in QUANTITIES["input"] + QUANTITIES["output"]:
                raise ValueError
            figures[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
        except ValueError:
            raise FigureError(f"{path.name}, line {number}: unparsed line: {line}")
    if not directions:
        raise FigureError(f"{path.name} lists no port")
    return figures, directions


def interface_of(port):
    if port in RESETS:
        return "resets"
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def missing(corner, block, block_ports, model, model_ports):
    """Ports and figures that one side has and the other lacks."""
    found = []
    for port in sorted(set(block_ports) - set(model_ports)):
        found.append(f"{corner}: port {port} is missing from the model")
    for port in sorted(set(model_ports) - set(block_ports)):
        found.append(f"{corner}: port {port} of the model is not the block's")
    # write_timing_model declares the supply pins as inputs.
    for port, direction in sorted(block_ports.items()):
        if direction in ("power", "ground"):
            continue
        if port in model_ports and model_ports[port] != direction:
            found.append(f"{corner}: port {port} is an {direction} of the block but not of the model")
    timed = {port for port, _ in block}
    for port in sorted(timed):
        for quantity in QUANTITIES.get(block_ports.get(port), ()):
            for side, figures in (("block", block), ("model", model)):
                if (port, quantity) not in figures:
                    found.append(f"{corner}: {side} gives no {quantity} line for {port}")
    return found


def worst(values, quantity):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if quantity in EARLIEST else max(values)


def write_rst(path, rows):
    header = ("Interface", "Corner", "Quantity", "Liberty (ps)", "Block (ps)", "Diff (ps)")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--out")
    parser.add_argument("--rst", help="the table again, as reStructuredText for the integration notes")
    args = parser.parse_args()
    folder = Path(args.dir)

    lines = []
    rows = []
    failures = []
    largest = (0.0, None)
    header = f"{'interface':<14} {'corner':<6} {'quantity':<20} {'liberty_ps':>10} {'block_ps':>10} {'diff_ps':>8}  worst port"
    lines.append(header)
    for corner in args.corners.split(","):
        try:
            block, block_ports = read_figures(folder / f"block_{corner}.txt")
            model, model_ports = read_figures(folder / f"model_{corner}.txt")
        except FigureError as error:
            failures.append(str(error))
            continue
        failures.extend(missing(corner, block, block_ports, model, model_ports))
        groups = {}
        for (port, quantity), value in block.items():
            groups.setdefault((interface_of(port), quantity), []).append(port)
        for name in [name for name, _ in INTERFACES] + ["resets", "other"]:
            for quantity in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
                ports = groups.get((name, quantity))
                if not ports:
                    continue
                block_values = [block[(port, quantity)] for port in ports]
                model_values = [model.get((port, quantity)) for port in ports]
                diff, diff_port = 0.0, ""
                misses = []
                for port, block_value, model_value in zip(ports, block_values, model_values):
                    if block_value is None and model_value is None:
                        continue
                    if block_value is None or model_value is None:
                        misses.append((float("inf"), port, "only one side has a path"))
                        continue
                    difference = model_value - block_value
                    bound = max(args.tolerance_ps, abs(block_value) * args.tolerance_pct / 100)
                    if abs(difference) > bound:
                        misses.append((abs(difference), port,
                                       f"liberty {model_value:.1f} block {block_value:.1f} ps"))
                    if abs(difference) >= abs(diff):
                        diff, diff_port = difference, port
                    if abs(difference) > abs(largest[0]):
                        largest = (difference, f"{port} {quantity} {corner}")
                if misses:
                    _, port, text = max(misses)
                    failures.append(f"{name} {quantity} {corner}: {len(misses)} of {len(ports)} ports"
                                    f" over the tolerance, worst {port} ({text})")
                model_worst = worst(model_values, quantity)
                block_worst = worst(block_values, quantity)
                if model_worst is None and block_worst is None:
                    continue
                text = [f"{value:10.1f}" if value is not None else f"{'none':>10}"
                        for value in (model_worst, block_worst)]
                lines.append(f"{name:<14} {corner:<6} {quantity:<20} {text[0]} {text[1]} {diff:8.1f}  {diff_port}")
                rows.append((name, corner, quantity.replace("_", " "), text[0].strip(), text[1].strip(),
                             f"{diff:.1f}"))

    if len(lines) == 1:
        failures.append("no port figures to compare")
    lines.append("")
    lines.append(f"largest difference {largest[0]:.1f} ps ({largest[1]}); tolerance"
                 f" {args.tolerance_ps:g} ps or {args.tolerance_pct:g}% of the block's figure")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("liberty_check: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines)
    print(text)
    if args.rst:
        write_rst(args.rst, rows)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
