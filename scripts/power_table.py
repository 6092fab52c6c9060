#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py: sign-off power of one level split into tables
# ----------------------------------------------------------------------------

import argparse
import collections
import contextlib
import glob
import io
import json
import os
import re
import sys
import time

from netlist_reader import (
    BUFFER, CLOCK_NAME, CLOCK_PORTS, FLOP, GATE, HOLD_NAME, LATCH, LOCKUP_NAME, PHYSICAL, PORT_NAME,
    SPARE_NAME, STD_CELL, SYNTH_NAME, TableError, base, cone_unit, flatten, name_units, need, outputs_of,
    print_block)

# ---- Unit rules -------------------------------------------------------------
# First match on the flattened instance name wins. Every register, latch,
# clock gate and macro must match one rule.
LANE_UNITS = [
    (r"u_capture\..*u_sram$",                        "capture SRAMs"),
    (r"u_coef\..*u_sram$",                           "coefficient SRAM"),
    (r"u_datapath\.(input_|window_|previous_valid)", "window"),
    (r"u_datapath\.(.*u_derivative|g_tap)",          "derivative"),
    (r"u_datapath\..*\.u_(gain|skew)\.",             "product"),
    (r"u_datapath\.",                                "correction"),
    (r"u_estimator\.",                               "estimator"),
    (r"u_capture\.",                                 "capture"),
    (r"u_coef\.",                                    "coefficient bank"),
    (r"u_ctrl\.",                                    "control"),
    (r"(lane_rst_n|scan_lockup_\d+$)",               "control"),
]

TOP_UNITS = [
    (r"u_lane\d+$",                                  "lanes"),
    (r"u_stream\.(pin_data|pin_valid|u_pin_hold\.)", "S1 and latches"),
    (r"u_stream\.(last_slot|last_valid)",            "S2 copies"),
    (r"u_stream\.(raw_data|raw_valid)",              "S2 copies"),
    (r"u_stream\.(merge_|ddc_)",                     "merge and DDC"),
    (r"u_stream\.(older_|nbr_)",                     "merge and DDC"),
    (r"u_loop\.",                                    "loop"),
    (r"u_executor\.",                                "executor"),
    (r"u_(decoder|emitter|cmd_fifo|resp_fifo|ctl_bus)\.", "configuration"),
    (r"u_\w+_rst_\w+/",                              "configuration"),
    (r"(lane_rst_n|scan_lockup_\d+$)",               "configuration"),
]

CLOCK_UNIT    = "clock network"
SPARE_UNIT    = "spare cells"
PHYSICAL_UNIT = "fill and tap"
OPEN_UNIT     = "unassigned"

# ---- Cell classes -----------------------------------------------------------
CLASSES = [
    "clock buffers and gates", "flops", "latches", "scan lockup latches",
    "hold and delay cells", "port buffers", "repair buffers", "spare cells",
    "macros", "physical", "logic",
]

STD_OUTPUTS   = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TIE           = re.compile(r"^TIE(HI|LO)")
REPAIR_NAME   = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|slew_eco|slew_buffer)")

VT_NAMES      = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FIXED_SRAM_MW = {"fakeram7_128x64": 3.0, "fakeram_32x46": 0.5}
QUIET_TOGGLE  = 0.05           # Q transitions per core_clk cycle
TOLERANCE_MW  = 0.01

FIGURES = [
    ("total",          "power_mw"),
    ("clock network",  "clock_power_mw"),
    ("sequential",     "sequential_power_mw"),
    ("combinational",  "combinational_power_mw"),
    ("macro",          "macro_power_mw"),
    ("internal",       "internal_power_mw"),
    ("switching",      "switching_power_mw"),
    ("leakage",        "leakage_power_mw"),
]


def leaf(name):
    return name.rsplit("/", 1)[-1]


# ---- Report -----------------------------------------------------------------
def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: cannot parse ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise TableError(f"{path}: no figures section")
    for _, key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise TableError(f"{path}: figure {key} missing")
    top = report.get("top")
    if top not in ("tiac_lane", "tiac_top"):
        raise TableError(f"{path}: unknown top {top!r}")
    return top, figures


