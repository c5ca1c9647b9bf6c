# Placed cells coloured by unit, with the unit figures (openroad -python)
import argparse
import collections
import re
import statistics

import odb
import klayout.db as kdb
import klayout.lay as klay

# Units by instance name
# The tile is synthesized flat, so only its flops and clock gates carry a
# unit name. Its other cells are given the unit of the nearest flop that
# they feed (see cone_units), and its own flops (the T1 port registers)
# count as others.
BUFFER_NAME = r"(place|input|output|load_slew|wire|rebuffer|split|clkbuf|clkload|delaybuf|hold|cts_)[^/]*$"
UNITS = {
    "top": [
        ("u_link_rx", r"u_link_rx/", "#1f77b4"),
        ("u_parser", r"u_parser/", "#ff7f0e"),
        ("u_history", r"u_history/", "#d62728"),
        ("u_bcast", r"u_bcast/", "#9467bd"),
        ("u_cand_arb", r"u_cand_arb/", "#2ca02c"),
        ("u_combiner", r"u_combiner/", "#8c564b"),
        ("u_refiner", r"u_refiner/", "#17becf"),
        ("u_link_tx", r"u_link_tx/", "#e377c2"),
        ("buffers", BUFFER_NAME, "#404040"),
        ("others", r"", "#bcbd22"),
    ],
    "tile": [
        ("lane 0", r"g_lane\[0\]", "#1f77b4"),
        ("lane 1", r"g_lane\[1\]", "#17becf"),
        ("lane 2", r"g_lane\[2\]", "#2ca02c"),
        ("lane 3", r"g_lane\[3\]", "#bcbd22"),
        ("lane 4", r"g_lane\[4\]", "#9467bd"),
        ("lane 5", r"g_lane\[5\]", "#aec7e8"),
        ("rotator", r"u_rotator\.", "#d62728"),
        ("energy", r"u_energy\.", "#ff7f0e"),
        ("candidate FIFO", r"u_fifo\.", "#8c564b"),
        ("sequencer", r"u_lane_seq\.", "#e377c2"),
        ("config", r"u_cfg\.", "#000080"),
        ("buffers", BUFFER_NAME, "#404040"),
        ("others", r"", "#a0a0a0"),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(UNITS), required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--paths", nargs="*", default=[], help="timing reports of report_checks")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def microns(value):
    return value / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# Cells and macros
units = UNITS[args.level]
unit_of = {}
cells = []
macros = []
physical = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        physical += 1
        continue
    name = plain(inst.getName())
    cells.append(inst)
    for label, pattern, _ in units[:-1]:
        if re.match(pattern, name):
            unit_of[inst.getName()] = label
            break


# Unnamed cells take the unit of the flops that their output cone reaches
# first, searched backwards from every named cell at once. Buffers pass the
# search on and stay buffers. Nets with more than 64 pins (clock, reset,
# scan enable) are not followed.
def cone_units():
    driver = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getITermCount() > 64:
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver[net.getName()] = iterm.getInst()
    for inst in cells:
        if inst.getName() not in unit_of and inst.getMaster().isSequential():
            unit_of[inst.getName()] = "others"
    frontier = [(inst, unit_of[inst.getName()]) for inst in cells if unit_of.get(inst.getName(), "buffers") != "buffers"]
    passed = set()
    found = 0
    while frontier:
        following = []
        for inst, label in frontier:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isInputSignal() or net.getName() not in driver:
                    continue
                source = driver[net.getName()]
                name = source.getName()
                if name in unit_of and unit_of[name] != "buffers":
                    continue
                if name in unit_of:
                    if name not in passed:
                        passed.add(name)
                        following.append((source, label))
                    continue
                unit_of[name] = label
                found += 1
                following.append((source, label))
        frontier = following
    return found


by_cone = cone_units() if args.level == "tile" else 0
for inst in cells:
    unit_of.setdefault(inst.getName(), "others")

# A renamed unit would otherwise drop out of the picture unnoticed. Lanes 4
# and 5 exist only at five and six lanes.
found_units = set(unit_of.values())
missing = [label for label, _, _ in units
           if label not in found_units and label not in ("lane 4", "lane 5", "buffers", "others")]
if missing:
    raise SystemExit("unit_picture: no cells of %s in %s" % (", ".join(missing), args.odb))

# Unit figures
members = collections.defaultdict(list)
for inst in cells:
    members[unit_of[inst.getName()]].append(inst)

cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
row_area = sum(microns(row.getBBox().dx()) * microns(row.getBBox().dy()) for row in block.getRows())
density = cell_area / row_area


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


figures = {}
for label, _, _ in units:
    insts = members.get(label, [])
    if not insts:
        continue
    points = [centre(inst.getBBox()) for inst in insts]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in insts)
    figures[label] = {
        "cells": len(insts),
        "area": area,
        "box": (min(xs), min(ys), max(xs), max(ys)),
        "x": (percentile(xs, 0.1), percentile(xs, 0.5), percentile(xs, 0.9)),
        "y": (percentile(ys, 0.1), percentile(ys, 0.5), percentile(ys, 0.9)),
        "centroid": (statistics.fmean(xs), statistics.fmean(ys)),
        "guide": area / density,
    }


# Connections between units, macro pins and the level's pins
# Buffers are looked through, so a net group is every net joined by
# buffers. Its ends are units, macro pin groups (u_tile3 cand, u_hist0) and
# pin groups of the level (pins smp). For each pair of ends we count the
# groups and take the median half-perimeter of their ends. Groups with more
# than 64 ends (clock, reset, scan enable) are left out.
def pin_group(name):
    base = plain(name).split("[")[0]
    prefix = base.split("_")[0]
    return prefix if prefix in ("bc", "cfg", "cand", "smp", "res", "afc", "scan") else base


def macro_name(inst):
    parts = plain(inst.getName()).split("/")
    return parts[-2] if parts[-1] == "u_mem" else parts[-1]


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


group_of = {}


def root(net):
    while group_of.get(net, net) != net:
        net = group_of[net]
    return net


for inst in cells:
    if not is_buffer(inst):
        continue
    nets = [iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]
    for net in nets[1:]:
        group_of[root(net)] = root(nets[0])

groups = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if is_buffer(inst) and not inst.getMaster().isBlock():
            continue
        found, x, y = iterm.getAvgXY()
        point = (x / dbu, y / dbu) if found else centre(inst.getBBox())
        if inst.getMaster().isBlock():
            end = macro_name(inst)
            if inst.getMaster().getName() == "cse_tile":
                end += " " + pin_group(iterm.getMTerm().getName())
        else:
            end = unit_of.get(inst.getName(), "others")
        groups[root(net.getName())].append((end, point))
    for bterm in net.getBTerms():
        groups[root(net.getName())].append(("pins " + pin_group(bterm.getName()), centre(bterm.getBBox())))

links = collections.defaultdict(lambda: {"nets": 0, "points": [], "lengths": []})
for ends in groups.values():
    if len(ends) > 64:
        continue
    names = set(end for end, _ in ends)
    xs = [point[0] for _, point in ends]
    ys = [point[1] for _, point in ends]
    length = max(xs) - min(xs) + max(ys) - min(ys)
    for source in names & set(figures):
        for target in names - {source}:
            link = links[(source, target)]
            link["nets"] += 1
            link["points"] += [point for end, point in ends if end == target]
            link["lengths"].append(length)

# Places of the macros and pin groups, from the mean of their signal pins
places = collections.defaultdict(list)
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            found, x, y = iterm.getAvgXY()
            if found:
                name = macro_name(inst)
                if inst.getMaster().getName() == "cse_tile":
                    name += " " + pin_group(iterm.getMTerm().getName())
                places[name].append((x / dbu, y / dbu))
for bterm in block.getBTerms():
    if bterm.getSigType() == "SIGNAL":
        places["pins " + pin_group(bterm.getName())].append(centre(bterm.getBBox()))
places = {name: (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points))
          for name, points in places.items()}
