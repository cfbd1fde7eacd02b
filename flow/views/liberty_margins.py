#!/usr/bin/env python3
# ==============================================================================
# liberty_margins.py                 Timing model held to flat timing
# ==============================================================================
"""Fold margins into a timing model so that no port reads more slack in it
than in the flat netlist.

write_timing_model leaves three kinds of optimism in the model against the
flat netlist timed with its SPEF and 5% OCV: its check arcs hold the clock
tree and the internal path at nominal delay, which no derate of the chip
reaches; one clock-to-output table serves both the earliest and the latest
delay; and a long output net inside the block becomes a lumped capacitance.
The comparison of the model as written with the flat netlist (the model
read-back of the same run, port by port and edge by edge, under each set of
port conditions that it times) gives each port's excess slack; the largest
over the conditions counts. This script adds that excess and a small guard
to the model:

- setup and hold at an input, and the reset's recovery arc: the constraint
  of that edge grows by the excess, which lowers the slack one for one;
- the latest clock-to-output delay: the delay table of that edge grows by
  the excess;
- the earliest clock-to-output delay: a second clock-to-output arc of the
  same clock edge is added, with the delay table of that edge lowered by the
  excess divided by the early derate. A timer takes the larger of two
  parallel arcs for the late path and the smaller for the early path, so the
  first arc serves output setup and the second output hold. The second arc
  carries an SDF condition that always holds, "1'b1", since OpenSTA gives
  two arcs with the same pins, type and condition the tables of the first.

A port that the written model already times at or below the flat slack is
left as it is. The result says in its comment which script wrote it and
from which comparison.

    liberty_margins.py WRITTEN.lib OUTPUT.lib MARGINS.tsv COMPARISON.tsv...
"""

import argparse
import re
import sys

# Guard in ps below the flat slack, and the early cell derate that the chip
# applies to the model's delay arcs (sign-off's 5% OCV)
GUARD_PS = 0.5
EARLY_DERATE = 0.95

EDGES = ("rise", "fall")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.stderr.write(f"liberty_margins: {message}\n")
    sys.exit(1)


def read_comparison(path):
    """Per port: direction and the flat and model slacks of each kind."""
    kinds = ["setup", "hold", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]
    ports = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["port", "direction", "group"] + [f"flat_{k}" for k in kinds] + [f"model_{k}" for k in kinds]
        if header != expected:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                fail(f"{path} line {number}: {len(fields)} fields, {len(expected)} expected")
            row = dict(zip(expected, fields))
            values = {}
            for key in expected[3:]:
                text = row[key]
                values[key] = None if text == "" else float(text)
            ports[row["port"]] = (row["direction"], values)
    if not ports:
        fail(f"{path}: no ports")
    return ports


def excess(values, kind, edge):
    """The model's slack above the flat slack for one kind and edge, plus the
    guard, or 0 when the model is at or below it. An edge that only the
    model times is held to the flat port's worst slack of that kind."""
    model = values[f"model_{kind}_{edge}"]
    if model is None:
        return 0.0
    # An edge that the flat netlist times and the model does not leaves the
    # model's worst slack to the other edge, which is then held to the
    # port's worst flat slack.
    other = "fall" if edge == "rise" else "rise"
    bound = values[f"flat_{kind}_{edge}"]
    if bound is None or values[f"model_{kind}_{other}"] is None:
        bound = values[f"flat_{kind}"]
    if bound is None:
        return 0.0
    return max(0.0, model - bound + GUARD_PS)


def shift_values(line, offset):
    """A values(...) line with every number moved by offset."""
    head, _, rest = line.partition("values(")
    if not rest:
        fail(f"unparsed table line: {line.strip()}")

    def moved(match):
        return f"{float(match.group(0)) + offset:.5f}"

    return head + "values(" + NUMBER.sub(moved, rest)


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group opened at line {start + 1} is not closed")
    return None


def attribute(block, name):
    for line in block:
        match = re.match(rf"\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if match:
            return match.group(1).strip()
    return None


def shifted_group(block, tables, offsets, delays=False):
    """A timing group with the values of each named table of an edge moved
    by that edge's offset. tables maps a table name to its edge; a delay
    table may not go below zero."""
    out = []
    current = None
    for line in block:
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) in tables and line.rstrip().endswith("{"):
            current = tables[match.group(1)]
        elif current is not None and line.strip() == "}":
            current = None
        if current is not None and "values(" in line and offsets[current] != 0.0:
            line = shift_values(line, offsets[current])
            for number in NUMBER.findall(line.partition("values(")[2]):
                if delays and float(number) < 0.0:
                    fail(f"a delay below zero after a shift of {offsets[current]:.2f} ps: {line.strip()}")
        out.append(line)
    return out


