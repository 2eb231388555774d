# ==================================================================
#  stream.py  GDS of the final database, merged with the cell layouts
# ==================================================================
#
# Run by KLayout:
#   klayout -zz -rd tech_file=T -rd in_def=D -rd in_files="A B" \
#           -rd design_name=hacc -rd out_file=O -r flow/stream.py
# GDS_ALLOW_EMPTY (environment) is a regular expression of the cells
# that may stay empty, the SRAM models having no layout.
#
# The GDS is written without the library and structure dates that a
# GDS carries by default, so that the same database gives the same
# bytes and the GDS's checksum can serve as the stage's fingerprint.

import os
import re
import sys

import pya


def stream():
    errors = 0
    tech = pya.Technology()
    tech.load(tech_file)  # noqa: F821 (set by -rd)
    options = tech.load_layout_options

    layout = pya.Layout()
    layout.read(in_def, options)  # noqa: F821
    top_index = layout.cell(design_name).cell_index()  # noqa: F821

    # Cells of the DEF are LEF outlines: empty them, keeping the vias
    # that KLayout makes from the LEF (VIA_*), and read the real ones
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in in_files.split():  # noqa: F821
        print(f"[INFO] cell layouts {path}")
        layout.read(path)

    # The top and what it uses, alone
    out = pya.Layout()
    out.dbu = layout.dbu
    top = out.create_cell(design_name)  # noqa: F821
    top.copy_tree(layout.cell(design_name))  # noqa: F821

    allow = os.environ.get("GDS_ALLOW_EMPTY", "")
    allowed = re.compile(allow) if allow else None
    for cell in out.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"[INFO] cell {cell.name} left empty (GDS_ALLOW_EMPTY)")
            else:
                print(f"[ERROR] cell {cell.name} has no layout")
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:  # noqa: F821
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    out.write(out_file, save)  # noqa: F821
    print(f"[INFO] {out_file} written, {errors} errors")  # noqa: F821
    return errors


sys.exit(1 if stream() else 0)