reference_places = [name for name in sorted(places) if not name.startswith("u_tile") or name.endswith("cand")]

# Worst setup paths by unit pair, from report_checks text in the full or
# summary format; hold paths are skipped
plain_units = {plain(name): label for name, label in unit_of.items()}
plain_units.update({plain(inst.getName()): macro_name(inst) for inst in macros})


def path_end(name):
    for candidate in (name, name.rsplit("/", 1)[0]):
        if candidate in plain_units:
            return plain_units[candidate]
    return "pins"


pairs = {}
for report in args.paths:
    start = None
    end = None
    found = collections.defaultdict(list)
    with open(report) as text:
        for line in text:
            match = re.match(r"(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?[0-9.]+)$", line)
            if match:
                found[(path_end(match.group(1)), path_end(match.group(2)))].append(float(match.group(3)))
                continue
            match = re.match(r"(Startpoint|Endpoint): (\S+)", line)
            if match:
                if match.group(1) == "Startpoint":
                    start = match.group(2)
                else:
                    end = match.group(2)
                continue
            if line.startswith("Path Type: min"):
                start = None
                end = None
                continue
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \(", line)
            if match and start and end:
                found[(path_end(start), path_end(end))].append(float(match.group(1)))
                start = None
                end = None
    if not found:
        raise SystemExit("unit_picture: no setup path read from %s" % report)
    pairs[report] = found

# Table
with open(args.table, "w") as table:
    table.write("%s: %s, %d cells, %d taps and end caps, cell area %.0f um2 in %.0f um2 of rows (density %.3f)\n"
                % (args.level, args.odb, len(cells), physical, cell_area, row_area, density))
    if by_cone:
        table.write("%d of the cells without a unit name were given one by their output cone\n" % by_cone)
    table.write("\n%-16s %7s %8s %8s  %-27s %-23s %-23s %-15s\n" % (
        "unit", "cells", "area", "guide", "box (um)", "x 10/50/90%", "y 10/50/90%", "centroid"))
    for label, item in figures.items():
        table.write("%-16s %7d %8.1f %8.1f  %-27s %-23s %-23s %-15s\n" % (
            label, item["cells"], item["area"], item["guide"],
            "%.1f,%.1f-%.1f,%.1f" % item["box"], "%.1f/%.1f/%.1f" % item["x"],
            "%.1f/%.1f/%.1f" % item["y"], "%.1f,%.1f" % item["centroid"]))

    table.write("\nparts of the units with 40 cells or more (generate blocks and submodules)\n")
    table.write("%-36s %7s %8s  %-23s %-15s\n" % ("part", "cells", "area", "x 10/50/90%", "centroid"))
    for label, _, _ in units:
        parts = collections.defaultdict(list)
        for inst in members.get(label, []):
            match = re.match(r"[^/]+/((?:g_|u_)[^./]*)[./]", plain(inst.getName()))
            if match:
                parts[match.group(1)].append(inst)
        for part, insts in sorted(parts.items()):
            if len(insts) < 40:
                continue
            xs = [centre(inst.getBBox())[0] for inst in insts]
            ys = [centre(inst.getBBox())[1] for inst in insts]
            area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in insts)
            table.write("%-36s %7d %8.1f  %-23s %-15s\n" % (
                label + " " + part, len(insts), area,
                "%.1f/%.1f/%.1f" % (percentile(xs, 0.1), percentile(xs, 0.5), percentile(xs, 0.9)),
                "%.1f,%.1f" % (statistics.fmean(xs), statistics.fmean(ys))))

    table.write("\nManhattan distance (um) from each unit's centroid to the mean of the signal pins\n%-16s" % "unit")
    table.write("".join(" %10s" % name.replace("pins ", "").replace(" cand", "") for name in reference_places) + "\n")
    for label, item in figures.items():
        x, y = item["centroid"]
        table.write("%-16s" % label + "".join(
            " %10.1f" % (abs(places[name][0] - x) + abs(places[name][1] - y)) for name in reference_places) + "\n")

    table.write("\n%-16s %-18s %6s %12s %10s %10s\n" % ("unit", "joined to", "nets", "ends at", "distance", "median net"))
    order = [label for label, _, _ in units]
    for (source, target), link in sorted(links.items(), key=lambda item: (order.index(item[0][0]), -item[1]["nets"])):
        x = statistics.fmean(point[0] for point in link["points"])
        y = statistics.fmean(point[1] for point in link["points"])
        centroid = figures[source]["centroid"]
        table.write("%-16s %-18s %6d %12s %10.1f %10.1f\n" % (
            source, target, link["nets"], "%.1f,%.1f" % (x, y),
            abs(x - centroid[0]) + abs(y - centroid[1]), statistics.median(link["lengths"])))

    for report, found in pairs.items():
        table.write("\nworst setup paths by unit pair in %s\n%-16s %-16s %6s %10s\n" % (report, "from", "to", "paths", "slack"))
        for (start, end), slacks in sorted(found.items(), key=lambda item: min(item[1])):
            table.write("%-16s %-16s %6d %10.2f\n" % (start, end, len(slacks), min(slacks)))

