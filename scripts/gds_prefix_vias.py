# Run by KLayout in batch mode: klayout -zz -r scripts/gds_prefix_vias.py -rd input=A.gds -rd output=B.gds -rd prefix=P
#
# The GDS merge joins cells by name, so a via cell of the partition that shares its name with one of the top's takes
# the top's shapes, or the top's takes the partition's. Every via cell of the partition gets the prefix.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(input)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = prefix + cell.name
        renamed += 1
if renamed == 0:
    print(f"gds_prefix_vias: no via cell in {input}")
    sys.exit(1)
layout.write(output)
print(f"gds_prefix_vias: {renamed} via cells of {input} renamed with {prefix}")
