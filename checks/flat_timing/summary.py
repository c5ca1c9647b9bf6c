#!/usr/bin/env python3
"""Table of the flat timing sessions, with the verdict."""
import re
import sys

SESSIONS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]
UNANNOTATED = re.compile(r"^Found (\d+) (partially )?unannotated drivers")
DRIVERS = re.compile(r"^UNANNOTATED found (\d+) listed (\d+) loaded (\d+)$")
LOADED = re.compile(r"^flat timing: unannotated driver (\S+) loads ([1-9]\d*)$")
RESULT = re.compile(r"^RESULT (\S+) (\S+) (\S+) wns (\S+) tns (\S+) violators (\d+) into_tile (\S+) out_of_tile (\S+)$")


def main():
    logs = sys.argv[1:]
    found = {}
    notes = set()
    errors = {}
    mismatch = set()
    drivers = {}
    loaded = []
    for log in logs:
        try:
            with open(log) as handle:
                for line in handle:
                    if line.startswith("Error") and log not in errors:
                        errors[log] = line.strip()
                    match = RESULT.match(line.strip())
                    if DRIVERS.match(line.strip()):
                        drivers[log] = tuple(int(value) for value in DRIVERS.match(line.strip()).groups())
                    elif LOADED.match(line.strip()):
                        loaded.append((log, *LOADED.match(line.strip()).groups()))
                    elif match:
                        found[match.groups()[:3]] = match.groups()[3:]
                    elif UNANNOTATED.match(line):
                        count, partly = UNANNOTATED.match(line).groups()
                        notes.add(f"leave {count} drivers {'partly ' if partly else ''}unannotated")
                        if partly and int(count) > 0:
                            mismatch.add(log)
                    elif line.startswith("flat timing: parasitics "):
                        notes.add(line[len("flat timing: parasitics "):].strip())
        except OSError as error:
            print(f"flat timing: {error}")

    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>8} {'TNS ps':>10} {'failing':>8} {'into tile':>10} "
          f"{'out of tile':>11}")
    failed = []
    for session in SESSIONS:
        if session not in found:
            print(f"{session[0]:<6} {session[1]:<6} {session[2]:<6} {'no result, see its log':>30}")
            failed.append(" ".join(session))
            continue
        wns, tns, violators, into, out = found[session]
        print(f"{session[0]:<6} {session[1]:<6} {session[2]:<6} {wns:>8} {tns:>10} {violators:>8} {into:>10} {out:>11}")
        print(f"FIGURE flat_{session[0]}_{session[2]}_wns_ps {wns}")
        if wns == "none" or float(wns) < 0:
            failed.append(" ".join(session))
    for log, error in sorted(errors.items()):
        print(f"flat timing: {log}: {error}")
    for note in sorted(notes):
        print(f"flat timing: parasitics {note}")
    # A net whose SPEF misses some of its pins means that the parasitics
    # were written for another netlist. Drivers without any parasitics are
    # noted only, since unloaded outputs have none.
    for log in sorted(mismatch):
        print(f"flat timing: {log}: the parasitics do not cover every net as linked")
        failed.append(f"parasitics of {log}")
    # Every driver without parasitics is listed with its loads, and one
    # that drives a load fails, as in the power check.
    for log in logs:
        if log not in drivers:
            print(f"flat timing: {log}: no list of drivers without parasitics")
            failed.append(f"annotation report of {log}")
            continue
        found_count, listed, with_loads = drivers[log]
        print(f"flat timing: {log}: {found_count} drivers without parasitics, {with_loads} of them with loads")
        if listed != found_count:
            print(f"flat timing: {log}: {found_count} drivers without parasitics counted, {listed} listed")
            failed.append(f"annotation list of {log}")
        elif with_loads:
            failed.append(f"{with_loads} loaded drivers without parasitics in {log}")
    for log, pin, count in loaded[:20]:
        print(f"flat timing: {log}: {pin} drives {count} loads without parasitics")
    if failed:
        print(f"FAIL flat timing: {', '.join(failed)}")
        sys.exit(1)
    print("PASS flat timing: setup at SS and hold at FF met in both modes")


if __name__ == "__main__":
    main()
