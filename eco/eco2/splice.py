#!/usr/bin/env python3
"""Header mask ECO: splice the routed nets into the edited layout."""

import argparse
import sys


def read_nets(path):
    """Return the lines before NETS, the net entries by name in order, and the lines after END NETS."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            order.append(current)
            entries[current] = []
        if current is None:
            raise SystemExit(f"splice: {path}: a line outside any net: {line!r}")
        entries[current].append(line)
    return lines[:start + 1], entries, order, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release layout")
    parser.add_argument("--edited", required=True, help="edited layout, changed nets without wires")
    parser.add_argument("--routed", required=True, help="routing session, changed nets routed")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    print(f"splice: {len(changed)} changed nets")

    _, start, _, _ = read_nets(args.start)
    head, edited, order, tail = read_nets(args.edited)
    _, routed, _, _ = read_nets(args.routed)

    # Check that the edit kept every other net as the release wrote it
    differing = [name for name in order if name not in changed and edited[name] != start.get(name)]
    missing = [name for name in start if name not in edited]
    if differing or missing:
        print(f"splice: FAIL, {len(differing)} held nets differ from the release and {len(missing)} are missing,"
              f" first {(differing + missing)[:3]}")
        return 1
    print(f"splice: {len(order) - len(changed)} held nets equal the release, line for line")

    # Take each changed net from the routing session, with the same connections
    for name in changed:
        if name not in routed:
            print(f"splice: FAIL, {name} is not among the routed nets")
            return 1
        before = " ".join(" ".join(edited[name]).split("+")[0].split())
        after = " ".join(" ".join(routed[name]).split("+")[0].split())
        if "+ ROUTED" not in "".join(routed[name]) and before.count("(") > 1:
            print(f"splice: FAIL, {name} has no wires in the routing session")
            return 1
        if before != after:
            print(f"splice: FAIL, the connections of {name} differ between the sessions")
            return 1
        edited[name] = routed[name]

    with open(args.out, "w") as handle:
        handle.write("\n".join(head + [line for name in order for line in edited[name]] + tail))
    print(f"splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
