import os
import re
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

# wire pieces that the DEF reader merges away, added back as the database holds them
layers = dict(re.findall(r"'(M\d) : (\d+/\d+)'", open(os.environ["LYT"]).read()))
added = 0
for line in open(os.environ["SHORT_WIRES"]):
    name, *box = line.split()
    number, datatype = layers[name].split("/")
    index = layout.layer(int(number), int(datatype))
    top.shapes(index).insert(pya.DBox(*(float(value) for value in box)))
    added += 1
print("gds: %d wire pieces added from %s" % (added, os.environ["SHORT_WIRES"]))

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("fakeram") and cell.bbox().empty():
        missing.append(cell.name)
if missing:
    raise SystemExit("gds: cells without layout: " + " ".join(sorted(missing)))

layout.write(os.environ["GDS"])
print("gds: %s written, top %s, %d cells" % (os.environ["GDS"], top.name, layout.cells()))
