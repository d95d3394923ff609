#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import odb

SIDES = ("WEST", "EAST", "SOUTH", "NORTH")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")


def parse_args():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on a placed database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth-odb", help="synthesized database, for the starting utilization")
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--pins", action="append", default=[], metavar="SIDE=PATTERN,...",
                        help="ports expected on a side; default: the config's PINS_<SIDE>")
    parser.add_argument("--macro-orient", action="append", default=[], metavar="PATTERN=ORIENT")
    parser.add_argument("--halo", action="append", default=[], metavar="PATTERN=MICRONS")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-chain", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in[{}]")
    parser.add_argument("--scan-out", default="scan_out[{}]")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--first-chain", type=int, default=0, help="index of the level's first chain port")
    parser.add_argument("--sync-first-stage", default="*sync*stage1*")
    return parser.parse_args()


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        lines = config.read().replace("\\\n", " ").splitlines()
    for line in lines:
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def is_supply(net_or_term):
    return net_or_term.getSigType() in ("POWER", "GROUND")


def check_utilization(report, args, block):
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    if not args.synth_odb:
        report.check(False, "starting utilization: no synthesized database given")
        return
    _, synth = load(args.synth_odb)
    synth_area = sum(micron(synth, inst.getMaster().getWidth()) * micron(synth, inst.getMaster().getHeight())
                     for inst in synth.getInsts())
    start = 100.0 * synth_area / core_area
    placed_area = sum(micron(block, inst.getMaster().getWidth()) * micron(block, inst.getMaster().getHeight())
                      for inst in block.getInsts() if not inst.getMaster().isFiller())
    report.check(abs(start - args.utilization) <= args.utilization_tolerance,
                 f"starting utilization {start:.1f}% (synthesized {synth_area:.0f} um2 over core {core_area:.0f} um2),"
                 f" target {args.utilization:g}%")
    print(f"     placed utilization {100.0 * placed_area / core_area:.1f}% ({placed_area:.0f} um2)")


