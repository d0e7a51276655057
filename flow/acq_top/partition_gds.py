# The partition's GDS in the form that the top's merge takes

# The merge reads the platform's cell libraries and this file into one layout, where cells of
# one name become one cell. So the partition's copies of the standard cells are left empty,
# or each of their shapes would appear twice, and its via cells get a prefix, because the
# top's DEF makes via cells of the same names.
import pya

platform_cells = set()
for path in platform.split():
    library = pya.Layout()
    library.read(path)
    platform_cells.update(cell.name for cell in library.each_cell())

layout = pya.Layout()
layout.read(partition)
emptied = 0
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name in platform_cells:
        cell.clear()
        emptied += 1
    elif cell.name.startswith("VIA_"):
        cell.name = "acq_corr_" + cell.name
        renamed += 1

layout.write(out)
print(f"partition_gds: {emptied} standard cells emptied, {renamed} via cells renamed")
