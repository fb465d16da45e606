"""Readers and the verdict line shared by the layout and simulation checks."""

import os
import re
import shlex
import subprocess
import sys
import traceback


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def run_check(name, body):
    """Run body() -> (failures, notes) and print one verdict line.

    Anything that stops the check (a missing file, a section that is not there,
    a crash) is a failure, never a pass."""
    try:
        failures, notes = body()
    except CheckError as error:
        failures, notes = [f"cannot run: {error}"], []
    except Exception:
        traceback.print_exc()
        failures, notes = ["cannot run: the check crashed"], []
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"  FAIL: {failure}")
    if failures:
        print(f"CHECK {name} FAIL")
        return 1
    print(f"CHECK {name} PASS")
    return 0


def exit_with(code):
    sys.stdout.flush()
    sys.exit(code)


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def section(text, keyword, required=True):
    match = re.search(rf"^{keyword} (\d+) ;(.*?)^END {keyword}", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"no {keyword} section")
        return ""
    return match.group(2)


def statements(body):
    """Split a DEF section into its '- name ...' statements."""
    parts = re.split(r"^\s*-\s", body, flags=re.M)
    return [part.strip().rstrip(";").strip() for part in parts[1:]]


class Def:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS line")
        self.dbu = int(units.group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not die:
            raise CheckError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) for value in die.groups())
        design = re.search(r"^DESIGN (\S+)", text, re.M)
        self.design = design.group(1) if design else None
        self.text = text

        self.tracks = []
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks.append((layer, axis, int(start), int(count), int(step)))

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x, y, count_x, count_y, step_x, step_y))

        self.vias = {}
        for statement in statements(section(text, "VIAS", required=False)):
            name = statement.split()[0]
            self.vias[name] = statement

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            self.components[unescape(words[0])] = (words[1], location)

    def nets(self, special=False):
        """Yield (name, connections, use, route text) for each net."""
        keyword = "SPECIALNETS" if special else "NETS"
        for statement in statements(section(self.text, keyword)):
            name = statement.split()[0]
            head = statement.split("+", 1)[0]
            connections = [(unescape(instance), pin) for instance, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            use = re.search(r"\+ USE (\S+)", statement)
            route = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", statement, re.S)
            yield (unescape(name), connections, use.group(1) if use else "SIGNAL",
                   route.group(1) if route else "")


def unescape(name):
    return name.replace("\\", "")


def route_shapes(route):
    """Wires and vias of one net's routing.

    Returns (wires, vias, rects): wires are (layer, x1, y1, x2, y2, width or
    None), vias are (name, x, y) and rects are (layer, x1, y1, x2, y2)."""
    wires, vias, rects = [], [], []
    for element in re.split(r"\bNEW\b", route):
        element = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", element)
        element = re.sub(r"\bTAPER(RULE\s+\S+)?\b", " ", element)
        element = element.split("+ USE")[0].split("+ WEIGHT")[0]
        match = re.match(r"\s*(\S+)\s*(\d+)?\s*(.*)", element, re.S)
        if not match:
            continue
        layer, width, rest = match.group(1), match.group(2), match.group(3)
        width = int(width) if width else None
        previous = None
        position = 0
        while position < len(rest):
            chunk = rest[position:]
            point = POINT.match(chunk.lstrip())
            if point:
                position += len(chunk) - len(chunk.lstrip()) + point.end()
                x, y = point.group(1), point.group(2)
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and (x, y) != previous:
                    wires.append((layer, previous[0], previous[1], x, y, width))
                elif previous is not None and (x, y) == previous:
                    wires.append((layer, x, y, x, y, width))
                previous = (x, y)
                continue
            rect = re.match(r"\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", chunk)
            if rect:
                position += rect.end()
                if previous is not None:
                    dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                    rects.append((layer, previous[0] + dx1, previous[1] + dy1,
                                  previous[0] + dx2, previous[1] + dy2))
                continue
            word = re.match(r"\s*(\S+)", chunk)
            if not word:
                break
            position += word.end()
            token = word.group(1)
            if token in ("VIRTUAL", ";"):
                continue
            if previous is not None and not re.fullmatch(r"-?\d+", token):
                vias.append((token, previous[0], previous[1]))
    return wires, vias, rects


# LEF

def lef_layers(paths):
    """Routing layers by name: direction, pitch, width and spacing in microns."""
    layers = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            if not re.search(r"TYPE ROUTING", body):
                continue
            fields = {}
            for key in ("PITCH", "WIDTH", "SPACING"):
                found = re.search(rf"^\s*{key}\s+([\d.]+)", body, re.M)
                if found:
                    fields[key.lower()] = float(found.group(1))
            direction = re.search(r"DIRECTION (\w+)", body)
            fields["direction"] = direction.group(1) if direction else None
            layers[match.group(1)] = fields
    return layers


def lef_via_shapes(paths):
    """Metal rectangles of each fixed via, in microns, by via and layer."""
    vias = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
            shapes = {}
            layer = None
            for line in match.group(2).splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT" and layer:
                    shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            vias[match.group(1)] = shapes
    return vias


def lef_macros(paths):
    """Size, class and obstruction and pin rectangles of each macro, in microns."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            shapes = {}
            layer = None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT" and layer:
                    # the last four numbers, after any MASK
                    shapes.setdefault(layer, []).append(tuple(float(value) for value in words[-4:]))
                elif words and words[0] in ("PIN", "OBS", "END"):
                    layer = None
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1) if kind else "",
                "shapes": shapes,
            }
    return macros


def placed_box(location, size, dbu):
    """Box of a placed macro in database units; size is (width, height) in microns."""
    x, y, orientation = location
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Static timing

def run_sta(command, script, settings, log_path, timeout):
    """Run one timer session on script with FLAT_* settings; return its log text."""
    environment = dict(os.environ)
    environment.update(settings)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command) + ["-no_splash", "-exit", script],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran past {timeout} s (log {log_path})")
    except OSError as error:
        raise CheckError(f"cannot start the timer: {error}")
    text = read_text(log_path)
    error = re.search(r"^(FLAT ERROR .*|Error: .*)$", text, re.M)
    if result.returncode != 0 or error or "FLAT DONE" not in text:
        reason = error.group(1) if error else f"exit {result.returncode}, no FLAT DONE"
        raise CheckError(f"the timer stopped: {reason} (log {log_path})")
    return text
