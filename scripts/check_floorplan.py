"""Floorplan and scan targets of a placed database (openroad -python, from the project root)."""
import argparse
import fnmatch
import re
import sys

import odb

EDGE_GAP_UM = 14.0
ROW_HEIGHT_UM = 0.27
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"

# Port patterns and the core edge that each must sit on
PIN_SIDES = [
    (["pix_*", "core_clk", "core_rst_n", "scan_clk"], "west"),
    (["ring_*", "scan_en", "test_mode", "scan_in*", "scan_out*"], "north"),
    (["lane_*", "fclk*"], "east"),
]
# Macro groups: master, instance stem, count, orientation of even and odd index
MACRO_GROUPS = [
    ("fakeram_256x128", "u_line_ram", 4, ("MY", "R0")),
    ("fakeregfile_64x64", "u_balance_ram", 6, ("R0", "R0")),
    ("fakeregfile_128x64", "u_rate_ram", 4, ("MY", "R0")),
]


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") \
        or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def check_start_utilization(check, path, target, frozen):
    database, block = load(path)
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts()
               if not is_physical(inst.getMaster()))
    utilization = used / core_area
    # Once the outline is frozen, a later netlist may fill less of it but never more
    if frozen:
        check.expect(utilization <= target + 0.005,
                     f"start utilization {100 * utilization:.2f}% on the frozen outline, at most {100 * target:.0f}%")
    else:
        check.expect(abs(utilization - target) <= 0.005,
                     f"start utilization {100 * utilization:.2f}% against {100 * target:.0f}%")


def check_outline(check, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    ratio = max(width, height) / min(width, height)
    check.expect(ratio <= float(settings["FLOORPLAN_MAX_ASPECT_RATIO"]) + 1e-6,
                 f"core {width:.2f} x {height:.2f} um, aspect ratio {ratio:.3f}")
    frozen = settings.get("FLOORPLAN_FROZEN_CORE", "").split()
    if frozen:
        check.expect(abs(width - float(frozen[0])) < 0.06 and abs(height - float(frozen[1])) < 0.28,
                     f"core matches the frozen outline {frozen[0]} x {frozen[1]} um")
    return die, core


def check_macros(check, block, core):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = inst
    for master, stem, count, orients in MACRO_GROUPS:
        group = {}
        for name, inst in found.items():
            match = re.search(rf"(?:^|[./]){stem}_(\d+)[./]", name)
            if match and inst.getMaster().getName() == master:
                group[int(match.group(1))] = inst
        check.expect(sorted(group) == list(range(count)), f"{count} {stem} macros of {master}")
        for index, inst in sorted(group.items()):
            box = inst.getBBox()
            orient = inst.getOrient()
            check.expect(orient == orients[index % 2],
                         f"{inst.getName()} is {orient}, expected {orients[index % 2]}")

            # Keep-outs: flush with each core edge or at least the edge gap from it
            gaps = {
                "west": um(block, box.xMin() - core.xMin()),
                "east": um(block, core.xMax() - box.xMax()),
                "south": um(block, box.yMin() - core.yMin()),
                "north": um(block, core.yMax() - box.yMax()),
            }
            for edge, gap in gaps.items():
                check.expect(gap >= -1e-6 and (gap < ROW_HEIGHT_UM or gap >= EDGE_GAP_UM),
                             f"{inst.getName()} {gap:.3f} um from the {edge} core edge")
    return found


def pin_side(block, die, bterm):
    box = bterm.getBBox()
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def check_pins(check, block, die):
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for patterns, side in PIN_SIDES
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if expected is None or expected not in pin_side(block, die, bterm):
            misplaced.append(f"{name} on {pin_side(block, die, bterm) or 'no edge'}, expected {expected}")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getRoutingLevel() > block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel():
                    misplaced.append(f"{name} on {layer.getName()}")
    check.expect(not misplaced, "every signal pin on its edge" + "".join(f"\n        {item}" for item in misplaced[:20]))

    # Lanes: each lane's 18 pins contiguous, fclk in the middle, lane 0 northmost
    east = sorted((bterm for bterm in block.getBTerms() if "east" in pin_side(block, die, bterm)),
                  key=lambda bterm: -bterm.getBBox().yCenter())
    names = [bterm.getName() for bterm in east]
    centres = []
    for lane in range(4):
        members = {f"lane_data[{bit}]" for bit in range(16 * lane, 16 * lane + 16)} | {f"lane_valid[{lane}]", f"fclk[{lane}]"}
        positions = sorted(index for index, name in enumerate(names) if name in members)
        contiguous = len(positions) == 18 and positions[-1] - positions[0] == 17
        clock_at = names.index(f"fclk[{lane}]") - positions[0] if f"fclk[{lane}]" in names else -1
        check.expect(contiguous and clock_at in (8, 9),
                     f"lane {lane}: 18 contiguous pins with fclk[{lane}] at position {clock_at} of 0..17")
        centres.append(positions[0] if positions else 0)
    check.expect(centres == sorted(centres), "lanes 0 to 3 run north to south")

    for net_name in ("VDD", "VSS"):
        layers = set()
        bterm = block.findBTerm(net_name)
        if bterm:
            for pin in bterm.getBPins():
                layers.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
        check.expect(layers == {SUPPLY_PIN_LAYER}, f"{net_name} block pins on {sorted(layers) or 'nothing'}")


def check_scan(check, block, skip_patterns):
    plain = []
    scan = 0
    gates = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan += 1
        elif master.startswith("ICG"):
            gates += 1
        elif master.startswith("DFFHQ"):
            if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in skip_patterns):
                plain.append(f"{inst.getName()} ({master})")
    check.expect(scan > 0, f"{scan} SDFH scan flops, {gates} ICG clock gates")
    check.expect(not plain, f"{len(plain)} plain flops outside the synchronizers"
                 + "".join(f"\n        {item}" for item in plain[:10]))


def check_settings(check, flow, makefile):
    check.expect(flow.get("MIN_ROUTING_LAYER") == "M2" and flow.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
                 f"signal routing on {flow.get('MIN_ROUTING_LAYER')} to {flow.get('MAX_ROUTING_LAYER')}")
    dont_use = makefile.get("FLOW_DONT_USE", "")
    check.expect(not re.search(r"\bSDF|\bICG", dont_use) and "DFFHQx4" in dont_use,
                 f"dont-use list releases SDF* and ICG* and bars DFFHQx4: {dont_use}")
    check.expect(flow.get("ASAP7_USE_VT", "").split()[:1] == ["LVT"], "flops and clock buffers take LVT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan", help="floorplan database after scan replacement, before taps")
    parser.add_argument("--settings", default="flow/floorplan.mk")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--makefile", default="Makefile")
    args = parser.parse_args()

    settings = read_make_settings(args.settings)
    check = Checker()

    if args.floorplan:
        check_start_utilization(check, args.floorplan, float(settings["FLOORPLAN_UTILIZATION"]),
                                bool(settings.get("FLOORPLAN_FROZEN_CORE", "").split()))
    _, block = load(args.placed)
    die, core = check_outline(check, block, settings)
    check_macros(check, block, core)
    check_pins(check, block, die)
    check_scan(check, block, settings.get("SCAN_SKIP_INSTANCES", "").split())
    check_settings(check, read_make_settings(args.config), read_make_settings(args.makefile))

    print(f"check_floorplan: {'FAIL, ' + str(len(check.failures)) + ' failures' if check.failures else 'pass'}")
    sys.exit(1 if check.failures else 0)


main()
