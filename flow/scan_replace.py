# ----------------------------------------------------------------------------
# scan_replace.py    Flops to scan flops, names kept
# ----------------------------------------------------------------------------

import collections
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/2_5_pdn.odb")
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan_replace: scan_en drives no net")

# Each kit flop has a scan twin of the same drive: dfrtp_1 and sdfrtp_1
swapped = collections.Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    if "__df" not in name:
        continue
    twin = db.findMaster(name.replace("__df", "__sdf"))
    if twin is None:
        sys.exit(f"scan_replace: {name} has no scan twin")

    # The instance is created again under its own name, since the twin has
    # two more pins and OpenDB swaps only masters with equal pins.
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    instance_name = inst.getName()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, instance_name)
    for pin, net in connections.items():
        if net is not None:
            scan.findITerm(pin).connect(net)

    # Until the chains are stitched after global placement, each flop
    # shifts its own output back in.
    output = connections.get("Q") or connections.get("Q_N")
    if output is None:
        output = odb.dbNet_create(block, f"{instance_name}_scan_loop")
        scan.findITerm("Q").connect(output)
    scan.findITerm("SCD").connect(output)
    scan.findITerm("SCE").connect(scan_enable)
    swapped[f"{name} -> {twin.getName()}"] += 1

for change, count in sorted(swapped.items()):
    print(f"{change:<58} {count:6d}")
print(f"{'scan flops':<58} {sum(swapped.values()):6d}")

design.writeDb(f"{out}/3_1_scan.odb")
print(f"wrote {out}/3_1_scan.odb")
