#!/usr/bin/env python3
import argparse
import os
import sys
from fractions import Fraction

LEVELS = ["exu_lanepair", "exu_check", "bomarea_exu"]
PARTITIONS = ["exu_lanepair", "exu_check"]
SRAM_PREFIX = "fakeram"
EXPECTED_MACROS = {"exu_lanepair": "SRAM", "bomarea_exu": "partition"}

# Header statements outside the sections, and the sections that are skipped whole
HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                   "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                    "BEGINEXT"}

COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": None, "HALO": None, "ROUTEHALO": 3,
                     "EEQMASTER": 1, "MASKSHIFT": 1, "PROPERTY": None, "GENERATE": None}
PIN_OPTIONS = {"NET": 1, "DIRECTION": 1, "USE": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
               "GROUNDSENSITIVITY": 1, "ANTENNAPINPARTIALMETALAREA": None, "ANTENNAPINPARTIALMETALSIDEAREA": None,
               "ANTENNAPINPARTIALCUTAREA": None, "ANTENNAPINDIFFAREA": None, "ANTENNAMODEL": 1,
               "ANTENNAPINGATEAREA": None, "ANTENNAPINMAXAREACAR": None, "ANTENNAPINMAXSIDEAREACAR": None,
               "ANTENNAPINMAXCUTCAR": None}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}


def unescape(name):
    return name.replace("\\", "")


def micron(value):
    return "%.3f" % float(value)


def point_text(point):
    return "(%s %s)" % (micron(point[0]), micron(point[1]))


def rect_text(rect):
    return "%s-%s" % (point_text(rect[0]), point_text(rect[1]))


# PARSING
class Statement:
    def __init__(self, tokens, line, layout):
        self.tokens = tokens
        self.position = 0
        self.line = line
        self.layout = layout

    def fail(self, message):
        raise DefError("%s:%d: %s" % (self.layout.path, self.line, message))

    def more(self):
        return self.position < len(self.tokens)

    def next(self):
        if not self.more():
            self.fail("statement ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.more() else None

    def number(self):
        token = self.next()
        try:
            return Fraction(token) / self.layout.units
        except (ValueError, ZeroDivisionError):
            self.fail("number expected, found '%s'" % token)

    def point(self):
        if self.next() != "(":
            self.fail("'(' expected")
        x = self.number()
        y = self.number()
        if self.next() != ")":
            self.fail("')' expected")
        return (x, y)

    def orientation(self):
        token = self.next()
        if token not in ORIENTATIONS:
            self.fail("orientation expected, found '%s'" % token)
        return token

    def skip_option(self, count):
        # A fixed count of words, or every word up to the next option
        if count is None:
            while self.more() and self.peek() != "+":
                self.next()
        else:
            for _ in range(count):
                self.next()


def parse_component(statement):
    if statement.next() != "-":
        statement.fail("component statement must start with '-'")
    name = unescape(statement.next())
    master = statement.next()
    placement = ("UNPLACED", None, None)
    while statement.more():
        if statement.next() != "+":
            statement.fail("'+' expected in component %s" % name)
        keyword = statement.next()
        if keyword in ("PLACED", "FIXED", "COVER"):
            placement = (keyword, statement.point(), statement.orientation())
        elif keyword == "UNPLACED":
            placement = ("UNPLACED", None, None)
        elif keyword in COMPONENT_OPTIONS:
            statement.skip_option(COMPONENT_OPTIONS[keyword])
        else:
            statement.fail("unknown component option '%s'" % keyword)
    statement.layout.components[name] = (master, placement)


def parse_shape(statement, kind):
    layer = statement.next()
    while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        statement.next()
        statement.number()
    points = []
    while statement.peek() == "(":
        points.append(statement.point())
    if kind == "LAYER" and len(points) != 2:
        statement.fail("a LAYER shape needs two corners")
    if kind == "POLYGON" and len(points) < 3:
        statement.fail("a POLYGON needs three points or more")
    if kind == "VIA" and len(points) != 1:
        statement.fail("a VIA needs one point")
    return (kind, layer, points)


def parse_pin(statement):
    if statement.next() != "-":
        statement.fail("pin statement must start with '-'")
    name = unescape(statement.next())
    ports = []
    port = None
    while statement.more():
        if statement.next() != "+":
            statement.fail("'+' expected in pin %s" % name)
        keyword = statement.next()
        if keyword == "SPECIAL":
            continue
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "placement": None}
            ports.append(port)
            if keyword == "PORT":
                continue
        if keyword in ("LAYER", "POLYGON", "VIA"):
            port["shapes"].append(parse_shape(statement, keyword))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port["placement"] = (keyword, statement.point(), statement.orientation())
        elif keyword in PIN_OPTIONS:
            statement.skip_option(PIN_OPTIONS[keyword])
        else:
            statement.fail("unknown pin option '%s'" % keyword)
    statement.layout.pins[name] = absolute_shapes(statement, name, ports)


