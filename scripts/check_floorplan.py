"""Floorplan and scan checks of the placed block, run with openroad -python."""

import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
HALO_UM = 2.0
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 7
MACRO_MASTERS = ("fakeram7_2048x39", "fakeram7_256x256", "fakeram7_64x256")
CENTRE_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in*", "scan_out*")
CENTRE_SPAN = 0.1  # of the die height, either side of the middle
SIDES = (
    ("west", "M4", ("sec_*", "wgt_*", "inst_id*") + CENTRE_PORTS),
    ("east", "M4", ("iq_*",)),
    ("north", "M5", ("n_*",)),
    ("south", "M5", ("s_*",)),
)
ASYNC_PORTS = ("rst_n", "presetn")


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)
            print(f"FAIL: {message}")
        return condition


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: FAIL: {path} holds no block")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_outline(check, block):
    core = block.getCoreArea()
    die = block.getDieArea()
    cells = sum(area(block, inst) for inst in block.getInsts())
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    utilization = 100.0 * cells / core_area
    check.expect(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"utilization at floorplan is {utilization:.2f}%, target {UTILIZATION_PCT}%")
    aspect = die.dy() / die.dx()
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"outline is 1:{aspect:.3f} (height over width), target 1:{ASPECT}")
    print(f"floorplan: utilization {utilization:.2f}%, die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() in MACRO_MASTERS]


def check_macros(check, block):
    macros = macros_of(block)
    counts = {master: 0 for master in MACRO_MASTERS}
    for inst in macros:
        counts[inst.getMaster().getName()] += 1
    check.expect(counts == {"fakeram7_2048x39": 5, "fakeram7_256x256": 1, "fakeram7_64x256": 1},
                 f"macro count {counts}, expected five 2048x39 and one each of 256x256 and 64x256")

    core = block.getCoreArea()
    halo = int(round(HALO_UM * block.getDbUnitsPerMicron()))
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        check.expect(orientation in ("R0", "MY"), f"{name} has orientation {orientation}; pins are on one long edge, so only R0 or MY")
        if inst.getMaster().getName() != "fakeram7_2048x39":
            check.expect(orientation == "R0", f"{name} has orientation {orientation}; delay-line pins must face west (R0)")
        box = inst.getBBox()
        keep_out = (max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                    min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
        covered = any(b.xMin() <= keep_out[0] and b.yMin() <= keep_out[1] and b.xMax() >= keep_out[2] and b.yMax() >= keep_out[3]
                      for b in blockages)
        check.expect(covered, f"{name} has no placement blockage over its {HALO_UM} um halo")
        overlapping_rows = [row for row in rows
                            if row.xMin() < keep_out[2] and row.xMax() > keep_out[0] and row.yMin() < keep_out[3] and row.yMax() > keep_out[1]]
        check.expect(not overlapping_rows, f"{name}: {len(overlapping_rows)} rows reach into its halo")
        intruders = [cell.getName() for cell in cells
                     if cell.getBBox().xMin() < keep_out[2] and cell.getBBox().xMax() > keep_out[0]
                     and cell.getBBox().yMin() < keep_out[3] and cell.getBBox().yMax() > keep_out[1]]
        check.expect(not intruders, f"{name}: cells inside its halo, e.g. {intruders[:3]}")

    tall = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_2048x39"),
                  key=lambda inst: inst.getBBox().xMin())
    if len(tall) == 5:
        pattern = [inst.getOrient() for inst in tall]
        check.expect(pattern == ["MY", "R0", "MY", "R0", "MY"],
                     f"buffer row orientations west to east are {pattern}, expected MY R0 MY R0 MY (pairs facing across channels)")
        top = max(inst.getBBox().yMax() for inst in tall)
        check.expect(microns(block, core.yMax() - top) < 0.1, "buffer row is not flush with the north core edge")
        for west, east in ((tall[0], tall[1]), (tall[2], tall[3])):
            channel = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
            check.expect(10.0 <= channel <= 20.0, f"channel between {west.getName()} and {east.getName()} is {channel:.2f} um")
        for west, east in ((tall[1], tall[2]), (tall[3], tall[4])):
            gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
            check.expect(abs(gap) < 0.01, f"{west.getName()} and {east.getName()} do not abut back to back (gap {gap:.3f} um)")


def pin_box(bterm):
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    return boxes[0] if boxes else None


def pin_layer(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box.getTechLayer().getName()
    return None


def check_pins(check, block):
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = pin_box(bterm)
        if not check.expect(box is not None and bterm.getFirstPinPlacementStatus() != "NONE", f"port {name} is not placed"):
            continue
        placed[name] = (bterm, box)

    for name, (bterm, box) in placed.items():
        if bterm.getSigType() in ("POWER", "GROUND"):
            check.expect(pin_layer(bterm) == "M9", f"supply port {name} is on {pin_layer(bterm)}, expected M9 straps")
            continue
        sides = [side for side in SIDES if matches(name, side[2])]
        if not check.expect(len(sides) == 1, f"port {name} belongs to {len(sides)} pin groups"):
            continue
        side, layer, _ = sides[0]
        on_edge = {
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
            "north": box.yMax() == die.yMax(),
            "south": box.yMin() == die.yMin(),
        }[side]
        check.expect(on_edge, f"port {name} is not on the {side} edge")
        actual = pin_layer(bterm)
        check.expect(actual == layer, f"port {name} is on {actual}, expected {layer}")

    middle = (die.yMin() + die.yMax()) / 2
    span = CENTRE_SPAN * die.dy()
    for name, (bterm, box) in placed.items():
        if matches(name, CENTRE_PORTS):
            centre = (box.yMin() + box.yMax()) / 2
            check.expect(abs(centre - middle) <= span, f"port {name} is {microns(block, abs(centre - middle)):.1f} um from the centre of the west edge")

    for name, (bterm, box) in placed.items():
        if not name.startswith("n_"):
            continue
        twin = "s_" + name[2:]
        if not check.expect(twin in placed, f"port {name} has no twin {twin}"):
            continue
        twin_box = placed[twin][1]
        check.expect(box.xMin() == twin_box.xMin() and box.xMax() == twin_box.xMax(),
                     f"port {name} at x {microns(block, box.xMin()):.3f} and its twin {twin} at x {microns(block, twin_box.xMin()):.3f} differ")
    for name in placed:
        if name.startswith("s_"):
            check.expect("n_" + name[2:] in placed, f"port {name} has no twin n_{name[2:]}")


def check_layers(check, settings_file):
    if not check.expect(os.path.isfile(settings_file), f"flow settings {settings_file} not found"):
        return
    text = open(settings_file).read()
    for kind in ("signal", "clock"):
        found = re.search(rf"^set {kind}_layers M(\d+)-M(\d+)\s*$", text, re.M)
        if not check.expect(found is not None, f"no '{kind}_layers' setting in {settings_file}"):
            continue
        bottom, top = int(found.group(1)), int(found.group(2))
        check.expect(1 <= bottom <= top <= TOP_SIGNAL_LAYER, f"{kind} routing layers M{bottom}-M{top} reach beyond M1 to M{TOP_SIGNAL_LAYER}")


def driver(net):
    return net.getFirstOutput()


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def is_first_stage(flop, domain, depth=4):
    """A flop whose D cone, within a few gates, starts at a reset port or a register of the other clock.

    Buffers and inverters count as no gate, since repair builds trees of them on the resets.
    """
    nets = [flop.findITerm("D").getNet()]
    level = 0
    for _ in range(64):
        if level > depth or not nets:
            break
        following = []
        gates = 0
        for net in nets:
            if net is None:
                continue
            if any(bterm.getName() in ASYNC_PORTS for bterm in net.getBTerms()):
                return True
            source = driver(net)
            if source is None:
                continue
            inst = source.getInst()
            master = inst.getMaster().getName()
            if re.match(r"^(DFF|SDF)", master):
                if clock_source(inst.findITerm("CLK")) != domain:
                    return True
                continue
            if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                gates = 1
            following += [iterm.getNet() for iterm in inst.getITerms()
                          if iterm.isInputSignal() and iterm.getNet() is not None]
        level += gates
        nets = following
    return False


def reach(net):
    """Scan inputs and output ports behind a net, through any buffers that repair added."""
    scan_inputs, ports, nets = [], [], [net]
    for _ in range(64):
        if not nets:
            break
        following = []
        for current in nets:
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    scan_inputs.append(inst)
                elif re.match(r"^(BUF|HB)", master):
                    output = inst.findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
        nets = following
    return scan_inputs, ports


def check_scan(check, block):
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^DFFH", inst.getMaster().getName())]
    check.expect(not plain, f"{len(plain)} flops without scan, e.g. {plain[:3]}")
    # Spare flops (spare_*) are tied off and belong to no chain.
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")]
    check.expect(len(flops) > 0, "no scan flops")
    domains = {inst.getName(): clock_source(inst.findITerm("CLK")) for inst in flops}
    seen = set()
    lengths = {}
    for index in range(CORE_CHAINS + 1):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if not check.expect(scan_in is not None and scan_out is not None, f"chain {index} has no scan ports"):
            continue
        expected_domain = "pclk" if index == CORE_CHAINS else "clk"
        net = scan_in.getNet()
        chain = []
        ends = False
        while net is not None:
            loads, ports = reach(net)
            if f"scan_out[{index}]" in ports:
                ends = True
                break
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop.getName() in seen:
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        check.expect(ends and chain, f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] ({len(chain)} flops traced)")
        foreign = [flop.getName() for flop in chain if domains[flop.getName()] != expected_domain]
        check.expect(not foreign, f"chain {index} holds {len(foreign)} flops outside {expected_domain}, e.g. {foreign[:3]}")
        if chain:
            last = chain[-1]
            check.expect(not is_first_stage(last, domains[last.getName()]),
                         f"chain {index} ends on the first synchronizer stage {last.getName()}")
        lengths[index] = len(chain)
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, e.g. {missing[:3]}")
    core = [lengths[index] for index in range(CORE_CHAINS) if index in lengths]
    if core:
        check.expect(max(core) - min(core) <= 1, f"core chains are unbalanced: {core}")
    print(f"scan: chain lengths {[lengths.get(index) for index in range(CORE_CHAINS + 1)]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan checkpoint (.odb)")
    parser.add_argument("--placed", required=True, help="placed checkpoint (.odb)")
    parser.add_argument("--settings", default="flow/setup.tcl")
    args = parser.parse_args()

    check = Checker()
    _, floorplan = load(args.floorplan)
    check_outline(check, floorplan)
    _, placed = load(args.placed)
    check_macros(check, placed)
    check_pins(check, placed)
    check_layers(check, args.settings)
    check_scan(check, placed)

    if check.faults:
        print(f"check_floorplan: FAIL, {len(check.faults)} faults, {check.passed} checks passed")
        sys.exit(1)
    print(f"check_floorplan: PASS, {check.passed} checks passed")


if __name__ == "__main__":
    main()
