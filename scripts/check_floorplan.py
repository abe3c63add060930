#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==========================================================================

import argparse
import fnmatch
import json
import pathlib
import re
import sys

DENSITY_LIMIT = 0.65
UTILIZATION_TARGET = 0.62
UTILIZATION_TOLERANCE = 0.03
TOP_LAYER = "M6"
SYNC_FIRST_STAGE = re.compile(r"sync.*stage\\?\[0\\?\]")

ORIENT_MIRRORS_X = {"N": False, "FN": True, "S": True, "FS": False,
                    "R0": False, "MY": True, "R180": True, "MX": False}


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def lef_data(paths):
    sizes = {}
    kinds = {}
    layers = []
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None and words[1] not in layers:
                layers.append(words[1])
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
            elif name and words[0] == "CLASS":
                kinds[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, kinds, layers


def def_sections(text):
    sections = {}
    pattern = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1",
                         re.S | re.M)
    for match in pattern.finditer(text):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


class Layout:
    def __init__(self, text):
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.dbu = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        sections = def_sections(text)
        self.components = {}
        for words in statements(sections.get("COMPONENTS", "")):
            name, master = words[0], words[1]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    x, y = int(words[index + 2]), int(words[index + 3])
                    place = (x / self.dbu, y / self.dbu, words[index + 5])
            self.components[name] = (master, place)
        self.pins = {}
        for words in statements(sections.get("PINS", "")):
            name = words[0]
            layer = None
            place = None
            use = "SIGNAL"
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    place = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                elif word == "USE":
                    use = words[index + 1]
            self.pins[name] = (layer, place, use)
        self.nets = {}
        self.wire_layers = set()
        for words in statements(sections.get("NETS", "")):
            name = words[0]
            members = []
            index = 1
            while index + 3 < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = members
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    self.wire_layers.add(words[position + 1])
        for words in statements(sections.get("SPECIALNETS", "")):
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    self.wire_layers.add(words[position + 1])


