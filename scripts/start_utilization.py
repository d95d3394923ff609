#!/usr/bin/env python3
import argparse
import collections
import os
import sys

import odb


def parse_args():
    parser = argparse.ArgumentParser(description="starting utilization: synthesized instance area over the core")
    parser.add_argument("--synth-odb", required=True)
    parser.add_argument("--odb", required=True, help="database whose core is measured")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points")
    parser.add_argument("--expect", action="append", default=[], metavar="MASTER=COUNT",
                        help="macro instances the synthesized netlist must hold")
    return parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL missing database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL no block in {path}")
        sys.exit(1)
    return chip.getBlock()


def main():
    args = parse_args()
    synth = load(args.synth_odb)
    block = load(args.odb)
    failures = 0

    # synthesized area by kind
    dbu = synth.getDbUnitsPerMicron()
    areas = collections.OrderedDict()
    counts = collections.Counter()
    for inst in synth.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getName() if master.isBlock() else "standard cells"
        areas[kind] = areas.get(kind, 0.0) + area
        counts[kind] += 1
    total = sum(areas.values())

    # core and die of the measured database
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width, core_height = core.dx() / dbu, core.dy() / dbu
    die_width, die_height = die.dx() / dbu, die.dy() / dbu
    core_area = core_width * core_height
    if core_area <= 0.0 or total <= 0.0:
        print(f"FAIL empty core ({core_area:.0f} um2) or netlist ({total:.0f} um2)")
        sys.exit(1)
    utilization = 100.0 * total / core_area

    print(f"design {synth.getName()}: synthesized netlist {args.synth_odb}, core from {args.odb}")
    print(f"  {'kind':<36} {'instances':>9} {'area um2':>12}")
    for kind, area in areas.items():
        print(f"  {kind:<36} {counts[kind]:>9} {area:>12.0f}")
    print(f"  {'all instances':<36} {sum(counts.values()):>9} {total:>12.0f}")
    print(f"  core {core_width:.2f} x {core_height:.2f} um ({core_area:.0f} um2)")
    print(f"  die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height / 1e6:.3f} mm2")

    for item in args.expect:
        name, count = item.split("=", 1)
        ok = counts.get(name, 0) == int(count)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {counts.get(name, 0)} instances of {name}, expected {count}")

    ok = abs(utilization - args.target) <= args.tolerance
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} starting utilization {utilization:.2f}%, target {args.target:g}%"
          f" within {args.tolerance:g} points")
    if failures:
        print(f"start_utilization: {failures} failed")
        sys.exit(1)
    print("start_utilization: all passed")


main()
