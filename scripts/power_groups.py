#!/usr/bin/env python3
"""Helmsman power and area by group"""

import collections
import glob
import json
import os
import re
import sys

TOLERANCE = 0.001
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
GROUPS = ["clock tree", "clock gates", "registers", "combinational", "repair buffers", "hold cells", "SRAMs", "pads",
          "fill and decap", "antenna diodes", "spares"]
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|split)\d*")
HOLD_NAMES = re.compile(r"^(hold|scan_in_delay)")
REGISTER_MASTERS = re.compile(r"^sg13g2_(s?df|dl[lh])")
REPEATER_MASTERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)")
PAD_MASTERS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")


def fail(message):
    print(f"power_groups: error: {message}")
    sys.exit(1)


def required(variable):
    value = os.environ.get(variable, "")
    if not value:
        fail(f"{variable} is not set")
    if not os.path.isfile(value) or os.path.getsize(value) == 0:
        fail(f"no input file {value} ({variable})")
    return value


def plain(name):
    return name.replace("\\", "")


def add(values, row, area):
    values[0] += 1
    for index in range(1, 5):
        values[index] += row[index]
    values[5] += area


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) == 2 else "top"


# Read the power table
def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number in '{line.strip()}'")
            if abs(internal + switching + leakage - total) > max(1e-5 * abs(total), 1e-15):
                fail(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Read the cell views for sizes, classes and pin directions
def read_views():
    paths = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/*.lef")))
    paths += sorted(glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
    if not paths:
        fail("no LEF views under $FLOW_HOME or $PDK_ROOT")
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, errors="replace") as view:
            for line in view:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = None if words[1] in masters else words[1]
                    pin = None
                    if macro:
                        masters[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and not masters[macro]["class"]:
                    masters[macro]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


# Read instances, ports and connections from the DEF
def read_def(path):
    instances = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    name = None
    connecting = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] == ";":
                    if statement[0] != "-":
                        fail(f"{path}: unparsed component '{' '.join(statement[:4])}'")
                    instances[plain(statement[1])] = statement[2]
                    statement = []
            elif section == "PINS":
                statement += words
                if statement[-1] == ";":
                    if "NET" in statement:
                        ports[statement[1]] = plain(statement[statement.index("NET") + 1])
                    statement = []
            else:
                # Pad nets stand among the special nets, so both sections give connections
                if words[0] == "-":
                    name = plain(words[1])
                    nets.setdefault(name, [])
                    connecting = True
                    words = words[2:]
                if connecting:
                    text = " ".join(words)
                    if "+" in words or ";" in words:
                        text = re.split(r"(?:^|\s)[+;](?:\s|$)", text)[0]
                        connecting = False
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if instance != "*":
                            nets[name].append((plain(instance), pin))
    if not instances or not nets:
        fail(f"{path}: no components or nets")
    return instances, ports, nets


def clock_ports(path):
    ports = []
    with open(path) as constraints:
        for match in re.finditer(r"create_clock\s[^\n]*\[get_ports\s+\{?(\w+)\}?\]", constraints.read()):
            if match.group(1) not in ports:
                ports.append(match.group(1))
    if not ports:
        fail(f"{path}: no create_clock on a port")
    return ports


def main():
    table_path = required("POWER_TABLE")
    def_path = required("POWER_DEF")
    sdc_path = os.environ.get("POWER_CLOCKS", "constraints/clocks.sdc")
    output_path = os.environ.get("POWER_OUTPUT", "")
    report_path = os.environ.get("POWER_REPORT", os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(table_path))), "report.json"))

    print(f"power_groups: reading {table_path}", flush=True)
    rows = read_table(table_path)
    print(f"power_groups: reading {def_path}", flush=True)
    instances, ports, nets = read_def(def_path)
    masters = read_views()
    roots = clock_ports(sdc_path)

    # Check that table and layout name the same cells
    missing = set(rows) - set(instances)
    extra = set(instances) - set(rows)
    if missing or extra:
        fail(f"{len(missing)} table instances not in the layout (e.g. {sorted(missing)[:3]}), "
             f"{len(extra)} layout instances not in the table (e.g. {sorted(extra)[:3]})")
    for instance, master in instances.items():
        if master not in masters:
            fail(f"no LEF view of {master} ({instance})")
        if rows[instance][0] != master:
            fail(f"{instance} is {rows[instance][0]} in the table and {master} in the layout")

    # Index the connections by pin direction
    driver = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            pin_net[(instance, pin)] = net
            direction = masters[instances[instance]]["pins"].get(pin, "")
            if direction == "OUTPUT":
                driver[net] = instance
            elif direction == "INPUT":
                loads[net].append((instance, pin))

    def output_nets(instance):
        pins = masters[instances[instance]]["pins"]
        return [pin_net[(instance, pin)] for pin, direction in pins.items()
                if direction == "OUTPUT" and (instance, pin) in pin_net]

    # Trace each clock from its port through its pad and tree to the clock pins
    # Clock muxes are followed from A0 alone, their functional input, so that each tree cell has one clock; the
    # test feeds on A1 stay with clk_core up to the mux. Gates pass the clock from CLK to GCLK.
    tree = {}
    gates = {}
    sinks = collections.Counter()
    clocked = {}
    leaves = set()
    for port in roots:
        if port not in ports:
            fail(f"clock port {port} is not in the layout")
        pending = []
        for instance, pin in nets.get(ports[port], []):
            if instance != "PIN" and instances[instance].startswith("sg13g2_IOPadIn"):
                pending += [(net, 0, None) for net in output_nets(instance)]
        if not pending:
            fail(f"no input pad on clock port {port}")
        seen = set()
        while pending:
            net, level, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                master = instances[instance]
                if master == "sg13g2_antennanp":
                    continue
                if REGISTER_MASTERS.match(master) or masters[master]["class"] == "BLOCK":
                    if pin in CLOCK_PINS:
                        sinks["macro" if masters[master]["class"] == "BLOCK" else "register"] += 1
                        clocked[instance] = gate is not None
                        if driver.get(net) in tree:
                            leaves.add(driver[net])
                    continue
                if master.startswith("sg13g2_slgcp"):
                    if pin == "CLK" and instance not in gates:
                        gates[instance] = port
                        pending += [(output, level, instance) for output in output_nets(instance)]
                    continue
                if master.startswith("sg13g2_mux2") and pin != "A0":
                    if pin == "A1":
                        sinks["mux test input"] += 1
                    continue
                if not (REPEATER_MASTERS.match(master) or master.startswith("sg13g2_mux2")):
                    sinks[f"other ({master}/{pin})"] += 1
                    continue
                if instance not in tree:
                    tree[instance] = (port, level + 1, gate)
                    pending += [(output, level + 1, gate) for output in output_nets(instance)]
    if not tree:
        fail("no clock tree cell found behind the clock ports")

    # Sort every cell into one group
    def group_of(instance, master):
        if PAD_MASTERS.match(master):
            return "pads"
        if masters[master]["class"] == "BLOCK":
            return "SRAMs"
        if FILL_MASTERS.match(master):
            return "fill and decap"
        if master == "sg13g2_antennanp":
            return "antenna diodes"
        if instance.startswith("spare_"):
            return "spares"
        if instance in tree:
            return "clock tree"
        if master.startswith("sg13g2_slgcp"):
            return "clock gates"
        if HOLD_NAMES.match(instance):
            return "hold cells"
        if REGISTER_MASTERS.match(master):
            return "registers"
        if REPAIR_NAMES.match(instance):
            return "repair buffers"
        return "combinational"

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    grand = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    group_of_instance = {}
    for instance, (master, internal, switching, leakage, total) in rows.items():
        group = group_of(instance, master)
        group_of_instance[instance] = group
        width, height = masters[master]["size"]
        for values in (sums[group], grand):
            add(values, rows[instance], width * height)
        unit = unit_of(instance)
        units[unit][group] += total
        units[unit]["all"] += total
        units[unit]["cells"] += 1

    lines = []
    lines.append(f"power_groups: table {table_path}")
    lines.append(f"power_groups: layout {def_path}")
    lines.append("")
    lines.append("Power by group (mW), area (um2)")
    lines.append(f"{'group':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9} {'share':>6} {'area':>11}")
    for group in GROUPS:
        count, internal, switching, leakage, total, area = sums[group]
        lines.append(f"{group:<22} {count:>7} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>8.4f} "
                     f"{total * 1e3:>9.3f} {100 * total / grand[4]:>5.1f}% {area:>11.0f}")
    count, internal, switching, leakage, total, area = grand
    lines.append(f"{'total':<22} {count:>7} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>8.4f} "
                 f"{total * 1e3:>9.3f} {100.0:>5.1f}% {area:>11.0f}")

    # Split the clock tree's own power by clock and by role
    def role_of(instance):
        for pattern, role in ((r"_pad\d*$", "pad buffers"), (r"^core_trunk_\d+$", "core trunk"), (r"^sample_trunk_\d+$", "sample trunk"),
                              (r"^(core|sample)_tap_[a-z0-9]+$", "taps"), (r"_test_feed(_\d+)?$", "test feeds"),
                              (r"^clkbuf_", "tree builder"), (r"^dac_", "DAC clock and selects"), (r"clock_mux", "clock muxes")):
            if re.search(pattern, instance):
                return role
        return "other"

    lines.append("")
    lines.append("Clock tree cells (mW): internal is the cells' own, switching the clock nets' load with the sink pins;")
    lines.append("a leaf drives register or macro clock pins, and a gated cell stands behind a clock gate")
    lines.append(f"{'part':<26} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'area':>9}")
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for instance, (port, level, gate) in tree.items():
        master = rows[instance][0]
        width, height = masters[master]["size"]
        kind = ("leaf" if instance in leaves else "inner") + (" gated" if gate else "")
        for key in (f"clock {port}", f"role {role_of(instance)}", f"master {master.replace('sg13g2_', '')} {kind}", "all"):
            add(parts[key], rows[instance], width * height)
    for instance in gates:
        width, height = masters[rows[instance][0]]["size"]
        add(parts["clock gates (for reference)"], rows[instance], width * height)
    for key in sorted(parts, key=lambda key: (key == "all", key.split()[0] != "clock", key.split()[0] != "role", key)):
        count, internal, switching, leakage, total, area = parts[key]
        lines.append(f"{key:<26} {count:>6} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>8.4f} {total * 1e3:>8.3f} {area:>9.0f}")
    lines.append("clock sinks: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sinks.items())))

    # Split the registers by whether a clock gate stands ahead of them
    lines.append("")
    lines.append("Registers behind clock gates and on free-running clocks (mW)")
    lines.append(f"{'unit':<30} {'gated':>7} {'power':>8} {'free':>7} {'power':>8}")
    split = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for instance, gated in clocked.items():
        if group_of_instance[instance] != "registers":
            continue
        for key in (unit_of(instance), "all"):
            split[key][0 if gated else 2] += 1
            split[key][1 if gated else 3] += rows[instance][4]
    for unit in sorted(split, key=lambda unit: (unit == "all", -split[unit][3])):
        gated_count, gated_power, free_count, free_power = split[unit]
        lines.append(f"{unit:<30} {gated_count:>7} {gated_power * 1e3:>8.3f} {free_count:>7} {free_power * 1e3:>8.3f}")

    # Place the gated trees' cells by the unit of their gate
    behind = collections.defaultdict(collections.Counter)
    for instance, (port, level, gate) in tree.items():
        if gate:
            behind[unit_of(gate)][instances[instance].replace("sg13g2_", "")] += 1
    lines.append("")
    lines.append("Clock tree cells behind gates, by the gate's unit")
    for unit in sorted(behind, key=lambda unit: -sum(behind[unit].values())):
        lines.append(f"{unit:<30} {len([gate for gate in gates if unit_of(gate) == unit]):>4} gates  "
                     + ", ".join(f"{master} {count}" for master, count in sorted(behind[unit].items())))

    # Count tree cells by master and level
    # Level counts the tree cells from the pad; a leaf drives register or macro clock pins.
    def drive(master):
        name, strength = re.match(r"(.*?)(\d*)$", master).groups()
        return name, int(strength or 0)
    tree_masters = sorted({instances[instance] for instance in tree}, key=drive)
    levels = collections.defaultdict(collections.Counter)
    for instance, (port, level, gate) in tree.items():
        levels[level][instances[instance]] += 1
        if instance in leaves:
            levels["leaf"][instances[instance]] += 1
    lines.append("")
    lines.append("Clock tree cells by master and level")
    short = [master.replace("sg13g2_", "") for master in tree_masters]
    lines.append(f"{'level':<6} " + " ".join(f"{name:>12}" for name in short) + f" {'all':>6}")
    for level in sorted(key for key in levels if key != "leaf") + ["leaf"]:
        counts = levels[level]
        lines.append(f"{str(level):<6} " + " ".join(f"{counts[master]:>12}" for master in tree_masters) + f" {sum(counts.values()):>6}")
    totals = collections.Counter(instances[instance] for instance in tree)
    lines.append(f"{'all':<6} " + " ".join(f"{totals[master]:>12}" for master in tree_masters) + f" {len(tree):>6}")

    # Report power by unit
    # Cells without hierarchy in their names (synthesized logic, trees, repairs) are counted under top.
    lines.append("")
    lines.append("Power by unit (mW), from the second level of the instance name")
    columns = ["registers", "combinational", "repair buffers", "clock tree", "clock gates", "hold cells", "SRAMs"]
    lines.append(f"{'unit':<30} {'cells':>7} {'total':>8} " + " ".join(f"{column.split()[0][:9]:>9}" for column in columns) + f" {'other':>8}")
    for unit in sorted(units, key=lambda unit: -units[unit]["all"]):
        values = units[unit]
        other = max(0.0, values["all"] - sum(values[column] for column in columns))
        lines.append(f"{unit:<30} {int(values['cells']):>7} {values['all'] * 1e3:>8.3f} "
                     + " ".join(f"{values[column] * 1e3:>9.3f}" for column in columns) + f" {other * 1e3:>8.3f}")

    # Apportion the cells without hierarchy by the registers and macros that they drive
    # Each such cell's power, and each clock tree cell's, is split over the units in proportion to the named cells
    # behind its outputs, through any number of unnamed cells. Pads, fill, antennas and spares stay under top.
    fanout = collections.defaultdict(list)
    for net, load_pins in loads.items():
        if net in driver:
            fanout[driver[net]] += [instance for instance, pin in load_pins]
    fixed = {}
    for instance, group in group_of_instance.items():
        if group == "clock tree":
            continue
        if unit_of(instance) != "top":
            fixed[instance] = unit_of(instance)
        elif group in ("pads", "fill and decap", "antenna diodes", "spares"):
            fixed[instance] = "top"
    share = {}
    active = set()
    for start in rows:
        if start in fixed or start in share:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in share:
                continue
            if not expanded:
                stack.append((instance, True))
                active.add(instance)
                stack += [(load, False) for load in fanout[instance]
                          if load not in fixed and load not in share and load not in active]
                continue
            weights = collections.Counter()
            for load in fanout[instance]:
                if load in fixed:
                    weights[fixed[load]] += 1.0
                elif load in share:
                    for unit, weight in share[load].items():
                        weights[unit] += weight
            total = sum(weights.values())
            share[instance] = {unit: weight / total for unit, weight in weights.items()} if total else {"top": 1.0}
            active.discard(instance)
    apportioned = collections.defaultdict(lambda: collections.defaultdict(float))
    for instance, (master, internal, switching, leakage, total) in rows.items():
        group = group_of_instance[instance]
        for unit, weight in ({fixed[instance]: 1.0} if instance in fixed else share[instance]).items():
            apportioned[unit][group] += weight * total
            apportioned[unit]["all"] += weight * total
    lines.append("")
    lines.append("Power by unit (mW), with each cell without hierarchy apportioned by the named cells that it drives")
    lines.append(f"{'unit':<30} {'total':>8} " + " ".join(f"{column.split()[0][:9]:>9}" for column in columns) + f" {'other':>8}")
    for unit in sorted(apportioned, key=lambda unit: -apportioned[unit]["all"]):
        values = apportioned[unit]
        other = max(0.0, values["all"] - sum(values[column] for column in columns))
        lines.append(f"{unit:<30} {values['all'] * 1e3:>8.3f} "
                     + " ".join(f"{values[column] * 1e3:>9.3f}" for column in columns) + f" {other * 1e3:>8.3f}")

    # Check the sums against the table's total and the sign-off report
    file_total = sum(row[4] for row in rows.values())
    group_total = sum(values[4] for values in sums.values())
    unit_total = sum(values["all"] for values in units.values())
    apportioned_total = sum(values["all"] for values in apportioned.values())
    failures = []
    for label, value in (("groups", group_total), ("units", unit_total), ("apportioned units", apportioned_total)):
        if abs(value - file_total) > TOLERANCE * file_total:
            failures.append(f"{label} add up to {value * 1e3:.3f} mW, the table to {file_total * 1e3:.3f} mW")
    lines.append("")
    lines.append(f"power_groups: table total {file_total * 1e3:.3f} mW, groups {group_total * 1e3:.3f} mW, units {unit_total * 1e3:.3f} mW")
    if os.path.isfile(report_path):
        with open(report_path) as report:
            figures = json.load(report).get("figures", {})
        if "power_mw" in figures:
            lines.append(f"power_groups: sign-off report {report_path}: {figures['power_mw']:.3f} mW")
            if abs(figures["power_mw"] - file_total * 1e3) > TOLERANCE * figures["power_mw"]:
                failures.append(f"the table adds up to {file_total * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    text = "\n".join(lines)
    print(text)
    if output_path:
        os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
        with open(output_path, "w") as output:
            output.write(text + "\n")
    for failure in failures:
        print(f"power_groups: error: {failure}")
    if failures:
        sys.exit(1)
    print("power_groups: every group and unit adds up to the table's total")


if __name__ == "__main__":
    main()
