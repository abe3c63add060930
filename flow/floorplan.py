#!/usr/bin/env python3
# ==========================================================================
# floorplan.py : floorplan generator of the engine and the top
# ==========================================================================

import argparse
import fnmatch
import json
import math
import pathlib
import re
import sys

# --------------------------------------------------------------------------
# Kit grid
# --------------------------------------------------------------------------

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_TRACK = (0.012, 0.048)
M6_TRACK = (0.016, 0.064)
MACRO_Y_GRID = 0.048        # macro pins at 0.060 + 0.288k land on M4 tracks

SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap_down(value, grid, offset=0.0):
    return offset + math.floor((value - offset) / grid + 1e-9) * grid


def snap_up(value, grid, offset=0.0):
    return offset + math.ceil((value - offset) / grid - 1e-9) * grid


def um(value):
    return f"{value:.3f}"


# --------------------------------------------------------------------------
# Library and netlist reading
# --------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire",
                    "assign", "reg", "supply0", "supply1"}
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*?);")


def read_netlist(path, top):
    instances = []
    ports = []
    in_top = False
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            in_top = words[1].split("(")[0] == top
            continue
        if not in_top:
            continue
        port = PORT_RE.match(line)
        if port:
            direction, _, msb, lsb, names = port.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is None:
                    ports.append((name, direction, None))
                else:
                    high, low = int(msb), int(lsb)
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((name, direction, bit))
            continue
        match = INSTANCE_RE.match(line)
        if match and match.group(1) not in NETLIST_KEYWORDS:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        sys.exit(f"floorplan.py: no instances of {top} in {path}")
    return instances, ports


def scan_area(master, sizes):
    base, _, flavor = master.partition("_ASAP7_75t_")
    if base in SCAN_SWAP:
        master = f"{SCAN_SWAP[base]}_ASAP7_75t_{flavor}"
    width, height = sizes[master]
    return width * height


# --------------------------------------------------------------------------
# Engine: mf_engine
# --------------------------------------------------------------------------

ENGINE = {
    "macro": "fakeram_256x128",
    "utilization": 0.62,
    "spine_density": 0.50,          # at the floorplan, before scan, tree and repair
    "spine_density_max": 0.55,      # with a given core width
    "band_height": 40.0,
    "channel_min": 10.0,
    "halo": 2.0,
    "margin": 1.08,
    # Arbiters, crossbar, history and link wrappers, and the cells of the
    # engine's own level, whose names hold no hierarchy separator
    "band_units": r"(^|[./])u_(crossbar|arbiter|hist|link)\w*([./]|$)|^[^./]+$",
    "north_banks": "u_hist",
    "south_banks": "u_link",
    "head_banks": "u_head",
    "pin_layers": ("M4", "M6"),
}

# Pin groups from north to south along the spine-side edge.
ENGINE_PIN_ORDER = [
    ("in_", r"^in_"),
    ("cfg_", r"^cfg_"),
    ("control", r"^(rst_n|clk|test_mode|scan_en)$"),
    ("scan", r"^scan_(in|out)$"),
    ("sts_", r"^sts_"),
    ("out_", r"^out_"),
]


def engine_pin_sequence(ports):
    sequence = []
    for _, pattern in ENGINE_PIN_ORDER:
        group = [port for port in ports if re.match(pattern, port[0])]
        names = []
        for port in group:
            if port[0] not in names:
                names.append(port[0])
        for name in names:
            bits = sorted(port[2] for port in group if port[0] == name and port[2] is not None)
            if not bits:
                sequence.append(name)
            else:
                sequence.extend(f"{name}[{bit}]" for bit in bits)
    placed = set(sequence)
    missing = [p[0] if p[2] is None else f"{p[0]}[{p[2]}]" for p in ports]
    missing = [name for name in missing if name not in placed]
    if missing:
        sys.exit(f"floorplan.py: ports outside every pin group: {missing[:8]}")
    return sequence


