#!/usr/bin/env python3
"""Hold a placed peebles_ecc database to its floorplan, pin order and scan chains.

Runs inside OpenROAD (openroad -python -exit scripts/check_floorplan.py) with the
settings of flow/settings.mk in the environment, as make provides them.
"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check_floorplan: FAIL {message}")
    return condition


def setting(name, kind=str):
    if name not in os.environ:
        raise SystemExit(f"check_floorplan: setting {name} is missing; run through make")
    return kind(os.environ[name])


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b, grow=0):
    return (a.xMin() < b.xMax() + grow and b.xMin() - grow < a.xMax()
            and a.yMin() < b.yMax() + grow and b.yMin() - grow < a.yMax())


def check_utilization(block, um, stage):
    core = block.getCoreArea()
    width, height = um(core.dx()), um(core.dy())
    aspect = setting("ASPECT_RATIO", float)
    check(abs(width / height - aspect) < 0.05,
          f"core is {width:.1f} x {height:.1f} um, aspect {width / height:.2f} against {aspect}")
    area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in block.getInsts())
    utilization = 100 * area / (width * height)
    low = setting("CORE_UTILIZATION", float) - 1
    high = setting("PLACE_MAX_UTILIZATION", float)
    check(low <= utilization <= high,
          f"utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}% at {stage}")
    print(f"check_floorplan: core {width:.1f} x {height:.1f} um, utilization {utilization:.1f}%")


def classify(macros):
    lane_pattern = re.compile(setting("MACRO_LANE_PATTERN"))
    bank_pattern = re.compile(setting("MACRO_BANK_PATTERN"))
    scrub_pattern = re.compile(setting("MACRO_SCRUB_PATTERN"))
    banks, scrub = {}, []
    for inst in macros:
        name = plain(inst.getName())
        lane, bank = lane_pattern.search(name), bank_pattern.search(name)
        if scrub_pattern.search(name):
            scrub.append(inst)
        elif check(lane and bank, f"macro {name} has no lane and bank"):
            banks[int(lane.group(1)), int(bank.group(1))] = inst
    return banks, scrub


def check_macros(block, um):
    core = block.getCoreArea()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    check(len(macros) == 13, f"{len(macros)} macros instead of 13")
    banks, scrub = classify(macros)
    check(len(banks) == 12 and len(scrub) == 1, "expected 12 bank SRAMs and one scrub SRAM")
    if failures:
        return macros

    band = setting("SOUTH_BAND_MIN", float)
    channel = setting("PAIR_CHANNEL", float)
    for inst in macros:
        box, name = inst.getBBox(), plain(inst.getName())
        check(um(box.yMin() - core.yMin()) >= band, f"{name} reaches into the south pin band")
        check(inst.getLocation()[1] % 48 == 0, f"{name} is off the M4 pitch in y, so its pins miss the tracks")

    top = um(core.yMax())
    for lane in range(4):
        west, east, under = (banks[lane, b] for b in range(3))
        check(west.getOrient() == "MY" and east.getOrient() == "R0",
              f"lane {lane}: banks 0 and 1 are {west.getOrient()} and {east.getOrient()}, not MY and R0")
        check(abs(um(west.getBBox().yMax()) - top) < 0.05 and abs(um(east.getBBox().yMax()) - top) < 0.05,
              f"lane {lane}: banks 0 and 1 are not flush with the top of the core")
        gap = um(east.getBBox().xMin() - west.getBBox().xMax())
        check(gap >= channel, f"lane {lane}: pin channel of {gap:.2f} um is under {channel} um")
        partner, orient = (west, "MY") if lane < 2 else (east, "R0")
        check(under.getOrient() == orient and under.getBBox().xMin() == partner.getBBox().xMin()
              and under.getBBox().yMax() <= partner.getBBox().yMin(),
              f"lane {lane}: bank 2 is not under its pair with its pins toward the centre")
        row_gap = um(partner.getBBox().yMin() - under.getBBox().yMax())
        check(row_gap >= setting("MACRO_ROW_GAP", float) - 1e-6,
              f"lane {lane}: bank 2 is {row_gap:.3f} um under its pair, less than the row gap")
        if lane:
            check(west.getBBox().xMin() >= banks[lane - 1, 1].getBBox().xMax(),
                  f"lane {lane} is not east of lane {lane - 1}")

    sram = scrub[0]
    left, right = banks[1, 1].getBBox().xMax(), banks[2, 0].getBBox().xMin()
    check(sram.getOrient() == "R0" and left <= sram.getBBox().xMin() and sram.getBBox().xMax() <= right
          and sram.getBBox().yMin() == banks[0, 2].getBBox().yMin(),
          "scrub SRAM is not in the centre column of the second row")
    return macros


def check_keepouts(block, um, macros, stage):
    halo = round(setting("MACRO_HALO", float) * block.getDbUnitsPerMicron())
    boxes = [m.getBBox() for m in macros]
    for row in block.getRows():
        box = row.getBBox()
        check(not any(overlaps(box, m, halo - 1) for m in boxes), f"row {row.getName()} enters a macro halo")
    # global placement is not legal yet, so cells are held to the halos once legalized
    if stage in ("placed", "final"):
        intruders = [plain(i.getName()) for i in block.getInsts()
                     if not i.getMaster().isBlock() and any(overlaps(i.getBBox(), m, halo - 1) for m in boxes)]
        check(not intruders, f"{len(intruders)} cells inside macro halos, first {intruders[:3]}")

    soft = [b for b in block.getBlockages() if b.isSoft()]
    lanes, _ = classify(macros)
    for lane in range(4):
        channel = odb.Rect(lanes[lane, 0].getBBox().xMax(), lanes[lane, 0].getBBox().yMin(),
                           lanes[lane, 1].getBBox().xMin(), lanes[lane, 0].getBBox().yMax())
        check(any(overlaps(b.getBBox(), channel) for b in soft),
              f"lane {lane}: no soft blockage over the pin channel")
    print(f"check_floorplan: {len(soft)} soft blockages, halo {um(halo)} um")


def check_pins(block, um, tech):
    path = Path("flow/pins") / f"{setting('PIN_REVISION')}.txt"
    entries = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if not check(len(fields) == 3 and fields[0] in ("south", "west"), f"{path}: cannot read '{line}'"):
            continue
        entries.append((fields[0], float(fields[1]), fields[2]))

    die = block.getDieArea()
    centre = um(die.xMin() + die.xMax()) / 2
    layers = {"south": setting("SOUTH_PIN_LAYERS").split(), "west": setting("WEST_PIN_LAYERS").split()}
    placed = {"south": [], "west": []}
    listed = set()
    for edge, offset, name in entries:
        listed.add(name)
        bterm = block.findBTerm(name)
        if not check(bterm is not None, f"{name} in {path} is no port"):
            continue
        pins = bterm.getBPins()
        if not check(len(pins) == 1 and pins[0].getPlacementStatus() != "NONE", f"{name} is not placed once"):
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        x, y = um(shape.xMin() + shape.xMax()) / 2, um(shape.yMin() + shape.yMax()) / 2
        check(layer in layers[edge], f"{name} is on {layer}, not on {layers[edge]}")
        if edge == "south":
            check(shape.yMin() == die.yMin(), f"{name} is not on the south edge")
            check(abs(x - centre - offset) < 0.1, f"{name} is {x - centre - offset:.3f} um from its place")
            placed[edge].append((x, name, layer))
        else:
            check(shape.xMin() == die.xMin(), f"{name} is not on the west edge")
            check(abs(y - offset) < 0.1, f"{name} is {y - offset:.3f} um from its place")
            placed[edge].append((-y, name, layer))

    ports = {plain(b.getName()) for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    check(ports == listed, f"ports not in {path}: {sorted(ports - listed)[:5]}")
    for edge in placed:
        order = [name for _, name, _ in sorted(placed[edge])]
        expected = [name for e, _, name in entries if e == edge]
        check(order == expected, f"{edge} pins are out of order")
        positions = sorted(placed[edge])
        spans = positions[-1][0] - positions[0][0]
        print(f"check_floorplan: {len(positions)} {edge} pins over {abs(spans):.1f} um")
        last = {}
        for position, name, layer in positions:
            pitch = um(tech.findLayer(layer).getPitch())
            if layer in last:
                check(position - last[layer] >= pitch - 1e-6, f"{name} is closer than one track to its neighbour")
            last[layer] = position


def check_strap_clearance(block, um):
    die = block.getDieArea()
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.yMin() < die.yMin() + 5000:
                    straps.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.xMax()))
    blocked = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.yMin() != die.yMin():
                    continue
                for low, high in straps.get(shape.getTechLayer().getName(), []):
                    if shape.xMin() < high and low < shape.xMax():
                        blocked.append(plain(bterm.getName()))
    check(not blocked, f"south pins under a supply strap of their layer: {blocked[:5]}")


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def chain_source(net):
    """The flop output or port behind a net, through the buffers that repair inserts."""
    # timing-driven placement has strung scan_en through 64 buffers to some flops
    for _ in range(256):
        if net is None:
            return None
        inputs = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if inputs:
            return inputs[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return f"{plain(inst.getName())}/{driver.getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return None


def check_chains(block, build):
    path = build / "chains.txt"
    if not check(path.exists(), f"{path} is missing"):
        return
    chains, current = [], None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.startswith("chain "):
            _, index, clock, source, sink, length = line.split()
            current = {"index": int(index), "clock": clock, "in": source, "out": sink,
                       "length": int(length), "flops": []}
            chains.append(current)
        elif current is not None and line.strip():
            current["flops"].append(line.strip())
        else:
            check(False, f"{path}: cannot read '{line}'")

    core_count = setting("SCAN_CORE_CHAINS", int)
    check(len(chains) == core_count + 1, f"{len(chains)} chains instead of {core_count + 1}")
    insts = {plain(i.getName()): i for i in block.getInsts()}
    scan_flops = {n for n, i in insts.items() if i.getMaster().getName().startswith("SDFH")}
    seen = []
    first_stage = re.compile(setting("SCAN_SYNC_FIRST_STAGE"))
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        expected_clock = "core_clk" if index < core_count else "ring_clk"
        check(chain["clock"] == expected_clock, f"chain {index} is on {chain['clock']}")
        check(chain["length"] == len(flops) and flops, f"chain {index} lists {len(flops)} of {chain['length']} flops")
        check(chain["in"] == f"scan_in[{index}]" and chain["out"] == f"scan_out[{index}]",
              f"chain {index} runs from {chain['in']} to {chain['out']}")
        if not flops:
            continue
        check(not first_stage.search(flops[-1]), f"chain {index} ends on a synchronizer's first stage")
        seen += flops
        source = chain["in"]
        for name in flops:
            inst = insts.get(name)
            if not check(inst is not None, f"chain {index}: {name} is not in the design"):
                break
            check(clock_root(inst.findITerm("CLK")) == expected_clock, f"chain {index}: {name} is not on {expected_clock}")
            check(chain_source(inst.findITerm("SE").getNet()) == "scan_en", f"{name}: SE is not driven from scan_en")
            if not check(chain_source(inst.findITerm("SI").getNet()) == source,
                         f"chain {index}: {name} does not follow {source}"):
                break
            source = f"{name}/QN"
        check(chain_source(block.findBTerm(chain["out"]).getNet()) == source,
              f"chain {index} does not reach {chain['out']}")

    lengths = [len(c["flops"]) for c in chains[:core_count]]
    check(max(lengths) - min(lengths) <= 1, f"core chains range from {min(lengths)} to {max(lengths)} flops")
    check(len(seen) == len(set(seen)), "a flop sits in two chains")
    check(set(seen) == scan_flops, f"{len(scan_flops - set(seen))} scan flops in no chain")
    print(f"check_floorplan: {len(chains)} chains, core chains of {min(lengths)} to {max(lengths)} flops")


def check_layers(block, tech):
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    low, high = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    limits = tomllib.loads(Path("signoff/peebles_ecc.limits.toml").read_text())
    check(high == limits["routing"]["top_layer"],
          f"signals route up to {high}, the specification's limit is {limits['routing']['top_layer']}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    check(layer == "M9", f"supply pin {bterm.getName()} is on {layer}, not M9")
                else:
                    check(order.index(low) <= order.index(layer) <= order.index(high),
                          f"{plain(bterm.getName())} is on {layer}, outside {low} to {high}")
    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    check({b.getName() for b in supplies} == {"VDD", "VSS"}, "block supply pins are not VDD and VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="placed", choices=("gplace", "placed", "final"))
    args = parser.parse_args()
    build = Path(setting("BUILD_DIR"))
    path = build / f"{args.stage}.odb"
    if not path.exists():
        raise SystemExit(f"check_floorplan: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    # the utilization target is a starting figure, and the final layout is full of fill
    if args.stage != "final":
        check_utilization(block, um, args.stage)
    macros = check_macros(block, um)
    if len(macros) == 13 and not failures:
        check_keepouts(block, um, macros, args.stage)
    check_pins(block, um, tech)
    check_strap_clearance(block, um)
    check_chains(block, build)
    check_layers(block, tech)

    if failures:
        print(f"check_floorplan: {len(failures)} failures in {path}")
        sys.exit(1)
    print(f"check_floorplan: {path} matches the floorplan and scan plan")


if __name__ == "__main__":
    main()
