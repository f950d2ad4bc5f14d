#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["exu_lanepair", "exu_check", "bomarea_exu"]
TOP = "bomarea_exu"
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
# Worst slack of the hand-off SDC against the flow's SDC, in ps. Values are
# written with four decimals, so anything above rounding is a fault.
SLACK_TOLERANCE_PS = 0.1


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", "-C", REPOSITORY, *args], capture_output=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout


# SIGN-OFF RUN NAME
# The configuration's name, with its [vars] filled in: a revision's runs are
# named after it (bomarea_exu-shuffle) and kept in a folder of that name.
def run_name(root, level):
    path = os.path.join(root, "signoff", f"{level}.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    name = config.get("name", level)
    for key, value in sorted(config.get("vars", {}).items(), key=lambda item: -len(item[0])):
        name = name.replace(f"${key}", str(value))
    if "$" in name:
        raise HandoffError(f"{path}: name {name} has a variable that [vars] does not set")
    return name


# SOURCE FILES
# What each level's hand-off is taken from, and what makes it.
def sources(root, level):
    build = os.path.join(root, "build", level)
    signoff = os.path.join(root, "build", "signoff", run_name(root, level))
    files = {
        "database": (os.path.join(build, "final.odb"), f"the final stage (make LEVEL={level} final)"),
        "def": (os.path.join(build, "final.def"), f"the final stage (make LEVEL={level} final)"),
        "netlist": (os.path.join(build, "final.v"), f"the final stage (make LEVEL={level} final)"),
        "gds": (os.path.join(build, "final.gds"), f"make LEVEL={level} gds"),
        "lef": (os.path.join(build, "abstract", f"{level}.lef"), f"make LEVEL={level} abstract"),
        "report": (os.path.join(signoff, "report.json"), f"signoff run signoff/{level}.toml"),
        "config": (os.path.join(root, "signoff", f"{level}.toml"), "the revision's tree"),
    }
    for corner, tag in CORNERS.items():
        files[f"lib_{corner}"] = (os.path.join(build, "abstract", f"{level}_{corner}.lib"), f"make LEVEL={level} abstract")
        files[f"spef_{corner}"] = (os.path.join(signoff, "parasitics", f"{tag}.spef"), f"signoff run signoff/{level}.toml")
    if level == TOP:
        files["south_order"] = (os.path.join(build, "south_pins.txt"), "scripts/pin_order.py")
    return files


def check_sources(revision, root):
    missing = []
    for level in LEVELS:
        for path, maker in sources(root, level).values():
            if not os.path.isfile(path):
                missing.append(f"  {path} (made by {maker})")
    if missing:
        raise HandoffError(f"revision {revision}: {len(missing)} source files are missing under {root}:\n" + "\n".join(missing))


# COMMIT
# The commit is the repository's HEAD. Every source file that a sign-off run
# recorded must be as committed there, with the revision's patches applied
# for any revision but the base.
class Commit:
    def __init__(self, revision, scratch):
        self.revision = revision
        self.id = git("rev-parse", "HEAD").decode().strip()
        self.copy = None
        if revision != "base":
            changed = git("status", "--porcelain", "--", f"eco/{revision}").decode().strip()
            if changed:
                raise HandoffError(f"revision {revision}: eco/{revision} is not as committed in {self.id[:12]}:\n{changed}")
            self.copy = os.path.join(scratch, "tree")
            result = subprocess.run([os.path.join(REPOSITORY, "scripts", "make_revision.sh"), revision, self.copy],
                                    capture_output=True, text=True)
            if result.returncode:
                raise HandoffError(f"revision {revision}: make_revision.sh failed: {result.stderr.strip()}")

    def digest(self, path):
        if self.copy is None:
            result = subprocess.run(["git", "-C", REPOSITORY, "show", f"HEAD:{path}"], capture_output=True)
            if result.returncode:
                return None
            return hashlib.sha256(result.stdout).hexdigest()
        full = os.path.join(self.copy, path)
        return sha256(full) if os.path.isfile(full) else None

    def describe(self):
        if self.copy is None:
            return f"commit {self.id[:12]}"
        return f"commit {self.id[:12]} with eco/{self.revision}/*.patch"


# SIGN-OFF RUNS
def check_run(revision, root, level, commit):
    files = sources(root, level)
    report_path = files["report"][0]
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("name") != run_name(root, level) or "inputs" not in report or "verdict" not in report:
        raise HandoffError(f"{report_path} is not a sign-off report of {run_name(root, level)}")
    problems = []
    for path, recorded in sorted(report["inputs"].items()):
        # A revision's [frozen] section reads the base's built layout from
        # outside its own tree (../../LEVEL/final.odb from build/rev/NAME):
        # that is a built file too.
        if path.startswith("build/") or path.startswith("../"):
            full = os.path.join(root, path)
            if not os.path.isfile(full):
                problems.append(f"  {path}: judged by the run, now missing")
            elif sha256(full) != recorded:
                problems.append(f"  {path}: changed since the run")
        elif commit.digest(path) != recorded:
            problems.append(f"  {path}: not as in {commit.describe()}")
        elif not os.path.isfile(os.path.join(root, path)) or sha256(os.path.join(root, path)) != recorded:
            problems.append(f"  {path}: changed in {root} since the run")
    database = os.path.relpath(files["database"][0], root)
    if database not in report["inputs"]:
        problems.append(f"  {database}: not among the run's inputs")
    # Views and parasitics carry no record of their database, so their age
    # is checked instead.
    database_time = os.path.getmtime(files["database"][0])
    for key in ["lef"] + [f"lib_{corner}" for corner in CORNERS]:
        if os.path.getmtime(files[key][0]) < database_time:
            problems.append(f"  {os.path.relpath(files[key][0], root)}: older than {database}")
    for corner in CORNERS:
        spef = files[f"spef_{corner}"][0]
        if not database_time <= os.path.getmtime(spef) <= os.path.getmtime(report_path):
            problems.append(f"  {os.path.relpath(spef, root)}: not written by the run of {os.path.relpath(report_path, root)}")
        with open(spef) as handle:
            head = handle.read(200)
        if f'*DESIGN "{level}"' not in head:
            problems.append(f"  {os.path.relpath(spef, root)}: not a SPEF of {level}")
    if problems:
        raise HandoffError(f"revision {revision}, {level}: the sign-off run does not match the files:\n" + "\n".join(problems))
    return report


def pending_rows(root):
    rows = {}
    for name in ("signoff/pending", "tb/pending"):
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    key, _, text = line.strip().partition(" ")
                    rows[key] = text.strip()
    return rows


def write_summary(path, level, run, report, rows):
    lines = [f"# Sign-off summary of {level}, from {run['report']} (sha256 {run['report_sha256']}), "
             "generated by scripts/handoff.py; do not edit.",
             f"verdict\tSIGNOFF {report['verdict']}",
             f"signoff\t{report.get('version', '')}",
             f"database\t{run['database']}\tsha256 {run['database_sha256']}",
             f"not run\t{', '.join(report.get('not_run', [])) or 'none'}",
             "# figure\tvalue"]
    for name, value in report["figures"].items():
        lines.append(f"figure\t{name}\t{value:g}" if isinstance(value, float) else f"figure\t{name}\t{value}")
    lines.append("# check\tstate\titem\ttext")
    for check, body in report["checks"].items():
        if body["status"] in ("pass", "n/a"):
            continue
        state = "pending" if body["status"] == "open" else "failed"
        failed = [item for item in body["items"] if item["status"] != "pass"]
        for item in failed:
            lines.append(f"item\t{check}\t{state}\t{item['name']}\t{item['text']}")
        if not failed:
            lines.append(f"item\t{check}\t{state}\t-\t{'; '.join(body.get('notes', [])) or 'no item given'}")
        if state == "pending":
            row = rows.get(f"{level}:{check}")
            lines.append(f"pending\t{level}:{check}\t{row if row else '(no row in signoff/pending now)'}")
    for check, body in report["checks"].items():
        if body["status"] == "n/a":
            lines.append(f"n/a\t{check}\t{'; '.join(body.get('notes', []))}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MODES
# Each mode of the sign-off configuration reads the level's flow SDC with
# SIGNOFF_MODE set, which is all that the SDC generator repeats.
def modes(root, level):
    path = os.path.join(root, "signoff", f"{level}.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    for mode in config.get("mode", []):
        if mode.get("sdc") != [f"flow/sdc/{level}.sdc"] or mode.get("vars") or mode.get("corners"):
            raise HandoffError(f"{path}: mode {mode.get('name')} reads {mode.get('sdc')} with vars {mode.get('vars')}, "
                               "which scripts/handoff_sdc.tcl does not repeat")
        found.append(mode["name"])
    if not found:
        raise HandoffError(f"{path}: no [[mode]]")
    return found


def run_tool(command, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        with open(log) as handle:
            tail = [line.rstrip() for line in handle if "STA-1212" not in line][-5:]
        raise HandoffError(f"{' '.join(command[-1:])} failed (status {result.returncode}), see {log}:\n  " + "\n  ".join(tail))


def read_slack(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = float(value)
    if set(values) != {"setup", "hold", "unconstrained"}:
        raise HandoffError(f"{path}: no setup and hold slack or no count of unconstrained endpoints")
    return values


# A revision keeps the floorplan of the build that it was laid out on: die,
# outlines, macro and partition places and every pin.
def check_floorplan(revision, root, frozen):
    command = [sys.executable, os.path.join(REPOSITORY, "scripts", "compare_revisions.py"),
               os.path.abspath(frozen), os.path.join(root, "build")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        lines = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if line.strip()]
        raise HandoffError(f"revision {revision}: its floorplan is not that of {frozen}:\n  " + "\n  ".join(lines[-12:]))


def build(revision, root, out, logs, jobs, check_sdc, frozen):
    root = os.path.abspath(root)
    check_sources(revision, root)
    if frozen:
        check_floorplan(revision, root, frozen)
    scratch = tempfile.mkdtemp(prefix=f"handoff_{revision}_")
    try:
        commit = Commit(revision, scratch)
        reports = {level: check_run(revision, root, level, commit) for level in LEVELS}
    finally:
        shutil.rmtree(scratch)
    if out is None:
        print(f"handoff {revision}: every source file is there and matches its sign-off run ({commit.describe()})")
        return

    target = os.path.join(out, revision)
    work = os.path.join(logs, revision)
    os.makedirs(target)
    os.makedirs(work, exist_ok=True)
    rows = pending_rows(root)
    runs = {"revision": revision, "root": os.path.relpath(root, REPOSITORY), "commit": commit.id,
            "described": commit.describe(), "levels": {}}

    # VIEWS
    for level in LEVELS:
        files = sources(root, level)
        folder = os.path.join(target, level)
        os.makedirs(folder)
        run = {"database": os.path.relpath(files["database"][0], root),
               "database_sha256": sha256(files["database"][0]),
               "report": os.path.relpath(files["report"][0], root),
               "report_sha256": sha256(files["report"][0]),
               "verdict": reports[level]["verdict"]}
        runs["levels"][level] = run
        copies = {"gds": f"{level}.gds", "netlist": f"{level}.v", "lef": f"{level}.lef"}
        for corner in CORNERS:
            copies[f"lib_{corner}"] = f"{level}_{corner}.lib"
            copies[f"spef_{corner}"] = f"{level}_{corner}.spef"
        for key, name in copies.items():
            shutil.copyfile(files[key][0], os.path.join(folder, name))
        write_summary(os.path.join(folder, f"{level}_signoff.txt"), level, run, reports[level], rows)

        # PIN ORDER
        command = [sys.executable, os.path.join(REPOSITORY, "scripts", "handoff_pins.py"), files["def"][0]]
        if level == TOP:
            command += ["--south-order", files["south_order"][0]]
        with open(os.path.join(folder, f"{level}_pins.txt"), "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.PIPE, text=True)
        if result.returncode:
            raise HandoffError(result.stderr.strip())

    # SDC
    # One file a mode and corner: the port delays hold the clock arrival of
    # that corner, and SDC has no way to tell corners apart.
    tasks = []
    for level in LEVELS:
        run = runs["levels"][level]
        label = (f"level {level}, database {run['database']} (sha256 {run['database_sha256'][:16]}), "
                 f"revision {revision} at {commit.describe()}")
        for mode in modes(root, level):
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                tasks.append({"level": level, "mode": mode, "corner": corner, "name": name, "label": label,
                              "sdc": os.path.join(target, level, f"{name}.sdc"),
                              "spef": sources(root, level)[f"spef_{corner}"][0]})

    def generate(task):
        env = {"ROOT": root, "LEVEL": task["level"], "MODE": task["mode"], "CORNER": task["corner"],
               "SPEF": task["spef"], "OUT": task["sdc"], "RUN": task["label"],
               "SLACK": os.path.join(work, f"{task['name']}.flow")}
        run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                  os.path.join(REPOSITORY, "scripts", "handoff_sdc.tcl")], env, os.path.join(work, f"{task['name']}.sdc.log"))
        if not check_sdc:
            return
        env = {"ROOT": root, "LEVEL": task["level"], "CORNER": task["corner"], "SDC": task["sdc"],
               "SPEF": task["spef"], "SLACK": os.path.join(work, f"{task['name']}.handoff")}
        run_tool(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                  os.path.join(REPOSITORY, "scripts", "handoff_sdc_check.tcl")], env, os.path.join(work, f"{task['name']}.check.log"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        failures = [error for error in pool.map(lambda task: catch(generate, task), tasks) if error]
    if failures:
        raise HandoffError(f"revision {revision}: {len(failures)} of {len(tasks)} SDC sessions failed:\n" + "\n".join(failures))

    # SDC CHECK
    if check_sdc:
        lines = [f"# Worst slack in ps of the hand-off SDC (sta, final.v) and of the flow's SDC (openroad, final.odb), "
                 f"both with the sign-off SPEF; sign-off's figure beside them. Generated by scripts/handoff.py; do not edit.",
                 "# level\tmode\tcorner\tcheck\tflow SDC\thand-off SDC\tdifference\tsign-off"]
        misses = []
        for task in tasks:
            flow = read_slack(os.path.join(work, f"{task['name']}.flow"))
            handoff = read_slack(os.path.join(work, f"{task['name']}.handoff"))
            figures = reports[task["level"]]["figures"]
            lines.append(f"{task['level']}\t{task['mode']}\t{task['corner']}\tunconstrained endpoints\t"
                         f"{flow['unconstrained']:.0f}\t{handoff['unconstrained']:.0f}\t"
                         f"{handoff['unconstrained'] - flow['unconstrained']:+.0f}\t-")
            if handoff["unconstrained"] or flow["unconstrained"]:
                misses.append(f"  {task['name']}: {handoff['unconstrained']:.0f} unconstrained endpoints with the "
                              f"hand-off SDC, {flow['unconstrained']:.0f} with the flow's")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{task['mode']}_{CORNERS[task['corner']]}_ns"
                signoff = f"{figures[key] * 1e3:.1f}" if key in figures else "-"
                difference = handoff[check] - flow[check]
                lines.append(f"{task['level']}\t{task['mode']}\t{task['corner']}\t{check}\t{flow[check]:.1f}\t"
                             f"{handoff[check]:.1f}\t{difference:+.1f}\t{signoff}")
                if abs(difference) > SLACK_TOLERANCE_PS:
                    misses.append(f"  {task['name']} {check}: hand-off {handoff[check]:.1f} ps, flow {flow[check]:.1f} ps")
        with open(os.path.join(target, "sdc_check.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        if misses:
            raise HandoffError(f"revision {revision}: the hand-off SDC times differently from the flow's or leaves endpoints unconstrained:\n" + "\n".join(misses))

    with open(os.path.join(target, "runs.json"), "w") as handle:
        json.dump(runs, handle, indent=1)
        handle.write("\n")
    print(f"handoff {revision}: {target} ({commit.describe()}, {len(tasks)} SDC files"
          f"{', checked in sta' if check_sdc else ''})")


def catch(function, task):
    try:
        function(task)
    except HandoffError as error:
        return f"  {task['name']}: {error}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Writes one revision's hand-off views, or checks that it can.")
    parser.add_argument("--revision", required=True, help="base, or the name of a folder under eco/")
    parser.add_argument("--root", required=True, help="the revision's tree, whose build/ holds its results")
    parser.add_argument("--out", help="hand-off folder; without it only the sources are checked")
    parser.add_argument("--logs", help="folder for the tools' logs (default: OUT.logs)")
    parser.add_argument("--jobs", type=int, default=4, help="tool sessions at once, one thread each")
    parser.add_argument("--no-sdc-check", action="store_true", help="leave out the sta sessions of the SDC check")
    parser.add_argument("--floorplan-of", metavar="BUILD", help="build folder whose floorplan the revision must keep")
    args = parser.parse_args()
    if args.revision != "base" and not os.path.isdir(os.path.join(REPOSITORY, "eco", args.revision)):
        sys.exit(f"handoff: no eco/{args.revision} for revision {args.revision}")
    if not os.path.isdir(args.root):
        sys.exit(f"handoff: revision {args.revision}: no tree at {args.root} (scripts/make_revision.sh and its flow make it)")
    try:
        build(args.revision, args.root, args.out, args.logs or (args.out and args.out.rstrip("/") + ".logs"),
              args.jobs, not args.no_sdc_check, args.floorplan_of)
    except (HandoffError, OSError, KeyError, ValueError) as error:
        sys.exit(f"handoff: {error}")


if __name__ == "__main__":
    main()
