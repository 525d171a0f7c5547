#!/usr/bin/env python3
# Cost of the saturating revision's provisions

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys

KEPT_NET = re.compile(r"^u_bank_(\d+)\.u_alu\.(add_carry|forward_hit|refill_after_saturation\[\d+\])$")
SPARE = re.compile(r"^eco_spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^eco_spare_(\d+)_tie_(\d+)$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([(),.;{}\[\]:]))")
VT_LIBRARY = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def progress(message):
    print(f"provision_cost: {message}", flush=True)


def fail(message):
    print(f"provision_cost: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def open_text(path):
    need(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Cell sizes and pin directions from the LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"size": None, "pins": {}}
                    masters[words[1]] = master
                    name = words[1]
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        fail(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if master["size"] is None:
                            fail(f"{path}: no SIZE for {name}")
                        master = None
    return masters


# Cell areas from the Liberty

def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open_text(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


# Flat netlist: instances, their masters and pin connections

def tokens_of(text, path):
    position = 0
    end = len(text)
    while position < end:
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = found.end()
        escaped, word, constant, number, mark = found.groups()
        if escaped is not None:
            yield ("name", escaped[1:])
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_netlist(path):
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = []
    statement = []
    for token in tokens_of(text, path):
        if token == ("mark", ";"):
            statements.append(statement)
            statement = []
        else:
            statement.append(token)
    if statement and statement != [("name", "endmodule")]:
        fail(f"{path}: text after the last statement")

    ports = {}
    instances = {}
    modules = 0
    for statement in statements:
        kind = statement[0][1] if statement else ""
        if kind == "module":
            modules += 1
            continue
        if kind in ("wire", "input", "output", "inout"):
            if kind != "wire":
                names = [value for sort, value in statement[1:] if sort == "name"]
                bounds = [int(value) for sort, value in statement[1:] if sort == "number"]
                for name in names:
                    if bounds:
                        low, high = min(bounds[:2]), max(bounds[:2])
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = kind
                    else:
                        ports[name] = kind
            continue
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" or statement[2] != ("mark", "("):
            fail(f"{path}: unparsed statement starting {statement[:4]}")
        master, instance = statement[0][1], statement[1][1]
        pins = {}
        index = 3
        while index < len(statement) and statement[index] != ("mark", ")"):
            if statement[index] == ("mark", ","):
                index += 1
                continue
            if statement[index] != ("mark", ".") or statement[index + 2] != ("mark", "("):
                fail(f"{path}: unparsed connection in {instance}")
            pin = statement[index + 1][1]
            index += 3
            nets = []
            depth = 0
            while True:
                sort, value = statement[index]
                if (sort, value) == ("mark", ")") and depth == 0:
                    break
                if value == "{":
                    depth += 1
                elif value == "}":
                    depth -= 1
                elif sort == "name":
                    if statement[index + 1] == ("mark", "[") and statement[index + 3] == ("mark", "]"):
                        value = f"{value}[{statement[index + 2][1]}]"
                        index += 3
                    nets.append(value)
                elif sort == "constant" or value == ",":
                    pass
                else:
                    fail(f"{path}: unparsed net {value!r} on {instance}/{pin}")
                index += 1
            pins[pin] = nets
            index += 1
        if statement[index:] != [("mark", ")")]:
            fail(f"{path}: unparsed end of instance {instance}")
        if instance in instances:
            fail(f"{path}: instance {instance} appears twice")
        instances[instance] = (master, pins)
    if modules != 1:
        fail(f"{path}: {modules} modules, expected one flat module")
    return ports, instances


# Placed components from the DEF

def read_def_components(path):
    components = {}
    with open_text(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                break
        else:
            fail(f"{path}: no COMPONENTS section")
        record = ""
        for line in design:
            if line.startswith("END COMPONENTS"):
                break
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            words = record.split()
            record = ""
            if len(words) < 4 or words[0] != "-":
                fail(f"{path}: unparsed component {' '.join(words[:6])}")
            components[words[1].replace("\\", "")] = words[2]
        else:
            fail(f"{path}: COMPONENTS section not closed")
    return components


# Per-instance power on the workload

def read_power(path):
    power = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed power {line.strip()!r}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run whose build is read")
    parser.add_argument("--layout", required=True, help="folder with the base's final.v and final.def")
    parser.add_argument("--signoff", required=True, help="the sign-off command's folder of the base")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_128x64", "fakeregfile_32x46"])
    arguments = parser.parse_args()

    netlist_path = need(os.path.join(arguments.layout, "final.v"))
    def_path = need(os.path.join(arguments.layout, "final.def"))
    power_path = need(os.path.join(arguments.signoff, "power", "instances.tsv"))
    report_path = need(os.path.join(arguments.signoff, "report.json"))
    lef_paths = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lef_paths += [need(os.path.join(arguments.platform, "lef", f"{macro}.lef")) for macro in arguments.macros]
    if len(lef_paths) < 3 + len(arguments.macros):
        fail(f"cell LEFs missing in {arguments.platform}/lef")
    progress(f"run {arguments.run}: reading {netlist_path}, {def_path}, {power_path}")

    # Read the figures of the whole block
    with open(report_path) as report:
        try:
            figures = json.load(report).get("figures", {})
        except ValueError as error:
            fail(f"{report_path}: unparsed report ({error})")
    for key in ("cell_area_um2", "core_area_um2", "power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path}: no figure {key}")
    progress(f"run {arguments.run}: block cell area {figures['cell_area_um2']:.1f} um2, "
             f"core {figures['core_area_um2']:.1f} um2, power {figures['power_mw']:.2f} mW")

    # Read the cell views
    masters = read_lef(lef_paths)
    progress(f"{len(masters)} masters from {len(lef_paths)} LEFs")
    ports, instances = read_netlist(netlist_path)
    progress(f"{len(instances)} instances in the netlist")
    components = read_def_components(def_path)
    progress(f"{len(components)} components in the DEF")
    for name, (master, _) in instances.items():
        if components.get(name) != master:
            fail(f"netlist instance {name} ({master}) is {components.get(name)} in the DEF")

    # Connect drivers and loads
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in masters:
            fail(f"no LEF for {master} ({name})")
        directions = masters[master]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                bits = [value for key, value in directions.items() if key.startswith(pin + "[")]
                direction = bits[0] if bits and len(set(bits)) == 1 else None
            if direction is None:
                fail(f"no direction for {master}/{pin}")
            for net in nets:
                if direction == "output":
                    drivers[net].append(name)
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
                    inputs[name].append(net)

    # Find the kept nets and whether the base reads them
    unread = collections.defaultdict(list)
    read_kept = []
    for net in set(drivers) | set(loads):
        found = KEPT_NET.match(net)
        if not found:
            continue
        if len(drivers[net]) != 1:
            fail(f"kept net {net} has {len(drivers[net])} drivers")
        if loads[net] or net in ports:
            read_kept.append(net)
        else:
            unread[int(found.group(1))].append(net)
    unread_count = sum(len(nets) for nets in unread.values())
    if unread_count == 0:
        fail("no unread kept nets found")
    progress(f"{unread_count + len(read_kept)} kept nets, {unread_count} of them read nowhere in the base")
    for net in sorted(read_kept):
        readers = sorted(set(loads[net]))
        progress(f"read by the base, not counted: {net} -> {', '.join(readers[:3])}")

    # Grow each bank's cone back from the unread kept nets: a cell joins when
    # every load of its outputs is in the cone and no output is a port
    cones = {}
    for bank in sorted(unread):
        kept = set(unread[bank])
        cone = set(drivers[net][0] for net in kept)
        pending = list(cone)
        while pending:
            for net in inputs[pending.pop()]:
                for driver in drivers.get(net, []):
                    if driver in cone:
                        continue
                    if all(output not in ports and (output in kept or all(load in cone for load in loads[output]))
                           for output in outputs[driver]):
                        cone.add(driver)
                        pending.append(driver)
        cones[bank] = cone
        progress(f"bank {bank}: {len(cone)} cells feed only its {len(kept)} unread kept nets")

    # Collect the spares and their ties
    spares = collections.defaultdict(set)
    ties = collections.defaultdict(set)
    for name in components:
        found = SPARE.match(name)
        if found:
            spares[int(found.group(1))].add(name)
        found = SPARE_TIE.match(name)
        if found:
            ties[int(found.group(1))].add(name)
    if not spares or not ties:
        fail("no spare cells or spare ties in the DEF")

    # Check each spare is unused in the base
    for bank in spares:
        for name in spares[bank]:
            if name not in instances:
                fail(f"spare {name} is in the DEF but not in the netlist")
            for net in outputs[name]:
                if loads[net]:
                    fail(f"spare {name} drives {loads[net][0]} in the base")
        for cone in cones.values():
            if cone & (spares[bank] | ties[bank]):
                fail("a spare cell lies in a kept cone")

    # Read areas and power
    liberty_paths = []
    for vt in sorted(set(master.rsplit("_", 1)[-1] for master, _ in instances.values()) & set(VT_LIBRARY)):
        liberty_paths += glob.glob(os.path.join(arguments.platform, "lib", "NLDM", f"asap7sc7p5t_*_{VT_LIBRARY[vt]}_TT_nldm_2*.lib*"))
    if not liberty_paths:
        fail(f"no TT Liberty in {arguments.platform}/lib/NLDM")
    liberty_areas = read_liberty_areas(sorted(liberty_paths))
    progress(f"{len(liberty_areas)} cell areas from {len(liberty_paths)} Liberty files")
    power = read_power(power_path)
    table_total = sum(values[4] for values in power.values()) * 1e3
    progress(f"{len(power)} instances in the power table, {table_total:.2f} mW in all")

    def cost(names):
        area = 0.0
        total = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            master = components[name]
            width, height = masters[master]["size"]
            if master not in liberty_areas:
                fail(f"no Liberty area for {master}")
            if abs(liberty_areas[master] - width * height) > 1e-4 * width * height:
                fail(f"{master}: LEF area {width * height:.5f} um2, Liberty {liberty_areas[master]:.5f} um2")
            area += width * height
            if name not in power:
                fail(f"{name} missing from the power table")
            if power[name][0] != master:
                fail(f"{name} is {power[name][0]} in the power table, {master} in the DEF")
            total = [sum(pair) for pair in zip(total, power[name][1:])]
        return len(names), area, [value * 1e6 for value in total]

    def masters_of(names):
        counts = collections.Counter(components[name] for name in names)
        return ", ".join(f"{count} {master}" for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))

    # Report each group
    groups = [
        ("kept cones", set().union(*cones.values())),
        ("spare cells", set().union(*spares.values())),
        ("spare ties", set().union(*ties.values())),
    ]
    groups.append(("all provisions", set().union(*(names for _, names in groups))))
    print(f"\nRun {arguments.run}, base revision: cost of the saturating revision's provisions")
    print(f"{'group':<16}{'cells':>7}{'area um2':>11}{'of cells':>10}{'of core':>9}{'power uW':>10}{'of block':>10}"
          f"{'internal':>10}{'switching':>11}{'leakage':>9}")
    for label, names in groups:
        count, area, (internal, switching, leakage, total) = cost(names)
        print(f"{label:<16}{count:>7}{area:>11.2f}{100 * area / figures['cell_area_um2']:>9.2f}%"
              f"{100 * area / figures['core_area_um2']:>8.2f}%{total:>10.1f}{100 * total / (1e3 * figures['power_mw']):>9.3f}%"
              f"{internal:>10.1f}{switching:>11.1f}{leakage:>9.1f}")
    print()
    for bank in sorted(cones):
        count, area, values = cost(cones[bank])
        progress(f"kept cone of bank {bank}: {count} cells, {area:.2f} um2, {values[3]:.1f} uW")
    for label, names in groups[:3]:
        progress(f"{label}: {masters_of(names)}")
    sequential = [name for name in groups[0][1] if components[name].startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC", "ICG"))]
    progress(f"{len(sequential)} flip-flops or latches in the kept cones")
    progress(f"run {arguments.run}: done")


if __name__ == "__main__":
    main()
