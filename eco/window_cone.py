#!/usr/bin/env python3
"""Netlist edit of the window ECO: release 1.2's routed netlist against the patched synthesis.

The chip is synthesized flat, so the window's logic has no boundary of its own in either netlist.
Registers keep their names through synthesis and the flow, and they are the common ground. The
changed region is every data pin of a register, clock gate, macro or pad that the window's
registers reach through logic, together with the logic cones in front of those pins. That region
is taken out of the routed netlist and the patched synthesis's cones are put in its place, tied to
the same register outputs. Logic in a removed cone that also drives pins outside the region stays.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

WINDOW = "u_core.u_coinc_window."
SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr|sg13g2_dl(?!ygate)|sg13g2_slgcp|RM_IHPSG13|sg13g2_IOPad|bondpad|mbist_collar)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE_PIN = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def fail(message):
    print("window_cone: " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    """Names as the synthesis writes them, without the database's escapes."""
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").replace("\\/", "/")


def escaped(name):
    """Names as the database stores them."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self):
        self.master = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = {}

    def add(self, inst, master, pin, net, direction):
        self.master[inst] = master
        self.pins[inst][pin] = net
        if direction == "OUTPUT":
            if net in self.driver:
                fail("net %s has two drivers" % net)
            self.driver[net] = (inst, pin)
        elif direction == "INPUT":
            self.loads[net].append((inst, pin))
        else:
            self.loads[net].append((inst, pin))

    def sequential(self, inst):
        return bool(SEQUENTIAL.match(self.master[inst]))

    def logic(self, inst):
        # The scan-out multiplexers belong to the chains, which the edit leaves alone
        master = self.master[inst]
        if inst.startswith("scan_out_mux_"):
            return False
        return not (SEQUENTIAL.match(master) or TIE.match(master) or ANTENNA.match(master) or master == "PORT")


def data_pin(master, inst, pin):
    """Pins whose value the window can change: not clocks, resets or scan."""
    if master.startswith("sg13g2_slgcp"):
        return pin == "GATE"
    if master.startswith("sg13g2_sdfr") or master.startswith("sg13g2_dfr"):
        return pin == "D"
    if master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate"):
        return pin == "D" and "scan_lockup" not in inst
    if master.startswith("RM_IHPSG13"):
        return "CLK" not in pin
    if master.startswith("sg13g2_IOPad"):
        return pin == "c2p"
    if master.startswith("mbist_collar"):
        return True
    return False


def read_directions(path):
    directions = {}
    with open(path) as stream:
        for line in stream:
            master, pin, direction, kind = line.rstrip("\n").split("\t")
            directions[(master, pin)] = direction
    return directions


def read_start(netlist_path, directions):
    netlist = Netlist()
    with open(netlist_path) as stream:
        for line in stream:
            inst, master, pin, net = line.rstrip("\n").split("\t")
            if master == "PORT":
                netlist.add("PORT:" + inst, "PORT", pin, net, "INPUT")
                continue
            direction = directions.get((master, pin))
            if direction is None:
                fail("no direction for %s/%s" % (master, pin))
            netlist.add(plain(inst), master, pin, plain(net), direction)
    return netlist


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return text


IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def read_synthesis(path, directions):
    """The top module of a Yosys netlist, with the ports of its own submodules."""
    text = split_statements(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENT + r")\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        modules[match.group(1).lstrip("\\")] = match.group(3)
    sub_directions = {}
    for name, body in modules.items():
        for kind, width, port in re.findall(r"\b(input|output)\s+(\[[^\]]+\]\s*)?(" + IDENT + r")\s*;", body):
            sub_directions[(name, port.lstrip("\\"))] = kind.upper()
    top = modules.get("cordoba_chip")
    if top is None:
        fail("no module cordoba_chip in " + path)
    widths = {}
    for width, name in re.findall(r"\b(?:wire|input|output|inout)\s+\[(\d+):\d+\]\s*(" + IDENT + r")\s*;", top):
        widths[name.lstrip("\\").strip()] = int(width)
    netlist = Netlist()
    if re.search(r"\bassign\b", top):
        fail("the synthesis netlist has assignments; the edit expects none")
    cell = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)", re.S)
    for statement in top.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(wire|input|output|inout|reg)\b", statement):
            continue
        match = cell.match(statement)
        if not match:
            fail("unparsed statement: " + statement[:120])
        master = match.group(1).lstrip("\\")
        inst = match.group(2).lstrip("\\").strip()
        # Synthesis numbers its cells as the flow numbered the start's, so they get a prefix
        if inst.startswith("_"):
            inst = "eco_w" + inst
        for pin, value in connection.findall(match.group(3)):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                nets = list(enumerate(reversed(bits)))
                pins = [("%s[%d]" % (pin, index), bit) for index, bit in nets]
            else:
                pins = [(pin, value)]
            for pin_name, net in pins:
                if not net:
                    continue
                if re.match(r"^\d+'[bh]", net):
                    fail("constant on %s/%s" % (inst, pin_name))
                net = net.lstrip("\\").replace(" ", "")
                base = pin_name.split("[")[0]
                direction = directions.get((master, pin_name)) or directions.get((master, base)) \
                    or sub_directions.get((master, base))
                if direction is None:
                    fail("no direction for %s/%s" % (master, pin_name))
                netlist.add(inst, master, pin_name, net, direction)
    return netlist


def window_registers(netlist):
    return {inst for inst in netlist.master if inst.startswith(WINDOW) and netlist.sequential(inst)}


def reached_pins(netlist, registers):
    """Data pins that the registers reach through logic, and their own data pins."""
    targets = set()
    seen = set()
    frontier = []
    for inst in registers:
        for pin, net in netlist.pins[inst].items():
            if netlist.driver.get(net) == (inst, pin):
                frontier.append(net)
            elif data_pin(netlist.master[inst], inst, pin):
                targets.add((inst, pin))
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if netlist.master[inst] == "PORT":
                fail("window logic reaches port %s" % inst)
            if netlist.logic(inst):
                for out_pin, out_net in netlist.pins[inst].items():
                    if netlist.driver.get(out_net) == (inst, out_pin):
                        frontier.append(out_net)
            elif data_pin(netlist.master[inst], inst, pin):
                targets.add((inst, pin))
    return targets


def cone(netlist, targets):
    """Logic cells in front of the pins, up to registers, macros, pads and ties."""
    cells = set()
    frontier = [netlist.pins[inst][pin] for inst, pin in targets if pin in netlist.pins.get(inst, {})]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            fail("net %s in the cone has no driver" % net)
        inst = driver[0]
        if netlist.logic(inst) and inst not in cells:
            cells.add(inst)
            for pin, in_net in netlist.pins[inst].items():
                if netlist.driver.get(in_net) != (inst, pin):
                    frontier.append(in_net)
    return cells


def removable(netlist, cells, targets):
    """Cone cells that drive nothing outside the cone and its pins."""
    keep = set(cells)
    changed = True
    while changed:
        changed = False
        for inst in sorted(keep):
            for pin, net in netlist.pins[inst].items():
                if netlist.driver.get(net) != (inst, pin):
                    continue
                for load, load_pin in netlist.loads.get(net, []):
                    if load in keep or (load, load_pin) in targets:
                        continue
                    if ANTENNA.match(netlist.master[load]):
                        continue
                    keep.discard(inst)
                    changed = True
                    break
                if inst not in keep:
                    break
    return keep


def gated_registers(netlist, gate):
    """Registers behind a clock gate, through the tree's buffers."""
    found = set()
    frontier = [netlist.pins[gate]["GCLK"]]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.master[inst]
            if pin == "CLK" and netlist.sequential(inst) and not master.startswith("sg13g2_slgcp"):
                found.add(inst)
            elif netlist.logic(inst):
                for out_pin, out_net in netlist.pins[inst].items():
                    if netlist.driver.get(out_net) == (inst, out_pin):
                        frontier.append(out_net)
    return found