def engine_sizes(instances, sizes):
    band = re.compile(ENGINE["band_units"])
    macro_area = 0.0
    spine_area = 0.0
    band_area = 0.0
    macros = 0
    for master, name in instances:
        if master == ENGINE["macro"]:
            width, height = sizes[master]
            macro_area += width * height
            macros += 1
        elif band.search(name):
            band_area += scan_area(master, sizes)
        else:
            spine_area += scan_area(master, sizes)
    return macros, macro_area, spine_area, band_area


def engine(args):
    sizes = lef_sizes(args.lef)
    instances, ports = read_netlist(args.netlist, "mf_engine")
    macros, macro_area, spine_area, band_area = engine_sizes(instances, sizes)
    if macros != 18:
        sys.exit(f"floorplan.py: expected 18 {ENGINE['macro']} macros, found {macros}")
    ram_width, ram_height = sizes[ENGINE["macro"]]
    cell_area = spine_area + band_area
    halo = ENGINE["halo"]

    # Core height: two macro rows and the band
    band = ENGINE["band_height"]
    rows = math.ceil((2 * ram_height + band) / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT

    # Core width from the utilization, spine from its own cells
    core_width = (cell_area + macro_area) / (ENGINE["utilization"] * core_height)
    spine_width = spine_area / (ENGINE["spine_density"] * core_height) + halo
    macro_span = 9 * ram_width
    channel = (core_width - macro_span - spine_width) / 4
    if channel < ENGINE["channel_min"]:
        channel = ENGINE["channel_min"]
    core_width = snap_up(macro_span + 4 * channel + spine_width, SITE_WIDTH)

    # A given core width holds the outline and pins of an earlier build, and
    # the spine then takes its cells at a higher density. The 1300 MHz grade
    # uses it to keep release 1.0's engine abstract and top pins.
    if args.core_width is not None:
        fixed = snap_up(args.core_width, SITE_WIDTH)
        if abs(fixed - args.core_width) > 1e-6:
            sys.exit(f"floorplan.py: core width {args.core_width} um is not a whole number of sites")
        spine_room = fixed - macro_span - 4 * channel - halo
        if spine_room * core_height * ENGINE["spine_density_max"] < spine_area:
            sys.exit(f"floorplan.py: core width {args.core_width} um leaves the spine too little room")
        core_width = fixed

    margin = ENGINE["margin"]
    core = (margin, margin, margin + core_width, margin + core_height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)

    # Macro columns from west to east: one MY alone, then back-to-back pairs
    columns = []
    x = snap_up(core[0], SITE_WIDTH)
    for position in range(9):
        columns.append((x, "MY" if position % 2 == 0 else "R0"))
        x += ram_width
        if position % 2 == 0 and position < 8:
            x = snap_up(x + channel, SITE_WIDTH)
    spine_x = snap_up(columns[-1][0] + ram_width + halo, SITE_WIDTH)
    south_y = snap_up(core[1], MACRO_Y_GRID)
    north_y = snap_down(core[3] - ram_height, MACRO_Y_GRID)

    # Regions for density checks
    regions = {
        "spine": [spine_x, core[1], core[2], core[3]],
        "band": [core[0], south_y + ram_height, spine_x, north_y],
    }
    for index in range(4):
        west = columns[2 * index][0] + ram_width
        east = columns[2 * index + 1][0]
        regions[f"channel{index}_south"] = [west, core[1], east, south_y + ram_height]
        regions[f"channel{index}_north"] = [west, north_y, east, core[3]]

    # Pins along the east edge, alternating M4 and M6
    sequence = engine_pin_sequence(ports)
    edge_low = core[1] + 2.0
    edge_high = core[3] - 2.0
    step = (edge_high - edge_low) / max(len(sequence) - 1, 1)
    pins = []
    for index, name in enumerate(sequence):
        layer = ENGINE["pin_layers"][index % 2]
        offset, pitch = M4_TRACK if layer == "M4" else M6_TRACK
        y = snap_down(edge_high - index * step, pitch, offset)
        pins.append((name, layer, y))

    figures = {
        "cell_area_um2": round(cell_area, 1),
        "spine_cell_area_um2": round(spine_area, 1),
        "band_cell_area_um2": round(band_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_area_um2": round(core_width * core_height, 1),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "spine_density": round(spine_area / ((core[2] - spine_x) * core_height), 4),
        "channel_um": round(channel, 3),
        "pin_step_um": round(step, 3),
    }
    plan = {
        "design": "mf_engine",
        "die": die,
        "core": core,
        "macro": ENGINE["macro"],
        "macro_size": [ram_width, ram_height],
        "columns": columns,
        "north_y": north_y,
        "south_y": south_y,
        "halo": halo,
        "regions": regions,
        "band_units": ENGINE["band_units"],
        "pin_edge": "east",
        "pin_layers": list(ENGINE["pin_layers"]),
        "figures": figures,
    }

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "mf_engine_floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(um(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")
    (out / "mf_engine_floorplan.tcl").write_text(engine_tcl(plan, pins))
    (out / "mf_engine_regions.tcl").write_text(engine_regions_tcl(plan))
    for key, value in figures.items():
        print(f"{key:22s} {value}")


def engine_tcl(plan, pins):
    ram_width, ram_height = plan["macro_size"]
    lines = [
        "# " + "=" * 74,
        "# mf_engine_floorplan.tcl : macros and pins of mf_engine",
        "# " + "=" * 74,
        "# Written by flow/floorplan.py from the netlist and the LEF sizes.",
        "",
        "set block [ord::get_db_block]",
        "",
        "proc banks_named {prefix} {",
        f"  set rams [get_cells -filter \"ref_name == {plan['macro']}\" *]",
        "  set found {}",
        "  foreach ram $rams {",
        "    set name [get_full_name $ram]",
        "    if {[regexp \"(^|\\[./\\])${prefix}(\\[0-9\\]+)\\[./\\]\" $name -> _ index]} {",
        "      lappend found [list $index $name]",
        "    }",
        "  }",
        "  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]",
        "}",
        "",
        "# " + "-" * 74,
        "# Macros",
        "# " + "-" * 74,
        "",
        "# Column 1 stands alone at the west edge, the others are back-to-back",
        "# pairs, so that each pin channel serves an MY and an R0 macro.",
        "set columns     {" + " ".join(um(x) for x, _ in plan["columns"]) + "}",
        "set orients     {" + " ".join(o for _, o in plan["columns"]) + "}",
        f"set north_y     {um(plan['north_y'])}",
        f"set south_y     {um(plan['south_y'])}",
        "",
        f"set north_rams  [concat [banks_named {ENGINE['north_banks']}] [lindex [banks_named {ENGINE['head_banks']}] 0]]",
        f"set south_rams  [concat [banks_named {ENGINE['south_banks']}] [lindex [banks_named {ENGINE['head_banks']}] 1]]",
        "if {[llength $north_rams] != 9 || [llength $south_rams] != 9} {",
        "  error \"expected nine macros a row, found [llength $north_rams] and [llength $south_rams]\"",
        "}",
        "",
        "foreach ram $north_rams x $columns orient $orients {",
        "  place_macro -macro_name $ram -location [list $x $north_y] -orientation $orient -exact",
        "}",
        "foreach ram $south_rams x $columns orient $orients {",
        "  place_macro -macro_name $ram -location [list $x $south_y] -orientation $orient -exact",
        "}",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] isBlock]} {",
        "    $inst setPlacementStatus FIRM",
        "  }",
        "}",
        "",
        "# " + "-" * 74,
        "# Pins on the spine-side edge",
        "# " + "-" * 74,
        "",
        "# From north to south: beats, configuration, clock and control, scan,",
        "# status and records, each bus in ascending bit order.",
        f"set pin_x       {um(plan['die'][2])}",
    ]
    for name, layer, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location [list $pin_x {um(y)}] -force_to_die_boundary")
    lines.append("")
    return "\n".join(lines)


