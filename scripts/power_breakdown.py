#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py         Workload power by group, unit, tree and bank
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

TOLERANCE = 0.005
BANK_MIN_BITS = 32
MONITOR_BITS = 1024

CONTROLLER = re.compile(r"^u_([a-z0-9]+)_clock\w*\.")
UNIT = re.compile(r"^(u_\w+)\.")
HOLD = re.compile(r"^hold\d+$")
VT = re.compile(r"_(R|L|SL)$")
BIT = re.compile(r"^(?P<bank>.+)\[(?P<bit>\d+)\](\$\w*)?$")
RTL_PATH = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.*)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')

VT_NAMES = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}


class Failure(Exception):
    pass


def mw(watts):
    return watts * 1e3


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def table_rows(path, columns):
    rows = []
    with open(path) as file:
        header = None
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header[: len(columns)] != columns:
                    raise Failure(f"{path}: header {header} is not {columns}")
                continue
            if len(fields) != len(header):
                raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(fields)
    if header is None:
        raise Failure(f"{path} is empty")
    return rows


class Netlist:
    def __init__(self, cells_path, pins_path):
        self.master = {}
        self.kind = {}
        self.workload = {}
        self.still = {}
        for name, master, kind, *powers in table_rows(
                cells_path, ["instance", "master", "kind", "workload_internal_w", "workload_switching_w",
                             "still_internal_w", "still_switching_w"]):
            self.master[name] = master
            self.kind[name] = kind
            if kind == "register":
                internal, switching, still_internal, still_switching = map(float, powers)
                self.workload[name] = internal + switching
                self.still[name] = still_internal + still_switching

        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.clock_pin = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for name, pin, direction, clock, net in table_rows(pins_path, ["instance", "pin", "direction", "clock", "net"]):
            if name == "<port>":
                self.ports[pin] = direction
                if direction == "input":
                    self.driver[net] = ("<port>", pin)
                else:
                    self.loads[net].append(("<port>", pin))
                continue
            if direction == "output":
                self.outputs[name].append((pin, net))
                self.driver[net] = (name, pin)
            else:
                self.inputs[name].append((pin, net))
                self.loads[net].append((name, pin))
                if clock == "1":
                    self.clock_pin[name] = (pin, net)
        if not self.kind:
            raise Failure(f"{cells_path} lists no cells")
        self.chains = {}
        self.sink_sets = {}
        self.unit_sets = {}

    def registers(self):
        return [name for name, kind in self.kind.items() if kind == "register"]

    def is_gate(self, name):
        return self.master[name].startswith("ICG")

    def is_buffer(self, name):
        return re.match(r"^(BUF|INV|HB|CKINV)", self.master[name]) is not None

    # The clock input of a cell with one, the clock pin of a gate, or none
    def clock_input(self, name):
        if self.is_gate(name):
            return self.clock_pin.get(name, (None, None))[1]
        if len(self.inputs[name]) == 1:
            return self.inputs[name][0][1]
        return None

    # Tree of a clock net and the cells above it up to the root, nearest
    # first. The root is a clock controller or mux (u_core_clock gives core),
    # a clock port (core_clk gives core) or a cell of several inputs.
    def chain(self, net):
        if net in self.chains:
            return self.chains[net]
        driver = self.driver.get(net)
        if driver is None:
            result = ("undriven", [])
        elif driver[0] == "<port>":
            result = (re.sub(r"_clk$", "", driver[1]), [])
        elif CONTROLLER.match(driver[0]):
            result = (CONTROLLER.match(driver[0]).group(1), [])
        else:
            name = driver[0]
            above = self.clock_input(name)
            if above is None:
                result = (name, [])
            else:
                tree, cells = self.chain(above)
                result = (tree, [name] + cells)
        self.chains[net] = result
        return result

    def output_net(self, name):
        return self.outputs[name][0][1] if self.outputs[name] else None

    def clock_net(self, name):
        return self.clock_pin.get(name, (None, None))[1]

    # Register clock pins below a clock cell, by the bank of their register
    def sink_banks(self, name, bank_of):
        if name in self.sink_sets:
            return self.sink_sets[name]
        self.sink_sets[name] = frozenset()
        banks = set()
        for _, net in self.outputs[name]:
            for load, pin in self.loads[net]:
                if load == "<port>":
                    banks.add("")
                elif self.kind[load] == "clock" and not CONTROLLER.match(load):
                    banks |= self.sink_banks(load, bank_of)
                elif self.kind[load] == "register":
                    banks.add(bank_of.get(load, ""))
                else:
                    banks.add("")
        self.sink_sets[name] = frozenset(banks)
        return self.sink_sets[name]

    # Units that a cell without a unit name serves, found through its loads
    # and through other such cells
    def units(self, name):
        match = UNIT.match(name)
        if match:
            return frozenset([match.group(1)])
        if name in self.unit_sets:
            return self.unit_sets[name]
        self.unit_sets[name] = frozenset()
        units = set()
        for _, net in self.outputs[name]:
            for load, _ in self.loads[net]:
                units |= {"(ports)"} if load == "<port>" else self.units(load)
        self.unit_sets[name] = frozenset(units)
        return self.unit_sets[name]


