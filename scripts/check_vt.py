#!/usr/bin/env python3
# ============================================================================
# check_vt.py : share of SLVT cells in a DEF
# ============================================================================
import argparse
import re
from collections import Counter

from check_report import Report

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
args = parser.parse_args()

report = Report("slvt", args.report)
report.note(f"layout {args.def_file}")
report.need_file(args.def_file)

# ----------------------------------------------------------------------------
# Components, one statement up to each semicolon
# ----------------------------------------------------------------------------
declared = None
statements = []
inside = False
pending = ""
for line in open(args.def_file):
    if not inside:
        match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
        if match:
            declared = int(match.group(1))
            inside = True
        continue
    if re.match(r"\s*END\s+COMPONENTS", line):
        break
    pending += " " + line.strip()
    while ";" in pending:
        statement, pending = pending.split(";", 1)
        if statement.strip():
            statements.append(statement.strip())

if declared is None:
    report.fail("the DEF has no COMPONENTS section")
    report.finish()
if pending.strip() or len(statements) != declared:
    report.fail(f"{len(statements)} components read, {declared} declared")
    report.finish()

# Physical cells carry no function and are left out of the count
flavours = Counter()
for statement in statements:
    match = re.match(r"-\s+\S+\s+(\S+)", statement)
    if not match:
        report.fail(f"unparsed component: {statement[:80]}")
        report.finish()
    master = match.group(1)
    if master.startswith("fakeram"):
        continue
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    if not match:
        report.fail(f"cell {master} has no threshold flavour")
        report.finish()
    flavours[match.group(1)] += 1

cells = sum(flavours.values())
if cells == 0:
    report.fail("the DEF holds no standard cell")
    report.finish()
share = 100.0 * flavours["SL"] / cells
report.figure("cells", cells)
for flavour in ("R", "L", "SL", "SRAM"):
    if flavours[flavour]:
        report.note(f"{flavour:4s} {flavours[flavour]:7d} cells, {100.0 * flavours[flavour] / cells:.2f}%")
report.figure("share_pct", f"{share:.2f}")
report.check(share <= args.limit, f"SLVT {share:.2f}% of {cells} cells, limit {args.limit:g}%")
report.finish()
