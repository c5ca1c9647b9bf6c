#!/usr/bin/env python3
"""Power of each load, the idle and partial-load ratios, and the top against a tile."""

import argparse
import json
import re
import sys

LIMITS = {"idle": 0.15, "partial": 0.30}
WINDOW_CYCLES = 50000

# Warnings that leave nothing unread: Liberty timing groups on output pins,
# and the tap cells, which have no Liberty view and no pins.
ALLOWED_WARNINGS = {"1212", "198"}

# Drivers that may lack parasitics, and pins that may lack activity: SRAM
# outputs that nothing reads, tie cells, and the clock tree's dummy loads,
# whose outputs have no net
UNLOADED_DRIVERS = [re.compile(r"/u_mem/rd_out\[\d+\]$"), re.compile(r"/_\d+_/[LH]$"),
                    re.compile(r"(^|/)clkload\d+/Y$")]


class Unread(Exception):
    pass


def figures(text):
    values = {}
    for name, value in re.findall(r"(?m)^FIGURE (power_start_ns|power_end_ns) (\d+)\s*$", text):
        if name in values:
            raise Unread(f"{name} printed twice")
        values[name] = int(value)
    for name in ("power_start_ns", "power_end_ns"):
        if name not in values:
            raise Unread(f"no FIGURE {name}")
    return values["power_start_ns"], values["power_end_ns"]


def bench_passed(text, what):
    if re.search(r"BENCH FAIL|%Error|%Fatal|POWER ERROR", text):
        line = re.search(r"(?m)^.*(BENCH FAIL|%Error|%Fatal|POWER ERROR).*$", text).group(0)
        raise Unread(f"{what}: {line.strip()}")
    if not re.search(r"(?m)^BENCH PASS\s*$", text):
        raise Unread(f"{what}: no BENCH PASS")


def read_sta_log(text):
    for number in re.findall(r"(?m)^Warning (\d+):", text):
        if number not in ALLOWED_WARNINGS:
            line = re.search(rf"(?m)^Warning {number}:.*$", text).group(0)
            raise Unread(f"STA: {line}")
    error = re.search(r"(?m)^(Error|\[ERROR).*$", text)
    if error:
        raise Unread(f"STA: {error.group(0)}")

    match = re.search(r"Annotated (\d+) pin activities", text)
    if not match or int(match.group(1)) == 0:
        raise Unread("STA: no pin activity annotated from the SAIF")
    annotated = int(match.group(1))
    match = re.search(r"(?m)^unannotated\s+(\d+)\s*$", text)
    if not match:
        raise Unread("STA: no activity annotation report")
    unannotated = int(match.group(1))
    if unannotated:
        match = re.search(r"Unannotated pins:\n((?: .*\n)*)", text)
        pins = [line.strip() for line in match.group(1).splitlines() if line.strip()] if match else []
        if len(pins) != unannotated:
            raise Unread(f"STA: {unannotated} pins without activity from the SAIF, {len(pins)} listed")
        missing = [name for name in pins if not any(pattern.search(name) for pattern in UNLOADED_DRIVERS)]
        if missing:
            raise Unread(f"STA: {len(missing)} pins without activity from the SAIF, first {missing[0]}")

    match = re.search(r"Found (\d+) unannotated drivers\.\n((?: .*\n)*)", text)
    if not match:
        raise Unread("STA: no parasitic annotation report")
    drivers = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    if len(drivers) != int(match.group(1)):
        raise Unread("STA: parasitic annotation report cut short")
    loads = {name: int(count) for name, count in
             re.findall(r"(?m)^power: unannotated driver (\S+) loads (\d+)\s*$", text)}
    missing = [name for name in drivers
               if not any(pattern.search(name) for pattern in UNLOADED_DRIVERS) and loads.get(name) != 0]
    if missing:
        raise Unread(f"STA: {len(missing)} drivers without parasitics, first {missing[0]}")
    match = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not match or int(match.group(1)) != 0:
        raise Unread("STA: partially annotated drivers")
    return annotated, len(drivers)


def load_power(prefix):
    with open(prefix + ".json") as stream:
        groups = json.load(stream)
    with open(prefix + ".tiles.json") as stream:
        tiles = json.load(stream)
    if len(tiles) != 8:
        raise Unread(f"{len(tiles)} tiles in the instance report, 8 expected")
    total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    tile_power = [tile["total"] for tile in tiles]
    return {
        "total": total,
        "tiles": sum(tile_power),
        "tile_max": max(tile_power),
        "tile_mean": sum(tile_power) / len(tile_power),
        "top": total - sum(tile_power),
        "clock": groups["Clock"]["total"],
        "macro": groups["Macro"]["total"],
    }


