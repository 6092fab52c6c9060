#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_table.py: cell area by unit, class, stage and net group
# ----------------------------------------------------------------------------

import argparse
import collections
import contextlib
import io
import json
import os
import re
import shlex
import subprocess
import sys
import time

from netlist_reader import (
    BUFFER, CLOCK_NAME, CLOCK_PORTS, FLOP, GATE, HOLD_NAME, LATCH, LOCKUP_NAME, PHYSICAL, PORT_NAME,
    SPARE_NAME, SYNTH_NAME, TableError, base, cone_unit, flatten, is_std, name_units, need, outputs_of,
    print_block)

# ---- Unit rules -------------------------------------------------------------
# First match on the flattened instance name wins. Every register, latch,
# clock gate and macro must match one rule.
LANE_UNITS = [
    (r"u_datapath\.input_(word|valid)",                        "datapath input register"),
    (r"u_datapath\.(window_|previous_valid|g_tap\[)",         "datapath window register"),
    (r"u_datapath\.(gain|skew)_pipe",                         "datapath coefficient pipes"),
    (r"u_datapath\.(raw_pipe|raw_pair)",                      "datapath raw pipes"),
    (r"u_datapath\.u_early\.",                                "datapath early sample"),
    (r"u_datapath\.u_late\.",                                 "datapath late sample"),
    (r"u_datapath\.",                                         "datapath output and valid"),
    (r"u_estimator\.",                                        "estimator"),
    (r"u_coef\.",                                             "coefficient bank"),
    (r"u_ctrl\.",                                             "control"),
    (r"u_capture\.",                                          "capture"),
    (r"(lane_rst_n|scan_lockup_\d+$)",                        "reset and scan"),
]

TOP_UNITS = [
    (r"u_lane\d+$",                                           "lanes"),
    (r"u_stream\.(pin_data|pin_valid)",                       "S1 pin register"),
    (r"u_stream\.u_pin_hold",                                 "S1 hold latches"),
    (r"u_stream\.(last_slot|last_valid|raw_data|raw_valid)",  "S2 copies"),
    (r"u_stream\.merge_",                                     "merge register"),
    (r"u_stream\.ddc_",                                       "DDC pin register"),
    (r"u_stream\.(older_|nbr_)",                              "neighbour returns"),
    (r"u_loop\.",                                             "loop"),
    (r"u_executor\.",                                         "executor"),
    (r"u_ctl_bus\.",                                          "control bus"),
    (r"u_(decoder|emitter|cmd_fifo|resp_fifo|sync)\.",        "configuration interface"),
    (r"(u_\w+_rst_\w+/|lane_rst_n|scan_lockup_\d+$)",         "reset and scan"),
]

CLOCK_UNIT    = "clock tree"
SPARE_UNIT    = "spare cells"
EDGE_UNIT     = "lane pin and port nets"
OPEN_UNIT     = "unassigned"

# ---- Cell classes -----------------------------------------------------------
CLASSES = [
    "flops", "clock gates", "latches", "scan lockup latches", "combinational",
    "synthesis buffers and inverters", "port buffers", "repair buffers",
    "clock tree buffers", "hold and delay cells", "spare cells",
]
MACRO_CLASS    = "macros"
PHYSICAL_CLASS = "tap and fill"

TWIN_SOURCE  = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
REPAIR_NAME  = re.compile(r"^(rebuffer|split|wire|max_|load_slew|slew_eco|slew_buffer)")

STAGES = ("synthesis", "placement", "final")
TOLERANCE_UM2 = 0.01

# ---- Lane pipeline stages ---------------------------------------------------
# Stage numbers of the specification's pipeline table. A rule gives the
# stage, or the group whose index adds to a first stage.
LANE_STAGES = [
    (r"u_datapath\.input_(word\[\d+\]|valid)$",                                   3),
    (r"u_datapath\.(window_word\[\d+\]|window_valid|previous_valid)$",            4),
    (r"u_datapath\.g_tap\[\d+\]\.g_previous\.previous_last\[\d+\]$",              4),
    (r"u_datapath\.(?:gain|skew|raw)_pipe\[(\d+)\]\[\d+\]$",                      (5, 1)),
    (r"u_datapath\.u_(?:early|late)\.error_pipe\[(\d+)\]\[\d+\]$",                (5, 1)),
    (r"u_datapath\.u_(early|late)\.difference\[\d+\]$",                           5),
    (r"u_datapath\.stage_valid\[(\d+)\]$",                                        (5, 1)),
    (r"u_datapath\.u_(early|late)\.u_derivative\.g_group\[\d+\]\.partial_high\[\d+\]$", 6),
    (r"u_datapath\.u_(early|late)\.u_derivative\.derivative\[\d+\]$",             7),
    (r"u_datapath\.u_(early|late)\.u_(gain|skew)\.(low|high)_part\[\d+\]$",       8),
    (r"u_datapath\.u_(early|late)\.u_(gain|skew)\.product\[\d+\]$",               9),
    (r"u_datapath\.(corr_data\[\d+\]|corr_sat|raw_pair\[\d+\])$",                 10),
    # Release 1.5 registers
    (r"u_datapath\.offset_pipe\[(\d+)\]\[\d+\]$",                                (5, 1)),
    (r"u_datapath\.u_(early|late)\.u_derivative\.(g_product\[\d+\]\.product_kept|low_carry)\[\d+\]$", 5),
    (r"u_datapath\.u_(early|late)\.u_derivative\.scaled\[\d+\]$",                6),
    (r"u_datapath\.u_(early|late)\.u_derivative\.scaled_late\[\d+\]$",           7),
    (r"u_datapath\.u_(early|late)\.error\[\d+\]$",                                7),
    (r"u_datapath\.(result_pair\[\d+\]|result_sat)$",                             9),
]


