#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time

from check_floorplan import facing_gaps

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["exu_lanepair", "exu_check"]
TOP = "bomarea_exu"
LEVELS = PARTITIONS + [TOP]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
START_UTIL_PCT = {"exu_lanepair": 54.0, "exu_check": 46.0}
MAX_SLVT_PCT = 35.0
UTIL_TOLERANCE = 2.0
MAX_CHANNEL_UM = 12.0
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4"]


class Table:
    def __init__(self):
        self.rows = []

    def add(self, check, level, value, limit, result):
        self.rows.append((check, level, value, limit, result))

    def status(self):
        results = [row[4] for row in self.rows]
        if "NOT READ" in results:
            return 2
        return 1 if "FAIL" in results else 0

    def text(self):
        header = ("check", "level", "value", "target", "result")
        widths = [max(len(str(row[i])) for row in self.rows + [header]) for i in range(5)]
        lines = []
        for row in [header] + self.rows:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        return "\n".join(lines)


# FACTS
# Each level's facts come from one openroad session on its database, or
# from JSON files given in their place.
def run_facts(args, level, path, mode=None, corner=None):
    environment = dict(os.environ)
    environment.update({
        "LEVEL": level,
        "BUILD": os.path.join(args.build, level),
        "BUILD_ROOT": args.build,
        "FLOW_DIR": "flow",
        "PLATFORM_DIR": os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
        "FACTS": path,
        "FACTS_STAGE": args.stage,
    })
    if mode:
        environment.update({"FACTS_MODE": mode, "FACTS_CORNER": corner})
    with open(os.path.splitext(path)[0] + ".log", "w") as log:
        subprocess.run(OPENROAD + ["scripts/layout_facts.tcl"], cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)


LEVEL_FACTS = ["database", "cells", "excluded", "unknown_cells", "floorplan_log", "floorplan_utilization", "blocks"]
CLOCK_FACTS = ["database", "parasitics", "slews"]


def load_facts(args, name, level, mode=None, corner=None):
    path = os.path.join(args.facts or args.out, name)
    if not args.facts:
        if os.path.exists(path):
            os.remove(path)
        run_facts(args, level, path, mode, corner)
    try:
        with open(path) as handle:
            facts = json.load(handle)
    except (OSError, ValueError) as error:
        hint = "" if args.facts else f", see {os.path.splitext(path)[0]}.log"
        return None, f"{path}: {getattr(error, 'strerror', None) or error}{hint}"
    if facts.get("level") != level:
        return None, f"{path} describes {facts.get('level')}"
    missing = [key for key in (CLOCK_FACTS if mode else LEVEL_FACTS) if key not in facts]
    if missing:
        return None, f"{path} lacks {', '.join(missing)}"
    return facts, None


# THRESHOLD MIX
def vt_share(counts):
    total = sum(counts.get(vt, 0) for vt in ("R", "L", "SL"))
    return total, {vt: 100.0 * counts.get(vt, 0) / total if total else 0.0 for vt in ("R", "L", "SL")}


def check_vt(table, facts, limit):
    combined = {"R": 0, "L": 0, "SL": 0}
    complete = True
    for level in LEVELS:
        if level not in facts:
            complete = False
            continue
        level_facts = facts[level]
        total, share = vt_share(level_facts["cells"])
        left_out = ", ".join(f"{count} {kind}" for kind, count in level_facts["excluded"].items())
        value = f"SL {share['SL']:.1f}%, L {share['L']:.1f}%, R {share['R']:.1f}% of {total} cells ({left_out} left out)"
        if level_facts["unknown_cells"]:
            masters = ", ".join(sorted(level_facts["unknown_cells"]))
            table.add("SLVT share", level, f"cells of no known threshold: {masters}", "", "NOT READ")
            complete = False
        elif not total:
            table.add("SLVT share", level, "no standard cells", "", "NOT READ")
            complete = False
        else:
            table.add("SLVT share", level, value, f"<= {limit:g}%", "FAIL" if share["SL"] > limit else "pass")
        # The top's own cells plus every partition instance's.
        copies = 1
        if level != TOP and TOP in facts:
            copies = sum(1 for block in facts[TOP]["blocks"] if block["master"] == level)
        for vt in combined:
            combined[vt] += copies * level_facts["cells"].get(vt, 0)
    if complete:
        total, share = vt_share(combined)
        value = f"SL {share['SL']:.1f}%, L {share['L']:.1f}%, R {share['R']:.1f}% of {total} cells"
        table.add("SLVT share", "design", value, f"<= {limit:g}%", "FAIL" if share["SL"] > limit else "pass")


# STARTING UTILIZATION
def check_utilization(table, facts, tolerance):
    for level in PARTITIONS:
        if level not in facts:
            continue
        target = START_UTIL_PCT[level]
        value = facts[level]["floorplan_utilization"]
        limit = f"{target:g}% +-{tolerance:g}"
        if value is None:
            table.add("start utilization", level, f"no figure in {facts[level]['floorplan_log']}", limit, "NOT READ")
        else:
            miss = abs(value - target) > tolerance
            table.add("start utilization", level, f"{value:.1f}%", limit, "FAIL" if miss else "pass")


