#!/usr/bin/env python3
"""Frozen figures of the functional ECO: what changed between two DEF files of the chip.

Reads the start's DEF (release 1.2's final database) and the ECO's DEF and counts, for the
components, those kept in place, moved, resized (same name, other cell), removed and added, with
filler and decap cells apart, since the flow places them again around every change; and for the
signal nets, those whose routing is unchanged, rerouted (other wires, same pins), reconnected
(other pins), removed and added. A net's routing is compared as the set of its ROUTED and NEW
elements, so that the order in which the writer lists them does not count.

Usage: frozen_figures.py START.def ECO.def [--out FILE]

Fails (exit 1) when a file lacks its COMPONENTS or NETS section, when a section holds another
number of statements than its header declares, or on a statement it cannot read.
"""
import argparse
import re
import sys

FILLER = re.compile(r"^sg13g2_(fill|decap)_")


class DefError(Exception):
    pass


def section(text, name, path):
    """The statements of a section, each the text from its '-' to its ';'."""
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
    if not match:
        raise DefError("%s: no %s section" % (path, name))
    declared = int(match.group(1))
    body = match.group(2)
    statements = re.split(r"^\s*- ", body, flags=re.M)
    if statements[0].strip():
        raise DefError("%s: text before the first %s statement: %r" % (path, name, statements[0][:80]))
    statements = statements[1:]
    for statement in statements:
        if not statement.rstrip().endswith(";"):
            raise DefError("%s: %s statement without its ';': %r" % (path, name, statement[:80]))
    if len(statements) != declared:
        raise DefError("%s: %s declares %d statements, %d read" % (path, name, declared, len(statements)))
    return statements


COMPONENT = re.compile(r"^(\S+) (\S+)(?: .*?)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(statements, path):
    result = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise DefError("%s: component not read: %r" % (path, statement[:80]))
        name, master, x, y, orient = match.groups()
        result[name] = (master, int(x), int(y), orient)
    return result


def nets(statements, path):
    result = {}
    for statement in statements:
        head, _, rest = statement.partition("+")
        words = head.split()
        if not words:
            raise DefError("%s: net not read: %r" % (path, statement[:80]))
        name = words[0]
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head))
        routing = rest.rstrip().rstrip(";")
        elements = frozenset(
            " ".join(part.split()) for part in re.split(r"\+ ROUTED |\bNEW ", routing)[1:])
        result[name] = (pins, elements)
    return result


def read(path):
    with open(path) as stream:
        text = stream.read()
    return (components(section(text, "COMPONENTS", path), path),
            nets(section(text, "NETS", path), path))


def figures(start_path, eco_path):
    start_cells, start_nets = read(start_path)
    eco_cells, eco_nets = read(eco_path)
    rows = []

    def count(kind, names):
        rows.append((kind, len(names)))

    for label, keep in (("logic", lambda m: not FILLER.match(m)), ("filler and decap", lambda m: FILLER.match(m))):
        start = {n: v for n, v in start_cells.items() if keep(v[0])}
        eco = {n: v for n, v in eco_cells.items() if keep(v[0])}
        both = start.keys() & eco.keys()
        count("cells (%s) of the start" % label, start)
        count("  kept in place", [n for n in both if start[n] == eco[n]])
        count("  moved", [n for n in both if start[n][0] == eco[n][0] and start[n][1:] != eco[n][1:]])
        count("  resized in place", [n for n in both if start[n][0] != eco[n][0] and start[n][1:] == eco[n][1:]])
        count("  resized and moved", [n for n in both if start[n][0] != eco[n][0] and start[n][1:] != eco[n][1:]])
        count("  removed", start.keys() - eco.keys())
        count("cells (%s) added" % label, eco.keys() - start.keys())
    both = start_nets.keys() & eco_nets.keys()
    count("signal nets of the start", start_nets)
    count("  routing unchanged", [n for n in both if start_nets[n] == eco_nets[n]])
    count("  rerouted, same pins", [n for n in both if start_nets[n][0] == eco_nets[n][0]
                                    and start_nets[n][1] != eco_nets[n][1]])
    count("  reconnected (other pins)", [n for n in both if start_nets[n][0] != eco_nets[n][0]])
    count("  removed", start_nets.keys() - eco_nets.keys())
    count("signal nets added", eco_nets.keys() - start_nets.keys())
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        rows = figures(args.start, args.eco)
    except (DefError, OSError) as error:
        print("FAIL frozen_figures: %s" % error)
        return 1
    text = "".join("%-38s %8d\n" % row for row in rows)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("# written by eco/frozen_figures.py from %s and %s\n" % (args.start, args.eco))
            stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
