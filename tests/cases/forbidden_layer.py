"""Layout copies with one M8 shape."""

import argparse
import re
import sys

import klayout.db as db

# The kit draws M8 on GDS layer 80, datatype 0. The number is typed in here rather than read
# from the layer map, so that the check's own reading of the map is put to the test.
M8 = db.LayerInfo(80, 0)

parser = argparse.ArgumentParser(description="Write copies of a GDS and a DEF with one M8 box and one M8 wire")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--bad-gds", required=True)
parser.add_argument("--bad-def", required=True)
arguments = parser.parse_args()

# Draw one M8 box in the top cell
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
box = top.bbox()
size = round(1.0 / layout.dbu)
top.shapes(layout.layer(M8)).insert(db.Box(box.center().x, box.center().y, box.center().x + size,
                                           box.center().y + size // 4))
layout.write(arguments.bad_gds)
print(f"forbidden_layer: wrote {arguments.bad_gds} with one M8 box in {top.name}")

# Add one net with one M8 wire
with open(arguments.def_file) as file:
    text = file.read()
match = re.search(r"^NETS (\d+) ;\n", text, re.M)
if match is None:
    sys.exit(f"forbidden_layer: {arguments.def_file} has no NETS section")
count = int(match.group(1))
wire = "    - forbidden_m8_wire + USE SIGNAL\n      + ROUTED M8 ( 10000 10000 ) ( 20000 10000 ) ;\n"
text = text[:match.start()] + f"NETS {count + 1} ;\n" + wire + text[match.end():]
with open(arguments.bad_def, "w") as file:
    file.write(text)
print(f"forbidden_layer: wrote {arguments.bad_def} with the net forbidden_m8_wire on M8")
