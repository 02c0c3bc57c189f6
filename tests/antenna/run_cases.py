# ----------------------------------------------------------------------------
# run_cases.py : cases of the GDS antenna check (scripts/gds_antenna.py)
# ----------------------------------------------------------------------------
#
# Usage: run_cases.py WORK_DIR
#
# Draws small layouts on the kit's GDS layers, one gate each under a met3
# wire, runs the check on each and compares its exit status and its ratio
# with what the technology LEF's rule gives by hand. The layouts are
# generated here and written to WORK_DIR only.
#
#   long       100 um of met3 on a 0.063 um2 gate, no diffusion: over 400
#   short      10 um of met3 on the same gate: under 400
#   diode      the long wire with 1 um2 of diffusion joined by met1: under
#              2600 + 400 x 1
#   diode_long 150 um of met3 with that diffusion joined by met1: over
#              2600 + 400 x 1, since diffusion raises the limit only so far
#   diode_m4   the long wire with the same diffusion joined only through
#              met4: over 400 at met3, where the diffusion is not joined yet

import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "gds_antenna.py")

LAYER = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
         "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
         "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
         "via4": (71, 44), "met5": (72, 20)}
STACK = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3",
         "via3", "met4"]

GATE_AREA = 0.15 * 0.42
WIRE_WIDTH = 0.3


def box(cell, layout, name, x0, y0, x1, y1):
    cell.shapes(layout.layer(*LAYER[name])).insert(db.DBox(x0, y0, x1, y1))


def tower(cell, layout, x, y, top):
    """Contacts, vias and pads from licon up to the named layer at (x, y)."""
    for name in STACK:
        if name in ("licon", "mcon", "via", "via2", "via3"):
            box(cell, layout, name, x - 0.085, y - 0.085, x + 0.085, y + 0.085)
        else:
            box(cell, layout, name, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if name == top:
            return


def draw(path, wire_length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    # Every layer of the check is present, as in a routed block
    for name in LAYER:
        layout.layer(*LAYER[name])
    box(cell, layout, "via4", 500, 500, 500.2, 500.2)
    box(cell, layout, "met5", 499.8, 499.8, 500.4, 500.4)
    # Gate: poly across diffusion, 0.15 x 0.42 um; the poly runs up to a
    # contact tower that ends on met3
    box(cell, layout, "diff", 0.0, 0.0, 1.0, 0.42)
    box(cell, layout, "poly", 0.4, -0.2, 0.55, 1.2)
    tower(cell, layout, 0.475, 1.0, "met3")
    # The wire: met3 from the tower to the east
    box(cell, layout, "met3", 0.3, 1.0 - WIRE_WIDTH / 2, 0.3 + wire_length, 1.0 + WIRE_WIDTH / 2)
    if diode:
        # 1 x 1 um of diffusion, no poly, with its own tower beside the wire
        box(cell, layout, "diff", 20.0, 5.0, 21.0, 6.0)
        if diode == "met1":
            tower(cell, layout, 20.5, 5.5, "met1")
            box(cell, layout, "met1", 20.3, 1.0, 20.7, 5.7)
            tower(cell, layout, 20.5, 1.0, "met3")
        else:
            # joined by a met4 strap between a tower on the diode and one
            # on the wire
            tower(cell, layout, 20.5, 5.5, "met4")
            tower(cell, layout, 20.5, 1.0, "met4")
            box(cell, layout, "met4", 20.3, 0.8, 20.7, 5.7)
    layout.write(path)


def run_check(gds, report, level):
    result = subprocess.run([sys.executable, CHECK, gds, "-", report, level],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            universal_newlines=True)
    ratios = []
    if os.path.isfile(report):
        for line in open(report):
            if line.startswith(level + " ") and not line.startswith(level + ": "):
                ratios.append(float(line.split()[1]))
    return result.returncode, ratios, result.stdout


def main():
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    side_long = (2 * 100.0 + 2 * WIRE_WIDTH) * 0.8
    cases = [
        # name, wire, diode, level, exit status, ratio or None
        ("long", 100.0, None, "met3", 1, side_long / GATE_AREA),
        ("short", 10.0, None, "met3", 0, None),
        ("diode", 100.0, "met1", "met3", 0, None),
        ("diode_long", 150.0, "met1", "met3", 1, (2 * 150.0 + 2 * WIRE_WIDTH) * 0.8 / GATE_AREA),
        ("diode_m4", 100.0, "met4", "met3", 1, side_long / GATE_AREA),
        ("diode_m4", 100.0, "met4", "met4", 0, None),
    ]
    failed = 0
    for name, wire, diode, level, status, ratio in cases:
        gds = os.path.join(work, name + ".gds")
        draw(gds, wire, diode)
        report = os.path.join(work, "%s_%s.rpt" % (name, level))
        code, ratios, output = run_check(gds, report, level)
        ok = code == status
        if ok and ratio is not None:
            # the tower's met3 pad adds a little side area to the wire's
            ok = len(ratios) == 1 and abs(ratios[0] - ratio) / ratio < 0.02
        print("%s %s at %s: exit %d (expected %d), ratios %s%s" % (
            "PASS" if ok else "FAIL", name, level, code, status,
            " ".join("%.1f" % r for r in ratios) or "none",
            "" if ratio is None else ", expected %.1f" % ratio))
        if not ok:
            print(output)
            failed += 1
    print("antenna check cases: %d of %d passed" % (len(cases) - failed, len(cases)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
