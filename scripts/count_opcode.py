#!/usr/bin/env python3
# ==========================================================================
# count_opcode.py : the tile's operation-code copies in a synthesized netlist
# ==========================================================================
#
# The row copies equal op_accumulate from reset on, so a synthesis that may
# join equal registers folds them into one. Exit 1 when a copy or a bit of
# op_accumulate is missing or doubled, 2 when the netlist can't be judged.

import argparse
import re
import sys

RULE = "opcode_copies"
ROWS = 8
BITS = 2

# Flip-flops of the ASAP7 library, plain and scan
FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")

# An instance: cell, name (escaped up to white space, or plain), then "("
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
END_MODULE = re.compile(r"^\s*endmodule\b", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

COPY_NAME = re.compile(r"^op_accumulate_row\[(\d+)\]\[(\d+)\](?:\$.*)?$")
KEPT_NAME = re.compile(r"^op_accumulate\[(\d+)\](?:\$.*)?$")


def verdict(ok, detail):
    print("%s  %-22s %s" % ("PASS" if ok else "FAIL", RULE, detail))


def cannot_judge(path, reason):
    verdict(False, "%s: %s" % (path, reason))
    sys.exit(2)


def module_text(text, top):
    """Text of module top, or None"""
    for match in MODULE.finditer(text):
        if match.group(1).lstrip("\\") == top:
            end = END_MODULE.search(text, match.end())
            return text[match.end():end.start() if end else len(text)]
    return None


def main():
    parser = argparse.ArgumentParser(description="operation-code copies of the tile in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lamphun_tile")
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        cannot_judge(args.netlist, "not read: %s" % error.strerror)
    body = module_text(text, args.top)
    if body is None:
        cannot_judge(args.netlist, "no module %s" % args.top)

    copies = {}
    kept = {}
    strays = []
    flops = 0
    for cell, name in INSTANCE.findall(body):
        if cell in KEYWORDS or not FLOP_CELL.match(cell):
            continue
        flops += 1
        name = name.lstrip("\\")
        match = COPY_NAME.match(name)
        if match:
            row, bit = int(match.group(1)), int(match.group(2))
            if row < ROWS and bit < BITS:
                copies[(row, bit)] = copies.get((row, bit), 0) + 1
            else:
                strays.append(name)
            continue
        match = KEPT_NAME.match(name)
        if match:
            bit = int(match.group(1))
            if bit < BITS:
                kept[bit] = kept.get(bit, 0) + 1
            else:
                strays.append(name)
    if flops == 0:
        cannot_judge(args.netlist, "no flip-flop in module %s" % args.top)

    problems = []
    once = 0
    for row in range(ROWS):
        for bit in range(BITS):
            count = copies.get((row, bit), 0)
            if count == 1:
                once += 1
            else:
                problems.append("op_accumulate_row[%d][%d] %d times" % (row, bit, count))
    kept_once = 0
    for bit in range(BITS):
        count = kept.get(bit, 0)
        if count == 1:
            kept_once += 1
        else:
            problems.append("op_accumulate[%d] %d times" % (bit, count))
    problems += ["%s beyond the rows or bits" % name for name in strays]

    detail = "%d of %d row copies, op_accumulate %s, among %d flip-flops of %s" % (
        once, ROWS * BITS, "kept" if kept_once == BITS else "%d of %d bits" % (kept_once, BITS),
        flops, args.netlist)
    if problems:
        detail += "; " + ", ".join(problems[:4]) + (", ..." if len(problems) > 4 else "")
    verdict(not problems, detail)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
