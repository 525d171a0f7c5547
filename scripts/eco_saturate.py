#!/usr/bin/env python3
"""Edit list of the saturating revision on the base's routed netlist

The revision changes each ALU as eco/saturate.patch writes it:

    saturate = t_byte_q & add_carry
    fwd_word_q <= result | {64{saturate}}
    result_overflow_q <= saturate
    refill = (forward_hit & saturate) ? refill_after_saturation : (elapsed >> shift)

add_carry, forward_hit and refill_after_saturation are nets that the base
keeps for the revision, so the edits start from them:

- new cells beside the ALU: an inverter that gives t_byte_q from its flop's
  inverted output, an AND2 for the flag, and an AND3 and a NAND3 for the
  refill choice and its complement (16 cells in all);
- from the spares that the base placed beside the ALU: four buffers that
  spread the flag to the 64 result ORs and the overflow register, two
  buffers each for the choice and its complement, 64 ORs ahead of the
  fwd_word_q bits and 32 AO22s ahead of the t_refill_q bits.

The overflow register's tie cell stays in place without a net. The script
fails if a register, a kept net or enough spares are missing.

With --metal-only every cell comes from the spares where the base placed
them, so that only wires and vias change: an INV gives t_byte_q, an AND3
with two inputs on add_carry gives the flag, another AND3 the refill choice
and a second INV its complement. Each OR and AO22 is the free spare nearest
to the register that it feeds, and each buffer the free one nearest to the
middle of the 16 registers that it serves, read from the base's DEF. The
choice's AND3 and INV are those nearest to the middle of the refill
registers, the flag's AND3 that nearest to the middle of the result
registers, and the byte inverter that nearest to t_byte_q.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
NEW_CELLS = {"inverter": "INVx1_ASAP7_75t_SL", "flag": "AND2x2_ASAP7_75t_SL", "select": "AND3x1_ASAP7_75t_SL",
             "select_n": "NAND3x1_ASAP7_75t_SL"}
SPARE_GATES = {"inverter": "INVx1", "flag": "AND3x1", "select": "AND3x1", "select_n": "INVx1"}
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "L", "H", "GCLK"}
RESULT_BITS = 64
REFILL_BITS = 32
FLAG_BUFFERS = 4
SELECT_BUFFERS = 2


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
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((plain(name), pin))
            else:
                loads.setdefault(net, []).append((plain(name), pin))
    return instances, loads, drivers


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                places[plain(match.group(1)).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"no placed components in {path}")
    return places


def nearest(spares, targets, places):
    """Give each target the free spare nearest to it, the farthest targets first"""
    free = list(spares)
    chosen = {}
    def distance(spare, target):
        return abs(places[spare][0] - places[target][0]) + abs(places[spare][1] - places[target][1])
    order = sorted(targets, key=lambda target: -min(distance(spare, target) for spare in free))
    for target in order:
        best = min(free, key=lambda spare: distance(spare, target))
        chosen[target] = best
        free.remove(best)
    return chosen, free


def one(instances, pattern, what):
    found = [name for name in instances if re.fullmatch(pattern, name) and instances[name][0].startswith(("SDF", "DFF"))]
    if len(found) != 1:
        fail(f"{len(found)} instances of {what} ({pattern}), expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--edits", required=True, help="edit list to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--metal-only", action="store_true", help="take every cell from the spares in place")
    parser.add_argument("--def", dest="def_file", help="base DEF with the spares' places (--metal-only)")
    options = parser.parse_args()
    if options.metal_only and not options.def_file:
        fail("--metal-only needs --def")

    progress(f"reading {options.base}")
    instances, loads, drivers = read_netlist(options.base)
    progress(f"{len(instances)} instances")
    places = read_places(options.def_file) if options.metal_only else {}
    if places:
        progress(f"{len(places)} placed components in {options.def_file}")
    edits = [f"# edits of the saturating revision onto {options.base}, written by scripts/eco_saturate.py"]
    report = []
    used = 0
    added = 0
    removed = 0

    for bank in range(4):
        prefix = rf"u_bank_{bank}\.u_alu\."
        alu = f"u_bank_{bank}.u_alu."

        def register(name, what):
            return one(instances, prefix + name + r"\$_\w+", what)

        def kept(name):
            if len(drivers.get(alu + name, [])) != 1:
                fail(f"the kept net {alu + name} has {len(drivers.get(alu + name, []))} drivers in {options.base}, "
                     "expected one")
            return alu + name

        byte = register(r"t_byte_q", "t_byte_q")
        overflow = register(r"result_overflow_q", "result_overflow_q")
        results = [register(rf"fwd_word_q\[{bit}\]", f"fwd_word_q[{bit}]") for bit in range(RESULT_BITS)]
        refills = [register(rf"t_refill_q\[{bit}\]", f"t_refill_q[{bit}]") for bit in range(REFILL_BITS)]
        carry = kept("add_carry")
        hit = kept("forward_hit")
        saturated_refill = [kept(f"refill_after_saturation[{bit}]") for bit in range(REFILL_BITS)]
        byte_n = instances[byte][1]["QN"]

        # Spares of this ALU by family, in the order the base made them
        spares = {}
        for name, (master, _) in instances.items():
            if re.fullmatch(rf"eco_spare_{bank}_\d+", name):
                spares.setdefault(master.split("_ASAP7")[0], []).append(name)
        for family in spares:
            spares[family].sort(key=lambda name: int(name.rsplit("_", 1)[1]))
        ors = spares.get("OR2x2", [])
        selects = spares.get("AO22x1", [])
        buffers = spares.get("BUFx4", [])
        need_buffers = FLAG_BUFFERS + 2 * SELECT_BUFFERS
        if len(ors) < RESULT_BITS or len(selects) < REFILL_BITS or len(buffers) < need_buffers:
            fail(f"bank {bank} has {len(ors)} spare ORs, {len(selects)} AO22s and {len(buffers)} buffers; "
                 f"the revision needs {RESULT_BITS}, {REFILL_BITS} and {need_buffers}")
        if options.metal_only:
            for family, count in (("INVx1", 2), ("AND3x1", 2)):
                if len(spares.get(family, [])) < count:
                    fail(f"bank {bank} has {len(spares.get(family, []))} spare {family}; the revision needs {count}")
            missing = [name for names in spares.values() for name in names if name not in places]
            missing += [name for name in results + refills if name not in places]
            if missing:
                fail(f"{len(missing)} cells of bank {bank} have no place in {options.def_file}, such as {missing[0]}")
            or_of, ors_left = nearest(ors, results, places)
            ors = [or_of[register] for register in results]
            select_of, selects_left = nearest(selects, refills, places)
            selects = [select_of[register] for register in refills]

            # Take each flag buffer amid its 16 result bits and each choice
            # buffer amid its 16 refill bits, where the base placed them
            groups = [results[16 * group:16 * group + 16] for group in range(FLAG_BUFFERS)]
            groups += [refills[16 * group:16 * group + 16] for group in range(SELECT_BUFFERS)] * 2
            free = list(buffers)
            buffers = []
            for group in groups:
                x = sum(places[register][0] for register in group) / len(group)
                y = sum(places[register][1] for register in group) / len(group)
                best = min(free, key=lambda spare: abs(places[spare][0] - x) + abs(places[spare][1] - y))
                buffers.append(best)
                free.remove(best)

        # The flag and the refill choice from new cells
        edits.append(f"# bank {bank}")
        byte_p = f"eco_{bank}_byte"
        flag = f"eco_{bank}_saturate"
        select = f"eco_{bank}_select"
        select_n = f"eco_{bank}_select_n"
        for net in (byte_p, flag, select, select_n):
            edits.append(f"net {net}")
        gates = {}
        if options.metal_only:
            # Take the choice's gates nearest the refill registers, the flag's
            # nearest the result registers and the byte inverter nearest t_byte_q
            pool = {family: list(spares[family]) for family in ("INVx1", "AND3x1")}
            def middle(registers):
                return (sum(places[register][0] for register in registers) / len(registers),
                        sum(places[register][1] for register in registers) / len(registers))
            if byte not in places:
                fail(f"{byte} has no place in {options.def_file}")
            for role, (x, y) in (("select", middle(refills)), ("select_n", middle(refills)),
                                 ("flag", middle(results)), ("inverter", places[byte])):
                free = pool[SPARE_GATES[role]]
                spare = min(free, key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))
                free.remove(spare)
                gates[role] = spare
            used += 4
            edits += [
                f"spare eco_{bank}_byte_inv {gates['inverter']} {instances[gates['inverter']][0]}",
                f"connect eco_{bank}_byte_inv A {byte_n}",
                f"connect eco_{bank}_byte_inv Y {byte_p}",
                f"spare eco_{bank}_flag {gates['flag']} {instances[gates['flag']][0]}",
                f"connect eco_{bank}_flag A {byte_p}",
                f"connect eco_{bank}_flag B {carry}",
                f"connect eco_{bank}_flag C {carry}",
                f"connect eco_{bank}_flag Y {flag}",
                f"spare eco_{bank}_select_and {gates['select']} {instances[gates['select']][0]}",
                f"connect eco_{bank}_select_and A {byte_p}",
                f"connect eco_{bank}_select_and B {hit}",
                f"connect eco_{bank}_select_and C {carry}",
                f"connect eco_{bank}_select_and Y {select}",
                f"spare eco_{bank}_select_inv {gates['select_n']} {instances[gates['select_n']][0]}",
                f"connect eco_{bank}_select_inv A {select}",
                f"connect eco_{bank}_select_inv Y {select_n}",
            ]
        else:
            edits += [
                f"cell eco_{bank}_byte_inv {NEW_CELLS['inverter']}",
                f"connect eco_{bank}_byte_inv A {byte_n}",
                f"connect eco_{bank}_byte_inv Y {byte_p}",
                f"cell eco_{bank}_flag {NEW_CELLS['flag']}",
                f"connect eco_{bank}_flag A {byte_p}",
                f"connect eco_{bank}_flag B {carry}",
                f"connect eco_{bank}_flag Y {flag}",
                f"cell eco_{bank}_select_and {NEW_CELLS['select']}",
                f"connect eco_{bank}_select_and A {byte_p}",
                f"connect eco_{bank}_select_and B {hit}",
                f"connect eco_{bank}_select_and C {carry}",
                f"connect eco_{bank}_select_and Y {select}",
                f"cell eco_{bank}_select_nand {NEW_CELLS['select_n']}",
                f"connect eco_{bank}_select_nand A {byte_p}",
                f"connect eco_{bank}_select_nand B {hit}",
                f"connect eco_{bank}_select_nand C {carry}",
                f"connect eco_{bank}_select_nand Y {select_n}",
            ]
            added += 4

        # Spread the flag and the choice through spare buffers
        def spread(source, count, label, start):
            nets = []
            for index in range(count):
                spare = buffers[start + index]
                net = f"eco_{bank}_{label}_{index}"
                nets.append(net)
                edits.extend([f"net {net}", f"spare eco_{bank}_{label}_buffer_{index} {spare} {instances[spare][0]}",
                              f"connect eco_{bank}_{label}_buffer_{index} A {source}",
                              f"connect eco_{bank}_{label}_buffer_{index} Y {net}"])
            return nets

        flags = spread(flag, FLAG_BUFFERS, "saturate", 0)
        chosen = spread(select, SELECT_BUFFERS, "select", FLAG_BUFFERS)
        chosen_n = spread(select_n, SELECT_BUFFERS, "select_n", FLAG_BUFFERS + SELECT_BUFFERS)
        used += need_buffers

        # OR the flag into each result bit ahead of its register
        for bit in range(RESULT_BITS):
            spare = ors[bit]
            name = f"eco_{bank}_result_or_{bit}"
            net = f"eco_{bank}_result_{bit}"
            edits += [f"net {net}", f"spare {name} {spare} {instances[spare][0]}",
                      f"connect {name} A {instances[results[bit]][1]['D']}",
                      f"connect {name} B {flags[bit * FLAG_BUFFERS // RESULT_BITS]}",
                      f"connect {name} Y {net}",
                      f"reconnect {results[bit]} D {net}"]
            used += 1

        # Choose each refill bit ahead of its register
        for bit in range(REFILL_BITS):
            spare = selects[bit]
            name = f"eco_{bank}_refill_select_{bit}"
            net = f"eco_{bank}_refill_{bit}"
            group = bit * SELECT_BUFFERS // REFILL_BITS
            edits += [f"net {net}", f"spare {name} {spare} {instances[spare][0]}",
                      f"connect {name} A1 {chosen[group]}",
                      f"connect {name} A2 {saturated_refill[bit]}",
                      f"connect {name} B1 {chosen_n[group]}",
                      f"connect {name} B2 {instances[refills[bit]][1]['D']}",
                      f"connect {name} Y {net}",
                      f"reconnect {refills[bit]} D {net}"]
            used += 1

        # Drive the overflow register with the flag. Its tie cell is left in
        # place, as a spare, so that no cell of the base goes: without a net
        # in the full-layer change, and on its own net without a load in the
        # metal-only one, where the sign-off counts a cell without a net as
        # removed.
        tie_net = instances[overflow][1]["D"]
        ties = [inst for inst, pin in drivers.get(tie_net, []) if instances[inst][0].startswith("TIE")]
        edits.append(f"reconnect {overflow} D {flags[0]}")
        others = [(inst, pin) for inst, pin in loads.get(tie_net, []) if inst != overflow]
        if len(ties) == 1 and not others:
            if not options.metal_only:
                edits.append(f"disconnect {ties[0]} {drivers[tie_net][0][1]}")
            removed += 1
        report.append(f"bank {bank}: flag from {byte} and {carry}; choice with {hit}; "
                      f"overflow register {overflow}, its D net {tie_net} with {len(ties)} tie cells "
                      f"and {len(others)} other loads")

    report += [f"new cells: {added}", f"spare cells used: {used}",
               f"tie cells left without a load: {removed}" if options.metal_only else
               f"tie cells left without a net: {removed}"]

    # Count the spares used and left by bank and type
    taken = {edit.split()[2] for edit in edits if edit.startswith("spare ")}
    for bank in range(4):
        counts = {}
        for name, (master, _) in instances.items():
            if re.fullmatch(rf"eco_spare_{bank}_\d+", name):
                family = master.split("_ASAP7")[0]
                used_count, left_count = counts.get(family, (0, 0))
                counts[family] = (used_count + 1, left_count) if name in taken else (used_count, left_count + 1)
        report.append(f"bank {bank} spares used and left: " +
                      ", ".join(f"{family} {used_count}/{left_count}" for family, (used_count, left_count) in sorted(counts.items())))
    with open(options.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        progress(line)


if __name__ == "__main__":
    main()
