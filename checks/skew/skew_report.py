#!/usr/bin/env python3
"""Clock skew between register groups at SS and FF, from the arrivals sessions."""
import argparse
import math
import re
import sys
from collections import defaultdict

AIM_PS = 30.0
TILE_MASTER = "cse_tile"
SRAM_PREFIX = "fakeram"
GATE_PREFIX = "ICG"
CHAIN_PREFIX = "delaybuf"


class CheckError(Exception):
    pass


def fail(reasons):
    for reason in reasons:
        print(f"FAIL skew: {reason}")
    sys.exit(1)


# Arrivals files

class Corner:
    def __init__(self, corner):
        self.corner = corner
        self.design = None
        self.database = None
        self.parasitics = None
        self.views = []
        self.clocks = {}
        self.sinks = {}
        self.fanout = {}
        self.problems = []


def parse_number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_arrivals(path, corner):
    found = Corner(corner)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{corner} arrivals: {error.strerror}: {path}")
    if not lines:
        raise CheckError(f"{corner} arrivals: {path} is empty")

    header = lines[0].split()
    if len(header) != 3 or header[0] != "arrivals":
        raise CheckError(f"{corner} arrivals: {path} does not start with an arrivals line")
    if header[2] != corner:
        raise CheckError(f"{corner} arrivals: {path} holds corner {header[2]}")
    found.design = header[1]

    end = None
    sink_lines = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        where = f"{corner} arrivals line {number}"
        if end is not None:
            found.problems.append(f"{where}: text after the end line")
            break
        if not fields:
            found.problems.append(f"{where}: empty line")
            continue
        kind = fields[0]
        if kind == "database" and len(fields) == 2:
            found.database = fields[1]
        elif kind == "parasitics" and len(fields) == 2:
            found.parasitics = fields[1]
        elif kind == "view" and len(fields) == 2:
            found.views.append(fields[1])
        elif kind == "clock" and len(fields) == 3:
            try:
                found.clocks[fields[1]] = parse_number(fields[2])
            except ValueError:
                found.problems.append(f"{where}: clock period '{fields[2]}' is no number")
        elif kind == "sink" and len(fields) == 4 and fields[3] == "none":
            sink_lines += 1
            found.problems.append(f"{corner}: clock sink {fields[1]} has no clock arrival")
        elif kind == "sink" and len(fields) >= 9:
            sink_lines += 1
            pin, master, clock, late, early, slew, edge, mode = fields[1:9]
            try:
                late_ps = parse_number(late)
                parse_number(early)
                slew_ps = parse_number(slew)
            except ValueError:
                found.problems.append(f"{corner}: clock sink {pin} has no finite arrival ({late}, {early})")
                continue
            if mode != "prop":
                found.problems.append(f"{corner}: clock sink {pin} has an ideal clock")
                continue
            cells = []
            for cell in fields[9:]:
                cell_master, _, instance = cell.partition(":")
                if not instance:
                    found.problems.append(f"{where}: tree cell '{cell}' has no master")
                cells.append((cell_master, instance))
            if (pin, clock) in found.sinks:
                found.problems.append(f"{where}: clock sink {pin} on {clock} listed twice")
            found.sinks[(pin, clock)] = {"master": master, "late": late_ps, "slew": slew_ps, "edge": edge,
                                         "cells": cells}
        elif kind == "fanout" and len(fields) >= 2:
            if fields[1] in found.fanout:
                found.problems.append(f"{where}: launch {fields[1]} listed twice")
            found.fanout[fields[1]] = set(fields[2:])
        elif kind == "end" and len(fields) == 3:
            end = fields[1:]
        else:
            found.problems.append(f"{where}: cannot parse '{line[:80]}'")

    if end is None:
        raise CheckError(f"{corner} arrivals: {path} is cut short (no end line after {len(lines)} lines)")
    if end != [str(sink_lines), str(len(found.fanout))]:
        found.problems.append(f"{corner} arrivals: {path} is cut short ({sink_lines} sinks and {len(found.fanout)}"
                              f" launches, the end line says {end[0]} and {end[1]})")
    if found.database is None or found.parasitics is None:
        found.problems.append(f"{corner} arrivals: no database or parasitics line")
    if not found.sinks:
        found.problems.append(f"{corner} arrivals: no clock sink with an arrival")
    if not found.clocks:
        found.problems.append(f"{corner} arrivals: no clocks")
    return found


