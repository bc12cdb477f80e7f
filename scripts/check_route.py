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
for path in (drc, log):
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

sys.exit(1 if failed else 0)