def config_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def box_of(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(plan, layout, sizes, kinds, report):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, place in layout.components.values():
        if place and master in sizes and not kinds.get(master, "").startswith("CORE SPACER"):
            used += sizes[master][0] * sizes[master][1]
    placed = used / core_area
    planned = plan["figures"]["utilization"]
    report("utilization", abs(planned - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"floorplan {planned:.1%} (target {UTILIZATION_TARGET:.0%}), placed {placed:.1%}")


def check_macros(plan, layout, sizes, report):
    macro = plan["macro"]
    width, height = plan["macro_size"]
    rams = {name: place for name, (master, place) in layout.components.items() if master == macro}
    faults = []
    if len(rams) != 18:
        faults.append(f"{len(rams)} macros, not 18")
    columns = [round(x, 3) for x, _ in plan["columns"]]
    expected = {round(x, 3): orient for x, orient in plan["columns"]}
    rows = {"north": round(plan["north_y"], 3), "south": round(plan["south_y"], 3)}
    seen = {}
    for name, place in sorted(rams.items()):
        if place is None:
            faults.append(f"{name} unplaced")
            continue
        x, y, orient = round(place[0], 3), round(place[1], 3), place[2]
        orient = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(orient, orient)
        row = [key for key, value in rows.items() if value == y]
        if x not in expected or not row:
            faults.append(f"{name} at ({x}, {y}) is off the planned columns and rows")
            continue
        if orient != expected[x]:
            faults.append(f"{name} is {orient}, the plan has {expected[x]} at x {x}")
        seen[(row[0], columns.index(x))] = name
        bank = re.search(r"u_(hist|link|head)\d+", name)
        if bank:
            wanted = {"hist": "north", "link": "south"}.get(bank.group(1))
            if wanted and row[0] != wanted:
                faults.append(f"{name} stands in the {row[0]} row")
            if bank.group(1) == "head" and columns.index(x) != 8:
                faults.append(f"{name} is not nearest the spine-side edge")
    for first in range(1, 9, 2):
        if abs((columns[first + 1] - columns[first]) - width) > 0.06:
            faults.append(f"columns {first + 1} and {first + 2} are not back to back")
    report("macros", not faults, "; ".join(faults[:6]) or
           f"{len(rams)} macros in two rows of nine, paired R0 and MY back to back")


def check_keepouts(plan, layout, sizes, kinds, report):
    halo = plan["halo"] - 0.01
    boxes = []
    for name, (master, place) in layout.components.items():
        if master == plan["macro"] and place:
            x0, y0, x1, y1 = box_of(place, sizes[master])
            boxes.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    intruders = []
    for name, (master, place) in layout.components.items():
        if not place or master == plan["macro"] or master not in sizes:
            continue
        if not kinds.get(master, "").startswith("CORE"):
            continue
        cell = box_of(place, sizes[master])
        for ram, box in boxes:
            if overlap(cell, box):
                intruders.append(f"{name} in the halo of {ram}")
                break
    report("keep-outs", not intruders, "; ".join(intruders[:4]) or
           f"no cell within {plan['halo']} um of a macro")


def check_pins(plan, layout, report):
    die = layout.die
    faults = []
    signal = 0
    for name, (layer, place, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        signal += 1
        if place is None:
            faults.append(f"{name} unplaced")
            continue
        if plan["pin_edge"] == "east" and abs(place[0] - die[2]) > 0.5:
            faults.append(f"{name} at x {place[0]:.2f}, off the east edge")
        if layer not in plan["pin_layers"]:
            faults.append(f"{name} on {layer}")
    report("pin sides", not faults, "; ".join(faults[:6]) or
           f"{signal} pins on the {plan['pin_edge']} edge, on {'/'.join(plan['pin_layers'])}")


def check_chains(layout, chains, report):
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    pin_net = {}
    driver = {}
    for net, members in layout.nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net
            if pin in ("QN", "Y") or component == "PIN" and pin.startswith("scan_in"):
                driver.setdefault(net, (component, pin))
    loads = {}
    for net, members in layout.nets.items():
        loads[net] = [(component, pin) for component, pin in members if pin in ("SI", "A")
                      or component == "PIN" and pin.startswith("scan_out")]
    def successor(net, chain):
        """Next scan flop or the chain's scan_out, through repair buffers and inverters."""
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN" and pin == f"scan_out[{chain}]":
                    return "END", None
                if pin == "SI" and component in flops and component not in reached:
                    return component, pin_net.get((component, "QN"))
                master = layout.components.get(component, ("", None))[0]
                if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    queue.append(pin_net.get((component, "Y")))
        return None, None

    faults = []
    reached = set()
    lengths = []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        tail = None
        while True:
            flop, net = successor(net, chain)
            if flop in (None, "END"):
                break
            reached.add(flop)
            length += 1
            tail = flop
        if flop != "END":
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if tail and SYNC_FIRST_STAGE.search(tail):
            faults.append(f"chain {chain} ends on {tail}")
        lengths.append(length)
    missing = len(flops) - len(reached)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    report("chains", not faults, "; ".join(faults[:6]) or
           f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} in all")


def check_layers(settings, layout, tech_layers, report):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    order = [layer for layer in tech_layers if re.match(r"^M\d+$", layer)]
    limit = order.index(TOP_LAYER) if TOP_LAYER in order else len(order)
    above = sorted(layer for layer in layout.wire_layers | {p[0] for p in layout.pins.values()}
                   if layer in order and order.index(layer) > limit)
    if above:
        faults.append(f"wires or pins on {', '.join(above)}")
    report("routing layers", not faults, "; ".join(faults) or f"M1 to {TOP_LAYER} only")


def check_density(plan, layout, sizes, kinds, report):
    areas = {name: 0.0 for name in plan["regions"]}
    for master, place in layout.components.values():
        if not place or master not in sizes or master == plan["macro"]:
            continue
        if kinds.get(master, "").startswith("CORE SPACER"):
            continue
        x0, y0, x1, y1 = box_of(place, sizes[master])
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        for name, box in plan["regions"].items():
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                areas[name] += (x1 - x0) * (y1 - y0)
                break
    faults = []
    lines = []
    for name, box in plan["regions"].items():
        region_area = (box[2] - box[0]) * (box[3] - box[1])
        density = areas[name] / region_area if region_area > 0 else 0.0
        lines.append(f"{name} {density:.1%}")
        if density > DENSITY_LIMIT:
            faults.append(f"{name} at {density:.1%}")
    report("density", not faults, ("over 65%: " + ", ".join(faults) + "; " if faults else "")
           + ", ".join(lines))


def run_checks(plan, layout, settings, sizes, kinds, tech_layers, chains):
    results = []

    def report(name, passed, detail):
        results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:15s} {detail}")

    check_utilization(plan, layout, sizes, kinds, report)
    check_macros(plan, layout, sizes, report)
    check_keepouts(plan, layout, sizes, kinds, report)
    check_pins(plan, layout, report)
    check_chains(layout, chains, report)
    check_layers(settings, layout, tech_layers, report)
    check_density(plan, layout, sizes, kinds, report)
    return all(passed for _, passed, _ in results)


# --------------------------------------------------------------------------
# Top: altmuhl_mf
# --------------------------------------------------------------------------

TOP_MAX_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
TOP_DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
TOP_CHAINS = {"clk": range(32, 36), "apb_pclk": range(36, 37)}
TOP_ENGINE_CHAINS = 8


def top_nets(layout):
    """Pin to net, and the members of each net."""
    pin_net = {}
    for net, members in layout.nets.items():
        for member in members:
            pin_net[member] = net
    return pin_net


def top_follow(layout, pin_net, net):
    """Nets reached from one net through buffers and inverters, with parity."""
    reached = [(net, 0)]
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, parity = queue.pop(0)
        for component, pin in layout.nets.get(current, []):
            master = layout.components.get(component, ("", None))[0]
            if pin == "A" and re.match(r"^(BUF|INV|CKINV|HB)", master):
                after = pin_net.get((component, "Y"))
                flip = parity ^ (1 if "INV" in master else 0)
                if after and after not in seen:
                    seen.add(after)
                    reached.append((after, flip))
                    queue.append((after, flip))
    return reached


def top_clock_root(layout, pin_net, inst):
    """Clock port that reaches a flop, back through clock gates and buffers."""
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        drivers = [(c, p) for c, p in layout.nets.get(net, [])
                   if c == "PIN" or p in ("Y", "GCLK")]
        if not drivers:
            return None
        component, pin = drivers[0]
        if component == "PIN":
            return pin
        net = pin_net.get((component, "CLK" if pin == "GCLK" else "A"))
    return None


def top_engines(plan, layout, report):
    faults = []
    width, height = plan["engine_size"]
    boxes = {}
    for name, (x, y, orient) in plan["engines"].items():
        master, place = layout.components.get(name, (None, None))
        if master != plan["engine"] or place is None:
            faults.append(f"{name} is missing or unplaced")
            continue
        placed_orient = TOP_DEF_ORIENT.get(place[2], place[2])
        if abs(place[0] - x) > 0.01 or abs(place[1] - y) > 0.01 or placed_orient != orient:
            faults.append(f"{name} at ({place[0]:.3f}, {place[1]:.3f}) {placed_orient}, "
                          f"planned ({x:.3f}, {y:.3f}) {orient}")
        boxes[name] = (place[0], place[1], place[0] + width, place[1] + height)
    channels = []
    spines = []
    if len(boxes) == 4:
        for south, north in (("u_engine0", "u_engine2"), ("u_engine1", "u_engine3")):
            channels.append(boxes[north][1] - boxes[south][3])
        for west, east in (("u_engine0", "u_engine1"), ("u_engine2", "u_engine3")):
            spines.append(boxes[east][0] - boxes[west][2])
        if max(channels) > plan["channel_max"] + 1e-6 or min(channels) < 0:
            faults.append(f"channels of {channels[0]:.3f} and {channels[1]:.3f} um, limit {plan['channel_max']}")
    report("engines", not faults, "; ".join(faults[:4]) or
           f"four engines as planned, R0 to the west and MY to the east; channels "
           f"{channels[0]:.3f} and {channels[1]:.3f} um, spine {spines[0]:.3f} um")
    return boxes


def top_keepouts(plan, layout, sizes, kinds, engines, report):
    keepouts = [("engine " + name, box) for name, box in engines.items()]
    keepouts += [("keep-out", box) for box in plan["blockages"]]
    intruders = []
    repeaters = 0
    for name, (master, place) in layout.components.items():
        if not place or master not in sizes or kinds.get(master) != "CORE":
            continue
        x0, y0, x1, y1 = box_of(place, sizes[master])
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        for label, box in keepouts:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                # Repeaters and port buffers may stand on the wires that
                # the channel and the side strips carry
                if label.startswith("engine") or not re.match(r"^(BUF|INV|CKINV|HB)", master):
                    intruders.append(f"{name} in the {label}")
                else:
                    repeaters += 1
                break
    report("keep-outs", not intruders, "; ".join(intruders[:4]) or
           f"no logic over an engine, in the channel or in the side strips ({repeaters} repeaters there)")


def top_fences(plan, layout, report):
    faults = []
    counts = []
    for unit, (pattern, boxes) in plan["fences"].items():
        members = 0
        for name, (master, place) in layout.components.items():
            if not fnmatch.fnmatchcase(name, pattern) or place is None:
                continue
            members += 1
            if not any(box[0] <= place[0] <= box[2] and box[1] <= place[1] <= box[3] for box in boxes):
                faults.append(f"{name} outside the {unit} fence")
        if members == 0:
            faults.append(f"no cell matches {pattern}")
        counts.append(f"{members} {unit} cells")
    report("fences", not faults, "; ".join(faults[:4]) or ", ".join(counts) + " inside their fences")


def top_pins(plan, layout, report):
    die = layout.die
    south = []
    west = []
    faults = []
    for name, (layer, place, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            faults.append(f"{name} unplaced")
        elif abs(place[1] - die[1]) < 0.5:
            south.append((place[0], name, layer))
        elif abs(place[0] - die[0]) < 0.5:
            west.append((place[1], name, layer))
        else:
            faults.append(f"{name} on neither the south nor the west edge")
    for edge, pins, expected in (("south", south, plan["south_pins"]), ("west", west, plan["west_pins"])):
        order = [name for _, name, _ in sorted(pins)]
        if order != expected:
            wrong = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
            faults.append(f"{edge} edge order differs from position {wrong} on "
                          f"({order[wrong] if wrong < len(order) else 'none'})")
        layers = {layer for _, _, layer in pins}
        if layers - {plan["pin_layers"][edge]}:
            faults.append(f"{edge} pins on {', '.join(sorted(layers))}")
    report("pin order", not faults, "; ".join(faults[:4]) or
           f"{len(south)} south pins west to east, ingress, clk, rst_n, egress, in ascending bits; "
           f"{len(west)} west pins, test then APB")


def top_chains(layout, report):
    pin_net = top_nets(layout)
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    faults = []

    # Engine chains through the engine ports
    engines = sorted(name for name, (master, _) in layout.components.items() if master == "mf_engine")
    for index, engine in enumerate(engines):
        for local in range(TOP_ENGINE_CHAINS):
            chain = index * TOP_ENGINE_CHAINS + local
            start = pin_net.get(("PIN", f"scan_in[{chain}]"))
            ends = {net: parity for net, parity in top_follow(layout, pin_net, start)} if start else {}
            if not any((engine, f"scan_in[{local}]") in layout.nets[net] and not parity
                       for net, parity in ends.items()):
                faults.append(f"scan_in[{chain}] does not reach {engine} scan_in[{local}]")
            start = pin_net.get((engine, f"scan_out[{local}]"))
            ends = top_follow(layout, pin_net, start) if start else []
            if not any(("PIN", f"scan_out[{chain}]") in layout.nets[net] and not parity for net, parity in ends):
                faults.append(f"{engine} scan_out[{local}] does not reach scan_out[{chain}]")

    # Own chains, each in one clock domain
    reached = set()
    lengths = []
    for clock, numbers in TOP_CHAINS.items():
        for chain in numbers:
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            tail = None
            ended = False
            while net and not ended:
                following = None
                for after, parity in top_follow(layout, pin_net, net):
                    members = layout.nets[after]
                    if ("PIN", f"scan_out[{chain}]") in members and not parity:
                        ended = True
                        break
                    loads = [c for c, p in members if p == "SI" and c in flops and c not in reached]
                    if loads and not parity:
                        following = loads[0]
                        break
                if ended or following is None:
                    break
                reached.add(following)
                if top_clock_root(layout, pin_net, following) != clock:
                    faults.append(f"{following} in chain {chain} is not clocked by {clock}")
                length += 1
                tail = following
                net = pin_net.get((following, "QN"))
            if not ended:
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            if tail and re.search(r"(sync|reset).*stage\\?\[0\\?\]", tail):
                faults.append(f"chain {chain} ends on {tail}")
            lengths.append(length)
    missing = len(flops) - len(reached)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    report("chains", not faults, "; ".join(faults[:6]) or
           f"{len(engines) * TOP_ENGINE_CHAINS} engine chains through the engine ports; "
           f"chains 32 to 36 of {', '.join(str(n) for n in lengths)} flops, core then APB")


def top_layers(settings, text, tech_layers, report):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_MAX_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    order = [layer for layer in tech_layers if re.match(r"^M\d+$", layer)]
    sections = def_sections(text)
    signal_pins = ";".join(chunk for chunk in sections.get("PINS", "").split(";") if "USE SIGNAL" in chunk
                           or "USE CLOCK" in chunk)
    for section, body, limit in (("nets", sections.get("NETS", ""), TOP_MAX_LAYER),
                                 ("signal pins", signal_pins, TOP_MAX_LAYER),
                                 ("supply nets", sections.get("SPECIALNETS", ""), TOP_SUPPLY_LAYER)):
        used = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|LAYER)\s+(M\d+)\b", body))
        above = sorted(layer for layer in used if layer in order and order.index(layer) > order.index(limit))
        if above:
            faults.append(f"{section} on {', '.join(above)}")
    report("routing layers", not faults, "; ".join(faults) or
           f"signals and pins on M1 to {TOP_MAX_LAYER}, supply up to {TOP_SUPPLY_LAYER}")


def top_utilization(plan, layout, sizes, kinds):
    die = plan["die"]
    used = 0.0
    for master, place in layout.components.values():
        if place and master in sizes and not kinds.get(master, "").startswith("CORE SPACER"):
            used += sizes[master][0] * sizes[master][1]
    utilization = used / ((die[2] - die[0]) * (die[3] - die[1]))
    print(f"INFO  {'utilization':15s} {utilization:.1%} of the core, engines and taps included")


def run_top_checks(plan, layout, text, settings, sizes, kinds, tech_layers):
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:15s} {detail}")

    top_utilization(plan, layout, sizes, kinds)
    engines = top_engines(plan, layout, report)
    top_keepouts(plan, layout, sizes, kinds, engines, report)
    top_fences(plan, layout, report)
    top_pins(plan, layout, report)
    top_chains(layout, report)
    top_layers(settings, text, tech_layers, report)
    return all(results)


# --------------------------------------------------------------------------
# Self-test on a small layout with one fault of each kind
# --------------------------------------------------------------------------

def selftest():
    width, height = 16.72, 84.0
    columns = []
    x = 10.0
    for position in range(9):
        columns.append([x, "MY" if position % 2 == 0 else "R0"])
        x += width + (20.0 if position % 2 == 0 else 0.0)
    plan = {
        "core": [0, 0, 300, 200], "macro": "RAM", "macro_size": [width, height],
        "columns": columns, "north_y": 110.0, "south_y": 2.0, "halo": 2.0,
        "regions": {"spine": [250, 0, 300, 200]}, "pin_edge": "east", "pin_layers": ["M4", "M6"],
        "figures": {"utilization": 0.62},
    }
    sizes = {"RAM": (width, height), "SDFH": (1.35, 0.27), "BIG": (10.0, 10.0)}
    kinds = {"RAM": "BLOCK", "SDFH": "CORE", "BIG": "CORE"}
    components = []
    for row, y in (("north", 110000), ("south", 2000)):
        for index, (x, orient) in enumerate(columns):
            bank = "hist" if row == "north" else "link"
            name = f"u_{bank}{index}.u_macro" if index < 8 else f"u_head{0 if row == 'north' else 1}.u_macro"
            orient = "FN" if orient == "MY" else "N"
            if name == "u_hist2.u_macro":
                orient = "N"
            components.append(f"- {name} RAM + FIXED ( {int(x * 1000)} {y} ) {orient} ;")
    components.append("- f0 SDFH + PLACED ( 260000 50000 ) N ;")
    components.append("- f1 SDFH + PLACED ( 11000 109000 ) N ;")
    for index in range(80):
        components.append(f"- big{index} BIG + PLACED ( {250000 + (index % 5) * 10000} {(index // 5) * 10000} ) N ;")
    text = "\n".join([
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 300000 200000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 3 ;",
        "- scan_in[0] + NET si + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 300000 100000 ) N ;",
        "- scan_out[0] + NET so + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( 0 0 ) ( 10 10 ) + PLACED ( 300000 90000 ) N ;",
        "- in_valid + NET iv + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 50000 ) N ;",
        "END PINS",
        "NETS 3 ;",
        "- si ( PIN scan_in[0] ) ( f0 SI ) ;",
        "- q0 ( f0 QN ) ( f1 D ) ;",
        "- so ( PIN scan_out[0] ) ;",
        "END NETS",
    ])
    layout = Layout(text)
    settings = {"MAX_ROUTING_LAYER": "M7"}
    results = []

    def report(name, passed, detail):
        results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'}  {name:15s} {detail}")

    check_macros(plan, layout, sizes, report)
    check_keepouts(plan, layout, sizes, kinds, report)
    check_pins(plan, layout, report)
    check_chains(layout, 1, report)
    check_layers(settings, layout, ["M1", "M2", "M3", "M4", "M5", "M6", "M7"], report)
    check_density(plan, layout, sizes, kinds, report)
    missed = [name for name, passed in results if passed]
    if missed:
        print(f"selftest: faults not found by {', '.join(missed)}")
        return False
    print("selftest: every check failed on its bad input, as it must")
    return True


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed block")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--plan")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    if not (args.plan and args.def_file and args.config and args.lef):
        parser.error("--plan, --def, --config and --lef are needed")
    plan = json.loads(pathlib.Path(args.plan).read_text())
    sizes, kinds, tech_layers = lef_data(args.lef)
    text = pathlib.Path(args.def_file).read_text()
    layout = Layout(text)
    settings = config_settings(args.config)
    if plan["design"] == "altmuhl_mf":
        passed = run_top_checks(plan, layout, text, settings, sizes, kinds, tech_layers)
    else:
        sizes[plan["macro"]] = tuple(plan["macro_size"])
        passed = run_checks(plan, layout, settings, sizes, kinds, tech_layers, args.chains)
    print("FLOORPLAN CHECK " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
