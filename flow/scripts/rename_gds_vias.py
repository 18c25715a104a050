#!/usr/bin/env python3
# ============================================================================
# rename_gds_vias.py  Block GDS copy with its via cells renamed
# ============================================================================
"""Usage: rename_gds_vias.py IN_GDS OUT_GDS PREFIX

The GDS merge reads the parent's DEF first and then each block's GDS, and
joins cells of the same name. Both levels name their generated vias by cut
pattern alone (VIA45_1_2_58_58), while the enclosures differ, so the joined
via cell draws the union of both inside the block. The copy written here
renames every via cell of the block with PREFIX, so that the merged block is
drawn exactly as its own GDS.
"""

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit(__doc__)
in_gds, out_gds, prefix = sys.argv[1:]

layout = db.Layout()
layout.read(in_gds)

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
if renamed == 0:
    sys.exit(f"rename_gds_vias: no via cell in {in_gds}")

layout.write(out_gds)
print(f"rename_gds_vias: {renamed} via cells renamed with {prefix} in {out_gds}")
