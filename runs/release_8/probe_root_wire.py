# probe: wire length per layer of the core_clk root net and the first nets below it, from the routed database; DB=<odb> openroad -python -no_init -exit probe_root_wire.py
import os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
D = odb.dbWireDecoder
for name in ["core_clk_root", "clknet_0_core_clk_root", "core_clk_root_regs"]:
    net = block.findNet(name)
    dec = odb.dbWireDecoder()
    dec.begin(net.getWire())
    lens = {}; layer = None; prev = None
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = dec.getLayer().getName(); prev = None
            if op == D.JUNCTION:
                pass
        elif op in (D.POINT, D.POINT_EXT):
            p = dec.getPoint()
            x, y = p[0], p[1]
            if prev is not None:
                lens[layer] = lens.get(layer, 0) + (abs(x - prev[0]) + abs(y - prev[1])) / 1000.0
            prev = (x, y)
        elif op in (D.VIA, D.TECH_VIA):
            layer = dec.getVia().getTopLayer().getName() if op == D.VIA else dec.getTechVia().getTopLayer().getName()
    print("WIRE", name, {k: round(v, 1) for k, v in sorted(lens.items())})
