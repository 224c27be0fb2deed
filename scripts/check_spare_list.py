# ==============================================================================
# check_spare_list.py : spare list of a level against its netlist
# ==============================================================================

import argparse
import csv
import re
import sys
from collections import Counter

GROUP_SIZE = 16


def netlist_instances(path, top):
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {top} in {path}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(1), re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    instances = netlist_instances(args.netlist, args.top)
    rows = list(csv.DictReader(line for line in open(args.list) if not line.startswith("#")))
    if not rows:
        raise ValueError(f"no spare cells in {args.list}")

    problems = []
    groups = Counter()
    for row in rows:
        name = row["instance"]
        groups[row["group"]] += 1
        if name not in instances:
            problems.append(f"{name} is not in the netlist")
            continue
        cell, pins = instances[name]
        if cell != row["cell"]:
            problems.append(f"{name} is {cell} in the netlist, {row['cell']} in the list")
        for entry in row["tied_inputs"].split():
            pin, net = entry.split("=", 1)
            if pins.get(pin) != net:
                problems.append(f"{name}/{pin} on {pins.get(pin)} in the netlist, {net} in the list")
        if row["clock_net"] and pins.get("CLK") != row["clock_net"]:
            problems.append(f"{name}/CLK on {pins.get('CLK')} in the netlist, {row['clock_net']} in the list")

    listed = {row["instance"] for row in rows}
    unlisted = sorted(name for name in instances if name.startswith("spare_") and name not in listed)
    problems += [f"{name} is in the netlist, not in the list" for name in unlisted]
    problems += [f"group {group} lists {count} cells" for group, count in groups.items() if count != GROUP_SIZE]

    for problem in problems[:10]:
        print(f"spare-list: {problem}")
    verdict = "match" if not problems else f"FAIL, {len(problems)} differences"
    print(f"spare-list: {len(rows)} cells in {len(groups)} groups against {args.top}'s netlist: {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"spare-list: {error}")
        sys.exit(1)
