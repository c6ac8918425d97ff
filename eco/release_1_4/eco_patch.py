#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py               Spare-cell patch search for changed registers
# ==============================================================================
"""Finds a metal-only patch on spare cells that gives the counters of a
released netlist the next-state functions of the same registers in the
netlist of new RTL, places it on the nearest spares, writes the change list
and checks it over every count and step.

usage: eco_patch.py --base BASE.v --def BASE.def --new NEW.v --libs "LIB ..."
                    --plan SPARE_PLAN.tcl --counter NAME=COUNT,STEP,WIDTH,STEP_WIDTH,SPLIT ...
                    --reach UM [--fanout N] [--weak-reach UM] [--tree-first]
                    (--changes OUT.changes --report OUT.rpt | --check CHANGES)
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for index in range(1, len(parts), 2):
            pins = {}
            for match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", parts[index + 1]):
                found = re.search(r"function\s*:\s*\"([^\"]+)\"", match.group(2))
                if found:
                    pins[match.group(1)] = found.group(1)
            if pins:
                functions[parts[index]] = pins
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(");", text.index("module")) + 2
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?(\S+?)\s*;", text[start:], re.M):
        ports.add(match.group(3))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text[start:]):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[name.lstrip("\\")] = (cell, connections)
    return instances, ports


def register_key(name):
    # Flops keep the RTL register name with the mapper's suffix after '$'.
    return re.sub(r"\$.*$", "", name)


class Netlist:
    def __init__(self, path, functions):
        self.instances, self.ports = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, (cell, connections) in self.instances.items():
            outputs = functions.get(cell, {})
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_sequential(self, cell):
        return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram"))

    def flops(self, pattern):
        found = {}
        for name, (cell, connections) in self.instances.items():
            if self.is_sequential(cell) and re.fullmatch(pattern, register_key(name)):
                found[register_key(name)] = name
        return found

    def leaf_key(self, net):
        # A cone ends at a register output, a port or a tie.
        if net in self.driver:
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            if self.is_sequential(cell):
                return "reg:" + register_key(name) + "/" + pin
            if cell.startswith("TIE"):
                return "tie:" + ("1" if cell.startswith("TIEHI") else "0")
            return None
        return "port:" + net

    def cone(self, nets):
        order, seen = [], set()
        leaves = {}
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if key is not None:
                leaves[net] = key
                continue
            stack.append((net, True))
            name, pin = self.driver[net]
            cell, connections = self.instances[name]
            names, _ = self.pin_function(cell, pin)
            for input_pin in names:
                stack.append((connections[input_pin], False))
        return order, leaves

    def pin_function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[cell][pin])
        return self.compiled[key]

    def evaluate(self, order, values, mask, overrides=None):
        overrides = overrides or {}
        for net in order:
            name, pin = self.driver[net]
            cell, connections = self.instances[name]
            names, code = self.pin_function(cell, pin)
            arguments = {}
            for input_pin in names:
                key = (name, input_pin)
                arguments[input_pin] = overrides[key] if key in overrides else values[connections[input_pin]]
            values[net] = eval(code, {}, arguments) & mask
        return values


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------


def index_bit(bit, total_bits):
    # The packed value of bit 'bit' of the sample index, over every index
    # below 2 ** total_bits
    count = 1 << total_bits
    if bit < 3:
        pattern = bytes([(0xAA, 0xCC, 0xF0)[bit]])
    else:
        half = (1 << bit) // 8
        pattern = b"\x00" * half + b"\xff" * half
    return int.from_bytes(pattern * (count // 8 // len(pattern)), "little")


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--plan", required=True, help="the spare plan's Tcl settings, for the region grid")
    parser.add_argument("--counter", action="append", required=True,
                        help="NAME=COUNT_REGISTER,STEP_REGISTER,WIDTH,STEP_WIDTH,SPLIT")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--fanout", type=int, default=4)
    parser.add_argument("--weak-reach", type=float, default=35.0,
                        help="farthest a spare may stand from a weak cell that drives one of its inputs (um)")
    parser.add_argument("--tree-first", action="store_true",
                        help="give the detector trees their spares before the bits below the split")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--changes")
    parser.add_argument("--report")
    parser.add_argument("--check", help="a change list to apply and compare, without a search")
    arguments = parser.parse_args()

    functions = read_functions(arguments.libs.split())
    base = Netlist(arguments.base, functions)
    new = Netlist(arguments.new, functions)
    places = read_places(arguments.def_file)
    with open(arguments.plan) as handle:
        grid = re.search(r"set\s+spare_grid\s+\{\s*(\d+)\s+(\d+)\s*\}", handle.read())
    spares = Spares(base, places, arguments.spare_prefix, (int(grid.group(1)), int(grid.group(2))),
                    read_core(arguments.def_file), arguments.reach, arguments.weak_reach)
    report = []
    failures = 0

    global TREE_RANK
    if arguments.tree_first:
        TREE_RANK = 2
    plans = []
    for text in arguments.counter:
        name, rest = text.split("=")
        count_name, step_name, width, step_width, split = rest.split(",")
        plan = Counter(name, count_name, step_name, int(width), int(step_width), int(split), base, new,
                       arguments.fanout)
        if not plan.prepare():
            failures += plan.width
        elif not arguments.check:
            failures += plan.search()
        report.extend(plan.report)
        plans.append(plan)

    # A list given to check is only applied and compared
    if arguments.check:
        with open(arguments.check) as handle:
            changes = [line.split("#")[0].strip() for line in handle]
        failures += verify(base, functions, plans, changes, report)
        print("\n".join(report))
        if failures:
            print("FAIL  %s does not give the new netlist's register inputs" % arguments.check)
            return 1
        print("check: %s gives the new netlist's register inputs" % arguments.check)
        return 0

    # Cells by rank over all counters: the chain's gate first, since it sits
    # on the longest path, then the carry out and its drivers, the detector
    # trees (last with --tree-first unset), and the bits below the split from
    # the top down. Within a rank the counters come in the order given.
    work = [(cell["rank"], index, cell) for index, plan in enumerate(plans) for cell in plan.cells]
    for _, index, cell in sorted(work, key=lambda item: item[:2]):
        spares.place(plans[index], cell)

    changes = []
    for plan in plans:
        spares.emit(plan)
        changes.extend(plan.lines)
        report.append("")
        report.append("== %s: spares" % plan.name)
        report.extend(plan.placed)
    report.extend(spares.summary())
    failures += verify(base, functions, plans, changes, report)
    with open(arguments.changes, "w") as handle:
        handle.write(CHANGES_HEADER)
        handle.write("\n".join(changes) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures or spares.short:
        print("FAIL  %d bits without a patch, %d cells without a spare in reach" % (failures, spares.short))
        return 1
    print("patch: %d spare cells" % len(spares.used))
    return 0


CHANGES_HEADER = """\
# ==============================================================================
# counter_saturation.changes Status counters stop at 0xFFFF, on spare cells
# ==============================================================================
#
# Generated by scripts/eco_patch.py (make eco-patch) from the netlist and
# placement of the base layers of release 1.3 and the netlist of the shipped
# RTL. Edit the generator or its settings in eco.mk, not this file.
"""


# ------------------------------------------------------------------------------
# Check of the patch
# ------------------------------------------------------------------------------


# The edits applied to a copy of the base netlist, whose register inputs are
# then evaluated on every count and step again and compared with the new
# netlist's.
def verify(base, functions, plans, changes, report):
    instances = {name: (cell, dict(connections)) for name, (cell, connections) in base.instances.items()}

    def net_of(text):
        if text.startswith("@"):
            instance, pin = text[1:].rsplit("/", 1)
            if "*" in instance:
                pattern = re.compile(re.escape(instance).replace(r"\*", ".*") + "$")
                found = [name for name in instances if pattern.match(name)]
                if len(found) != 1:
                    raise RuntimeError("%s matches %d instances" % (instance, len(found)))
                instance = found[0]
            connections = instances[instance][1]
            if pin not in connections:
                connections[pin] = "eco_%s_%s" % (instance, pin)
            return connections[pin]
        return text

    for line in changes:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "connect":
            instance, pin = words[1].rsplit("/", 1)
            instances[instance][1][pin] = net_of(words[2])
        elif words[0] == "move":
            old, new = words[1], net_of(words[2])
            for load in words[3:]:
                instance, pin = load.rsplit("/", 1)
                if instances[instance][1].get(pin) != old:
                    report.append("FAIL  check: %s is not on %s" % (load, old))
                    return 1
                instances[instance][1][pin] = new
        else:
            report.append("FAIL  check: unknown edit %s" % words[0])
            return 1

    patched = Netlist.__new__(Netlist)
    patched.instances = instances
    patched.ports = base.ports
    patched.functions = functions
    patched.compiled = base.compiled
    patched.driver = {}
    patched.loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in connections.items():
            if pin in outputs:
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))

    failures = 0
    for plan in plans:
        d_nets = [instances[flop][1]["D"] for flop in plan.count_flops]
        order, leaves = patched.cone(d_nets)
        values = {}
        for net, key in leaves.items():
            if key.startswith("tie:"):
                values[net] = plan.mask if key.endswith("1") else 0
            else:
                base_net = next((n for n, k in plan.leaves.items() if k == key), None)
                if base_net is None:
                    report.append("FAIL  check: %s reads %s, which the base cone does not" % (plan.name, key))
                    return 1
                values[net] = plan.values[base_net]
        patched.evaluate(order, values, plan.mask)
        wrong = [index for index, net in enumerate(d_nets) if values[net] != plan.targets[index]]
        if wrong:
            report.append("FAIL  check: %s bits %s differ from the new netlist" % (plan.name, wrong))
            failures += 1
        else:
            report.append("  check: %s, all %d register inputs equal the new netlist's over %d counts, steps "
                          "and resets" % (plan.name, len(d_nets), plan.samples))
    return failures


def read_core(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    xs, ys = [], []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        xs += [int(x), int(x) + int(count) * int(step)]
        ys.append(int(y))
    height = sorted(set(ys))[1] - sorted(set(ys))[0]
    return (min(xs) / units, min(ys) / units, max(xs) / units, (max(ys) + height) / units)


def read_places(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# The detector trees take their spares last: their inputs come straight
# from the registers and leave them time.
TREE_RANK = 30

GATES = {
    "nand": lambda a, b, mask: ~(a & b) & mask,
    "nor":  lambda a, b, mask: ~(a | b) & mask,
    "xor":  lambda a, b, mask: a ^ b,
    "and":  lambda a, b, mask: a & b,
    "or":   lambda a, b, mask: a | b,
}


class Counter:
    def __init__(self, name, count_name, step_name, width, step_width, split, base, new, fanout):
        self.name = name
        self.count_name = count_name
        self.step_name = step_name
        self.width = width
        self.step_width = step_width
        self.split = split
        self.base = base
        self.new = new
        self.fanout = fanout
        self.samples = 1 << (width + step_width + 1)
        self.mask = (1 << self.samples) - 1
        self.report = []
        self.cells = []
        self.placed = []
        self.lines = ["", "# %s" % name]
        self.serial = 0

    def bit(self, register, index):
        return "%s[%d]" % (register, index)

    def new_id(self, stem):
        self.serial += 1
        return "%s.%s%d" % (self.name, stem, self.serial)

    def add_cell(self, choices, rank, label, output=None, target=None, moves=None):
        cell = {"id": output or self.new_id("cell"), "choices": choices, "rank": rank, "label": label,
                "target": target, "moves": moves or []}
        self.cells.append(cell)
        return cell["id"]

    def find(self, value, label, quiet=False):
        nets = sorted(self.by_value.get(value, []), key=lambda net: (net.startswith("net"), net))
        if not nets:
            return None
        if not quiet:
            self.report.append("  reused %-30s %s" % (label, nets[0]))
        return nets[0]

    def prepare(self):
        base, new = self.base, self.new
        count_flops = [base.flops(re.escape(self.bit(self.count_name, i)))[self.bit(self.count_name, i)]
                       for i in range(self.width)]
        new_flops = [new.flops(re.escape(self.bit(self.count_name, i)))[self.bit(self.count_name, i)]
                     for i in range(self.width)]
        d_base = [base.instances[flop][1]["D"] for flop in count_flops]
        self.count_flops = count_flops
        d_new = [new.instances[flop][1]["D"] for flop in new_flops]
        order_base, leaves_base = base.cone(d_base)
        order_new, leaves_new = new.cone(d_new)

        # Every count with every step, the same on the leaves of both cones,
        # matched by register and port name. The registers hold QN, the
        # complement. Other inputs, the resets among them, are random and
        # mostly high.
        # The top index bit splits the samples in two halves: in the first
        # every other input is high (no reset), in the second random.
        generator = random.Random(self.name)
        total = self.width + self.step_width + 1
        half = index_bit(total - 1, total)
        stimulus = {}
        for key in sorted(set(leaves_base.values()) | set(leaves_new.values())):
            found = re.fullmatch(r"reg:(.*)\[(\d+)\]/QN", key)
            if key.startswith("tie:"):
                stimulus[key] = self.mask if key.endswith("1") else 0
            elif found and found.group(1) == self.count_name:
                stimulus[key] = ~index_bit(int(found.group(2)), total) & self.mask
            elif found and found.group(1) == self.step_name:
                stimulus[key] = ~index_bit(self.width + int(found.group(2)), total) & self.mask
            else:
                stimulus[key] = (generator.getrandbits(self.samples) & half) | (~half & self.mask)
        missing = set(leaves_new.values()) - set(leaves_base.values())
        if missing:
            self.report.append("FAIL  %s: leaves of the new cone not in the base cone: %s" % (self.name, sorted(missing)))
            return False

        values = {net: stimulus[key] for net, key in leaves_base.items()}
        values_new = {net: stimulus[key] for net, key in leaves_new.items()}
        base.evaluate(order_base, values, self.mask)
        new.evaluate(order_new, values_new, self.mask)
        self.values = values
        self.order = order_base
        self.leaves = leaves_base
        targets = [values_new[net] for net in d_new]
        self.targets = targets
        current = [values[net] for net in d_base]
        self.by_value = defaultdict(list)
        for net, value in values.items():
            self.by_value[value].append(net)

        self.total = total
        return True

    def search(self):
        base = self.base
        total = self.total
        d_base = [base.instances[flop][1]["D"] for flop in self.count_flops]
        targets = self.targets
        current = [self.values[net] for net in d_base]

        # The carries of the count and step, and the carry out
        count_bits = [index_bit(i, total) for i in range(self.width)]
        step_bits = [index_bit(self.width + i, total) if i < self.step_width else 0 for i in range(self.width)]
        carries = [0] * (self.width + 1)
        for index in range(self.width):
            a, b, c = count_bits[index], step_bits[index], carries[index]
            carries[index + 1] = (a & b) | (a & c) | (b & c)
        overflow = carries[self.width]
        differ = 0
        for index in range(self.width):
            differ |= targets[index] ^ current[index]
        self.report.append("== %s: %d of %d counts and steps change, all with a carry out: %s"
                           % (self.name, bin(differ).count("1"), self.samples,
                              "yes" if differ & ~overflow == 0 else "NO"))
        if differ & ~overflow:
            self.report.append("FAIL  %s: the new function differs without a carry out" % self.name)
            return self.width

        # Above the split, the carry is stopped where it enters the chain
        # while the bits above are all ones, so that they hold. Below it,
        # each bit is forced high by the carry out.
        # The first split from the one asked for that one gate can stop, a
        # NAND or NOR where one does
        found = False
        for split in range(self.split, self.width - 1):
            for strict in (True, False):
                saved = (len(self.cells), self.serial)
                if self.stop_chain(split, count_bits, carries, targets, d_base, strict):
                    found = True
                    break
                del self.cells[saved[0]:]
                self.serial = saved[1]
            if found:
                break
        if not found:
            self.report.append("FAIL  %s: no split of the chain" % self.name)
            return self.width
        self.split = split
        self.overflow = overflow

        # Below the split, a bit whose gate has an input off the chain takes
        # the carry out there, in an OR that the gate's own reset term then
        # holds low in reset. Other bits have their register input joined
        # with the carry out held low in reset. No cell here loads a net
        # that the bits above the split read, whose delay they still carry.
        mask = self.mask
        run = self.reset_term(d_base)
        if run is None:
            self.report.append("FAIL  %s: no reset term found on the register inputs" % self.name)
            return self.width
        reset = self.find(~self.values[run] & mask, "reset, active high")
        held = overflow & self.values[run]
        upper = set()
        for index in range(split, self.width):
            order, _ = base.cone([d_base[index]])
            upper.update(order)
            upper.update(self.base.instances[base.driver[d_base[index]][0]][1].values())
        rest = []
        for index in reversed(range(min(split, self.width))):
            name, pin = base.driver[d_base[index]]
            cell, connections = base.instances[name]
            done = False
            pins = base.pin_function(cell, pin)[0]
            pins = sorted(pins, key=lambda input_pin: connections[input_pin] in upper)
            for input_pin in pins:
                net = connections[input_pin]
                if net in self.leaves or net in upper:
                    continue
                # An adder cell's output is too weak to reach a spare
                if re.match(r"(FA|HA|MAJ)", base.instances[base.driver[net][0]][0]):
                    continue
                if self.gate(name, {input_pin: self.values[net] | overflow}) != targets[index]:
                    continue
                forms = []
                if self.values[net] & overflow == 0:
                    forms.append(("xor", [net, "carry_out"]))
                forms += [("or", [net, "carry_out"]), ("nor+inv", [net, "carry_out"])]
                self.add_cell(forms, 3 + self.width - index, "bit %d: %s or carry out" % (index, net),
                              target=(name, input_pin))
                self.report.append("  bit %-2d %s/%s = %s or carry out" % (index, name, input_pin, net))
                done = True
                break
            if not done:
                rest.append(index)
        # Groups of near equal size, none larger than the fanout
        count = -(-len(rest) // self.fanout) if rest else 0
        groups = [rest[number::count] for number in range(count)]
        for number, group in enumerate(groups):
            name = "%s.held%d" % (self.name, number)
            self.values[name] = held
            if reset:
                choices = [("nor", [reset, "carry_out_n"])]
            else:
                choices = [("and", [run, "carry_out"])]
            self.add_cell(choices, 3 + self.width, "carry out held in reset, bits %s" % ", ".join(map(str, group)),
                          output=name)
            held_cell = self.cells[-1]
            held_cell["near_cells"] = []
            for index in group:
                net = d_base[index]
                flop = self.count_flops[index]
                forms = []
                if self.values[net] & held == 0:
                    forms.append(("xor", [net, name]))
                forms += [("or", [net, name]), ("nor+inv", [net, name])]
                self.add_cell(forms, 3 + self.width - index, "bit %d: input or carry out" % index,
                              target=(flop, "D"))
                held_cell["near_cells"].append(self.cells[-1])
                self.report.append("  bit %-2d %s/D = %s or carry out held in reset" % (index, flop, net))
        self.drivers()
        return 0

    # The net that every register input is ANDed with: low only in reset
    def reset_term(self, d_base):
        mask = self.mask
        candidates = set()
        for net in d_base:
            name, pin = self.base.driver[net]
            cell, connections = self.base.instances[name]
            candidates.update(connections[input_pin] for input_pin in self.base.pin_function(cell, pin)[0])
        best = None
        for net in sorted(candidates):
            value = self.values[net]
            if value == mask or value == 0:
                continue
            if all(self.values[d] & ~value == 0 for d in d_base):
                if best is None or bin(value).count("1") > bin(self.values[best]).count("1"):
                    best = net
        if best is not None:
            self.report.append("  reused %-30s %s" % ("reset term", best))
        return best

    # ------------------------------------------------------------------------
    # The chain stop
    # ------------------------------------------------------------------------

    def stop_chain(self, split, count_bits, carries, targets, d_base, strict):
        mask = self.mask
        ones = mask
        for index in range(split, self.width):
            ones &= count_bits[index]
        carry = carries[split]
        reach = self.reach_of(d_base)
        # A first level of NOR on the registers' own outputs saves the
        # inverters that give the true bits.
        trees = [self.ones_tree(split, count_bits, lead) for lead in ("nor", "nand")]
        fast = ["nand", "nor"] if strict else list(GATES)

        # A net of the chain that carries the carry into the split, and the
        # fewest of its loads that, given the stopped carry, hold the bits
        # above and leave the bits below. Loads that reach bits below must
        # keep the old net. An inverter left on the old net still gives
        # its complement, for a fast gate.
        for net in sorted(self.by_value.get(carry, [])) + sorted(self.by_value.get(~carry & mask, [])):
            true_carry = self.values[net] == carry
            stopped = (carry & ~ones) if true_carry else (~carry | ones) & mask
            above_only = [load for load in self.base.loads[net]
                          if reach.get(load[0]) and min(reach[load[0]]) >= split]
            subsets = [[load for bit, load in enumerate(above_only) if chosen >> bit & 1]
                       for chosen in range(1, 1 << len(above_only))]
            for gated in sorted(subsets, key=len):
                values = dict((leaf, self.values[leaf]) for leaf in self.leaves)
                self.base.evaluate(self.order, values, mask, {load: stopped for load in gated})
                if not all(values[d_base[i]] == targets[i] for i in range(split, self.width)):
                    continue
                if not all(values[d_base[i]] == self.values[d_base[i]] for i in range(split)):
                    continue
                moved = set(name for name, pin in gated)
                partners = [net] + [other for other in self.by_value.get(~self.values[net] & mask, [])
                                    if other != net and self.base.driver.get(other, (None,))[0] not in moved]
                # The tree whose top needs no inverter for the gate, if one
                choice = None
                for top in trees:
                    gate, turn = self.gate_with(stopped, top, partners, fast)
                    if gate is None:
                        continue
                    # The carry out, or its complement, from a NAND or NOR
                    # where one gives either; the other comes from an inverter
                    cout = None
                    for wanted, output in ((~carries[self.width] & mask, "carry_out_n"),
                                           (carries[self.width], "carry_out")):
                        found, cout_turn = self.gate_with(wanted, top, partners, ["nand", "nor"])
                        if found is not None:
                            cout = (found, output)
                            break
                    if cout is None:
                        found, cout_turn = self.gate_with(~carries[self.width] & mask, top, partners, list(GATES))
                        if found is None:
                            continue
                        cout = (found, "carry_out_n")
                    if choice is None or (choice[2] and not turn):
                        choice = (top, gate, turn, cout, cout_turn)
                if choice is None:
                    continue
                top, gate, turn, cout, cout_turn = choice
                self.report.append("  chain stopped at %s (%s carry into bit %d), %d of its %d loads moved"
                                   % (net, "the" if true_carry else "the inverted", split, len(gated),
                                      len(self.base.loads[net])))
                self.report.append("  all ones of bits %d to %d in %d levels" % (split, self.width - 1, top["levels"]))
                self.report.append("  chain gate %s of %s" % (gate[0].upper(), ", ".join(gate[1])))
                for cell in top["cells"]:
                    self.cells.append(cell)
                if turn or cout_turn:
                    self.cells.append(top["turn_cell"])
                self.add_cell([gate], 0, "carry into bit %d stopped" % split,
                              moves=[(net, ["%s/%s" % load for load in gated])])
                self.values["carry_out_n"] = ~carries[self.width] & mask
                self.values["carry_out"] = carries[self.width]
                self.add_cell([cout[0]], 1, "carry out" + (", inverted" if cout[1] == "carry_out_n" else ""),
                              output=cout[1])
                self.primary = cout[1]
                return True
        self.report.append("  no %sgate stops the chain at bit %d" % ("fast " if strict else "", split))
        return False

    # One gate of the tree's top, or of the top turned over, and a partner
    def gate_with(self, target, top, partners, functions):
        gate = self.one_gate(target, [top["true"], top["false"]], partners, functions)
        if gate is not None:
            return gate, False
        gate = self.one_gate(target, [top["turned"]], partners, functions)
        return gate, gate is not None

    # All ones of the bits from the split up, as a tree of NAND and NOR on
    # the registers' outputs and their inverters. Its cells are kept aside
    # until the chain is stopped.
    def ones_tree(self, split, count_bits, lead="nand"):
        mask = self.mask
        cells = []

        def cell(function, inputs, label):
            output = self.new_id("ones")
            self.values[output] = GATES[function](*[self.values[net] for net in inputs], mask) \
                if function != "inv" else ~self.values[inputs[0]] & mask
            cells.append({"id": output, "choices": [(function, inputs)], "rank": TREE_RANK, "label": label,
                          "target": None, "moves": []})
            return output

        def span(bits):
            return "bit %d" % bits[0] if len(bits) == 1 else "bits %d to %d" % (bits[0], bits[-1])

        nodes = []
        for index in range(split, self.width):
            nodes.append({"true": self.find(count_bits[index], "", quiet=True),
                          "false": self.find(~count_bits[index] & mask, "", quiet=True), "bits": [index]})
        level = 0
        while len(nodes) > 1:
            level += 1
            paired = []
            while len(nodes) >= 2:
                first, second = nodes.pop(0), nodes.pop(0)
                bits = first["bits"] + second["bits"]
                if lead == "nor" and level == 1 and first["false"] and second["false"]:
                    output = cell("nor", [first["false"], second["false"]], "%s all ones" % span(bits))
                    paired.append({"true": output, "false": None, "bits": bits})
                elif first["true"] and second["true"]:
                    output = cell("nand", [first["true"], second["true"]], "%s not all ones" % span(bits))
                    paired.append({"true": None, "false": output, "bits": bits})
                elif first["false"] and second["false"]:
                    output = cell("nor", [first["false"], second["false"]], "%s all ones" % span(bits))
                    paired.append({"true": output, "false": None, "bits": bits})
                else:
                    # One of each: the complement side is turned over
                    lone = first if first["false"] is None else second
                    lone["false"] = cell("inv", [lone["true"]], "%s not all ones" % span(lone["bits"]))
                    nodes = [first, second] + nodes
            nodes = paired + nodes
        top = dict(nodes[0])
        top["levels"] = level
        top["cells"] = cells
        lone = top["true"] or top["false"]
        turned = self.new_id("turn")
        self.values[turned] = ~self.values[lone] & mask
        top["turned"] = turned
        top["turn_cell"] = {"id": turned, "choices": [("inv", [lone])], "rank": TREE_RANK,
                            "label": "%s %sall ones" % (span(top["bits"]), "not " if lone == top["true"] else ""),
                            "target": None, "moves": []}
        return top

    # The count bits that each instance of the cone reaches
    def reach_of(self, d_base):
        reach = defaultdict(set)
        for index, net in enumerate(d_base):
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen or current in self.leaves or current not in self.base.driver:
                    continue
                seen.add(current)
                name, pin = self.base.driver[current]
                reach[name].add(index)
                cell, connections = self.base.instances[name]
                for input_pin in self.base.pin_function(cell, pin)[0]:
                    stack.append(connections[input_pin])
        return reach

    # One gate on two nets, one of them among 'anchors', that gives the value
    def one_gate(self, target, anchors, partners=None, functions=None):
        mask = self.mask
        partners = partners if partners is not None else [net for net in self.values if not net.startswith("carry_out")]
        for function in functions or list(GATES):
            gate = GATES[function]
            for anchor in [net for net in anchors if net]:
                a = self.values[anchor]
                for net in partners:
                    if net != anchor and gate(a, self.values[net], mask) == target:
                        return (function, [anchor, net])
        return None

    # ------------------------------------------------------------------------
    # Bits below the split
    # ------------------------------------------------------------------------

    def gate(self, name, overrides):
        cell, connections = self.base.instances[name]
        names, code = self.base.pin_function(cell, "Y")
        arguments = {pin: overrides.get(pin, self.values[connections[pin]]) for pin in names}
        return eval(code, {}, arguments) & self.mask

    # The carry out and its complement, each in copies of at most 'fanout'
    # loads: the complement from its gate, the carry out from inverters.
    def drivers(self):
        users = defaultdict(int)
        for cell in self.cells:
            for net in cell["choices"][0][1]:
                if net.startswith("carry_out"):
                    users[net] += 1
        self.report.append("  carry out loads: %d inverted, %d true" % (users["carry_out_n"], users["carry_out"]))
        primary = getattr(self, "primary", "carry_out_n")
        other = "carry_out" if primary == "carry_out_n" else "carry_out_n"
        if users[other]:
            self.add_cell([("inv", [primary])], 1, "carry out" + (", inverted" if other == "carry_out_n" else ""),
                          output=other)


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Kinds of spare that give each function, the pins that take its inputs,
# and the pins moved to the island's high tie. The other inputs stay on the
# island's tie (NAND high, others low).
FORMS = {
    "nand": [("nand", ["A", "B"], []), ("aoi", ["A1", "A2"], []), ("oai", ["A1", "B1"], [])],
    "nor":  [("nor", ["A", "B"], []), ("oai", ["A1", "A2"], ["B1"]), ("aoi", ["A1", "B1"], ["A2", "B2"])],
    "xor":  [("xor", ["A", "B"], [])],
    "or":   [("mux", ["A1", "B1"], ["A2", "B2"])],
    "and":  [("mux", ["A1", "A2"], [])],
    "inv":  [("inv", ["A"], [])],
    "buf":  [("buf", ["A"], [])],
}

# A NOR and an inverter of one island give an OR, taken only where it is
# this much nearer than a single cell.
PAIR_PENALTY = 12.0


class Spares:
    def __init__(self, netlist, places, prefix, grid, core, reach, weak_reach):
        self.netlist = netlist
        self.places = places
        self.reach = reach
        self.weak_reach = weak_reach
        self.free = {}
        self.used = []
        self.short = 0
        self.outputs = {}
        pattern = re.compile(r"^%s_(.+?)_([a-z]+)(\d+)$" % re.escape(prefix))
        islands = defaultdict(list)
        for name, (cell, connections) in netlist.instances.items():
            found = pattern.match(name)
            if found and name in places:
                islands[found.group(1)].append(places[name])
                if found.group(2) not in ("tiehi", "tielo", "flop"):
                    self.free[name] = (found.group(1), found.group(2))
        self.all = dict(self.free)
        self.region = {}
        columns, rows = grid
        x0, y0, x1, y1 = core
        for island, points in islands.items():
            kind = re.match(r"[a-z]+", island).group(0)
            if kind != "core":
                self.region[island] = kind
                continue
            x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
            y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
            column = 1 + min(columns - 1, max(0, int((x - x0) * columns / (x1 - x0))))
            row = 1 + min(rows - 1, max(0, int((y - y0) * rows / (y1 - y0))))
            self.region[island] = "core_%d_%d" % (column, row)

    def left(self, region, kind):
        return sum(1 for island, k in self.free.values() if k == kind and self.region[island] == region)

    def spendable(self, name, kind):
        island, own = self.free[name]
        return own == kind and self.left(self.region[island], kind) >= 2

    def distance(self, where, name):
        return abs(where[0] - self.places[name][0]) + abs(where[1] - self.places[name][1])

    # A net of the base netlist that a weak cell drives may not run far, or
    # its slew breaks the limit: the adder cells' outputs are the weakest,
    # and the single-drive cells next.
    def far_from_weak(self, counter, name, inputs):
        for net in inputs:
            driver = counter.base.driver.get(net)
            if driver is None or driver[0] not in self.places:
                continue
            cell = counter.base.instances[driver[0]][0]
            if re.match(r"(FA|HA|MAJ)", cell):
                limit = self.weak_reach
            elif re.search(r"x1(p\d+)?_", cell):
                limit = 2 * self.weak_reach
            else:
                continue
            if self.distance(self.places[driver[0]], name) > limit:
                return True
        return False

    # The nearest spare of any form of any choice, keeping one of each kind
    # in every region
    def take(self, choices, where, counter=None):
        best = None
        for function, inputs in choices:
            if function == "nor+inv":
                for name in self.free:
                    if not self.spendable(name, "nor"):
                        continue
                    island = self.free[name][0]
                    inverters = [other for other in self.free
                                 if self.free[other][0] == island and self.spendable(other, "inv")]
                    distance = self.distance(where, name) + PAIR_PENALTY
                    if counter is not None and self.far_from_weak(counter, name, inputs):
                        continue
                    if inverters and distance <= self.reach and (best is None or distance < best[0]):
                        best = (distance, name, island, ["A", "B"], [], function, inputs, inverters[0])
                continue
            for form_kind, pins, high in FORMS[function]:
                for name in self.free:
                    if not self.spendable(name, form_kind):
                        continue
                    distance = self.distance(where, name)
                    if counter is not None and self.far_from_weak(counter, name, inputs):
                        continue
                    if distance <= self.reach and (best is None or distance < best[0]):
                        best = (distance, name, self.free[name][0], pins, high, function, inputs, None)
        if best is None:
            self.short += 1
            return None
        del self.free[best[1]]
        self.used.append(best[1])
        if best[7]:
            del self.free[best[7]]
            self.used.append(best[7])
        return best

    # Where a cell's inputs come from, or where its load sits
    def anchor(self, counter, cell):
        placed = [self.places[other["spare"][1]] for other in cell.get("near_cells", []) if "spare" in other]
        if placed:
            return (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))
        if cell.get("near"):
            points = [self.places[name] for name in cell["near"]]
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if cell["target"]:
            return self.places[cell["target"][0]]
        if cell["moves"]:
            net = cell["moves"][0][0]
            return self.places[counter.base.driver[net][0]]
        points = []
        outputs = self.outputs.setdefault(counter.name, {})
        inputs = cell["choices"][0][1]
        if any(net in outputs for net in inputs):
            inputs = [net for net in inputs if net in outputs]
        for net in inputs:
            if net in outputs:
                points.append(self.places[outputs[net][1:].split("/")[0]])
            elif net in counter.base.driver:
                points.append(self.places[counter.base.driver[net][0]])
            elif net in counter.leaves and counter.base.driver.get(net):
                points.append(self.places[counter.base.driver[net][0]])
        if not points:
            points = [self.places[counter.count_flops[0]]]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def place(self, counter, cell):
        where = self.anchor(counter, cell)
        taken = self.take(cell["choices"], where, counter)
        if taken is None:
            counter.placed.append("FAIL  %s: no spare in reach for %s" % (counter.name, cell["label"]))
            return
        cell["spare"] = taken
        name = taken[7] or taken[1]
        self.outputs.setdefault(counter.name, {})[cell["id"]] = "@%s/Y" % name
        counter.placed.append("  %-22s %-7s %-40s %5.1f um  %-9s %s" % (name, taken[5], cell["label"], taken[0],
                                                                      self.region[taken[2]], cell["id"]))

    # The edits, each cell after the cells that drive it
    def emit(self, counter):
        outputs = self.outputs.setdefault(counter.name, {})
        done = set()
        pending = [cell for cell in counter.cells if "spare" in cell]
        while pending:
            for cell in pending:
                inputs = cell["spare"][6]
                if all(net not in outputs or net in done for net in inputs):
                    break
            else:
                raise RuntimeError("the cells of %s drive each other" % counter.name)
            pending.remove(cell)
            done.add(cell["id"])
            distance, name, island, pins, high, function, inputs, inverter = cell["spare"]
            lines = counter.lines
            lines.append("")
            lines.append("# %s" % cell["label"])
            for spare_pin, source in zip(pins, inputs):
                lines.append("connect     %s/%s  %s" % (name, spare_pin, outputs.get(source, self.net_text(counter, source))))
            for spare_pin in high:
                lines.append("connect     %s/%s  spare_%s_tie_high" % (name, spare_pin, island))
            if inverter:
                lines.append("connect     %s/A  @%s/Y" % (inverter, name))
                name = inverter
            if cell["target"]:
                instance, pin = cell["target"]
                net = counter.base.instances[instance][1][pin]
                lines.append("move        %s  @%s/Y  %s/%s" % (net, name, instance, pin))
            for net, loads in cell["moves"]:
                lines.append("move        %s  @%s/Y  %s" % (net, name, "  ".join(loads)))

    # A register's output is named by the register, which keeps its name
    # from the RTL, the others by the net's own name
    def net_text(self, counter, net):
        driver = counter.base.driver.get(net)
        if driver and counter.base.is_sequential(counter.base.instances[driver[0]][0]):
            return "@%s*/%s" % (register_key(driver[0]), driver[1])
        return net

    def summary(self):
        lines = ["", "== spares used by kind"]
        used = defaultdict(int)
        for name in self.used:
            used[self.all[name][1]] += 1
        for kind in sorted(used):
            lines.append("  %-5s %d" % (kind, used[kind]))
        lines.append("")
        lines.append("== spares left by region and kind")
        regions = sorted(set(self.region.values()))
        kinds = sorted(set(kind for _, kind in self.all.values()))
        lines.append("  %-10s " % "region" + " ".join("%5s" % kind for kind in kinds))
        for region in regions:
            lines.append("  %-10s " % region + " ".join("%5d" % self.left(region, kind) for kind in kinds))
        return lines


if __name__ == "__main__":
    sys.exit(main())
