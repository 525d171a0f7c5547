#!/usr/bin/env python3
"""Workload response trace against the reference trace, cycle for cycle."""

import argparse
import subprocess
import sys

FIELDS = ("cycle", "port", "tag", "data", "status")


def parse(text, name):
    responses = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != len(FIELDS):
            raise ValueError(f"{name}, line {number}: expected {len(FIELDS)} fields, found '{line}'")
        try:
            int(words[0])
            int(words[1])
            for word in words[2:]:
                int(word, 16)
        except ValueError:
            raise ValueError(f"{name}, line {number}: not a response: '{line}'")
        responses.append((number, tuple(words)))
    if not responses:
        raise ValueError(f"{name}: no responses")
    return responses


def describe(words):
    return ", ".join(f"{field} {value}" for field, value in zip(FIELDS, words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="tests/cases/workload_trace.txt")
    parser.add_argument("--current", help="trace file of the current RTL; by default it is made with --command")
    parser.add_argument("--command", default="make -s trace", help="command that prints the current trace")
    parser.add_argument("--progress", type=int, default=10000, help="responses between progress lines")
    args = parser.parse_args()

    # Reference trace
    try:
        with open(args.reference) as handle:
            reference = parse(handle.read(), args.reference)
    except (OSError, ValueError) as error:
        print(f"trace: FAIL, reference trace unusable: {error}")
        return 1
    print(f"trace: reference {args.reference}, {len(reference)} responses")

    # Current trace
    if args.current:
        name = args.current
        try:
            with open(args.current) as handle:
                text = handle.read()
        except OSError as error:
            print(f"trace: FAIL, current trace unusable: {error}")
            return 1
    else:
        name = f"output of '{args.command}'"
        print(f"trace: running {args.command}")
        result = subprocess.run(args.command, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"trace: FAIL, '{args.command}' exited with {result.returncode}")
            print(result.stderr[-2000:], end="")
            return 1
        text = result.stdout
    try:
        current = parse(text, name)
    except ValueError as error:
        print(f"trace: FAIL, current trace unusable: {error}")
        return 1
    print(f"trace: current {name}, {len(current)} responses")

    # Response by response
    for index, ((reference_line, expected), (current_line, seen)) in enumerate(zip(reference, current)):
        if expected != seen:
            print(f"trace: FAIL at response {index + 1} (reference line {reference_line}, current line {current_line})")
            print(f"trace:   reference {describe(expected)}")
            print(f"trace:   current   {describe(seen)}")
            return 1
        if (index + 1) % args.progress == 0:
            print(f"trace: {index + 1} of {len(reference)} responses match, up to cycle {seen[0]}")
    if len(reference) != len(current):
        shorter, longer = ("current", "reference") if len(current) < len(reference) else ("reference", "current")
        extra = (reference if len(reference) > len(current) else current)[min(len(reference), len(current))][1]
        print(f"trace: FAIL, the {shorter} trace ends after {min(len(reference), len(current))} responses; "
              f"the {longer} goes on with {describe(extra)}")
        return 1
    print(f"trace: PASS, all {len(reference)} responses match cycle for cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
