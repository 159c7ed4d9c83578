#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : placed layout against the floorplan and scan plan
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
SRAMS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64", "fakeram7_64x256")

# The outline was frozen with the RTL at 62.8%. A later RTL change raises
# the share in the same outline, which is held at 70% at most so that
# timing repair and the clock tree keep room.
FROZEN_DIE = (301.32, 200.88)
MAX_UTILIZATION = 70.0
SCAN_CHAINS = 16
APB_CHAIN = 15
KEEPOUT_LAYERS = ["M%d" % n for n in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")

# Edge and layer of each port group
PIN_EDGES = [
    (r"^(vtx|tri)_", "west", "M4"),
    (r"^ras_", "east", "M4"),
    (r"^(apb_|scan_|clk$|pclk$|rst_n$|presetn$)", "south", "M5"),
]

# Orientation of each SRAM group, by generate index: MY (FN) faces the pins
# east and R0 (N) west
ORIENTATION = [
    (r"g_pcache\[\d\]\.g_half\[\d\]", lambda first, second: "FN"),
    (r"g_clipstore\[(\d)\]", lambda first, second: "N"),
    (r"g_desc\[(\d)\]", lambda first, second: "N"),
    (r"g_pktq\[(\d)\]\.g_part\[\d\]", lambda first, second: "FN" if first == "0" else "N"),
]

M4_TRACK_PITCH = 0.048
SYNC_FIRST_STAGE = re.compile(r"sync_stage1|reset[^ ]*\.s1$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    values = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def statements(lines):
    """DEF statements of a section, each as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.routed_layers = defaultdict(list)
        self.special_layers = defaultdict(list)
        self.special_pins = defaultdict(set)
        self.read(path)

    def read(self, path):
        section = None
        body = []
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                        self.die = [n / self.units for n in numbers[:4]]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        section = words[0]
                        body = []
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    getattr(self, "read_" + section.lower())(statements(body))
                    section = None
                else:
                    body.append(line)

    def point(self, words, at):
        return float(words[at + 1]) / self.units, float(words[at + 2]) / self.units

    def read_components(self, items):
        for words in items:
            if not words or words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            location, orient = None, "N"
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = self.point(words, at + 1)
                    orient = words[at + 5]
            self.components[name] = (master, location, orient)

    def read_pins(self, items):
        for words in items:
            if not words or words[0] != "-":
                continue
            name = unescape(words[1])
            pin = {"layer": None, "location": None, "net": None}
            for at, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[at + 1])
                elif word == "LAYER":
                    pin["layer"] = words[at + 1]
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = self.point(words, at + 1)
            self.pins[name] = pin

    def read_blockages(self, items):
        for words in items:
            if not words or words[0] != "-":
                continue
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            kind = "placement" if words[1] == "PLACEMENT" else "layer"
            numbers = [float(w) / self.units for w in words if re.match(r"^-?\d+$", w)]
            if "RECT" in words:
                at = words.index("RECT")
                box = [float(words[at + i]) / self.units for i in (2, 3, 6, 7)]
                self.blockages.append((kind, layer, box))
            elif len(numbers) >= 4:
                self.blockages.append((kind, layer, numbers[:4]))

    def read_nets(self, items):
        for words in items:
            if not words or words[0] != "-":
                continue
            name = unescape(words[1])
            connections = []
            at = 2
            while at < len(words) and words[at] == "(":
                connections.append((unescape(words[at + 1]), words[at + 2]))
                at += 4
            self.nets[name] = connections
            self.collect_wires(words, self.routed_layers[name])

    def read_specialnets(self, items):
        for words in items:
            if not words or words[0] != "-":
                continue
            name = unescape(words[1])
            self.collect_wires(words, self.special_layers[name])

    @staticmethod
    def collect_wires(words, found):
        """Layer and bounding box of each wire segment, in DEF units."""
        layer = None
        points = []
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(words):
                if points and layer:
                    found.append((layer, points))
                layer, points = words[at + 1], []
            elif word == "(" and layer:
                x, y = words[at + 1], words[at + 2]
                if x != "*" and y != "*" and re.match(r"^-?\d+$", x) and re.match(r"^-?\d+$", y):
                    points.append((int(x), int(y)))
                elif points and (x == "*" or y == "*"):
                    last = points[-1]
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if points and layer:
            found.append((layer, points))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail=""):
        if ok:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s%s" % (name, (": " + detail) if detail else ""))


def overlaps(box, other, tolerance=1e-6):
    return (box[0] < other[2] - tolerance and other[0] < box[2] - tolerance and
            box[1] < other[3] - tolerance and other[1] < box[3] - tolerance)


def component_box(layout, sizes, name):
    master, location, orient = layout.components[name]
    if location is None or master not in sizes:
        return None
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [location[0], location[1], location[0] + width, location[1] + height]


def check_outline(checker, layout, config):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    checker.check(abs(width / height - 1.5) < 0.005, "die aspect 3:2", "%.2f x %.2f um" % (width, height))
    checker.check(abs(width - float(config["DIE_WIDTH"])) < 0.01 and abs(height - float(config["DIE_HEIGHT"])) < 0.01,
                  "die as configured", "%.2f x %.2f um" % (width, height))
    checker.check(abs(width - FROZEN_DIE[0]) < 0.01 and abs(height - FROZEN_DIE[1]) < 0.01,
                  "die as frozen", "%.2f x %.2f um" % (width, height))


def check_utilization(checker, layout, config, sizes, synth_report):
    with open(synth_report) as report:
        cells = float(re.search(r"^cell_area_um2\s+([\d.]+)", report.read(), re.M).group(1))
    srams = sum(sizes[master][0] * sizes[master][1]
                for master, _, _ in layout.components.values() if master in SRAMS)
    area = cells + srams
    margin = float(config["CORE_MARGIN"])
    core = (float(config["DIE_WIDTH"]) - 2 * margin) * (float(config["DIE_HEIGHT"]) - 2 * margin)
    utilization = 100.0 * area / core

    checker.check(utilization <= MAX_UTILIZATION,
                  "starting utilization at most %.0f%%" % MAX_UTILIZATION,
                  "%.1f%% (%.0f um2 of cells and %.0f um2 of SRAMs in %.0f um2)" %
                  (utilization, cells, srams, core))


def keepout_box(layout, config):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    left = layout.die[0] + float(config["KEEPOUT_X_SHARE"]) * width
    bottom = layout.die[1] + float(config["KEEPOUT_Y_SHARE"]) * height
    size = float(config["KEEPOUT_SIZE"])
    return [left, bottom, left + size, bottom + size]


def check_keepout(checker, layout, config, sizes):
    box = keepout_box(layout, config)
    checker.check(abs(box[2] - box[0] - 20.0) < 1e-6, "keep-out is 20 x 20 um")

    def same(other):
        return all(abs(a - b) < 0.002 for a, b in zip(box, other))

    checker.check(any(kind == "placement" and same(b) for kind, _, b in layout.blockages),
                  "keep-out has a placement blockage", "box %s" % box)
    missing = [layer for layer in KEEPOUT_LAYERS
               if not any(kind == "layer" and found == layer and same(b) for kind, found, b in layout.blockages)]
    checker.check(not missing, "keep-out blocks routing on M1 to M7", "missing on %s" % " ".join(missing))

    inside = [name for name in layout.components
              if (lambda b: b is not None and overlaps(b, box))(component_box(layout, sizes, name))]
    macros = [name for name in inside if layout.components[name][0] in SRAMS]
    checker.check(not macros, "no SRAM inside the keep-out", ", ".join(macros[:4]))
    cells = [name for name in inside if layout.components[name][0] not in SRAMS]
    checker.check(not cells, "no cell inside the keep-out", "%d, such as %s" % (len(cells), ", ".join(cells[:4])))

    units = layout.units
    scaled = [coordinate * units for coordinate in box]

    def crosses(points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return overlaps([min(xs), min(ys), max(xs) + 1, max(ys) + 1], scaled)

    wires = [net for net, segments in layout.routed_layers.items() if any(crosses(points) for _, points in segments)]
    checker.check(not wires, "no signal or clock wire inside the keep-out", ", ".join(wires[:4]))

    grid_layers = set()
    for net, segments in layout.special_layers.items():
        for layer, points in segments:
            if crosses(points):
                grid_layers.add(layer)
    below = sorted(layer for layer in grid_layers if layer not in SUPPLY_LAYERS)
    checker.check(not below, "only the M8 and M9 grid crosses the keep-out", "also %s" % " ".join(below))


def check_pins(checker, layout):
    width = layout.die[2]
    height = layout.die[3]
    wrong = []
    for name, pin in layout.pins.items():
        for pattern, edge, layer in PIN_EDGES:
            if not re.match(pattern, name):
                continue
            if pin["location"] is None:
                wrong.append("%s unplaced" % name)
                break
            x, y = pin["location"]
            at = {"west": abs(x - layout.die[0]) < 0.5, "east": abs(x - width) < 0.5,
                  "south": abs(y - layout.die[1]) < 0.5}[edge]
            if not at or pin["layer"] != layer:
                wrong.append("%s at (%.2f, %.2f) on %s, expected %s edge on %s" % (name, x, y, pin["layer"], edge, layer))
            break
        else:
            if name not in ("VDD", "VSS"):
                wrong.append("%s has no edge" % name)
    checker.check(not wrong, "pins on their edges and layers", "%d, such as %s" % (len(wrong), "; ".join(wrong[:3])))


def check_macros(checker, layout, sizes):
    names = [name for name, (master, _, _) in layout.components.items() if master in SRAMS]
    checker.check(len(names) == 22, "22 SRAMs placed", "found %d" % len(names))
    wrong = []
    off_track = []
    for name in names:
        for pattern, orient in ORIENTATION:
            match = re.match(pattern, name)
            if match:
                groups = list(match.groups()) + [None, None]
                expected = orient(groups[0], groups[1])
                if layout.components[name][2] != expected:
                    wrong.append("%s is %s, expected %s" % (name, layout.components[name][2], expected))
                break
        else:
            wrong.append("%s belongs to no group" % name)
        location = layout.components[name][1]
        if location is None:
            off_track.append(name)
            continue
        steps = location[1] / M4_TRACK_PITCH
        if abs(steps - round(steps)) > 1e-6:
            off_track.append("%s at y %.3f" % (name, location[1]))
    checker.check(not wrong, "SRAM pins face their logic", "; ".join(wrong[:3]))
    checker.check(not off_track, "SRAM pins on M4 tracks", "; ".join(off_track[:3]))

    # Clip-store columns: the first lies west of the second, with a channel
    boxes = {name: component_box(layout, sizes, name) for name in names}
    facing = []
    for name in names:
        match = re.match(r"g_clipstore\[(\d)\]", name)
        if match and int(match.group(1)) < 3:
            partner = name.replace("[%s]" % match.group(1), "[%d]" % (int(match.group(1)) + 3), 1)
            if partner in boxes and boxes[name] and boxes[partner] and boxes[name][2] > boxes[partner][0]:
                facing.append(name)
    checker.check(not facing, "clip store columns side by side, west to east", ", ".join(facing))


def check_supply(checker, layout, config):
    layers = set()
    for net in ("VDD", "VSS"):
        layers |= {layer for layer, _ in layout.special_layers.get(net, [])}
    checker.check(all(layer in layers for layer in SUPPLY_LAYERS), "supply mesh on M8 and M9",
                  "grid layers %s" % " ".join(sorted(layers)))
    checker.check(config.get("MAX_ROUTING_LAYER") == "M7", "signals end at M7",
                  "MAX_ROUTING_LAYER = %s" % config.get("MAX_ROUTING_LAYER"))
    high = [net for net, segments in layout.routed_layers.items()
            if any(layer in SUPPLY_LAYERS for layer, _ in segments)]
    checker.check(not high, "no signal wire on M8 or M9", ", ".join(high[:4]))


# Cells that timing repair puts into chains and trees: buffers, hold
# buffers and inverters (in pairs, so the function is kept)
REPEATERS = ("BUF", "HB", "INV")


def check_scan(checker, layout):
    # Driver of each net, and the loads of each net
    driver = {}
    loads = defaultdict(list)
    pin_of = defaultdict(dict)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pin_of[inst][pin] = net
            master = layout.components.get(inst, ("",))[0]
            if pin in ("Y", "QN", "GCLK", "Q", "H", "L"):
                driver[net] = (inst, master)
            else:
                loads[net].append((inst, pin, master))

    flops = {name for name, (master, _, _) in layout.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _, _) in layout.components.items() if re.match(r"^DFF", master)]
    checker.check(not plain, "every flip-flop is a scan flip-flop", "%d plain, such as %s" % (len(plain), ", ".join(plain[:3])))

    def through_buffers(net):
        """Scan input pins reached from a net through buffers."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin, master in loads.get(current, []):
                if master.startswith("SDFH") and pin == "SI":
                    found.append(inst)
                elif master.startswith(REPEATERS) and pin == "A":
                    queue.append(pin_of[inst].get("Y"))
        return found

    def clock_root(inst):
        net = pin_of[inst].get("CLK")
        for _ in range(64):
            if net in layout.pins or net is None:
                return net
            source = driver.get(net)
            if source is None:
                return None
            name, master = source
            if master.startswith("ICG"):
                net = pin_of[name].get("CLK")
            else:
                net = pin_of[name].get("A")
        return None

    chained = set()
    lengths = []
    problems = []
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}
    output_of = {}
    for name, pin in layout.pins.items():
        output_of[pin["net"]] = name
    for index in range(SCAN_CHAINS):
        start = port_net.get("scan_in[%d]" % index)
        chain = []
        current = start
        ended = None
        for _ in range(len(flops) + 1):
            nexts = through_buffers(current)
            if len(nexts) != 1:
                if not nexts:
                    # The end: this net, or a buffered copy, drives the scan output
                    queue = [current]
                    while queue:
                        net = queue.pop()
                        if output_of.get(net) == "scan_out[%d]" % index:
                            ended = True
                        for inst, pin, master in loads.get(net, []):
                            if master.startswith(REPEATERS):
                                queue.append(pin_of[inst].get("Y"))
                else:
                    problems.append("chain %d forks after %d flops" % (index, len(chain)))
                break
            flop = nexts[0]
            if flop in chained:
                problems.append("chain %d loops at %s" % (index, flop))
                break
            chain.append(flop)
            chained.add(flop)
            current = pin_of[flop].get("QN")
        if not chain or not ended:
            problems.append("chain %d is not stitched from scan_in to scan_out (%d flops)" % (index, len(chain)))
            continue
        lengths.append(len(chain))
        roots = {clock_root(flop) for flop in chain}
        expected = "pclk" if index == APB_CHAIN else "clk"
        if roots != {expected}:
            problems.append("chain %d is clocked by %s" % (index, ", ".join(sorted(str(r) for r in roots))))
        for end in (chain[0], chain[-1]):
            if SYNC_FIRST_STAGE.search(end):
                problems.append("chain %d ends on %s" % (index, end))
    checker.check(not problems, "16 scan chains stitched, each in one clock domain", "; ".join(problems[:4]))
    checker.check(chained == flops, "every scan flip-flop is on a chain",
                  "%d of %d" % (len(chained), len(flops)))
    core = lengths[:APB_CHAIN] if len(lengths) == SCAN_CHAINS else lengths
    if core:
        checker.check(max(core) - min(core) <= max(2, 0.02 * max(core)), "core chains balanced",
                      "%d to %d flops" % (min(core), max(core)))

    enable = port_net.get("scan_en")
    reached = set()
    queue = [enable]
    while queue:
        net = queue.pop()
        for inst, pin, master in loads.get(net, []):
            if pin == "SE" and master.startswith("SDFH"):
                reached.add(inst)
            elif master.startswith(REPEATERS) and pin == "A":
                queue.append(pin_of[inst].get("Y"))
    checker.check(reached == flops, "scan_en reaches every scan enable", "%d of %d" % (len(reached), len(flops)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Placed layout against the floorplan and scan plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth-report")
    parser.add_argument("--layout-only", action="store_true",
                        help="outline and keep-out only, for a partial layout")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", "%s.lef" % sram) for sram in SRAMS]
    sizes = read_lef_sizes(lefs)
    config = read_config(args.config)
    layout = Def(args.def_file)

    checker = Checker()
    check_outline(checker, layout, config)
    check_keepout(checker, layout, config, sizes)
    if not args.layout_only:
        check_macros(checker, layout, sizes)
        if args.synth_report:
            check_utilization(checker, layout, config, sizes, args.synth_report)
        check_pins(checker, layout)
        check_supply(checker, layout, config)
        check_scan(checker, layout)

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