# CHANNELS
def check_channels(table, facts, limit):
    if TOP not in facts:
        return
    blocks = [block for block in facts[TOP]["blocks"] if block["master"] in PARTITIONS]
    gaps = facing_gaps(blocks)
    masters = {block["name"]: block["master"] for block in blocks}
    facing = set()
    for names, width in sorted(gaps):
        kinds = sorted(masters[name] for name in names)
        if kinds == ["exu_lanepair", "exu_lanepair"]:
            kind = "lane pair to lane pair"
        elif kinds == ["exu_check", "exu_lanepair"]:
            kind = "lane pair to check"
        else:
            continue
        facing.update(names)
        table.add(f"channel, {kind}", " / ".join(names), f"{width:.2f} um", f"<= {limit:g} um",
                  "FAIL" if width > limit + 1e-3 else "pass")
    alone = sorted(set(masters) - facing)
    if not blocks or alone:
        table.add("channels", TOP, f"no facing partition for {', '.join(alone) or 'any block'}", "", "NOT READ")


# CLOCK SLEW
# The limit as the SDCs set it, with the files they source, read as text:
# set_max_transition VALUE -clock_path OBJECTS, the value in ps.
def sdc_clock_slew_limits(sdc):
    files = [sdc]
    limits = []
    problems = []
    seen = set()
    while files:
        path = files.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            with open(path) as handle:
                text = handle.read().replace("\\\n", " ")
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            if line.startswith("source "):
                files.append(line.split()[1])
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            try:
                words = [word for word in shlex.split(line.split("set_max_transition", 1)[1]) if not word.startswith("-")]
                limits.append(float(words[0]))
            except (IndexError, ValueError):
                problems.append(f"{path}: limit not readable in '{line}'")
    return (min(limits) if limits else None), problems


def check_clock_slew(table, args):
    found = {}
    for level in LEVELS:
        limit, problems = sdc_clock_slew_limits(os.path.join("flow", "sdc", f"{level}.sdc"))
        for problem in problems:
            table.add("clock slew", level, problem, "", "NOT READ")
        if args.clock_slew_limit is not None:
            limit = args.clock_slew_limit
        if limit is not None:
            found[level] = limit
    if not found:
        table.add("clock slew", "all", "no clock slew limit in the SDC: not measured", "", "note")
        return
    for level, limit in found.items():
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}_clock.json"
                facts, error = load_facts(args, name, level, mode, corner)
                where = f"{level} {mode} {corner}"
                if error:
                    table.add("clock slew", where, error, f"<= {limit:g} ps", "NOT READ")
                    continue
                slews = facts["slews"]
                if not slews:
                    table.add("clock slew", where, "no clock pins found", f"<= {limit:g} ps", "NOT READ")
                    continue
                pin, worst = max(slews, key=lambda item: item[1])
                over = sum(1 for item in slews if item[1] > limit)
                value = f"worst {worst:.1f} ps at {pin}, {over} of {len(slews)} pins over"
                if facts["parasitics"] is None:
                    table.add("clock slew", where, value + ", no parasitics", f"<= {limit:g} ps", "NOT READ")
                else:
                    table.add("clock slew", where, value, f"<= {limit:g} ps", "FAIL" if over else "pass")


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout of every level to the targets that sign-off does not measure.")
    parser.add_argument("--build", default="build", help="folder of the levels' build results")
    parser.add_argument("--stage", default="final", help="database judged in place of final.odb (development only)")
    parser.add_argument("--out", default="build/layoutcheck", help="folder for the facts and the summary")
    parser.add_argument("--facts", help="read the facts JSON from this folder instead of the databases")
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    parser.add_argument("--util-tolerance", type=float, default=UTIL_TOLERANCE)
    parser.add_argument("--max-channel-um", type=float, default=MAX_CHANNEL_UM)
    parser.add_argument("--clock-slew-limit", type=float, help="measure the clock slew against this limit in ps, whatever the SDCs set")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    table = Table()
    facts = {}
    for level in LEVELS:
        level_facts, error = load_facts(args, f"{level}.json", level)
        if error:
            table.add("facts", level, error, "", "NOT READ")
            continue
        facts[level] = level_facts
        if os.path.basename(level_facts["database"]) != "final.odb":
            table.add("database", level, f"{level_facts['database']} is not the final layout", "final.odb", "NOT READ")

    check_vt(table, facts, args.max_slvt_pct)
    check_utilization(table, facts, args.util_tolerance)
    check_channels(table, facts, args.max_channel_um)
    check_clock_slew(table, args)

    text = table.text()
    status = table.status()
    verdict = {0: "PASS", 1: "FAIL", 2: "NOT READ (an input could not be read, see the rows marked NOT READ)"}[status]
    inputs = f"facts in {args.facts}" if args.facts else f"{args.build}/LEVEL/{args.stage}.odb"
    text += f"\n\ninputs: {inputs}, run time {time.time() - started:.0f} s\nlayout targets: {verdict}"
    print(text)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
