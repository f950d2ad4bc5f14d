#!/usr/bin/env python3
import argparse
import re
import sys

# DEF pin orientations: where a shape corner (x, y) goes around the pin's origin.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGE_ORDER = ["south", "west", "north", "east"]


class DefError(Exception):
    pass


def statements(path):
    """The statements of the PINS section, each as (line number, tokens)."""
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    die = None
    declared = None
    found = []
    inside = False
    current = []
    start = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not inside:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(r"PINS (\d+) ;", text)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if text == "END PINS":
            break
        if not current:
            start = number
        current += text.split()
        while ";" in current:
            cut = current.index(";")
            found.append((start, current[:cut]))
            current = current[cut + 1:]
            start = number
    else:
        raise DefError(f"{path}: no complete PINS section")
    if current:
        raise DefError(f"{path}:{start}: pin statement without its ';'")
    if units is None or die is None:
        raise DefError(f"{path}: UNITS or DIEAREA missing before PINS")
    if declared != len(found):
        raise DefError(f"{path}: PINS says {declared} pins, the section holds {len(found)}")
    return units, die, found


def parse_pin(path, number, tokens, units):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: a pin statement starts with '- NAME'")
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": "", "ports": []}
    port = None
    i = 2
    while i < len(tokens):
        if tokens[i] != "+":
            raise DefError(f"{path}:{number}: unexpected '{tokens[i]}' in pin {pin['name']}")
        key = tokens[i + 1] if i + 1 < len(tokens) else ""
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[i + 2]
            i += 3
        elif key == "SPECIAL":
            i += 2
        elif key == "PORT":
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
            i += 2
        elif key == "LAYER":
            shape = tokens[i + 2:i + 11]
            if len(shape) != 9 or shape[1] != "(" or shape[4] != ")" or shape[5] != "(" or shape[8] != ")":
                raise DefError(f"{path}:{number}: a LAYER shape of pin {pin['name']} needs two corners")
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            port["shapes"].append((shape[0], [int(shape[k]) for k in (2, 3, 6, 7)]))
            i += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            place = tokens[i + 2:i + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in TURNS:
                raise DefError(f"{path}:{number}: placement of pin {pin['name']} is not '( X Y ) ORIENT'")
            if port is None:
                raise DefError(f"{path}:{number}: pin {pin['name']} is placed before any shape")
            port["at"] = (int(place[1]), int(place[2]), place[4])
            i += 7
        else:
            raise DefError(f"{path}:{number}: unknown key '{key}' in pin {pin['name']}")
    boxes = []
    for port in pin["ports"]:
        if port["at"] is None:
            raise DefError(f"{path}:{number}: pin {pin['name']} has a port that is not placed")
        x, y, orient = port["at"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [TURNS[orient](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
            xs = sorted(x + cx for cx, _ in corners)
            ys = sorted(y + cy for _, cy in corners)
            boxes.append((layer, [value / units for value in (xs[0], ys[0], xs[1], ys[1])]))
    if not boxes:
        raise DefError(f"{path}:{number}: pin {pin['name']} has no shape")
    pin["boxes"] = boxes
    return pin


def edge_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    if y0 <= dy0:
        return "south"
    if y1 >= dy1:
        return "north"
    if x0 <= dx0:
        return "west"
    if x1 >= dx1:
        return "east"
    return None


def pin_order(path):
    units, die_dbu, found = statements(path)
    die = [value / units for value in die_dbu]
    signals = []
    supplies = []
    names = set()
    for number, tokens in found:
        pin = parse_pin(path, number, tokens, units)
        if pin["name"] in names:
            raise DefError(f"{path}:{number}: pin {pin['name']} appears twice")
        names.add(pin["name"])
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["boxes"]) != 1:
            raise DefError(f"{path}:{number}: signal pin {pin['name']} has {len(pin['boxes'])} shapes, one expected")
        layer, box = pin["boxes"][0]
        edge = edge_of(box, die)
        if edge is None:
            raise DefError(f"{path}:{number}: pin {pin['name']} touches no edge of the die")
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        signals.append((EDGE_ORDER.index(edge), along, edge, layer, pin["direction"].lower(), pin["name"]))
    signals.sort()
    return die, signals, supplies


def main():
    parser = argparse.ArgumentParser(description="Pin order of a level from its final DEF, one pin a line by edge.")
    parser.add_argument("def_file")
    parser.add_argument("--south-order", help="file of port names, west to east, that the south edge must follow")
    args = parser.parse_args()
    try:
        die, signals, supplies = pin_order(args.def_file)
    except (OSError, DefError) as error:
        sys.exit(f"handoff_pins: {error}")

    if args.south_order:
        try:
            with open(args.south_order) as handle:
                wanted = [line.strip() for line in handle if line.strip()]
        except OSError as error:
            sys.exit(f"handoff_pins: {error}")
        south = [name for _, _, edge, _, _, name in signals if edge == "south"]
        if south != wanted:
            for index, (have, want) in enumerate(zip(south, wanted)):
                if have != want:
                    break
            else:
                index = min(len(south), len(wanted))
            have = south[index] if index < len(south) else "(end)"
            want = wanted[index] if index < len(wanted) else "(end)"
            sys.exit(f"handoff_pins: south pin {index} of {args.def_file} is {have}, {args.south_order} has {want}"
                     f" ({len(south)} south pins, {len(wanted)} listed)")

    counts = {edge: sum(1 for signal in signals if signal[2] == edge) for edge in EDGE_ORDER}
    out = sys.stdout
    out.write(f"# Pin order from {args.def_file}, generated by scripts/handoff_pins.py; do not edit.\n")
    out.write(f"# Die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um. South and north run west to east, "
              "west and east south to north; positions are pin centres in um.\n")
    out.write("# " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGE_ORDER) + " signal pins\n")
    out.write("# edge\tposition\tlayer\tdirection\tpin\n")
    for _, along, edge, layer, direction, name in signals:
        out.write(f"{edge}\t{along:.3f}\t{layer}\t{direction}\t{name}\n")
    out.write("# supply\tnet\tlayer\tx0\ty0\tx1\ty1\n")
    for pin in supplies:
        for layer, box in sorted(pin["boxes"], key=lambda item: (item[0], item[1])):
            out.write("supply\t{}\t{}\t{}\n".format(pin["net"] if "net" in pin else pin["name"], layer,
                                                    "\t".join(f"{value:.3f}" for value in box)))


if __name__ == "__main__":
    main()
