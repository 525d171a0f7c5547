#!/usr/bin/env python3
"""Splice the metal-only ECO's routed nets into the base's DEF

The routing session holds unchanged nets as special wiring, which is left
out here. Each regular net of its DEF whose entry differs from the base's
replaces it, and new nets are added; every other line of the base stays as
it is. The script fails if the two DEFs differ in
anything but their nets, or if the routed nets do not match the session's
list.
"""

import argparse
import collections
import re
import sys

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)")


def progress(message):
    print(f"splice_def: {message}", flush=True)


def fail(message):
    print(f"splice_def: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_def(path):
    """Split a DEF into the lines around NETS and the NETS entries by name"""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = collections.OrderedDict()
    name = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        stripped = line.strip()
        if name is None:
            if not stripped.startswith("- "):
                fail(f"{path} line {number}: expected a net entry, read '{stripped[:60]}'")
            name = stripped.split()[1]
            if name in entries:
                fail(f"{path} line {number}: net {name} appears twice")
            entries[name] = [line]
        else:
            entries[name].append(line)
        if stripped.endswith(";"):
            name = None
    if name is not None:
        fail(f"{path}: the entry of net {name} has no end")
    return lines[:start], entries, lines[end:]


def wired(entry):
    return any("+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line for line in entry)


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    for key in ("+ ROUTED", "+ FIXED", "+ COVER"):
        text = text.split(key)[0]
    return text.rstrip(" ;")


def layers(entry):
    counts = collections.Counter()
    for line in entry:
        for layer in LAYER.findall(line):
            counts[layer] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="list of the nets that the session routed")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--report", required=True, help="report to write")
    options = parser.parse_args()

    progress(f"reading {options.base}")
    base_head, base_nets, base_tail = read_def(options.base)
    progress(f"{len(base_nets)} nets in the base")
    progress(f"reading {options.routed}")
    routed_head, routed_nets, routed_tail = read_def(options.routed)
    progress(f"{len(routed_nets)} regular nets in the routing session")
    with open(options.nets) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    missing = [name for name in listed if name not in routed_nets and name.replace("[", "\\[").replace("]", "\\]")
               not in routed_nets]
    if missing:
        fail(f"{len(missing)} nets that the session routed are not among its DEF's nets, such as {missing[0]}")

    # Compare everything ahead of the nets but the special nets, which the
    # session holds the other nets in
    def without_special(lines):
        kept = []
        inside = False
        for line in lines:
            if re.match(r"SPECIALNETS \d+ ;", line):
                inside = True
            if not inside:
                kept.append(line)
            if line.startswith("END SPECIALNETS"):
                inside = False
        return kept

    base_rest = without_special(base_head)
    routed_rest = without_special(routed_head)
    if len(base_rest) != len(routed_rest):
        fail(f"the DEFs differ ahead of their nets: {len(base_rest)} lines against {len(routed_rest)}")
    for base_line, routed_line in zip(base_rest, routed_rest):
        if base_line != routed_line:
            fail(f"the DEFs differ ahead of their nets: '{base_line.strip()[:80]}' against '{routed_line.strip()[:80]}'")
    if base_tail != routed_tail:
        fail("the DEFs differ after their nets")
    progress(f"the {len(base_rest)} lines of header, components and pins are equal")

    # Take the routed entries in the base's order, new nets last
    replaced = 0
    out_nets = []
    before = collections.Counter()
    after = collections.Counter()
    listed_names = set(listed) | {name.replace("[", "\\[").replace("]", "\\]") for name in listed}
    held = 0
    for name, entry in base_nets.items():
        routed = routed_nets.get(name)
        if routed is None:
            fail(f"net {name} of the base is missing from the routing session")
        if not wired(routed) and name not in listed_names:
            if connections(routed) != connections(entry):
                fail(f"held net {name} has other connections in the routing session")
            out_nets.extend(entry)
            held += 1
            continue
        if routed != entry:
            out_nets.extend(routed_nets[name])
            before.update(layers(entry))
            after.update(layers(routed_nets[name]))
            replaced += 1
        else:
            out_nets.extend(entry)
    added = [name for name in routed_nets if name not in base_nets]
    for name in added:
        out_nets.extend(routed_nets[name])
        after.update(layers(routed_nets[name]))
    count = len(base_nets) + len(added)

    with open(options.out, "w") as handle:
        handle.writelines(base_head)
        handle.write(f"NETS {count} ;\n")
        handle.writelines(out_nets)
        handle.writelines(base_tail)
    progress(f"wrote {options.out}: {replaced} nets replaced, {len(added)} added, {count} in all")
    unchanged = sum(1 for name, entry in routed_nets.items() if name in base_nets and base_nets[name] == entry)
    progress(f"{held} nets held as special wiring in the session keep the base's entries")

    report = [f"base: {options.base}, {len(base_nets)} nets",
              f"routed again: {replaced} nets of the base ({len(listed)} listed by the routing session, "
              f"{unchanged} regular nets of the session left as the base had them); new: {len(added)} nets",
              f"held in the session: {held} nets",
              "wire segments and vias of those nets by layer, before and after:"]
    for layer in sorted(set(before) | set(after), key=lambda name: int(name[1:])):
        report.append(f"  {layer:4} {before[layer]:7d} {after[layer]:7d}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        progress(line)


if __name__ == "__main__":
    main()
