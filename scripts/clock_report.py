#!/usr/bin/env python3
"""Clock tree report of ipp"""

import argparse
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


def measure(corner, args):
    out = Path(args.out) / f"clock_{corner}.tsv"
    log = Path(args.out) / f"clock_{corner}.log"
    env = dict(os.environ, CLOCK_DB=args.db, CLOCK_CORNER=corner, CLOCK_OUT=str(out))
    spef = args.spef.format(corner=corner) if args.spef else ""
    if spef and not Path(spef).is_file():
        raise SystemExit(f"clock_report: missing parasitics {spef}")
    env["CLOCK_SPEF"] = spef
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/clock_measure.tcl"]
    if args.cores:
        command = ["taskset", "-c", args.cores] + command
    print(f"clock_report: measuring {corner} on {args.db}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode or not out.is_file():
        raise SystemExit(f"clock_report: measurement at {corner} failed, see {log}")
    rows = [line.rstrip("\n").split("\t") for line in open(out)]
    return corner, rows


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and SRAM pin transition of ipp")
    parser.add_argument("--db", default="build/ipp/6_final.odb")
    parser.add_argument("--spef", default="build/ipp/6_final_{corner}.spef",
                        help="parasitics per corner, {corner} is replaced; empty for the placement estimate")
    parser.add_argument("--out", default="build/ipp/reports")
    parser.add_argument("--max-insertion", type=float, default=3.5)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--max-clock-slew", type=float, default=1.5,
                        help="the SDC's set_max_transition, which covers the clock pins")
    parser.add_argument("--max-sram-transition", type=float, default=0.10)
    parser.add_argument("--cores", default="")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(len(CORNERS)) as pool:
        results = dict(pool.map(lambda corner: measure(corner, args), CORNERS))

    # Registers and macro clock pins are the sinks. A clock gate's clock pin
    # is a point inside the tree, timed against its enable by the gating
    # check, so its arrival is printed but not held to the skew.
    failures = []
    print(f"{'corner':6} {'sinks':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8} "
          f"{'macro ns':>13} {'gate ns':>13} {'clock slew ns':>14} {'SRAM pin ns':>12}")
    for corner in CORNERS:
        rows = results[corner]
        unclocked = [row[1] for row in rows if row[0] == "unclocked"]
        sinks = [(row[0], row[1], float(row[2])) for row in rows if row[0] in ("register", "macro")]
        gates = [float(row[2]) for row in rows if row[0] == "gate"]
        tree = [(row[1], float(row[3])) for row in rows if row[0] in ("register", "gate", "macro", "node", "diode")]
        sram = [(row[1], float(row[2])) for row in rows if row[0] == "sram"]
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} tree pins get no clock, first {unclocked[0]}")
        if not sinks or not sram:
            failures.append(f"{corner}: no sinks or no SRAM pins measured")
            continue
        arrivals = [arrival for _, _, arrival in sinks]
        macros = [arrival for kind, _, arrival in sinks if kind == "macro"]
        latest = max(sinks, key=lambda sink: sink[2])
        earliest = min(sinks, key=lambda sink: sink[2])
        skew = latest[2] - earliest[2]
        slew_pin, slew = max(tree, key=lambda pin: pin[1])
        sram_pin, sram_slew = max(sram, key=lambda pin: pin[1])
        gate_range = f"{min(gates):6.3f}-{max(gates):.3f}" if gates else "none"
        print(f"{corner:6} {len(sinks):6d} {earliest[2]:8.3f} {statistics.mean(arrivals):8.3f} "
              f"{latest[2]:8.3f} {skew:8.3f} {min(macros):6.3f}-{max(macros):.3f} {gate_range:>13} {slew:14.3f} "
              f"{sram_slew:12.3f}")
        if latest[2] > args.max_insertion:
            failures.append(f"{corner}: insertion {latest[2]:.3f} ns at {latest[1]} over {args.max_insertion} ns")
        if skew > args.max_skew:
            failures.append(f"{corner}: skew {skew:.3f} ns ({earliest[1]} to {latest[1]}) over {args.max_skew} ns")
        if slew > args.max_clock_slew:
            failures.append(f"{corner}: clock slew {slew:.3f} ns at {slew_pin} over {args.max_clock_slew} ns")
        over = [(pin, value) for pin, value in sram if value > args.max_sram_transition]
        for pin, value in sorted(over, key=lambda item: -item[1])[:10]:
            failures.append(f"{corner}: SRAM pin {pin} transition {value:.3f} ns over {args.max_sram_transition} ns")
        if len(over) > 10:
            failures.append(f"{corner}: {len(over) - 10} more SRAM pins over {args.max_sram_transition} ns")

    for failure in failures:
        print(f"clock_report: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("clock_report: insertion, skew and transitions within their limits at every corner")


if __name__ == "__main__":
    main()
