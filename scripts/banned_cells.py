import argparse
import sys

import odb

# Cells barred by the kit's late update.
BANNED = (
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
    "sg13g2_sdfbbp_1",
)


def standard_cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if master.getName().startswith("sg13g2_fill"):
            continue
        cells[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    return block.getName(), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--frozen", help="frozen database that the first one was changed from")
    parser.add_argument("--max-banned", type=int, help="fail above this many banned instances")
    parser.add_argument("--min-kept", type=float, help="fail below this share of unbanned frozen instances kept, in percent")
    args = parser.parse_args()

    name, cells = standard_cells(args.odb)
    counts = {banned: 0 for banned in BANNED}
    for master, _, _ in cells.values():
        if master in counts:
            counts[master] += 1
    total = sum(counts.values())
    print(f"design            {name} ({args.odb})")
    print(f"standard cells    {len(cells)}")
    for banned in BANNED:
        print(f"banned            {banned:<24} {counts[banned]}")
    print(f"banned instances  {total}")
    failed = []
    if args.max_banned is not None and total > args.max_banned:
        failed.append(f"{total} banned instances over {args.max_banned}")

    if args.frozen:
        frozen_name, frozen = standard_cells(args.frozen)
        if frozen_name != name:
            failed.append(f"frozen design is {frozen_name}, not {name}")
        unbanned = {inst: place for inst, place in frozen.items() if place[0] not in BANNED}
        kept = sum(1 for inst, place in unbanned.items() if cells.get(inst) == place)
        share = 100.0 * kept / len(unbanned) if unbanned else 0.0
        added = sum(1 for inst in cells if inst not in frozen)
        print(f"frozen            {args.frozen}")
        print(f"unbanned frozen   {len(unbanned)}")
        print(f"kept in place     {kept} ({share:.2f}%, same master, location and orientation)")
        print(f"new instances     {added}")
        if not unbanned:
            failed.append("frozen database holds no unbanned standard cell")
        if args.min_kept is not None and share < args.min_kept:
            failed.append(f"{share:.2f}% kept under {args.min_kept}%")
    elif args.min_kept is not None:
        failed.append("--min-kept needs --frozen")

    for reason in failed:
        print(f"error             {reason}")
    print("BANNED CELLS FAIL" if failed else "BANNED CELLS PASS")
    sys.exit(1 if failed else 0)


main()
