#!/usr/bin/env python3
"""Flat timing of kemi_fre across both levels, every mode at both corners."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_SECONDS = 3600
RESULT = re.compile(r"FLAT RESULT (\S+) (\S+) setup (\S+) hold (\S+) crossing_setup (\S+) crossing_hold (\S+)")


class CheckError(Exception):
    pass


def write_netlist(odb, netlist, log):
    if not Path(ROOT / odb).is_file():
        raise CheckError(f"missing database {odb}")
    environment = dict(os.environ, NETLIST_ODB=str(odb), NETLIST_OUT=str(netlist), NETLIST_EDIT="")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/write_netlist.tcl"],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=TIMEOUT_SECONDS)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"no netlist written from {odb}, see {log}")


def session(options, netlists, mode, corner, work):
    environment = dict(
        os.environ,
        FLAT_MODE=mode,
        FLAT_CORNER=corner,
        FLAT_CLOCK=options.clock,
        FLAT_REPORTS=str(work),
        FLAT_WAY_NETLIST=str(netlists[0]),
        FLAT_TOP_NETLIST=str(netlists[1]),
        FLAT_ESTIMATE="1" if options.estimate else "0",
        FLAT_EXTRA_SDC=options.extra_sdc or "",
    )
    if options.way_spef and options.top_spef:
        environment["FLAT_WAY_SPEF"] = options.way_spef.format(corner=corner)
        environment["FLAT_TOP_SPEF"] = options.top_spef.format(corner=corner)
    log = work / f"{mode}.{corner}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     "scripts/flat_timing.tcl"], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=TIMEOUT_SECONDS)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    text = log.read_text()
    match = RESULT.search(text)
    notes = [line for line in text.splitlines() if line.startswith(("FLAT FAIL", "FLAT NOTE"))]
    return mode, corner, status, match.groups()[2:] if match else None, notes, log


def negative(value):
    return value == "-" or float(value) < 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--way-netlist", default="build/signoff/kemi_way/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/kemi_fre/layout/final.v")
    parser.add_argument("--way-odb", help="write the way's netlist from this database instead")
    parser.add_argument("--top-odb", help="write the top's netlist from this database instead")
    parser.add_argument("--way-spef", default="build/signoff/kemi_way/parasitics/{corner}.spef")
    parser.add_argument("--top-spef", default="build/signoff/kemi_fre/parasitics/{corner}.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="run without parasitics; every figure is then an estimate")
    parser.add_argument("--clock", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--extra-sdc", help="constraints read after the top's SDC")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    if options.estimate:
        options.way_spef = options.top_spef = None

    work = ROOT / options.out
    work.mkdir(parents=True, exist_ok=True)
    try:
        for tool in ("sta", "openroad"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        netlists = []
        for level, odb, netlist in (("kemi_way", options.way_odb, options.way_netlist),
                                    ("kemi_fre", options.top_odb, options.top_netlist)):
            if odb:
                netlist = work / f"{level}.v"
                write_netlist(odb, netlist, work / f"{level}_netlist.log")
            elif not (ROOT / netlist).is_file():
                raise CheckError(f"missing netlist {netlist}")
            netlists.append(ROOT / netlist)
        if not options.estimate:
            for corner in options.corners.split(","):
                for spef in (options.way_spef, options.top_spef):
                    if not (ROOT / spef.format(corner=corner)).is_file():
                        raise CheckError(f"missing parasitics {spef.format(corner=corner)}")
        if options.extra_sdc and not (ROOT / options.extra_sdc).is_file():
            raise CheckError(f"missing {options.extra_sdc}")
    except CheckError as error:
        print(f"FLAT TIMING FAIL: {error}")
        return 1

    sessions = [(mode, corner) for mode in options.modes.split(",") for corner in options.corners.split(",")]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda entry: session(options, netlists, *entry, work), sessions))

    if options.estimate:
        print("No parasitics were read: every figure below is an estimate.")
    print(f"Clocks {options.clock}. Slack in ps; crossing counts paths through a way's pins.\n")
    print(f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8} {'cross setup':>12} {'cross hold':>11}  verdict")
    failures = 0
    for mode, corner, status, figures, notes, log in results:
        if figures is None:
            reason = notes[-1] if notes else f"no result, status {status}"
            print(f"{mode:<6} {corner:<6} {'-':>8} {'-':>8} {'-':>12} {'-':>11}  FAIL {reason} ({log})")
            failures += 1
            continue
        setup, hold, crossing_setup, crossing_hold = figures
        failed = negative(setup) or negative(hold) or status != 0
        failures += failed
        print(f"{mode:<6} {corner:<6} {setup:>8} {hold:>8} {crossing_setup:>12} {crossing_hold:>11}  "
              f"{'FAIL' if failed else 'PASS'}")
    for mode, corner, status, figures, notes, log in results:
        for note in notes:
            print(f"{mode} {corner}: {note}")
    print(f"\nReports in {options.out}")
    if failures:
        print(f"FLAT TIMING FAIL: {failures} of {len(results)} sessions")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
