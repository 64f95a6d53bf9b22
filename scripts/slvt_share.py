# Share of SLVT cells in each level and over the whole block (run with openroad -python)

import argparse
import os
import sys

import odb

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP", "ENDCAP")


def finish(results):
    passed = sum(1 for ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.stdout.flush()
    # os._exit keeps the status, because openroad -python turns any sys.exit
    # into status 1 with a traceback
    os._exit(0 if results and all(results) else 1)


def item(results, ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    results.append(ok)


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


# Standard cells and SLVT cells of one level, with the copies of each macro
def count(block):
    cells = 0
    slvt = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = master.getType()
        if kind == "BLOCK" or master.isBlock():
            macros[name] = macros.get(name, 0) + 1
            continue
        if kind in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
            continue
        cells += 1
        if name.endswith("_SL"):
            slvt += 1
    return cells, slvt, macros


def share_item(results, label, slvt, cells, limit):
    if cells == 0:
        item(results, False, f"slvt/{label} no standard cells found")
        return
    share = 100.0 * slvt / cells
    item(results, share <= limit,
         f"slvt/{label} {share:.1f}% ({slvt:,} of {cells:,} cells) limit {limit:g}%")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells per level and in total")
    parser.add_argument("--engine", required=True, help="engine database (.odb)")
    parser.add_argument("--top", required=True, help="top-level database (.odb)")
    parser.add_argument("--engine-master", default="corr_engine")
    parser.add_argument("--copies", type=int, default=6, help="engine copies the top must hold")
    parser.add_argument("--limit", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    results = []
    levels = {}
    for label, path in (("corr_engine", args.engine), ("aldeburgh_corr", args.top)):
        try:
            levels[label] = count(read_block(path))
        except Exception as error:
            item(results, False, f"slvt/{label} can't read {path}: {error}")
    if len(levels) < 2:
        finish(results)

    engine_cells, engine_slvt, _ = levels["corr_engine"]
    top_cells, top_slvt, top_macros = levels["aldeburgh_corr"]
    copies = top_macros.get(args.engine_master, 0)

    share_item(results, "corr_engine", engine_slvt, engine_cells, args.limit)
    share_item(results, "aldeburgh_corr", top_slvt, top_cells, args.limit)
    item(results, copies == args.copies,
         f"slvt/engine_copies {copies} instances of {args.engine_master} in the top, expected {args.copies}")

    # Whole block with all engine copies
    share_item(results, "total", top_slvt + copies * engine_slvt, top_cells + copies * engine_cells,
               args.limit)
    finish(results)


main()
