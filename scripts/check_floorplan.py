"""Hold a placed engine and the flow's settings to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py FLOORPLAN_ODB PLACED_ODB [--legalized]
"""
import re
import sys
import tomllib

import odb

LEVEL = "pucch_engine"
UTILIZATION = (0.53, 0.55)
ASPECT_LIMIT = 1.1
PIN_LAYERS = {"M1", "M3", "M5"}
MACROS = {
    "fakeram_256x128": ("MY", 2),
    "fakeram7_64x256": ("R0", 2),
    "fakeregfile_128x64": ("R0", 2),
}
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")

failures = []


def fail(message):
    failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def settings():
    text = open(f"flow/{LEVEL}/settings.tcl").read()
    values = dict(re.findall(r"^set (\w+) (.+)$", text, re.M))
    return {name: value.strip("{}").split() for name, value in values.items()}


def limits():
    with open(f"signoff/{LEVEL}.limits.toml", "rb") as handle:
        return tomllib.load(handle)


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight() / dbu**2
    share = area / core_area
    print(f"utilization at floorplan: {100 * share:.1f}%")
    if not UTILIZATION[0] <= share <= UTILIZATION[1]:
        fail(f"utilization {100 * share:.1f}% is outside {UTILIZATION}")
    die = block.getDieArea()
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    if aspect > ASPECT_LIMIT:
        fail(f"outline aspect {aspect:.2f} is over {ASPECT_LIMIT}")


