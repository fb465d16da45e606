#!/usr/bin/env python3
"""Spare cell clusters of one level's final layout: mix, tie-offs, share and reach."""

import argparse
import collections
import math
import re

from checklib import CheckError, Def, exit_with, placed_box, read_text, run_check

SPARE_NAME = re.compile(r"^spare_c(\d{2})_(?:(tielo|tiehi)(?:_([a-z][a-z0-9]*_\d+))?|([a-z][a-z0-9]*)_(\d+))$")
TIE_NET = re.compile(r"^spare_c(\d{2})_(lo|hi)(?:_([a-z][a-z0-9]*_\d+))?$")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TIE_KINDS = {"tielo": "lo", "tiehi": "hi"}

Spare = collections.namedtuple("Spare", "cluster kind index serves")

# Set and reset of the spare flop are active low and go on the high net.
HIGH_PINS = {("DFFASRHQNx1", "SETN"), ("DFFASRHQNx1", "RESETN")}

# Standard cells that are not counted as placed cells
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

LISTED = 8


def spare_name(name):
    """Cluster, kind and index of a spare instance, or None for any other cell.

    Tie cells have index 0. The flow gives a spare that lies far from its
    cluster's tie cells a tie cell of its own, named after that spare
    (spare_c01_tiehi_dffr_1 serves spare_c01_dffr_1 on net spare_c01_hi_dffr_1).
    Such a tie cell is outside the mix."""
    if not name.startswith("spare_"):
        return None
    match = SPARE_NAME.match(name)
    if not match:
        raise CheckError(f"{name} is named like a spare but not as spare_cNN_<kind>_<i>")
    cluster, tie, serves, kind, index = match.groups()
    if tie:
        return Spare(cluster, tie, 0, serves or "")
    return Spare(cluster, kind, int(index), "")


def tie_net(spare):
    """The net that a tie cell drives."""
    name = f"spare_c{spare.cluster}_{TIE_KINDS[spare.kind]}"
    return f"{name}_{spare.serves}" if spare.serves else name


def read_mix(path):
    """Kinds of one cluster in file order, each with its cell and count."""
    mix = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit() or int(words[2]) < 1:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        kind, cell, count = words[0], words[1], int(words[2])
        if not re.fullmatch(r"[a-z][a-z0-9]*", kind):
            raise CheckError(f"{path}:{number}: kind '{kind}' cannot be part of an instance name")
        if kind in mix:
            raise CheckError(f"{path}:{number}: kind {kind} is listed twice")
        if kind in TIE_KINDS and count != 1:
            raise CheckError(f"{path}:{number}: a cluster has one {kind}, not {count}")
        mix[kind] = (cell, count)
    missing = [kind for kind in TIE_KINDS if kind not in mix]
    if missing:
        raise CheckError(f"{path} has no {' and no '.join(missing)}")
    return mix


def read_lefs(paths):
    """Size, class and signal pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": kind.group(1), "pins": pins}
    if not masters:
        raise CheckError("the LEF files hold no MACRO")
    return masters


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def listed(problems, what):
    """The first few problems of one kind, and a count of the rest."""
    shown = problems[:LISTED]
    if len(problems) > LISTED:
        shown.append(f"{len(problems) - LISTED} more {what}")
    return shown


def check_mix(clusters, spares, design, mix):
    """Problems of each cluster's content, and the clusters that hold every kind of the mix."""
    problems = []
    complete = []
    for cluster in sorted(clusters):
        by_kind = collections.defaultdict(list)
        for name in clusters[cluster]:
            spare = spares[name]
            if not spare.serves:
                by_kind[spare.kind].append(name)
            elif f"spare_c{cluster}_{spare.serves}" not in spares:
                problems.append(f"{name} is named after no spare of its cluster")
        whole = True
        for kind, (cell, count) in mix.items():
            names = sorted(by_kind.get(kind, []))
            right = [name for name in names if design.components[name][0] == cell]
            if len(right) < count:
                whole = False
            if not names:
                problems.append(f"cluster c{cluster} has no {kind} ({cell})")
            elif len(names) != count:
                problems.append(f"cluster c{cluster} has {len(names)} {kind}, the mix {count}")
            for name in names:
                if design.components[name][0] != cell:
                    problems.append(f"{name} is {design.components[name][0]}, the mix gives {cell}")
            if kind not in TIE_KINDS:
                indexes = sorted(spares[name].index for name in names)
                if indexes != list(range(1, len(names) + 1)):
                    problems.append(f"cluster c{cluster}: {kind} numbered {indexes}, not from 1 up")
        for kind in sorted(set(by_kind) - set(mix)):
            problems.append(f"cluster c{cluster} has {len(by_kind[kind])} {kind}, a kind the mix does not list")
        if whole:
            complete.append(cluster)
    return problems, complete