# ---- Instance power ---------------------------------------------------------
def read_power(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise TableError(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(x) for x in fields[2:])
            except ValueError:
                raise TableError(f"{path}:{number}: cannot parse line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9:
                raise TableError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in power:
                raise TableError(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not power:
        raise TableError(f"{path}: no instances")
    return power


# ---- Activity ---------------------------------------------------------------
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        # The closing loop hands the values to the power engine; it holds no data.
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise TableError(f"{path}:{number}: cannot parse line {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if "core_clk" not in activity or activity["core_clk"][0] <= 0:
        raise TableError(f"{path}: no core_clk density")
    return activity


def pin_activity(activity, instance, pin):
    # Sign-off keys use '.' for the hierarchy separator '/'.
    return activity.get(instance.replace("/", ".") + "." + pin)


# ---- Liberty of macros ------------------------------------------------------
LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|(\w+)\s*:\s*"?([^";]*?)"?\s*;'
    r'|(\})', re.S)


def read_macros(folder):
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        raise TableError(f"no macro Liberty files in {os.path.join(folder, 'power')}")
    directions, clocks = {}, {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2)))
            elif match.group(5):
                if not stack:
                    raise TableError(f"{path}: unbalanced braces")
                stack.pop()
            elif stack and stack[-1][0] in ("pin", "bus"):
                cells = [name for kind, name in stack if kind == "cell"]
                if not cells:
                    continue
                pin = re.sub(r"\[\d+\]$", "", stack[-1][1])
                if match.group(3) == "direction":
                    directions.setdefault(cells[-1], {})[pin] = match.group(4)
                elif match.group(3) == "clock" and match.group(4) == "true":
                    clocks.setdefault(cells[-1], set()).add(pin)
        if stack:
            raise TableError(f"{path}: unbalanced braces")
    return directions, clocks


# ---- Netlist ----------------------------------------------------------------
def read_netlist(folder, macro_directions):
    path = need(os.path.join(folder, "layout", "final.v"))

    def cell_pins(instance, cell):
        # Liberty names a bus once, so a macro's bits take their bus's direction.
        def direction(pin, bit):
            if STD_CELL.match(cell):
                return "output" if pin in STD_OUTPUTS else "input"
            if cell not in macro_directions:
                raise TableError(f"{path}: cannot classify cell {cell} of {instance}")
            value = macro_directions[cell].get(pin)
            if value not in ("input", "output"):
                raise TableError(f"{path}: no direction for pin {pin} of macro {cell}")
            return value
        return direction

    return flatten(path, cell_pins)


# ---- Level ------------------------------------------------------------------
class Level:
    pass


def load_level(folder, lane_folder):
    level = Level()
    level.folder = folder
    level.top, level.figures = read_report(folder)
    level.power = read_power(folder)
    level.activity = read_activity(folder)
    directions, macro_clocks = read_macros(folder)
    level.netlist = netlist = read_netlist(folder, directions)
    level.macro_cells = set(directions)
    level.rules = [(re.compile(pattern), unit) for pattern, unit in
                   (LANE_UNITS if level.top == "tiac_lane" else TOP_UNITS)]

    # Power listing against netlist
    missing = [name for name in netlist.cells if name not in level.power]
    if missing:
        raise TableError(f"{folder}: {len(missing)} netlist instances without power, e.g. {missing[:5]}")
    for name, row in level.power.items():
        if name in netlist.cells:
            if netlist.cells[name] != row[0]:
                raise TableError(f"{folder}: {name} is {row[0]} in instances.tsv but {netlist.cells[name]} in final.v")
        elif not PHYSICAL.match(row[0]):
            raise TableError(f"{folder}: {name} ({row[0]}) has power but is not in final.v")
        if not STD_CELL.match(row[0]) and row[0] not in directions:
            raise TableError(f"{folder}: cannot classify cell {row[0]} of {name}")

    # Lane figure at the top
    level.lanes = sorted(name for name, cell in netlist.cells.items() if cell == "tiac_lane")
    level.lane_mw = 0.0
    if level.lanes:
        if lane_folder is None:
            raise TableError(f"{folder}: the top holds {len(level.lanes)} lanes; give the lane sign-off folder with --lane")
        lane_top, lane_figures = read_report(lane_folder)
        if lane_top != "tiac_lane":
            raise TableError(f"{lane_folder}: report is for {lane_top}, not tiac_lane")
        level.lane_mw = lane_figures["power_mw"]
        level.lane_folder = lane_folder

    level.frequency = level.activity["core_clk"][0] / 2
    find_clock_network(level, macro_clocks)
    assign_units(level)
    assign_classes(level)
    return level


