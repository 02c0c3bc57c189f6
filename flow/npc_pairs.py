#!/usr/bin/env python3
"""npc_pairs.py : pairs of sky130_fd_sc_hd cells that break npc.2 when abutted

Usage: npc_pairs.py OUTPUT

The kit's DRC deck wants 0.27 um between nitride poly cut (npc) shapes. Some
cells draw npc up to their edge and others stop short of it, so two cells
that are legal on their own can break the rule when they abut in a row. This
script reads the kit's cell layouts, abuts every pair of cells that have npc
within 0.27 um of the facing edges, in both row orientations, and writes each
pair whose merged npc breaks the spacing:

    LEFT_MASTER RIGHT_MASTER ORIENTATION

The ECO stage keeps such pairs apart, and the finish stage replaces a filler
that forms one. Run with the klayout Python module ($PYTHON_EXE).
"""

import os
import sys

import klayout.db as db

SPACE_NM = 270
NPC = (95, 20)
BOUNDARY = (236, 0)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    gds = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
    layout = db.Layout()
    layout.read(gds)
    npc_layer = layout.find_layer(*NPC)
    boundary_layer = layout.find_layer(*BOUNDARY)
    if npc_layer is None or boundary_layer is None:
        sys.exit("npc_pairs: the kit's cell layouts have no npc or boundary layer")

    # For each cell and orientation: its width and the npc shapes within the
    # spacing of its left and right edges, and the count of its own markers
    cells = {}
    for cell in layout.each_cell():
        if not cell.name.startswith("sky130_fd_sc_hd__"):
            continue
        box = db.Region(cell.begin_shapes_rec(boundary_layer)).bbox()
        npc = db.Region(cell.begin_shapes_rec(npc_layer)).merged()
        if box.empty() or npc.is_empty():
            continue
        for orientation, trans in (("N", db.Trans(0, False, 0, 0)), ("FS", db.Trans(0, True, 0, box.top + box.bottom))):
            shapes = npc.transformed(trans).moved(-box.left, 0)
            width = box.width()
            left = shapes & db.Region(db.Box(0, -1000, SPACE_NM, box.height() + 1000))
            right = shapes & db.Region(db.Box(width - SPACE_NM, -1000, width, box.height() + 1000))
            own = shapes.space_check(SPACE_NM).count()
            cells[(cell.name, orientation)] = (width, shapes, left.is_empty(), right.is_empty(), own)
    if not cells:
        sys.exit("npc_pairs: no cell with npc found")

    pairs = []
    names = sorted({name for name, _ in cells})
    for orientation in ("N", "FS"):
        for left_name in names:
            left = cells.get((left_name, orientation))
            if left is None or left[3]:
                continue
            for right_name in names:
                right = cells.get((right_name, orientation))
                if right is None or right[2]:
                    continue
                width = left[0]
                joined = (left[1] + right[1].moved(width, 0)).merged()
                own = left[4] + right[4]
                if joined.space_check(SPACE_NM).count() > own:
                    pairs.append((left_name, right_name, orientation))

    with open(sys.argv[1], "w") as handle:
        handle.write("# written by flow/npc_pairs.py from the kit's cell layouts: abutted pairs that break npc.2\n")
        for pair in pairs:
            handle.write(" ".join(pair) + "\n")
    print(f"npc_pairs: {len(pairs)} pairs of {len(names)} cells with npc")


if __name__ == "__main__":
    main()
