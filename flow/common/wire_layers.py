#!/usr/bin/env python3
"""Wiring of two routed DEFs of one design, compared by layer."""

import argparse
import re
import sys


def fail(message):
    sys.exit("wire_layers: " + message)


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        fail("no %s section in %s" % (name, path))
    return match.group(1)


def via_layers(text, path):
    layers = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS\s*$", text, re.S | re.M)
    if match:
        for record in match.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", record)
            if not name:
                continue
            found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", record)
            if found:
                layers[name.group(1)] = set(found.groups())
            else:
                rects = set(re.findall(r"\+\s*RECT\s+(\S+)", record))
                if not rects:
                    fail("via %s in %s has no layers" % (name.group(1), path))
                layers[name.group(1)] = rects
    return layers


def layers_of_via(name, table):
    if name in table:
        return table[name]
    match = re.match(r"VIA(\d)(\d|Pad)$", name)
    if not match:
        fail("via %s is neither in the VIAS section nor a library via" % name)
    lower, upper = match.groups()
    return {"M" + lower, "V" + lower, "Pad" if upper == "Pad" else "M" + upper}


# A routing statement counts on its layer and, for a via, on the via's cut and
# both metals. It has changed when the other DEF has no equal one on that net.
def statements(nets_text, vias, path):
    tokens = nets_text.split()
    nets = {}
    i = 0
    count = len(tokens)
    while i < count:
        if tokens[i] != "-":
            fail("unexpected %r in the NETS section of %s" % (tokens[i], path))
        name = tokens[i + 1]
        i += 2
        wiring = []
        current = None
        in_wiring = False
        while i < count and tokens[i] != ";":
            token = tokens[i]
            if token == "+":
                keyword = tokens[i + 1]
                in_wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                if in_wiring:
                    current = []
                    wiring.append(current)
                i += 2
                continue
            if in_wiring:
                if token == "NEW":
                    current = []
                    wiring.append(current)
                else:
                    current.append(token)
            i += 1
        i += 1
        found = set()
        for words in wiring:
            if not words:
                continue
            layers = {words[0]}
            text = []
            last = ["0", "0"]
            j = 0
            while j < len(words):
                word = words[j]
                if word == "(":
                    end = words.index(")", j)
                    point = words[j + 1:end]
                    if len(point) >= 2 and j > 0 and words[j - 1] != "RECT":
                        point = [last[k] if point[k] == "*" else point[k] for k in (0, 1)] + point[2:]
                        last = point[:2]
                    text.append("(" + " ".join(point) + ")")
                    j = end + 1
                    continue
                if j > 0 and word not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE") \
                        and not re.match(r"^-?\d+$", word) and word not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    layers |= layers_of_via(word, vias)
                text.append(word)
                j += 1
            found.add((" ".join(text), frozenset(layers)))
        nets[name] = found
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touched", default="", help="nets that the patch touched, comma-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = {}
    for key, path in (("base", args.base), ("eco", args.eco)):
        try:
            with open(path) as handle:
                texts[key] = handle.read()
        except OSError as error:
            fail(str(error))
    vias = {}
    for key, path in (("base", args.base), ("eco", args.eco)):
        vias.update(via_layers(texts[key], path))
    base = statements(section(texts["base"], "NETS", args.base), vias, args.base)
    eco = statements(section(texts["eco"], "NETS", args.eco), vias, args.eco)
    if not base or not eco:
        fail("no nets read")
    touched = set(name for name in args.touched.split(",") if name)
    unknown = touched - set(eco)
    if unknown:
        fail("touched nets missing from the ECO's DEF: " + " ".join(sorted(unknown)[:5]))

    changes = {}
    changed_nets = {"touched": set(), "other": set()}
    for name in sorted(set(base) | set(eco)):
        old = base.get(name, set())
        new = eco.get(name, set())
        if old == new:
            continue
        group = "touched" if name in touched else "other"
        changed_nets[group].add(name)
        for kind, items in (("removed", old - new), ("added", new - old)):
            for _, layers in items:
                for layer in layers:
                    changes.setdefault(layer, {}).setdefault((group, kind), 0)
                    changes[layer][(group, kind)] += 1

    special_same = section(texts["base"], "SPECIALNETS", args.base) == section(texts["eco"], "SPECIALNETS", args.eco)

    def order(layer):
        match = re.match(r"([MV])(\d+)$", layer)
        return (int(match.group(2)), match.group(1) == "M") if match else (99, True)

    lines = ["Wiring against the base, routing statements removed and added by layer", ""]
    lines.append("%-6s %18s %18s" % ("layer", "touched nets", "other nets"))
    for layer in sorted(changes, key=order):
        counts = changes[layer]
        lines.append("%-6s %18s %18s" % (
            layer,
            "-%d +%d" % (counts.get(("touched", "removed"), 0), counts.get(("touched", "added"), 0)),
            "-%d +%d" % (counts.get(("other", "removed"), 0), counts.get(("other", "added"), 0))))
    lines.append("")
    lines.append("Layers changed: %s" % (" ".join(sorted(changes, key=order)) or "none"))
    lines.append("Nets rerouted: %d (%d touched by the patch, %d others)" % (
        len(changed_nets["touched"]) + len(changed_nets["other"]),
        len(changed_nets["touched"]), len(changed_nets["other"])))
    if changed_nets["other"]:
        lines.append("Other nets rerouted: " + " ".join(sorted(changed_nets["other"])[:20])
                     + (" ..." if len(changed_nets["other"]) > 20 else ""))
    lines.append("Supply wiring unchanged: %s" % ("yes" if special_same else "no"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
