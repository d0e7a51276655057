# Checks that the top GDS carries the partition's own layout, and lists the empty cells

import sys

import pya


def shape_counts(layout, name):
    """Shapes of a cell by layer, its own and its children's, and its child cells by name."""
    cell = layout.cell(name)
    layers = {}
    for index in layout.layer_indexes():
        count = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            layers[str(layout.get_info(index))] = count
    children = sorted(layout.cell(child).name for child in cell.each_child_cell())
    return layers, children


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell()
                  if cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()))


failures = 0


def judge(passed, line):
    global failures
    print(("PASS " if passed else "FAIL ") + line)
    failures += 0 if passed else 1


top_layout = pya.Layout()
top_layout.read(top)
partition_layout = pya.Layout()
partition_layout.read(partition)

judge([cell.name for cell in top_layout.top_cells()] == ["acq_top"], "top GDS has the one top cell acq_top")
judge([cell.name for cell in partition_layout.top_cells()] == ["acq_corr"], "partition GDS has the one top cell acq_corr")
if failures:
    sys.exit(1)
judge(top_layout.has_cell("acq_corr"), "top GDS holds a cell acq_corr")
if failures:
    sys.exit(1)

# The partition inside the top must be the partition's own layout, shape for shape on every layer.
# Its via cells carry the prefix acq_corr_ there, apart from the top's own.
merged, merged_children = shape_counts(top_layout, "acq_corr")
merged_children = sorted(name[len("acq_corr_"):] if name.startswith("acq_corr_VIA_") else name for name in merged_children)
own, own_children = shape_counts(partition_layout, "acq_corr")
judge(sum(own.values()) > 0, f"partition layout has {sum(own.values())} shapes")
judge(merged == own and merged_children == own_children,
      f"acq_corr in the top matches the partition's GDS ({sum(merged.values())} and {sum(own.values())} shapes, "
      f"{len(merged_children)} and {len(own_children)} child cells)")

# Cells with no layout at all must be merged in by integration.
names = sorted(set(empty_cells(top_layout)) | set(empty_cells(partition_layout)))
with open(empty, "w") as output:
    output.write("".join(name + "\n" for name in names))
print("note: empty cells to be merged at integration: " + (", ".join(names) or "none"))
sys.exit(1 if failures else 0)
