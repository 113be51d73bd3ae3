# Routed DEF to GDS, run as:
#   klayout -b -r scripts/stream_gds.py -rd platform=DIR -rd def_file=FILE -rd top=NAME \
#     -rd lefs="LEF ..." -rd gds="GDS ..." -rd out=FILE [-rd empty="CELL ..."]
# Cells named in empty are black boxes with no layout of their own (the SRAM views), and are
# kept as empty cells; any other cell without layout stops the stream.

import os
import sys

import pya


def stream(platform, def_file, top_name, lef_files, gds_files, out_file, empty_cells=()):
    # The platform's .lyt names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning, so the LEF list is given in full.
    # KLayout takes a relative LEF path from the DEF's folder too, and a macro whose LEF it
    # does not find becomes a dummy whose origin is not the LEF's, so every path is made
    # absolute and must exist.
    lef_files = [os.path.abspath(path) for path in lef_files]
    gds_files = [os.path.abspath(path) for path in gds_files]
    missing = [path for path in lef_files + gds_files if not os.path.isfile(path)]
    if missing:
        print(f"[ERROR] missing input: {' '.join(missing)}")
        return 1
    technology = pya.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"[ERROR] the DEF has no cell {top_name}")
        return 1

    # Cell abstracts from LEF give way to the cells' own layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    # Only the design's tree is kept, so the libraries' unused cells stay out
    final = pya.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(top_name)
    final_top.copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and cell.name in empty_cells:
            print(f"[INFO] cell {cell.name} is a black box and stays empty")
        elif cell.is_empty():
            print(f"[ERROR] cell {cell.name} has no layout in {' '.join(gds_files)}")
            errors += 1
        elif cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
            print(f"[ERROR] cell {cell.name} is placed nowhere")
            errors += 1
    vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
    print(f"[INFO] {sum(1 for _ in final.each_cell())} cells, {vias} of them vias")
    if vias == 0:
        print("[ERROR] the GDS holds no via cell, so the LEF vias were not read")
        errors += 1
    if errors:
        return 1

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    final.write(out_file + ".tmp", save)
    os.replace(out_file + ".tmp", out_file)
    print(f"[INFO] wrote {out_file}")
    return 0


empty_cells = tuple(globals().get("empty", "").split())
sys.exit(stream(platform, def_file, top, lefs.split(), gds.split(), out, empty_cells))  # noqa: F821
