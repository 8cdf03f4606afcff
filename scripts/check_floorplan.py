import argparse
import os
import re
import sys
import traceback

import odb

UTILIZATION_PERCENT = 47.0
UTILIZATION_TOLERANCE = 2.0
MIN_ROUTING_LAYER = "M2"
MAX_ROUTING_LAYER = "M7"
SUPPLY_LAYER = "M9"
MACRO_COUNTS = {"fakeregfile_64x64": 10, "fakeregfile_128x64": 6}
PIN_SIDES = [
    ("dec_", "north"),
    ("ren_", "south"),
    ("ret_", "east"),
    ("rdr_", "east"),
    ("cfg_", "west"),
    ("scan_", "west"),
    ("core_", "west"),
]
PIN_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "east": {"M6"}, "west": {"M6"}}
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(7)}
CHAIN_CLOCKS[7] = "cfg_clk"
DEF_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLAIN_FLOP = re.compile(r"^(DFFH|DFFL|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
RESET_FLOP = re.compile(r"^DFFASRHQN")
# the only flops with an asynchronous clear or set: the two stages of each reset synchronizer and of the
# register port's request synchronizer, which the register-port reset clears
RESET_FLOP_NAMES = [
    re.compile(r"^(core_reset|cfg_reset|port_reset)\.(first|second)$"),
    re.compile(r"^cfg\.request_sync\.(first|q)(\$.*)?$"),
]
RESET_FLOP_COUNT = 8

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def note(name, detail):
    print(f"NOTE {name}: {detail}")


def read_settings(path, work_home, settings=None):
    settings = {} if settings is None else settings
    folders = {"FLOW_DIR": os.path.dirname(os.path.abspath(path)), "WORK_HOME": work_home}
    with open(path) as makefile:
        for line in makefile:
            line = line.split("#", 1)[0].strip()
            include = re.match(r"^-?include\s+(.*)$", line)
            if include:
                name = re.sub(r"\$\((\w+)\)", lambda match: folders.get(match.group(1), match.group(0)), include.group(1))
                if os.path.exists(name):
                    read_settings(name, work_home, settings)
                elif not line.startswith("-"):
                    report(False, "settings", f"{path} includes {name}, which is missing")
                continue
            match = re.match(r"^(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
            if not match:
                continue
            key, operator, value = match.groups()
            if operator == "+=" and key in settings:
                settings[key] += " " + value
            elif operator != "?=" or key not in settings:
                settings[key] = value
    return settings


def open_design(path, platform):
    if not os.path.exists(path):
        raise RuntimeError(f"{path} not found")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef = os.path.join(platform, "lef")
        for name in DEF_LEFS:
            odb.read_lef(database, os.path.join(lef, name))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if PHYSICAL.match(master.getName()):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def check_settings(settings):
    value = settings.get("CORE_UTILIZATION")
    if value is not None:
        report(float(value) == UTILIZATION_PERCENT, "settings/CORE_UTILIZATION", f"{value}, target {UTILIZATION_PERCENT:.0f}")
    for key, wanted in (("MIN_ROUTING_LAYER", MIN_ROUTING_LAYER), ("MAX_ROUTING_LAYER", MAX_ROUTING_LAYER)):
        value = settings.get(key)
        report(value == wanted, f"settings/{key}", f"{value}, wanted {wanted}")


def check_utilization(floorplan, block):
    if floorplan is None:
        report(False, "utilization", "no floorplan database to measure")
    else:
        percent = utilization(floorplan)
        report(abs(percent - UTILIZATION_PERCENT) <= UTILIZATION_TOLERANCE, "utilization",
               f"{percent:.1f}% of the core at the floorplan, target {UTILIZATION_PERCENT:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    note("utilization", f"{utilization(block):.1f}% of the core in this database")


def box_side(die, box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def expected_side(name):
    if name in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"):
        return "west"
    for prefix, side in PIN_SIDES:
        if name.startswith(prefix):
            return side
    return None


def check_pins(block, floorplan_stage):
    die = block.getDieArea()
    wrong_side = []
    wrong_layer = []
    unplaced = []
    unknown = []
    count = 0
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        name = terminal.getName()
        side = expected_side(name)
        if side is None:
            unknown.append(name)
            continue
        boxes = [box for pin in terminal.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        count += 1
        for box in boxes:
            found = box_side(die, box)
            layer = box.getTechLayer().getName()
            if found != side:
                wrong_side.append(f"{name} on {found}")
            if layer not in PIN_LAYERS[side]:
                wrong_layer.append(f"{name} on {layer}")
    report(not unknown, "pins/known", f"{len(unknown)} ports of no known interface {unknown[:5]}")
    if floorplan_stage and not count:
        note("pins/placed", "no pin is placed yet, sides and layers not checked")
        return
    report(not unplaced, "pins/placed", f"{len(unplaced)} of {count + len(unplaced)} ports unplaced {unplaced[:5]}")
    report(not wrong_side, "pins/sides", f"{len(wrong_side)} pins on the wrong edge {wrong_side[:5]}")
    report(not wrong_layer, "pins/layers", f"{len(wrong_layer)} pins on the wrong layer {wrong_layer[:5]}")


def facing(instance, core_center):
    signal = [term.getBBox() for term in instance.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
    box = instance.getBBox()
    pins_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in signal) / len(signal)
    middle = (box.xMin() + box.xMax()) / 2
    return (pins_x - middle) * (core_center - middle) > 0


def check_macros(block, settings, global_stage):
    core = block.getCoreArea()
    core_center = (core.xMin() + core.xMax()) / 2
    macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
    counts = {}
    for macro in macros:
        counts[macro.getMaster().getName()] = counts.get(macro.getMaster().getName(), 0) + 1
    report(counts == MACRO_COUNTS, "macros/count", f"{counts}")

    columns = {"west": [], "east": []}
    for macro in macros:
        box = macro.getBBox()
        side = "west" if (box.xMin() + box.xMax()) / 2 < core_center else "east"
        columns[side].append(macro)
    report(len(columns["west"]) == len(columns["east"]), "macros/columns",
           f"{len(columns['west'])} west, {len(columns['east'])} east")

    # the LEF has every pin on its left edge, so the west column is mirrored
    bad_orient = []
    not_facing = []
    not_flush = []
    for side, orient in (("west", "MY"), ("east", "R0")):
        for macro in columns[side]:
            box = macro.getBBox()
            if macro.getOrient() != orient:
                bad_orient.append(f"{macro.getName()} {macro.getOrient()}")
            if not facing(macro, core_center):
                not_facing.append(macro.getName())
            edge = box.xMin() == core.xMin() if side == "west" else box.xMax() == core.xMax()
            if not edge:
                not_flush.append(macro.getName())
    report(not bad_orient, "macros/orientation", f"west MY, east R0; {len(bad_orient)} otherwise {bad_orient[:4]}")
    report(not not_facing, "macros/pins_face_core", f"{len(not_facing)} turned away {not_facing[:4]}")
    report(not not_flush, "macros/flush", f"{len(not_flush)} off their core edge {not_flush[:4]}")

    halo_setting = settings.get("MACRO_PLACE_HALO", "").split()
    cells = [instance for instance in block.getInsts()
             if instance.isPlaced() and not instance.getMaster().isBlock()
             and not PHYSICAL.match(instance.getMaster().getName())]
    intruders = []
    missing = []
    widths = set()
    for macro in macros:
        halo = macro.getHalo()
        if halo is not None:
            x, y = halo.xMin(), halo.yMin()
        elif len(halo_setting) == 2:
            x = int(float(halo_setting[0]) * block.getDbUnitsPerMicron())
            y = int(float(halo_setting[1]) * block.getDbUnitsPerMicron())
        else:
            missing.append(macro.getName())
            continue
        if x <= 0 and y <= 0:
            missing.append(macro.getName())
            continue
        widths.add((microns(block, x), microns(block, y)))
        box = macro.getBBox()
        keepout = (box.xMin() - x, box.yMin() - y, box.xMax() + x, box.yMax() + y)
        for cell in cells:
            other = cell.getBBox()
            if other.xMin() < keepout[2] and other.xMax() > keepout[0] and other.yMin() < keepout[3] and other.yMax() > keepout[1]:
                intruders.append(f"{cell.getName()} near {macro.getName()}")
    report(not missing, "macros/halo", f"{len(missing)} macros without a keep-out; widths {sorted(widths)} um")
    # global placement leaves tie cells at the macro pins until detailed placement takes them out
    if global_stage:
        note("macros/keepout", f"{len(intruders)} cells inside a keep-out before detailed placement {intruders[:4]}")
    else:
        report(not intruders, "macros/keepout", f"{len(intruders)} cells inside a keep-out {intruders[:4]}")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_of(instance):
    seen = 0
    term = instance.findITerm("CLK")
    net = term.getNet() if term else None
    while net is not None and seen < 64:
        seen += 1
        ports = [port.getName() for port in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        name = cell.getMaster().getName()
        inputs = [pin for pin in ("A", "CLK") if cell.findITerm(pin) is not None]
        if not re.match(r"^(BUF|INV|CKINV|HB|ICG)", name) or not inputs:
            return None
        net = cell.findITerm(inputs[0]).getNet()
    return None


def source_flop(net):
    for step in range(16):
        term = driver(net) if net is not None else None
        if term is None:
            return None
        cell = term.getInst()
        master = cell.getMaster().getName()
        if re.match(r"^(SDF|DFF)", master):
            return cell
        if not re.match(r"^(BUF|HB|INV)", master):
            return None
        net = cell.findITerm("A").getNet()
    return None


def loads_through_buffers(net, limit=1000):
    found = []
    pending = [net]
    while pending and limit > 0:
        limit -= 1
        current = pending.pop()
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            cell = term.getInst()
            master = cell.getMaster().getName()
            if re.match(r"^(BUF|HB)", master) and term.getMTerm().getName() == "A":
                output = cell.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
                continue
            found.append(term)
        for port in current.getBTerms():
            found.append(port)
    return found


def check_flops(block):
    plain = []
    resets = []
    scan = []
    for instance in block.getInsts():
        master = instance.getMaster().getName()
        if RESET_FLOP.match(master):
            resets.append(instance.getName())
        elif PLAIN_FLOP.match(master):
            plain.append(f"{instance.getName()} ({master})")
        elif SCAN_FLOP.match(master):
            scan.append(instance)
    report(not plain, "scan/flops", f"{len(scan)} scan flops, {len(plain)} plain flops left {plain[:4]}")
    stray = [name for name in resets if not any(pattern.match(name) for pattern in RESET_FLOP_NAMES)]
    report(
        len(resets) == RESET_FLOP_COUNT and not stray,
        "scan/reset_synchronizers",
        f"{len(resets)} DFFASRHQN flops, wanted {RESET_FLOP_COUNT} (three reset synchronizers and the request "
        f"synchronizer, two stages each); not a synchronizer stage: {stray[:4]}",
    )
    return scan


def check_chains(block, scan, floorplan_stage):
    ports = {port.getName(): port for port in block.getBTerms()}
    stitched = []
    for chain in range(8):
        port = ports.get(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        loads = loads_through_buffers(net) if net else []
        if any(isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "SI" for term in loads):
            stitched.append(chain)
    if not stitched:
        if floorplan_stage:
            note("scan/chains", "no scan_in reaches a scan input yet, chains not checked")
        else:
            report(False, "scan/chains", "no scan_in reaches a scan input, so the chains are not stitched")
        return
    report(len(stitched) == 8, "scan/stitched", f"chains {stitched} start at their scan_in")

    on_chain = {}
    problems = []
    for chain in range(8):
        port = ports.get(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        wanted = CHAIN_CLOCKS[chain]
        length = 0
        last = None
        while net is not None:
            loads = loads_through_buffers(net)
            following = [term for term in loads if isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "SI"]
            ends = [term for term in loads if isinstance(term, odb.dbBTerm) and term.getName() == f"scan_out[{chain}]"]
            if ends and not following:
                break
            if len(following) != 1:
                problems.append(f"chain {chain} breaks after {length} flops")
                last = None
                break
            flop = following[0].getInst()
            if flop.getName() in on_chain:
                problems.append(f"chain {chain} meets {flop.getName()} again")
                last = None
                break
            on_chain[flop.getName()] = chain
            length += 1
            last = flop
            clock = clock_of(flop)
            if clock != wanted:
                problems.append(f"chain {chain} holds {flop.getName()} on {clock}")
            qn = flop.findITerm("QN")
            net = qn.getNet() if qn else None
        # a flop whose data comes from a flop of the other clock is a synchronizer's first stage
        if last is not None:
            source = source_flop(last.findITerm("D").getNet())
            if source is not None and clock_of(source) != clock_of(last):
                problems.append(f"chain {chain} ends on synchronizer first stage {last.getName()}")
        print(f"     chain {chain}: {length} flops on {wanted}")
    missing = [flop.getName() for flop in scan if flop.getName() not in on_chain]
    report(not problems, "scan/chains", f"{len(on_chain)} flops traced; {problems[:4]}")
    report(not missing, "scan/coverage", f"{len(missing)} scan flops on no chain {missing[:4]}")


def check_supplies(block):
    tech_layers = [layer.getName() for layer in block.getDb().getTech().getLayers() if layer.getType() == "ROUTING"]
    top = tech_layers.index(SUPPLY_LAYER)
    pins = []
    straps = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for terminal in net.getBTerms():
            for pin in terminal.getBPins():
                pins.extend(box.getTechLayer().getName() for box in pin.getBoxes())
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                straps.add(box.getTechLayer().getName())
    above = [layer for layer in straps if layer in tech_layers and tech_layers.index(layer) > top]
    report(bool(pins) and set(pins) == {SUPPLY_LAYER}, "supplies/pins", f"supply pins on {sorted(set(pins))}")
    report(SUPPLY_LAYER in straps and not above, "supplies/straps", f"straps on {sorted(straps)}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of garda_ren")
    parser.add_argument("design", nargs="?", default="build/flow/results/asap7/garda_ren/base/3_place.odb",
                        help="placed database (.odb) or DEF")
    parser.add_argument("--floorplan", help="database at the floorplan, default 2_1_floorplan.odb beside the design")
    parser.add_argument("--settings", default="flow/config.mk", help="the flow's make settings")
    parser.add_argument("--work-home", default="build/flow", help="the flow's WORK_HOME, for its generated settings")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--stage", choices=("floorplan", "global", "placed"), default="placed",
                        help="at the floorplan, unplaced pins and unstitched chains are noted, not failed; after "
                             "global placement, cells inside a keep-out")
    args = parser.parse_args()

    block = open_design(args.design, args.platform)
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.design), "2_1_floorplan.odb")
    floorplan = open_design(floorplan_path, args.platform) if os.path.exists(floorplan_path) else None
    if not os.path.exists(args.settings):
        report(False, "settings", f"{args.settings} not found")
        settings = {}
    else:
        settings = read_settings(args.settings, args.work_home)
        check_settings(settings)

    check_utilization(floorplan, block)
    check_pins(block, args.stage == "floorplan")
    check_macros(block, settings, args.stage == "global")
    scan = check_flops(block)
    check_chains(block, scan, args.stage == "floorplan")
    check_supplies(block)

    if failures:
        print(f"check_floorplan FAIL: {len(failures)} checks failed")
        return 1
    print("check_floorplan PASS")
    return 0


if __name__ == "__main__":
    # openroad -python drops the exit status of sys.exit and of an exception, so a crash must fail here
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("check_floorplan FAIL: the check stopped")
        status = 1
    sys.stdout.flush()
    os._exit(status)
