"""Copy of a partition's GDS for the top's GDS merge, with its via cells renamed.

ORFS merges the top's GDS by reading every partition's GDS into one layout, and KLayout joins cells of one
name into one. The router and the power grid name a via cell by its layers, rows, columns and pitch
(VIA_VIA56_3_2_66_58), not by its metal enclosures, so the slice and the fill/evict partition each define a
VIA_VIA56_3_2_66_58 whose M6 shape differs by 1 nm (0.188 and 0.190 um high), and the top's DEF defines a
third. In the merged top (flow 791c422) that cell held the shapes of all of them, so the fill/evict partition
was no longer drawn as its own GDS draws it, and sign-off's DRC and LVS stopped on it. Each partition's via
cells are therefore renamed with the partition's name before the merge; their shapes stay as they are.

klayout -zz -r flow/partition_gds.py -rd input=IN.gds -rd output=OUT.gds -rd top=CELL
"""

import klayout.db as db

layout = db.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"partition_gds: {input} has no cell {top}")
renamed = 0
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        cell.name = f"{top.upper()}_{cell.name}"
        renamed += 1
if renamed == 0:
    raise SystemExit(f"partition_gds: {input} holds no via cell under {top}")
layout.write(output)
print(f"partition_gds: {top}: {renamed} via cells renamed, wrote {output}")
