# Stream the routed DEF to GDS with the kit's cell layouts
#
# Usage: $PYTHON_EXE scripts/stream_gds.py DEF GDS
# FLOW_HOME names the installed flow, whose asap7 platform holds the KLayout
# technology, the LEFs and the cell GDS files.
import os
import re
import sys

import klayout.db as db

TOP = "gauge_drt"
VT_TAGS = ["L", "R", "SL"]

# The way macros have only abstract views in the kit; their cells stay empty.
EMPTY_ALLOWED = re.compile(r"^fakeram")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stream_gds.py DEF GDS")
    def_path, gds_path = sys.argv[1:]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
    lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram7_256x34.lef", "fakeram_256x64.lef")]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in VT_TAGS]
    for path in [def_path] + lef_files + gds_files:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing input {path}")

    # The technology's LEF paths are relative to the DEF's folder, so the
    # list is replaced with absolute paths; otherwise vias are lost silently.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"stream_gds: {def_path} has no cell {TOP}")

    # Cell abstracts from the LEFs give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(TOP).copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"stream_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != TOP and cell.parent_cells() == 0:
            print(f"stream_gds: cell {cell.name} is placed nowhere")
            errors += 1
    via_cells = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
    if via_cells == 0:
        print("stream_gds: the layout has no via cells")
        errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, no GDS written")

    final.write(gds_path)
    print(f"stream_gds: {gds_path} written, {final.cells()} cells, {via_cells} via cells")


if __name__ == "__main__":
    main()
