#!/usr/bin/env python3
# ==================================================================
#  clock_coupling.py  Coupling that the ECO added to chosen clock nets
# ==================================================================
#
# Reads the coupling capacitances of the named clock nets from the
# ECO's extraction and from the release's, and lists each signal net
# whose coupling to one of them grew by more than a bound: those are
# the wires that the clock stage routes again away from the clock
# wiring. Every victim must be found in both extractions, and every
# coupling entry must parse; anything else stops the script. Victims
# are named as the timer names them, without escapes; aggressors as the
# extraction and the database spell them.

import argparse
import collections
import re
import sys


def read_couplings(path, victims):
    """Coupling in fF between each victim net and every other net."""
    names = {}
    unit = None
    raw = collections.defaultdict(list)
    pin_net = {}
    in_names = False
    net = None
    net_raw = None
    section = None

    def spelled(node):
        if ":" not in node:
            return names.get(node, node)
        head, _, tail = node.rpartition(":")
        return names.get(head, head) + ":" + tail

    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                factor = {"FF": 1.0, "PF": 1e3}.get(scale.upper())
                if factor is None:
                    sys.exit(f"{path}: unknown capacitance unit {scale}")
                unit = float(value) * factor
                continue
            if line.startswith("*NAME_MAP"):
                in_names = True
                continue
            if in_names:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                in_names = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net_raw = names.get(key, key)
                net = net_raw.replace("\\", "")
                section = None
                continue
            if net_raw is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*END"):
                section = None
                continue
            if section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                pin_net[spelled(line.split()[1])] = net_raw
                continue
            if line.startswith("*"):
                section = None
                continue
            if section == "cap" and net in victims:
                fields = line.split()
                if len(fields) == 3:
                    continue
                if len(fields) != 4:
                    sys.exit(f"{path}: unparsed capacitance line in {net}: {line}")
                raw[net].append((spelled(fields[1]), spelled(fields[2]), float(fields[3])))
    if unit is None:
        sys.exit(f"{path}: no *C_UNIT")
    missing = sorted(set(victims) - set(raw))
    if missing:
        sys.exit(f"{path}: {len(missing)} victim nets without coupling, first {missing[0]}")

    # A node is a net's own (NET:N) or a pin on a net (INSTANCE:PIN, or
    # a port); the coupling belongs to the net that is not the victim
    def owner(node):
        if node in pin_net:
            return pin_net[node]
        head, _, tail = node.rpartition(":")
        if tail.isdigit():
            return head
        sys.exit(f"{path}: node {node} is on no net")

    couplings = {}
    for victim, entries in raw.items():
        counter = collections.Counter()
        for first, second, value in entries:
            a, b = owner(first), owner(second)
            other = b if a.replace("\\", "") == victim else a
            if other.replace("\\", "") == victim:
                sys.exit(f"{path}: coupling of {victim} to itself")
            counter[other] += value * unit
        couplings[victim] = dict(counter)
    return couplings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--victims", required=True, help="clock nets, one a line")
    parser.add_argument("--spef", required=True, help="the ECO's extraction")
    parser.add_argument("--base", required=True, help="the release's extraction")
    parser.add_argument("--min-delta", type=float, required=True,
                        help="fF of added coupling to one victim that names an aggressor")
    parser.add_argument("--aggressors", required=True, help="output: nets, one a line")
    parser.add_argument("--summary", required=True, help="output: table by victim")
    args = parser.parse_args()

    with open(args.victims) as source:
        victims = sorted({line.strip() for line in source if line.strip()})
    if not victims:
        sys.exit("no victim nets")
    victim_set = set(victims)
    eco = read_couplings(args.spef, victim_set)
    base = read_couplings(args.base, victim_set)

    aggressors = collections.Counter()
    rows = []
    for victim in victims:
        now, before = eco[victim], base[victim]
        added = 0.0
        for other in sorted(set(now) | set(before)):
            delta = now.get(other, 0.0) - before.get(other, 0.0)
            added += delta
            if delta > args.min_delta and other.replace("\\", "") not in victim_set:
                aggressors[other] += delta
        rows.append((victim, sum(before.values()), sum(now.values()), added))

    with open(args.aggressors, "w") as target:
        for name in sorted(aggressors):
            target.write(name + "\n")
    with open(args.summary, "w") as target:
        target.write("# Generated by eco/clock_coupling.py\n")
        target.write(f"{'victim':60s} {'release fF':>11s} {'ECO fF':>9s} {'added fF':>9s}\n")
        for victim, before, now, added in sorted(rows, key=lambda row: -row[3]):
            target.write(f"{victim:60s} {before:11.3f} {now:9.3f} {added:9.3f}\n")
        target.write(f"\naggressors over {args.min_delta} fF: {len(aggressors)}, "
                     f"{sum(aggressors.values()):.3f} fF in all\n")
        for name, value in aggressors.most_common():
            target.write(f"  {name:60s} {value:9.3f}\n")
    print(f"victims {len(victims)}, aggressors {len(aggressors)}, "
          f"added coupling {sum(row[3] for row in rows):.3f} fF")


if __name__ == "__main__":
    main()
