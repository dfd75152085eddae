# ============================================================================
# eco_apply.py : threshold-voltage swaps on a routed level
# ============================================================================
import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="Apply master swaps to a routed database")
parser.add_argument("--odb-in", required=True)
parser.add_argument("--swaps", required=True)
parser.add_argument("--odb-out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb_in)
block = db.getChip().getBlock()


def routed_nets():
    return {net.getName() for net in block.getNets() if net.getWire() is not None}


routed_before = routed_nets()

# Swaps
count = 0
with open(args.swaps) as swaps:
    for line in swaps:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"eco_apply: unparsed line: {line.strip()}")
        name, master_name = fields
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco_apply: no instance {name} or master {master_name}")
        old = inst.getMaster()
        if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
            sys.exit(f"eco_apply: {name} would change its footprint ({old.getName()} to {master_name})")
        if not inst.swapMaster(master):
            sys.exit(f"eco_apply: swap of {name} to {master_name} failed")
        count += 1

# Wires kept
lost = routed_before - routed_nets()
if lost:
    sys.exit(f"eco_apply: {len(lost)} nets lost their wires, such as {sorted(lost)[:3]}")

odb.write_db(db, args.odb_out)
print(f"eco_apply: {count} cells swapped, {len(routed_before)} routed nets kept, written to {args.odb_out}")