def unit_row(netlist, name):
    units = netlist.units(name)
    if len(units) == 1:
        return next(iter(units))
    return "(shared)" if units else "(unloaded)"


# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

def find_banks(netlist):
    members = defaultdict(list)
    for name in netlist.registers():
        match = BIT.match(name)
        if match and RTL_PATH.match(match.group("bank")):
            members[match.group("bank")].append(name)
    return {bank: sorted(names) for bank, names in members.items() if len(names) >= BANK_MIN_BITS}


def bank_clock(netlist, bank, names):
    trees = {netlist.chain(netlist.clock_net(name))[0] for name in names}
    if len(trees) != 1:
        raise Failure(f"bank {bank} hangs on several trees: {sorted(trees)}")
    tree = trees.pop()
    port = f"{tree}_clk"
    if netlist.ports.get(port) != "input":
        raise Failure(f"bank {bank} is on tree {tree}, which has no clock port {port}")
    return tree, port


def write_binds(args):
    netlist = Netlist(args.cells, args.pins)
    banks = find_banks(netlist)
    if not banks:
        raise Failure("no register bank of at least %d bits" % BANK_MIN_BITS)
    with open(args.binds, "w") as file:
        file.write(f"// written by scripts/power_breakdown.py from {args.cells}\n")
        for index, (bank, names) in enumerate(sorted(banks.items())):
            bits = max(int(BIT.match(name).group("bit")) for name in names) + 1
            if bits > MONITOR_BITS:
                raise Failure(f"bank {bank} has {bits} bits, more than the monitor's {MONITOR_BITS}")
            _, port = bank_clock(netlist, bank, names)
            file.write(f'bind {args.top} power_bank_count #(.NAME("{bank}")) u_power_bank_{index} '
                       f"(.clk({port}), .value({bank}));\n")
    print(f"power_breakdown: {len(banks)} banks of at least {BANK_MIN_BITS} bits bound")