def macro_added_mw(level, instance):
    cell = level.netlist.cells.get(instance) or level.power[instance][0]
    if cell == "tiac_lane":
        return level.lane_mw
    return FIXED_SRAM_MW.get(cell, 0.0)


def instance_mw(level, instance):
    return level.power[instance][4] + macro_added_mw(level, instance)


# ---- Clock network ----------------------------------------------------------
def find_clock_network(level, macro_clocks):
    netlist = level.netlist
    cells = netlist.cells

    def clock_pin(instance, pin):
        cell = cells[instance]
        if FLOP.match(base(cell)) or LATCH.match(base(cell)):
            return pin == "CLK"
        return re.sub(r"\[\d+\]$", "", pin) in macro_clocks.get(cell, ())

    def trace(nets, gated):
        # Buffers, inverters and gate CLK pins pass the clock on.
        network, sinks = [], []
        stack = [(net, gated) for net in nets]
        seen = set()
        while stack:
            net, behind_gate = stack.pop()
            for instance, pin in netlist.loads.get(net, ()):
                if instance is None:
                    continue
                name = base(cells[instance])
                if GATE.match(name) and pin == "CLK" or BUFFER.match(name) and STD_CELL.match(cells[instance]):
                    if instance in seen:
                        continue
                    seen.add(instance)
                    network.append(instance)
                    through_gate = behind_gate or bool(GATE.match(name))
                    stack += [(out, through_gate) for out in outputs_of(netlist, instance)]
                elif clock_pin(instance, pin):
                    sinks.append((instance, behind_gate))
        return network, sinks

    level.clock_roots = []
    level.clock_network = set()
    level.ungated = set()
    level.clocked = set()
    for port, direction in sorted(netlist.ports.items()):
        if direction != "input":
            continue
        network, sinks = trace([port], False)
        if port in CLOCK_PORTS or sinks:
            level.clock_roots.append(port)
            level.clock_network.update(network)
            for instance, behind_gate in sinks:
                level.clocked.add(instance)
                if not behind_gate:
                    level.ungated.add(instance)
    if "core_clk" not in level.clock_roots:
        raise TableError(f"{level.folder}: no core_clk input port")

    for instance, cell in cells.items():
        name = base(cell)
        if GATE.match(name):
            level.clock_network.add(instance)
        elif (CLOCK_NAME.search(leaf(instance)) and STD_CELL.match(cell)
              and not FLOP.match(name) and not LATCH.match(name)):
            level.clock_network.add(instance)

    # Gate branches
    level.gates = []
    for instance in sorted(i for i in cells if GATE.match(base(cells[i]))):
        network, sinks = trace(outputs_of(netlist, instance), True)
        level.gates.append((instance, network, sinks))


# ---- Units ------------------------------------------------------------------
def assign_units(level):
    netlist = level.netlist
    cells = netlist.cells
    candidates = [instance for instance in level.power if not SPARE_NAME.match(leaf(instance))]
    level.named_unit = name_units(candidates, level.rules, cells)

    def register_unit(instance):
        if SPARE_NAME.match(leaf(instance)):
            return SPARE_UNIT
        return level.named_unit[instance]

    def cone(start, forward):
        return cone_unit(netlist, start, forward, level.clock_network, register_unit)

    level.unit = {}
    level.traced = set()
    for instance, row in level.power.items():
        if SPARE_NAME.match(leaf(instance)):
            unit = SPARE_UNIT
        elif instance in level.clock_network:
            unit = CLOCK_UNIT
        elif PHYSICAL.match(row[0]):
            unit = PHYSICAL_UNIT
        elif instance in level.named_unit:
            unit = level.named_unit[instance]
        else:
            unit = cone(instance, True) or cone(instance, False) or OPEN_UNIT
            level.traced.add(instance)
        level.unit[instance] = unit

    level.unit_order = []
    for _, unit in level.rules:
        if unit not in level.unit_order:
            level.unit_order.append(unit)
    level.unit_order += [CLOCK_UNIT, SPARE_UNIT, PHYSICAL_UNIT, OPEN_UNIT]


