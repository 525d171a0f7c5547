#!/usr/bin/env python3
"""Edit list of the saturating revision on the base's routed netlist

The revision ORs one saturation flag into each ALU's 64 result bits (the data
inputs of fwd_word_q) and into the 32 bits of the forwarded stamp (the kept
net forward_stamp), and drives the overflow register with the flag, as
eco/saturate.patch writes it:

    saturate = t_byte_q & old_word[63] & ~result[63]
    old_word[63] = t_forward_q ? fwd_word_q[63] : t_word_q[63]

The flip-flops have only an inverted output, so the flag is built as
NOR3(~t_byte_q, ~old_word[63], result[63]) with ~old_word[63] from an AO22
and an inverter. Four buffers spread it to the 97 loads. The ORs and the
buffers are taken from the spare cells that the base placed beside each ALU.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLAG_CELLS = {"inverter": "INVx1_ASAP7_75t_SL", "select": "AO22x1_ASAP7_75t_SL", "flag": "NOR3x1_ASAP7_75t_SL"}
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "L", "H", "GCLK"}
ORS_PER_ALU = 96
BUFFERS_PER_ALU = 4


def progress(message):
    print(f"eco_saturate: {message}", flush=True)


def fail(message):
    print(f"eco_saturate: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    instances = {}
    loads = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    return instances, loads


def one(instances, pattern, what):
    found = [name for name in instances if re.fullmatch(pattern, name) and instances[name][0].startswith(("SDF", "DFF"))]
    if len(found) != 1:
        fail(f"{len(found)} instances of {what} ({pattern}), expected one")
    return found[0]


def complement_of(early, stamp, loads):
    """Output net of an inverter on the stamp bit in the placed netlist, if the routed one has it"""
    if early is None:
        return None
    instances, early_loads = early
    for inst, pin in early_loads.get(stamp, []):
        master, pins = instances[inst]
        if master.startswith("INV") and pin == "A" and pins.get("Y") in loads:
            return pins["Y"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--early", help="placed netlist of the base, from before the repairs of the tree and routes")
    parser.add_argument("--edits", required=True, help="edit list to write")
    parser.add_argument("--report", required=True, help="report to write")
    options = parser.parse_args()

    progress(f"reading {options.base}")
    instances, loads = read_netlist(options.base)
    progress(f"{len(instances)} instances")
    early = read_netlist(options.early) if options.early else None
    edits = [f"# edits of the saturating revision onto {options.base}, written by scripts/eco_saturate.py"]
    report = []
    used = 0
    added = 0
    removed = 0

    for bank in range(4):
        prefix = rf"u_bank_{bank}\.u_alu\."

        # Registers and nets that the flag reads
        def register(name, what):
            return one(instances, prefix + name + r"\$_\w+", what)

        byte = register(r"t_byte_q", "t_byte_q")
        forward = register(r"t_forward_q", "t_forward_q")
        word63 = register(r"t_word_q\[63\]", "t_word_q[63]")
        overflow = register(r"result_overflow_q", "result_overflow_q")
        results = {bit: register(rf"fwd_word_q\[{bit}\]", f"fwd_word_q[{bit}]") for bit in range(64)}
        byte_n = instances[byte][1]["QN"]
        forward_n = instances[forward][1]["QN"]
        word63_n = instances[word63][1]["QN"]
        result63_n = instances[results[63]][1]["QN"]
        result63 = instances[results[63]][1]["D"]

        # Spares of this ALU by master
        spares = {}
        for name, (master, _) in instances.items():
            if re.fullmatch(rf"eco_spare_{bank}_\d+", name):
                spares.setdefault(master.split("_ASAP7")[0], []).append(name)
        for family in spares:
            spares[family].sort(key=lambda name: int(name.rsplit("_", 1)[1]))
        ors = [name for family, names in spares.items() if family.startswith("OR2") for name in names]
        buffers = [name for family, names in spares.items() if family.startswith("BUF") for name in names]
        if len(ors) < ORS_PER_ALU or len(buffers) < BUFFERS_PER_ALU:
            fail(f"bank {bank} has {len(ors)} spare ORs and {len(buffers)} spare buffers, "
                 f"the revision needs {ORS_PER_ALU} and {BUFFERS_PER_ALU}")

        # The flag from new cells beside the forwarding registers
        edits.append(f"# bank {bank}")
        forward_p = f"eco_{bank}_forward"
        old63_n = f"eco_{bank}_old_word_63_n"
        flag = f"eco_{bank}_saturate"
        for net in (forward_p, old63_n, flag):
            edits.append(f"net {net}")
        edits += [
            f"cell eco_{bank}_forward_inv {FLAG_CELLS['inverter']}",
            f"connect eco_{bank}_forward_inv A {forward_n}",
            f"connect eco_{bank}_forward_inv Y {forward_p}",
            f"cell eco_{bank}_old_word_63 {FLAG_CELLS['select']}",
            f"connect eco_{bank}_old_word_63 A1 {forward_p}",
            f"connect eco_{bank}_old_word_63 A2 {result63_n}",
            f"connect eco_{bank}_old_word_63 B1 {forward_n}",
            f"connect eco_{bank}_old_word_63 B2 {word63_n}",
            f"connect eco_{bank}_old_word_63 Y {old63_n}",
            f"cell eco_{bank}_flag {FLAG_CELLS['flag']}",
            f"connect eco_{bank}_flag A {byte_n}",
            f"connect eco_{bank}_flag B {old63_n}",
            f"connect eco_{bank}_flag C {result63}",
            f"connect eco_{bank}_flag Y {flag}",
        ]
        added += 3

        # Spread the flag through four spare buffers
        spread = []
        for index, spare in enumerate(buffers[:BUFFERS_PER_ALU]):
            net = f"eco_{bank}_saturate_{index}"
            spread.append(net)
            master = instances[spare][0]
            edits += [f"net {net}", f"spare eco_{bank}_saturate_buffer_{index} {spare} {master}",
                      f"connect eco_{bank}_saturate_buffer_{index} A {flag}",
                      f"connect eco_{bank}_saturate_buffer_{index} Y {net}"]
            used += 1

        # OR the flag into each result bit ahead of its register
        for bit in range(64):
            spare = ors[bit]
            master = instances[spare][0]
            name = f"eco_{bank}_result_or_{bit}"
            net = f"eco_{bank}_result_{bit}"
            edits += [f"net {net}", f"spare {name} {spare} {master}",
                      f"connect {name} A {instances[results[bit]][1]['D']}",
                      f"connect {name} B {spread[bit % BUFFERS_PER_ALU]}",
                      f"connect {name} Y {net}",
                      f"reconnect {results[bit]} D {net}"]
            used += 1

        # OR the flag into each bit of the forwarded stamp, ahead of all its loads
        flag_n_made = False
        for bit in range(32):
            stamp = f"u_bank_{bank}.u_alu.forward_stamp[{bit}]"
            stamp_loads = [(inst, pin) for inst, pin in loads.get(stamp, []) if pin not in OUTPUT_PINS]
            if not stamp_loads:
                # The layout's repairs can fold the bit and the inverter behind it
                # into one inverting gate, which leaves only the bit's complement.
                # The placed netlist names the inverter's output, and the bit
                # becomes ~(stamp | flag) = ~stamp & ~flag on that net.
                complement = complement_of(early, stamp, loads)
                if complement is None:
                    fail(f"the kept net {stamp} has no loads in {options.base}, and no inverter of it in {options.early}")
                if not flag_n_made:
                    spare = spares["INVx1"].pop(0)
                    edits += [f"net {flag}_n", f"spare eco_{bank}_saturate_inv {spare} {instances[spare][0]}",
                              f"connect eco_{bank}_saturate_inv A {flag}", f"connect eco_{bank}_saturate_inv Y {flag}_n"]
                    flag_n_made = True
                    used += 1
                complement_loads = [(inst, pin) for inst, pin in loads[complement] if pin not in OUTPUT_PINS]
                spare = spares["AND3x1"].pop(0)
                name = f"eco_{bank}_stamp_and_{bit}"
                net = f"eco_{bank}_stamp_{bit}_n"
                edits += [f"net {net}"]
                for inst, pin in complement_loads:
                    edits.append(f"reconnect {inst} {pin} {net}")
                edits += [f"spare {name} {spare} {instances[spare][0]}",
                          f"connect {name} A {complement}", f"connect {name} B {flag}_n",
                          f"connect {name} C {flag}_n", f"connect {name} Y {net}"]
                used += 1
                report.append(f"bank {bank}: stamp bit {bit} only as its complement {complement}, "
                              f"{len(complement_loads)} loads, ANDed with the flag's complement")
                continue
            spare = ors[64 + bit]
            master = instances[spare][0]
            name = f"eco_{bank}_stamp_or_{bit}"
            net = f"eco_{bank}_stamp_{bit}"
            edits += [f"net {net}"]
            for inst, pin in stamp_loads:
                edits.append(f"reconnect {inst} {pin} {net}")
            edits += [f"spare {name} {spare} {master}",
                      f"connect {name} A {stamp}",
                      f"connect {name} B {spread[bit % BUFFERS_PER_ALU]}",
                      f"connect {name} Y {net}"]
            used += 1

        # Drive the overflow register with the flag, and drop its tie cell
        tie_net = instances[overflow][1]["D"]
        ties = [inst for inst, pin in loads.get(tie_net, []) if instances[inst][0].startswith("TIE")]
        edits.append(f"reconnect {overflow} D {flag}")
        others = [(inst, pin) for inst, pin in loads.get(tie_net, []) if inst != overflow and inst not in ties]
        if len(ties) == 1 and not others:
            edits.append(f"remove {ties[0]}")
            removed += 1
        report.append(f"bank {bank}: flag from {byte}, {forward}, {word63} and {results[63]}; "
                      f"{len(stamp_loads)} loads on the last stamp bit; overflow register {overflow}")

    report += [f"new cells: {added}", f"spare cells used: {used}", f"cells removed: {removed}"]
    with open(options.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        progress(line)


if __name__ == "__main__":
    main()
