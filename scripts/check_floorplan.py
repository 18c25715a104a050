#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL RESULTS_DIR [DEF]

LEVEL is port_slice or ring_stop, RESULTS_DIR the flow's results folder of
that level. DEF defaults to 3_3_place_gp.def there. Exits 1 on any miss.
"""

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ROW = 0.27
SITE = 0.054
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
HALO = 0.54
LONGEST_CHAIN = 1000

# DEF orientation names
R0, R180, MY, MX = "N", "S", "FN", "FS"

TARGETS = {
    "port_slice": {
        "outline": (270.216, 55.080),
        "start_utilization": 0.55,
        "placed_utilization": 0.70,
        "chains": 10,
        "routing": ("M2", "M6"),
        "supply_layer": "M6",
        "rows_beside_macros": 8.0,
    },
    "ring_stop": {
        "aspect": (4.5, 5.5),
        "placed_utilization": 0.70,
        "chains": 48,
        "slice_chains": 10,
        "routing": ("M2", "M7"),
        "supply_layer": "M9",
        "end_region": 12.0,
        "port_band": 4.0,
        "channel": 12.0,
    },
}

misses = []


def miss(text):
    misses.append(text)
    print("MISS: " + text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, (y / units) + ROW))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[name.replace("\\", "")] = (master, None, None, None)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not layers or not place:
            pins[name] = None
            continue
        layer = layers[0][0]
        x = int(place.group(1)) / units + (int(layers[0][1]) + int(layers[0][3])) / 2 / units
        y = int(place.group(2)) / units + (int(layers[0][2]) + int(layers[0][4])) / 2 / units
        pins[name] = (layer, x, y, {entry[0] for entry in layers})
    return die, rows, components, pins


def read_config(level):
    settings = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 3 and words[0] == "chain":
                chains[int(words[1])] = (int(words[2]), words[3:])
    return chains


def read_netlist_cells(path):
    cells = []
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells.append(match.group(1))
    return cells


# ----------------------------------------------------------------------------
# Shared checks
# ----------------------------------------------------------------------------

def on_grid(value, step, offset=0.0):
    return abs((value - offset) / step - round((value - offset) / step)) < 1e-3


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_common(level, targets, die, rows, components, pins, sizes, settings, chains):
    width, height = die[2] - die[0], die[3] - die[1]

    # macros fixed, rows and cells clear of them
    macros = {name: entry for name, entry in components.items() if entry[0] in MACRO_MASTERS}
    for name, entry in macros.items():
        if entry[1] is None:
            miss(f"macro {name} is not placed")
    boxes = {name: box_of(entry, sizes) for name, entry in macros.items() if entry[1] is not None}
    for name, box in boxes.items():
        kept = (box[0] - HALO + 0.01, box[1] - HALO + 0.01, box[2] + HALO - 0.01, box[3] + HALO - 0.01)
        for row in rows:
            if overlaps(row, kept):
                miss(f"a row at y {row[1]:.2f} runs inside the keep-out of {name}")
                break
    cell_area = 0.0
    for name, entry in components.items():
        master, x, y, orient = entry
        if master in MACRO_MASTERS or x is None or master not in sizes:
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    placed = (cell_area + macro_area) / (width * height)
    print(f"placed utilization {placed:.3f}")
    if placed > targets["placed_utilization"]:
        miss(f"placed utilization {placed:.3f} over {targets['placed_utilization']}")

    # pins: short edges on M4, long edges on M5, all on tracks
    for name, pin in pins.items():
        if pin is None:
            if name not in ("VDD", "VSS"):
                miss(f"port {name} has no place")
            continue
        layer, x, y, layers = pin
        if name in ("VDD", "VSS"):
            if targets["supply_layer"] not in layers:
                miss(f"supply {name} has no pins on {targets['supply_layer']}")
            continue
        edge = pin_edge(pin, die)
        wanted = "M4" if edge in ("left", "right") else "M5"
        if layer != wanted:
            miss(f"port {name} on the {edge} edge is on {layer}, not {wanted}")
        elif not on_grid(y if wanted == "M4" else x, TRACK[wanted][1], TRACK[wanted][0]):
            miss(f"port {name} is off the {wanted} tracks")

    # scan chains
    flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    if len(chains) != targets["chains"]:
        miss(f"{len(chains)} scan chains, not {targets['chains']}")
    seen = set()
    for number, (length, members) in sorted(chains.items()):
        if length > LONGEST_CHAIN:
            miss(f"scan chain {number} holds {length} flip-flops, over {LONGEST_CHAIN}")
        for member in members:
            member = member.strip("{}").replace("\\", "")
            if "/chain" not in member:
                if member in seen:
                    miss(f"flip-flop {member} is in two chains")
                seen.add(member)
    if flops - seen:
        miss(f"{len(flops - seen)} scan flip-flops are in no chain, such as {sorted(flops - seen)[0]}")

    # routing layers
    lowest, highest = targets["routing"]
    if settings.get("MIN_ROUTING_LAYER") != lowest or settings.get("MAX_ROUTING_LAYER") != highest:
        miss(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not {lowest} to {highest}")

    return boxes


def pin_edge(pin, die):
    _, x, y, _ = pin
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def expect_pins(pins, die, pattern, edge, span=None):
    found = 0
    for name, pin in pins.items():
        if pin is None or not re.match(pattern, name):
            continue
        found += 1
        if pin_edge(pin, die) != edge:
            miss(f"port {name} is on the {pin_edge(pin, die)} edge, not the {edge}")
            continue
        along = pin[1] if edge in ("top", "bottom") else pin[2]
        if span and not (span[0] - 0.01 <= along <= span[1] + 0.01):
            miss(f"port {name} at {along:.3f} lies outside {span[0]:.2f} to {span[1]:.2f}")
    if not found:
        miss(f"no port matches {pattern}")


def bank_of(name):
    match = re.search(r"bank_?\[?([01])", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

MACRO_MASTERS = {"fakeram7_64x256", "fakeram7_64x21", "port_slice"}


def check_slice(targets, die, components, pins, sizes, boxes, results):
    width, height = die[2] - die[0], die[3] - die[1]

    # outline: whole rows and sites, 0.024 um over a multiple of the pitch
    if not on_grid(height, ROW) or not on_grid(height, 0.048, 0.024):
        miss(f"slice height {height} is not whole rows 0.024 um over the 0.048 um pitch")
    if not on_grid(width, SITE) or not on_grid(width, 0.048, 0.024):
        miss(f"slice width {width} is not whole sites 0.024 um over the 0.048 um pitch")

    # the outline is frozen, so the start utilization follows the netlist
    frozen_width, frozen_height = targets["outline"]
    if abs(width - frozen_width) > 0.0005 or abs(height - frozen_height) > 0.0005:
        miss(f"slice outline {width:.3f} x {height:.3f} um is not the frozen {frozen_width:.3f} x {frozen_height:.3f} um")

    # start utilization from the synthesized netlist
    netlist = os.path.join(results, "1_2_yosys.v")
    area = sum(sizes[cell][0] * sizes[cell][1] for cell in read_netlist_cells(netlist) if cell in sizes)
    start = area / (width * height)
    print(f"start utilization {start:.3f}")
    if start > targets["start_utilization"]:
        miss(f"start utilization {start:.3f} over {targets['start_utilization']}")

    # macros: bank 0 at the outer end facing inward, bank 1 facing the
    # channel, both against the core edge with rows below
    by_bank = {}
    for name, box in boxes.items():
        by_bank.setdefault(bank_of(name), {})[components[name][0]] = (name, box, components[name][3])
    for bank, orient in ((0, MY), (1, R0)):
        for master in ("fakeram7_64x256", "fakeram7_64x21"):
            if master not in by_bank.get(bank, {}):
                miss(f"bank {bank} has no {master}")
                continue
            name, box, placed = by_bank[bank][master]
            if placed != orient:
                miss(f"macro {name} is turned {placed}, not {orient}")
            if height - box[3] > 0.05:
                miss(f"macro {name} stands {height - box[3]:.3f} um off the core edge")
            if master == "fakeram7_64x256" and box[1] < targets["rows_beside_macros"]:
                miss(f"macro {name} leaves {box[1]:.2f} um of rows, under {targets['rows_beside_macros']}")
    if len(by_bank.get(0, {})) < 2 or len(by_bank.get(1, {})) < 2:
        return
    channel = (max(b[2] for _, b, _ in by_bank[0].values()), min(b[0] for _, b, _ in by_bank[1].values()))
    beyond = (max(b[2] for _, b, _ in by_bank[1].values()), width)
    if by_bank[0]["fakeram7_64x256"][1][0] > 0.05:
        miss("bank 0 is not at the outer end")

    # pins by edge and place
    expect_pins(pins, die, r"rx_outer_beat", "bottom", channel)
    expect_pins(pins, die, r"core_ingress_", "top", channel)
    expect_pins(pins, die, r"core_(egress|tag)_", "top", beyond)
    expect_pins(pins, die, r"(rx_inner_beat|cresp_inner_)", "right")
    # outgoing beats beside the configuration pins, east of the outer
    # ring tap and response rows, so that no rx bus crosses them
    outer = [pin[1] for name, pin in pins.items()
             if pin is not None and re.match(r"(rx_outer_beat|cresp_outer_)", name)]
    if outer:
        expect_pins(pins, die, r"tx_", "bottom", (max(outer) + 0.1, width))
    expect_pins(pins, die, r"fab_clk$", "bottom", (width / 2 - 1.0, width / 2 + 1.0))


def check_top(targets, die, components, pins, sizes, boxes):
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = targets["aspect"]
    if not low <= width / height <= high:
        miss(f"strip aspect {width / height:.2f} outside {low} to {high}")

    slices = {}
    for name, box in boxes.items():
        if components[name][0] == "port_slice":
            number = int(re.search(r"(\d+)\D*$", name).group(1))
            slices[number] = (name, box, components[name][3])
    for number, orient in ((0, R0), (1, MY), (2, MX), (3, R180)):
        if number not in slices:
            miss(f"slice {number} is missing")
            continue
        name, box, placed = slices[number]
        if placed != orient:
            miss(f"slice {number} ({name}) is turned {placed}, not {orient}")
        if not on_grid(box[1], 2.16):
            miss(f"slice {number} lower edge {box[1]} is not on the 2.16 um grid of rows and tracks")
        if not on_grid(box[0], 0.432) and not on_grid(box[0], 0.432, 0.216):
            miss(f"slice {number} left edge {box[0]} is off the 0.432 um grid")
        band = min(box[1], height - box[3])
        if band < targets["port_band"]:
            miss(f"slice {number} leaves a port band of {band:.2f} um")
        end = min(box[0], width - box[2])
        if end < targets["end_region"]:
            miss(f"slice {number} leaves an end region of {end:.2f} um")
        wanted_edge = "top" if number < 2 else "bottom"
        expect_pins(pins, die, rf"core{number}_", wanted_edge, (box[0], box[2]))
    if len(slices) == 4:
        spine = (slices[2][1][3], slices[0][1][1])
        for name, box in boxes.items():
            master = components[name][0]
            if master == "port_slice":
                continue
            direction = "ccw" if "ccw" in name else "cw"
            north = box[1] >= spine[1] - 0.01
            if (direction == "cw") != north:
                miss(f"queue macro {name} is {'north' if north else 'south'} of the spine")
            orient = components[name][3]
            wanted = (MY if direction == "cw" else R180) if bank_of(name) == 0 else (R0 if direction == "cw" else MX)
            if orient != wanted:
                miss(f"queue macro {name} is turned {orient}, not {wanted}")
            west_slice_end = slices[0][1][2]
            east_slice_start = slices[1][1][0]
            if box[0] < west_slice_end or box[2] > east_slice_start:
                miss(f"queue macro {name} lies outside the centre column")

    expect_pins(pins, die, r"(ring_cw_in_beat|ring_ccw_out_beat|cresp_west_)", "left")
    expect_pins(pins, die, r"(ring_ccw_in_beat|ring_cw_out_beat|cresp_east_)", "right")
    expect_pins(pins, die, r"fab_clk$", "top")


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in TARGETS:
        print(__doc__)
        return 2
    level, results = sys.argv[1], sys.argv[2]
    def_path = sys.argv[3] if len(sys.argv) == 4 else os.path.join(results, "3_3_place_gp.def")
    targets = TARGETS[level]

    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeram7_64x256", "fakeram7_64x21")]
    if level == "ring_stop":
        lefs.append(os.path.join(ROOT, "build", "flow", "port_slice", "results", "asap7", "port_slice", "base", "port_slice.lef"))
    for path in [def_path, os.path.join(results, "scan_chains.txt")] + lefs:
        if not os.path.exists(path):
            print(f"MISS: {path} is missing, so nothing can be checked")
            return 1
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins = read_def(def_path)
    chains = read_chains(os.path.join(results, "scan_chains.txt"))
    settings = read_config(level)

    boxes = check_common(level, targets, die, rows, components, pins, sizes, settings, chains)
    if level == "port_slice":
        check_slice(targets, die, components, pins, sizes, boxes, results)
    else:
        check_top(targets, die, components, pins, sizes, boxes)

    if misses:
        print(f"FLOORPLAN FAIL {level}: {len(misses)} misses")
        return 1
    print(f"FLOORPLAN PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
