import os
import pya

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()

# cell geometry from the kit's GDS; the memories keep their LEF view, since the kit ships no layout for them
libraries = []
for path in os.environ["CELL_GDS"].split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
options.lefdef_config.macro_layouts = libraries

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

top = layout.top_cell()
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("fakeram") and cell.bbox().empty():
        missing.append(cell.name)
if missing:
    raise SystemExit("gds: cells without layout: " + " ".join(sorted(missing)))

layout.write(os.environ["GDS"])
print("gds: %s written, top %s, %d cells" % (os.environ["GDS"], top.name, layout.cells()))
