#!/usr/bin/env python3
"""Copy of a SPEF without the parasitics of one loaded net, for the bad-input run."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="net name as the netlist gives it")
    arguments = parser.parse_args()

    with open(arguments.spef) as stream:
        text = stream.read()

    # Name map
    names = dict(re.findall(r"(?m)^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0]))
    wanted = arguments.net.replace("[", "\\[").replace("]", "\\]")
    keys = [key for key, name in names.items() if name in (arguments.net, wanted)]
    keys.append(arguments.net)

    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = []
    dropped = 0
    for section in sections:
        head = section.split(None, 2)
        if len(head) > 1 and head[0] == "*D_NET" and head[1] in keys:
            dropped += 1
            continue
        kept.append(section)
    if dropped != 1:
        sys.exit(f"drop_net: {dropped} sections of {arguments.net} in {arguments.spef}, 1 expected")
    with open(arguments.output, "w") as stream:
        stream.write("".join(kept))
    print(f"drop_net: parasitics of {arguments.net} left out of {arguments.output}")


if __name__ == "__main__":
    main()