def check_ties(design, masters, spares):
    """Problems of the tie nets and of every spare input and output."""
    problems = []
    net_of = {}
    tie_nets = {}
    for net, connections, _, _ in design.nets():
        if TIE_NET.match(net):
            tie_nets[net] = connections
        for instance, pin in connections:
            if instance not in spares:
                continue
            net_of[(instance, pin)] = net
            direction = masters[design.components[instance][0]]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"net {net}: {instance} has no pin {pin} in the LEF")
            if direction != "OUTPUT" or spares[instance].kind in TIE_KINDS:
                continue
            if len(connections) > 1:
                problems.append(f"{instance}/{pin} drives net {net}")

    drivers = {}
    for name, spare in sorted(spares.items()):
        master = design.components[name][0]
        pins = masters[master]["pins"]
        if spare.kind in TIE_KINDS:
            expected = tie_net(spare)
            drivers[expected] = name
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            if [net_of.get((name, pin)) for pin in outputs] != [expected]:
                problems.append(f"{name} does not drive {expected}")
            continue
        base = KIT_SUFFIX.sub("", master)
        for pin, direction in sorted(pins.items()):
            if direction == "OUTPUT":
                continue
            level = "hi" if (base, pin) in HIGH_PINS else "lo"
            actual = net_of.get((name, pin))
            tie = TIE_NET.match(actual or "")
            if not tie or tie.group(1) != spare.cluster or tie.group(2) != level:
                problems.append(f"{name}/{pin} is on {actual or 'no net'}, not spare_c{spare.cluster}_{level}")

    # Drivers and loads of the tie nets
    for net, connections in sorted(tie_nets.items()):
        cluster = TIE_NET.match(net).group(1)
        if net not in drivers:
            problems.append(f"tie net {net} has no tie cell named for it")
        for instance, pin in connections:
            if instance == "PIN":
                problems.append(f"tie net {net} reaches port {pin}")
            elif instance not in spares:
                problems.append(f"tie net {net} reaches {instance}/{pin}, which is not a spare")
            elif spares[instance].cluster != cluster:
                problems.append(f"tie net {net} reaches {instance}/{pin} of another cluster")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of every master in the DEF")
    parser.add_argument("--mix", required=True, help="kind, cell and count of one cluster")
    parser.add_argument("--min-share-pct", type=float, default=1.5)
    parser.add_argument("--max-share-pct", type=float, default=3.0)
    parser.add_argument("--max-distance-um", type=float, default=20.0)
    parser.add_argument("--name", default="spares")
    args = parser.parse_args()

    def body():
        mix = read_mix(args.mix)
        masters = read_lefs(args.lef)
        for kind, (cell, _) in mix.items():
            if cell not in masters:
                raise CheckError(f"the mix's {kind} cell {cell} is in no LEF")
        design = Def(args.def_path)
        dbu = design.dbu

        # Placed cells, spares and logic
        spares = {}
        boxes = {}
        logic = []
        placed = 0
        for name, (master, location) in design.components.items():
            if master not in masters:
                raise CheckError(f"{name}: master {master} is in no LEF")
            lef = masters[master]
            if not lef["class"].startswith("CORE") or lef["class"] in PHYSICAL_CLASSES:
                continue
            placed += 1
            if location is None:
                raise CheckError(f"{name} ({master}) is not placed")
            box = placed_box(location, lef["size"], dbu)
            parsed = spare_name(name)
            if parsed:
                spares[name] = parsed
                boxes[name] = box
            else:
                logic.append((name, box))
        mix_cells = sum(count for _, count in mix.values())
        notes = [f"{placed:,} placed cells in {args.def_path}, mix of {mix_cells} cells in {len(mix)} kinds"]
        if not spares:
            return [f"no spare cells (spare_cNN_*) among the {placed:,} placed cells"], notes

        clusters = collections.defaultdict(list)
        for name, spare in spares.items():
            clusters[spare.cluster].append(name)
        failures = []
        problems, complete = check_mix(clusters, spares, design, mix)
        failures += listed(problems, "faults in the clusters' content")
        failures += listed(check_ties(design, masters, spares), "tie-off faults")

        share = 100.0 * len(spares) / placed
        notes.append(f"{len(clusters)} clusters, {len(complete)} of them with the whole mix, "
                     f"{len(spares):,} spare cells, {share:.2f}% of the placed cells "
                     f"(from {args.min_share_pct}% to {args.max_share_pct}%)")
        if not args.min_share_pct <= share <= args.max_share_pct:
            failures.append(f"spares are {share:.2f}% of the placed cells, outside "
                            f"{args.min_share_pct}% to {args.max_share_pct}%")

        # Cluster positions
        positions = {}
        widest = (0.0, None)
        for cluster, names in clusters.items():
            x1 = min(boxes[name][0] for name in names)
            y1 = min(boxes[name][1] for name in names)
            x2 = max(boxes[name][2] for name in names)
            y2 = max(boxes[name][3] for name in names)
            positions[cluster] = (x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu
            span = max(x2 - x1, y2 - y1) / dbu
            if span > widest[0]:
                widest = (span, cluster)
        notes.append(f"widest cluster c{widest[1]}, {widest[0]:.2f} um across")

        # Reach of the complete clusters
        targets = [(cluster, positions[cluster]) for cluster in sorted(complete)]
        if not targets:
            failures.append("no cluster holds the whole mix")
            return failures, notes
        worst = (-1.0, None, None)
        beyond = 0
        for name, box in logic:
            x, y = (value / dbu for value in centre(box))
            distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in targets)
            if distance > args.max_distance_um:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name, cluster)
        if worst[1] is None:
            raise CheckError("the level has no logic cells")
        distance, name, cluster = worst
        notes.append(f"worst distance {distance:.2f} um from {name} ({design.components[name][0]}) "
                     f"to cluster c{cluster} at ({positions[cluster][0]:.2f}, {positions[cluster][1]:.2f}) um, "
                     f"over {len(logic):,} logic cells (limit {args.max_distance_um} um)")
        if beyond:
            failures.append(f"{beyond:,} of {len(logic):,} logic cells are farther than {args.max_distance_um} um "
                            f"from a complete cluster, the farthest {name} at {distance:.2f} um")
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
