#!/usr/bin/env python3
"""Standard-cell power of the three power-check workloads by coarse clock-gate group."""

import collections
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RUNS = ("workload", "partial", "idle")
CORE_PERIOD_NS = 8.695
EVENT_SHARE = 0.22
EVENT_PATH = ("merge", "reference", "window", "expiry", "binner", "counter")
COARSE = re.compile(r"^u_core\.u_gate_(\w+)$")
RTL_GATE = re.compile(r"^(.*)\.u_cell(_band\d+)?$")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate4sd3)_\d+$")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
FRONT = "tree in front of the gates"
UNGATED = "ungated core_clk registers"
BALANCE = "balance cells"
LANE = "lane_clk domain"
SYNTHESIS = "gates from synthesis only"
OTHER = "inputs, ties and rest"
ALWAYS_ON = (FRONT, UNGATED, SYNTHESIS, BALANCE, LANE, OTHER)
SPECIAL = set(ALWAYS_ON)
PARTS = ("tree", "gate", "registers", "logic")


def fail(message):
    print(f"FAIL power_groups: {message}")
    sys.exit(1)


def environment(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"{name} not set")
    return value


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    return path


# Per-workload dump and report from OpenROAD

def run_openroad(run, database, constraints, parasitics, saif, work):
    dump = os.path.join(work, f"{run}.dump")
    log = os.path.join(work, f"{run}_groups.log")
    env = dict(os.environ, POWER_DB=database, POWER_SDC=constraints, POWER_SPEF=parasitics,
               POWER_SAIF=saif, POWER_SCOPE="power_ratio_top/bench/dut", POWER_GROUPS_DUMP=dump)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.tcl")
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env,
                                    timeout=1800).returncode
        except subprocess.TimeoutExpired:
            return f"{run} power run timed out, see {log}"
    with open(log) as stream:
        for line in stream:
            if line.startswith("FAIL"):
                return line.strip().replace("FAIL power_groups: ", "").replace("FAIL power_ratio: ", "")
    if status != 0:
        return f"{run} power run exited with {status}, see {log}"
    return None


def read_report(path):
    rows = {}
    with open(need_file(path)) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    rows[fields[0]] = float(fields[4]) * 1000
                except (IndexError, ValueError):
                    fail(f"unparsed report line in {path}: {line.strip()}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        if group not in rows:
            fail(f"no {group} row in {path}")
    return rows


def read_dump(path):
    instances = {}
    pins = collections.defaultdict(list)
    counts = None
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "instance" and len(fields) == 7:
                try:
                    instances[fields[1]] = (fields[2], fields[3], float(fields[4]) * 1000,
                                            float(fields[5]) * 1000, float(fields[6]) * 1000)
                except ValueError:
                    fail(f"unparsed line {number} of {path}: {line.strip()}")
            elif kind == "pin" and len(fields) == 5:
                pins[fields[1]].append((fields[2], fields[3], fields[4]))
            elif kind == "end" and len(fields) == 3:
                counts = (int(fields[1]), int(fields[2]))
            else:
                fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
    if counts is None:
        fail(f"{path} has no end line (truncated dump)")
    if counts != (len(instances), sum(len(value) for value in pins.values())):
        fail(f"{path} holds {len(instances)} instances, its end line says {counts[0]}")
    return instances, pins


# Gate output toggles in the SAIF window

def gate_toggles(path):
    toggles = {}
    duration = None
    stack = []
    depth = 0
    with open(need_file(path)) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE "):
                stack.append((text.split()[1], depth))
            elif text.startswith("(GCLK ") and stack and RTL_GATE.match(stack[-1][0]):
                match = re.search(r"\(TC (\d+)\)", text)
                if not match:
                    fail(f"unparsed GCLK line in {path}: {text}")
                if "/".join(name for name, _ in stack[:-1]).endswith("bench/dut"):
                    toggles[stack[-1][0]] = int(match.group(1))
            depth += text.count("(") - text.count(")")
            while stack and stack[-1][1] >= depth:
                stack.pop()
    if duration is None:
        fail(f"{path} has no DURATION line")
    return toggles, duration / 1000.0


# Group of every instance

class Design:
    def __init__(self, instances, pins):
        self.instances = instances
        self.pins = pins
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, connections in pins.items():
            for pin, direction, net in connections:
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.net_groups = {}
        self.gate_below = {}
        self.alias = {}

    def master(self, name):
        return self.instances[name][0]

    def kind(self, name):
        return self.instances[name][1]

    def input_net(self, name, pin_names):
        for pin, direction, net in self.pins[name]:
            if direction == "input" and pin in pin_names:
                return net
        return None

    def output_nets(self, name):
        return [net for _, direction, net in self.pins[name] if direction == "output"]

    def net_group(self, net):
        if net is None:
            return OTHER
        if net in self.net_groups:
            return self.alias.get(self.net_groups[net], self.net_groups[net])
        self.net_groups[net] = OTHER
        source = self.driver.get(net)
        group = OTHER
        if source is not None:
            name = source[0]
            master = self.master(name)
            if self.kind(name) == "pad":
                group = {"u_pad_core_clk": FRONT, "u_pad_lane_clk": LANE}.get(name, OTHER)
            elif master.startswith("sg13g2_mux2"):
                group = LANE if "lane_clk_mux" in name else UNGATED
            elif master.startswith("sg13g2_slgcp"):
                # The outermost gate names the group, as in the clock report
                above = self.net_group(self.input_net(name, ("CLK",)))
                rtl = RTL_GATE.match(name)
                if above not in SPECIAL or above == LANE:
                    group = above
                elif rtl:
                    group = rtl.group(1)
                else:
                    group = SYNTHESIS if above == FRONT else above
            elif TREE_CELL.match(master):
                group = self.net_group(self.input_net(name, ("A",)))
            else:
                above = self.net_group(self.input_net(name, ("CLK", "A")))
                group = UNGATED if above == FRONT else above
        self.net_groups[net] = group
        return self.alias.get(group, group)

    def reaches_gate(self, net):
        if net in self.gate_below:
            return self.gate_below[net]
        stack = [net]
        seen = set()
        found = False
        while stack and not found:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, ()):
                if self.master(name).startswith("sg13g2_slgcp"):
                    found = True
                    break
                if TREE_CELL.match(self.master(name)) and self.kind(name) == "clock":
                    stack.extend(self.output_nets(name))
        self.gate_below[net] = found
        return found

    def sink_group(self, name, pin_names):
        groups = {self.net_group(net) for pin, direction, net in self.pins[name]
                  if direction == "input" and pin in pin_names}
        groups = {UNGATED if group == FRONT else group for group in groups}
        return groups


