# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
# Run under OpenROAD's Python: openroad -python -no_init -exit check_floorplan.py ...
import argparse
import pathlib
import re

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
LANE = {
    "utilization_pct": (52.0, 56.0),
    "min_layer": "M2",
    "max_layer": "M5",
    "supply_pin_layer": {"M5"},
    "bank_master": "fakeram_256x64",
    "banks": 8,
    "bank_orients": ("MY", "R0"),
    "bank_keepout_um": 1.0,
    "bank_flush_um": 0.5,
    "port_logic_um": 40.0,
    "chains": [0, 1, 2, 3],
    "clock_offset_um": 1.0,
}

TOP = {
    "min_layer": "M2",
    "max_layer": "M7",
    "supply_pin_layer": {"M8", "M9"},
    "lane_master": "aic_lane",
    "lane_orients": {"NW": "R0", "NE": "MY", "SW": "MX", "SE": "R180"},
    "sram_master": "fakeram_256x128",
    "channel_um": 12.0,
    "ring_um": 5.0,
    "arm_um": (40.0, 50.0),
    "chains": [16, 17, 18, 19],
    "lane_chains": 16,
    "clock_corner_um": 10.0,
    "port_edges": [
        ("re_*", "north"),
        ("ack_*", "south"),
        ("res_*", "south"),
        ("llr*", "east"),
        ("scan_*", "south"),
        ("rst_n", "south"),
        ("clk", "south"),
    ],
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
        if not passed:
            self.failures += 1


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path, settings=None):
    """Plain assignments of a make file and the files it includes."""
    settings = {} if settings is None else settings
    path = pathlib.Path(path).resolve()
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"include\s+(.+)", line)
        if include:
            target = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{path.parent}/")
            read_settings(target if target.startswith("/") else path.parent / target, settings)
            continue
        assignment = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if assignment:
            settings[assignment.group(1)] = assignment.group(2).strip()
    return settings


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def port_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMax() >= die.xMax():
        return "east"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def signal_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


# ----------------------------------------------------------------------------
# Checks shared by both levels
# ----------------------------------------------------------------------------
def check_layers(report, block, settings, targets):
    report.check("flow min routing layer", settings.get("MIN_ROUTING_LAYER") == targets["min_layer"],
                 f"{settings.get('MIN_ROUTING_LAYER')} (target {targets['min_layer']})")
    report.check("flow max routing layer", settings.get("MAX_ROUTING_LAYER") == targets["max_layer"],
                 f"{settings.get('MAX_ROUTING_LAYER')} (target {targets['max_layer']})")

    highest = LAYERS.index(targets["max_layer"])
    above = [bterm.getName() for bterm in signal_ports(block)
             for pin in bterm.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getName() in LAYERS[highest + 1:]]
    report.check("signal pins within layers", not above, f"{len(above)} above {targets['max_layer']}")

    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set() if bterm is None else {box.getTechLayer().getName()
                                              for pin in bterm.getBPins() for box in pin.getBoxes()}
        report.check(f"{name} pins", layers == targets["supply_pin_layer"],
                     f"on {sorted(layers) or 'nothing'} (target {sorted(targets['supply_pin_layer'])})")


def check_macros_legal(report, block, masters):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in masters]
    outside = [inst.getName() for inst in macros if not (
        inst.getBBox().xMin() >= core.xMin() and inst.getBBox().xMax() <= core.xMax()
        and inst.getBBox().yMin() >= core.yMin() and inst.getBBox().yMax() <= core.yMax())]
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    overlapping = 0
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first.getBBox(), second.getBBox()):
                overlapping += 1
    report.check("macros inside core", not outside, f"{len(outside)} outside")
    report.check("macros fixed", not loose, f"{len(loose)} movable")
    report.check("macros apart", overlapping == 0, f"{overlapping} overlapping pairs")
    return macros


