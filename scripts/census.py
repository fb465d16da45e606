#!/usr/bin/env python3
"""Placed cells by function and workload power by unit of one level's final layout."""

import argparse
import collections
import csv
import json
import re
import tomllib

from check_spares import spare_name
from checklib import CheckError, exit_with, read_text

# Names the layout stages give the cells they add. Tie cells for macro pins are
# named after the macro (u_sdq_drain.u_macro_26973) and stay with its unit.
LAYOUT_PREFIXES = ("FILLER_", "TAP_", "PHY_", "clkbuf_", "rebuffer", "load_slew", "max_length",
                   "hold", "input", "output", "remap", "split", "wire", "fanout", "spare_")

FAMILIES = [
    ("flop", re.compile(r"^(SDF|DFF)")),
    ("icg", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|INV|HB\d|CKINVDC)")),
    ("physical", re.compile(r"^(FILLER|TAPCELL|DECAP)")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
    ("logic", re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|A2O1A1|O2A1O1|MAJ|FA|HA|MUX)")),
]
ENABLE_MUX = re.compile(r"^(AO|OA|MUX)")
SCAN_FLOP = re.compile(r"^SDFH")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

CLASSES = [
    ("flop_plain", "flops, plain"),
    ("flop_scan", "flops, scan"),
    ("icg", "clock gates (ICG)"),
    ("clock", "clock tree buffers and inverters"),
    ("reset", "reset tree buffers and inverters"),
    ("scan_en", "scan_en tree buffers and inverters"),
    ("bank_out", "buffers on the bank outputs"),
    ("hold", "hold buffers"),
    ("repair", "other repair and slew buffers"),
    ("enable_mux", "enable muxes"),
    ("logic", "other logic"),
    ("spare", "spare cells"),
]
SHORT = {"flop_plain": "plain", "flop_scan": "scan", "icg": "ICG", "clock": "clock", "reset": "reset",
         "scan_en": "scan_en", "bank_out": "bank out", "hold": "hold", "repair": "repair",
         "enable_mux": "en. mux", "logic": "logic", "spare": "spare"}
HOLD_CAUSES = ["scan chain", "input port", "macro", "register to register"]
POWER_GROUPS = {"flop_plain": "flop", "flop_scan": "flop", "icg": "ICG", "clock": "clock tree",
                "reset": "buffers", "scan_en": "buffers", "bank_out": "buffers", "hold": "buffers",
                "repair": "buffers", "enable_mux": "logic", "logic": "logic", "macro": "macro",
                "physical": "fill and tap", "spare": "spare"}


def family(master):
    base = KIT_SUFFIX.sub("", master)
    for name, pattern in FAMILIES:
        if pattern.match(base):
            return name
    return None


def read_lefs(paths):
    """Pin directions and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            masters[match.group(1)] = {"class": kind.group(1) if kind else "", "pins": pins}
    if not masters:
        raise CheckError("the LEF files hold no MACRO")
    return masters


def def_statements(path, keyword, whole=False):
    """Statements of one DEF section, each as its text up to the first '+' or ';'."""
    statements = []
    inside = False
    current = None
    header_open = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(keyword + " "):
                    inside = True
                continue
            if line.startswith("END " + keyword):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if current is not None:
                    statements.append(current)
                current = stripped[2:]
                header_open = True
            elif header_open:
                if not whole and (stripped.startswith("+") or stripped.startswith("NEW")):
                    header_open = False
                else:
                    current += " " + stripped
            if header_open and not whole and (" + " in current or current.endswith(";")):
                current = re.split(r"\s\+\s|\s;$|;$", current, maxsplit=1)[0]
                header_open = False
        else:
            raise CheckError(f"{path}: no complete {keyword} section")
    if current is not None:
        statements.append(current)
    return statements


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_path, masters):
        self.master = {}
        for statement in def_statements(def_path, "COMPONENTS"):
            words = statement.split()
            if len(words) < 2:
                raise CheckError(f"cannot read component '{statement}'")
            name, master = unescape(words[0]), words[1]
            if master not in masters:
                raise CheckError(f"component {name}: master {master} is in no LEF")
            self.master[name] = master
        if not self.master:
            raise CheckError(f"{def_path} has no components")

        self.port_direction = {}
        for statement in def_statements(def_path, "PINS", whole=True):
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            if not direction:
                raise CheckError(f"port '{statement.split()[0]}' has no direction")
            self.port_direction[unescape(statement.split()[0])] = direction.group(1)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in def_statements(def_path, "NETS"):
            net = unescape(statement.split()[0])
            for instance, pin in connection.findall(statement):
                instance = unescape(instance)
                if instance == "PIN":
                    direction = self.port_direction.get(unescape(pin))
                    if direction is None:
                        raise CheckError(f"net {net} names an unknown port {pin}")
                    if direction == "OUTPUT":
                        self.loads[net].append(("PIN", unescape(pin)))
                        continue
                    if net in self.driver:
                        raise CheckError(f"net {net} has a port and another driver")
                    self.driver[net] = ("PIN", pin)
                    continue
                master = self.master.get(instance)
                if master is None:
                    raise CheckError(f"net {net} names an unknown instance {instance}")
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"net {net}: pin {pin} of {master} has no direction in the LEF")
                self.net_of[(instance, pin)] = net
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def port_net(self, port):
        for net, driver in self.driver.items():
            if driver == ("PIN", port):
                return net
        raise CheckError(f"no net is driven by port {port}")

    def source(self, net, buffers):
        """Driver of a net after walking back through buffers and inverters."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == "PIN" or instance not in buffers:
                return instance, pin
            inputs = self.inputs(instance)
            if len(inputs) != 1:
                return instance, pin
            net = inputs[0]
        return None, None

    def inputs(self, instance):
        return self.input_nets.get(instance, [])

    def index_inputs(self):
        self.input_nets = collections.defaultdict(list)
        for net, loads in self.loads.items():
            for instance, _ in loads:
                self.input_nets[instance].append(net)
        self.output_nets = collections.defaultdict(list)
        for net, (instance, _) in self.driver.items():
            if instance != "PIN":
                self.output_nets[instance].append(net)

    def sinks(self, net, buffers):
        """Pins a net finally feeds after walking forward through buffers and inverters."""
        pins = []
        pending = [net]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                raise CheckError(f"net {net} is on a loop of buffers")
            visited.add(net)
            if not self.loads.get(net):
                raise CheckError(f"net {net} feeds nothing")
            for instance, pin in self.loads[net]:
                if instance not in buffers:
                    pins.append((instance, pin))
                    continue
                outputs = self.output_nets.get(instance, [])
                if not outputs:
                    raise CheckError(f"buffer {instance} drives no net")
                pending.extend(outputs)
        return pins

    def tree(self, roots, through):
        """Cells of 'through' reached forward from the root nets."""
        reached = set()
        pending = list(roots)
        visited = set(pending)
        while pending:
            net = pending.pop()
            for instance, _ in self.loads.get(net, []):
                if instance in through and instance not in reached:
                    reached.add(instance)
                    for output in self.output_nets.get(instance, []):
                        if output not in visited:
                            visited.add(output)
                            pending.append(output)
        return reached


def unit_of(name, layout_cell, level, by_instance):
    if layout_cell:
        return "layout"
    if not by_instance or "." not in name:
        return level
    return re.sub(r"\d+$", "", name.split(".", 1)[0])


def hold_causes(layout, kinds, buffers, holds):
    """Count of hold buffers by cause, and of those fed by an input port by port bus."""
    causes = collections.Counter()
    buses = collections.Counter()
    for name in sorted(holds):
        inputs = layout.inputs(name)
        outputs = layout.output_nets.get(name, [])
        if len(inputs) != 1 or len(outputs) != 1:
            raise CheckError(f"hold buffer {name} has {len(inputs)} input and {len(outputs)} output nets")
        source, source_pin = layout.source(inputs[0], buffers)
        if source is None:
            raise CheckError(f"hold buffer {name}: no source, its input is undriven or on a loop of buffers")
        try:
            sinks = layout.sinks(outputs[0], buffers)
        except CheckError as error:
            raise CheckError(f"hold buffer {name}: {error}")

        # A hold buffer takes the first cause that fits, in the order of HOLD_CAUSES.
        if any(pin == "SI" and instance in layout.master
               and SCAN_FLOP.match(KIT_SUFFIX.sub("", layout.master[instance])) for instance, pin in sinks):
            cause = "scan chain"
        elif source == "PIN":
            cause = "input port"
            buses[re.sub(r"\[\d+\]$", "", unescape(source_pin))] += 1
        elif kinds[source] == "macro" or any(kinds.get(instance) == "macro" for instance, _ in sinks):
            cause = "macro"
        elif kinds[source] in ("flop", "logic"):
            cause = "register to register"
        else:
            raise CheckError(f"hold buffer {name}: source {source} ({layout.master[source]}) "
                             "is not a port, flop, logic cell or macro")
        causes[cause] += 1
    return causes, buses


def table(header, rows, first_width=34):
    widths = [first_width] + [max(9, len(title) + 2) for title in header[1:]]
    lines = ["".join(f"{title:<{widths[0]}}" if column == 0 else f"{title:>{widths[column]}}"
                     for column, title in enumerate(header))]
    lines.append("-" * sum(widths))
    for row in rows:
        lines.append("".join(f"{value:<{widths[0]}}" if column == 0 else f"{value:>{widths[column]}}"
                             for column, value in enumerate(row)))
    return lines


def spare_lines(spares, layout, total):
    if not spares:
        return ["Spare cells: none."]
    cells = collections.Counter()
    clusters = collections.defaultdict(set)
    for name, spare in spares.items():
        key = (f"{spare.kind} beside a far spare" if spare.serves else spare.kind, layout.master[name])
        cells[key] += 1
        clusters[key].add(spare.cluster)
    count = len(spares)
    groups = {spare.cluster for spare in spares.values()}
    lines = [f"Spare cells: {count:,} in {len(groups)} clusters, {100.0 * count / total:.2f}% of the "
             f"{total:,} placed cells. Without them the level has {total - count:,} placed cells.", ""]
    lines += table(["kind and cell", "cells", "clusters"],
                   [(f"{kind} ({master})", f"{cells[kind, master]:,}", f"{len(clusters[kind, master])}")
                    for kind, master in sorted(cells)] + [("total", f"{count:,}", "")], first_width=50)
    return lines


def census(args):
    masters = read_lefs(args.lef)
    layout = Layout(args.defn, masters)
    layout.index_inputs()
    level = args.level

    kinds = {}
    for name, master in layout.master.items():
        if masters[master]["class"].startswith("BLOCK"):
            kinds[name] = "macro"
            continue
        kind = family(master)
        if kind is None:
            raise CheckError(f"cannot classify {name} ({master})")
        kinds[name] = kind
    # Spares stay out of the trees and the flop count, because their clocks and inputs are tied off.
    spares = {}
    for name in kinds:
        parsed = spare_name(name)
        if parsed:
            spares[name] = parsed
    buffers = {name for name, kind in kinds.items() if kind == "buffer" and name not in spares}
    icgs = {name for name, kind in kinds.items() if kind == "icg" and name not in spares}
    flops = [name for name, kind in kinds.items() if kind == "flop" and name not in spares]
    blocks = {name for name in kinds if layout.master[name] in args.block_power}

    # trees, in order of precedence
    classes = {name: "spare" for name in spares}
    clock_roots = [layout.port_net(port) for port in args.clock]
    for name in layout.tree(clock_roots, buffers | icgs):
        if name in buffers:
            classes[name] = "clock"

    reset_roots = [layout.port_net(port) for port in args.reset_port]
    for prefix in args.reset_sync:
        inside = prefix + "."
        found = False
        for net, (instance, _) in layout.driver.items():
            if instance.startswith(inside) and any(not load.startswith(inside) for load, _ in layout.loads[net]):
                reset_roots.append(net)
                found = True
        if not found:
            raise CheckError(f"reset synchronizer {prefix} drives nothing outside itself")
    trees = [("reset", reset_roots), ("scan_en", [layout.port_net(port) for port in args.scan_enable])]
    bank_roots = [net for net, (instance, _) in layout.driver.items() if instance in blocks]
    if blocks and not bank_roots:
        raise CheckError("the block instances drive no net")
    trees.append(("bank_out", bank_roots))
    for kind, roots in trees:
        for name in layout.tree(roots, buffers):
            classes.setdefault(name, kind)

    layout_cells = {name for name in layout.master if name.startswith(LAYOUT_PREFIXES)}
    for name in buffers:
        if name in classes:
            continue
        if name.startswith("hold"):
            classes[name] = "hold"
        elif name in layout_cells:
            classes[name] = "repair"
        else:
            classes[name] = "logic"

    # flops, their clocks and enable muxes
    gated = ungated = other_clock = 0
    clock_sources = set(args.clock)
    for flop in flops:
        master = KIT_SUFFIX.sub("", layout.master[flop])
        classes[flop] = "flop_scan" if master.startswith("SDF") else "flop_plain"
        clock_net = layout.net_of.get((flop, "CLK"))
        if clock_net is None:
            raise CheckError(f"flop {flop} has no clock net")
        instance, pin = layout.source(clock_net, buffers)
        if instance in icgs:
            gated += 1
        elif instance == "PIN" and pin in clock_sources:
            ungated += 1
        else:
            other_clock += 1

        data_net = layout.net_of.get((flop, "D"))
        if data_net is None:
            continue
        instance, _ = layout.source(data_net, buffers)
        if instance in (None, "PIN") or kinds.get(instance) != "logic":
            continue
        if not ENABLE_MUX.match(KIT_SUFFIX.sub("", layout.master[instance])):
            continue
        for net in layout.inputs(instance):
            if layout.source(net, buffers)[0] == flop:
                classes[instance] = "enable_mux"
                break

    for name, kind in kinds.items():
        if name in classes:
            continue
        if kind in ("icg", "macro", "physical"):
            classes[name] = kind
        elif kind in ("logic", "tie"):
            classes[name] = "logic"
    missing = [name for name in kinds if name not in classes]
    if missing:
        raise CheckError(f"{len(missing)} cells unclassified, first {missing[0]}")

    counted = [name for name in classes if classes[name] not in ("macro", "physical")]
    total = len(counted)
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    expected = args.expect_cells if args.expect_cells is not None else figures.get("placed_cells")
    if expected is None:
        raise CheckError(f"{args.report} has no placed_cells")

    units = collections.defaultdict(collections.Counter)
    for name in counted:
        units[unit_of(name, name in layout_cells, level, args.by_instance)][classes[name]] += 1
    count = collections.Counter(classes[name] for name in counted)
    physical = collections.Counter(KIT_SUFFIX.sub("", layout.master[name]) for name in classes
                                   if classes[name] == "physical")
    macros = collections.Counter(layout.master[name] for name in classes if classes[name] == "macro")

    lines = [f"Census of {level} ({args.defn})", ""]
    lines += table(["class", "cells", "share"],
                   [(title, f"{count[key]:,}", f"{100.0 * count[key] / total:.1f}%") for key, title in CLASSES]
                   + [("total placed standard cells", f"{total:,}", "100.0%"),
                      ("macros, not in the total", f"{sum(macros.values()):,}", "")])
    lines += ["", f"Sign-off's placed_cells: {expected:,}. Fill, tap and decap cells "
              f"({', '.join(f'{master} {number:,}' for master, number in sorted(physical.items()))}) "
              f"and macros ({', '.join(f'{master} {number}' for master, number in sorted(macros.items()))}) "
              "are not counted."]
    lines += [""] + spare_lines(spares, layout, total)

    flop_count = len(flops)
    lines += ["", f"Flops: {flop_count:,}, of which {gated:,} ({100.0 * gated / flop_count:.1f}%) take their "
              f"clock from a clock gate, {ungated:,} straight from a clock port and {other_clock} from elsewhere."]

    columns = [key for key, _ in CLASSES]
    unit_rows = []
    for unit in sorted(units, key=lambda unit: (unit == "layout", unit)):
        row = [unit] + [f"{units[unit][key]:,}" for key in columns] + [f"{sum(units[unit].values()):,}"]
        unit_rows.append(row)
    unit_rows.append(["total"] + [f"{count[key]:,}" for key in columns] + [f"{total:,}"])
    lines += ["", "Cells by unit (layout-added cells, by their flow names, form the unit 'layout'):", ""]
    lines += table(["unit"] + [SHORT[key] for key in columns] + ["total"], unit_rows, first_width=16)

    origins = collections.defaultdict(collections.Counter)
    for name in counted:
        if name in layout_cells:
            prefix = next(prefix for prefix in LAYOUT_PREFIXES if name.startswith(prefix))
            origins[prefix.rstrip("_")][classes[name]] += 1
    lines += ["", "Layout-added cells by flow name:", ""]
    lines += table(["name"] + [SHORT[key] for key in columns] + ["total"],
                   [[prefix] + [f"{origins[prefix][key]:,}" for key in columns] + [f"{sum(origins[prefix].values()):,}"]
                    for prefix in sorted(origins)], first_width=16)

    # hold buffers by cause
    holds = [name for name in counted if classes[name] == "hold"]
    causes, buses = hold_causes(layout, kinds, buffers, holds)
    lines += ["", "Hold buffers by cause, each traced back through buffers and inverters to its source "
              "and forward to the pins it feeds:", ""]
    lines += table(["cause", "cells", "share"],
                   [(cause, f"{causes[cause]:,}", f"{100.0 * causes[cause] / max(len(holds), 1):.1f}%")
                    for cause in HOLD_CAUSES] + [("total", f"{len(holds):,}", "100.0%")])
    from_ports = causes["input port"]
    lines += ["", f"Input port buses with the most hold buffers, top 10 of {len(buses)} "
              "(share of the input port cause):", ""]
    lines += table(["port bus", "cells", "share"],
                   [(bus, f"{number:,}", f"{100.0 * number / from_ports:.1f}%")
                    for bus, number in sorted(buses.items(), key=lambda item: (-item[1], item[0]))[:10]],
                   first_width=24) if buses else ["   none"]

    failures = []
    if total != expected:
        failures.append(f"{total:,} placed cells counted, expected {expected:,}")
    if other_clock:
        failures.append(f"{other_clock} flops take their clock from neither a clock gate nor a clock port")

    power_lines, power_failures = power(args, classes, layout, level, layout_cells, report, figures)
    return lines + [""] + power_lines, failures + power_failures


def power(args, classes, layout, level, layout_cells, report, figures):
    limits = tomllib.loads(read_text(args.limits))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(macro_mw, dict):
        raise CheckError(f"{args.limits}: [power] macro_mw is not a table by cell")

    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    groups = collections.defaultdict(float)
    additions = []
    seen = set()
    with open(args.power) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{args.power}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise CheckError(f"{args.power} line {number}: {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                values = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                raise CheckError(f"{args.power} line {number}: cannot read '{row}'")
            if name not in classes:
                raise CheckError(f"{args.power}: {name} is not in the layout")
            if layout.master[name] != cell:
                raise CheckError(f"{args.power}: {name} is {cell}, the layout has {layout.master[name]}")
            seen.add(name)
            unit = unit_of(name, name in layout_cells, level, args.by_instance)
            for column, value in enumerate(values):
                sums[unit][column] += value
            groups[POWER_GROUPS[classes[name]]] += values[3]
    if len(seen) != len(classes):
        raise CheckError(f"{args.power} lists {len(seen):,} instances, the layout has {len(classes):,}")

    for name, master in layout.master.items():
        if master in macro_mw:
            additions.append((f"{name} (macro_mw of {master})", float(macro_mw[master])))
        elif master in args.block_power:
            additions.append((f"{name} ({master} sign-off power)", args.block_power[master]))
    for _, value in additions:
        groups["macro"] += value

    total = sum(values[3] for values in sums.values())
    added = sum(value for _, value in additions)
    rows = [[unit] + [f"{value:.3f}" for value in sums[unit]]
            for unit in sorted(sums, key=lambda unit: (unit == "layout", -sums[unit][3]))]
    columns = [sum(values[column] for values in sums.values()) for column in range(4)]
    rows.append(["instances"] + [f"{value:.3f}" for value in columns])
    lines = [f"Power on the workload at TT by unit, mW ({args.power}):", ""]
    lines += table(["unit", "internal", "switching", "leakage", "total"], rows, first_width=16)
    lines += ["", "Additions to the instances' power:", ""]
    lines += [f"   {name:<50} {value:8.3f} mW" for name, value in additions] or ["   none"]

    grand = total + added
    order = ["flop", "clock tree", "ICG", "macro", "logic", "buffers", "spare", "fill and tap"]
    lines += ["", "Power by cell class, additions in the macro class:", ""]
    lines += table(["class", "mW", "share"], [(group, f"{groups[group]:.3f}", f"{100.0 * groups[group] / grand:.1f}%")
                                            for group in order] + [("total", f"{grand:.3f}", "100.0%")])

    failures = []
    expected = args.expect_power_mw if args.expect_power_mw is not None else figures.get("power_mw")
    if expected is None:
        raise CheckError(f"{args.report} has no power_mw")
    lines += ["", f"Sum {grand:.3f} mW against sign-off's power_mw {expected:.3f} mW "
              f"({100.0 * (grand - expected) / expected:+.3f}%, tolerance {args.tolerance_pct}%)."]
    if abs(grand - expected) > expected * args.tolerance_pct / 100.0:
        failures.append(f"power sums to {grand:.3f} mW, sign-off reports {expected:.3f} mW")
    for column, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        reported = figures.get(figure)
        if reported is None:
            raise CheckError(f"{args.report} has no {figure}")
        if abs(columns[column] - reported) > abs(reported) * args.tolerance_pct / 100.0:
            failures.append(f"{figure}: instances sum to {columns[column]:.3f} mW, sign-off reports {reported:.3f}")
    lines.append("Sign-off's own groups: " + ", ".join(
        f"{name.replace('_power_mw', '')} {figures[name]:.3f}" for name in
        ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if name in figures)
        + " mW.")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="defn", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset-port", action="append", default=[])
    parser.add_argument("--reset-sync", action="append", default=[], help="instance of a reset synchronizer")
    parser.add_argument("--scan-enable", action="append", default=[])
    parser.add_argument("--by-instance", action="store_true", help="units by the first instance name")
    parser.add_argument("--expect-cells", type=int)
    parser.add_argument("--expect-power-mw", type=float)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        args.block_power = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            figures = json.loads(read_text(path)).get("figures", {})
            if "power_mw" not in figures:
                raise CheckError(f"{path} has no power_mw")
            args.block_power[master] = figures["power_mw"]
        lines, failures = census(args)
    except (CheckError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"CENSUS {args.level} FAIL: cannot run: {error}")
        exit_with(1)

    lines += [""] + [f"FAIL: {failure}" for failure in failures]
    lines.append(f"CENSUS {args.level} {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "CENSUS"))) + f" ({args.out})")
    exit_with(1 if failures else 0)


if __name__ == "__main__":
    main()