def engine_regions_tcl(plan):
    boxes = [plan["regions"]["band"]]
    boxes += [box for name, box in plan["regions"].items() if name.startswith("channel")]
    lines = [
        "# " + "=" * 74,
        "# mf_engine_regions.tcl : placement regions of mf_engine",
        "# " + "=" * 74,
        "# Written by flow/floorplan.py. Sourced after the scan swap, which",
        "# makes the flip-flops anew.",
        "",
        "set block [ord::get_db_block]",
        "set dbu   [$block getDbUnitsPerMicron]",
        "",
        "# The arbiters, the crossbar, the memories' read registers and the",
        "# engine's own glue logic are fenced into the band between the macro",
        "# rows and into the pin channels. The placer keeps every other cell out",
        "# of a fence, so walkers, compare datapaths, stager, packer, head banks",
        "# and the port buffers fill the full-height region on the spine side.",
        f"set band_units {{{plan['band_units']}}}",
        "set band_boxes {",
    ]
    lines += ["  {" + " ".join(um(v) for v in box) + "}" for box in boxes]
    lines += [
        "}",
        "",
        "set region [odb::dbRegion_create $block band]",
        "foreach box $band_boxes {",
        "  lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2",
        "  odb::dbBox_create $region $x1 $y1 $x2 $y2",
        "}",
        "set group [odb::dbGroup_create $region band]",
        "set members 0",
        "foreach inst [$block getInsts] {",
        "  if {[regexp $band_units [$inst getName]] && ![[$inst getMaster] isBlock]} {",
        "    $group addInst $inst",
        "    incr members",
        "  }",
        "}",
        "puts \"band region: $members instances\"",
        "if {$members == 0} {",
        "  error \"no instance matches $band_units\"",
        "}",
        "",
    ]
    return "\n".join(lines)

