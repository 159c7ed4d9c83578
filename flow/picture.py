#!/usr/bin/env python3
# ============================================================================
# picture.py : layout picture with cells coloured by unit
# ============================================================================
import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# Unit, name pattern and colour, in the order of the data flow
UNITS = [
    ("intake",       r"u_intake\.",        0x1f77b4),
    ("classifier",   r"u_classifier\.",    0xff7f0e),
    ("clip engine",  r"u_clip_engine\.",   0x2ca02c),
    ("reorder",      r"u_reorder\.",       0xd62728),
    ("setup pipe",   r"g_pipe\[\d+\]\.",   0x9467bd),
    ("output queue", r"u_output_queue\.",  0xe377c2),
    ("control",      r"u_apb_regs\.|u_mbist\.|u_core_reset\.|u_apb_reset\.|u_cg_|g_pipe_gate", 0x17becf),
]
OTHER_COLOUR   = 0x8c8c8c
CORE_COLOUR    = 0xf2f2f2
SRAM_COLOUR    = 0xd9d9d9
FRAME_COLOUR   = 0x000000
KEEPOUT_COLOUR = 0x000000

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LARGEST_NET = 16


def read_lefs(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
    return sizes, blocks


def statements(path, sections):
    """Yields the section and words of every statement in the given DEF
    sections, and the header lines outside them."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                head = line.split()
                if head and head[0] in sections:
                    section = head[0]
                elif head:
                    yield None, head
                continue
            if line.startswith("END " + section):
                section = None
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                yield section, words
                words = []


def read_def(path):
    layout = {"components": {}, "nets": [], "blockages": []}
    for section, words in statements(path, ("COMPONENTS", "NETS", "BLOCKAGES")):
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = tuple(int(word) for word in words if word.lstrip("-").isdigit())
        elif section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            for place in ("PLACED", "FIXED", "FIRM"):
                if place in words:
                    at = words.index(place)
                    layout["components"][name] = (master, int(words[at + 2]), int(words[at + 3]), words[at + 5])
        elif section == "NETS":
            end = words.index("+") if "+" in words else len(words)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use not in ("SIGNAL", "RESET", "SCAN"):
                continue
            cells = [words[at + 1].replace("\\", "") for at in range(end) if words[at] == "(" and words[at + 1] != "PIN"]
            if 1 < len(cells) <= LARGEST_NET:
                layout["nets"].append(cells)
        elif "PLACEMENT" in words:
            at = words.index("RECT")
            layout["blockages"].append(tuple(int(words[at + offset]) for offset in (2, 3, 6, 7)))
    return layout


# Synthesis keeps the unit in register names only, so every other cell takes
# the unit of most of its named neighbours on small signal nets, one net
# further each round, until no cell changes. Clock and supply nets are left
# out, since they join every unit.
def units_of(components, nets):
    patterns = [(re.compile(pattern), index) for index, (_, pattern, _) in enumerate(UNITS)]
    unit = {}
    for name in components:
        for pattern, index in patterns:
            if pattern.match(name):
                unit[name] = index
                break

    neighbours = collections.defaultdict(list)
    for cells in nets:
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    open_cells = [name for name in components if name not in unit and name in neighbours]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1920)
    arguments = parser.parse_args()

    lef_files = glob.glob(os.path.join(arguments.platform, "lef", "*.lef"))
    sizes, blocks = read_lefs(lef_files)
    design = read_def(arguments.def_file)
    unit = units_of(design["components"], design["nets"])
    dbu = design["dbu"]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("csu")
    layers = {
        "other":   layout.layer(2, 0),
        "sram":    layout.layer(3, 0),
        "keepout": layout.layer(4, 0),
        "die":     layout.layer(5, 0),
    }
    for index in range(len(UNITS)):
        layers[index] = layout.layer(10 + index, 0)

    x0, y0, x1, y1 = design["die"]
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))

    for name, (master, x, y, orient) in design["components"].items():
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in blocks:
            top.shapes(layers["sram"]).insert(box)
        else:
            top.shapes(layers[unit.get(name, "other")]).insert(box)
    for left, bottom, right, upper in design["blockages"]:
        top.shapes(layers["keepout"]).insert(db.Box(left, bottom, right, upper))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)

    def show(layer, fill, frame, dither=0, width=1):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % layout.get_info(layer).layer
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(layers["die"], CORE_COLOUR, FRAME_COLOUR, width=2)
    show(layers["other"], OTHER_COLOUR, OTHER_COLOUR)
    for index, (_, _, colour) in enumerate(UNITS):
        show(layers[index], colour, colour)
    show(layers["sram"], SRAM_COLOUR, FRAME_COLOUR, width=2)
    show(layers["keepout"], KEEPOUT_COLOUR, FRAME_COLOUR, width=2)

    view.max_hier()
    view.zoom_box(db.DBox(x0 / dbu - 2, y0 / dbu - 2, x1 / dbu + 2, y1 / dbu + 2))
    height = round(arguments.width * (y1 - y0 + 4 * dbu) / (x1 - x0 + 4 * dbu))
    view.save_image(arguments.image, arguments.width, height)

    counts = collections.Counter(unit.get(name, -1) for name, (master, *_) in design["components"].items()
                                 if not PHYSICAL.match(master) and master in sizes)
    for index, (label, _, colour) in enumerate(UNITS):
        print(f"{label:14s} #{colour:06x} {counts[index]:7d} cells")
    print(f"{'other':14s} #{OTHER_COLOUR:06x} {counts[-1]:7d} cells")


if __name__ == "__main__":
    main()
