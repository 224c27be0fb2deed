# ==============================================================================
# splice.py : routed nets of the scratch DEF put into the patched DEF
# ==============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def nets_section(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit(f"splice: no NETS section in {path}")
    return start, end


def entries(lines, start, end, path):
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"splice: unparsed line {index + 1} of {path}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice: net {match.group(1)} of {path} runs into END NETS")
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    touched = [name for name in open(args.touched).read().split() if name]
    if not touched:
        sys.exit("splice: the list of touched nets is empty")

    patched_start, patched_end = nets_section(patched, args.patched)
    routed_start, routed_end = nets_section(routed, args.routed)
    patched_nets = entries(patched, patched_start, patched_end, args.patched)
    routed_nets = entries(routed, routed_start, routed_end, args.routed)

    # Each touched net keeps its connections and gains the scratch wiring.
    replace = {}
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from one of the DEFs")
        old = "".join(patched[slice(*patched_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        if "+ ROUTED" in old:
            sys.exit(f"splice: net {name} still has wiring in the patched DEF")
        if "+ ROUTED" not in new:
            sys.exit(f"splice: net {name} has no wiring in the scratch DEF")
        if connections(old) != connections(new):
            sys.exit(f"splice: net {name} has other connections in the scratch DEF")
        replace[patched_nets[name][0]] = (patched_nets[name][1], new)

    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            end, text = replace[index]
            out.append(text)
            index = end
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"splice: {len(replace)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
