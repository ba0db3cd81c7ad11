# Slice layout for the top's GDS merge

import pya

# Rename the slice's own via cells
# The merge adds a read cell to the top's cell of the same name, and pdngen names a fitted via array after its
# cuts alone, so the top and the slice can hold vias of one name with different metal enclosures.
layout = pya.Layout()
layout.read(in_gds)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
layout.write(out_gds)
print(f"[INFO] Renamed {renamed} via cells of {in_gds} with prefix {prefix}")