# Liberty clock-tree paths of the macro views

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def liberty_groups(tokens):
    """Nested (name, arguments, attributes, groups) tuples of a Liberty file."""
    root = ("", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError("Liberty: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1][2][name] = value.strip('"')
            position += 3
            continue
        if following != "(":
            raise CheckError(f"Liberty: unexpected '{token}'")
        close = tokens.index(")", position)
        arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
        position = close + 1
        if position < len(tokens) and tokens[position] == "{":
            group = (name, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1][2].setdefault(name, arguments)
    return root


def table_values(text):
    return [float(item) for item in re.split(r"[,\s]+", " ".join(text).strip()) if item]


def read_clock_tree_paths(path):
    """{(cell, pin): {'min': table, 'max': table}} with tables as (index, values) in ps."""
    try:
        with open(path) as handle:
            root = liberty_groups(liberty_tokens(handle.read()))
    except OSError as error:
        raise CheckError(f"view {path}: {error.strerror}")
    found = {}
    for library in root[3]:
        unit = library[2].get("time_unit", "1ps")
        scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
        if scale is None:
            raise CheckError(f"view {path}: time unit {unit}")
        for cell in (group for group in library[3] if group[0] == "cell"):
            for pin in (group for group in cell[3] if group[0] == "pin"):
                for timing in (group for group in pin[3] if group[0] == "timing"):
                    kind = timing[2].get("timing_type", "")
                    if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        continue
                    rise = [group for group in timing[3] if group[0] == "cell_rise"]
                    if len(rise) != 1:
                        raise CheckError(f"view {path}: {cell[1][0]}/{pin[1][0]} {kind} has no cell_rise")
                    values = table_values(rise[0][2].get("values", []))
                    index = table_values(rise[0][2].get("index_1", []))
                    if rise[0][2].get("index_2") or (index and len(index) != len(values)) \
                            or (not index and len(values) != 1):
                        raise CheckError(f"view {path}: {cell[1][0]}/{pin[1][0]} {kind} is no slew table")
                    side = kind.split("_")[0]
                    found.setdefault((cell[1][0], pin[1][0]), {})[side] = \
                        ([value * scale for value in index], [value * scale for value in values])
    return found


def interpolate(table, slew):
    index, values = table
    if len(values) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if slew <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (slew - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


# Groups

def unit_of(instance, design):
    # A generate loop's copies (g_scan[0] to g_scan[63]) form one unit.
    match = re.match(r"[^/.]+", instance)
    if not match or match.end() == len(instance):
        return design
    return re.sub(r"\[\d+\]$", "", match.group(0))


def is_delay(cell):
    return cell.rsplit("/", 1)[-1].startswith(CHAIN_PREFIX)


def tree_successors(sinks):
    """The cells (or None for a sink) that follow each tree cell on any sink's path."""
    successors = defaultdict(set)
    for sink in sinks.values():
        names = [cell for _, cell in sink["cells"]]
        for position, name in enumerate(names):
            successors[name].add(names[position + 1] if position + 1 < len(names) else None)
    return successors


def group_of(instance, sink, successors, design):
    # The gate or delay chain nearest the sink sets its group, so a register
    # behind a unit gate below the entry gate goes with the unit gate. A
    # chain is cut where the tree branches, since the buffers of the tree
    # builder's balancing form a tree of their own at the top. Registers
    # with no gate on their path group by unit and the chain they sit behind.
    master = sink["master"]
    if master.startswith(SRAM_PREFIX):
        return f"sram {instance}"
    if master == TILE_MASTER:
        return f"tile {instance}"
    cells = sink["cells"]
    chain = None
    for position in range(len(cells) - 1, -1, -1):
        cell_master, cell = cells[position]
        if cell_master.startswith(GATE_PREFIX):
            return chain or f"gate {cell}"
        if chain is None and is_delay(cell):
            head = position
            while head > 0 and is_delay(cells[head - 1][1]) and len(successors[cells[head - 1][1]]) == 1:
                head -= 1
            chain = f"chain {cells[head][1]}"
    unit = f"unit {unit_of(instance, design)}"
    return f"{unit} behind {chain[6:]}" if chain else unit


def corner_groups(found, tree_paths, problems):
    """{(clock, group): [(arrival, low, high)]} and {instance: {clock: group}}."""
    groups = defaultdict(list)
    membership = defaultdict(dict)
    successors = tree_successors(found.sinks)
    for (pin, clock), sink in found.sinks.items():
        instance, _, port = pin.rpartition("/")
        group = group_of(instance, sink, successors, found.design)
        membership[instance][clock] = group
        arrival = low = high = sink["late"]
        if sink["master"] == TILE_MASTER:
            paths = tree_paths.get((sink["master"], port), {})
            if "min" not in paths or "max" not in paths:
                problems.append(f"{found.corner}: the {sink['master']} view gives no clock tree path at {port}")
                continue
            early = interpolate(paths["min"], sink["slew"])
            late = interpolate(paths["max"], sink["slew"])
            # The late insertion is where the tile's port registers sit
            # (354.5 ps at SS on the routed tile against 353.1 in its view),
            # and it is the delay that the top's tree is built to.
            arrival = sink["late"] + late
            low = sink["late"] + early
            high = sink["late"] + late
        groups[(clock, group)].append((arrival, low, high))
    return groups, membership


def tenths(value):
    return round(value, 1) + 0.0


def summary(entries):
    if not entries:
        return None
    return (sum(entry[0] for entry in entries) / len(entries),
            min(entry[1] for entry in entries), max(entry[2] for entry in entries), len(entries))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True, help="arrivals at SS")
    parser.add_argument("--ff", required=True, help="arrivals at FF")
    arguments = parser.parse_args()

    problems = []
    corners = {}
    tree_paths = {}
    try:
        for corner, path in (("SS", arguments.ss), ("FF", arguments.ff)):
            corners[corner] = read_arrivals(path, corner)
            problems += corners[corner].problems
            for view in corners[corner].views:
                for key, paths in read_clock_tree_paths(view).items():
                    tree_paths.setdefault(corner, {})[key] = paths
    except CheckError as error:
        fail(problems + [str(error)])
    slow, fast = corners["SS"], corners["FF"]
    if slow.design != fast.design:
        problems.append(f"the SS file is of {slow.design}, the FF file of {fast.design}")

    # Same sinks and the same reach at both corners
    for pin, clock in sorted(set(slow.sinks) ^ set(fast.sinks)):
        corner = "FF" if (pin, clock) in slow.sinks else "SS"
        problems.append(f"clock sink {pin} on {clock} has no arrival at {corner}")
    for launch in sorted(set(slow.fanout) | set(fast.fanout)):
        if slow.fanout.get(launch) != fast.fanout.get(launch):
            problems.append(f"the reach of {launch} differs between SS and FF")

    groups = {}
    membership = None
    for corner, found in corners.items():
        groups[corner], corner_membership = corner_groups(found, tree_paths.get(corner, {}), problems)
        if membership is None:
            membership = corner_membership
    for key in sorted(set(groups["SS"]) | set(groups["FF"])):
        for corner in corners:
            if not groups[corner].get(key):
                problems.append(f"group {key[1]} on {key[0]} has no arrival at {corner}")

    # Launch-capture instance pairs between groups of one clock
    pairs = defaultdict(int)
    inside = across = 0
    for launch, captures in slow.fanout.items():
        if launch not in membership:
            problems.append(f"launch {launch} has no clock sink")
            continue
        for capture in captures:
            if capture not in membership:
                problems.append(f"capture {capture} has no clock sink")
                continue
            for clock, launch_group in membership[launch].items():
                capture_group = membership[capture].get(clock)
                if capture_group is None:
                    across += 1
                elif capture_group == launch_group:
                    inside += 1
                else:
                    pairs[(clock, launch_group, capture_group)] += 1
    if not pairs:
        problems.append("no launch-capture pair between two groups")
    if problems:
        fail(problems[:40] + ([f"and {len(problems) - 40} more"] if len(problems) > 40 else []))

    summaries = {corner: {key: summary(entries) for key, entries in groups[corner].items()} for corner in corners}
    for found in (slow, fast):
        parasitics = "estimated from placement" if found.parasitics == "estimated" else f"from {found.parasitics}"
        print(f"skew: {found.design} at {found.corner} from {found.database}, parasitics {parasitics}")
    print("skew: late rise latency at each clock pin, a tile's pin with its view's late clock-tree delay added "
          "(the early one gives the spread)")
    print()

    # Group table
    keys = sorted(summaries["SS"], key=lambda key: (key[0], summaries["SS"][key][0]))
    width = max(len(key[1]) for key in keys)
    print(f"{'clock':<9} {'group':<{width}} {'sinks':>6} {'SS mean':>8} {'SS min':>8} {'SS max':>8}"
          f" {'FF mean':>8} {'FF min':>8} {'FF max':>8}")
    for key in keys:
        slow_mean, slow_low, slow_high, count = summaries["SS"][key]
        fast_mean, fast_low, fast_high, _ = summaries["FF"][key]
        print(f"{key[0]:<9} {key[1]:<{width}} {count:>6} {slow_mean:>8.1f} {slow_low:>8.1f} {slow_high:>8.1f}"
              f" {fast_mean:>8.1f} {fast_low:>8.1f} {fast_high:>8.1f}")
    print()

    # Pair table, worst change first
    rows = []
    for (clock, launch_group, capture_group), count in pairs.items():
        slow_skew = summaries["SS"][(clock, capture_group)][0] - summaries["SS"][(clock, launch_group)][0]
        fast_skew = summaries["FF"][(clock, capture_group)][0] - summaries["FF"][(clock, launch_group)][0]
        rows.append((clock, launch_group, capture_group, count, tenths(slow_skew), tenths(fast_skew),
                     tenths(fast_skew - slow_skew)))
    rows.sort(key=lambda row: (-abs(row[6]), row[0], row[1], row[2]))
    print("skew: capture mean minus launch mean (ps), paths are launch-capture instance pairs")
    print(f"{'clock':<9} {'launch group':<{width}} {'capture group':<{width}} {'paths':>6}"
          f" {'SS skew':>8} {'FF skew':>8} {'change':>8}")
    for clock, launch_group, capture_group, count, slow_skew, fast_skew, change in rows:
        print(f"{clock:<9} {launch_group:<{width}} {capture_group:<{width}} {count:>6}"
              f" {slow_skew:>8.1f} {fast_skew:>8.1f} {change:>+8.1f}")
    print()

    worst = rows[0]
    over = sum(1 for row in rows if abs(row[6]) > AIM_PS)
    print(f"skew: {len(keys)} groups and {len(rows)} group pairs, leaving out {inside} instance pairs inside "
          f"one group and {across} between clocks")
    falling = sum(1 for sink in slow.sinks.values() if sink["edge"] != "rise")
    if falling:
        print(f"skew: {falling} sinks take the rise at their pin from the clock's falling edge")
    print(f"skew: worst change {worst[6]:+.1f} ps ({worst[1]} to {worst[2]}), "
          f"{over} pairs change by more than {AIM_PS:.0f} ps")
    print(f"FIGURE skew_worst_change_ps {abs(worst[6]):.1f}")
    print(f"FIGURE skew_pairs_over_30ps {over}")
    print(f"PASS skew: {len(rows)} group pairs timed at SS and FF, worst change {abs(worst[6]):.1f} ps")


if __name__ == "__main__":
    main()
