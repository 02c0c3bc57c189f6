# ----------------------------------------------------------------------------
# gds_antenna.py : antenna ratios measured on the final GDS
# ----------------------------------------------------------------------------
#
# Usage: gds_antenna.py LAYOUT.gds LAYOUT.def REPORT [LEVEL ...]
#
# The database's antenna check sees the SRAMs and the cells only through
# their LEF abstracts: a pin's gate and diffusion areas as the LEF declares
# them, and none of the metal inside. This check reads the streamed layout
# instead, the kit's cell and SRAM layouts included, and measures each
# routing layer's side area against the gates that it joins:
#
# - a conductor of metal k is what is joined when metal k is etched: the
#   layers up to metal k with their contacts and vias, nothing above;
# - gate area is poly over diffusion on that conductor; diffusion is the
#   rest of the diffusion layer (drains, sources and antenna diodes) that
#   the conductor reaches by its contacts, so a driver or a diode counts
#   only from the metal that joins it;
# - side area is the perimeter of the conductor's merged metal k times the
#   layer's thickness in the technology LEF;
# - the limit is the technology LEF's ANTENNADIFFSIDEAREARATIO: 400 (li1:
#   75) with no diffusion, 2600 + 400 d (li1: 75 + 450 d) for d um2 of
#   diffusion, which is its piecewise-linear table from d = 0.0225 on.
#
# Each conductor over its limit is reported with the names of the routed
# nets whose wires it holds, read from the DEF that the GDS was streamed
# from. The script exits 1 when one or more conductors are over, 2 when it
# cannot run (a missing layer or file, an empty gate layer).

import os
import re
import sys

import klayout.db as db

# GDS layers of the kit (libs.tech/klayout/tech/sky130A.map): drawing and
# pin datatypes of each conductor
LAYERS = {
    "diff": [(65, 20)], "poly": [(66, 20)], "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)], "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)], "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)], "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)], "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)], "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
# Conductors from the bottom, each with the cut below it
STACK = [("li1", "licon"), ("met1", "mcon"), ("met2", "via"),
         ("met3", "via2"), ("met4", "via3"), ("met5", "via4")]
THICKNESS = {"li1": 0.1, "met1": 0.35, "met2": 0.35, "met3": 0.8,
             "met4": 0.8, "met5": 1.2}
# (ratio without diffusion, offset and slope with diffusion)
LIMITS = {"li1": (75.0, 75.0, 450.0)}
for name in ("met1", "met2", "met3", "met4", "met5"):
    LIMITS[name] = (400.0, 2600.0, 400.0)
# Values in the check's texts
VALUE = re.compile(r"(\w+): ([-0-9.e+]+)")
DIODES = re.compile(r"adiodes: \(([^)]*)\)")


def fail(message):
    print("gds_antenna: " + message, file=sys.stderr)
    sys.exit(2)


def limit_of(level, diff_area):
    base, offset, slope = LIMITS[level]
    return base if diff_area < 0.0225 else offset + slope * diff_area


def check_level(layout, level):
    """Conductors of one level over their limit:
    list of (ratio, limit, gate, diff, side, point)."""
    top = layout.top_cell()
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    needed = ["diff", "poly"]
    for conductor, cut in STACK:
        needed += [cut, conductor]
        if conductor == level:
            break
    regions = {}
    for name in needed:
        pairs = LAYERS[name]
        indexes = [layout.find_layer(l, d) for l, d in pairs]
        indexes = [i for i in indexes if i is not None]
        if not indexes:
            fail("layer %s (%s) is not in the layout" % (name, pairs))
        region = l2n.make_layer(indexes[0], name + "_0")
        for number, index in enumerate(indexes[1:]):
            region = region + l2n.make_layer(index, name + "_%d" % (number + 1))
        if len(indexes) > 1:
            l2n.register(region, name)
        regions[name] = region
    gate = regions["diff"] & regions["poly"]
    sd = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(sd, "sd")
    l2n.connect(gate)
    l2n.connect(sd)
    l2n.connect(regions["poly"])
    l2n.connect(gate, regions["poly"])
    l2n.connect(sd, regions["licon"])
    l2n.connect(regions["poly"], regions["licon"])
    below = None
    for conductor, cut in STACK:
        l2n.connect(regions[cut])
        l2n.connect(regions[conductor])
        l2n.connect(regions[cut], regions[conductor])
        if below is not None:
            l2n.connect(below, regions[cut])
        below = regions[conductor]
        if conductor == level:
            break
    l2n.connect(regions["licon"], regions["li1"])
    l2n.extract_netlist()
    metal = regions[level]
    found, worst = over_limit(l2n, gate, sd, metal, level, 1.0)
    # The same at half the limit, for the margin of the worst conductor
    _, worst = over_limit(l2n, gate, sd, metal, level, 0.5)
    return found, l2n, metal, worst