# --------------------------------------------------------------------------
# Top: altmuhl_mf
# --------------------------------------------------------------------------

# Engines stand on multiples of 1.728 um in x (sites, M5 and M7) and of
# 8.64 um in y: 0.192 um so that their M4 and M6 pins meet the top's
# tracks, and two rows (0.54 um) so that the engine's rows, which start
# with an FS row on an odd row of its own, lie on the top's rows with the
# same orientation. On 0.192 um alone the copies sat 0.156 and 0.492 um
# off the top's row pairs, and the wells of u_engine3 failed in the merged
# layout (run so-top-1). The channel between the engine rows is then 5.67 um.
TOP = {
    "engine": "mf_engine",
    "grid": (1.728, 8.64),
    "side_strip": 10.0,         # west and east strips, wires only
    "spine": 100.0,
    "south_band": 28.0,         # streams from the south pins to the spine foot
    "channel_max": 12.0,        # between the engine rows
    "bump_pitch": 50.0,         # bumps of one rail, both directions
    "bump_pad": 16.0,
    "fence_density": 0.50,      # register file in its fence, before scan and repair
    "fence_min": 20.0,
}

# Engine sites: row, column, orientation
TOP_ENGINES = {
    "u_engine0": (0, 0, "R0"),
    "u_engine1": (0, 1, "MY"),
    "u_engine2": (1, 0, "R0"),
    "u_engine3": (1, 1, "MY"),
}