# ---- Classes ----------------------------------------------------------------
def class_of(level, instance, cell):
    name = base(cell)
    short = leaf(instance)
    std = STD_CELL.match(cell)
    if not std:
        if cell in level.macro_cells:
            return "macros"
        raise TableError(f"cannot classify cell {cell} of {instance}")
    if instance in level.clock_network:
        return "clock buffers and gates"
    if SPARE_NAME.match(short):
        return "spare cells"
    if PHYSICAL.match(name) or TIE.match(name):
        return "physical"
    if LOCKUP_NAME.match(short):
        return "scan lockup latches"
    if LATCH.match(name):
        return "latches"
    if FLOP.match(name):
        return "flops"
    if HOLD_NAME.search(short):
        return "hold and delay cells"
    if PORT_NAME.match(short):
        return "port buffers"
    if REPAIR_NAME.match(short):
        return "repair buffers"
    if name.startswith("HB"):
        return "hold and delay cells"
    # Buffers and inverters under a flow name were added by repair.
    if BUFFER.match(name) and not SYNTH_NAME.match(short) and not short.startswith("u_"):
        return "repair buffers"
    return "logic"


def assign_classes(level):
    level.cell_class = {instance: class_of(level, instance, row[0]) for instance, row in level.power.items()}


# ---- Tables -----------------------------------------------------------------
def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.2f}"


def comparison_rows(after, before, names):
    rows = []
    for name in names:
        new = after.get(name)
        old = before.get(name)
        rows.append([
            name,
            "-" if old is None or old[0] is None else old[0],
            "-" if new is None or new[0] is None else new[0],
            "-" if old is None else mw(old[1]),
            "-" if new is None else mw(new[1]),
            "-" if old is None or new is None else f"{new[1] - old[1]:+.3f}",
        ])
    return rows


def show(title, first, main, other, names, total, notes=()):
    # Rows map name -> (cells or None, mW).
    if other is None:
        header = [first, "cells", "mW", "share %"]
        rows = [[name, "-" if main[name][0] is None else main[name][0], mw(main[name][1]),
                 share(main[name][1], total)] for name in names]
        if all(main[name][0] is None for name in names):
            header = [first, "mW", "share %"]
            rows = [[row[0], row[2], row[3]] for row in rows]
    else:
        header = [first, "cells before", "cells after", "mW before", "mW after", "diff mW"]
        rows = comparison_rows(main, other, names)
        if all(main[name][0] is None for name in names):
            header = [first, "mW before", "mW after", "diff mW"]
            rows = [[row[0], row[3], row[4], row[5]] for row in rows]
    print_block(title, header, rows, notes)


def split_rows(level):
    figures = level.figures
    rows = {label: (None, figures[key]) for label, key in FIGURES}
    cell_sum = sum(row[4] for row in level.power.values())
    fixed = sum(FIXED_SRAM_MW.get(row[0], 0.0) for row in level.power.values())
    lanes = level.lane_mw * len(level.lanes)
    rows["instance sum (instances.tsv)"] = (len(level.power), cell_sum)
    rows["fixed SRAM figure"] = (None, fixed)
    names = [label for label, _ in FIGURES] + ["instance sum (instances.tsv)", "fixed SRAM figure"]
    if level.lanes:
        label = f"lanes ({len(level.lanes)} x lane power_mw)"
        rows[label] = (len(level.lanes), lanes)
        rows["top's own (total - lanes)"] = (None, figures["power_mw"] - lanes)
        names += [label, "top's own (total - lanes)"]

    # Sign-off adds the SRAM figure and the lanes outside the instance listing.
    gap = figures["power_mw"] - cell_sum - lanes
    if abs(gap - fixed) > TOLERANCE_MW:
        raise TableError(f"{level.folder}: power_mw {figures['power_mw']:.3f} minus instance sum {cell_sum:.3f}"
                         f" and lanes {lanes:.3f} is {gap:.3f} mW, not the fixed SRAM figure {fixed:.3f} mW")
    macro_cells = sum(row[4] for row in level.power.values() if not STD_CELL.match(row[0]))
    macro_gap = figures["macro_power_mw"] - macro_cells - fixed - lanes
    if abs(macro_gap) > TOLERANCE_MW:
        raise TableError(f"{level.folder}: macro_power_mw {figures['macro_power_mw']:.3f} is not the macro"
                         f" instances {macro_cells:.3f} plus fixed SRAM figure {fixed:.3f} plus lanes {lanes:.3f}")
    check = cell_sum + fixed + lanes - figures["power_mw"]
    notes = [f"Check: instance sum + fixed SRAM figure + lanes - total = {check:+.4f} mW"
             f" (limit {TOLERANCE_MW} mW); macro figure - macro instances - fixed - lanes = {macro_gap:+.4f} mW."]
    return rows, names, notes


