import os
import sys

import pya

# name, folder and top are passed with -rd
path = os.path.join(folder, name)
if not os.path.isfile(path):
    print(f"view {name}: missing")
    sys.exit(1)

layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"view {name}: FAILED, {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"view {name}: FAILED, top cells {' '.join(tops)}")
    sys.exit(1)

box = layout.top_cell().dbbox()
print(f"view {name}: read, top cell {top}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, {layout.layers()} layers")