def leaf(name):
    return re.split(r"[/.]", name)[-1]


def um2(value):
    return f"{value:,.2f}"


# ---- Library views ----------------------------------------------------------
class Library:
    def __init__(self):
        self.area = {}
        self.pins = {}           # master -> {pin: direction}
        self.blocks = set()


def read_lef(library, path):
    macro = pin = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                library.pins.setdefault(macro, {})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                try:
                    library.area[macro] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise TableError(f"{path}:{number}: cannot parse line {line.rstrip()!r}")
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                library.blocks.add(macro)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                library.pins[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if macro not in library.area:
                    raise TableError(f"{path}: macro {macro} has no SIZE")
                macro = None


def read_library(flow_home, lane_lef):
    library = Library()
    kit = os.path.join(flow_home, "platforms", "asap7", "lef")
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_128x64.lef", "fakeram_32x46.lef"):
        read_lef(library, os.path.join(kit, name))
    read_lef(library, lane_lef)
    return library


# ---- Layout -----------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_components(path):
    components = {}
    inside = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                return components
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    raise TableError(f"{path}:{number}: cannot parse line {line.rstrip()!r}")
                components[unescape(words[1])] = words[2]
    raise TableError(f"{path}: no complete COMPONENTS section")


def read_routes(path, wanted):
    # Routed length by layer of each wanted net, in um. Every element of a
    # wanted net's wiring must be a two-point segment, a via or a patch.
    lengths = {}
    with open(need(path)) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise TableError(f"{path}: no complete NETS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        raise TableError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    segment = re.compile(r"(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)$")
    single = re.compile(r"(\S+) \( -?\d+ -?\d+(?: -?\d+)? \) (?:\S+|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))$")
    for statement in text[start:end].split(";\n"):
        header = statement.strip()
        if header.endswith(";"):
            header = header[:-1].rstrip()
        if not header.startswith("- "):
            continue
        name = unescape(header.split(None, 2)[1])
        if name not in wanted:
            continue
        layers = collections.Counter()
        routed = header.find("+ ROUTED")
        if routed >= 0:
            body = header[routed + len("+ ROUTED"):]
            body = re.split(r"\n\s*\+ (?!ROUTED)", body)[0]
            for element in re.split(r"\n\s*NEW ", body.strip()):
                element = element.strip()
                match = segment.match(element)
                if match:
                    layer, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    layers[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / scale
                elif not single.match(element):
                    raise TableError(f"{path}: net {name}: cannot parse wiring {element!r}")
        lengths[name] = layers
    missing = sorted(wanted - set(lengths))
    if missing:
        raise TableError(f"{path}: {len(missing)} nets not in the NETS section, e.g. {missing[:3]}")
    return lengths


# ---- Level at one stage -----------------------------------------------------
class Level:
    pass


def load_level(name, stage, folder, library, twin):
    level = Level()
    level.name, level.stage, level.folder = name, stage, folder
    files = {"synthesis": "synth.v", "placement": "placed.v", "final": "final.v"}
    path = os.path.join(folder, files[stage])

    def cell_pins(instance, master):
        # A LEF view names every bus bit as a pin of its own.
        directions = library.pins.get(master)
        if directions is None:
            raise TableError(f"{path}: no view of cell {master} ({instance})")

        def direction(pin, bit):
            if directions.get(bit) not in ("input", "output"):
                raise TableError(f"{path}: no direction for pin {bit} of {master} ({instance})")
            return directions[bit]
        return direction

    level.netlist = flatten(path, cell_pins, name)
    cells = level.netlist.cells
    if stage != "synthesis":
        # The layout and its netlist must hold the same cells.
        path = os.path.join(folder, "placed.def" if stage == "placement" else "final.def")
        components = read_components(path)
        only_def = [c for c in components if c not in cells]
        only_v = [c for c in cells if c not in components]
        if only_def or only_v:
            raise TableError(f"{path}: {len(only_def)} components not in the netlist, {len(only_v)} cells"
                             f" not in the layout, e.g. {(only_def + only_v)[:3]}")
        for instance, master in components.items():
            if cells[instance] != master:
                raise TableError(f"{path}: {instance} is {master} in the layout, {cells[instance]} in the netlist")
    for instance, master in cells.items():
        if master not in library.area:
            raise TableError(f"{folder}: no view of cell {master} ({instance})")
    level.area = {}
    for instance, master in cells.items():
        twin_of = TWIN_SOURCE.match(master) if twin else None
        if twin_of:
            master = f"SDFHx{twin_of.group(1)}_ASAP7_75t_{twin_of.group(2)}"
            if master not in library.area:
                master = cells[instance]
        level.area[instance] = library.area[master]
    level.rules = [(re.compile(p), u) for p, u in (LANE_UNITS if name == "tiac_lane" else TOP_UNITS)]
    level.library = library
    find_clock_tree(level)
    assign_units(level)
    level.cell_class = {i: class_of(level, i, m) for i, m in cells.items()}
    return level


def find_clock_tree(level):
    netlist = level.netlist
    cells = netlist.cells
    level.clock_tree = set()
    stack = [port for port in CLOCK_PORTS if port in netlist.ports]
    if "core_clk" not in stack:
        raise TableError(f"{level.folder}: no core_clk port in {level.name}")
    seen = set()
    while stack:
        net = stack.pop()
        for instance, pin in netlist.loads.get(net, ()):
            if instance is None or instance in seen or not is_std(cells[instance]):
                continue
            name = base(cells[instance])
            if GATE.match(name) and pin == "CLK" or BUFFER.match(name) and not name.startswith("HB"):
                seen.add(instance)
                if not GATE.match(name):
                    level.clock_tree.add(instance)
                stack += outputs_of(netlist, instance)
    for instance, master in cells.items():
        name = base(master)
        if (is_std(master) and CLOCK_NAME.search(leaf(instance)) and BUFFER.match(name)
                and not SPARE_NAME.match(leaf(instance))):
            level.clock_tree.add(instance)


def assign_units(level):
    netlist = level.netlist
    cells = netlist.cells
    candidates = [instance for instance, master in cells.items()
                  if not SPARE_NAME.match(leaf(instance)) and not PHYSICAL.match(base(master))]
    level.named_unit = name_units(candidates, level.rules, cells, f"{level.folder} ({level.stage}): ")

    def special(instance, master):
        if SPARE_NAME.match(leaf(instance)):
            return "stop"
        # A lane pin at the top ends the search without a unit.
        if not is_std(master) and level.named_unit.get(instance) == "lanes":
            return "edge"
        return None

    def cone(start, forward):
        # Where only lane pins and ports are met, the cell is on a lane pin or port net.
        return cone_unit(netlist, start, forward, level.clock_tree, lambda other: level.named_unit[other],
                         special, EDGE_UNIT)

    level.unit = {}
    level.traced = 0
    for instance, master in cells.items():
        if PHYSICAL.match(base(master)):
            continue
        if SPARE_NAME.match(leaf(instance)):
            unit = SPARE_UNIT
        elif instance in level.clock_tree:
            unit = CLOCK_UNIT
        elif instance in level.named_unit:
            unit = level.named_unit[instance]
        else:
            forward = cone(instance, True)
            backward = cone(instance, False) if forward in (None, EDGE_UNIT) else None
            unit = backward if backward not in (None, EDGE_UNIT) else forward or backward or OPEN_UNIT
            level.traced += 1
        level.unit[instance] = unit
    level.unit_order = []
    for _, unit in level.rules:
        if unit not in level.unit_order and unit != "lanes":
            level.unit_order.append(unit)
    level.unit_order += [CLOCK_UNIT, SPARE_UNIT, EDGE_UNIT, OPEN_UNIT]


def class_of(level, instance, master):
    if not is_std(master):
        return MACRO_CLASS
    name = base(master)
    short = leaf(instance)
    if PHYSICAL.match(name):
        return PHYSICAL_CLASS
    if SPARE_NAME.match(short):
        return "spare cells"
    if instance in level.clock_tree:
        return "clock tree buffers"
    if GATE.match(name):
        return "clock gates"
    if LOCKUP_NAME.match(short):
        return "scan lockup latches"
    if LATCH.match(name):
        return "latches"
    if FLOP.match(name):
        return "flops"
    # Port buffers built from delay cells count as delay cells, as in the
    # hold cell count.
    if HOLD_NAME.search(short) or name.startswith("HB"):
        return "hold and delay cells"
    if PORT_NAME.match(short):
        return "port buffers"
    if REPAIR_NAME.match(short):
        return "repair buffers"
    if BUFFER.match(name):
        # Buffers and inverters under a flow name were added by repair.
        if SYNTH_NAME.match(short) or instance.startswith("u_"):
            return "synthesis buffers and inverters"
        return "repair buffers"
    return "combinational"


# ---- Tables -----------------------------------------------------------------
def totals(level, key):
    area = collections.defaultdict(float)
    count = collections.Counter()
    for instance, master in level.netlist.cells.items():
        group = key(instance)
        area[group] += level.area[instance]
        count[group] += 1
    return area, count


def own_area(level):
    return sum(level.area[i] for i, c in level.cell_class.items() if c not in (MACRO_CLASS, PHYSICAL_CLASS))


def stage_tables(name, levels, signoff_area, floorplan_area, hold_count):
    synthesis, placement, final = (levels[stage] for stage in STAGES)
    own = {stage: own_area(levels[stage]) for stage in STAGES}

    # Sign-off counts every standard cell of the final layout but tap and fill.
    gap = own["final"] - signoff_area
    if abs(gap) > TOLERANCE_UM2:
        raise TableError(f"{name}: final cell area {own['final']:.3f} um2 differs from sign-off's"
                         f" cell_area_um2 {signoff_area:.3f} by {gap:+.3f} um2")
    holds = sum(1 for c in final.cell_class.values() if c == "hold and delay cells")
    if holds != hold_count:
        raise TableError(f"{name}: {holds} hold and delay cells in the final layout, {hold_count} in the"
                         " hold cell count")
    gap_floorplan = own["synthesis"] - floorplan_area
    if abs(gap_floorplan) > 0.03:
        raise TableError(f"{name}: synthesized cell area at scan-twin size {own['synthesis']:.3f} um2 differs"
                         f" from the floorplan's {floorplan_area:.2f} um2")

    rows = []
    areas = {stage: totals(levels[stage], lambda i, level=levels[stage]: level.cell_class[i]) for stage in STAGES}
    for cls in CLASSES:
        row = [cls]
        for stage in STAGES:
            area, count = areas[stage]
            row += [f"{count[cls]:,}", um2(area[cls])]
        rows.append(row)
    row = ["all cells"]
    for stage in STAGES:
        area, count = areas[stage]
        row += [f"{sum(count[c] for c in CLASSES):,}", um2(own[stage])]
    rows.append(row)
    for cls in (MACRO_CLASS, PHYSICAL_CLASS):
        row = [cls + " (not counted)"]
        for stage in STAGES:
            area, count = areas[stage]
            row += [f"{count[cls]:,}", um2(area[cls])]
        rows.append(row)
    header = ["class", "synth cells", "synth um2", "placed cells", "placed um2", "final cells", "final um2"]
    print_block(f"{name}: cell area by class at synthesis, placement and the final layout.", header, rows, [
        "Synthesis counts every flop at its scan twin's size (DFFHQNxN as SDFHxN), as the floorplan"
        f" does: {um2(own['synthesis'])} um2 against the floorplan report's {floorplan_area:,.2f} um2.",
        f"The final sum is {um2(own['final'])} um2 against sign-off's cell_area_um2 of"
        f" {signoff_area:,.2f} um2 ({gap:+.3f} um2). Both leave out tap and fill cells and macros.",
        f"Hold and delay cells are those of the hold cell count ({hold_count} in reports/hold_cells.txt),"
        " port buffers built from delay cells among them.",
    ])

    rows = []
    areas = {stage: totals(levels[stage], lambda i, level=levels[stage]: "-" if level.cell_class[i] in
                           (MACRO_CLASS, PHYSICAL_CLASS) else level.unit[i]) for stage in STAGES}
    for unit in final.unit_order:
        row = [unit]
        for stage in STAGES:
            area, count = areas[stage]
            row += [f"{count[unit]:,}", um2(area[unit])]
        rows.append(row)
    row = ["all cells"]
    for stage in STAGES:
        area, count = areas[stage]
        own_count = sum(count[u] for u in final.unit_order)
        own_unit = sum(area[u] for u in final.unit_order)
        if abs(own_unit - own[stage]) > TOLERANCE_UM2:
            raise TableError(f"{name} ({stage}): units add up to {own_unit:.3f} um2, classes to {own[stage]:.3f} um2")
        row += [f"{own_count:,}", um2(own_unit)]
    rows.append(row)
    header = ["unit", "synth cells", "synth um2", "placed cells", "placed um2", "final cells", "final um2"]
    traced = ", ".join(f"{levels[stage].traced:,} at {stage}" for stage in STAGES)
    print_block(f"{name}: cell area by unit at synthesis, placement and the final layout.", header, rows, [
        "Registers, latches, clock gates and SRAMs take their unit from their name. Other cells follow"
        " their outputs forward through logic to the first depth that reaches registers and take the"
        " unit with most register pins there (ties alphabetical), failing that their inputs backward."
        + (" Lane pins stop the search at the top, so the top's cells take a unit of its own." if name == "tiac_top" else "")
        + f" Traced cells: {traced}. Cells that reach only lane pins and ports (scan chains from lane to"
        " lane, scan_in and test_mode) stand as lane pin and port nets.",
    ])

    rows = []
    area, count = totals(final, lambda i: (final.unit.get(i), final.cell_class[i]))
    for unit in final.unit_order:
        row = [unit]
        for cls in CLASSES:
            value = area.get((unit, cls), 0.0)
            row.append("-" if not value else f"{value:.1f}")
        rows.append(row)
    short = ["flops", "gates", "latch", "lockup", "comb", "syn buf", "port buf", "repair", "clk tree",
             "hold", "spare"]
    print_block(f"{name}: final cell area (um2) by unit and class.", ["unit"] + short, rows)
    return own


# ---- Lane flops by stage ----------------------------------------------------
def flop_groups(level):
    groups = collections.OrderedDict()
    rules = [(re.compile(p), s) for p, s in LANE_STAGES]
    cells = level.netlist.cells
    for instance in sorted(cells):
        name = base(cells[instance])
        if not is_std(cells[instance]) or not FLOP.match(name) or SPARE_NAME.match(leaf(instance)):
            continue
        register = re.sub(r"\$_\w+_$", "", instance)
        stage = "-"
        for pattern, rule in rules:
            match = pattern.match(register)
            if match:
                stage = rule if isinstance(rule, int) else rule[0] + rule[1] * int(match.group(1))
                break
        if stage == "-" and level.unit[instance].startswith("datapath"):
            raise TableError(f"tiac_lane: datapath register {register} has no pipeline stage rule")
        bit = re.match(r"^(.*)\[(\d+)\]$", register)
        word = bit.group(1) if bit else register
        label = re.sub(r"\[\d+\]$", "[*]", word) if word.endswith("]") and "pipe" not in word else word
        label = re.sub(r"u_(early|late)\.", "u_{early,late}.", label)
        label = re.sub(r"(pipe|partial_high|g_group)\[\d+\]", r"\1[*]", label) if stage == "-" else label
        key = (stage, label)
        unit = "datapath samples" if "u_{early,late}" in label else level.unit[instance]
        entry = groups.setdefault(key, {"unit": unit, "words": collections.Counter(), "area": 0.0})
        entry["words"][word] += 1
        entry["area"] += level.area[instance]
    return groups


def stage_order(key):
    stage, label = key
    return (stage if isinstance(stage, int) else 99, label)


def flop_tables(level, final):
    groups = flop_groups(level)
    final_count = sum(1 for i, c in final.cell_class.items() if c == "flops")
    rows = []
    by_stage = collections.defaultdict(lambda: [0, 0.0])
    for key in sorted(groups, key=stage_order):
        stage, label = key
        entry = groups[key]
        widths = sorted(set(entry["words"].values()))
        width = str(widths[0]) if len(widths) == 1 else f"{widths[0]}-{widths[-1]}"
        flops = sum(entry["words"].values())
        rows.append([str(stage), label, entry["unit"], width, len(entry["words"]), flops, f"{entry['area']:.2f}"])
        row_key = stage if isinstance(stage, int) else entry["unit"]
        by_stage[row_key][0] += flops
        by_stage[row_key][1] += entry["area"]
    total = sum(v[0] for v in by_stage.values())
    if total != final_count:
        raise TableError(f"tiac_lane: {total} flops at synthesis but {final_count} in the final layout's"
                         " flop class (spares apart)")
    print_block("tiac_lane: flops by register group, at synthesis with scan-twin area. Stage numbers are those"
                " of the specification's pipeline table; '-' is outside the sample pipeline.",
                ["stage", "register group", "unit", "width", "words", "flops", "um2"], rows, [
                    "Width counts the bits that synthesis kept in each word; words counts the registers"
                    " of the group (the two samples' copies apart).",
                ])
    rows = []
    for stage in sorted(by_stage, key=lambda s: (0, s) if isinstance(s, int) else (1, s)):
        flops, area = by_stage[stage]
        rows.append([f"stage {stage}" if isinstance(stage, int) else stage, flops, f"{area:.2f}",
                     f"{100.0 * flops / total:.1f}"])
    rows.append(["all flops", total, f"{sum(v[1] for v in by_stage.values()):.2f}", "100.0"])
    print_block("tiac_lane: flops by pipeline stage, then by unit outside the pipeline.",
                ["stage or unit", "flops", "um2", "share %"], rows)


# ---- Top net groups ---------------------------------------------------------
GROUP_ORDER = [
    "S1 to S2 copies", "raw broadcast, S2 copies to lanes", "lane outputs to merge", "neighbour returns",
    "configuration: ctl", "configuration: rsp", "configuration: scan", "configuration: reset",
    "configuration: other", "ADC pins to S1", "DDC register to pins", "top logic",
]
INSERTED = ("repair buffers", "port buffers", "hold and delay cells")


def pass_through(level, instance):
    master = level.netlist.cells[instance]
    return (is_std(master) and BUFFER.match(base(master)) and instance not in level.clock_tree
            and not SPARE_NAME.match(leaf(instance)))


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def net_trees(level):
    netlist = level.netlist
    trees = []
    for net, (driver, pin) in netlist.driver.items():
        if driver is not None and pass_through(level, driver):
            continue
        if driver is None and pin in CLOCK_PORTS or driver in level.clock_tree:
            continue
        if driver is not None and GATE.match(base(netlist.cells[driver])):
            continue
        nets, cells, sinks = [net], [], []
        front = [net]
        while front:
            following = []
            for current in front:
                for load, load_pin in netlist.loads.get(current, ()):
                    if load is not None and pass_through(level, load):
                        cells.append(load)
                        for out in outputs_of(netlist, load):
                            nets.append(out)
                            following.append(out)
                    else:
                        sinks.append((load, load_pin))
            front = following
        trees.append({"source": (driver, pin), "nets": nets, "cells": cells, "sinks": sinks})
    return trees


def group_of(level, tree):
    cells = level.netlist.cells
    driver, pin = tree["source"]
    unit = level.unit.get(driver) if driver is not None else None
    if driver is not None and unit == "lanes":
        name = pin_base(pin)
        if name in ("corr_data", "corr_valid"):
            return "lane outputs to merge"
        if name.startswith("rsp_"):
            return "configuration: rsp"
        if name == "scan_out":
            return "configuration: scan"
        return "configuration: other"
    lane_pins = [pin_base(p) for i, p in tree["sinks"] if i is not None and level.unit.get(i) == "lanes"]
    if lane_pins:
        if any(p in ("raw_data", "raw_valid") for p in lane_pins):
            return "raw broadcast, S2 copies to lanes"
        if any(p in ("nbr_data", "nbr_valid") for p in lane_pins):
            return "neighbour returns"
        if any(p.startswith("ctl_") for p in lane_pins):
            return "configuration: ctl"
        if "rst_n" in lane_pins:
            return "configuration: reset"
        if any(p in ("scan_in", "scan_en", "test_mode") for p in lane_pins):
            return "configuration: scan"
        return "configuration: other"
    sink_units = {level.unit.get(i) for i, p in tree["sinks"] if i is not None}
    if unit in ("S1 pin register", "S1 hold latches") and "S2 copies" in sink_units:
        return "S1 to S2 copies"
    if driver is None and pin_base(pin) in ("adc_data", "adc_valid"):
        return "ADC pins to S1"
    if any(i is None and pin_base(p) in ("ddc_data", "ddc_valid") for i, p in tree["sinks"]):
        return "DDC register to pins"
    return "top logic"


def receiving_pins(level, tree):
    pins = []
    for instance, pin in tree["sinks"]:
        if instance is None:
            pins.append(pin)
            continue
        master = level.netlist.cells[instance]
        if level.unit.get(instance) == "lanes":
            pins.append(f"{instance}/{pin}")
        elif is_std(master) and (FLOP.match(base(master)) or LATCH.match(base(master))) and pin == "D":
            pins.append(f"{instance}/{pin}")
    return pins


def top_groups(level):
    groups = {name: {"trees": 0, "buffered": 0, "nets": [], "cells": collections.Counter(), "area": 0.0,
                     "kinds": collections.Counter(), "pins": [], "sources": collections.defaultdict(lambda: [0, 0, 0.0])}
              for name in GROUP_ORDER}
    for tree in net_trees(level):
        group = groups[group_of(level, tree)]
        inserted = [c for c in tree["cells"] if level.cell_class[c] in INSERTED]
        driver = tree["source"][0]
        source = group["sources"]["ports" if driver is None else level.unit.get(driver, "-")]
        source[0] += 1
        source[1] += len(inserted)
        source[2] += sum(level.area[c] for c in inserted)
        group["trees"] += 1
        group["buffered"] += bool(inserted)
        group["nets"] += tree["nets"]
        for cell in inserted:
            group["cells"][base(level.netlist.cells[cell])] += 1
            group["kinds"][level.cell_class[cell]] += 1
            group["area"] += level.area[cell]
        group["synthesis_cells"] = group.get("synthesis_cells", 0) + len(tree["cells"]) - len(inserted)
        group["pins"] += receiving_pins(level, tree)
    counted = sum(sum(g["kinds"].values()) for g in groups.values())
    expected = sum(1 for i, c in level.cell_class.items() if c in INSERTED and pass_through(level, i))
    if counted != expected:
        raise TableError(f"tiac_top: {counted} inserted buffers found on net trees, {expected} in the layout")
    return groups


def sta_name(pin):
    # Bus bits of ports and lane pins are matched as they are.
    if "/" not in pin:
        return pin
    return re.sub(r"([\[\]])", r"\\\1", pin.rsplit("/", 1)[0]) + "/" + pin.rsplit("/", 1)[1]


def run_arrivals(groups, command, work, environment):
    pins_path = os.path.join(work, "top_receiving_pins.tsv")
    out_path = os.path.join(work, "top_ff_arrival.tsv")
    log_path = os.path.join(work, "top_ff_arrival.log")
    with open(pins_path, "w") as handle:
        for name in GROUP_ORDER:
            for pin in sorted(set(groups[name]["pins"])):
                handle.write(f"{name}\t{pin}\t{sta_name(pin)}\n")
    if os.path.exists(out_path):
        os.remove(out_path)
    env = dict(os.environ, ARRIVAL_PINS=pins_path, ARRIVAL_OUT=out_path, **environment)
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command) + ["scripts/area_arrival.tcl"], env=env,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out_path):
        raise TableError(f"static timing at FF failed (exit {result.returncode}), see {log_path}")
    arrivals = {}
    with open(out_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError
                arrivals[fields[1]] = tuple(float(value) for value in fields[2:])
            except ValueError:
                raise TableError(f"{out_path}:{number}: cannot parse line {line.rstrip()!r}")
    return arrivals, out_path


def layer_text(layers):
    total = sum(layers.values())
    if not total:
        return "-"
    parts = [f"{layer} {100.0 * value / total:.0f}%" for layer, value in
             sorted(layers.items(), key=lambda item: (-item[1], item[0])) if value / total >= 0.05]
    return ", ".join(parts)


def group_tables(level, groups, routes, arrivals, arrival_path):
    rows = []
    for name in GROUP_ORDER:
        group = groups[name]
        count = sum(group["kinds"].values())
        rows.append([name, f"{group['trees']:,}", f"{group['buffered']:,}", f"{count:,}",
                     f"{group['kinds']['repair buffers']:,}", f"{group['kinds']['port buffers']:,}",
                     f"{group['kinds']['hold and delay cells']:,}", f"{group['area']:.2f}"])
    all_count = sum(sum(g["kinds"].values()) for g in groups.values())
    rows.append(["all groups", f"{sum(g['trees'] for g in groups.values()):,}",
                 f"{sum(g['buffered'] for g in groups.values()):,}", f"{all_count:,}",
                 f"{sum(g['kinds']['repair buffers'] for g in groups.values()):,}",
                 f"{sum(g['kinds']['port buffers'] for g in groups.values()):,}",
                 f"{sum(g['kinds']['hold and delay cells'] for g in groups.values()):,}",
                 f"{sum(g['area'] for g in groups.values()):.2f}"])
    print_block("tiac_top: inserted buffers of the final layout by net group. A net tree runs from its"
                " driver through every buffer, inverter and delay cell to its receiving pins.",
                ["group", "trees", "buffered", "inserted", "repair", "port", "hold/delay", "um2"], rows, [
                    "Inserted cells are repair buffers (rebuffer, split, wire, max_, load_slew and buffers"
                    " under a flow name), port buffers (port_buffer_, input, output) and hold and delay cells"
                    " (hold, _delay_, HB cells); synthesized inverters on a tree are passed through but"
                    " not counted.",
                ])

    rows = []
    for name in GROUP_ORDER:
        group = groups[name]
        if not group["cells"]:
            continue
        sizes = ", ".join(f"{cell} {count}" for cell, count in
                          sorted(group["cells"].items(), key=lambda item: (-item[1], item[0])))
        rows.append([name, sizes])
    print_block("tiac_top: inserted cells of each group by size.", ["group", "cells"], rows)

    sources = groups["top logic"]["sources"]
    rows = [[unit, f"{value[0]:,}", f"{value[1]:,}", f"{value[2]:.2f}"]
            for unit, value in sorted(sources.items(), key=lambda item: (-item[1][2], item[0])) if value[1]]
    print_block("tiac_top: trees of the group 'top logic' by the unit of their driver.",
                ["driver unit", "trees", "inserted", "um2"], rows)

    rows = []
    for name in GROUP_ORDER:
        group = groups[name]
        layers = collections.Counter()
        for net in group["nets"]:
            layers.update(routes[net])
        length = sum(layers.values())
        pins = sorted(set(group["pins"]))
        missing = [pin for pin in pins if pin not in arrivals]
        if missing:
            raise TableError(f"{arrival_path}: no arrival for {len(missing)} pins of {name}, e.g. {missing[:3]}")
        timed = [arrivals[pin] for pin in pins if all(abs(v) < 1e20 for v in arrivals[pin][:2])]
        untimed = len(pins) - len(timed)
        if pins and not timed:
            arrival = ("untimed", "untimed", "-")
        elif not pins:
            arrival = ("-", "-", "-")
        else:
            slacks = [t[2] for t in timed if abs(t[2]) < 1e20]
            arrival = (f"{min(t[0] for t in timed):.1f}", f"{max(t[1] for t in timed):.1f}",
                       f"{min(slacks):.1f}" if slacks else "-")
        rows.append([name, f"{len(group['nets']):,}", f"{length:,.0f}",
                     f"{length / len(group['nets']):.1f}" if group["nets"] else "-", layer_text(layers),
                     f"{len(pins):,}", f"{untimed:,}", *arrival])
    print_block("tiac_top: route length and layers of each group's nets (final.def) and arrival at FF at"
                " the receiving pins (lane input pins, register data pins and output ports), in ps from the"
                " clock source.",
                ["group", "nets", "route um", "um/net", "layers", "pins", "untimed", "FF min", "FF max",
                 "min slack"], rows, [
                    "Arrival is the earliest and latest of rise and fall over the group's pins, from the"
                    " router's static timing on final.odb with final.spef, the FF corner alone and the lanes"
                    " read through their FF views. Min slack is the worst hold slack at those pins, where"
                    " the lane view or the register has a check. Pins that no clock reaches are left out of"
                    " the figures and counted as untimed. Flops and latches receive at D; scan inputs count in the"
                    " scan group at the lanes' pins only.",
                ])


# ---- Main -------------------------------------------------------------------
def read_signoff(path):
    try:
        with open(need(path)) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: cannot parse ({error})")
    figures = report.get("figures") or {}
    if not isinstance(figures.get("cell_area_um2"), (int, float)):
        raise TableError(f"{path}: no cell_area_um2 figure")
    return report.get("top"), report.get("verdict"), figures["cell_area_um2"]


def read_hold_count(path):
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "hold_delay_cells" and words[1].isdigit():
                return int(words[1])
    raise TableError(f"{path}: no hold_delay_cells line")


def read_floorplan(path, keys):
    values = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if len(words) != 2:
                    raise ValueError
                values[words[0]] = float(words[1])
            except ValueError:
                raise TableError(f"{path}:{number}: cannot parse line {line.rstrip()!r}")
    missing = [key for key in keys if key not in values]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Cell area of both levels by unit, class and stage.")
    parser.add_argument("build", help="build folder with flow/ and signoff/ of one run")
    parser.add_argument("--work", required=True, help="folder for the timing inputs and outputs")
    parser.add_argument("--timing-command", required=True, help="command that runs the router's Tcl")
    parser.add_argument("--lane-signoff", default="signoff/tiac_lane_full")
    parser.add_argument("--top-signoff", default="signoff/tiac_top_full")
    arguments = parser.parse_args()

    start = time.time()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lane_folder = os.path.join(arguments.build, "flow", "tiac_lane")
    top_folder = os.path.join(arguments.build, "flow", "tiac_top")
    views = os.path.join(lane_folder, "views")
    tables = io.StringIO()
    try:
        os.makedirs(arguments.work, exist_ok=True)
        library = read_library(flow_home, os.path.join(views, "tiac_lane.lef"))
        signoff = {}
        for name, folder in (("tiac_lane", arguments.lane_signoff), ("tiac_top", arguments.top_signoff)):
            path = os.path.join(arguments.build, folder, "report.json")
            top, verdict, area = read_signoff(path)
            if top != name:
                raise TableError(f"{path}: report is for {top}, not {name}")
            signoff[name] = (area, verdict, path)

        # Lane tables come first, so a bad lane input stops the run early.
        lane = {stage: load_level("tiac_lane", stage, lane_folder, library, stage == "synthesis") for stage in STAGES}
        lane_plan = read_floorplan(os.path.join(lane_folder, "floorplan.rpt"), ["cell_area_um2"])
        with contextlib.redirect_stdout(tables):
            print(f"Cell area of {arguments.build} (flow/tiac_lane, flow/tiac_top), sign-off reports"
                  f" {signoff['tiac_lane'][2]} ({signoff['tiac_lane'][1]}) and {signoff['tiac_top'][2]}"
                  f" ({signoff['tiac_top'][1]}). Areas in um2.")
            print()
            print()
            stage_tables("tiac_lane", lane, signoff["tiac_lane"][0], lane_plan["cell_area_um2"],
                         read_hold_count(os.path.join(lane_folder, "reports", "hold_cells.txt")))
            flop_tables(lane["synthesis"], lane["final"])

        top = {stage: load_level("tiac_top", stage, top_folder, library, stage == "synthesis") for stage in STAGES}
        bands = ["south_area_um2", "north_area_um2", "west_area_um2"]
        top_plan = read_floorplan(os.path.join(top_folder, "floorplan.rpt"), bands)
        groups = top_groups(top["final"])
        wanted = {net for group in groups.values() for net in group["nets"]}
        routes = read_routes(os.path.join(top_folder, "final.def"), wanted)
        arrivals, arrival_path = run_arrivals(groups, arguments.timing_command, arguments.work, {
            "DATABASE": os.path.join(top_folder, "final.odb"),
            "SPEF_IN": os.path.join(top_folder, "final.spef"),
            "EXTRA_LEFS": os.path.join(views, "tiac_lane.lef"),
            "EXTRA_LIB_FF": os.path.join(views, "tiac_lane_ff.lib"),
            "SDC_FUNC": "constraints/tiac_top_func.sdc",
        })
        with contextlib.redirect_stdout(tables):
            stage_tables("tiac_top", top, signoff["tiac_top"][0], sum(top_plan[band] for band in bands),
                         read_hold_count(os.path.join(top_folder, "reports", "hold_cells.txt")))
            group_tables(top["final"], groups, routes, arrivals, arrival_path)
    except TableError as error:
        print(f"area_table: error: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(tables.getvalue())
    print(f"area_table: {time.time() - start:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
