# ==============================================================================
# gds.py    Streams the final DEF to GDS with KLayout
# ==============================================================================
# Run as: klayout -zz -r gds.py -rd tech_file=LYT -rd def_file=DEF
#         -rd lef_files="LEF..." -rd gds_files="GDS..." -rd design=TOP
#         -rd black_boxes=REGEX -rd out_file=GDS
import re
import sys

import pya


def stream(tech_file, def_file, lef_files, gds_files, design, black_boxes, out_file):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

    # The platform's .lyt names its LEF relative to the DEF's folder; give
    # absolute paths, or a DEF written elsewhere loses its vias.
    options.lefdef_config.lef_files = lef_files.split()

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(design).cell_index()

    # Cells come from the library GDS, not from their LEF abstracts.
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    for gds_file in gds_files.split():
        layout.read(gds_file)

    final = pya.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(design)
    top.copy_tree(layout.cell(design))

    errors = 0
    allowed = re.compile(black_boxes) if black_boxes else None
    for cell in final.each_cell():
        if not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    for cell in final.each_cell():
        if cell.name != design and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1

    final.write(out_file)
    print(f"gds: {out_file} written, {errors} errors")
    return errors


sys.exit(1 if stream(tech_file, def_file, lef_files, gds_files,  # noqa: F821
                     design, black_boxes, out_file) else 0)  # noqa: F821
