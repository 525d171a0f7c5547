#!/usr/bin/env python3
"""Targets that the sign-off does not measure"""

import argparse
import os
import re
import sys
import time

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
SLVT_SHARE = 25.0
HIT_LATENCY = 9
# The saturating revision's added delay (run E01) plus 30 ps
FORWARD_RESERVE = 101.0
STAMP_RESERVE = 98.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class Unmet(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unmet(f"cannot read {path}: {error.strerror}")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    print(f"targets: reading {path} ({stamp})", flush=True)
    return text


def newer_than(path, sources):
    for source in sources:
        if os.path.getmtime(source) > os.path.getmtime(path):
            raise Unmet(f"{path} is older than {source}, so it does not describe this design")


def one(pattern, text, path, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise Unmet(f"{len(found)} lines of {what} in {path}, expected one")
    return found[0]


def starting_utilization(path, sources):
    text = read(path)
    newer_than(path, sources)
    cells, macros = one(r"^scan-mapped cell area ([\d.]+) um2 \(\d+ flip-flops\), macros ([\d.]+) um2\s*$",
                        text, path, "scan-mapped cell and macro area")
    width, height = one(r"^core ([\d.]+) x ([\d.]+) um \(\d+ rows of \d+ sites\), die [\d.]+ x [\d.]+ um\s*$",
                        text, path, "core size")
    value = 100.0 * (float(cells) + float(macros)) / (float(width) * float(height))
    return f"{value:.2f}%", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE


def slvt_share(path, macros, sources):
    text = read(path)
    newer_than(path, sources)
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = set()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        flavour = FLAVOUR.search(master)
        if master in macros or PHYSICAL_ONLY.match(master):
            continue
        if not flavour:
            unknown.add(master)
            continue
        counts[flavour.group(1)] += 1
    if unknown:
        raise Unmet(f"cells of unknown threshold voltage in {path}: {', '.join(sorted(unknown)[:5])}")
    total = sum(counts.values())
    if total == 0:
        raise Unmet(f"no standard cells in {path}")
    share = 100.0 * counts["SL"] / total
    return f"{share:.1f}% ({counts['SL']} of {total})", share <= SLVT_SHARE


def hit_latency(path, sources):
    text = read(path)
    value = one(r"^FIGURE hit_latency_cycles (\S+)\s*$", text, path, "FIGURE hit_latency_cycles")
    if not re.fullmatch(r"\d+", value):
        raise Unmet(f"hit latency '{value}' in {path} is no whole number")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if verdicts != ["PASS"]:
        raise Unmet(f"the workload run in {path} did not pass ({', '.join(verdicts) or 'no verdict'})")
    newer_than(path, sources)
    return f"{value} cycles", int(value) <= HIT_LATENCY


def loop_slack(path, loop, sources, layout_dir):
    text = read(path)
    newer_than(path, sources)
    stage = one(r"^Worst setup slack in ps at (\S+)\s*$", text, path, "the loop table title")
    if layout_dir:
        stage_report(path, layout_dir, stage)
    row = one(r"^" + re.escape(loop) + r"\s+(?!loop\b)(.*?)\s*$", text, path, f"the {loop} loop's row")
    values = row.split()
    if len(values) != 5 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in values):
        raise Unmet(f"{loop} loop row '{row}' in {path} has no slack for each of the four banks and the worst")
    banks = [float(value) for value in values[:4]]
    worst = float(values[4])
    if worst != min(banks):
        raise Unmet(f"{loop} loop worst {worst} in {path} is not the least of the banks {banks}")
    return f"{worst:+.1f} ps at {stage}", worst >= 0.0


def stage_report(path, layout_dir, stage):
    database = os.path.join(layout_dir, f"{stage}.odb")
    if not os.path.exists(database):
        raise Unmet(f"no database {database} for the report {path}")
    newer_than(path, [database])


def routed_loop_slack(path, loop, layout_dir, minimum, kind="loop", stage="7_droute"):
    text = read(path)
    if layout_dir:
        stage_report(path, layout_dir, stage)
    value = one(r"^" + re.escape(loop) + " " + kind + r": worst setup slack (-?[\d.]+) ps\s*$", text, path,
                f"the {loop} {kind}' slack" if kind.endswith("s") else f"the {loop} {kind}'s slack")
    return f"{float(value):+.1f} ps at {stage}", float(value) >= minimum


def trace_match(path):
    text = read(path)
    verdict, rest = one(r"^trace: (PASS|FAIL)\b,? ?(.*?)\s*$", text, path, "trace verdict")
    count = re.search(r"all (\d+) responses", rest)
    if verdict == "PASS" and count:
        return f"PASS, {count.group(1)} responses", True
    return f"{verdict}, {rest.split(' (')[0].split(':')[0]}".rstrip(", "), verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-log", required=True, help="log of the floorplan stage")
    parser.add_argument("--netlist", required=True, help="placed or final netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="macro names, left out of the cell count")
    parser.add_argument("--workload-log", required=True, help="log of the bench's workload run")
    parser.add_argument("--sources", nargs="*", default=[], help="files the workload log must be newer than")
    parser.add_argument("--layout-input", nargs="*", default=[], help="files the layout's logs and netlist must be newer than")
    parser.add_argument("--loop-report", help="log of the loop slack report (base revision)")
    parser.add_argument("--trace-log", required=True, help="output of the trace match")
    parser.add_argument("--routed-summary", help="summary of the detailed route stage (base revision)")
    parser.add_argument("--eco-summary", help="summary of the ECO stage: judge the saturating revision, which spends "
                        "the base's reserves, on its routed ECO database in place of the base's stages")
    parser.add_argument("--layout-dir", default="", help="folder of the stage databases that the reports must be newer than")
    args = parser.parse_args()
    if bool(args.routed_summary) == bool(args.eco_summary):
        parser.error("give --routed-summary for the base revision or --eco-summary for the saturating one")
    if args.routed_summary and not args.loop_report:
        parser.error("the base revision needs --loop-report")

    if args.eco_summary:
        # The revision keeps the base's floorplan and tree; its loops are timed
        # once, on the ECO's routed database, and must only meet the clock.
        checks = [
            ("starting utilization", f"{UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE} points", args.floorplan_log,
             lambda: starting_utilization(args.floorplan_log, args.layout_input)),
            ("SLVT share of cells", f"at most {SLVT_SHARE:.0f}%", args.netlist,
             lambda: slvt_share(args.netlist, set(args.macros), args.layout_input)),
            ("hit latency", f"at most {HIT_LATENCY} cycles", args.workload_log,
             lambda: hit_latency(args.workload_log, args.sources)),
            ("forward loop ECO", "at least 0 ps", args.eco_summary,
             lambda: routed_loop_slack(args.eco_summary, "forward", args.layout_dir, 0.0, "registers", "final")),
            ("refill registers ECO", "at least 0 ps", args.eco_summary,
             lambda: routed_loop_slack(args.eco_summary, "refill", args.layout_dir, 0.0, "registers", "final")),
            ("pending-miss ECO", "at least 0 ps", args.eco_summary,
             lambda: routed_loop_slack(args.eco_summary, "pending-miss", args.layout_dir, 0.0, "registers", "final")),
            ("stamp paths ECO", "at least 0 ps", args.eco_summary,
             lambda: routed_loop_slack(args.eco_summary, "stamp", args.layout_dir, 0.0, "paths", "final")),
            ("trace match", "PASS", args.trace_log,
             lambda: trace_match(args.trace_log)),
        ]
        return judge(checks)

    checks = [
        ("starting utilization", f"{UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE} points", args.floorplan_log,
         lambda: starting_utilization(args.floorplan_log, args.layout_input)),
        ("SLVT share of cells", f"at most {SLVT_SHARE:.0f}%", args.netlist,
         lambda: slvt_share(args.netlist, set(args.macros), args.layout_input)),
        ("hit latency", f"at most {HIT_LATENCY} cycles", args.workload_log,
         lambda: hit_latency(args.workload_log, args.sources)),
        ("forward loop slack", "at least 0 ps", args.loop_report,
         lambda: loop_slack(args.loop_report, "forward", args.layout_input, args.layout_dir)),
        ("pending-miss loop slack", "at least 0 ps", args.loop_report,
         lambda: loop_slack(args.loop_report, "pending-miss", args.layout_input, args.layout_dir)),
        ("forward loop routed", f"at least {FORWARD_RESERVE:.0f} ps", args.routed_summary,
         lambda: routed_loop_slack(args.routed_summary, "forward", args.layout_dir, FORWARD_RESERVE)),
        ("pending-miss routed", "at least 0 ps", args.routed_summary,
         lambda: routed_loop_slack(args.routed_summary, "pending-miss", args.layout_dir, 0.0)),
        ("stamp paths routed", f"at least {STAMP_RESERVE:.0f} ps", args.routed_summary,
         lambda: routed_loop_slack(args.routed_summary, "stamp", args.layout_dir, STAMP_RESERVE, "paths")),
        ("trace match", "PASS", args.trace_log,
         lambda: trace_match(args.trace_log)),
    ]
    return judge(checks)


def judge(checks):
    lines = []
    failed = []
    for name, target, source, check in checks:
        reason = None
        try:
            figure, met = check()
        except Unmet as error:
            figure, met, reason = "none", False, str(error)
        except (OSError, ValueError) as error:
            figure, met, reason = "none", False, f"{source} unusable: {error}"
        lines.append(f"{name:<24} {figure:<32} {target:<26} {'PASS' if met else 'FAIL'}  {source}")
        if reason:
            lines.append(f"{'':<24} {reason}")
        if not met:
            failed.append(name)

    print()
    print(f"{'target':<24} {'figure':<32} {'limit':<26} verdict  source")
    for line in lines:
        print(line)
    print(f"targets: {len(checks) - len(failed)} of {len(checks)} pass" + (f", failed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
