"""LEF and DEF reading for the project's layout checks."""

import os
import re
import sys

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    """Masters of LEF files: size, class and pin shapes in microns."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            _read_lef_lines(path, handle, masters)
    return masters


def _read_lef_lines(path, handle, masters):
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif pin is not None:
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif keyword == "PORT":
                    in_port = True
                elif keyword == "LAYER" and in_port:
                    layer = words[1]
                elif keyword == "RECT" and in_port:
                    values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
                    if len(values) != 4:
                        raise ValueError("a rectangle needs four numbers")
                    pin["shapes"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3])))
                elif keyword == "END" and len(words) == 1 and in_port:
                    in_port = False
                elif keyword == "END" and words[1:2] == [pin["name"]]:
                    pin = None
            elif in_obs:
                if keyword == "END" and len(words) == 1:
                    in_obs = False
            elif keyword == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                in_port = False
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is macro:
                if macro["size"] is None:
                    raise ValueError("macro %s has no size" % words[1])
                macro = None
        except (IndexError, ValueError) as error:
            raise ReadError("%s:%d: cannot read '%s' (%s)" % (path, number, line.strip(), error))


# DEF

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def _rotate(x, y, orient):
    """A pin shape's point about its placement point."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_box(box, origin, orient, size):
    """A master's box (x1, y1, x2, y2) in the parent, for an instance at origin of a master of this size."""
    width, height = size
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    return (origin[0] + min(corners[0][0], corners[1][0]), origin[1] + min(corners[0][1], corners[1][1]),
            origin[0] + max(corners[0][0], corners[1][0]), origin[1] + max(corners[0][1], corners[1][1]))


def _statements(lines, path):
    """Statements of a DEF section up to its END line, each as a list of words, with the line it starts on."""
    words = []
    start = 0
    for number, line in lines:
        stripped = line.strip()
        if not words and stripped.startswith("END "):
            return
        if not words:
            start = number
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield start, words
            words = []
        elif stripped.endswith(";"):
            words[-1] = words[-1][:-1]
            words.append(";")
            yield start, words
            words = []
    raise ReadError("%s: a section has no END" % path)


def _point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError("expected ( x y ) at word %d" % at)
    return int(words[at + 1]), int(words[at + 2])