def over_limit(l2n, gate, sd, metal, level, share):
    """Conductors over share x the limit, and the largest ratio over
    limit among them (0 when there is none)."""
    base, offset, slope = LIMITS[level]
    thickness = THICKNESS[level]
    found = []
    worst = 0.0
    # Conductors with diffusion: limit offset + slope * d
    texts = db.Texts()
    l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thickness, offset * share,
                      [[sd, slope * share]], texts)
    # Conductors without diffusion: limit base; a conductor with any
    # diffusion is left to the first pass
    texts_bare = db.Texts()
    l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thickness, base * share,
                      [sd], texts_bare)
    seen = set()
    for text in list(texts.each()) + list(texts_bare.each()):
        values = dict((k, float(v)) for k, v in VALUE.findall(text.string))
        if "agate" not in values or "ametal_eff" not in values:
            fail("unparsed antenna text on %s: %s" % (level, text.string))
        gate_area = values["agate"]
        side = values["ametal_eff"]
        diodes = DIODES.search(text.string)
        diff_area = sum(float(v) for v in diodes.group(1).split(",")) if diodes else 0.0
        ratio = side / gate_area if gate_area > 0 else float("inf")
        lim = limit_of(level, diff_area)
        point = text.position()
        key = (round(ratio, 3), round(side, 3), point.x, point.y)
        if key in seen:
            continue
        seen.add(key)
        worst = max(worst, ratio / lim)
        if ratio <= lim * share:
            # the first pass's linear limit is below the table's for
            # diffusion under 0.0225 um2; the table decides
            continue
        found.append((ratio, lim, gate_area, diff_area, side, point))
    return found, worst


def net_names(def_layout, level, region, dbu):
    """Routed nets of the DEF whose wires on the level overlap the region."""
    top = def_layout.top_cell()
    names = set()
    for l, d in LAYERS[level]:
        index = def_layout.find_layer(l, d)
        if index is None:
            continue
        for polygon in region.each():
            box = polygon.bbox()
            for shape in top.shapes(index).each_overlapping(box):
                name = shape.property(1)
                if name is None:
                    continue
                if db.Region(shape.polygon).interacting(db.Region(polygon)).is_empty():
                    continue
                names.add(str(name))
    return sorted(names)


def read_def(def_file, gds_layout):
    pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A")
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech",
                                   "sky130A.map")
    config.read_lef_with_def = False
    # Only the DEF's wires are read for names; the LEFs give the cells'
    # outlines, so that none is made up
    config.lef_files = [
        os.path.join(pdk, "libs.ref", "sky130_fd_sc_hd", "techlef",
                     "sky130_fd_sc_hd__nom.tlef"),
        os.path.join(pdk, "libs.ref", "sky130_fd_sc_hd", "lef",
                     "sky130_fd_sc_hd.lef")] + [
        os.path.join(pdk, "libs.ref", "sky130_sram_macros", "lef", name + ".lef")
        for name in ("sky130_sram_2kbyte_1rw1r_32x512_8",
                     "sky130_sram_1kbyte_1rw1r_32x256_8")]
    config.dbu = gds_layout.dbu
    config.net_property_name = 1
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_labels = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    if len(sys.argv) < 4:
        fail("usage: gds_antenna.py LAYOUT.gds LAYOUT.def REPORT [LEVEL ...]")
    gds_file, def_file, report = sys.argv[1:4]
    levels = sys.argv[4:] or [c for c, _ in STACK]
    for level in levels:
        if level not in LIMITS:
            fail("unknown level %s" % level)
    for path in (gds_file, def_file):
        if path != "-" and not os.path.isfile(path):
            fail("%s does not exist" % path)
    layout = db.Layout()
    layout.read(gds_file)
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (gds_file, len(layout.top_cells())))
    gate_index = layout.find_layer(66, 20)
    if gate_index is None or layout.top_cell().bbox_per_layer(gate_index).empty():
        fail("%s has no poly" % gds_file)
    def_layout = read_def(def_file, layout) if def_file != "-" else None
    dbu = layout.dbu
    lines = []
    summary = []
    total = 0
    for level in levels:
        found, l2n, metal, worst = check_level(layout, level)
        found.sort(key=lambda f: -(f[0] / f[1]))
        for ratio, lim, gate_area, diff_area, side, point in found:
            net = l2n.probe_net(metal, point)
            names = []
            if net is not None and def_layout is not None:
                shapes = l2n.shapes_of_net(net, metal, True)
                names = net_names(def_layout, level, shapes, dbu)
            lines.append("%-5s %9.1f %8.1f %8.4f %8.4f %10.2f %10.2f %10.2f %s" % (
                level, ratio, lim, gate_area, diff_area, side,
                point.x * dbu, point.y * dbu,
                " ".join(names) if names else "(no routed net)"))
        total += len(found)
        margin = ("worst conductor at %.0f%% of its limit" % (100 * worst)
                  if worst else "none at half its limit or more")
        summary.append("%s: %d conductors over the limit, %s" % (level, len(found), margin))
        print(summary[-1], flush=True)
    with open(report, "w") as handle:
        handle.write("# antenna ratios on %s, net names from %s\n" % (gds_file, def_file))
        handle.write("# levels: %s\n" % " ".join(levels))
        handle.write("# level ratio limit gate_um2 diff_um2 side_um2 x_um y_um nets\n")
        for line in lines:
            handle.write(line + "\n")
        for line in summary:
            handle.write(line + "\n")
        handle.write("conductors over the limit: %d\n" % total)
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
