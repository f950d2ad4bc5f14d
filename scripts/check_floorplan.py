#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
import tkinter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MAX_CHANNEL_UM = 12.0
MAX_UTIL_PCT = 70.0
CHECK_BUSES = ("op_", "res_", "rot_", "rel_")


# SETTINGS
# The flow's own Tcl settings, read by a Tcl interpreter so that the
# derived sizes come out as the flow sees them.
def read_settings(level, extra):
    tcl = tkinter.Tcl()
    tcl.eval(f"set ::env(FLOW_DIR) {{{os.path.join(ROOT, 'flow')}}}")
    tcl.eval(f"source {{{os.path.join(ROOT, 'flow', level, 'setup.tcl')}}}")
    for path in extra:
        tcl.eval(f"source {{{path}}}")
    names = tcl.eval("info globals").split()

    def get(name):
        return tcl.eval(f"set ::{name}") if name in names else None

    def words(name):
        value = get(name)
        return list(tcl.splitlist(value)) if value is not None else []

    return get, words


def layer_index(name):
    return LAYERS.index(name)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = []

    def rule(self, name, problems):
        if problems:
            self.failures.append(name)
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            self.passed.append(name)
            print(f"pass {name}")


# RULES
def utilization(report, get):
    target = float(get("target_util") or 0)
    value = report["utilization"]
    problems = []
    if value > MAX_UTIL_PCT:
        problems.append(f"utilization {value:.1f}% is above {MAX_UTIL_PCT:.0f}%")
    if target and value < target - 2.0:
        problems.append(f"utilization {value:.1f}% is below the planned {target:.1f}%")
    return problems


def keepouts(report):
    return list(report["keepout_intruders"])


def expected_edge(level, name, get, words):
    if level == "exu_lanepair":
        return get("check_bus_edge") if name.startswith(CHECK_BUSES) else get("top_bus_edge")
    if level == "exu_check":
        if name.startswith(CHECK_BUSES):
            pair = bit_of(name) // width_of(name)
            return dict(zip(*[iter(words("pair_edges"))] * 2))[str(pair)]
        return get("top_bus_edge")
    for pattern in words("west_pins"):
        if fnmatch.fnmatchcase(name, pattern):
            return "west"
    return "south"


PIN_WIDTHS = {}


def width_of(name):
    return PIN_WIDTHS.get(name.split("[")[0], 1)


def pin_sides(report, level, get, words):
    signals = [pin for pin in report["pins"] if pin["signal"] not in ("POWER", "GROUND")]
    buses = {}
    for pin in signals:
        base = pin["name"].split("[")[0]
        buses[base] = buses.get(base, 0) + 1
    for base, count in buses.items():
        PIN_WIDTHS[base] = count // 5 if base.startswith("rel_") else max(1, count // 4)
    problems = []
    for pin in signals:
        edge = expected_edge(level, pin["name"], get, words)
        if pin["edge"] != edge:
            problems.append(f"{pin['name']} is on the {pin['edge']} edge, planned {edge}")
    if level == "bomarea_exu":
        die = report["die"]
        for pin in signals:
            if pin["name"] == "clk":
                centre = (pin["box"][0] + pin["box"][2]) / 2
                middle = (die[0] + die[2]) / 2
                if abs(centre - middle) > 2.0:
                    problems.append(f"clk is {centre - middle:+.1f} um from the centre of the south edge")
    return problems


def macros(report, level, get, words):
    problems = []
    allowed = words("macro_orients")
    if level == "exu_check":
        if report["macros"]:
            problems.append(f"{len(report['macros'])} macros where none are planned")
        return problems
    for macro in report["macros"]:
        if not macro["fixed"]:
            problems.append(f"{macro['name']} is not fixed")
        if macro["orient"] not in allowed:
            problems.append(f"{macro['name']} is {macro['orient']}, allowed {' '.join(allowed)}")
    if level == "exu_lanepair":
        rams = [macro for macro in report["macros"] if macro["master"].startswith("fakeram")]
        if len(rams) != 8:
            problems.append(f"{len(rams)} macros, planned 8")
        halo = float(get("macro_halo"))
        for ram in rams:
            box = ram["box"]
            # R0 keeps the pins west, MY east: that side must face free rows.
            x = box[0] if ram["orient"] == "R0" else box[2]
            for other in rams:
                if other is ram:
                    continue
                near = other["box"][2] if ram["orient"] == "R0" else other["box"][0]
                overlap = other["box"][1] < box[3] and box[1] < other["box"][3]
                if overlap and abs(near - x) < 2 * halo:
                    problems.append(f"pins of {ram['name']} face {other['name']}")
    if level == "bomarea_exu":
        places = words("block_places")
        planned = {}
        tcl = tkinter.Tcl()
        for key, value in zip(places[0::2], places[1::2]):
            x, y, orient = tcl.splitlist(value)
            planned[(round(float(x), 2), round(float(y), 2))] = (key, orient)
        for block in report["macros"]:
            origin = (round(block["box"][0], 2), round(block["box"][1], 2))
            if origin not in planned:
                problems.append(f"{block['name']} at {origin} is at no planned place")
            elif planned[origin][1] != block["orient"]:
                problems.append(f"{block['name']} is {block['orient']}, planned {planned[origin][1]}")
        if len(report["macros"]) != 5:
            problems.append(f"{len(report['macros'])} blocks, planned 5")
    return problems


