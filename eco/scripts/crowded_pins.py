# Pins of the changed nets whose M2 access is covered by held wiring

import bisect
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes  # noqa: E402

# A pin is reached by a V1 onto an M2 track that crosses its M1 shape. A
# track counts as taken when held M2 metal of another net lies on it within
# the margin of the pin's x range. Pins with fewer free tracks than
# MIN_FREE_TRACKS are reported, since the router then tends to end with M2
# shorts at that cell.
MARGIN = int(os.environ.get("ACCESS_MARGIN", "40"))
MIN_FREE_TRACKS = int(os.environ.get("MIN_FREE_TRACKS", "2"))

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for memory in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256"):
    tech.readLef(f"{platform}/lef/{memory}.lef")
tech.readLef(os.environ["ENGINE_LEF"])
design = Design(tech)
design.readDef(os.environ["PATCHED_DEF"])
block = design.getBlock()

with open(os.environ["CHANGED_NETS"]) as names:
    changed = set(names.read().split())

# Held M2 metal, by track
m2 = block.getDb().getTech().findLayer("M2")
tracks = sorted(block.findTrackGrid(m2).getGridY())
taken = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in changed:
        continue
    for shape in wire_shapes(wire):
        if shape[0] == "rect":
            boxes = [shape[2]] if shape[1] == m2 else []
        else:
            via, x, y = shape[1:]
            boxes = [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                     for box in via.getBoxes() if box.getTechLayer() == m2]
        for x1, y1, x2, y2 in boxes:
            for track in tracks[bisect.bisect_left(tracks, y1):bisect.bisect_right(tracks, y2)]:
                taken.setdefault(track, []).append((x1, x2, net.getName()))

crowded = 0
for name in sorted(changed):
    net = block.findNet(name)
    for iterm in net.getITerms():
        shapes = [rect for layer, rect in iterm.getGeometries() if layer.getName() == "M1"]
        if not shapes:
            continue
        candidates = set()
        free = set()
        blockers = set()
        for rect in shapes:
            for track in tracks[bisect.bisect_left(tracks, rect.yMin()):bisect.bisect_right(tracks, rect.yMax())]:
                candidates.add(track)
                holders = {owner for x1, x2, owner in taken.get(track, [])
                           if x1 <= rect.xMax() + MARGIN and x2 >= rect.xMin() - MARGIN}
                blockers |= holders
                if not holders:
                    free.add(track)
        if len(free) < MIN_FREE_TRACKS:
            crowded += 1
            inst = iterm.getInst()
            x, y = inst.getLocation()
            print(f"crowded: {inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()} at "
                  f"{x / 1000:.3f} {y / 1000:.3f}) on {name}: {len(free)} of {len(candidates)} M2 tracks free, "
                  f"held by {' '.join(sorted(blockers))}")
print(f"{crowded} crowded pins on {len(changed)} changed nets")
