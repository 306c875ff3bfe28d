# probe: the clock driver of the AXI read-data port registers that failed hold after the ECO's routing
import os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
for name in ["50", "233", "232", "239", "241", "246", "247", "245"]:
    inst = block.findInst("u_host_axi.r_port_data[%s]$_DFF_P_" % name) or block.findInst("u_host_axi.r_port_data\\[%s\\]$_DFF_P_" % name)
    if inst is None:
        print("MISSING", name); continue
    net = inst.findITerm("CLK").getNet()
    drv = [it for it in net.getITerms() if it.isOutputSignal()]
    d = drv[0].getInst() if drv else None
    print("REG r_port_data[%s] at %s clock net %s driver %s %s at %s loads %d" % (name, inst.getLocation(), net.getName(), d.getName() if d else None, d.getMaster().getName() if d else None, d.getLocation() if d else None, len(net.getITerms()) - 1))
