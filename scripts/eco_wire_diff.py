#!/usr/bin/env python3
# ==============================================================================
# eco_wire_diff.py    Wiring of each net before and after the ECO
# ==============================================================================
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

# The DEF holds every wire with its patches, which the Tcl path iterator
# of OpenROAD leaves out.
WRITE_DEF = """
read_db $::env(WIRE_ODB)
write_def $::env(WIRE_DEF)
puts "WIRE DEF DONE"
"""


def write_def(odb, path, folder):
    script = folder / "write_def.tcl"
    script.write_text(WRITE_DEF)
    env = dict(os.environ, WIRE_ODB=str(odb), WIRE_DEF=str(path))
    log = path.with_suffix(".log")
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                                stdout=file, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or "WIRE DEF DONE" not in log.read_text():
        sys.exit(f"eco_wire_diff: writing the DEF of {odb} failed (see {log})")


def wiring(path):
    """{net: set of routing elements} of the NETS and SPECIALNETS sections, and the fill."""
    text = path.read_text()
    nets = {}
    sections = re.findall(r"^(?:SPECIAL)?NETS \d+ ;$(.*?)^END (?:SPECIAL)?NETS$", text, re.M | re.S)
    if len(sections) != 2:
        sys.exit(f"eco_wire_diff: {path} has {len(sections)} net sections, not 2")
    for section in sections:
        for statement in section.split(" ;")[:-1]:
            head, *paths = re.split(r"\s(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s", statement)
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                sys.exit(f"eco_wire_diff: {path}: unparsed net: {statement.strip()[:80]}")
            elements = nets.setdefault(words[1].replace("\\", ""), set())
            elements.update(" ".join(item.split("+ USE")[0].split()) for item in paths)
    fills = re.findall(r"^FILLS \d+ ;$(.*?)^END FILLS$", text, re.M | re.S)
    if fills:
        nets["(fill)"] = set(" ".join(line.split()) for line in fills[0].splitlines() if line.strip())
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compares the wiring of every net in two databases "
                                                 "and sorts the nets that the ECO routed.")
    parser.add_argument("before", type=Path, help="routed database before the ECO")
    parser.add_argument("after", type=Path, help="database after the ECO")
    parser.add_argument("routed", type=Path, help="nets that the ECO routed, one a line, each with an optional reason")
    parser.add_argument("--out", type=Path, required=True, help="folder for the DEF files and the net lists")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    sides = []
    for label, odb in (("before", args.before), ("after", args.after)):
        path = args.out / f"{label}.def"
        write_def(odb.resolve(), path, args.out)
        sides.append(wiring(path))
    before, after = sides

    routed = {}
    for line in open(args.routed):
        if line.strip() and not line.startswith("#"):
            name, *reason = line.split()
            routed[name.replace("\\", "")] = " ".join(reason) or "-"

    def kind(net):
        if net not in before:
            return "new net"
        if net not in after:
            return "removed net"
        gone, new = before[net] - after[net], after[net] - before[net]
        if not gone and not new:
            return "same wiring"
        if all(" RECT " in element for element in gone | new):
            return "patches only"
        return "wiring changed"

    kinds = {net: kind(net) for net in before.keys() | after.keys()}
    differs = sorted(net for net, value in kinds.items() if value != "same wiring")
    outside = [net for net in differs if net not in routed]

    classes = collections.Counter((kinds.get(net, "absent"), reason) for net, reason in routed.items())
    (args.out / "routed_nets.tsv").write_text("".join(f"{net}\t{kinds.get(net, 'absent')}\t{reason}\n"
                                                      for net, reason in sorted(routed.items())))
    (args.out / "changed_nets.txt").write_text("".join(f"{net}\t{kinds[net]}\n" for net in differs))

    print(f"nets before {len(before)}, after {len(after)}")
    print(f"nets whose wiring differs {len(differs)}: {len(differs) - len(outside)} routed, {len(outside)} not routed")
    for value, count in sorted(collections.Counter(kinds[net] for net in differs).items()):
        print(f"  {value:16s} {count:6d}")
    print(f"routed nets {len(routed)}")
    for (value, reason), count in sorted(classes.items()):
        print(f"  {value:16s} {reason:10s} {count:6d}")
    if outside:
        print(f"wiring differs but not routed: {', '.join(outside[:10])}")


if __name__ == "__main__":
    main()