def load_leakage(prefix):
    with open(prefix + ".log") as stream:
        text = stream.read()
    error = re.search(r"(?m)^(Error|\[ERROR).*$", text)
    if error:
        raise Unread(f"STA: {error.group(0)}")
    with open(prefix + ".json") as stream:
        groups = json.load(stream)
    with open(prefix + ".tiles.json") as stream:
        tiles = json.load(stream)
    if len(tiles) != 8:
        raise Unread(f"{len(tiles)} tiles in the instance report, 8 expected")
    total = groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"]
    if total <= 0:
        raise Unread("no standard-cell leakage reported")
    tile_leakage = [tile["leakage"] for tile in tiles]
    return {"total": total, "tiles": sum(tile_leakage), "tile_max": max(tile_leakage),
            "top": total - sum(tile_leakage)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--load", nargs=2, action="append", metavar=("NAME", "RUN"), required=True)
    parser.add_argument("--leakage", action="append", default=[], metavar="CORNER")
    arguments = parser.parse_args()

    print(f"Standard-cell power at TT, {arguments.stage}")
    print("SRAM macro power is left out. Clock is the clock network's share of the total.")
    print()
    header = f"{'load':8} {'run':16} {'window ns':>17} {'cycles':>7} {'total mW':>9} {'top mW':>8} {'tiles mW':>9} {'clock mW':>9} {'SRAM mW':>8}"
    print(header)

    failures = []
    power = {}
    for name, run in arguments.load:
        try:
            with open(f"{arguments.build}/rtl/{name}.log") as stream:
                rtl = stream.read()
            bench_passed(rtl, f"{name} RTL run")
            start, end = figures(rtl)
            cycles = (end - start) / arguments.period_ns
            if not 0 < cycles < WINDOW_CYCLES:
                raise Unread(f"window of {cycles:.0f} core cycles, limit under {WINDOW_CYCLES}")

            with open(f"{arguments.build}/gate/{name}.log") as stream:
                gate = stream.read()
            bench_passed(gate, f"{name} gate-level run")
            if figures(gate) != (start, end):
                raise Unread(f"gate-level window {figures(gate)} differs from the RTL window {(start, end)}")
            if not re.search(r"(?m)^POWER WINDOW \d+ \d+ ps$", gate):
                raise Unread("the gate-level run wrote no SAIF window")

            with open(f"{arguments.build}/{name}.sta.log") as stream:
                read_sta_log(stream.read())
            result = load_power(f"{arguments.build}/{name}.power")
        except (OSError, ValueError, KeyError, Unread) as error:
            failures.append(f"{name}: {error}")
            print(f"{name:8} {run:16} not measured: {error}")
            continue
        power[name] = result
        print(f"{name:8} {run:16} {start:>8}-{end:<8} {cycles:>7.0f} {1e3 * result['total']:>9.3f}"
              f" {1e3 * result['top']:>8.3f} {1e3 * result['tiles']:>9.3f} {1e3 * result['clock']:>9.3f}"
              f" {1e3 * result['macro']:>8.3f}")

    print()
    if "full" in power:
        full = power["full"]["total"]
        for name, limit in LIMITS.items():
            if name not in power:
                print(f"{name} / full: not measured")
                continue
            ratio = power[name]["total"] / full
            verdict = "PASS" if ratio <= limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{name} / full {100 * ratio:.1f}% over {100 * limit:.0f}%")
            print(f"{name + ' / full':16} {100 * ratio:6.1f}%   limit {100 * limit:.0f}%   {verdict}")
        if "idle" in power:
            top = power["idle"]["top"]
            tile = power["full"]["tile_mean"]
            verdict = "PASS" if top < tile else "FAIL"
            if verdict == "FAIL":
                failures.append("the top's own idle power is not below one tile's full-load power")
            print(f"top's own power in idle {1e3 * top:.3f} mW against one tile at full load"
                  f" {1e3 * tile:.3f} mW (largest {1e3 * power['full']['tile_max']:.3f} mW)   {verdict}")
    else:
        print("no ratio: full load not measured")
        failures.append("full load not measured")

    if arguments.leakage:
        print()
        print("Standard-cell leakage at each corner, full load's signal probabilities, SRAMs left out")
        print(f"{'corner':8} {'engine mW':>10} {'top mW':>8} {'tiles mW':>9} {'one tile mW':>12}")
    for corner in arguments.leakage:
        try:
            leakage = load_leakage(f"{arguments.build}/leakage_{corner}")
        except (OSError, ValueError, KeyError, Unread) as error:
            failures.append(f"leakage at {corner}: {error}")
            print(f"{corner:8} not measured: {error}")
            continue
        print(f"{corner:8} {1e3 * leakage['total']:>10.3f} {1e3 * leakage['top']:>8.3f} {1e3 * leakage['tiles']:>9.3f}"
              f" {1e3 * leakage['tile_max']:>12.3f}")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("POWER FAIL")
        return 1
    print(f"POWER PASS ({arguments.stage})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
