#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py : outline and pins of a LEF abstract as a table
# ==============================================================================
"""Usage: lef_pins.py write LEF OUT
       lef_pins.py compare TABLE LEF
"""

import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 12
OUTLINE = ("SIZE", "ORIGIN")
GEOMETRY = ("CLASS", "LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH")
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
KEYWORD = re.compile(r"[A-Z][A-Z0-9_]*$")


class PinsError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.outline = []
        self.pins = []

    def key(self):
        return self.name, self.outline, [(pin.name, pin.statements, pin.ports) for pin in self.pins]


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = []
        self.ports = []


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        text = read_text(path)
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for token in re.findall(r'"[^"]*"|#.*|;|[^\s;"]+|"', line):
                if not token.startswith("#"):
                    self.items.append((token, line_number))
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def peek(self, where):
        if self.done():
            raise PinsError(f"{self.path} ends inside {where}")
        return self.items[self.index][0]

    def take(self, where):
        token = self.peek(where)
        self.index += 1
        return token

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def statement(self, where):
        words = []
        while self.peek(where) != ";":
            words.append(self.take(where))
        self.index += 1
        return tuple(words)

    def skip_to_end(self, name, where):
        while not (self.take(where) == "END" and self.peek(where) == name):
            pass
        self.index += 1


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise PinsError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not text.strip():
        raise PinsError(f"{path} is empty")
    return text


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while not tokens.done():
        word = tokens.take("the library")
        if word == "MACRO":
            macro = read_macro(tokens)
            if macro.name in macros:
                raise PinsError(f"MACRO {macro.name} twice in {path}")
            macros[macro.name] = macro
        elif word == "END":
            if tokens.take("the library") == "LIBRARY":
                break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_to_end(word, word)
        elif word in NAMED_BLOCKS:
            name = tokens.take(word)
            tokens.skip_to_end(name, f"{word} {name}")
        elif word != ";":
            tokens.statement(word)
    return macros


def read_macro(tokens):
    macro = Macro(tokens.take("MACRO"))
    where = f"MACRO {macro.name}"
    while True:
        word = tokens.peek(where)
        if word == "END":
            tokens.index += 1
            line = tokens.line()
            if tokens.take(where) != macro.name:
                raise PinsError(f"{tokens.path} line {line}: {where} closed by another name")
            return macro
        if word == "PIN":
            tokens.index += 1
            pin = read_pin(tokens)
            if pin.name in [other.name for other in macro.pins]:
                raise PinsError(f"{tokens.path}: PIN {pin.name} twice in {where}")
            macro.pins.append(pin)
        elif word in ("OBS", "DENSITY"):
            tokens.index += 1
            while tokens.peek(f"{word} of {where}") != "END":
                tokens.statement(f"{word} of {where}")
            tokens.index += 1
        else:
            statement = tokens.statement(where)
            if statement[0] in OUTLINE:
                macro.outline.append(statement)


def read_pin(tokens):
    pin = Pin(tokens.take("PIN"))
    where = f"PIN {pin.name}"
    while True:
        word = tokens.peek(where)
        if word == "END":
            tokens.index += 1
            line = tokens.line()
            if tokens.take(where) != pin.name:
                raise PinsError(f"{tokens.path} line {line}: {where} closed by another name")
            return pin
        if word == "PORT":
            tokens.index += 1
            port = []
            while tokens.peek(f"a PORT of {where}") != "END":
                port.append(tokens.statement(f"a PORT of {where}"))
            tokens.index += 1
            pin.ports.append(tuple(port))
            continue
        statement = tokens.statement(where)
        # Antenna figures follow the cells behind a pin and change with every
        # layout, so they are left out of the table.
        if not statement[0].startswith("ANTENNA"):
            pin.statements.append(statement)


def lef_macro(path, name=None):
    macros = read_lef(path)
    if name is None:
        if len(macros) != 1:
            raise PinsError(f"{path} holds {len(macros)} macros, not one")
        name = next(iter(macros))
    if name not in macros:
        raise PinsError(f"{path} has no MACRO {name}")
    macro = macros[name]
    if not macro.pins:
        raise PinsError(f"MACRO {name} of {path} has no pins")
    return macro


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def table_text(macro, source, out):
    script = os.path.abspath(__file__)
    relative = f"{os.path.basename(os.path.dirname(script))}/{os.path.basename(script)}"
    digest = hashlib.sha256(open(source, "rb").read()).hexdigest()
    lines = [
        "# " + "=" * 78,
        f"# {os.path.basename(out)} : outline and pins of {macro.name}'s abstract",
        "# " + "=" * 78,
        f"# Generated file, written by {relative} from {os.path.basename(source)}",
        f"# (sha256 {digest}).",
        "# Write it again with the script rather than edit it.",
        "",
        f"MACRO {macro.name}",
    ]
    lines += [" ".join(statement) for statement in macro.outline]
    for pin in macro.pins:
        lines += ["", f"PIN {pin.name}"]
        lines += ["  " + " ".join(statement) for statement in pin.statements]
        for port in pin.ports:
            lines.append("  PORT")
            lines += ["    " + " ".join(statement) for statement in port]
    lines += ["", f"PINS {len(macro.pins)}", f"END {macro.name}"]
    return "\n".join(lines) + "\n"


