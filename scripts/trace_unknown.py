#!/usr/bin/env python3
# ============================================================================
# trace_unknown.py           Trace an unknown value back through a netlist cut
# ============================================================================
"""Follow an unknown value from a net back, cell by cell, in a waveform.

usage: trace_unknown.py VCD NETLIST SCOPE NET TIME_NS

The netlist is the structural Verilog of one module whose instance in the
waveform is SCOPE. From the last change of NET to an unknown value at or
before TIME_NS, each step names the driving cell, its pin values at that
moment and the input that carried the unknown value, until a port, or a
cell whose inputs were all known when its output became unknown.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# ----------------------------------------------------------------------------
# Waveform
# ----------------------------------------------------------------------------

def read_vcd(path):
    codes = {}
    scope = []
    changes = {}
    time = 0
    scale = 1.0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$timescale":
                unit = "".join(words[1:words.index("$end")]) if "$end" in words else words[1]
                scale = {"1fs": 1e-6, "1ps": 1e-3, "1ns": 1.0}.get(unit)
                if scale is None:
                    sys.exit(f"trace_unknown: timescale {unit} is not read")
            elif head == "$scope":
                scope.append(words[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif head.startswith("#"):
                time = int(head[1:]) * scale
            elif head[0] in "01xzXZ" and not head.startswith("$"):
                for name in codes.get(head[1:], []):
                    changes.setdefault(name, []).append((time, head[0].lower()))
            elif head[0] in "bB":
                for name in codes.get(words[1], []):
                    changes.setdefault(name, []).append((time, words[0][1:].lower()))
    return changes


def value_at(history, time):
    value = "x"
    for when, new in history:
        if when > time + 1e-9:
            break
        value = new
    return value


def value_before(history, time):
    value = "x"
    for when, new in history:
        if when >= time - 1e-9:
            break
        value = new
    return value


def last_unknown_start(history, time):
    start = None
    previous = None
    for when, new in history:
        if when > time + 1e-9:
            break
        if new in "xz" and previous not in ("x", "z"):
            start = when
        previous = new
    if start is None and history and history[0][1] in "xz":
        start = history[0][0]
    return start


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    aliases = {}
    for left, right in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+);", text):
        aliases[plain(left)] = plain(right)
    drivers = {}
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for cell, instance, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = plain(net)
        instance = plain(instance)
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    ports = set(re.findall(r"input\s+(?:logic\s+)?(\w+)", text))
    return aliases, drivers, cells, ports


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip().splitlines()[2])
    vcd, netlist, scope, net, time = sys.argv[1:6]
    time = float(time)
    changes = read_vcd(vcd)
    aliases, drivers, cells, ports = read_netlist(netlist)

    def history(name, instance=None):
        key = f"{scope}.{instance}.{name}" if instance else f"{scope}.{name}"
        return changes.get(key)

    step = 0
    seen = set()
    while True:
        step += 1
        while net in aliases and net not in drivers:
            net = aliases[net]
        net_history = history(net)
        if net_history is None:
            print(f"trace_unknown: FAIL, net {net} is not in the waveform")
            return 1
        start = last_unknown_start(net_history, time)
        if start is None:
            print(f"{step:2d}  {net} known from time zero: the unknown value above is the start value "
                  f"of the nets behind it, held until the cells' delays from this net had passed")
            return 0
        if net in ports or net not in drivers:
            print(f"{step:2d}  {net} unknown from {start:.4f} ns: block port of the cut, origin")
            return 0
        instance, out_pin = drivers[net]
        cell, pins = cells[instance]
        if (instance, start) in seen:
            print(f"{step:2d}  loop at {instance}")
            return 1
        seen.add((instance, start))

        # Pin values inside the cell, behind their wire delays, where the
        # waveform holds them. A register is read at the clock change that
        # made its output unknown.
        sequential = "CLK" in pins
        when = start
        if sequential:
            clock_history = history("CLK", instance) or history(pins["CLK"]) or []
            edges = [edge for edge, _ in clock_history if edge <= start + 1e-9]
            when = edges[-1] if edges else start
        values = []
        unknown_inputs = []
        for pin, pin_net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                continue
            pin_history = history(pin, instance) or history(pin_net)
            if pin_history is None:
                values.append(f"{pin}=?")
                continue
            before = value_before(pin_history, when) if when > 0 else "x"
            values.append(f"{pin}={before}")
            if before in "xz":
                unknown_inputs.append((last_unknown_start(pin_history, when) or 0.0, pin, pin_net))

        at = f"at the CLK change at {when:.4f} ns" if sequential else "before it"
        print(f"{step:2d}  {net} unknown from {start:.4f} ns: {cell} {instance}/{out_pin}, "
              f"inputs {at} {' '.join(values)}")
        if not unknown_inputs:
            if sequential:
                print(f"    origin: {instance} turned unknown with every input known at its CLK change")
            else:
                print(f"    origin: {instance} turned unknown with every input known")
            return 0

        # A register takes the unknown value from its data or enable pin;
        # logic from the input that turned unknown last.
        if sequential:
            data = [entry for entry in unknown_inputs if entry[1] in ("D", "ENA")]
            clock = [entry for entry in unknown_inputs if entry[1] == "CLK"]
            chosen = data[0] if data else clock[0]
        else:
            chosen = max(unknown_inputs)
        net = chosen[2]
        time = when


if __name__ == "__main__":
    sys.exit(main())