# ------------------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    power = {}
    for name, cell, internal, switching, leakage, total in table_rows(
            path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            power[name] = (cell, float(internal) + float(switching), float(leakage), float(total))
        except ValueError:
            raise Failure(f"{path}: unreadable power of {name}")
    return power


def read_activity(path):
    density = {}
    with open(path) as file:
        for line in file:
            match = ACTIVITY.match(line.strip())
            if match:
                density[match.group("name").replace("\\", "")] = float(match.group("density"))
    if not density:
        raise Failure(f"{path} holds no pin activity")
    return density


def read_loads(path):
    loads = {}
    end = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["power_bank"]:
                if len(fields) != 5:
                    raise Failure(f"{path}: unreadable line {line.strip()}")
                loads[fields[1]] = (int(fields[2]), int(fields[3]))
                end = float(fields[4])
    if not loads:
        raise Failure(f"{path} holds no bank counts")
    return loads, end


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def line(self, text=""):
        self.lines.append(text.rstrip())

    def title(self, text):
        self.line()
        self.line("-" * 100)
        self.line(text)
        self.line("-" * 100)

    def table(self, header, rows, formats):
        widths = [len(text) for text in header]
        cells = []
        for row in rows:
            texts = [format_cell(value, form) for value, form in zip(row, formats)]
            cells.append(texts)
            widths = [max(width, len(text)) for width, text in zip(widths, texts)]
        left = [form == "s" for form in formats]
        self.line("  ".join(text.ljust(width) if is_left else text.rjust(width)
                            for text, width, is_left in zip(header, widths, left)))
        for texts in cells:
            self.line("  ".join(text.ljust(width) if is_left else text.rjust(width)
                                for text, width, is_left in zip(texts, widths, left)))

    def fail(self, text):
        self.line(f"FAIL  {text}")
        self.failures.append(text)

    def check(self, label, measured, reference):
        error = abs(measured - reference) / abs(reference) if reference else abs(measured)
        text = f"{label}: {measured:.3f} mW against {reference:.3f} mW ({100 * error:.3f}%)"
        if error <= TOLERANCE:
            self.line(f"ok    {text}")
        else:
            self.fail(text)


def format_cell(value, form):
    if value is None:
        return "-"
    if form == "s":
        return str(value)
    if form == "d":
        return f"{value:d}"
    if form == "%":
        return f"{100 * value:.1f}%"
    text = format(value, form)
    return format(0.0, form) if float(text) == 0.0 else text


def breakdown(args):
    report = Report()
    netlist = Netlist(args.cells, args.pins)
    figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "workload_ns"):
        if key not in figures:
            raise Failure(f"report.json has no figure {key}")
    instances = read_instances(f"{args.signoff}/power/instances.tsv")
    density = read_activity(f"{args.signoff}/activity/activity.tcl")
    stated = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    total_mw = figures["power_mw"]

    # Every cell of the layout must have its row in the instance table, and
    # every row with power must be a cell of the layout.
    missing = [name for name in netlist.kind if name not in instances]
    extra = [name for name, row in instances.items() if row[3] != 0.0 and name not in netlist.kind]

    def power(name, column):
        row = instances.get(name)
        return row[column] if row else 0.0

    dynamic = lambda name: power(name, 1)
    leakage = lambda name: power(name, 2)
    total = lambda name: power(name, 3)

    # --------------------------------------------------------------------------
    # Groups
    # --------------------------------------------------------------------------

    registers = netlist.registers()
    macros = [name for name, kind in netlist.kind.items() if kind == "macro"]
    standard = [name for name, kind in netlist.kind.items() if kind != "macro"]

    group_cells = defaultdict(list)
    for name in standard:
        kind = netlist.kind[name]
        if kind == "clock":
            if netlist.is_gate(name):
                group = "clock gates (ICG)"
            elif netlist.is_buffer(name):
                group = "clock tree buffers and inverters"
            else:
                group = "other clock cells"
        elif kind == "register":
            group = "register"
        elif HOLD.match(name):
            group = "hold cells (hold<N>)"
        else:
            group = "combinational logic"
        group_cells[group].append(name)

    # Hold cells are told by name, as in the hold cell count, and must be
    # buffers.
    for name in group_cells["hold cells (hold<N>)"]:
        if not netlist.is_buffer(name):
            raise Failure(f"{name} is a {netlist.master[name]}, not a buffer")

    clock_part = {name: netlist.still[name] for name in registers}
    rest_part = {name: dynamic(name) - clock_part[name] for name in registers}

    rows = []
    for group in ("clock tree buffers and inverters", "clock gates (ICG)", "other clock cells"):
        names = group_cells[group]
        rows.append((group, len(names), mw(sum(dynamic(name) for name in names))))
    rows.append(("register clock pins", len(registers), mw(sum(clock_part.values()))))
    rows.append(("register internal, rest", len(registers), mw(sum(rest_part.values()))))
    for group in ("combinational logic", "hold cells (hold<N>)"):
        names = group_cells[group]
        rows.append((group, len(names), mw(sum(dynamic(name) for name in names))))

    vt_cells = defaultdict(list)
    for name in standard:
        match = VT.search(netlist.master[name])
        if not match:
            raise Failure(f"{name} is a {netlist.master[name]}, of no known threshold voltage")
        vt_cells[match.group(1)].append(name)
    for vt in ("R", "L", "SL"):
        names = vt_cells[vt]
        rows.append((f"leakage, {VT_NAMES[vt]}", len(names), mw(sum(leakage(name) for name in names))))
    standard_mw = sum(row[2] for row in rows)

    macro_liberty = mw(sum(total(name) for name in macros))
    macro_counts = Counter(netlist.master[name] for name in macros)
    missing_stated = [master for master in macro_counts if master not in stated]
    if missing_stated:
        raise Failure(f"{args.limits} states no power for {', '.join(missing_stated)}")
    macro_stated = sum(count * stated[master] for master, count in macro_counts.items())

    report.line(f"Workload power breakdown, written by scripts/power_breakdown.py")
    report.line(f"layout:     {args.layout}")
    report.line(f"sign-off:   {args.signoff}")
    report.line(f"RTL:        {args.rtl}")
    report.line(f"activity:   sign-off's workload run, {figures['workload_ns']:.1f} ns, power at TT")
    report.line(f"power:      {total_mw:.3f} mW, of which {figures['macro_power_mw']:.3f} mW in the macros")

    report.title("1  Power by group")
    report.line("Dynamic power (internal and switching) by group, leakage of the standard cells by threshold")
    report.line("voltage, and the macros. Shares are of sign-off's total power.")
    report.line()
    table = [(group, cells, value, value / total_mw) for group, cells, value in rows]
    table.append(("standard cells", len(standard), standard_mw, standard_mw / total_mw))
    table.append(("macros, Liberty", len(macros), macro_liberty, macro_liberty / total_mw))
    table.append(("macros, stated power", len(macros), macro_stated, macro_stated / total_mw))
    table.append(("total", len(standard) + len(macros), standard_mw + macro_liberty + macro_stated,
                  (standard_mw + macro_liberty + macro_stated) / total_mw))
    report.table(["group", "cells", "mW", "share"], table, ["s", "d", ".3f", "%"])
    report.line()
    report.line("Register clock pins: a second power analysis in this check's own session, on the same layout,")
    report.line("parasitics and activity, with every register pin but the clock held still at its own duty.")
    report.line("A register's internal and switching power in that analysis is its clock-pin part, and the")
    report.line("rest of its dynamic power in sign-off's instance table is its internal part.")
    report.line("Clock cells: a cell with an output that carries a clock in sign-off's functional constraints.")
    report.line("Macros, stated power: the power per macro of the limits file, which sign-off adds to Liberty's.")
    report.line()

    session_registers = mw(sum(netlist.workload[name] for name in registers))
    table_registers = mw(sum(dynamic(name) for name in registers))
    clock_group = mw(sum(total(name) for name in standard if netlist.kind[name] == "clock"))
    register_group = mw(sum(total(name) for name in registers))
    logic_group = mw(sum(total(name) for name in standard if netlist.kind[name] == "logic"))
    if missing:
        report.fail(f"{len(missing)} cells of the layout are missing from the instance table (first {missing[0]})")
    if extra:
        report.fail(f"{len(extra)} cells of the instance table are not in the layout (first {extra[0]})")
    report.check("standard cells against power less macros", standard_mw,
                 figures["power_mw"] - figures["macro_power_mw"])
    report.check("standard cells against clock, sequential and combinational", standard_mw,
                 figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"])
    report.check("clock cells against sign-off's clock power", clock_group, figures["clock_power_mw"])
    report.check("registers against sign-off's sequential power", register_group, figures["sequential_power_mw"])
    report.check("other cells against sign-off's combinational power", logic_group,
                 figures["combinational_power_mw"])
    report.check("macros, Liberty and stated, against sign-off's macro power", macro_liberty + macro_stated,
                 figures["macro_power_mw"])
    report.check("register dynamic power of this session against the instance table", session_registers,
                 table_registers)

    # --------------------------------------------------------------------------
    # Units
    # --------------------------------------------------------------------------

    report.title("2  Power by unit")
    report.line("A cell belongs to the unit that its name begins with (u_ingress, u_fifo_0, ...). A cell")
    report.line("without a unit name (clock tree buffers, inferred clock gates, hold and repair buffers,")
    report.line("synthesized logic) belongs to the unit of its loads, followed through other such cells,")
    report.line("where all of them lie in one unit. A cell whose loads lie in several units is counted under")
    report.line("(shared), and one that drives only output ports under (ports). Stated macro power is")
    report.line("included. Leakage of every cell is in its own column.")
    report.line()
    columns = ("clock", "reg clock", "reg rest", "logic", "hold", "leakage", "macros")
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    for name in standard:
        unit = unit_row(netlist, name)
        unit_cells[unit] += 1
        values = by_unit[unit]
        kind = netlist.kind[name]
        if kind == "clock":
            values["clock"] += mw(dynamic(name))
        elif kind == "register":
            values["reg clock"] += mw(clock_part[name])
            values["reg rest"] += mw(rest_part[name])
        elif HOLD.match(name):
            values["hold"] += mw(dynamic(name))
        else:
            values["logic"] += mw(dynamic(name))
        values["leakage"] += mw(leakage(name))
    for name in macros:
        unit = unit_row(netlist, name)
        unit_cells[unit] += 1
        by_unit[unit]["macros"] += mw(total(name)) + stated[netlist.master[name]]
    unit_total = {unit: sum(values.values()) for unit, values in by_unit.items()}
    table = []
    for unit in sorted(by_unit, key=lambda unit: -unit_total[unit]):
        values = by_unit[unit]
        table.append([unit, unit_cells[unit]] + [values[column] for column in columns]
                     + [unit_total[unit], unit_total[unit] / total_mw])
    grand = sum(unit_total.values())
    table.append(["total", sum(unit_cells.values())]
                 + [sum(values[column] for values in by_unit.values()) for column in columns]
                 + [grand, grand / total_mw])
    report.table(["unit", "cells", *columns, "total mW", "share"], table,
                 ["s", "d"] + [".3f"] * len(columns) + [".3f", "%"])

    # --------------------------------------------------------------------------
    # Clock network
    # --------------------------------------------------------------------------

    report.title("3  Clock network by tree and stage")
    report.line("Each clock cell is walked back through buffers, inverters and clock gates to its root: the")
    report.line("clock controller or mux where the trees part (u_core_clock gives core), or the clock port")
    report.line("(shift_clk gives shift). Depth counts the cells from the root, the first below it being 1.")
    report.line("Stages: controller (the cells of a controller or mux), trunk (the unbranched chain right")
    report.line("below a root), level N (the other buffers at depth N), gates (clock gates outside the")
    report.line("controllers), leaf buffers (buffers that drive a register or macro clock pin) and the")
    report.line("register clock pins of the tree. Cells count their total power with leakage, so the cells")
    report.line("add up to sign-off's clock power. Shares are of the clock network, register clock pins included.")
    report.line()

    clock_cells = [name for name in standard if netlist.kind[name] == "clock"]
    place = {}
    for name in clock_cells:
        controller = CONTROLLER.match(name)
        if controller:
            place[name] = (controller.group(1), "controller", 0)
            continue
        tree, above = netlist.chain(netlist.output_net(name))
        place[name] = (tree, None, len(above))

    trunk = {}

    def is_trunk(name):
        if name in trunk:
            return trunk[name]
        trunk[name] = False
        above_net = netlist.clock_input(name)
        result = False
        if above_net and netlist.is_buffer(name) and len(netlist.loads[above_net]) == 1:
            driver = netlist.driver.get(above_net, ("<port>", ""))[0]
            if driver == "<port>" or CONTROLLER.match(driver):
                result = True
            elif netlist.kind.get(driver) == "clock":
                result = is_trunk(driver)
        trunk[name] = result
        return result

    def drives_sink(name):
        for _, net in netlist.outputs[name]:
            for load, pin in netlist.loads[net]:
                if load != "<port>" and netlist.kind[load] in ("register", "macro") \
                        and netlist.clock_pin.get(load, (None,))[0] == pin:
                    return True
        return False

    for name in clock_cells:
        tree, stage, depth = place[name]
        if stage:
            continue
        if netlist.is_gate(name):
            stage = "gates"
        elif not netlist.is_buffer(name):
            stage = "root"
        elif is_trunk(name):
            stage = "trunk"
        elif drives_sink(name):
            stage = "leaf buffers"
        else:
            stage = f"level {depth}"
        place[name] = (tree, stage, depth)

    register_tree = {name: netlist.chain(netlist.clock_net(name)) for name in registers}
    clock_network = mw(sum(total(name) for name in clock_cells) + sum(clock_part.values()))

    stages = defaultdict(lambda: [0, 0.0, [], 0])
    for name in clock_cells:
        tree, stage, depth = place[name]
        entry = stages[(tree, stage)]
        entry[0] += 1
        entry[1] += mw(total(name))
        entry[2].append(depth)
    for name in registers:
        tree, above = register_tree[name]
        entry = stages[(tree, "register clock pins")]
        entry[0] += 1
        entry[1] += mw(clock_part[name])
        entry[2].append(len(above) + 1)

    trees = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for (tree, stage), (cells, value, _, _) in stages.items():
        if stage == "register clock pins":
            trees[tree][2] += cells
            trees[tree][3] += value
        else:
            trees[tree][0] += cells
            trees[tree][1] += value
    report.line("By tree:")
    report.line()
    table = []
    for tree in sorted(trees, key=lambda tree: -(trees[tree][1] + trees[tree][3])):
        cells, cell_mw, pins, pin_mw = trees[tree]
        table.append((tree, cells, cell_mw, pins, pin_mw, cell_mw + pin_mw, (cell_mw + pin_mw) / clock_network))
    table.append(("total", sum(row[1] for row in table), sum(row[2] for row in table),
                  sum(row[3] for row in table), sum(row[4] for row in table), clock_network, 1.0))
    report.table(["tree", "clock cells", "cells mW", "registers", "clock pins mW", "mW", "share"], table,
                 ["s", "d", ".3f", "d", ".3f", ".3f", "%"])
    report.line()

    def stage_order(stage):
        order = {"controller": 0, "root": 1, "trunk": 2, "gates": 90, "leaf buffers": 91, "register clock pins": 92}
        if stage.startswith("level "):
            return 10 + int(stage.split()[1])
        return order[stage]

    report.line("By tree and stage:")
    report.line()
    table = []
    for tree in sorted(trees, key=lambda tree: -(trees[tree][1] + trees[tree][3])):
        for stage in sorted((stage for key_tree, stage in stages if key_tree == tree), key=stage_order):
            cells, value, depths, _ = stages[(tree, stage)]
            span = f"{min(depths)}" if min(depths) == max(depths) else f"{min(depths)}-{max(depths)}"
            table.append((tree, stage, cells, span, value, value / clock_network))
    report.table(["tree", "stage", "cells", "depth", "mW", "share"], table, ["s", "s", "d", "s", ".3f", "%"])

    # --------------------------------------------------------------------------
    # Gated registers
    # --------------------------------------------------------------------------

    report.title("4  Registers behind a clock gate, by unit")
    report.line("A register is behind a clock gate when a clock gate outside the clock controllers lies on")
    report.line("its clock path. Power is the registers' total power with leakage, from the instance table.")
    report.line()
    gate_of = {}
    for name in registers:
        gates = [cell for cell in register_tree[name][1] if netlist.is_gate(cell)]
        gate_of[name] = gates[0] if gates else None
    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name in registers:
        entry = units[UNIT.match(name).group(1) if UNIT.match(name) else "(top)"]
        entry[0] += 1
        if gate_of[name]:
            entry[1] += 1
            entry[2] += mw(total(name))
        else:
            entry[3] += mw(total(name))
    table = []
    for unit in sorted(units, key=lambda unit: -units[unit][0]):
        registers_count, gated, gated_mw, open_mw = units[unit]
        table.append((unit, registers_count, gated, gated / registers_count, gated_mw, open_mw))
    counts = [sum(row[column] for row in table) for column in (1, 2, 4, 5)]
    table.append(("total", counts[0], counts[1], counts[1] / counts[0], counts[2], counts[3]))
    report.table(["unit", "registers", "gated", "share", "gated mW", "ungated mW"], table,
                 ["s", "d", "d", "%", ".3f", ".3f"])

    # --------------------------------------------------------------------------
    # Register banks
    # --------------------------------------------------------------------------

    report.title("5  Register banks: clock gate open against new value")
    report.line(f"A bank is the registers of one RTL vector (the name less its bit index) of at least")
    report.line(f"{BANK_MIN_BITS} bits. Open is the share of clock cycles in which the bank's gate passes the")
    report.line("clock, the activity of its GCLK pin over that of its CLK pin in sign-off's workload, and 1.0")
    report.line("for registers without a gate (weighted by registers where a bank has several gates). New is")
    report.line("the share of cycles of the bank's clock in which at least one bit of the bank changes, counted")
    report.line("by a monitor bound into the RTL in a run of the same workload. Bank mW is the registers' total")
    report.line("power and that of the clock cells (gates and buffers) that serve this bank alone. Clock mW is")
    report.line("the registers' clock-pin part and the dynamic power of those buffers, gates left out. Saving")
    report.line("assumes that clock mW scales with the cycles in which the clock reaches the bank:")
    report.line("clock mW x (1 - new / open). A gate that would have to be added is not charged, nor is any")
    report.line("change of the enable logic.")
    report.line()

    loads, end = read_loads(args.loads)
    if abs(end - figures["workload_ns"]) > 0.001:
        report.fail(f"the RTL run ended at {end:.3f} ns, sign-off's workload at {figures['workload_ns']:.3f} ns")
    banks = find_banks(netlist)
    bank_of = {name: bank for bank, names in banks.items() for name in names}

    def gate_open(gate):
        output = netlist.outputs[gate][0][0]
        clock = netlist.clock_pin[gate][0]
        keys = (f"{gate}.{output}", f"{gate}.{clock}")
        for key in keys:
            if key not in density:
                raise Failure(f"the activity file has no pin {key}")
        return density[keys[0]] / density[keys[1]] if density[keys[1]] else 0.0

    exclusive = defaultdict(list)
    for name in clock_cells:
        if CONTROLLER.match(name):
            continue
        served = netlist.sink_banks(name, bank_of)
        if len(served) == 1 and "" not in served:
            exclusive[next(iter(served))].append(name)

    table = []
    saving_total = 0.0
    inconsistent = []
    for bank in sorted(banks, key=lambda bank: (-len(banks[bank]), bank)):
        names = banks[bank]
        if bank not in loads:
            raise Failure(f"the RTL run counted no loads of bank {bank}")
        edges, changed = loads[bank]
        new = changed / edges if edges else 0.0
        gates = {gate_of[name] for name in names} - {None}
        opened = sum(gate_open(gate_of[name]) if gate_of[name] else 1.0 for name in names) / len(names)
        served = exclusive[bank]
        bank_mw = mw(sum(total(name) for name in names) + sum(total(name) for name in served))
        clock_mw = mw(sum(clock_part[name] for name in names)
                      + sum(dynamic(name) for name in served if not netlist.is_gate(name)))
        if new > opened + 1e-3:
            inconsistent.append(bank)
            saving = 0.0
        else:
            saving = clock_mw * (1.0 - new / opened) if opened > 0 else 0.0
        saving_total += saving
        tree = register_tree[names[0]][0]
        table.append((bank, tree, len(names), len(gates), opened, new, bank_mw, clock_mw, saving))
    report.table(["bank", "tree", "bits", "gates", "open", "new", "bank mW", "clock mW", "saving mW"], table,
                 ["s", "s", "d", "d", ".3f", ".3f", ".3f", ".3f", ".3f"])
    report.line()
    report.line(f"Banks: {len(table)}, {sum(row[2] for row in table)} registers, "
                f"{sum(row[6] for row in table):.3f} mW, saving {saving_total:.3f} mW in all.")
    for bank in inconsistent:
        report.line(f"note  {bank} takes new values in more cycles than its gate opens, so no saving is given")

    # --------------------------------------------------------------------------
    # Verdict
    # --------------------------------------------------------------------------

    report.line()
    if report.failures:
        report.line(f"power_breakdown: FAIL, {len(report.failures)} checks failed")
    else:
        report.line("power_breakdown: PASS, every group adds up within 0.5%")
    with open(args.report, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    binds = commands.add_parser("binds")
    binds.add_argument("--cells", required=True)
    binds.add_argument("--pins", required=True)
    binds.add_argument("--top", required=True)
    binds.add_argument("--binds", required=True)
    report = commands.add_parser("report")
    for option in ("--cells", "--pins", "--signoff", "--limits", "--loads", "--layout", "--rtl", "--report"):
        report.add_argument(option, required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        if args.command == "binds":
            write_binds(args)
            return 0
        return breakdown(args)
    except (Failure, OSError) as error:
        print(f"power_breakdown: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
