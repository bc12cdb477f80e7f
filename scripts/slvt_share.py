# ============================================================================
# slvt_share.py : share of SLVT cells per level and unit
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE, the top level first")
parser.add_argument("--copies", action="append", default=[], help="LEVEL=N instances of a level in the unit")
parser.add_argument("--limit", type=float, required=True, help="largest share of SLVT cells, in percent")
args = parser.parse_args()

KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


# A netlist that cannot be read exits 2, so that it is never taken for a pass.
def unchecked(reason):
    print("ERROR  slvt_share unchecked: %s" % reason)
    sys.exit(2)


# Kit cells of one netlist by threshold voltage; blocks and macros are
# instances of modules or memories and are left out.
def count(level, path, blocks):
    counts = {"R": 0, "L": 0, "SL": 0}
    try:
        text = open(path).read()
    except OSError as error:
        unchecked(str(error))
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if level not in modules:
        unchecked("no module %s in %s" % (level, path))
    others = set()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        vt = KIT_CELL.match(master)
        if vt:
            counts[vt.group(1)] += 1
        elif master not in blocks and master not in modules:
            others.add(master)
    if others:
        unchecked("%s: instances of unknown masters %s" % (path, ", ".join(sorted(others))))
    if sum(counts.values()) == 0:
        unchecked("no kit cells in %s" % path)
    return counts


levels = []
for item in args.netlist:
    level, _, path = item.partition("=")
    levels.append((level, path))
copies = {level: int(number) for level, _, number in (item.partition("=") for item in args.copies)}
blocks = {level for level, _ in levels} | {"fakeram_256x128", "fakeregfile_128x64"}

failed = False
unit = {"R": 0, "L": 0, "SL": 0}
print("%-4s  %-10s  %8s  %8s  %8s  %8s  %7s" % ("", "level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
for level, path in levels:
    counts = count(level, path, blocks)
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    ok = share <= args.limit
    failed |= not ok
    print("%-4s  %-10s  %8d  %8d  %8d  %8d  %6.1f%%" % ("PASS" if ok else "FAIL", level, total,
                                                        counts["R"], counts["L"], counts["SL"], share))
    for vt in unit:
        unit[vt] += counts[vt] * copies.get(level, 1)

total = sum(unit.values())
share = 100.0 * unit["SL"] / total
ok = share <= args.limit
failed |= not ok
print("%-4s  %-10s  %8d  %8d  %8d  %8d  %6.1f%%" % ("PASS" if ok else "FAIL", "unit", total,
                                                    unit["R"], unit["L"], unit["SL"], share))
print("%s  SLVT share at most %.0f%% of cells on each level and on the unit" % ("FAIL" if failed else "PASS", args.limit))
sys.exit(1 if failed else 0)