def absolute_shapes(statement, name, ports):
    # Shapes in the die's coordinates, so that a pin moved by its placement
    # and one redrawn around the same point compare alike.
    shapes = []
    for port in ports:
        if port["placement"] is None:
            statement.fail("pin %s has a port without placement" % name)
        status, origin, orientation = port["placement"]
        turn = ORIENTATIONS[orientation]
        for kind, layer, points in port["shapes"]:
            moved = []
            for x, y in points:
                dx, dy = turn(x, y)
                moved.append((origin[0] + dx, origin[1] + dy))
            if kind == "LAYER":
                (x1, y1), (x2, y2) = moved
                moved = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            shapes.append((kind, layer, tuple(moved), status))
    if not shapes:
        statement.fail("pin %s has no shape" % name)
    return sorted(shapes)


def read_def(path):
    layout = Layout(path)
    section = None
    expected = 0
    statements = 0
    tokens = []
    first_line = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None and words[0] == "END" and len(words) == 2 and words[1] == section:
                if tokens:
                    raise DefError("%s:%d: statement before END %s is not closed" % (path, number, section))
                if section in ("COMPONENTS", "PINS") and statements != expected:
                    raise DefError("%s:%d: %s announces %d statements and holds %d"
                                   % (path, number, section, expected, statements))
                section = None
                continue
            if section in SKIPPED_SECTIONS:
                continue
            if section in ("COMPONENTS", "PINS"):
                if not tokens:
                    first_line = number
                for word in words:
                    if word == ";":
                        statement = Statement(tokens, first_line, layout)
                        (parse_component if section == "COMPONENTS" else parse_pin)(statement)
                        statements += 1
                        tokens = []
                        first_line = number
                    else:
                        tokens.append(word)
                continue

            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword in ("COMPONENTS", "PINS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise DefError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
                section = keyword
                expected = int(words[1])
                statements = 0
                continue
            if keyword in SKIPPED_SECTIONS:
                section = keyword
                continue
            if keyword not in HEADER_KEYWORDS or words[-1] != ";":
                raise DefError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            if keyword == "DESIGN":
                layout.design = words[1]
            elif keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise DefError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                if layout.units is None:
                    raise DefError("%s:%d: DIEAREA before UNITS" % (path, number))
                statement = Statement(words[1:-1], number, layout)
                points = []
                while statement.more():
                    points.append(statement.point())
                if len(points) < 2:
                    raise DefError("%s:%d: DIEAREA needs two points" % (path, number))
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                layout.die = ((min(xs), min(ys)), (max(xs), max(ys)))
    if section is not None:
        raise DefError("%s: section %s is not closed" % (path, section))
    for what, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise DefError("%s: no %s statement" % (path, what))
    return layout


# COMPARISON
def placement_text(placement):
    status, origin, orientation = placement
    if origin is None:
        return status
    return "%s %s %s" % (status, point_text(origin), orientation)


def outline(placement, size):
    # The placed location is the lower left corner of the turned outline.
    status, origin, orientation = placement
    if origin is None or size is None:
        return None
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (origin, (origin[0] + width, origin[1] + height))


def macro_kind(master):
    if master in PARTITIONS:
        return "partition"
    if master.startswith(SRAM_PREFIX):
        return "SRAM"
    return None


def compare_level(level, first, second, sizes):
    differences = []

    def differ(text):
        differences.append("%-13s %s" % (level, text))

    for layout in (first, second):
        if layout.design != level:
            raise DefError("%s: design is %s, not %s" % (layout.path, layout.design, level))

    # Die area
    if first.die != second.die:
        differ("die %s  ->  %s" % (rect_text(first.die), rect_text(second.die)))

    # Macros and partitions
    macros = {}
    for side, layout in enumerate((first, second)):
        for name, (master, placement) in layout.components.items():
            kind = macro_kind(master)
            if kind is not None:
                macros.setdefault(name, [None, None])[side] = (kind, master, placement)
    expected = EXPECTED_MACROS.get(level)
    if expected and not any(entry[0] == expected for sides in macros.values() for entry in sides if entry):
        raise DefError("%s: neither layout holds a %s" % (level, expected))
    counts = {}
    for name in sorted(macros):
        old, new = macros[name]
        kind = (old or new)[0]
        counts[kind] = counts.get(kind, 0) + 1
        if old is None or new is None:
            present = old or new
            side = "second" if old is None else "first"
            differ("%s %s (%s) only in the %s layout, %s" % (kind, name, present[1], side, placement_text(present[2])))
            continue
        if old[1] != new[1]:
            differ("%s %s master %s  ->  %s" % (kind, name, old[1], new[1]))
        if old[2] != new[2]:
            differ("%s %s %s  ->  %s" % (kind, name, placement_text(old[2]), placement_text(new[2])))
        if kind == "partition":
            old_outline = outline(old[2], sizes[0].get(old[1]))
            new_outline = outline(new[2], sizes[1].get(new[1]))
            if old_outline != new_outline:
                differ("%s %s outline %s  ->  %s" % (kind, name, rect_text(old_outline) if old_outline else "none",
                                                     rect_text(new_outline) if new_outline else "none"))

    # Pins
    for name in sorted(set(first.pins) | set(second.pins)):
        old = first.pins.get(name)
        new = second.pins.get(name)
        if old == new:
            continue
        if old is None or new is None:
            side = "second" if old is None else "first"
            differ("pin %s only in the %s layout" % (name, side))
            continue
        removed = [shape for shape in old if shape not in new]
        added = [shape for shape in new if shape not in old]
        for shape in removed[:3]:
            differ("pin %s  - %s" % (name, shape_text(shape)))
        for shape in added[:3]:
            differ("pin %s  + %s" % (name, shape_text(shape)))
        if len(removed) > 3 or len(added) > 3:
            differ("pin %s  %d shapes removed and %d added in all" % (name, len(removed), len(added)))

    macro_counts = "".join(", " + plural(counts[kind], kind) for kind in sorted(counts))
    summary = "%-13s die %s x %s um%s, %d pins: %s" % (
        level, micron(first.die[1][0] - first.die[0][0]), micron(first.die[1][1] - first.die[0][1]),
        macro_counts, len(first.pins), plural(len(differences), "difference") if differences else "same")
    return summary, differences


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def shape_text(shape):
    kind, layer, points, status = shape
    if kind == "LAYER":
        return "%s %s %s" % (layer, rect_text(points), status)
    return "%s %s %s %s" % (kind, layer, " ".join(point_text(point) for point in points), status)


def main():
    parser = argparse.ArgumentParser(description="Compare the final layouts of two revisions' build folders.")
    parser.add_argument("first", help="build folder holding LEVEL/final.def")
    parser.add_argument("second", help="build folder holding LEVEL/final.def")
    args = parser.parse_args()

    layouts = [{}, {}]
    try:
        for side, folder in enumerate((args.first, args.second)):
            if not os.path.isdir(folder):
                raise DefError("%s is not a folder" % folder)
            for level in LEVELS:
                path = os.path.join(folder, level, "final.def")
                if not os.path.isfile(path):
                    raise DefError("%s is missing" % path)
                layouts[side][level] = read_def(path)

        sizes = []
        for side in (0, 1):
            sizes.append({level: (layouts[side][level].die[1][0] - layouts[side][level].die[0][0],
                                  layouts[side][level].die[1][1] - layouts[side][level].die[0][1])
                          for level in PARTITIONS})

        summaries = []
        differences = []
        for level in LEVELS:
            summary, found = compare_level(level, layouts[0][level], layouts[1][level], sizes)
            summaries.append(summary)
            differences.extend(found)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print("ERROR %s" % error)
        return 2

    for line in differences:
        print(line)
    for line in summaries:
        print(line)
    if differences:
        print("LAYOUTS DIFFER: %s" % plural(len(differences), "difference"))
        return 1
    print("LAYOUTS SAME")
    return 0


if __name__ == "__main__":
    sys.exit(main())
