#!/usr/bin/env python3
"""Scan shift check: netlist preparation and the comparison of the shifted bits."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

TILE = "cse_tile"
TILES_IN_ROW = 4
TILE_ROWS = [[f"u_tile{row * TILES_IN_ROW + place}" for place in range(TILES_IN_ROW)] for row in range(2)]
TILE_CHAINS = 8
TOP_CHAINS = 17
MARGIN_CYCLES = 256
LEAST_COMPARED = 128
MOST_ELEMENTS = 100000


def fail(message):
    print(f"scan: {message}")
    print("FAIL scan")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                current = int(words[1])
                chains[current] = {"stated": int(words[2]), "flops": []}
            elif current is not None and len(words) == 1 and line.startswith(" "):
                chains[current]["flops"].append(words[0].replace("\\", ""))
            else:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for index, chain in chains.items():
        if chain["stated"] != len(chain["flops"]):
            fail(f"{path}: chain {index} states {chain['stated']} flops and lists {len(chain['flops'])}")
    return {index: chain["flops"] for index, chain in chains.items()}


def expected_chains(level, tile_chains, top_chains):
    tile = read_chains(tile_chains)
    if sorted(tile) != list(range(TILE_CHAINS)):
        fail(f"{tile_chains}: chains {sorted(tile)}, expected 0 to {TILE_CHAINS - 1}")
    if level == "tile":
        return tile, None
    top = read_chains(top_chains)
    if sorted(top) != list(range(TOP_CHAINS)):
        fail(f"{top_chains}: chains {sorted(top)}, expected 0 to {TOP_CHAINS - 1}")
    return tile, top


def expected_lengths(level, tile_chains, top_chains):
    tile, top = expected_chains(level, tile_chains, top_chains)
    if level == "tile":
        return {index: len(flops) for index, flops in tile.items()}

    # Chains 0 to 15 pass through the same tile chain of the four tiles of
    # their row before the top's own flops. The lockup latches add no cycle.
    lengths = {}
    for index, flops in top.items():
        through_tiles = TILES_IN_ROW * len(tile[index % TILE_CHAINS]) if index < 2 * TILE_CHAINS else 0
        lengths[index] = len(flops) + through_tiles
    return lengths


def prepare(arguments):
    design = netlist.Design(arguments.netlist, arguments.models)
    stubs = {}
    missing = set()
    for module in design.modules.values():
        for master, name, pins in module.instances:
            if master in design.models:
                continue
            if pins:
                missing.add(master)
            else:
                stubs[master] = True
    if missing:
        fail(f"no simulation model for {', '.join(sorted(missing))}")

    with open(arguments.stubs, "w") as handle:
        handle.write("// Physical-only cells without pins\n")
        for master in sorted(stubs):
            handle.write(f"module {master}();\nendmodule\n")

    faults = []
    for name in design.modules:
        for bit in design.graph(name).multiple_drivers():
            faults.append(f"{name} {bit}")
    with open(arguments.faults, "w") as handle:
        handle.write("".join(f"{fault}\n" for fault in faults))
    cells = sum(len(module.instances) for module in design.modules.values())
    print(f"scan: {cells} instances in {len(design.modules)} modules, "
          f"{len(stubs)} physical-only masters, {len(faults)} nets with several drivers")


def cycles(arguments):
    lengths = expected_lengths(arguments.level, arguments.tile_chains, arguments.top_chains)
    print(max(lengths.values()) + MARGIN_CYCLES)


# Stitching in the netlist
# Each chain is walked back from its scan_out bit to scan_in, through
# buffers, inverters and lockup latches, flop by flop and tile by tile. The
# walk gives the order to compare with the chain files and the inversions
# that the shifted bits must show: one for every flop that passes on its QN,
# and one for every inverter on the way. The top's core chains end in an
# RTL register (chain_end), whose port is its Q made by an inverter after
# QN, so those chains invert one time less than their length suggests.
def source_of(graph, bit):
    inverters = 0
    latches = []
    for _ in range(1000):
        if bit.startswith("1'b"):
            return {"kind": "constant", "bit": bit, "inverters": inverters, "latches": latches}
        drivers = graph.drivers.get(bit, [])
        if len(drivers) != 1:
            return {"kind": "drivers", "bit": bit, "count": len(drivers), "inverters": inverters, "latches": latches}
        entry = drivers[0]
        if entry[0] == "port":
            return {"kind": "port", "bit": bit, "inverters": inverters, "latches": latches}
        if entry[0] == "assign":
            bit = entry[1]
            continue
        _, index, pin, offset = entry
        master, name, pins = graph.instance(index)
        if netlist.BUFFER.match(master) and "A" in pins:
            inverters += master.startswith(("INV", "CKINV"))
            bit = pins["A"][0]
        elif netlist.LATCH.match(master) and pin == "Q":
            latches.append(name)
            bit = pins["D"][0]
        else:
            return {"kind": "cell", "master": master, "name": name, "pin": pin, "offset": offset, "pins": pins,
                    "inverters": inverters, "latches": latches}
    return {"kind": "loop", "bit": bit, "inverters": inverters, "latches": latches}


def describe(found):
    if found["kind"] == "cell":
        return f"{found['name']}/{found['pin']} ({found['master']})"
    if found["kind"] == "drivers":
        return f"net {found['bit']} with {found['count']} drivers"
    return f"{found['kind']} {found['bit']}"


def walk_chain(design, module, chain, tile_walks):
    """Elements of one chain in shift order, its inversions and its faults."""
    graph = design.graph(module)
    elements = []
    inversions = 0
    faults = []
    links = []
    bit = f"scan_out[{chain}]"
    while len(elements) <= MOST_ELEMENTS:
        found = source_of(graph, bit)
        inversions += found["inverters"]
        links.append(found)
        if found["kind"] == "port":
            if found["bit"] != f"scan_in[{chain}]":
                faults.append(f"chain {chain} starts at port {found['bit']}")
            break
        if found["kind"] != "cell":
            faults.append(f"chain {chain} reaches {describe(found)} after {len(elements)} elements")
            break
        model = design.models[found["master"]]
        if "SI" in model.ports and found["pin"] in ("QN", "Q"):
            elements.append(("flop", found["name"]))
            inversions += found["pin"] == "QN"
            bit = found["pins"]["SI"][0]
        elif tile_walks is not None and found["master"] == TILE and found["pin"] == "scan_out":
            tile_chain = int(model.port_bits("scan_out")[found["offset"]].split("[")[1].rstrip("]"))
            elements.append(("tile", found["name"], tile_chain))
            inversions += tile_walks[tile_chain]["inversions"]
            offset = model.port_bits("scan_in").index(f"scan_in[{tile_chain}]")
            bit = found["pins"]["scan_in"][offset]
        else:
            faults.append(f"chain {chain} reaches {describe(found)} after {len(elements)} elements")
            break
    else:
        faults.append(f"chain {chain} does not reach scan_in within {MOST_ELEMENTS} elements")

    # A latch belongs on each link that leaves a tile, and nowhere else.
    # Counted from the chain's end, link n carries the output of element n.
    inverted_links = []
    for position, found in enumerate(links):
        source = elements[position][1] if position < len(elements) else f"scan_in[{chain}]"
        target = f"scan_out[{chain}]" if position == 0 else elements[position - 1][1]
        leaves_tile = position < len(elements) and elements[position][0] == "tile"
        if len(found["latches"]) != int(leaves_tile):
            faults.append(f"chain {chain}: {len(found['latches'])} latches from {source} to {target}, "
                          f"expected {int(leaves_tile)}")
        if found["inverters"]:
            inverted_links.append((source, target, found["inverters"]))
    elements.reverse()
    inverted_links.reverse()
    return {"elements": elements, "inversions": inversions, "faults": faults, "inverted_links": inverted_links,
            "latches": sum(len(found["latches"]) for found in links)}


def first_difference(chain, found, listed):
    for position, (name, expected) in enumerate(zip(found, listed)):
        if name != expected:
            return f"chain {chain}: flop {position} is {name} in the netlist and {expected} in the chain file"
    if len(found) != len(listed):
        return f"chain {chain}: {len(found)} flops in the netlist and {len(listed)} in the chain file"
    return None


def stitching(arguments, tile_chains, top_chains):
    """Walks of every chain of the level, checked against the chain files."""
    design = netlist.Design(arguments.netlist, arguments.models)
    if TILE not in design.modules:
        fail(f"no module {TILE} in {' '.join(arguments.netlist)}")
    faults = []
    tile_walks = {}
    for chain, listed in tile_chains.items():
        walk = walk_chain(design, TILE, chain, None)
        tile_walks[chain] = walk
        faults += [f"{TILE} {fault}" for fault in walk["faults"]]
        difference = first_difference(chain, [element[1] for element in walk["elements"]], listed)
        if difference and not walk["faults"]:
            faults.append(f"{TILE} {difference}")
    if arguments.level == "tile":
        return tile_walks, faults

    if "cse_top" not in design.modules:
        fail(f"no module cse_top in {' '.join(arguments.netlist)}")
    top_walks = {}
    for chain, listed in top_chains.items():
        walk = walk_chain(design, "cse_top", chain, tile_walks)
        top_walks[chain] = walk
        faults += walk["faults"]
        tiles = [element for element in walk["elements"] if element[0] == "tile"]
        flops = [element[1] for element in walk["elements"] if element[0] == "flop"]
        if chain < 2 * TILE_CHAINS:
            expected = [(name, chain % TILE_CHAINS) for name in TILE_ROWS[chain // TILE_CHAINS]]
        else:
            expected = []
        if [(name, tile_chain) for _, name, tile_chain in tiles] != expected or walk["elements"][:len(tiles)] != tiles:
            found = ", ".join(f"{name} chain {tile_chain}" for _, name, tile_chain in tiles) or "no tile"
            faults.append(f"chain {chain} passes {found} ahead of its own flops, expected "
                          + (", ".join(f"{name} chain {tile_chain}" for name, tile_chain in expected) or "no tile"))
        difference = first_difference(chain, flops, listed)
        if difference and not walk["faults"]:
            faults.append(difference)
    return top_walks, faults


def measure(inputs, outputs):
    """Smallest shift length and inversion that explain every bit after it."""
    straight = "".join(inputs)
    inverted = straight.translate(str.maketrans("01", "10"))
    observed = "".join(outputs)
    total = len(observed)
    for length in range(1, total - LEAST_COMPARED + 1):
        window = observed[length:]
        if window == straight[:total - length]:
            return length, False
        if window == inverted[:total - length]:
            return length, True
    return None, None


def compare(arguments):
    tile_chains, top_chains = expected_chains(arguments.level, arguments.tile_chains, arguments.top_chains)
    lengths = expected_lengths(arguments.level, arguments.tile_chains, arguments.top_chains)
    count = len(lengths)

    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    ended = False
    with open(arguments.log) as handle:
        for line in handle:
            if line.startswith("SHIFT END"):
                ended = True
                continue
            if not line.startswith("SHIFT "):
                continue
            words = line.split()
            if len(words) != 4 or len(words[2]) != count or len(words[3]) != count:
                fail(f"{arguments.log}: cannot read '{line.rstrip()}'")
            for chain in range(count):
                inputs[chain].append(words[2][count - 1 - chain])
                outputs[chain].append(words[3][count - 1 - chain].lower())
    if not ended:
        fail(f"{arguments.log}: the simulation did not finish")
    total = len(inputs[0])
    if total < max(lengths.values()) + LEAST_COMPARED:
        fail(f"{arguments.log}: {total} cycles, too few for chains of up to {max(lengths.values())}")

    failed = []
    with open(arguments.faults) as handle:
        faults = [line.strip() for line in handle if line.strip()]
    for fault in faults:
        print(f"scan: net {fault} has several drivers")
        failed.append(fault)

    walks, stitch_faults = stitching(arguments, tile_chains, top_chains)
    for fault in stitch_faults:
        print(f"scan: {fault}")
    failed += stitch_faults
    for chain, walk in walks.items():
        for source, target, inverters in walk["inverted_links"]:
            print(f"scan: chain {chain} has {inverters} inverter{'s' if inverters > 1 else ''} from {source} to {target}")

    print(f"{'chain':>5} {'tiles':>8} {'latches':>7} {'length':>7} {'shifted':>7} {'inverts':>7} {'inverted':>8} "
          f"{'compared':>8}  result")
    for chain in range(count):
        walk = walks[chain]
        tiles = "-".join(element[1].removeprefix("u_tile") for element in walk["elements"] if element[0] == "tile")
        expected = lengths[chain]
        inverts = walk["inversions"] % 2 == 1
        prefix = f"{chain:>5} {tiles or '-':>8} {walk['latches']:>7} {expected:>7}"
        length, inverted = measure(inputs[chain], outputs[chain])
        if length is None:
            window = "".join(outputs[chain][expected:])
            sent = "".join(inputs[chain][:total - expected])
            wrong = sum(1 for seen, bit in zip(window, sent) if seen != (str(1 - int(bit)) if inverts else bit))
            unknown = window.count("x") + window.count("z")
            print(f"{prefix} {'none':>7} {'yes' if inverts else 'no':>7} {'-':>8} {len(window):>8}  FAIL, at the "
                  f"expected length {wrong} of {len(window)} bits differ ({unknown} unknown)")
            failed.append(f"chain {chain}")
            continue
        good = length == expected and inverted == inverts and not walk["faults"]
        print(f"{prefix} {length:>7} {'yes' if inverts else 'no':>7} {'yes' if inverted else 'no':>8} "
              f"{total - length:>8}  {'pass' if good else 'FAIL'}")
        if not good:
            failed.append(f"chain {chain}")

    flops = sum(lengths.values())
    print(f"FIGURE scan_{arguments.level}_chains {count}")
    print(f"FIGURE scan_{arguments.level}_flops {flops}")
    if failed:
        print(f"FAIL scan {arguments.level}: {len(failed)} faults ({', '.join(failed[:6])})")
        sys.exit(1)
    print(f"PASS scan {arguments.level}: {count} chains, {flops} flops, stitched as the chain files list them, "
          f"every pattern bit out at the expected length and inversion")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--netlist", nargs="+", required=True)
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--stubs", required=True)
    step.add_argument("--faults", required=True)

    for name in ("cycles", "compare"):
        step = commands.add_parser(name)
        step.add_argument("--level", choices=("tile", "top"), required=True)
        step.add_argument("--tile-chains", required=True)
        step.add_argument("--top-chains")
        if name == "compare":
            step.add_argument("--log", required=True)
            step.add_argument("--faults", required=True)
            step.add_argument("--netlist", nargs="+", required=True)
            step.add_argument("--models", nargs="+", required=True)

    arguments = parser.parse_args()
    if getattr(arguments, "level", None) == "top" and not arguments.top_chains:
        parser.error("--top-chains is needed at the top")
    try:
        {"prepare": prepare, "cycles": cycles, "compare": compare}[arguments.command](arguments)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
