#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_top.py: top GDS from its DEF with the lanes' GDS merged
# ----------------------------------------------------------------------------
"""Stream the routed top DEF to GDS, with the kit's cell layouts and the
hardened lane's own GDS in place of their LEF views.

Usage: gds_top.py DEF TOP OUT LANE_GDS LANE_LEF
"""

import os
import sys
import tempfile

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
MACROS = (os.environ.get("CAPTURE", "fakeram7_128x64"), "fakeram_32x46")
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
LANE = os.environ.get("LANE_DESIGN", "tiac_lane")

# The kit ships no layout for its fakeram macros: inside the lane they stay
# empty cells, which sign-off treats as black boxes.
EMPTY_ALLOWED = ("fakeram",)

SIGNAL_VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}


def kit_cell_names():
    names = set(MACROS)
    for path in CELL_GDS:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def lane_copy(lane_gds, kit_names, folder):
    """The lane's GDS with its own via cells renamed, so they cannot merge
    with the top's via cells of the same name."""
    lane = db.Layout()
    lane.read(lane_gds)
    if lane.cell(LANE) is None:
        sys.exit(f"gds_top.py: no cell {LANE} in {lane_gds}")
    for cell in lane.each_cell():
        if cell.name != LANE and cell.name not in kit_names:
            cell.name = f"{LANE}_{cell.name}"
    path = os.path.join(folder, "lane.gds")
    lane.write(path)
    return path


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_file, top_name, out_file, lane_gds, lane_lef = sys.argv[1:6]

    # ---- Reader options -----------------------------------------------------
    # LEF paths are given in full: counted from the DEF's folder, a GDS
    # streamed elsewhere loses its vias with only a warning.
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS + [os.path.abspath(lane_lef)]
    config.read_lef_with_def = False

    # ---- DEF ----------------------------------------------------------------
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_top.py: no cell {top_name} in {def_file}")

    kit_names = kit_cell_names()
    replaced = kit_names | {LANE}
    for cell in layout.each_cell():
        if cell.name in replaced:
            cell.clear()

    # ---- Lane and cell layouts ----------------------------------------------
    # The lane comes first and fills its cell and the kit cells it uses;
    # the kit's own files are then read over every kit cell, so none holds
    # its shapes twice.
    with tempfile.TemporaryDirectory() as folder:
        layout.read(lane_copy(lane_gds, kit_names, folder))
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in CELL_GDS:
        layout.read(path, overwrite)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    # ---- Checks -------------------------------------------------------------
    faults = 0
    for cell in merged.each_cell():
        if cell.name == top_name or not cell.is_empty():
            continue
        if cell.name.startswith(EMPTY_ALLOWED):
            print(f"gds_top.py: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds_top.py: ERROR {cell.name} has no layout")
            faults += 1
    for cell in merged.top_cells():
        if cell.name != top_name:
            print(f"gds_top.py: ERROR orphan cell {cell.name}")
            faults += 1
    lanes = [inst for inst in merged.cell(top_name).each_inst() if inst.cell.name == LANE]
    print(f"gds_top.py: {len(lanes)} lane instances")
    if not lanes:
        print("gds_top.py: ERROR no lane instance in the stream")
        faults += 1

    # Signal vias of the top's own wires must have survived the DEF reader.
    top_cell = merged.cell(top_name)
    library = {cell.cell_index() for cell in merged.each_cell() if cell.name in replaced}
    for number, name in SIGNAL_VIAS.items():
        index = merged.find_layer(number, 0)
        shapes = 0
        if index is not None:
            shapes = top_cell.shapes(index).size()
            for instance in top_cell.each_inst():
                if instance.cell_index not in library:
                    shapes += instance.size() * instance.cell.shapes(index).size()
        print(f"gds_top.py: {name} shapes {shapes}")
        if not shapes:
            print(f"gds_top.py: ERROR no {name} vias in the stream")
            faults += 1

    if faults:
        sys.exit(f"gds_top.py: {faults} faults, {out_file} not written")
    merged.write(out_file)
    print(f"gds_top.py: wrote {out_file}")


if __name__ == "__main__":
    main()