def read_table(path):
    macro = None
    pin = None
    port = None
    count = None
    ended = False
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = tuple(line.split())
        indent = len(line) - len(line.lstrip(" "))
        wrong = PinsError(f"{path} line {line_number}: cannot parse '{line.strip()}'")
        if ended or "\t" in line or ";" in line or not KEYWORD.match(words[0]):
            raise wrong
        if macro is None:
            if indent != 0 or words[0] != "MACRO" or len(words) != 2:
                raise wrong
            macro = Macro(words[1])
        elif indent == 0 and words[0] in OUTLINE and not macro.pins and count is None:
            check_numbers(words, wrong)
            macro.outline.append(words)
        elif indent == 0 and words[0] == "PIN" and len(words) == 2 and count is None:
            if words[1] in [other.name for other in macro.pins]:
                raise PinsError(f"{path} line {line_number}: PIN {words[1]} twice")
            pin = Pin(words[1])
            port = None
            macro.pins.append(pin)
        elif indent == 0 and words[0] == "PINS" and len(words) == 2 and count is None:
            if not words[1].isdigit() or int(words[1]) != len(macro.pins):
                raise PinsError(f"{path} line {line_number}: {line} but {len(macro.pins)} pins above")
            count = int(words[1])
        elif indent == 0 and words == ("END", macro.name) and count is not None:
            ended = True
        elif indent == 2 and pin is not None and count is None and words == ("PORT",):
            port = []
            pin.ports.append(port)
        elif indent == 2 and pin is not None and count is None and port is None:
            pin.statements.append(words)
        elif indent == 4 and port is not None and count is None and words[0] in GEOMETRY:
            check_numbers(words, wrong)
            port.append(words)
        else:
            raise wrong
    if not ended:
        raise PinsError(f"{path} has no complete table (MACRO, pins, PINS and END)")
    if not macro.pins:
        raise PinsError(f"{path} lists no pins")
    for each in macro.pins:
        each.ports = [tuple(port) for port in each.ports]
    return macro


def check_numbers(words, wrong):
    if words[0] == "SIZE":
        values = words[1:2] + words[3:] if words[2:3] == ("BY",) and len(words) == 4 else None
    elif words[0] == "ORIGIN":
        values = words[1:] if len(words) == 3 else None
    elif words[0] == "RECT":
        values = words[3:] if words[1:2] == ("MASK",) else words[1:]
        values = values if len(values) == 4 else None
    else:
        return
    if values is None or any(number(value) is None for value in values):
        raise wrong


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return None


# Numbers are compared by value, so 2.04 equals 2.040.
def same(first, second):
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        if one != other and (number(one) is None or number(one) != number(other)):
            return False
    return True


def same_list(first, second):
    return len(first) == len(second) and all(same(one, other) for one, other in zip(first, second))


def layers(pin):
    return " / ".join(" ".join(statement[1] for statement in port if statement[0] == "LAYER") for port in pin.ports)


def shift(before, after):
    if before[0] != "RECT" or after[0] != "RECT" or len(before) != 5 or len(after) != 5:
        return ""
    old = [Decimal(value) for value in before[1:]]
    new = [Decimal(value) for value in after[1:]]
    if new[2] - new[0] != old[2] - old[0] or new[3] - new[1] != old[3] - old[1]:
        return ", other shape"
    return f", by {plain(new[0] - old[0])} {plain(new[1] - old[1])} um"


def plain(value):
    return format(value.normalize(), "f")