def check_macros(block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    found = {}
    for inst in macros_of(block):
        name = inst.getMaster().getName()
        found.setdefault(name, []).append(inst)
        orientation, _ = MACROS.get(name, (None, 0))
        if inst.getOrient() != orientation:
            fail(f"{inst.getName()} is {inst.getOrient()}, not {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"{inst.getName()} is not fixed")
    for name, (_, count) in MACROS.items():
        if len(found.get(name, [])) != count:
            fail(f"{len(found.get(name, []))} of {name}, not {count}")
    if failures:
        return
    grid = sorted((box_um(inst.getBBox(), dbu) for inst in found["fakeram_256x128"]))
    corr = sorted((box_um(inst.getBBox(), dbu) for inst in found["fakeram7_64x256"]))
    metric = sorted((box_um(inst.getBBox(), dbu) for inst in found["fakeregfile_128x64"]))
    if any(abs(box[0] - core[0]) > 0.01 for box in grid):
        fail("the grid buffers do not stand on the west edge")
    if overlaps(grid[0], grid[1]):
        fail("the grid buffers overlap")
    if corr[0][0] != corr[1][0] or corr[0][0] < max(box[2] for box in grid):
        fail("the corr buffers do not stand in one column east of the grid buffers")
    if any(abs(box[2] - core[2]) > 0.01 for box in metric):
        fail("the metric RAMs do not stand on the east edge")
    if min(box[0] for box in metric) < corr[0][2]:
        fail("a metric RAM lies west of the corr buffers")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(block, dbu, halo, halo_y, legalized):
    zones = []
    for inst in macros_of(block):
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        zones.append((inst.getName(), (x0 - halo, y0 - halo_y, x1 + halo, y1 + halo_y)))
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        for name, zone in zones:
            if overlaps(box, zone):
                fail(f"row {row.getName()} enters the halo of {name}")
    if not legalized:
        return
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, zone in zones:
            if overlaps(box, zone):
                fail(f"{inst.getName()} lies in the halo of {name}")


def check_pins(block, dbu, top_layer, top_supply_layer):
    die = box_um(block.getDieArea(), dbu)
    layers = [layer.getName() for layer in block.getTech().getLayers()
              if layer.getType() == "ROUTING"]
    allowed = layers[: layers.index(top_layer) + 1]
    west, east = [], []
    for term in block.getBTerms():
        name = term.getName()
        pins = term.getBPins()
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                for shape in pin.getBoxes():
                    if shape.getTechLayer().getName() != top_supply_layer:
                        fail(f"supply pin {name} is on {shape.getTechLayer().getName()}")
            continue
        if not pins:
            fail(f"pin {name} is not placed")
            continue
        for shape in pins[0].getBoxes():
            layer = shape.getTechLayer().getName()
            if layer not in PIN_LAYERS or layer not in allowed:
                fail(f"pin {name} is on {layer}")
            if abs(shape.yMin() / dbu - die[1]) > 0.01:
                fail(f"pin {name} is not on the south edge")
        x = pins[0].getBBox().xMin() / dbu
        if name.startswith("re_"):
            west.append(x)
        elif name.startswith("rpt_"):
            east.append(x)
    middle = (die[0] + die[2]) / 2
    if west and max(west) > middle:
        fail("an RE pin lies in the east half")
    if east and min(east) < middle:
        fail("a report pin lies in the west half")


def check_layers(block, dbu, top_layer, top_supply_layer):
    layers = [layer.getName() for layer in block.getTech().getLayers()
              if layer.getType() == "ROUTING"]
    level = settings()
    signal = level.get("signal_layers", [])
    clock = level.get("clock_layers", [])
    for name, pair in (("signal_layers", signal), ("clock_layers", clock)):
        if len(pair) != 2 or layers.index(pair[1]) > layers.index(top_layer):
            fail(f"the flow's {name} {pair} pass {top_layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer()
                if layers.index(layer.getName()) > layers.index(top_supply_layer):
                    fail(f"supply {net.getName()} has a wire on {layer.getName()}")
                    return


def next_scan_input(net, depth=0):
    """The SI pin that a chain net feeds, through repair buffers."""
    found = []
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if term.getMTerm().getName() == "SI" and SCAN_FLOP.match(master):
            found.append(inst)
        elif BUFFER.match(master) and depth < 4:
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    found.extend(next_scan_input(out.getNet(), depth + 1))
    return found


def reaches_port(net, port, depth=0):
    if any(term.getName() == port for term in net.getBTerms()):
        return True
    for term in net.getITerms():
        inst = term.getInst()
        if not term.isOutputSignal() and BUFFER.match(inst.getMaster().getName()) and depth < 4:
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() and reaches_port(out.getNet(), port, depth + 1):
                    return True
    return False


def enable_source(net, depth=0):
    if any(term.getName() == "scan_en" for term in net.getBTerms()):
        return True
    for term in net.getITerms():
        if term.isOutputSignal():
            inst = term.getInst()
            if not BUFFER.match(inst.getMaster().getName()) or depth > 20:
                return False
            for source in inst.getITerms():
                if source.isInputSignal() and source.getNet():
                    return enable_source(source.getNet(), depth + 1)
    return False


def check_chains(block, chains):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops have no scan twin, {plain[0].getName()} first")
    seen = set()
    lengths = []
    enable_nets = set()
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        while net is not None:
            if reaches_port(net, f"scan_out[{chain}]"):
                break
            following = next_scan_input(net)
            if len(following) != 1:
                fail(f"chain {chain} breaks after {length} flops at net {net.getName()}")
                net = None
                break
            flop = following[0]
            if flop.getName() in seen:
                fail(f"chain {chain} meets {flop.getName()} a second time")
                net = None
                break
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
    for flop in flops:
        enable = flop.findITerm("SE").getNet()
        if enable is None or not enable_source(enable):
            fail(f"{flop.getName()}/SE is not driven from scan_en")
            break
        enable_nets.add(enable.getName())
    print(f"chains: {lengths} of {len(flops)} scan flops")
    if len(seen) != len(flops):
        fail(f"the chains hold {len(seen)} of {len(flops)} scan flops")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} are not balanced")
    for flop in flops:
        si = flop.findITerm("SI").getNet()
        if si is not None and si.getName() in enable_nets:
            fail(f"the scan enable feeds {flop.getName()}/SI")
            break


def main():
    arguments = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    legalized = "--legalized" in sys.argv
    floorplan, placed = arguments
    level_limits = limits()
    top_layer = level_limits["routing"]["top_layer"]
    top_supply_layer = level_limits["routing"]["top_supply_layer"]
    level = settings()

    block, dbu = load(floorplan)
    check_utilization(block, dbu)

    block, dbu = load(placed)
    check_macros(block, dbu)
    check_keepouts(block, dbu, float(level["macro_row_halo"][0]), float(level["macro_row_halo_y"][0]), legalized)
    check_pins(block, dbu, top_layer, top_supply_layer)
    check_layers(block, dbu, top_layer, top_supply_layer)
    check_chains(block, sum(int(count) for count in level["scan_chains"][1::2]))

    for message in failures[:40]:
        print(f"FAIL: {message}")
    if failures:
        print(f"floorplan check failed: {len(failures)} faults")
        sys.exit(1)
    print("floorplan check passed")


main()
