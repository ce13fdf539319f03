"""Runs the fix stage's rounds, each step in an OpenROAD session of its own."""

import os
import pathlib
import re
import shutil
import subprocess
import sys

OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]


def run(script, **env):
    """Runs one OpenROAD session and returns its exit status."""
    print(f"fix rounds: {script} {' '.join(f'{k}={v}' for k, v in env.items())}", flush=True)
    return subprocess.run(OPENROAD + [script], env={**os.environ, **env}).returncode


def facts(path):
    """Reads the 'name value' lines that a session wrote."""
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, value = line.split()
        found[name] = int(value)
    return found


def route(build, reports, source, nets, attempts, label):
    """Routes source into fix_round.odb with the named nets' wires destroyed first. A stop on
    DRT-1231 adds that pin's net to the list, and the next attempt starts again from source, with
    every signal net routed again from its guides."""
    net_file = reports / f"fix_route_nets_{label}.txt"
    net_file.write_text("".join(f"{name}\n" for name in nets))
    for attempt in range(1, attempts + 1):
        status = run("flow/fix_route.tcl", FIX_ROUTE_IN=str(source),
                     FIX_ROUTE_OUT=str(build / "fix_round.odb"), FIX_ROUTE_NETS=str(net_file),
                     FIX_ROUTE_REPORT=str(reports / f"fix_drc_{label}.rpt"),
                     FIX_ROUTE_ALL="1" if attempt > 1 else "0")
        if status == 0:
            return facts(reports / "fix_route_result.txt")["violations"]
        if status != 3:
            sys.exit(f"fix rounds: detailed route of {label} failed, see the log")
        print(f"fix rounds: {label}, attempt {attempt} stopped on DRT-1231", flush=True)
    sys.exit(f"fix rounds: detailed route of {label} stopped {attempts} times on DRT-1231")


def extract(build):
    if run("flow/extract.tcl", EXTRACT_DB=str(build / "fix_round.odb"),
           EXTRACT_SPEF=str(build / "fix_round.spef")):
        sys.exit("fix rounds: extraction failed")


def open_nets(build, reports, label):
    """Lists the open nets of fix_round.spef; an empty list when there are none."""
    listing = reports / f"fix_opens_{label}.txt"
    listing.unlink(missing_ok=True)
    status = subprocess.run([sys.executable, "flow/spef_opens.py", str(build / "fix_round.spef"),
                             "--out", str(listing)]).returncode
    if status == 0:
        return []
    if not listing.exists():
        sys.exit("fix rounds: the open net check failed")
    return listing.read_text().split()


def close_opens(build, reports, label, attempts):
    """Routes open nets again, twice at most; returns the violations of the last route, or None
    when none ran, and the number of nets still open."""
    violations = None
    for attempt in range(3):
        names = open_nets(build, reports, f"{label}_{attempt}")
        if not names or attempt == 2:
            return violations, len(names)
        print(f"fix rounds: {label}, {len(names)} open nets routed again", flush=True)
        shutil.copy(build / "fix_round.odb", build / "fix_open.odb")
        violations = route(build, reports, build / "fix_open.odb", names, attempts,
                           f"open_{label}_{attempt}")
        extract(build)
    return violations, 0


def main():
    build = pathlib.Path(os.environ["BUILD_DIR"])
    reports = build / "reports"
    rounds = int(os.environ["FIX_ROUNDS"])
    attempts = int(os.environ["FIX_ROUTE_ATTEMPTS"])

    # the route stage's own extraction is checked for open nets first
    shutil.copy(build / "route.odb", build / "fix_round.odb")
    shutil.copy(build / "route.spef", build / "fix_round.spef")
    violations = facts(reports / "route_summary.txt")["violations"]
    opened, opens = close_opens(build, reports, "0", attempts)
    if opened is not None:
        violations = opened

    # the last round only measures and writes the stage's result
    moves = 0
    routed_rounds = 0
    for round_number in range(1, rounds + 2):
        if run("flow/fix.tcl", FIX_ROUND=str(round_number)):
            sys.exit(f"fix rounds: round {round_number} failed, see the log")
        result = facts(reports / "fix_round_result.txt")
        if not result["changed"]:
            break
        moves += result["changed"]
        routed_rounds += 1
        violations = route(build, reports, build / "fix_preroute.odb", [], attempts,
                           str(round_number))
        extract(build)
        opened, opens = close_opens(build, reports, str(round_number), attempts)
        if opened is not None:
            violations = opened

    summary = {
        "rounds": routed_rounds,
        "cells_changed": moves,
        "timing_misses_left": result["timing_misses_left"],
        "violations": violations,
        "all_nets_routed": result["all_nets_routed"],
        "open_nets": opens,
    }
    (reports / "fix_summary.txt").write_text("".join(f"{k} {v}\n" for k, v in summary.items()))
    if result["timing_misses_left"] or violations or not result["all_nets_routed"] or opens:
        print(f"fix rounds: NOT CLEAN, {summary}", flush=True)


if __name__ == "__main__":
    main()