# Pin groups, west to east on the south edge and south to north on the
# west edge, every bus in ascending bit order
TOP_SOUTH = [
    "s_axis_tdata", "s_axis_tkeep", "s_axis_tlast", "s_axis_tdest", "s_axis_tvalid",
    "s_axis_tready", "s_axis_ctx_ready",
    "clk", "rst_n",
    "m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tdest", "m_axis_tdata",
]
TOP_WEST_TEST = ["test_mode", "scan_en", "scan_in", "scan_out"]
TOP_WEST_APB = [
    "apb_pclk", "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
    "apb_pwdata", "apb_pstrb", "apb_pprot", "apb_prdata", "apb_pready", "apb_pslverr",
]

# Pin layers: (layer, track, pitch between pins); every pin is 0.024 by
# 0.192 um, which meets the least area of M4 and M5
TOP_PINS = {
    "south": ("M5", (0.012, 0.048), 0.576),
    "test": ("M4", M4_TRACK, 0.288),
    "apb": ("M4", M4_TRACK, 0.096),
}
TOP_PIN_SIZE = (0.024, 0.192)

# The register file is fenced in a column at the middle of the spine,
# between the configuration pins of the two rows. The distributor and the
# merger are left free, because their stages follow the engine pins.
TOP_FENCES = {"registers": "u_apb_regs*"}

# Power straps: width and pitch between straps of one net, um. The M5
# pitch is a whole number of south pin pitches, so that no strap meets a pin.
TOP_POWER = {
    "M5": (0.12, 20 * 0.576),
    "M6": (0.288, 10.8),
    "M7": (0.544, 10.8),
    "M8": (1.6, 10.0),
    "M9": (1.6, 10.0),
}


def top_bits(groups, ports):
    bits = []
    for name in groups:
        found = sorted((port[2] for port in ports if port[0] == name), key=lambda bit: bit or 0)
        if not found:
            sys.exit(f"floorplan.py: port {name} is missing from the top netlist")
        bits += [name if bit is None else f"{name}[{bit}]" for bit in found]
    return bits


