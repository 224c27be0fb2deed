# ==============================================================================
# lef_same.py : two LEF abstracts compared pin by pin
# ==============================================================================

import re
import sys


def blocks(path):
    text = open(path).read().splitlines()
    head = []
    parts = {}
    index = 0
    while index < len(text):
        line = text[index]
        match = re.match(r"^  (PIN (\S+)|OBS)\s*$", line)
        if not match:
            head.append(line)
            index += 1
            continue
        name = match.group(1)
        end = "  END " + match.group(2) if match.group(2) else "  END"
        body = [line]
        index += 1
        while index < len(text) and text[index].rstrip() != end:
            body.append(text[index])
            index += 1
        if index == len(text):
            sys.exit(f"lef_same: {name} of {path} has no end")
        body.append(text[index])
        index += 1
        if name in parts:
            sys.exit(f"lef_same: {name} twice in {path}")
        parts[name] = body
    return head, parts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_same.py BEFORE.lef AFTER.lef")
    head_before, before = blocks(sys.argv[1])
    head_after, after = blocks(sys.argv[2])
    problems = []
    if head_before != head_after:
        problems.append("the lines outside the pins and obstructions differ")
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            problems.append(f"{name} only in {'the second' if name in after else 'the first'}")
        elif before[name] != after[name]:
            problems.append(f"{name} differs")
    moved = [name for name in before if name in after]
    order = "in another order" if moved != [name for name in after if name in before] else "in the same order"
    for problem in problems[:10]:
        print(f"lef_same: {problem}")
    if problems:
        print(f"lef_same: FAIL, {len(problems)} differences")
        sys.exit(1)
    print(f"lef_same: {len(before)} pins and obstructions equal, {order}")


if __name__ == "__main__":
    main()