def grouped_rows(level, key):
    rows = collections.defaultdict(lambda: [0, 0.0])
    for instance, row in level.power.items():
        group = key(instance, row)
        rows[group][0] += 1
        rows[group][1] += instance_mw(level, instance)
    return {name: tuple(value) for name, value in rows.items()}


def unit_rows(level):
    rows = grouped_rows(level, lambda instance, row: level.unit[instance])
    for unit in level.unit_order:
        rows.setdefault(unit, (0, 0.0))
    return rows


def vt_of(instance, row):
    match = STD_CELL.match(row[0])
    if not match:
        return "macros"
    if PHYSICAL.match(match.group(1)):
        return "fill and tap (all Vt)"
    return VT_NAMES[match.group(2)]


VT_ORDER = ["RVT", "LVT", "SLVT", "fill and tap (all Vt)", "macros"]


def class_rows(level):
    rows = grouped_rows(level, lambda instance, row: level.cell_class[instance])
    for name in CLASSES:
        rows.setdefault(name, (0, 0.0))
    return rows


def vt_rows(level):
    rows = grouped_rows(level, vt_of)
    for name in VT_ORDER:
        rows.setdefault(name, (0, 0.0))
    return rows


def check_total(level, rows, names, what):
    total = sum(rows[name][1] for name in names)
    if abs(total - level.figures["power_mw"]) > TOLERANCE_MW:
        raise TableError(f"{level.folder}: {what} rows add up to {total:.3f} mW, not power_mw {level.figures['power_mw']:.3f}")


# ---- Gates and quiet flops --------------------------------------------------
def gate_tables(level):
    rows = []
    for instance, network, sinks in level.gates:
        enable = pin_activity(level.activity, instance, "ENA")
        if enable is None:
            raise TableError(f"{level.folder}: no activity for {instance}.ENA")
        branch_mw = level.power[instance][4] + sum(level.power[cell][4] for cell in network)
        rows.append([instance, level.named_unit.get(instance, "-"), f"{100.0 * enable[1]:.2f}",
                     len(sinks), len(network), mw(branch_mw)])
    if rows:
        print_block("Clock gates: enabled share (ENA duty), register clock pins behind each gate and power"
                    " of the gate with its clock buffers.",
                    ["gate", "unit", "enabled %", "clock pins", "buffers", "mW"], rows)
    else:
        print("Clock gates: none in this level.\n\n")

    rows = []
    for instance in sorted(i for i, cell in level.netlist.cells.items() if cell.startswith("fakeram")):
        duties = []
        for pin in ("ce_in", "we_in"):
            value = pin_activity(level.activity, instance, pin)
            if value is None:
                raise TableError(f"{level.folder}: no activity for {instance}.{pin}")
            duties.append(f"{100.0 * value[1]:.2f}")
        cell = level.netlist.cells[instance]
        rows.append([instance, level.unit[instance], *duties, mw(level.power[instance][4]), mw(FIXED_SRAM_MW[cell])])
    if rows:
        print_block("SRAMs: enabled share (ce_in duty) and we_in duty.",
                    ["SRAM", "unit", "ce_in duty %", "we_in duty %", "Liberty mW", "fixed mW"], rows)


def quiet_flops(level):
    clocked = collections.defaultdict(int)
    quiet = collections.defaultdict(lambda: [0, 0.0])
    missing = []
    for instance in level.ungated:
        cell = level.netlist.cells[instance]
        if not FLOP.match(base(cell)):
            continue
        unit = level.unit[instance]
        clocked[unit] += 1
        value = None
        for pin in ("Q", "QN"):
            value = value or pin_activity(level.activity, instance, pin)
        if value is None:
            missing.append(instance)
            continue
        if value[0] / level.frequency < QUIET_TOGGLE:
            quiet[unit][0] += 1
            quiet[unit][1] += level.power[instance][4]
    if missing:
        raise TableError(f"{level.folder}: no Q or QN activity for {len(missing)} flops, e.g. {sorted(missing)[:5]}")
    rows = [[unit, clocked[unit], quiet[unit][0], mw(quiet[unit][1])]
            for unit in level.unit_order if clocked[unit]]
    rows.append(["all", sum(clocked.values()), sum(v[0] for v in quiet.values()),
                 mw(sum(v[1] for v in quiet.values()))])
    print_block(f"Flops on the ungated clock tree whose Q toggles below {QUIET_TOGGLE} times a core_clk cycle"
                f" ({level.frequency / 1e6:.1f} MHz from the core_clk density), with their own power.",
                ["unit", "ungated flops", "quiet flops", "quiet mW"], rows,
                ["Unread registers are not computed by this script. Flops of the cfg_clk domain are"
                 " measured against core_clk cycles too."])