# Picture
# Each unit has its own layer. Macros are drawn as outlines with their
# names in scalable letters, which KLayout's text generator has in upper
# case only. The legend stands to the right of the die in the viewer's own
# font, so that it keeps the names' case.
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(args.level)
die = block.getDieArea()
die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
unit_layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(units)}
outline = layout.layer(100, 0)
lettering = layout.layer(101, 0)
legend = layout.layer(102, 0)

for inst in cells:
    box = inst.getBBox()
    top.shapes(unit_layers[unit_of[inst.getName()]]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

generator = kdb.TextGenerator.default_generator()
letter = die_box.height() / dbu / 40 / (generator.height() * generator.dbu())
top.shapes(outline).insert(die_box)
for inst in macros:
    bounds = inst.getBBox()
    box = kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
    top.shapes(outline).insert(box)
    tile = inst.getMaster().getName() == "cse_tile"
    region = generator.text(macro_name(inst).replace("u_", ""), layout.dbu, letter * (1.0 if tile else 0.5))
    if region.bbox().width() > box.width():
        region = region.transformed(kdb.Trans(kdb.Trans.R90))
    top.shapes(lettering).insert(region.moved(box.center() - region.bbox().center()))

# Legend, one row of about 20 pixels each
pixel = die_box.width() / (args.width * 0.75)
row = int(20 * pixel)
x = die_box.right + 2 * row
y = die_box.top - row
for label, _, _ in units:
    if label not in figures:
        continue
    top.shapes(unit_layers[label]).insert(kdb.Box(x, y, x + int(0.7 * row), y + int(0.7 * row)))
    top.shapes(legend).insert(kdb.Text("%-15s %6d" % (label, figures[label]["cells"]), kdb.Trans(kdb.Vector(x + row, y))))
    y -= row
top.shapes(legend).insert(kdb.Text("unit, placed cells", kdb.Trans(kdb.Vector(x, y - row // 2))))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
layers = [("%d/0" % (index + 1), colour, 0) for index, (_, _, colour) in enumerate(units)]
layers += [("100/0", "#000000", 1), ("101/0", "#000000", 0), ("102/0", "#000000", 1)]
for source, colour, pattern in layers:
    node = klay.LayerPropertiesNode()
    node.source = source
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = row / dbu
frame = kdb.DBox(die_box.left / dbu - margin, die_box.bottom / dbu - margin, (x + 12 * row) / dbu, die_box.top / dbu + margin)
height = int(args.width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(args.png, args.width, height)
print("%s: %d cells in %d units, picture %s, table %s" % (args.level, len(cells), len(figures), args.png, args.table))
