# ----------------------------------------------------------------------------
# sram_pin_antenna.py : what each SRAM pin reaches inside the macro's layout
# ----------------------------------------------------------------------------
#
# Usage: sram_pin_antenna.py SRAM_NAME
#
# For every signal pin of the kit's SRAM LEF on met3 or met4, joins the
# macro's layout up to met4 and prints the gate area (poly over diffusion),
# the diffusion and the side area of li1 and met1 to met4 that the pin's
# conductor holds inside the macro. Run 17's record quotes its output for
# the two SRAMs of the design.
import os
import re
import sys

import klayout.db as db

sram = sys.argv[1]
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
ly = db.Layout(); ly.read(f"{pdk}/gds/{sram}.gds")
top = ly.top_cell()
# pins from LEF
lef = open(f"{pdk}/lef/{sram}.lef").read()
pins = []
for m in re.finditer(r'PIN (\S+)\s+DIRECTION (\w+) ;(.*?)END \1', lef, re.S):
    r = re.search(r'LAYER (met\d) ;\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)', m.group(3))
    if r: pins.append((m.group(1), m.group(2), r.group(1), [float(x) for x in r.groups()[1:]]))
L = lambda l,d: ly.layer(l,d)
thick = {'li':0.1,'m1':0.35,'m2':0.35,'m3':0.8,'m4':0.8}
l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(ly, top, []))
diff = l2n.make_layer(L(65,20),"diff"); poly = l2n.make_layer(L(66,20),"poly")
licon = l2n.make_layer(L(66,44),"licon"); li = l2n.make_layer(L(67,20),"li")
mcon = l2n.make_layer(L(67,44),"mcon"); m1 = l2n.make_layer(L(68,20),"m1")
v1 = l2n.make_layer(L(68,44),"v1"); m2 = l2n.make_layer(L(69,20),"m2")
v2 = l2n.make_layer(L(69,44),"v2"); m3 = l2n.make_layer(L(70,20),"m3")
v3 = l2n.make_layer(L(70,44),"v3"); m4 = l2n.make_layer(L(71,20),"m4")
gate = diff & poly; sd = diff - poly
l2n.register(gate,"gate"); l2n.register(sd,"sd")
for a in (gate,sd,poly,licon,li,mcon,m1,v1,m2,v2,m3,v3,m4): l2n.connect(a)
l2n.connect(gate,poly); l2n.connect(sd,licon); l2n.connect(poly,licon); l2n.connect(licon,li)
l2n.connect(li,mcon); l2n.connect(mcon,m1); l2n.connect(m1,v1); l2n.connect(v1,m2)
l2n.connect(m2,v2); l2n.connect(v2,m3); l2n.connect(m3,v3); l2n.connect(v3,m4)
l2n.extract_netlist()
layers={'li':li,'m1':m1,'m2':m2,'m3':m3,'m4':m4}
for name,d,lay,(x0,y0,x1,y1) in pins:
    if lay!='met4' and lay!='met3': continue
    reg = {'met4':m4,'met3':m3}[lay]
    p = db.DPoint((x0+x1)/2,(y0+y1)/2)
    net = l2n.probe_net(reg, p)
    if net is None: print(name,"no net"); continue
    g = l2n.shapes_of_net(net, gate, True); s = l2n.shapes_of_net(net, sd, True)
    out=[name,d,lay,"gate=%.3f"%(g.area()*1e-6),"diff=%.3f"%(s.area()*1e-6)]
    for k,r in layers.items():
        rr = l2n.shapes_of_net(net, r, True).merged()
        out.append("%s=%.0f"%(k, rr.perimeter()*1e-3*thick[k]))
    print(" ".join(out)); sys.stdout.flush()