# ---- Main -------------------------------------------------------------------
def report_level(level, other):
    total = level.figures["power_mw"]
    print(f"Sign-off power of {level.top} from {level.folder}"
          + (f", lanes from {level.lane_folder}" if level.lanes else "")
          + (f", compared with {other.folder} (before)" if other else "") + ".")
    print()
    print()

    rows, names, notes = split_rows(level)
    other_rows = split_rows(other)[0] if other else None
    show("Sign-off split (report.json figures, shares of the total).", "figure", rows, other_rows, names, total, notes)

    rows = unit_rows(level)
    check_total(level, rows, level.unit_order, "unit")
    traced = [i for i in level.traced if level.unit[i] != OPEN_UNIT]
    open_cells = [i for i in level.power if level.unit[i] == OPEN_UNIT]
    notes = [
        "Cells without a unit name follow their outputs forward through logic, breadth first, to the first"
        " depth that reaches registers (flops, latches, gate ENA pins, macro inputs) and take the unit with"
        " most such pins there (ties alphabetical); failing that, their inputs backward the same way.",
        f"Traced: {len(traced)} cells, {mw(sum(instance_mw(level, i) for i in traced))} mW. Unassigned:"
        f" {len(open_cells)} cells, {mw(sum(instance_mw(level, i) for i in open_cells))} mW"
        f" ({share(sum(instance_mw(level, i) for i in open_cells), total)} %).",
        "Macro units hold the macro power with the fixed SRAM figure"
        + (" and the lane sign-off power" if level.lanes else "")
        + ", and the cells traced to the macro inputs.",
    ]
    if other:
        show("Power by unit.", "unit", rows, unit_rows(other), level.unit_order, total, notes)
    else:
        traced_count = collections.Counter(level.unit[i] for i in traced)
        macro_mw = collections.defaultdict(float)
        for instance, row in level.power.items():
            if not STD_CELL.match(row[0]):
                macro_mw[level.unit[instance]] += instance_mw(level, instance)
        table = [[unit, rows[unit][0], traced_count[unit], mw(macro_mw[unit]), mw(rows[unit][1]),
                  share(rows[unit][1], total)] for unit in level.unit_order]
        print_block("Power by unit.", ["unit", "cells", "traced", "macro mW", "mW", "share %"], table, notes)

    rows = class_rows(level)
    check_total(level, rows, CLASSES, "class")
    show("Power by cell class.", "class", rows, class_rows(other) if other else None, CLASSES, total,
         [f"Clock roots: {', '.join(level.clock_roots)}; {len(level.clock_network)} clock network cells."])

    rows = vt_rows(level)
    check_total(level, rows, VT_ORDER, "threshold voltage")
    show("Power by threshold voltage.", "Vt", rows, vt_rows(other) if other else None, VT_ORDER, total)

    gate_tables(level)
    quiet_flops(level)


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power of one level into tables.")
    parser.add_argument("folder", help="sign-off level folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--level", choices=["lane", "top"])
    parser.add_argument("--lane", help="lane sign-off folder, needed at the top")
    parser.add_argument("--compare", metavar="OTHER_DIR", help="earlier run of the same level (before)")
    parser.add_argument("--compare-lane", metavar="LANE_DIR", help="lane folder of the earlier top run")
    arguments = parser.parse_args()

    start = time.time()
    try:
        level = load_level(arguments.folder, arguments.lane)
        if arguments.level and "tiac_" + arguments.level != level.top:
            raise TableError(f"{arguments.folder} holds {level.top}, not the {arguments.level}")
        other = None
        if arguments.compare:
            other = load_level(arguments.compare, arguments.compare_lane or arguments.lane)
            if other.top != level.top:
                raise TableError(f"cannot compare {level.top} with {other.top}")
        # Tables go out only once every check has passed.
        tables = io.StringIO()
        with contextlib.redirect_stdout(tables):
            report_level(level, other)
    except TableError as error:
        print(f"power_table: error: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(tables.getvalue())
    print(f"power_table: {time.time() - start:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
