"""GDS of sbr: the final DEF with the standard cells' and the SRAM's own layouts merged in."""

import os
import sys

import klayout.db as db


def main(def_path, gds_path, sram_lef):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    references = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    cell_gds = [
        os.path.join(references, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
        os.path.join(references, "sky130_sram_macros", "gds", "sky130_sram_1kbyte_1rw1r_32x256_8.gds"),
    ]

    # The technology's reader options map DEF layers to GDS layers. LEF paths are absolute, because the reader
    # takes relative ones from the DEF's folder and would drop the vias without an error.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sky130hd.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
        os.path.abspath(sram_lef),
    ]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cell layouts in place of the LEF abstracts
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    merged = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            merged.add(cell.name)
    # Vias and the reader's container for DEF fill are drawn from the DEF itself.
    drawn = {top.name + "_DEF_FILL"}
    missing = sorted(name for name in placed - merged - drawn if not name.startswith("VIA"))
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing))

    # The DEF reader puts metal fill on layers of its own; the kit keeps fill on each metal's mask layer, datatype 28.
    fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = (info.name or "").removesuffix(".FILL")
        if info.name and info.name.endswith(".FILL") and metal in fill_layers:
            layout.move_layer(index, layout.layer(fill_layers[metal], 28))
            layout.delete_layer(index)

    # Port pins are drawn on the pin purpose only; DRC and LVS decks want them on the drawing purpose as well.
    for metal in range(68, 73):
        pin = layout.find_layer(metal, 16)
        if pin is None:
            continue
        drawing = layout.layer(metal, 20)
        top.shapes(drawing).insert(top.shapes(pin))

    layout.cleanup()
    layout.write(gds_path)
    print(f"gds: {gds_path}, {len(merged)} cell layouts merged")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds.py DEF GDS SRAM_LEF")
    main(*sys.argv[1:])