def chains(report, words):
    planned = words("scan_chains")
    tcl = tkinter.Tcl()
    clock_of = {}
    for clock, ports in zip(planned[0::2], planned[1::2]):
        for index in tcl.splitlist(ports):
            clock_of[int(index)] = clock
    problems = []
    found = {chain["index"]: chain for chain in report["chains"]}
    for index, clock in sorted(clock_of.items()):
        chain = found.get(index)
        if chain is None or not chain["length"]:
            problems.append(f"chain {index} is not stitched")
            continue
        if chain["clocks"] != [clock]:
            problems.append(f"chain {index} runs on {' '.join(chain['clocks'])}, planned {clock}")
        if chain["output"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {chain['output'] or 'no port'}")
        if chain["last_is_first_stage"]:
            problems.append(f"chain {index} ends on the crossing first stage {chain['last']}")
    if report["plain_flops"]:
        problems.append(f"{len(report['plain_flops'])} flops without scan, such as {report['plain_flops'][0]}")
    if report["flops_on_chains"] != report["scan_flops"]:
        problems.append(f"{report['scan_flops'] - report['flops_on_chains']} scan flops are on no chain")
    return problems


def layers(report, get):
    top = get("max_layer")
    supply = get("supply_pin_layer")
    problems = []
    if report["routing_layers"] != [get("min_layer"), top]:
        problems.append(f"routing layers {report['routing_layers']} differ from the settings")
    for layer in report["supply_layers"]:
        if layer_index(layer) > layer_index(top):
            problems.append(f"supply wiring on {layer}, above {top}")
    for pin in report["pins"]:
        for layer in pin["layers"]:
            if layer_index(layer) > layer_index(top):
                problems.append(f"{pin['name']} on {layer}, above {top}")
        if pin["signal"] in ("POWER", "GROUND") and pin["layers"] != [supply]:
            problems.append(f"supply pin {pin['name']} on {' '.join(pin['layers'])}, planned {supply}")
    if not any(pin["signal"] in ("POWER", "GROUND") for pin in report["pins"]):
        problems.append("no supply pins")
    return problems


def channels(report, level, get):
    problems = []
    if level != "bomarea_exu":
        return problems
    planned = float(get("channel"))
    if planned > MAX_CHANNEL_UM:
        problems.append(f"planned channel {planned:.2f} um is wider than {MAX_CHANNEL_UM:.0f} um")
    widths = facing_gaps(report["macros"])
    if not widths:
        problems.append("no channels between blocks were measured")
    for names, width in widths:
        if width > MAX_CHANNEL_UM + 1e-3:
            problems.append(f"channel between {' and '.join(names)} is {width:.2f} um")
    return problems


# Gaps between blocks that face each other with no block between them.
def facing_gaps(blocks):
    gaps = []
    for first in blocks:
        for second in blocks:
            if first["name"] >= second["name"]:
                continue
            a, b = first["box"], second["box"]
            if a[1] < b[3] and b[1] < a[3]:
                low, high = sorted([(a[0], a[2]), (b[0], b[2])])
                gap = high[0] - low[1]
                between = [c for c in blocks if c["box"][0] >= low[1] - 1e-3 and c["box"][2] <= high[0] + 1e-3
                           and c["box"][1] < max(a[3], b[3]) and c["box"][3] > min(a[1], b[1])]
            elif a[0] < b[2] and b[0] < a[2]:
                low, high = sorted([(a[1], a[3]), (b[1], b[3])])
                gap = high[0] - low[1]
                between = [c for c in blocks if c["box"][1] >= low[1] - 1e-3 and c["box"][3] <= high[0] + 1e-3
                           and c["box"][0] < max(a[2], b[2]) and c["box"][2] > min(a[0], b[0])]
            else:
                continue
            if gap >= 0 and not between:
                gaps.append(((first["name"], second["name"]), gap))
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan plan.")
    parser.add_argument("level", choices=["exu_lanepair", "exu_check", "bomarea_exu"])
    parser.add_argument("--stage", default="5_place", help="stage whose report is read")
    parser.add_argument("--report", help="report in place of build/LEVEL/STAGE.json")
    parser.add_argument("--settings", action="append", default=[], help="Tcl sourced after the level's settings")
    args = parser.parse_args()

    path = args.report or os.path.join(ROOT, "build", args.level, f"{args.stage}.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL report: {error}")
        return 1
    if report.get("level") != args.level:
        print(f"FAIL report: {path} describes {report.get('level')}")
        return 1
    get, words = read_settings(args.level, args.settings)

    checker = Checker()
    checker.rule("utilization", utilization(report, get))
    checker.rule("keep-outs", keepouts(report))
    checker.rule("pin sides", pin_sides(report, args.level, get, words))
    checker.rule("macros", macros(report, args.level, get, words))
    checker.rule("scan chains", chains(report, words))
    checker.rule("layers", layers(report, get))
    checker.rule("channels", channels(report, args.level, get))
    print(f"{args.level} {report['stage']}: {len(checker.passed)} rules passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