def attribute(design):
    rows = collections.defaultdict(lambda: dict.fromkeys(PARTS, 0.0))
    gated = collections.defaultdict(float)
    flops = collections.Counter()
    macros = collections.defaultdict(list)
    gate_cells = collections.defaultdict(list)
    source = {}
    classes = collections.defaultdict(float)

    # The gates of one wrapper that clock one macro form one group
    for name, (master, kind, *_) in design.instances.items():
        if kind == "macro":
            pin_names = {pin for pin, direction, _ in design.pins[name]
                         if direction == "input" and pin.endswith("CLK")}
            groups = sorted(design.sink_group(name, pin_names))
            if len(groups) > 1:
                if any(group in SPECIAL for group in groups):
                    fail(f"macro {name} has clock groups {groups}")
                merged = groups[0] + "".join(" and " + group.rsplit(".", 1)[1] for group in groups[1:])
                for group in groups:
                    design.alias[group] = merged

    # Registers, macros and clock cells
    for name, (master, kind, internal, switching, leakage) in design.instances.items():
        total = internal + switching + leakage
        classes[kind] += total
        if kind == "sequential":
            (group,) = design.sink_group(name, CLOCK_PINS) or {OTHER}
            rows[group]["registers"] += total
            gated[group] += internal + switching
            if not master.startswith("sg13g2_dl"):
                flops[group] += 1
        elif kind == "macro":
            pin_names = {pin for pin, direction, _ in design.pins[name]
                         if direction == "input" and pin.endswith("CLK")}
            (group,) = design.sink_group(name, pin_names)
            macros[group].append((name, total))
        elif kind == "pad":
            group = OTHER
        elif kind == "clock":
            # The tree builder's dummy loads have no output and join the net that they load
            outputs = design.output_nets(name)
            if outputs:
                group = design.net_group(outputs[0])
            else:
                group = design.net_group(design.input_net(name, ("A",)))
            rtl = RTL_GATE.match(name)
            own_group = design.alias.get(rtl.group(1), rtl.group(1)) if rtl else None
            if master.startswith("sg13g2_slgcp") and own_group == group:
                rows[group]["gate"] += internal + leakage
                rows[group]["tree"] += switching
                gated[group] += switching
                gate_cells[group].append(name)
            elif master.startswith("sg13g2_dlygate4sd3"):
                group = BALANCE
                rows[group]["tree"] += total
            else:
                if group == FRONT and outputs and not any(design.reaches_gate(net) for net in outputs):
                    group = UNGATED
                rows[group]["tree"] += total
                gated[group] += internal + switching
        else:
            continue
        source[name] = {group: 1.0}

    # Combinational cells take the mean of their inputs' shares, in order from the sources
    shares = {}
    for name, (master, kind, *_) in design.instances.items():
        if kind != "combinational" or name in shares:
            continue
        stack = [(name, False)]
        on_stack = set()
        while stack:
            current, ready = stack.pop()
            if current in shares:
                continue
            inputs = [net for _, direction, net in design.pins[current] if direction == "input"]
            if ready:
                on_stack.discard(current)
                total = collections.defaultdict(float)
                for net in inputs:
                    driver = design.driver.get(net)
                    share = {OTHER: 1.0}
                    if driver is not None:
                        share = source.get(driver[0]) or shares.get(driver[0]) or share
                    for group, part in share.items():
                        total[group] += part
                shares[current] = ({group: part / len(inputs) for group, part in total.items()}
                                   if inputs else {OTHER: 1.0})
                continue
            on_stack.add(current)
            stack.append((current, True))
            for net in inputs:
                driver = design.driver.get(net)
                if driver is None or driver[0] in source or driver[0] in shares:
                    continue
                if design.kind(driver[0]) != "combinational":
                    continue
                if driver[0] in on_stack:
                    fail(f"combinational loop through {driver[0]}")
                stack.append((driver[0], False))
    for name, share in shares.items():
        master, kind, internal, switching, leakage = design.instances[name]
        for group, part in share.items():
            rows[group]["logic"] += part * (internal + switching + leakage)
            gated[group] += part * (internal + switching)
    return dict(rows=rows, gated=gated, flops=flops, macros=macros,
                gate_cells=gate_cells, classes=classes)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    check = environment("POWER_CHECK", "build/checks/power_ratio")
    database = environment("POWER_DB", os.path.join(check, "cordoba_chip.odb"))
    constraints = environment("POWER_SDC")
    parasitics = environment("POWER_SPEF")
    work = environment("POWER_WORK", "build/checks/power_groups")
    label = environment("POWER_LABEL", database)
    stage = environment("POWER_GROUPS_STAGE", "all")
    jobs = int(environment("POWER_JOBS", "3"))
    for path in [database, constraints] + ([parasitics] if parasitics else []):
        need_file(path)
    saifs = {run: need_file(os.path.join(check, f"{run}_window.saif")) for run in RUNS}
    reports = {run: read_report(os.path.join(check, f"{run}_power.log")) for run in RUNS}
    os.makedirs(work, exist_ok=True)

    if stage == "all":
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            errors = list(pool.map(lambda run: run_openroad(run, database, constraints, parasitics,
                                                            saifs[run], work), RUNS))
        for error in errors:
            if error:
                fail(error)
    elif stage != "table":
        fail(f"POWER_GROUPS_STAGE {stage} is neither all nor table")

    results = {}
    for run in RUNS:
        own = read_report(os.path.join(work, f"{run}_groups.log"))
        design = Design(*read_dump(os.path.join(work, f"{run}.dump")))
        toggles, duration_ns = gate_toggles(saifs[run])
        result = attribute(design)
        cells = reports[run]["Sequential"] + reports[run]["Combinational"] + reports[run]["Clock"]
        own_cells = own["Sequential"] + own["Combinational"] + own["Clock"]
        split = sum(sum(row.values()) for row in result["rows"].values())
        if abs(split - cells) > 0.01 * cells:
            fail(f"{run}: groups add up to {split:.3f} mW, the check's standard cells are {cells:.3f} mW")
        for kind, report_row in (("sequential", "Sequential"), ("combinational", "Combinational"),
                                 ("clock", "Clock"), ("macro", "Macro"), ("pad", "Pad")):
            if abs(result["classes"][kind] - own[report_row]) > 0.01 * own_cells:
                fail(f"{run}: {kind} instances sum to {result['classes'][kind]:.3f} mW, "
                     f"the report's {report_row} row is {own[report_row]:.3f} mW")

        # Share of core cycles in which each gate passes a pulse
        cycles = duration_ns / CORE_PERIOD_NS
        open_share = {}
        for group, names in result["gate_cells"].items():
            for name in names:
                if name not in toggles:
                    fail(f"{run}: no GCLK toggle count for {name} in {saifs[run]}")
            open_share[group] = [toggles[name] / 2 / cycles for name in names]
        coarse = [group for group in open_share if COARSE.match(group)]
        if len(coarse) != 12:
            fail(f"{run}: {len(coarse)} coarse gate groups found, 12 expected")
        result.update(cells=cells, own_cells=own_cells, split=split, residue=split - cells,
                      open_share=open_share, macro_total=reports[run]["Macro"], pad=reports[run]["Pad"])
        results[run] = result

    full, partial = results["workload"], results["partial"]

    def total(run, group):
        return sum(results[run]["rows"][group].values())

    def triple(values, digits=2):
        return " / ".join(f"{value:.{digits}f}" for value in values)

    # Excess at partial load over the share that the load alone asks for
    gate_groups = sorted(partial["open_share"],
                         key=lambda group: (not COARSE.match(group), -total("partial", group)))
    excess = {}
    expected = {}
    for group in gate_groups:
        share = max(partial["open_share"][group])
        coarse = COARSE.match(group)
        if coarse and coarse.group(1) in EVENT_PATH:
            expected[group] = EVENT_SHARE
        else:
            expected[group] = max(full["open_share"][group]) / 4
        excess[group] = 0.0
        if share > expected[group]:
            excess[group] = partial["gated"][group] * (share - expected[group]) / share
    largest = sorted(excess, key=lambda group: -excess[group])[:3]

    summary = []
    notes = []
    for group in gate_groups:
        shares = {run: results[run]["open_share"][group] for run in RUNS}
        spread = max(max(values) - min(values) for values in shares.values())
        if spread > 0.0005:
            notes.append(f"{group}: its cells differ by up to {100 * spread:.1f}% of the cycles")
        cells = len(shares["partial"])
        macro_names = sorted(name.rsplit(".", 1)[0] for name, _ in partial["macros"].get(group, []))
        summary.append([
            group + (f" ({cells} cells)" if cells > 1 else "") + (" *" if group in largest else ""),
            str(partial["flops"][group]),
            ", ".join(macro_names),
            triple([100 * max(shares[run]) for run in RUNS], 1),
            triple([total(run, group) for run in RUNS]),
            f"{100 * expected[group]:.1f}",
            f"{excess[group]:.3f}",
        ])
    for group in ALWAYS_ON:
        count = partial["flops"][group]
        summary.append([group, str(count) if count else "", "", "",
                        triple([total(run, group) for run in RUNS]), "", ""])
    summary.append(["sum of the rows", str(sum(partial["flops"].values())), "", "",
                    triple([results[run]["split"] for run in RUNS]), "", ""])
    summary.append(["standard cells of the check", "", "", "",
                    triple([results[run]["cells"] for run in RUNS]), "", ""])

    breakdown = []
    for group in gate_groups + list(ALWAYS_ON):
        row = [group]
        for part in PARTS:
            values = [results[run]["rows"][group][part] for run in RUNS]
            row.append(triple(values, 3) if any(abs(value) >= 0.0005 for value in values) else "")
        breakdown.append(row)

    macro_rows = []
    for group in gate_groups:
        for name, _ in sorted(partial["macros"].get(group, [])):
            values = [dict(results[run]["macros"][group])[name] for run in RUNS]
            macro_rows.append([name, group, triple(values, 3)])

    lines = [label, ""]
    lines.append(table(["Group", "Flops", "Macros", "Open % f / p / i", "mW f / p / i",
                        "Expected %", "Excess mW"], summary))
    lines.append("")
    lines.append(table(["Group", "Tree and wire", "Gate cell", "Registers", "Logic"], breakdown))
    lines.append("")
    lines.append(table(["Macro", "Clock gate", "mW f / p / i"], macro_rows))
    lines.append("")
    for run in RUNS:
        result = results[run]
        lines.append(f"{run}: rows {result['split']:.4f} mW, check {result['cells']:.4f} mW, "
                     f"own report {result['own_cells']:.4f} mW, residue {result['residue']:+.4f} mW, "
                     f"macros {result['macro_total']:.3f} mW and pads {result['pad']:.3f} mW "
                     "outside the cells")
    lines.extend(notes)
    lines.append("largest excess: " + ", ".join(f"{group} {excess[group]:.3f} mW" for group in largest))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "power_groups.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    print(f"PASS power_groups: {label}, groups within 1% of the check's standard cells")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
