# Spare-cell cluster sites
import os
import numpy
import odb
from openroad import Tech, Design

platform = "/opt/orfs/flow/platforms/asap7"
reach = float(os.environ.get("SPARE_SITES_REACH", "24.0"))
load_limit = int(os.environ.get("SPARE_SITES_LOAD", "2000"))


# Tell which points keep a cluster's box clear of every site's box
def clear(points, sites):
    if len(sites) == 0:
        return numpy.ones(len(points), bool)
    sites = numpy.array(sites)
    dx = numpy.abs(points[:, None, 0] - sites[None, :, 0])
    dy = numpy.abs(points[:, None, 1] - sites[None, :, 1])
    return ((dx >= box_width + 1.0) | (dy >= box_height + 0.54)).all(1)
box_width, box_height = 3.5, 1.08
output = os.environ.get("SPARE_SITES_OUT", "flow/mannar_rvd/spare_sites.tcl")

# Read release 1.1's final database
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for tag in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
for macro in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDb(os.environ["SPARE_SITES_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"spare_sites: read {os.environ['SPARE_SITES_ODB']}")

# Collect logic cells and the APB registers
cells = []
apb = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    cells.append(centre)
    if inst.getName().startswith("u_apb.") and master.getName().startswith("SDFH"):
        apb.append(centre)
cells = numpy.array(cells)
print(f"spare_sites: {len(cells)} logic cells, {len(apb)} APB registers")

# Index the rows and the station regions
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin() / dbu, box.xMax() / dbu))
regions = []
for region in block.getRegions():
    for box in region.getBoundaries():
        regions.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
levels = sorted(rows)
pitch = levels[1] - levels[0]

# List centres where a cluster's box lies wholly on four rows, outside every region
candidates = []
for y in numpy.arange(levels[0] / dbu + box_height / 2, levels[-1] / dbu, box_height / 2):
    for x in numpy.arange(2.0, block.getDieArea().xMax() / dbu, 1.0):
        left, right, bottom = x - box_width / 2, x + box_width / 2, round((y - box_height / 2) * dbu)
        lines = [bottom + index * pitch for index in range(4)]
        if not all(any(start <= left and end >= right for start, end in rows.get(line, [])) for line in lines):
            continue
        if any(left < x1 and right > x0 and y - box_height / 2 < y1 and y + box_height / 2 > y0 for x0, y0, x1, y1 in regions):
            continue
        candidates.append((x, y))
candidates = numpy.array(candidates)
print(f"spare_sites: {len(candidates)} candidate centres")

# Cover every logic cell within the reach, greedily, largest count first
uncovered = numpy.ones(len(cells), bool)
sites = []
while uncovered.any():
    left = cells[uncovered]
    best, count = None, -1
    free = candidates[clear(candidates, sites)]
    for start in range(0, len(free), 1000):
        chunk = free[start:start + 1000]
        distance = numpy.abs(chunk[:, None, 0] - left[None, :, 0]) + numpy.abs(chunk[:, None, 1] - left[None, :, 1])
        counts = (distance <= reach).sum(1)
        index = counts.argmax()
        if counts[index] > count:
            best, count = chunk[index], counts[index]
    if count <= 0:
        raise SystemExit(f"spare_sites: {uncovered.sum()} cells out of reach of every candidate")
    sites.append(best)
    uncovered &= numpy.abs(cells[:, 0] - best[0]) + numpy.abs(cells[:, 1] - best[1]) > reach
sites = numpy.array(sites)
print(f"spare_sites: {len(sites)} sites cover every logic cell within {reach:.0f} um")

# Split the clusters that are nearest to the most cells
def nearest(points, sites):
    return (numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1])).argmin(1)

while True:
    owner = nearest(cells, sites)
    load = numpy.bincount(owner, minlength=len(sites))
    heavy = int(load.argmax())
    if load[heavy] <= load_limit:
        break
    members = cells[owner == heavy]
    home = numpy.abs(members[:, 0] - sites[heavy][0]) + numpy.abs(members[:, 1] - sites[heavy][1])
    near = candidates[numpy.abs(candidates[:, 0] - sites[heavy][0]) + numpy.abs(candidates[:, 1] - sites[heavy][1]) <= 2 * reach]
    near = near[clear(near, sites)]
    distance = numpy.abs(near[:, None, 0] - members[None, :, 0]) + numpy.abs(near[:, None, 1] - members[None, :, 1])
    gain = numpy.abs((distance < home[None, :]).sum(1) - len(members) / 2)
    sites = numpy.vstack([sites, near[gain.argmin()]])
    print(f"spare_sites: split site at {sites[heavy][0]:.1f} {sites[heavy][1]:.1f} ({load[heavy]} cells)")
load = numpy.bincount(nearest(cells, sites), minlength=len(sites))
print(f"spare_sites: {len(sites)} sites, {load.min()} to {load.max()} logic cells nearest each")

# Order the sites by row band and x, and clock the one nearest the APB registers on apb_clk
order = sorted(range(len(sites)), key=lambda i: (round(sites[i][1] / 20), sites[i][0]))
sites = sites[order]
apb_centre = numpy.mean(numpy.array(apb), axis=0)
apb_site = int(numpy.argmin(numpy.abs(sites[:, 0] - apb_centre[0]) + numpy.abs(sites[:, 1] - apb_centre[1])))
farthest = (numpy.abs(cells[:, None, 0] - sites[None, :, 0]) + numpy.abs(cells[:, None, 1] - sites[None, :, 1])).min(1).max()
print(f"spare_sites: {len(sites)} sites, farthest logic cell {farthest:.1f} um, APB site {apb_site:02d}")

# Write the sites
with open(output, "w") as stream:
    stream.write("# Spare-cell cluster sites\n")
    stream.write("# Generated by scripts/spare_sites.py from release 1.1's final database (run release-5),\n")
    stream.write(f"# covering every logic cell within {reach:.0f} um, at most {load_limit} cells nearest each site:\n")
    stream.write("# do not edit by hand\n")
    stream.write("set spare_sites {\n")
    for index, (x, y) in enumerate(sites):
        clock = "apb_clk" if index == apb_site else "core_clk"
        stream.write(f"  {{{index:02d} {x:.3f} {y:.3f} {clock}}}\n")
    stream.write("}\n")
print(f"spare_sites: wrote {output}")