def top(args):
    sizes = lef_sizes(args.lef)
    if TOP["engine"] not in sizes:
        sys.exit(f"floorplan.py: no {TOP['engine']} in {args.lef}")
    engine_w, engine_h = sizes[TOP["engine"]]
    instances, ports = read_netlist(args.netlist, "altmuhl_mf")
    grid_x, grid_y = TOP["grid"]

    # Rows of engines either side of the spine
    west_x = snap_up(TOP["side_strip"], grid_x)
    spine_lo = west_x + engine_w
    east_x = snap_up(spine_lo + TOP["spine"], grid_x)
    spine_hi = east_x
    south_y = snap_up(TOP["south_band"], grid_y)
    north_y = snap_down(south_y + engine_h + TOP["channel_max"], grid_y)
    channel = north_y - south_y - engine_h
    if channel < 0:
        sys.exit("floorplan.py: no channel fits between the engine rows")
    die = (0.0, 0.0, snap_up(east_x + engine_w + west_x, grid_x), snap_up(north_y + engine_h, ROW_HEIGHT))
    engines = {}
    for name, (row, column, orient) in TOP_ENGINES.items():
        engines[name] = (west_x if column == 0 else east_x, south_y if row == 0 else north_y, orient)

    # South pins centred on the spine, clk and rst_n at its middle
    pins = []
    width, length = TOP_PIN_SIZE
    layer, track, pitch = TOP_PINS["south"]
    south = top_bits(TOP_SOUTH, ports)
    centre = south.index("clk") + 0.5
    start = (spine_lo + spine_hi) / 2 - centre * pitch
    start = snap_up(start, track[1], track[0])
    for index, bit in enumerate(south):
        pins.append((bit, layer, start + index * pitch, length / 2, width, length))
    if pins[0][2] < west_x or pins[-1][2] > die[2] - west_x:
        sys.exit("floorplan.py: the south pins run past the side strips")

    # West pins: test and scan in the south band, APB in the channel
    layer, track, pitch = TOP_PINS["test"]
    test = top_bits(TOP_WEST_TEST, ports)
    low = (south_y - len(test) * pitch) / 2
    for index, bit in enumerate(test):
        pins.append((bit, layer, length / 2, snap_up(low + index * pitch, track[1], track[0]), length, width))
    if low < 0:
        sys.exit("floorplan.py: the test pins do not fit the south band")
    # The APB group is centred on the channel's mouth. It is longer than
    # the channel is high, so its ends stand beside the engines, where the
    # west strip carries their wires to the channel.
    layer, track, pitch = TOP_PINS["apb"]
    apb = top_bits(TOP_WEST_APB, ports)
    low = south_y + engine_h + (channel - len(apb) * pitch) / 2
    for index, bit in enumerate(apb):
        pins.append((bit, layer, length / 2, snap_up(low + index * pitch, track[1], track[0]), length, width))
    if low - pitch < south_y or low + len(apb) * pitch > north_y + engine_h:
        sys.exit("floorplan.py: the APB pins do not fit beside the channel")
    named = {bit for bit, *_ in pins}
    unplaced = [p[0] if p[2] is None else f"{p[0]}[{p[2]}]" for p in ports]
    unplaced = [name for name in unplaced if name not in named]
    if unplaced:
        sys.exit(f"floorplan.py: top ports without a side: {unplaced[:8]}")

    # Keep-outs: side strips and channel carry wires only
    blockages = [
        (0.0, south_y, west_x, die[3]),
        (die[2] - west_x, south_y, die[2], die[3]),
        (west_x, south_y + engine_h, spine_lo, north_y),
        (spine_hi, south_y + engine_h, die[2] - west_x, north_y),
    ]

    # Fences: a column at the spine's middle, from the south row's middle
    # to the north row's, as wide as its cells need at the fence density
    boxes = {}
    low, high = south_y + engine_h / 2, north_y + engine_h / 2
    for unit, pattern in TOP_FENCES.items():
        area = sum(scan_area(master, sizes) for master, name in instances
                   if fnmatch.fnmatchcase(name, pattern))
        if area == 0:
            sys.exit(f"floorplan.py: no cell matches {pattern} for the {unit} fence")
        fence_width = max(area / (TOP["fence_density"] * (high - low)), TOP["fence_min"])
        fence_width = snap_up(fence_width, grid_x)
        if fence_width > spine_hi - spine_lo - 2 * TOP["fence_min"]:
            sys.exit(f"floorplan.py: the {unit} fence needs {fence_width:.1f} um of the spine")
        left = snap_down((spine_lo + spine_hi - fence_width) / 2, grid_x)
        boxes[unit] = [(left, low, left + fence_width, high)]

    # Power: M8 and M9 VDD straps under the VDD bumps, M5 straps between
    # the south pins, VSS straps half a pitch beside VDD
    bump_x = snap_up(TOP["bump_pad"] / 2, TOP_POWER["M9"][1])
    bump_y = snap_up(TOP["bump_pad"] / 2, TOP_POWER["M8"][1])
    between_pins = (start + TOP_PINS["south"][2] / 2) % TOP_POWER["M5"][1]
    straps = {}
    for layer, (strap_width, pitch) in TOP_POWER.items():
        first = {"M5": between_pins, "M8": bump_y, "M9": bump_x}.get(layer, pitch / 4)
        straps[layer] = (strap_width, pitch, first, pitch / 2 - strap_width)
    sources = {"VDD": [], "VSS": []}
    half = TOP["bump_pitch"] / 2
    reach = TOP["bump_pad"] / 2 - 1.0
    for net, shift in (("VDD", 0.0), ("VSS", half)):
        y = bump_y + shift
        while y + TOP["bump_pad"] / 2 <= die[3]:
            x = bump_x + shift
            while x + TOP["bump_pad"] / 2 <= die[2]:
                sources[net] += [("M9", round(x, 3), round(y + dy, 3)) for dy in (-reach, 0.0, reach)]
                x += TOP["bump_pitch"]
            y += TOP["bump_pitch"]

    macro_area = 4 * engine_w * engine_h
    figures = {
        "die_um": f"{um(die[2])} x {um(die[3])}",
        "engine_um": f"{um(engine_w)} x {um(engine_h)}",
        "spine_um": round(spine_hi - spine_lo, 3),
        "channel_um": round(channel, 3),
        "south_band_um": round(south_y, 3),
        "macro_share": round(macro_area / (die[2] * die[3]), 4),
        "pins": len(pins),
        "bumps": sum(len(points) for points in sources.values()) // 3,
    }

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(um(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in die)}\n")
    (out / "altmuhl_mf_floorplan.tcl").write_text(
        top_tcl(die, (spine_lo, spine_hi), engines, blockages, boxes, straps, pins))
    (out / "altmuhl_mf.sources.toml").write_text(top_sources(sources))
    (out / "altmuhl_mf_floorplan.json").write_text(json.dumps({
        "design": "altmuhl_mf", "die": die, "spine": [spine_lo, spine_hi],
        "south_band": south_y, "channel": channel, "channel_max": TOP["channel_max"],
        "engine": TOP["engine"], "engine_size": [engine_w, engine_h], "engines": engines,
        "blockages": blockages, "fences": {unit: [TOP_FENCES[unit], unit_boxes]
                                           for unit, unit_boxes in boxes.items()},
        "south_pins": south, "west_pins": test + apb,
        "pin_layers": {"south": TOP_PINS["south"][0], "west": TOP_PINS["apb"][0]},
        "figures": figures}, indent=1) + "\n")
    for key, value in figures.items():
        print(f"{key:22s} {value}")


