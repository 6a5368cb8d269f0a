#!/usr/bin/env python3
# Floorplan and scan targets of a placed level, run as: openroad -python -exit floorplan_check.py LEVEL ODB STAGE
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]

# Targets of the plan for each level
TARGETS = {
    "bcu_tile": {
        "aspect": (1.45, 1.55),
        "max_area_um2": 5800.0,
        "utilization": {"place": (50.0, 62.0), "final": (60.0, 64.0)},
        "max_layer": "M5",
        "supply_layer": "M5",
        "sides": [("ring_in_*", "W"), ("ring_out_*", "E"), ("*", "N")],
        "middle": ["clk", "ring_clk"],
        "chains": 4,
    },
    "bcu_top": {
        "max_area_um2": 154100.0,
        "max_layer": "M7",
        "supply_layer": "M9",
        "sides": [("in_*", "W"), ("out_*", "E"), ("*", "S")],
        "middle": [],
        "chains": 76,
        "channel_um": 8.0,
        "halo_um": 2.0,
        "orient": {"fakeram7_64x256": {"R0", "MY"}, "bcu_tile": {"R0", "R180"}},
    },
}

MAX_CHAIN = 1000
failures = []
passes = 0


def check(condition, message):
    global passes
    if condition:
        passes += 1
        print(f"pass  {message}")
    else:
        failures.append(message)
        print(f"FAIL  {message}")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def layer_index(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def config_value(level, key):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    found = re.findall(rf"^export\s+{key}\s*\??=\s*(\S+)", text, re.M)
    return found[-1] if found else None


# Die outline and utilization
def check_outline(block, targets, stage, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    if "aspect" in targets:
        low, high = targets["aspect"]
        check(low <= width / height <= high, f"outline {width:.1f} x {height:.1f} um, aspect {width / height:.2f} in [{low}, {high}]")
    if "max_area_um2" in targets:
        limit = targets["max_area_um2"]
        check(width * height <= limit, f"outline {width:.1f} x {height:.1f} um, {width * height:,.0f} um2 of at most {limit:,.0f}")
    if "utilization" in targets:
        core = block.getCoreArea()
        core_area = core.dx() * core.dy()
        cells = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller() or master.getType() == "CORE_SPACER":
                continue
            cells += master.getWidth() * master.getHeight()
        percent = 100.0 * cells / core_area
        low, high = targets["utilization"][stage]
        check(low <= percent <= high, f"utilization {percent:.1f}% in [{low}, {high}] at {stage}")


# Pin sides and layers
def pin_side(box, die):
    distances = {
        "W": box.xMin() - die.xMin(),
        "E": die.xMax() - box.xMax(),
        "S": box.yMin() - die.yMin(),
        "N": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, tech, targets):
    die = block.getDieArea()
    top = layer_index(tech, targets["max_layer"])
    wrong_side = []
    wrong_layer = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next(side for pattern, side in targets["sides"] if glob_match(pattern, name))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if pin_side(box, die) != side:
                    wrong_side.append(name)
                if box.getTechLayer().getRoutingLevel() > top:
                    wrong_layer.append(name)
    check(not wrong_side, f"every signal pin on its edge ({len(wrong_side)} off: {sorted(set(wrong_side))[:6]})")
    check(not wrong_layer, f"every signal pin at or below {targets['max_layer']} ({len(wrong_layer)} above)")
    for name in targets["middle"]:
        bterm = block.findBTerm(name)
        box = bterm.getBPins()[0].getBoxes()[0]
        middle = (box.xMin() + box.xMax()) / 2
        third = die.dx() / 3
        check(die.xMin() + third <= middle <= die.xMax() - third, f"{name} in the middle third of its edge")


def check_supply(block, tech, targets):
    layer = tech.findLayer(targets["supply_layer"])
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
        check(layer.getName() in layers, f"supply {net.getName()} has straps on {layer.getName()}")


# Flow settings
def check_settings(level, targets):
    value = config_value(level, "MAX_ROUTING_LAYER")
    check(value == targets["max_layer"], f"MAX_ROUTING_LAYER is {value}, planned {targets['max_layer']}")


# Macros: orientation, halos and channels
def check_macros(block, targets, dbu):
    if "orient" not in targets:
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        check(not macros, f"no macros in the tile ({len(macros)} found)")
        return
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        allowed = targets["orient"].get(inst.getMaster().getName())
        check(allowed is not None and inst.getOrient() in allowed, f"{inst.getName()} in {inst.getOrient()}")
    rams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
    for inst in rams:
        halo = inst.getHalo()
        box = inst.getBBox()
        clear = halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= targets["halo_um"] * dbu
        if not clear:
            for other in block.getInsts():
                if other == inst or not other.isPlaced():
                    continue
                near = other.getBBox()
                gap = targets["halo_um"] * dbu
                if near.xMin() < box.xMax() + gap and near.xMax() > box.xMin() - gap and near.yMin() < box.yMax() + gap and near.yMax() > box.yMin() - gap:
                    break
            else:
                clear = True
        check(clear, f"{inst.getName()} keeps a {targets['halo_um']} um halo")
    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "bcu_tile"), key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    gaps = []
    for left, right in zip(tiles, tiles[1:]):
        if left.getBBox().yMin() != right.getBBox().yMin():
            continue
        gaps.append((right.getBBox().xMin() - left.getBBox().xMax()) / dbu)
    check(gaps and max(gaps) <= targets["channel_um"], f"channels between tiles at most {targets['channel_um']} um (widest {max(gaps) if gaps else 'none'})")


# Scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) != 1:
                return None
            iterm = inputs[0]
    return None


def next_scan_input(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            return iterm
        if iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
            return iterm
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and not inst.getMaster().isSequential() and len([t for t in inst.getITerms() if t.isInputSignal()]) == 1:
            out = [t for t in inst.getITerms() if t.isOutputSignal()]
            # A flop's output can feed logic as well as the hold buffers in front of the next scan input
            if out and out[0].getNet() is not None:
                found = next_scan_input(out[0].getNet())
                if found is not None:
                    return found
    return None


def reaches_port(net, name):
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and not inst.getMaster().isSequential() and len([t for t in inst.getITerms() if t.isInputSignal()]) == 1:
            out = [t for t in inst.getITerms() if t.isOutputSignal()]
            if out and out[0].getNet() is not None and reaches_port(out[0].getNet(), name):
                return True
    return False


def check_chains(block, targets):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    for index in range(targets["chains"]):
        source = block.findBTerm(f"scan_in[{index}]")
        if source is None or source.getNet() is None:
            check(False, f"chain {index}: scan_in[{index}] drives nothing")
            continue
        net = source.getNet()
        flops = []
        domains = set()
        blocks = []
        while True:
            si = next_scan_input(net)
            if si is None:
                break
            if si.getInst().getMaster().isBlock():
                # A hardened block's chain is checked at its own level: go on from its scan output
                entry = si
                if len(blocks) > 4:
                    break
                blocks.append(entry.getInst().getName())
                bit = entry.getMTerm().getName().replace("scan_in", "scan_out")
                net = entry.getInst().findITerm(bit).getNet()
                if net is None:
                    break
                continue
            inst = si.getInst()
            if inst.getName() in seen or len(flops) > 4 * MAX_CHAIN:
                break
            seen.add(inst.getName())
            flops.append(inst)
            domains.add(clock_port(inst.findITerm("CLK")))
            out = inst.findITerm("QN") or inst.findITerm("Q")
            net = out.getNet()
            if net is None:
                break
        ends = net is not None and reaches_port(net, f"scan_out[{index}]")
        last = flops[-1].getName() if flops else ""
        if blocks and not flops:
            check(ends, f"chain {index}: through {', '.join(blocks)} from scan_in to scan_out")
            continue
        check(bool(flops) and ends, f"chain {index}: {len(flops)} flops from scan_in to scan_out")
        check(len(flops) <= MAX_CHAIN, f"chain {index}: at most {MAX_CHAIN} flops")
        check(len(domains) == 1 and None not in domains, f"chain {index}: one clock domain {sorted(str(d) for d in domains)}")
        check("sync_stage1" not in last, f"chain {index}: ends on no synchronizer first stage")
    check(scan_flops <= seen, f"every scan flop on a chain ({len(scan_flops - seen)} left out)")


def main():
    level, path, stage = sys.argv[1], sys.argv[2], sys.argv[3]
    targets = TARGETS[level]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = db.getDbuPerMicron()
    check_outline(block, targets, stage, dbu)
    check_pins(block, tech, targets)
    check_supply(block, tech, targets)
    check_settings(level, targets)
    check_macros(block, targets, dbu)
    check_chains(block, targets)
    print(f"floorplan {level}: {passes} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
