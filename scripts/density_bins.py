# ============================================================================
# density_bins.py : placement bins over the density limit, with their units
# ============================================================================

# Run as: openroad -python -no_splash scripts/density_bins.py DATABASE.
# Same 5 um bins and free-area rule as placement_picture.py (bins under
# 25% free are left out); prints each bin over 60% with the units whose
# cells fill it.
import sys, collections
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
b = int(5.0*dbu)
cols = core.dx()//b; rows = core.dy()//b
cells = collections.defaultdict(float); blocked = collections.defaultdict(float); units = collections.defaultdict(collections.Counter)
def spread(grid, box, unit=None, area_only=False):
    x0=max(box.xMin(),core.xMin()); x1=min(box.xMax(),core.xMin()+cols*b)
    y0=max(box.yMin(),core.yMin()); y1=min(box.yMax(),core.yMin()+rows*b)
    for r in range((y0-core.yMin())//b, min(rows,(y1-1-core.yMin())//b+1)):
        for c in range((x0-core.xMin())//b, min(cols,(x1-1-core.xMin())//b+1)):
            bx0=core.xMin()+c*b; by0=core.yMin()+r*b
            dx=min(x1,bx0+b)-max(x0,bx0); dy=min(y1,by0+b)-max(y0,by0)
            if dx>0 and dy>0:
                grid[(r,c)]+=float(dx)*dy
                if unit: units[(r,c)][unit]+=float(dx)*dy/dbu/dbu
for inst in block.getInsts():
    if not inst.isPlaced(): continue
    if inst.getMaster().isBlock(): spread(blocked, inst.getBBox())
    else:
        n=inst.getName(); u=n.split('/')[0] if '/' in n else n.rstrip('0123456789_')
        spread(cells, inst.getBBox(), u)
over=False
for (r,c),a in sorted(cells.items()):
    free=b*b-blocked[(r,c)]
    if free<0.25*b*b: continue
    d=a/free
    if d>0.6:
        over=True
        print(f"bin x {(core.xMin()+c*b)/dbu:.1f} y {(core.yMin()+r*b)/dbu:.1f} density {d:.3f} free {free/b/b:.2f} units {units[(r,c)].most_common(4)}")
if not over:
    print("density_bins: no bin over 60%")
