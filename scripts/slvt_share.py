#!/usr/bin/env python3
import argparse
import os
import re
import sys
import traceback

LIMIT_PERCENT = 28.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_cells(path):
    with open(path) as netlist:
        return CELL.findall(netlist.read())


def database_cells(path):
    import odb

    if not os.path.exists(path):
        raise RuntimeError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        raise RuntimeError(f"{path} holds no design")
    names = []
    for instance in chip.getBlock().getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue
        names.append(master.getName())
    return names


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("design")
    args = parser.parse_args()

    # an .odb needs the odb module, so run the script with openroad -python
    if args.design.endswith(".odb"):
        names = database_cells(args.design)
    else:
        names = netlist_cells(args.design)

    # fill, taps and decaps leak little and would water the share down
    cells = [name for name in names if not PHYSICAL.match(name)]
    if not cells:
        print(f"slvt_share: no ASAP7 cells found in {args.design}")
        print("FAIL")
        return 1

    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    print(f"slvt_share: {slvt} of {len(cells)} cells are SLVT, {share:.1f}% (limit {LIMIT_PERCENT:.0f}%)")
    if share > LIMIT_PERCENT:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    # openroad -python drops the exit status of sys.exit and of an exception, so a crash must fail here
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("FAIL")
        status = 1
    sys.stdout.flush()
    os._exit(status)