def synthesis_gates(netlist):
    """Clock gates that synthesis put in for enables, by the registers behind them."""
    gates = {}
    for inst, master in netlist.master.items():
        if master.startswith("sg13g2_slgcp") and (inst.startswith("_") or inst.startswith("eco_w_")):
            gates[inst] = gated_registers(netlist, inst)
    return gates


def match_gates(start, patched):
    """The start's gate for each gate of the synthesis, by the registers behind them."""
    old = synthesis_gates(start)
    new = synthesis_gates(patched)
    matched = {}
    for gate, registers in new.items():
        best = max(old.items(), key=lambda item: len(item[1] & registers), default=None)
        if best and best[1] & registers:
            if best[1] != registers & best[1] or len(best[1] & registers) != len(best[1]):
                fail("gate %s of the synthesis gates other registers than %s" % (gate, best[0]))
            matched[gate] = best[0]
    if len(set(matched.values())) != len(matched):
        fail("two synthesis gates match one gate of the start")
    unmatched_old = set(old) - set(matched.values())
    if unmatched_old:
        fail("gates of the start with no synthesis gate: %s" % sorted(unmatched_old))
    return matched, {gate: new[gate] for gate in new if gate not in matched}


def rename(netlist, names):
    """Instances renamed in place, from old to new name."""
    for old, new in names.items():
        netlist.master[new] = netlist.master.pop(old)
        netlist.pins[new] = netlist.pins.pop(old)
        for pin, net in netlist.pins[new].items():
            if netlist.driver.get(net) == (old, pin):
                netlist.driver[net] = (new, pin)
            netlist.loads[net] = [(new if inst == old else inst, p) for inst, p in netlist.loads.get(net, [])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    # Registers outside the window whose next state the patch changes, by name prefix
    parser.add_argument("--seed", action="append", default=[])
    args = parser.parse_args()

    directions = read_directions(args.pins)
    start = read_start(args.start, directions)
    patched = read_synthesis(args.synthesis, directions)

    matched, new_gates = match_gates(start, patched)
    rename(patched, matched)

    old_registers = window_registers(start)
    new_registers = window_registers(patched)
    missing = old_registers - new_registers
    if missing:
        fail("%d window registers of the start are not in the synthesis, e.g. %s" % (len(missing), sorted(missing)[0]))
    # Registers that only the patched synthesis has, in the window or elsewhere
    def registers(netlist):
        return {inst for inst in netlist.master
                if netlist.sequential(inst) and netlist.master[inst].startswith(("sg13g2_dfr", "sg13g2_sdfr"))}
    all_old = registers(start)
    added = registers(patched) - all_old
    new_registers = new_registers | added

    targets = reached_pins(start, old_registers) | reached_pins(patched, new_registers)
    for prefix in args.seed:
        seeded = [inst for inst in registers(patched) if inst.startswith(prefix)]
        if not seeded:
            fail("no register of the synthesis starts with %s" % prefix)
        targets |= {(inst, "D") for inst in seeded}
    for inst, pin in sorted(targets):
        if inst not in patched.master or pin not in patched.pins[inst]:
            fail("pin %s/%s of the start is not in the synthesis" % (inst, pin))
        if inst not in added and inst not in new_gates and (inst not in start.master or pin not in start.pins[inst]):
            fail("pin %s/%s of the synthesis is not in the start" % (inst, pin))

    old_cone = cone(start, {t for t in targets if t[0] in start.master})
    new_cone = cone(patched, targets)
    deleted = removable(start, old_cone, targets)
    shared = old_cone - deleted

    # Nets of the start that the deleted cells drive go with them
    deleted_nets = set()
    for inst in deleted:
        for pin, net in start.pins[inst].items():
            if start.driver.get(net) == (inst, pin):
                deleted_nets.add(net)

    # Net names for the new logic: the synthesis's own where the start has no such net left
    def new_name(net):
        if net.startswith("_"):
            return "eco_w" + net
        if net in start.driver or net in start.loads:
            return "eco_w_" + net
        return net

    cells = []
    flops = []
    nets = {}
    connect = []
    ties = 0

    def source(net):
        """The start's net for a net that the synthesis drives from outside the new logic."""
        nonlocal ties
        driver = patched.driver.get(net)
        if driver is None:
            fail("synthesis net %s has no driver" % net)
        inst, pin = driver
        if inst in new_cone or inst in added or inst in new_gates:
            if net not in nets:
                nets[net] = new_name(net)
            return ("net", nets[net])
        master = patched.master[inst]
        if TIE.match(master):
            ties += 1
            return ("tie", master)
        if inst not in start.pins or pin not in start.pins[inst]:
            fail("driver %s/%s of %s is not in the start" % (inst, pin, net))
        return ("net", start.pins[inst][pin])

    def hook(inst_name, pin, net):
        kind, value = source(net)
        if kind == "net":
            connect.append([escaped(inst_name), pin, escaped(value)])
        else:
            tie_name = "eco_w_tie_%d" % ties
            tie_net = tie_name + "_net"
            cells.append([tie_name, value])
            nets[tie_net] = tie_net
            connect.append([tie_name, TIE_PIN[value], tie_net])
            connect.append([escaped(inst_name), pin, tie_net])

    for inst in sorted(new_cone):
        name = inst if inst.startswith("eco_w") else "eco_w_" + inst
        cells.append([escaped(name), patched.master[inst]])
        for pin, net in patched.pins[inst].items():
            if patched.driver.get(net) == (inst, pin):
                if net not in nets:
                    nets[net] = new_name(net)
                connect.append([escaped(name), pin, escaped(nets[net])])
            else:
                hook(name, pin, net)

    def twin_net(inst, pin, candidates):
        """The start's net on a pin of a cell that shares that pin's net in the synthesis."""
        twin = next((c for c in candidates if patched.pins[c].get(pin) == patched.pins[inst][pin]), None)
        if twin is None:
            return None
        return start.pins[twin][pin]

    # New clock gates, each hung where a gate of the start on the same clock hangs
    old_gates = sorted(matched.values())
    gates = []
    for gate in sorted(new_gates):
        record = {"name": escaped(gate), "master": patched.master[gate]}
        twins = [c for c in old_gates if patched.pins[c]["CLK"] == patched.pins[gate]["CLK"]]
        if not twins:
            fail("no gate of the start shares the clock of %s" % gate)
        record["twins"] = [escaped(twin) for twin in twins]
        gclk = patched.pins[gate]["GCLK"]
        nets[gclk] = new_name(gclk)
        record["GCLK"] = escaped(nets[gclk])
        gates.append(record)
        hook(gate, "GATE", patched.pins[gate]["GATE"])

    siblings = sorted(all_old & registers(patched))
    for inst in sorted(added):
        master = patched.master[inst]
        if master != "sg13g2_dfrbpq_1":
            fail("new register %s is a %s" % (inst, master))
        pins = patched.pins[inst]
        record = {"name": escaped(inst), "master": "sg13g2_sdfrbpq_1"}
        # Clock from a new gate's tree or from the leaves of the registers on the same clock
        clock_driver = patched.driver.get(pins["CLK"])
        if clock_driver and clock_driver[0] in new_gates:
            record["CLK"] = {"gate": escaped(clock_driver[0])}
        else:
            leaves = sorted({start.pins[s]["CLK"] for s in siblings if patched.pins[s].get("CLK") == pins["CLK"]})
            if not leaves:
                fail("no register of the start shares the clock of %s" % inst)
            record["CLK"] = {"leaves": [escaped(leaf) for leaf in leaves]}
        # Reset and scan enable as the registers of the start that share them
        reset_driver = patched.driver.get(pins["RESET_B"])
        if reset_driver and TIE.match(patched.master[reset_driver[0]]):
            record["RESET_B"] = {"tie": patched.master[reset_driver[0]]}
        else:
            twins = [s for s in siblings if patched.pins[s].get("RESET_B") == pins["RESET_B"]]
            if not twins:
                fail("no register of the start shares the reset of %s" % inst)
            record["RESET_B"] = {"twins": [escaped(twin) for twin in twins]}
        q_net = pins["Q"]
        nets[q_net] = new_name(q_net)
        connect.append([escaped(inst), "Q", escaped(nets[q_net])])
        flops.append(record)
        hook(inst, "D", pins["D"])

    reconnect = []
    for inst, pin in sorted(targets):
        if inst in added or inst in new_gates:
            continue
        kind, value = source(patched.pins[inst][pin])
        if kind != "net":
            fail("target %s/%s is tied in the synthesis" % (inst, pin))
        reconnect.append([escaped(inst), pin, escaped(value)])

    edits = {
        "delete": sorted(escaped(inst) for inst in deleted),
        "delete_nets": sorted(escaped(net) for net in deleted_nets),
        "cells": cells,
        "flops": flops,
        "gates": gates,
        "nets": sorted(escaped(name) for name in set(nets.values())),
        "connect": connect,
        "reconnect": reconnect,
    }
    with open(args.edits, "w") as stream:
        json.dump(edits, stream, indent=0)

    masters = defaultdict(int)
    for inst in new_cone:
        masters[patched.master[inst]] += 1
    with open(args.report, "w") as stream:
        print("window registers in the start      %6d" % len(old_registers), file=stream)
        print("window registers in the synthesis  %6d" % len(new_registers), file=stream)
        print("registers added                    %6d" % len(added), file=stream)
        print("synthesis clock gates matched      %6d" % len(matched), file=stream)
        print("clock gates added                  %6d" % len(new_gates), file=stream)
        print("data pins in the changed region    %6d" % len(targets), file=stream)
        print("logic cells in the start's cones   %6d" % len(old_cone), file=stream)
        print("  removed                          %6d" % len(deleted), file=stream)
        print("  kept, driving other logic too    %6d" % len(shared), file=stream)
        print("logic cells in the synthesis cones %6d" % len(new_cone), file=stream)
        print("tie cells added                    %6d" % ties, file=stream)
        units = defaultdict(int)
        for inst, pin in targets:
            if patched.master[inst].startswith("sg13g2_slgcp"):
                unit = "clock gates put in by synthesis"
            elif inst.startswith("u_core.clock_enable"):
                unit = "coarse clock gate enables"
            elif inst.startswith("u_core."):
                unit = ".".join(inst.split(".")[:2])
            else:
                unit = inst.split(".")[0]
            units[unit] += 1
        print("data pins by unit:", file=stream)
        for unit, count in sorted(units.items(), key=lambda item: -item[1]):
            print("  %-40s %6d" % (unit, count), file=stream)
    with open(args.report) as stream:
        sys.stdout.write(stream.read())


if __name__ == "__main__":
    main()
