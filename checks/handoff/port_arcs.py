#!/usr/bin/env python3
"""Port arcs of the engine's Liberty against the same arcs measured flat."""
import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    ("sample link", re.compile(r"^smp_")),
    ("result link", re.compile(r"^res_")),
    ("AFC link", re.compile(r"^afc_")),
    ("scan", re.compile(r"^scan_")),
]
KINDS = ("setup", "hold", "clock_to_output")
TIMING_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "rising_edge": ("clock_to_output", "rise"), "falling_edge": ("clock_to_output", "fall"),
}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"unreadable text at offset {position}")
            return
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif symbol:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        index += 1
        return stream[index - 1]

    def parse_body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("symbol", "}"):
                return
            if kind != "word":
                raise LibertyError(f"unexpected '{value}' in {group.kind}")
            name = value
            kind, value = take()
            if value == ":":
                words = []
                while True:
                    kind, value = take()
                    if value == ";" or (kind, value) == ("symbol", "}"):
                        break
                    words.append(value)
                group.attributes[name] = " ".join(words)
                if value == "}":
                    return
            elif value == "(":
                args = []
                while True:
                    kind, value = take()
                    if value == ")":
                        break
                    if value != ",":
                        args.append(value)
                if index < len(stream) and stream[index] == ("symbol", "{"):
                    take()
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index] == ("symbol", ";"):
                        take()
                    group.attributes[name] = args
            else:
                raise LibertyError(f"unexpected '{value}' after {name}")

    kind, name = take()
    if name != "library":
        raise LibertyError("no library group")
    take()
    args = []
    while True:
        kind, value = take()
        if value == ")":
            break
        args.append(value)
    take()
    library = Group("library", args)
    parse_body(library)
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(group, load):
    values = numbers(group.attributes["values"])
    if "index_1" not in group.attributes:
        if len(values) != 1:
            raise LibertyError(f"{group.kind} without an index has {len(values)} values")
        return values[0]
    index = numbers(group.attributes["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise LibertyError(f"{group.kind} has {len(index)} indices and {len(values)} values")
    # Linear between the two nearest points, and beyond the table's ends
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_arcs(path, loads):
    library = parse_liberty(open(path).read())
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in {path}, expected one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [child for child in group.groups if child.kind == "pin"]
    arcs = {}
    for pin in pins:
        port = pin.args[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            timing_type = timing.attributes.get("timing_type")
            if timing_type not in TIMING_TYPES:
                continue
            kind, clock_edge = TIMING_TYPES[timing_type]
            clock = timing.attributes.get("related_pin")
            tables = {group.kind: group for group in timing.groups}
            for data_edge in ("rise", "fall"):
                name = f"{data_edge}_constraint" if kind != "clock_to_output" else f"cell_{data_edge}"
                if name not in tables:
                    continue
                if kind == "clock_to_output":
                    if port not in loads:
                        raise LibertyError(f"no load for output {port}")
                    value = table_value(tables[name], loads[port])
                else:
                    value = table_value(tables[name], 0.0)
                arcs[(kind, port, clock, clock_edge, data_edge)] = value
    return arcs


def flat_arcs(path):
    arcs = {}
    loads = {}
    ports = []
    done = False
    for line in open(path):
        fields = line.split()
        if line.startswith("ARC "):
            if len(fields) != 9:
                raise LibertyError(f"unreadable line in {path}: {line.strip()}")
            kind, port, clock, clock_edge, data_edge, value, via, point = fields[1:]
            arcs[(kind, port, clock, clock_edge, data_edge)] = (float(value), via, point)
        elif line.startswith("LOAD "):
            loads[fields[1]] = float(fields[2])
        elif line.startswith("PORT "):
            ports.append(fields[1])
        elif line.startswith("port arcs: done"):
            done = True
        elif line.startswith("Error"):
            raise LibertyError(f"{path}: {line.strip()}")
    if not done:
        raise LibertyError(f"{path} did not finish")
    return arcs, loads, ports


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="log of checks/handoff/port_arcs.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        flat, loads, ports = flat_arcs(args.flat)
        model = liberty_arcs(args.liberty, loads)
    except (OSError, LibertyError, KeyError, ValueError) as error:
        print(f"FAIL port arcs {args.corner}: {error}")
        sys.exit(1)

    model = {key: value for key, value in model.items() if group_of(key[1])}
    if not flat or not model:
        print(f"FAIL port arcs {args.corner}: {len(model)} Liberty arcs and {len(flat)} flat arcs")
        sys.exit(1)

    failures = []
    rows = defaultdict(list)
    for key in sorted(set(flat) | set(model)):
        kind, port, clock, clock_edge, data_edge = key
        name = f"{kind} {port} {clock} {clock_edge} {data_edge}"
        if key not in model:
            failures.append(f"{name}: flat {flat[key][0]:.1f} ps, no arc in the Liberty")
            continue
        if key not in flat:
            failures.append(f"{name}: Liberty {model[key]:.1f} ps, no path in the flat design")
            continue
        value, via, point = flat[key]
        difference = model[key] - value
        rows[(group_of(port), kind)].append((abs(difference), difference, model[key], value, via, name, point))
        if abs(difference) > args.tolerance:
            failures.append(f"{name}: Liberty {model[key]:.1f} ps, flat {value:.1f} ps ({point})")

    print(f"port arcs at {args.corner}: Liberty {args.liberty} against the flat design, tolerance "
          f"{args.tolerance:g} ps; clock-to-output at each port's SDC load")
    print("port arcs: both without derates, which write_timing_model sets aside; an estimate rests on the "
          "tile's abstract or an SRAM's typical-only model")
    print(f"{'group':<12} {'arc':<16} {'arcs':>5} {'worst Liberty':>14} {'worst flat':>11} {'largest diff':>13}  basis")
    for group, _ in GROUPS:
        for kind in KINDS:
            entries = rows.get((group, kind))
            if not entries:
                print(f"{group:<12} {kind:<16} {0:>5} {'none':>14} {'none':>11} {'':>13}")
                continue
            worst_model = max(entry[2] for entry in entries)
            worst_flat = max(entry[3] for entry in entries)
            largest = max(entries)
            vias = sorted({entry[4] for entry in entries} - {"top"})
            basis = f"estimate ({', '.join(vias)})" if vias else "top netlist"
            print(f"{group:<12} {kind:<16} {len(entries):>5} {worst_model:>14.1f} {worst_flat:>11.1f} "
                  f"{largest[1]:>+13.2f}  {basis}")
            tag = f"{group.split()[0].lower()}_{kind}_{args.corner.lower()}"
            print(f"FIGURE handoff_{tag}_worst_ps {worst_model:.1f}")
            print(f"FIGURE handoff_{tag}_diff_ps {largest[1]:.2f}")

    silent = sorted(port for port in ports if group_of(port) and not any(key[1] == port for key in flat))
    if silent:
        print(f"port arcs: no arc in either view at {len(silent)} ports: {' '.join(silent)}")
    for failure in failures:
        print(f"port arcs: {failure}")
    if failures:
        print(f"FAIL port arcs {args.corner}: {len(failures)} arcs differ or are missing")
        sys.exit(1)
    print(f"PASS port arcs {args.corner}: every Liberty arc within {args.tolerance:g} ps of the flat design")


if __name__ == "__main__":
    main()