def check_outline(report, args, settings, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = core.dy() / core.dx()
    report.check(abs(aspect - args.aspect) <= args.aspect_tolerance * args.aspect,
                 f"core {micron(block, core.dx()):.2f} x {micron(block, core.dy()):.2f} um, height over width"
                 f" {aspect:.3f}, target {args.aspect:g}")
    print(f"     die {micron(block, die.dx()):.2f} x {micron(block, die.dy()):.2f} um")
    for name, target in (("CORE_UTILIZATION", args.utilization), ("CORE_ASPECT_RATIO", args.aspect)):
        if name in settings:
            report.check(abs(float(settings[name]) - target) < 1e-6, f"flow setting {name} = {settings[name]}, target {target:g}")


def pin_side(block, bterm):
    die = block.getDieArea()
    box = None
    for pin in bterm.getBPins():
        if pin.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = pin.getBBox()
    if box is None:
        return None
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    distances = {"WEST": x - die.xMin(), "EAST": die.xMax() - x, "SOUTH": y - die.yMin(), "NORTH": die.yMax() - y}
    return min(distances, key=distances.get)


def check_pins(report, args, settings, block):
    expected = {}
    for side in SIDES:
        if f"PINS_{side}" in settings:
            expected[side] = settings[f"PINS_{side}"].split()
    for item in args.pins:
        side, patterns = item.split("=", 1)
        plan = patterns.replace(",", " ").split()
        side = side.upper()
        if expected.get(side) is not None and sorted(expected[side]) != sorted(plan):
            report.check(False, f"flow setting PINS_{side} = {' '.join(expected.get(side, []))}, target {' '.join(plan)}")
        expected[side] = plan
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        name = bterm.getName()
        sides = [side for side, patterns in expected.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        actual = pin_side(block, bterm)
        count += 1
        if len(sides) != 1 or actual != sides[0]:
            wrong.append(f"{name} on {actual or 'no side'}, expected {' or '.join(sides) or 'no side'}")
    report.check(not wrong, f"pin sides: {count - len(wrong)} of {count} ports on their side")
    for line in wrong[:20]:
        print("     " + line)


def check_macros(report, args, block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rules = [item.split("=", 1) for item in args.macro_orient]
    for inst in macros:
        name = inst.getName()
        orients = [orient for pattern, orient in rules if fnmatch.fnmatchcase(name, pattern)]
        report.check(bool(orients) and inst.getOrient() == orients[0],
                     f"macro {name} orientation {inst.getOrient()}, target {orients[0] if orients else 'none given'}")
    for pattern, _ in rules:
        if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for inst in macros):
            report.check(False, f"macro orientation rule {pattern} matches no macro")
    if not macros:
        print("     no macros")


def check_halos(report, args, block):
    dbu = block.getDbUnitsPerMicron()
    for item in args.halo:
        pattern, distance = item.split("=", 1)
        margin = int(round(float(distance) * dbu))
        macros = [inst for inst in block.getInsts()
                  if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName(), pattern)]
        if not macros:
            report.check(False, f"keep-out {pattern}: matches no macro")
            continue
        for macro in macros:
            box = macro.getBBox()
            x0, y0 = box.xMin() - margin, box.yMin() - margin
            x1, y1 = box.xMax() + margin, box.yMax() + margin
            inside = []
            for inst in block.getInsts():
                if inst.getMaster().isBlock() or not inst.isPlaced():
                    continue
                cell = inst.getBBox()
                if cell.xMin() < x1 and cell.xMax() > x0 and cell.yMin() < y1 and cell.yMax() > y0:
                    inside.append(inst.getName())
            report.check(not inside, f"keep-out {distance} um around {macro.getName()}: {len(inside)} cells inside")
            for name in inside[:10]:
                print("     " + name)


def check_layers(report, args, settings, block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(args.max_layer)
    if top is None:
        report.check(False, f"max routing layer {args.max_layer} is not a layer")
        return
    setting = settings.get("MAX_ROUTING_LAYER")
    report.check(setting == args.max_layer, f"flow setting MAX_ROUTING_LAYER = {setting}, target {args.max_layer}")
    above = []
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    above.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for box in wire.getGeometry(False):
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                above.append(f"net {net.getName()} on {layer.getName()}")
                break
    for net in block.getNets():
        if not is_supply(net):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    above.append(f"supply {net.getName()} on {layer.getName()}")
                    break
    report.check(not above, f"nothing above {args.max_layer}: {len(above)} shapes above it")
    for line in above[:10]:
        print("     " + line)


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def through_buffers(net):
    # loads of a net, reached through buffers and inverters
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if BUFFER.match(master) or INVERTER.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                loads.append(("pin", iterm))
    return loads


def source_of(net):
    # driver of a net, traced back through buffers and inverters
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return driver
        net = None
        for iterm in driver.getInst().getITerms():
            if iterm.isInputSignal():
                net = iterm.getNet()
    return None


def check_scan(report, args, block):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst)}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not is_scan_flop(inst)
             and not inst.getMaster().isBlock()
             and inst.getMaster().findMTerm("GCLK") is None]
    report.check(not plain, f"scan: {len(flops)} scan flops, {len(plain)} flops without scan")
    for name in plain[:10]:
        print("     " + name)

    enable = block.findBTerm(args.scan_enable)
    stray = []
    for inst in flops.values():
        source = source_of(inst.findITerm("SCE").getNet())
        if not isinstance(source, odb.dbBTerm) or source.getName() != args.scan_enable:
            stray.append(inst.getName())
    report.check(enable is not None and not stray, f"scan: SCE of every scan flop on {args.scan_enable}, {len(stray)} not")
    for name in stray[:10]:
        print("     " + name)

    on_chain = set()
    for k in range(args.first_chain, args.first_chain + args.chains):
        scan_in = block.findBTerm(args.scan_in.format(k))
        scan_out = args.scan_out.format(k)
        if scan_in is None or scan_in.getNet() is None:
            report.check(False, f"scan: chain {k} has no port {args.scan_in.format(k)}")
            continue
        length = 0
        net = scan_in.getNet()
        last = None
        ended = None
        while True:
            nexts = [item for item in through_buffers(net)
                     if (item[0] == "port" and item[1].getName() == scan_out)
                     or (item[0] == "pin" and item[1].getMTerm().getName() == "SCD" and is_scan_flop(item[1].getInst()))]
            if len(nexts) != 1:
                ended = f"{len(nexts)} scan successors after {last.getName() if last else 'the input'}"
                break
            kind, item = nexts[0]
            if kind == "port":
                break
            inst = item.getInst()
            if inst.getName() in on_chain:
                ended = f"loop at {inst.getName()}"
                break
            on_chain.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("Q").getNet()
            if net is None:
                ended = f"{inst.getName()} has no Q net"
                break
        report.check(ended is None and 0 < length <= args.max_chain,
                     f"scan: chain {k} from {args.scan_in.format(k)} to {scan_out}, {length} flops"
                     f" (at most {args.max_chain}){', ' + ended if ended else ''}")
        if last is not None:
            report.check(not fnmatch.fnmatchcase(last.getName(), args.sync_first_stage),
                         f"scan: chain {k} ends on {last.getName()}, not a synchronizer's first stage")
    missing = sorted(set(flops) - on_chain)
    report.check(not missing, f"scan: {len(on_chain)} of {len(flops)} scan flops on a chain")
    for name in missing[:10]:
        print("     " + name)


def main():
    args = parse_args()
    settings = read_config(args.config)
    _, block = load(args.odb)
    report = Report()
    print(f"design {block.getName()} from {args.odb}")
    check_utilization(report, args, block)
    check_outline(report, args, settings, block)
    check_pins(report, args, settings, block)
    check_macros(report, args, block)
    check_halos(report, args, block)
    check_layers(report, args, settings, block)
    check_scan(report, args, block)
    if report.failures:
        print(f"check_floorplan: {report.failures} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
