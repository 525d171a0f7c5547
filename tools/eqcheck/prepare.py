#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import os
import re
import shutil
import sys


def strip_ports(text, top, ports):
    # Turn each scan output of the top into an internal wire
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"prepare: no non-ANSI header of module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"prepare: port {port} is not in the header of {top}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"prepare: no output declaration of {port} in {top}")
    new_header = f"module {top}(" + ", ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis that wrote the netlist")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--job", required=True, help="job folder; inputs go to its folder in/")
    arguments = parser.parse_args()

    job = os.path.realpath(arguments.job)
    inputs = os.path.join(job, "in")
    print(f"prepare: job in {job}")

    # Copy the candidate without its scan outputs
    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.remove_port:
        text = strip_ports(text, arguments.top, arguments.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)
    removed = " ".join(arguments.remove_port) or "nothing"
    print(f"prepare: candidate {arguments.netlist}, ports taken off: {removed}")

    # Copy the hints, which must not be reached through a link
    hints = []
    if arguments.stages:
        if not os.path.isdir(arguments.stages):
            sys.exit(f"prepare: no stages folder {arguments.stages}")
        stages = os.path.join(inputs, "stages")
        shutil.rmtree(stages, ignore_errors=True)
        shutil.copytree(arguments.stages, stages, symlinks=False)
        hints.append("in/stages")

    # Write the job
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in arguments.constant))
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in arguments.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in arguments.clock) + "]",
    ]
    if constants:
        lines.append("constants: {" + constants + "}")
    if hints:
        lines.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(job, "job.yaml"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"prepare: wrote {os.path.join(job, 'job.yaml')}")


if __name__ == "__main__":
    main()
