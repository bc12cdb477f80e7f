#!/usr/bin/env python3
# ============================================================================
# check_route.py : router violations and final slack of a routed level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("level", help="level name, as in signoff/pending keys")
parser.add_argument("--drc", required=True, help="router violation report of the last route")
parser.add_argument("--log", required=True, help="log of the final stage")
parser.add_argument("--electrical", required=True, help="slew, load and fanout violators of the final stage")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# Open items of this script are pending rows keyed route/LEVEL/ITEM.
pending = set()
pending_file = Path(args.pending)
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

failed = False


def judge(item, ok, text):
    global failed
    key = f"route/{args.level}/{item}"
    if ok:
        verdict = "PASS"
    elif key in pending:
        verdict = "OPEN"
    else:
        verdict = "FAIL"
        failed = True
    print(f"{verdict}  {key}  {text}")


drc = Path(args.drc)
log = Path(args.log)
electrical = Path(args.electrical)
for path in (drc, log, electrical):
    if not path.exists():
        print(f"FAIL  route/{args.level}  missing {path}")
        sys.exit(1)

violations = len(re.findall(r"^violation type:", drc.read_text(), re.M))
judge("drc", violations == 0, f"{violations} router violations in {drc}")

slacks = {}
for match in re.finditer(r"^worst slack (max|min) (\S+)", log.read_text(), re.M):
    slacks[match.group(1)] = match.group(2)
for side, item in (("max", "setup"), ("min", "hold")):
    if side not in slacks:
        print(f"FAIL  route/{args.level}/{item}  no worst slack {side} line in {log}")
        failed = True
        continue
    try:
        value = float(slacks[side])
    except ValueError:
        print(f"FAIL  route/{args.level}/{item}  unparsed slack '{slacks[side]}' in {log}")
        failed = True
        continue
    judge(item, value >= 0.0, f"worst slack {value:+.2f} ps on extracted wires")

# The violator report holds section titles, table heads and one row a pin.
over = {}
section = None
for line in electrical.read_text().splitlines():
    text = line.strip()
    if not text or set(text) == {"-"}:
        continue
    if text in ("max slew", "max capacitance", "max fanout"):
        section = text.split()[1]
        over.setdefault(section, 0)
        continue
    if text.startswith("Pin") and "Limit" in text:
        continue
    if section and re.match(r"^\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$", text):
        over[section] += 1
        continue
    print(f"FAIL  route/{args.level}/electrical  unparsed line in {electrical}: {text}")
    failed = True
count = sum(over.values())
detail = ", ".join(f"{number} {name}" for name, number in over.items()) or "none listed"
judge("electrical", count == 0, f"{count} pins over their slew, load or fanout limit ({detail})")

sys.exit(1 if failed else 0)