def fold_pin(name, block, comparisons, applied):
    """The pin group with its margins folded in: for each kind and edge the
    largest excess over the comparisons."""
    if name not in comparisons[0][1]:
        return block
    direction = comparisons[0][1][name][0]
    margins = {}
    sources = {}
    for kind in ("setup", "hold"):
        for edge in EDGES:
            margins[(kind, edge)] = 0.0
            sources[(kind, edge)] = ""
            for label, ports in comparisons:
                if name not in ports:
                    fail(f"{label} has no line for {name}")
                value = excess(ports[name][1], kind, edge)
                if value > margins[(kind, edge)]:
                    margins[(kind, edge)] = value
                    sources[(kind, edge)] = label

    out = [block[0]]
    index = 1
    while index < len(block) - 1:
        line = block[index]
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            out.append(line)
            index += 1
            continue
        end = block_end(block, index)
        group = block[index:end + 1]
        index = end + 1
        timing_type = attribute(group, "timing_type")
        related = attribute(group, "related_pin")

        if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            out.extend(group)
            continue
        if timing_type in ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
                           "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"):
            kind = "hold" if timing_type.startswith(("hold", "removal")) else "setup"
            offsets = {edge: margins[(kind, edge)] for edge in EDGES}
            out.extend(shifted_group(group, {"rise_constraint": "rise", "fall_constraint": "fall"}, offsets))
            for edge in EDGES:
                if offsets[edge]:
                    applied.append((name, f"input_{kind}" if kind == "hold" or name not in ("core_rst_n", "csr_rst_n")
                                    else "reset_recovery", edge, related, offsets[edge], sources[(kind, edge)]))
            continue
        if timing_type in ("rising_edge", "falling_edge"):
            if direction != "output":
                fail(f"pin {name}: a {timing_type} arc on an {direction}")
            late = {edge: margins[("setup", edge)] for edge in EDGES}
            early = {edge: -margins[("hold", edge)] / EARLY_DERATE for edge in EDGES}
            out.extend(shifted_group(group, {"cell_rise": "rise", "cell_fall": "fall"}, late, True))
            for edge in EDGES:
                if late[edge]:
                    applied.append((name, "output_setup_max_clock_to_output", edge, related, late[edge],
                                    sources[("setup", edge)]))
            if any(early.values()):
                # OpenSTA gives two arcs of the same pins, type and condition
                # the tables of the first; an SDF condition that always holds
                # keeps the second arc's own tables and enables it as well.
                second = shifted_group(group, {"cell_rise": "rise", "cell_fall": "fall"}, early, True)
                out.extend(second[:1] + ['        sdf_cond : "1\'b1";'] + second[1:])
                for edge in EDGES:
                    if early[edge]:
                        applied.append((name, "output_hold_min_clock_to_output", edge, related, early[edge],
                                        sources[("hold", edge)]))
            continue
        fail(f"pin {name}: timing type {timing_type} is not handled")
    out.append(block[-1])
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("written")
    parser.add_argument("output")
    parser.add_argument("margins")
    parser.add_argument("comparisons", nargs="+")
    args = parser.parse_args()

    comparisons = [(path.split("/")[-1], read_comparison(path)) for path in args.comparisons]
    ports = comparisons[0][1]
    for label, other in comparisons[1:]:
        if set(other) != set(ports):
            fail(f"{label} and {comparisons[0][0]} hold different ports")
    with open(args.written) as handle:
        lines = handle.read().split("\n")

    out = [
        "/* Timing model of dmem: written by OpenROAD write_timing_model, then held",
        "   to the flat netlist's slack by flow/views/liberty_margins.py from the",
        "   port comparisons of the same run, "
        + ", ".join(label for label, _ in comparisons) + ":",
        f"   each port's largest excess slack plus {GUARD_PS} ps is added to its check arcs",
        "   and to its latest clock-to-output arc, and a second clock-to-output arc",
        "   of each output carries the earliest delay. Generated file, not to be",
        "   edited. */",
    ]
    applied = []
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"\s*comment\s*:", line) and index < 3:
            out.append(re.sub(r":.*", ': "write_timing_model, with margins to flat timing '
                              'by flow/views/liberty_margins.py";', line))
            index += 1
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{\s*$', line)
        if match:
            end = block_end(lines, index)
            seen.add(match.group(1))
            out.extend(fold_pin(match.group(1), lines[index:end + 1], comparisons, applied))
            index = end + 1
            continue
        out.append(line)
        index += 1

    missing = sorted(set(ports) - seen)
    if missing:
        fail(f"{len(missing)} ports of the comparison have no pin in the model: {missing[:10]}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    with open(args.margins, "w") as handle:
        handle.write("port\tkind\tedge\trelated_pin\tmargin_ps\tset_by\n")
        for name, kind, edge, related, value, source in applied:
            handle.write(f"{name}\t{kind}\t{edge}\t{related}\t{value:.3f}\t{source}\n")
    print(f"liberty_margins: {len(applied)} tables moved on {len({a[0] for a in applied})} pins, "
          f"written {args.output}")


if __name__ == "__main__":
    main()
