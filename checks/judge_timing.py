#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"hierarchy_timing: corner (SS|FF) mode (func|shift) clocks (propagated|ideal) tiles (\d+)")
WORST = re.compile(r"(setup|hold) worst (-?[\d.]+) (\S+)")
HOP = re.compile(r"hop (setup|hold) (\S+) (\S+) (-?[\d.]+)")
ARRIVAL = re.compile(r"arrival (\S+) registers (\d+) earliest (-?[\d.]+) latest (-?[\d.]+)")
UNCLOCKED = re.compile(r"unclocked registers (\d+) first (\S+)")
SKEW = re.compile(r"skew core_clk registers (\d+) spread ([\d.]+) earliest (-?[\d.]+) (\S+) latest (-?[\d.]+) (\S+)")


class Failure(Exception):
    pass


def read_session(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"no report {path}: {error}")
    if not lines or not HEADER.fullmatch(lines[0]):
        raise Failure(f"{path} has no header line")
    if lines[-1] != "hierarchy_timing: done":
        raise Failure(f"{path} is cut short")
    corner, mode, clocks, tiles = HEADER.fullmatch(lines[0]).groups()
    session = {"path": path, "corner": corner, "mode": mode, "clocks": clocks, "tiles": int(tiles), "worst": {},
               "hops": [], "arrivals": [], "skew": None, "unclocked": None}
    for line in lines[1:-1]:
        if match := WORST.fullmatch(line):
            session["worst"][match.group(1)] = (float(match.group(2)), match.group(3))
        elif match := HOP.fullmatch(line):
            session["hops"].append((match.group(1), match.group(2), match.group(3), float(match.group(4))))
        elif match := ARRIVAL.fullmatch(line):
            session["arrivals"].append(match.groups())
        elif match := SKEW.fullmatch(line):
            session["skew"] = match.groups()
        elif match := UNCLOCKED.fullmatch(line):
            session["unclocked"] = (int(match.group(1)), match.group(2))
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    incomplete = session["skew"] is None or session["unclocked"] is None
    if set(session["worst"]) != {"setup", "hold"} or incomplete or not session["hops"]:
        raise Failure(f"{path} lacks its worst paths, hops, skew or unclocked registers")
    return session


def judge_timing(sessions):
    failures = 0
    for session in sessions:
        name = f"{session['corner']} {session['mode']}"
        for kind in ("setup", "hold"):
            slack, endpoint = session["worst"][kind]
            verdict = "PASS" if slack >= 0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"flat_timing: {name} {kind} worst {slack:.1f} ps at {endpoint} {verdict}")
        unclocked, first = session["unclocked"]
        verdict = "PASS" if unclocked == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"flat_timing: {name} {session['skew'][0]} compute registers clocked, {unclocked} registers unclocked "
              f"(first {first}) {verdict}")
        receivers = {to for kind, start, to, slack in session["hops"] if to != "top"}
        if len(receivers) != session["tiles"]:
            failures += 1
            print(f"flat_timing: {name} hops into {len(receivers)} of {session['tiles']} tiles FAIL")
        for kind in ("setup", "hold"):
            hops = [hop for hop in session["hops"] if hop[0] == kind]
            worst = min(hops, key=lambda hop: hop[3])
            print(f"flat_timing: {name} {len(hops)} {kind} hops, worst {worst[3]:.1f} ps from {worst[1]} to {worst[2]}")
            for hop in hops:
                if hop[3] < 0:
                    failures += 1
                    print(f"flat_timing: hop {kind} {name} {hop[1]} to {hop[2]} {hop[3]:.1f} ps FAIL")
    print(f"flat_timing: {'PASS' if failures == 0 else 'FAIL'}")
    return failures


def judge_skew(sessions, limit):
    failures = 0
    for session in sessions:
        if session["skew"] is None:
            raise Failure(f"{session['path']} has no clock arrivals")
        registers, spread, earliest, early_pin, latest, late_pin = session["skew"]
        verdict = "PASS" if float(spread) <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"clock_skew: {session['corner']} spread {float(spread):.1f} ps over {registers} registers, "
              f"{float(earliest):.1f} ps at {early_pin} to {float(latest):.1f} ps at {late_pin}, limit {limit:.0f} ps "
              f"{verdict}")
        for region, count, early, late in session["arrivals"]:
            print(f"clock_skew: {session['corner']} {region} {count} registers "
                  f"from {float(early):.1f} to {float(late):.1f} ps")
        if session["clocks"] != "propagated":
            failures += 1
            print(f"clock_skew: {session['corner']} was timed with ideal clocks, so no tree was measured FAIL")
    print(f"clock_skew: {'PASS' if failures == 0 else 'FAIL'}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--judge", choices=["timing", "skew"], required=True)
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--sessions", type=int)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    sessions = [read_session(path) for path in arguments.reports]
    found = sorted((session["corner"], session["mode"]) for session in sessions)
    if arguments.judge == "timing":
        expected = sorted((corner, mode) for corner in ("SS", "FF") for mode in ("func", "shift"))
    else:
        expected = sorted((corner, "func") for corner in ("SS", "FF"))
    if arguments.sessions is not None:
        if len(found) != arguments.sessions:
            raise Failure(f"{len(found)} sessions, {arguments.sessions} expected")
    elif found != expected:
        raise Failure(f"sessions {found}, expected {expected}")
    if arguments.judge == "timing":
        return 1 if judge_timing(sessions) else 0
    return 1 if judge_skew(sessions, arguments.limit) else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"{'flat_timing' if 'timing' in sys.argv else 'clock_skew'}: FAIL: {error}")
        sys.exit(1)