def top_sources(sources):
    # Three feed points a bump, on the M9 strap under its pad. The sign-off
    # configuration includes a committed copy, which the flow compares.
    lines = [
        "# " + "=" * 74,
        "# altmuhl_mf.sources.toml : bump feed points, written by flow/floorplan.py",
        "# " + "=" * 74,
        "",
        "[power]",
    ]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points]
        lines.append("]")
    return "\n".join(lines) + "\n"


def top_tcl(die, spine, engines, blockages, boxes, straps, pins):
    def box(values):
        return "{" + " ".join(um(v) for v in values) + "}"

    lines = [
        "# " + "=" * 74,
        "# altmuhl_mf_floorplan.tcl : positions of the altmuhl_mf floorplan",
        "# " + "=" * 74,
        "",
        f"set ::top_die     {box(die)}",
        f"set ::top_spine   {box(spine)}",
        "set ::top_engines {",
    ]
    lines += [f"  {name} {{{um(x)} {um(y)} {orient}}}" for name, (x, y, orient) in engines.items()]
    lines += ["}", "set ::top_blockages {"]
    lines += [f"  {box(values)}" for values in blockages]
    lines += ["}", "set ::top_fences {"]
    lines += [f"  {unit} {{{TOP_FENCES[unit]} {{{' '.join(box(b) for b in unit_boxes)}}}}}"
              for unit, unit_boxes in boxes.items()]
    lines += ["}", "set ::top_straps {"]
    lines += [f"  {layer} {{{width} {pitch} {um(offset)} {um(spacing)}}}"
              for layer, (width, pitch, offset, spacing) in straps.items()]
    lines += ["}", "set ::top_pins {"]
    lines += [f"  {{{bit}}} {{{layer} {um(x)} {um(y)} {um(w)} {um(h)}}}" for bit, layer, x, y, w, h in pins]
    lines += ["}", ""]
    return "\n".join(lines)


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="floorplan of one level")
    parser.add_argument("level", choices=["engine", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-width", type=float, help="engine core width in um")
    args = parser.parse_args()
    if args.core_width is not None and args.level != "engine":
        parser.error("--core-width sets the engine's core only")
    {"engine": engine, "top": top}[args.level](args)


if __name__ == "__main__":
    main()
