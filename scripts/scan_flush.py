#!/usr/bin/env python3
"""Scan flush simulation of the stitched netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flip-flops, (?:\d+ links between clock nets, )?(\S+) to (\S+)\s*$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def say(text):
    print(f"scan flush: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = name.strip()
            pins = dict(PIN.findall(body))
            self.instances[name] = (master, pins, match.span(3))
            for pin, net in pins.items():
                if self.is_input(master, pin):
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise ValueError(f"no cell instances found in {path}")

    @staticmethod
    def is_input(master, pin):
        if SCAN_FLOP.match(master):
            return pin in ("D", "SE", "SI", "CLK")
        if BUFFER.match(master) or INVERTER.match(master):
            return pin == "A"
        return False

    def scan_flops(self):
        return [name for name, (master, _, _) in self.instances.items() if SCAN_FLOP.match(master)]

    # Follow a net through buffers and inverters to the next scan input or a
    # scan output port. A link that starts on a functional net, such as the
    # retimed reset, can sit deep in that net's buffer tree.
    def next_link(self, net, depth=32):
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, level = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for instance, pin in self.loads.get(current, []):
                master, pins, _ = self.instances[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inversions))
                elif (pin == "A" and level < depth and "Y" in pins
                      and (BUFFER.match(master) or INVERTER.match(master))):
                    step = 1 if INVERTER.match(master) else 0
                    pending.append((pins["Y"], inversions + step, level + 1))
        return found


def trace_chain(netlist, chain, limit):
    flops = []
    inverters = 0
    net = f"scan_in[{chain}]"
    while True:
        found = netlist.next_link(net)
        if len(found) != 1:
            where = f"after {plain(flops[-1])}" if flops else f"at scan_in[{chain}]"
            kinds = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
            return flops, inverters, f"{where} the chain reaches {kinds}"
        kind, target, inversions = found[0]
        inverters += inversions
        if kind == "port":
            if target != chain:
                return flops, inverters, f"scan_in[{chain}] reaches scan_out[{target}]"
            return flops, inverters, None
        if target in flops or len(flops) > limit:
            return flops, inverters, f"the chain closes a loop at {plain(target)}"
        flops.append(target)
        net = netlist.instances[target][1].get("QN", "")
        if not net:
            return flops, inverters, f"{plain(target)} drives no QN net"


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line.strip())
            if match:
                chain, length, first, last = match.groups()
                chains[int(chain)] = (int(length), plain(first), plain(last))
    return chains


def swap_scan_inputs(netlist, first, second, output):
    spans = []
    for name in (first, second):
        master, pins, span = netlist.instances[name]
        spans.append((span, pins["SI"]))
    text = netlist.text
    (span_a, net_a), (span_b, net_b) = sorted(spans)
    body_a = re.sub(r"\.SI\(\s*" + re.escape(net_a) + r"\s*\)", f".SI({net_b})", text[span_a[0]:span_a[1]])
    body_b = re.sub(r"\.SI\(\s*" + re.escape(net_b) + r"\s*\)", f".SI({net_a})", text[span_b[0]:span_b[1]])
    with open(output, "w") as handle:
        handle.write(text[:span_a[0]] + body_a + text[span_a[1]:span_b[0]] + body_b + text[span_b[1]:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched, placed netlist")
    parser.add_argument("--report", required=True, help="log of the stitch stage, with one line per chain")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="simulator command; {arguments} becomes the argument file")
    parser.add_argument("--pattern", type=int, default=256, help="pattern bits after each chain fills")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", nargs=2, metavar=("CHAIN:POSITION", "CHAIN:POSITION"),
                        help="simulate a copy with the scan inputs of these two flip-flops swapped")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    faults = []

    # Read the chains that the layout reported
    try:
        expected = read_report(args.report)
    except OSError as error:
        say(f"FAIL, no chain report: {error}")
        return 1
    if sorted(expected) != list(range(CHAINS)):
        say(f"FAIL, {args.report} reports chains {sorted(expected)}, not 0 to {CHAINS - 1}")
        return 1
    longest = max(length for length, _, _ in expected.values())
    limit = 10 * longest
    say(f"{args.report}: {CHAINS} chains of {min(length for length, _, _ in expected.values())} to "
        f"{longest} flip-flops")

    # Read the netlist
    start = time.time()
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        say(f"FAIL, netlist unusable: {error}")
        return 1
    say(f"{args.netlist}: {len(netlist.instances)} instances, {len(netlist.scan_flops())} scan flip-flops "
        f"({time.time() - start:.1f} s)")

    # Make the bad copy by swapping two scan inputs
    netlist_path = args.netlist
    if args.swap:
        chosen = []
        for item in args.swap:
            chain, position = (int(value) for value in item.split(":"))
            flops, _, problem = trace_chain(netlist, chain, limit)
            if problem or position >= len(flops):
                say(f"FAIL, cannot pick flip-flop {position} of chain {chain} for the swap")
                return 1
            chosen.append(flops[position])
        netlist_path = os.path.join(args.out, "swapped.v")
        swap_scan_inputs(netlist, chosen[0], chosen[1], netlist_path)
        say(f"swapped the scan inputs of {plain(chosen[0])} and {plain(chosen[1])} in {netlist_path}")
        netlist = Netlist(netlist_path)

    # Trace every chain in the netlist and hold it to the report
    reached = set()
    inverters = {}
    for chain in range(CHAINS):
        length, first, last = expected[chain]
        flops, inverters[chain], problem = trace_chain(netlist, chain, limit)
        reached.update(flops)
        names = [plain(name) for name in flops]
        if problem:
            faults.append(f"netlist chain {chain}: {problem} after {len(flops)} flip-flops")
        elif len(flops) != length or names[0] != first or names[-1] != last:
            ends = f"from {names[0]} to {names[-1]}" if names else "and no flip-flop"
            faults.append(f"netlist chain {chain}: {len(flops)} flip-flops {ends}, "
                          f"the report has {length} from {first} to {last}")
        say(f"chain {chain}: {len(flops)} flip-flops in the netlist, {length} reported, "
            f"{inverters[chain]} inverters on its links{', ' + problem if problem else ''}")
    unreached = len(netlist.scan_flops()) - len(reached)
    if unreached:
        faults.append(f"netlist: {unreached} scan flip-flops are in no chain")

    # Write the argument file and simulate
    arguments = os.path.join(args.out, "run.f")
    with open(arguments, "w") as handle:
        for path in [args.bench, netlist_path] + args.models:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(f"+pattern_bits={args.pattern}\n+seed={args.seed}\n")
        for chain in range(CHAINS):
            length = expected[chain][0]
            handle.write(f"+length_{chain}={length}\n+invert_{chain}={(length + inverters[chain]) % 2}\n")
    command = args.simulate.replace("{arguments}", shlex.quote(os.path.abspath(arguments)))
    log = os.path.join(args.out, "simulation.log")
    say(f"simulating {longest + args.pattern} shift cycles, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("scan flush:"):
            print(line, flush=True)
    verdicts = [line for line in lines if line.startswith("SCAN FLUSH ")]
    if status != 0 or verdicts != ["SCAN FLUSH PASS"]:
        faults.append(f"simulation: {verdicts[-1] if verdicts else 'no verdict'}, exit {status}, see {log}")
        say(f"simulation: FAIL ({elapsed:.0f} s)")
    else:
        say(f"simulation: PASS ({elapsed:.0f} s)")

    for fault in faults:
        say(f"  {fault}")
    say("FAIL" if faults else "PASS, every chain gives its pattern back after its length")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