def differences(table, lef):
    found = []
    for keyword in OUTLINE:
        want = [statement for statement in table.outline if statement[0] == keyword]
        have = [statement for statement in lef.outline if statement[0] == keyword]
        if not same_list(want, have):
            label = "other size" if keyword == "SIZE" else f"other {keyword}"
            found.append(f"{label}: {show(have)} in the LEF, {show(want)} in the table")

    lef_pins = {pin.name: pin for pin in lef.pins}
    table_pins = {pin.name: pin for pin in table.pins}
    for pin in table.pins:
        if pin.name not in lef_pins:
            found.append(f"pin {pin.name} missing from the LEF")
    for pin in lef.pins:
        if pin.name not in table_pins:
            found.append(f"pin {pin.name} extra in the LEF")

    for want in table.pins:
        have = lef_pins.get(want.name)
        if have is None:
            continue
        for keyword in sorted({statement[0] for statement in want.statements + have.statements}):
            mine = [statement for statement in want.statements if statement[0] == keyword]
            theirs = [statement for statement in have.statements if statement[0] == keyword]
            if not same_list(mine, theirs):
                found.append(f"pin {want.name}: {show(theirs)} in the LEF, {show(mine)} in the table")
        if layers(want) != layers(have):
            found.append(f"pin {want.name} on other layers: {layers(have)} in the LEF, {layers(want)} in the table")
            continue
        if len(want.ports) != len(have.ports):
            found.append(f"pin {want.name}: {len(have.ports)} ports in the LEF, {len(want.ports)} in the table")
            continue
        for mine, theirs in zip(want.ports, have.ports):
            if same_list(mine, theirs):
                continue
            pairs = [(one, other) for one, other in zip(mine, theirs) if not same(one, other)]
            if pairs:
                one, other = pairs[0]
                found.append(f"pin {want.name} moved: {' '.join(other)} in the LEF, "
                             f"{' '.join(one)} in the table{shift(one, other)}")
            else:
                found.append(f"pin {want.name}: {len(theirs)} shapes in the LEF, {len(mine)} in the table")
            break

    # The order of the supply pins carries no place and is only noted:
    # release 1.4's top was read back from DEF, which lists them first.
    supply = {pin.name for pin in table.pins if is_supply(pin)} | {pin.name for pin in lef.pins if is_supply(pin)}
    table_supply = [pin.name for pin in table.pins if pin.name in supply and pin.name in lef_pins]
    lef_supply = [pin.name for pin in lef.pins if pin.name in supply and pin.name in table_pins]
    table_places = [index for index, pin in enumerate(table.pins) if pin.name in supply]
    lef_places = [index for index, pin in enumerate(lef.pins) if pin.name in supply]
    if table_supply != lef_supply or table_places != lef_places:
        print(f"lef_pins: note: supply pins {', '.join(lef_supply)} at places "
              f"{', '.join(str(place + 1) for place in lef_places)} in the LEF, "
              f"{', '.join(str(place + 1) for place in table_places)} in the table; not compared")
    table_order = [pin.name for pin in table.pins if pin.name in lef_pins and pin.name not in supply]
    lef_order = [pin.name for pin in lef.pins if pin.name in table_pins and pin.name not in supply]
    if table_order != lef_order:
        places = [index for index, (one, other) in enumerate(zip(table_order, lef_order)) if one != other]
        first = places[0]
        found.append(f"other order: {len(places)} pins out of place, the first at place {first + 1} "
                     f"({lef_order[first]} in the LEF, {table_order[first]} in the table)")
    return found


def is_supply(pin):
    return any(statement[0] == "USE" and statement[1:2] in (["POWER"], ["GROUND"], ("POWER",), ("GROUND",))
               for statement in pin.statements)


def show(statements):
    return " / ".join(" ".join(statement) for statement in statements) or "none"


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def write(lef, out):
    macro = lef_macro(lef)
    text = table_text(macro, lef, out)
    scratch = out + ".new"
    with open(scratch, "w") as handle:
        handle.write(text)

    # Read back before the table replaces an older one.
    try:
        if read_table(scratch).key() != macro.key():
            raise PinsError(f"{out} does not read back as written")
    except PinsError:
        os.remove(scratch)
        raise
    os.replace(scratch, out)
    print(f"lef_pins: wrote {out}, {macro.name}, {len(macro.pins)} pins")
    return 0


def compare(table_path, lef):
    try:
        table = read_table(table_path)
        found = differences(table, lef_macro(lef, table.name))
    except PinsError as error:
        print(f"lef_pins: {error}")
        print("lef_pins: FAIL, no comparison")
        return 1
    for line in found[:SHOWN]:
        print(f"lef_pins: {line}")
    if len(found) > SHOWN:
        print(f"lef_pins: {len(found) - SHOWN} more not shown")
    if found:
        print(f"lef_pins: FAIL, {len(found)} differences")
        return 1
    print(f"lef_pins: PASS, {len(table.pins)} pins equal to {table_path}")
    return 0


def main(argv):
    if len(argv) != 4 or argv[1] not in ("write", "compare"):
        print(__doc__.strip())
        return 2
    try:
        if argv[1] == "write":
            return write(argv[2], argv[3])
        return compare(argv[2], argv[3])
    except (PinsError, OSError) as error:
        print(f"lef_pins: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