def passes_through(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def reached(net, limit=12):
    """Input pins and ports that a net reaches through buffers and inverters."""
    pins, ports = [], []
    frontier = [net]
    for _ in range(limit):
        following = []
        for current in frontier:
            ports.extend(current.getBTerms())
            for pin in current.getITerms():
                if not pin.isInputSignal():
                    continue
                inst = pin.getInst()
                if passes_through(inst):
                    output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                    if output is not None and output.getNet() is not None:
                        following.append(output.getNet())
                else:
                    pins.append(pin)
        frontier = following
        if not frontier:
            break
    return pins, ports


def trace_chain(block, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], or None with the reason."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        return None, "ports missing or unconnected"
    net = scan_in.getNet()
    order = []
    while True:
        pins, ports = reached(net)
        scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
        if not scan_pins and any(port.getName() == scan_out.getName() for port in ports):
            return order, ""
        if len(scan_pins) != 1:
            return None, f"{len(scan_pins)} scan inputs after {len(order)} flops"
        flop = scan_pins[0].getInst()
        order.append(flop)
        net = flop.findITerm("QN").getNet()
        if net is None or len(order) > 1000000:
            return None, f"broken after {flop.getName()}"


def check_chains(report, block, chains):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    seen = set()
    lengths = []
    for chain in chains:
        order, reason = trace_chain(block, chain)
        if order is None:
            report.check(f"scan chain {chain}", False, reason)
            continue
        names = [flop.getName() for flop in order]
        repeated = seen.intersection(names)
        seen.update(names)
        lengths.append(len(order))
        report.check(f"scan chain {chain}", not repeated, f"{len(order)} flops, {len(repeated)} on another chain")
    missed = scan_flops - seen
    report.check("scan flops on chains", not missed, f"{len(missed)} of {len(scan_flops)} on no chain")
    if lengths:
        spread = max(lengths) - min(lengths)
        report.check("scan chain balance", spread <= max(1, 0.01 * max(lengths)), f"lengths {min(lengths)} to {max(lengths)}")
    return seen


def plain_flops(block):
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        if master.getName().startswith(("SDF", "ICG")):
            continue
        found.append(inst)
    return found


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
def check_lane(report, placed, floorplan, settings):
    targets = LANE
    core = floorplan.getCoreArea()
    core_area = microns(floorplan, core.dx()) * microns(floorplan, core.dy())
    cell_area = sum(microns(floorplan, inst.getMaster().getWidth()) * microns(floorplan, inst.getMaster().getHeight())
                    for inst in floorplan.getInsts())
    low, high = targets["utilization_pct"]
    utilization = 100.0 * cell_area / core_area
    report.check("starting utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of {core_area:.0f} um2 (target {low} to {high})")

    check_layers(report, placed, settings, targets)

    # Ports on the east edge, clock in the middle
    sides = {}
    for bterm in signal_ports(placed):
        sides.setdefault(port_edge(placed, bterm), []).append(bterm.getName())
    report.check("ports on east edge", set(sides) == {"east"},
                 ", ".join(f"{side} {len(names)}" for side, names in sorted(sides.items())))
    die = placed.getDieArea()
    clock = placed.findBTerm("clk").getBBox()
    offset = abs(microns(placed, (clock.yMin() + clock.yMax()) / 2 - (die.yMin() + die.yMax()) / 2))
    report.check("clock pin centred", offset <= targets["clock_offset_um"], f"{offset:.2f} um from the middle")

    # Banks
    banks = check_macros_legal(report, placed, {targets["bank_master"]})
    report.check("bank count", len(banks) == targets["banks"], f"{len(banks)}")
    flush = int(targets["bank_flush_um"] * placed.getDbUnitsPerMicron())
    north_row = [bank for bank in banks if core.yMax() - bank.getBBox().yMax() <= flush]
    south_row = [bank for bank in banks if bank.getBBox().yMin() - core.yMin() <= flush]
    north, south = len(north_row), len(south_row)
    report.check("bank rows", north == south == targets["banks"] // 2, f"{north} on the north edge, {south} on the south edge")

    # Along each row the banks alternate MY and R0, so each pair's pins face
    # the gap between them.
    wrong = []
    for row in (north_row, south_row):
        for index, bank in enumerate(sorted(row, key=lambda bank: bank.getBBox().xMin())):
            if bank.getOrient() != targets["bank_orients"][index % 2]:
                wrong.append(bank.getName())
    report.check("bank orientation", not wrong and len(banks) == targets["banks"],
                 f"{len(wrong)} out of the pattern {'/'.join(targets['bank_orients'])} (pins face the pair's gap)")
    port_side = [bank.getName() for bank in banks
                 if microns(placed, die.xMax() - bank.getBBox().xMax()) < targets["port_logic_um"]]
    report.check("banks away from ports", not port_side,
                 f"{len(port_side)} within {targets['port_logic_um']} um of the port edge")

    # Rows stop short of every bank, so no cell can be placed in its keep-out.
    keepout = int(targets["bank_keepout_um"] * placed.getDbUnitsPerMicron())
    zones = [odb.Rect(bank.getBBox().xMin() - keepout, bank.getBBox().yMin() - keepout,
                      bank.getBBox().xMax() + keepout, bank.getBBox().yMax() + keepout) for bank in banks]
    crowded = sum(1 for row in placed.getRows() if any(overlaps(zone, row.getBBox()) for zone in zones))
    report.check("bank keep-outs", crowded == 0, f"{crowded} rows within {targets['bank_keepout_um']} um of a bank")

    # Scan
    check_chains(report, placed, targets["chains"])
    plain = plain_flops(placed)
    report.check("every flop scanned", not plain, f"{len(plain)} plain flops")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def check_top(report, placed, settings):
    targets = TOP
    check_layers(report, placed, settings, targets)
    dbu = placed.getDbUnitsPerMicron()
    die = placed.getDieArea()

    # Ports by interface
    for pattern, edge in targets["port_edges"]:
        ports = [bterm for bterm in signal_ports(placed) if re.fullmatch(pattern.replace("*", ".*"), bterm.getName())]
        wrong = [bterm.getName() for bterm in ports if port_edge(placed, bterm) != edge]
        report.check(f"ports {pattern} {edge}", ports and not wrong, f"{len(ports)} ports, {len(wrong)} elsewhere")
    clock = placed.findBTerm("clk").getBBox()
    corner = microns(placed, clock.xMin() - die.xMin())
    report.check("clock pin at southwest", corner <= targets["clock_corner_um"], f"{corner:.1f} um from the west edge")

    # Lanes by quadrant
    lanes = check_macros_legal(report, placed, {targets["lane_master"], targets["sram_master"]})
    lanes = [inst for inst in lanes if inst.getMaster().getName() == targets["lane_master"]]
    report.check("lane count", len(lanes) == 4, f"{len(lanes)}")
    mid_x = (die.xMin() + die.xMax()) / 2
    mid_y = (die.yMin() + die.yMax()) / 2
    quadrants = {}
    for lane in lanes:
        box = lane.getBBox()
        quadrant = ("N" if box.yMin() > mid_y else "S") + ("E" if box.xMin() > mid_x else "W")
        quadrants[quadrant] = lane
        expected = targets["lane_orients"][quadrant]
        report.check(f"lane {quadrant} orientation", lane.getOrient() == expected,
                     f"{lane.getName()} {lane.getOrient()} (target {expected})")
    if len(quadrants) == 4:
        west, east = quadrants["NW"].getBBox(), quadrants["NE"].getBBox()
        upper, lower = quadrants["NW"].getBBox(), quadrants["SW"].getBBox()
        arm = microns(placed, east.xMin() - west.xMax())
        channel = microns(placed, upper.yMin() - lower.yMax())
        ring = min(microns(placed, value) for value in (
            west.xMin() - die.xMin(), die.xMax() - east.xMax(), die.yMax() - upper.yMax(), lower.yMin() - die.yMin()))
        report.check("vertical arm", targets["arm_um"][0] <= arm <= targets["arm_um"][1], f"{arm:.2f} um")
        report.check("horizontal channel", channel <= targets["channel_um"], f"{channel:.2f} um (at most {targets['channel_um']})")
        report.check("ring", ring >= targets["ring_um"] - 0.1, f"{ring:.2f} um (about {targets['ring_um']})")

        # Hold SRAMs in the arm, pins toward its middle
        srams = [inst for inst in placed.getInsts() if inst.getMaster().getName() == targets["sram_master"]]
        outside = [sram.getName() for sram in srams
                   if sram.getBBox().xMin() < west.xMax() or sram.getBBox().xMax() > east.xMin()]
        facing = [sram.getName() for sram in srams
                  if sram.getOrient() != ("MY" if (sram.getBBox().xMin() + sram.getBBox().xMax()) / 2 < mid_x else "R0")]
        report.check("hold SRAMs in the arm", len(srams) == 4 and not outside, f"{len(srams)} placed, {len(outside)} outside")
        report.check("hold SRAM pins face the arm", not facing, f"{len(facing)} facing a lane")

    # Scan: own chains, then the lane chains through the boundary flops
    stitched = check_chains(report, placed, targets["chains"])
    for lane_index in range(4):
        lane = next((inst for inst in lanes if inst.getName().endswith(f"u_lane{lane_index}")), None)
        for bit in range(4):
            chain = 4 * lane_index + bit
            port = placed.findBTerm(f"scan_in[{chain}]")
            pins = reached(port.getNet())[0] if port and port.getNet() else []
            flops = [pin.getInst() for pin in pins if pin.getMTerm().getName() == "D"]
            lane_pins = reached(flops[0].findITerm("QN").getNet())[0] if len(flops) == 1 else []
            ok = lane is not None and len(flops) == 1 and flops[0].getName() not in stitched and \
                any(pin.getInst().getName() == lane.getName() and pin.getMTerm().getName() == f"scan_in[{bit}]"
                    for pin in lane_pins)
            report.check(f"lane chain {chain} entry", ok, f"scan_in[{chain}] to {lane.getName() if lane else '?'} scan_in[{bit}]")
    plain = [inst for inst in plain_flops(placed)]
    report.check("every flop scanned", len(plain) <= 2 * targets["lane_chains"],
                 f"{len(plain)} plain flops (the {2 * targets['lane_chains']} lane chain boundary flops)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["aic_lane", "aic"], required=True)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", help="database at the start of placement (lane)")
    parser.add_argument("--config", required=True, help="flow settings of the level")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(ROOT / args.config if not args.config.startswith("/") else args.config)
    placed = load_block(args.odb)
    if args.level == "aic_lane":
        check_lane(report, placed, load_block(args.floorplan), settings)
    else:
        check_top(report, placed, settings)

    print(f"check_floorplan {args.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    raise SystemExit(1 if report.failures else 0)


main()
