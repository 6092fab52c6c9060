#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py: GDS of a routed level from its DEF
# ----------------------------------------------------------------------------
"""Stream a routed DEF to GDS with the kit's cell layouts merged in.

Usage: gds.py DEF TOP OUT [EXTRA_LEF...]
"""

import os
import sys

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
MACROS = (os.environ.get("CAPTURE", "fakeram7_128x64"), "fakeram_32x46")
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]

# The kit ships no layout for its fakeram macros: they stay empty cells,
# which sign-off treats as black boxes.
EMPTY_ALLOWED = ("fakeram",)

# Via layers of signal routing, by GDS layer number (V1 to V4).
SIGNAL_VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4"}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, top_name, out_file = sys.argv[1:4]
    extra_lefs = [os.path.abspath(path) for path in sys.argv[4:]]

    # ---- Reader options -----------------------------------------------------
    # The technology's LEF paths would count from the DEF's folder, and a GDS
    # streamed without them loses its vias with only a warning: give them in
    # full.
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS + extra_lefs
    config.read_lef_with_def = False

    # ---- DEF ----------------------------------------------------------------
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds.py: no cell {top_name} in {def_file}")

    # Cell views from LEF are dropped, so that the kit's layouts take their
    # place. Via cells stay.
    library_names = set(MACROS)
    for path in CELL_GDS:
        library = db.Layout()
        library.read(path)
        library_names.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.name in library_names:
            cell.clear()

    # ---- Cell layouts -------------------------------------------------------
    for path in CELL_GDS:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    # ---- Checks -------------------------------------------------------------
    faults = 0
    for cell in merged.each_cell():
        if cell.name == top_name or not cell.is_empty():
            continue
        if cell.name.startswith(EMPTY_ALLOWED):
            print(f"gds.py: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds.py: ERROR {cell.name} has no layout")
            faults += 1
    for cell in merged.top_cells():
        if cell.name != top_name:
            print(f"gds.py: ERROR orphan cell {cell.name}")
            faults += 1

    # Signal vias must have survived the DEF reader. Only the top and its
    # via cells are counted, not the cells' own layouts.
    top_cell = merged.cell(top_name)
    library = {cell.cell_index() for cell in merged.each_cell() if cell.name in library_names}
    for number, name in SIGNAL_VIAS.items():
        index = merged.find_layer(number, 0)
        shapes = 0
        if index is not None:
            shapes = top_cell.shapes(index).size()
            for instance in top_cell.each_inst():
                if instance.cell_index not in library:
                    shapes += instance.size() * instance.cell.shapes(index).size()
        print(f"gds.py: {name} shapes {shapes}")
        if not shapes:
            print(f"gds.py: ERROR no {name} vias in the stream")
            faults += 1

    if faults:
        sys.exit(f"gds.py: {faults} faults, {out_file} not written")
    merged.write(out_file)
    print(f"gds.py: wrote {out_file}")


if __name__ == "__main__":
    main()