def read_def(path, nets=None):
    """Die, units, components and pins of a DEF file, in database units.

    nets is a predicate on instance names: connections of every net that has
    such an instance are kept. Nets are skipped when it is None.
    """
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "path": path}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "UNITS":
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    xs = [int(x) for x, y in points]
                    ys = [int(y) for x, y in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "COMPONENTS":
                    for start, statement in _statements(lines, path):
                        _component(design, statement, path, start)
                elif keyword == "PINS":
                    for start, statement in _statements(lines, path):
                        _pin(design, statement, path, start)
                elif keyword == "NETS" and nets is not None:
                    for start, statement in _statements(lines, path):
                        _net(design, statement, nets)
            except (IndexError, ValueError, KeyError) as error:
                raise ReadError("%s:%d: cannot read '%s' (%s)" % (path, number, line.strip()[:80], error))
    if design["units"] is None or design["die"] is None:
        raise ReadError("%s: no UNITS or DIEAREA" % path)
    return design


def _component(design, words, path, number):
    try:
        if words[0] != "-":
            raise ValueError("a component starts with -")
        name = unescape(words[1])
        component = {"master": words[2], "status": None, "origin": None, "orient": None}
        at = 3
        while at < len(words):
            if words[at] == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = words[at + 1]
                component["origin"] = _point(words, at + 2)
                component["orient"] = words[at + 6]
                if component["orient"] not in ORIENTATIONS:
                    raise ValueError("orientation %s" % component["orient"])
                at += 7
            else:
                at += 1
        design["components"][name] = component
    except (IndexError, ValueError) as error:
        raise ReadError("%s:%d: cannot read component '%s' (%s)" % (path, number, " ".join(words[:12]), error))


def _pin(design, words, path, number):
    try:
        if words[0] != "-":
            raise ValueError("a pin starts with -")
        name = unescape(words[1])
        pin = {"direction": "", "use": "SIGNAL", "special": False, "shapes": []}
        ports = []
        port = None
        at = 2
        while at < len(words):
            word = words[at]
            following = words[at + 1] if at + 1 < len(words) else ""
            if word == "+" and following == "DIRECTION":
                pin["direction"] = words[at + 2]
                at += 3
            elif word == "+" and following == "USE":
                pin["use"] = words[at + 2]
                at += 3
            elif word == "+" and following == "SPECIAL":
                pin["special"] = True
                at += 2
            elif word == "+" and following == "PORT":
                port = {"rects": [], "origin": None, "orient": None}
                ports.append(port)
                at += 2
            elif word == "+" and following == "LAYER":
                if port is None:
                    port = {"rects": [], "origin": None, "orient": None}
                    ports.append(port)
                layer = words[at + 2]
                at += 3
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                low = _point(words, at)
                high = _point(words, at + 4)
                port["rects"].append((layer, low, high))
                at += 8
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"rects": [], "origin": None, "orient": None}
                    ports.append(port)
                port["origin"] = _point(words, at + 2)
                port["orient"] = words[at + 6]
                at += 7
            else:
                at += 1
        for port in ports:
            if port["origin"] is None:
                continue
            for layer, low, high in port["rects"]:
                corners = [_rotate(*low, port["orient"]), _rotate(*high, port["orient"])]
                xs = [port["origin"][0] + x for x, y in corners]
                ys = [port["origin"][1] + y for x, y in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        if pin["use"] in ("POWER", "GROUND"):
            pin["special"] = True
        design["pins"][name] = pin
    except (IndexError, ValueError, KeyError) as error:
        raise ReadError("%s:%d: cannot read pin '%s' (%s)" % (path, number, " ".join(words[:8]), error))


def _net(design, words, keep):
    name = unescape(words[1])
    terminals = []
    at = 2
    while at + 3 < len(words) and words[at] == "(":
        terminals.append((unescape(words[at + 1]), unescape(words[at + 2])))
        at += 4 if words[at + 3] == ")" else 5
    if any(keep(instance) for instance, pin in terminals):
        design["nets"][name] = terminals


def kit_lefs():
    """The kit's cell LEF and the memory's LEF, where the flow takes them."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
            os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")]


def is_standard_cell(master):
    """Logic cells: fill, decap and taps are left out, antenna diodes count."""
    kind = master["class"].split()
    return kind[:1] == ["CORE"] and not set(kind[1:]) & {"SPACER", "WELLTAP"}


def box_of(component, master, units):
    """An instance's box in microns."""
    origin = (component["origin"][0] / units, component["origin"][1] / units)
    return place_box((0.0, 0.0) + master["size"], origin, component["orient"], master["size"])


def placed_masters(design, masters):
    """Every component with its master, failing on one that is unplaced or has no LEF."""
    found = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ReadError("%s: no LEF for %s of %s" % (design["path"], component["master"], name))
        if component["origin"] is None:
            raise ReadError("%s: %s is not placed" % (design["path"], name))
        found[name] = (component, master)
    return found


def read_config(path):
    """The exported settings of a flow configuration."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# outcome

def finish(figure, value, failures, notes=()):
    """Prints the notes, the failures and the figure line, and gives the exit status."""
    for note in notes:
        print(note)
    for failure in failures:
        print("FAIL %s" % failure)
    print("%s %s" % (figure, value))
    return 1 if failures else 0


def unchecked(figure, reason):
    print("%s: could not check: %s" % (figure, reason))
    return 2


def run(main, figure):
    """Runs a check, so that an input that cannot be read ends in status 2."""
    try:
        return main()
    except ReadError as error:
        return unchecked(figure, error)
    except OSError as error:
        return unchecked(figure, "%s: %s" % (getattr(error, "filename", ""), error.strerror or error))
    except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
        return unchecked(figure, "%s: %s" % (type(error).__name__, error))


if __name__ == "__main__":
    sys.exit("this module is imported by the layout checks")
