#!/usr/bin/env python3
import re
import sys
from collections import Counter

USAGE = "usage: places.py LEVEL MASTER BASE.def FINAL.def [LEVEL MASTER BASE.def FINAL.def ...]"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "NETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
           "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
LISTED = 10

# The writer's usual component line, taken without splitting it into tokens
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")
VIA_NAME = re.compile(r"[A-Za-z_][\w.$\[\]]*")


class Unreadable(Exception):
    pass


class Statement:
    """Tokens of one statement, each with the line it came from."""

    def __init__(self, path, tokens, lines):
        self.path = path
        self.tokens = tokens
        self.lines = lines
        self.at = 0

    def fail(self, why):
        index = min(self.at, len(self.tokens) - 1)
        raise Unreadable(f"{self.path} line {self.lines[index]}: {why} at '{self.tokens[index]}'")

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            self.fail("statement ends early")
        token = self.tokens[self.at]
        if expected is not None and token not in (expected if isinstance(expected, set) else {expected}):
            self.fail(f"expected {expected}")
        self.at += 1
        return token

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.at -= 1
            self.fail("expected an integer")

    def point(self, previous=None):
        # A coordinate of '*' repeats the previous point's.
        self.take("(")
        values = []
        while self.peek() != ")":
            token = self.take()
            if token == "*" and previous is not None and len(values) < 2:
                values.append(previous[len(values)])
            else:
                try:
                    values.append(int(token))
                except ValueError:
                    self.at -= 1
                    self.fail("expected a coordinate")
        self.take(")")
        if len(values) not in (2, 3):
            self.fail("a point has two coordinates and an optional extension")
        return tuple(values)

    def place(self):
        status = self.take({"PLACED", "FIXED", "COVER"})
        x, y = self.point()
        orient = self.take(ORIENTS)
        return status, x, y, orient


def read_statement(path, number, line, lines):
    """Collects lines from the first until one ends with ';'."""
    first = number
    tokens, where = [], []
    while True:
        words = line.split()
        tokens += words
        where += [number] * len(words)
        if line.rstrip().endswith(";"):
            return Statement(path, tokens, where)
        number, line = next(lines, (None, None))
        if line is None:
            raise Unreadable(f"{path}: the file ends inside the statement of line {first}")


def section(path, number, header, lines):
    """Yields the first line of each statement of a section, then checks their count against the header."""
    name = header.split()[0]
    parts = header.split()
    if len(parts) != 3 or parts[2] != ";" or not parts[1].isdigit():
        raise Unreadable(f"{path} line {number}: unreadable section header '{header.strip()}'")
    count = 0
    for number, line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line.split()[:2] == ["END", name]:
            if count != int(parts[1]):
                raise Unreadable(f"{path}: {count} statements in {name}, its header gives {parts[1]}")
            return
        count += 1
        yield number, line
    raise Unreadable(f"{path}: no END {name}")


def component(statement, layout, master):
    statement.take("-")
    name = statement.take()
    cell = statement.take()
    place = None
    while statement.peek() != ";":
        statement.take("+")
        keyword = statement.take()
        if keyword in ("PLACED", "FIXED", "COVER"):
            statement.at -= 1
            place = statement.place()
        elif keyword == "UNPLACED":
            place = ("UNPLACED", None, None, None)
        elif keyword in ("SOURCE", "REGION", "EEQMASTER"):
            statement.take()
        elif keyword == "WEIGHT":
            statement.number()
        elif keyword == "HALO":
            if statement.peek() == "SOFT":
                statement.take()
            for _ in range(4):
                statement.number()
        elif keyword == "ROUTEHALO":
            statement.number()
            statement.take()
            statement.take()
        else:
            statement.at -= 1
            statement.fail("unknown component field")
    statement.take(";")
    if cell == master:
        layout["macros"][name] = place


def pin(statement, layout, master):
    statement.take("-")
    name = statement.take()
    record = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    while statement.peek() != ";":
        statement.take("+")
        keyword = statement.take()
        if keyword == "NET":
            record["net"] = statement.take()
        elif keyword == "SPECIAL":
            record["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            record[keyword.lower()] = statement.take()
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            record["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                record["ports"].append(port)
            if keyword in ("PLACED", "FIXED", "COVER"):
                statement.at -= 1
                port["place"] = statement.place()
                continue
            shape = [keyword, statement.take()]
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                shape += [statement.take(), statement.number()]
            while statement.peek() == "(":
                shape.append(statement.point())
            points = sum(isinstance(item, tuple) for item in shape)
            if points != {"LAYER": 2, "VIA": 1}.get(keyword, points) or points == 0:
                statement.fail("a pin shape with the wrong number of points")
            port["shapes"].append(tuple(shape))
        else:
            statement.at -= 1
            statement.fail("unknown pin field")
    statement.take(";")
    if record["net"] is None:
        statement.fail("a pin without its net")
    layout["pins"][name] = record


def wires(statement, kind):
    """The wires of one ROUTED, FIXED, COVER or SHIELD clause, each as a tuple."""
    found = []
    while True:
        layer = statement.take()
        width = statement.number()
        wire = [kind, layer, width]
        while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE", "MASK"):
            statement.take()
            wire += [statement.take(), statement.take()]
        previous = None
        elements = 0
        while statement.peek() not in ("NEW", "+", ";", None):
            token = statement.peek()
            if token == "(":
                previous = statement.point(previous)
                wire.append(previous)
            elif token == "MASK":
                statement.take()
                wire += ["MASK", statement.take()]
                continue
            elif VIA_NAME.fullmatch(token):
                via = [statement.take()]
                if statement.peek() in ORIENTS:
                    via.append(statement.take())
                if statement.peek() == "DO":
                    statement.take()
                    via += ["DO", statement.number()]
                    statement.take("BY")
                    via += ["BY", statement.number()]
                    statement.take("STEP")
                    via += ["STEP", statement.number(), statement.number()]
                wire.append(tuple(via))
            else:
                statement.fail("unknown wire element")
            elements += 1
        if elements == 0:
            statement.fail("a wire without points")
        found.append(tuple(wire))
        if statement.peek() != "NEW":
            return found
        statement.take()


def special_net(statement, layout, master):
    statement.take("-")
    name = statement.take()
    connections = []
    while statement.peek() == "(":
        statement.take()
        connection = [statement.take(), statement.take()]
        if statement.peek() == "+":
            statement.take()
            connection.append(statement.take("SYNTHESIZED"))
        statement.take(")")
        connections.append(tuple(connection))
    fields = []
    routing = Counter()
    while statement.peek() != ";":
        statement.take("+")
        keyword = statement.take()
        if keyword in ("ROUTED", "FIXED", "COVER"):
            routing.update(wires(statement, keyword))
        elif keyword == "SHIELD":
            shielded = statement.take()
            routing.update(wires(statement, f"SHIELD {shielded}"))
        elif keyword in ("USE", "SOURCE", "PATTERN"):
            fields.append((keyword, statement.take()))
        elif keyword in ("VOLTAGE", "WEIGHT", "ORIGINAL"):
            fields.append((keyword, statement.take()))
        elif keyword == "FIXEDBUMP":
            fields.append((keyword,))
        elif keyword in ("RECT", "POLYGON"):
            shape = [keyword, statement.take()]
            if statement.peek() == "+":
                statement.take()
                shape += [statement.take("MASK"), statement.take()]
            while statement.peek() == "(":
                shape.append(statement.point())
            routing[tuple(shape)] += 1
        else:
            statement.at -= 1
            statement.fail("unknown special net field")
    statement.take(";")
    layout["special"][name] = {"connections": tuple(connections), "fields": tuple(fields), "wires": routing}


def read_layout(path, master):
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")
    layout = {"die": None, "units": None, "macros": {}, "pins": {}, "special": {}}
    seen = set()
    with source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                seen.add("END DESIGN")
                break
            if keyword in HEADER:
                statement = read_statement(path, number, line, lines)
                if keyword == "DIEAREA":
                    statement.take()
                    points = []
                    while statement.peek() == "(":
                        points.append(statement.point())
                    statement.take(";")
                    if len(points) < 2:
                        statement.fail("a die needs at least two points")
                    layout["die"] = tuple(points)
                elif keyword == "UNITS":
                    layout["units"] = tuple(statement.tokens[1:-1])
                seen.add(keyword)
            elif keyword in SKIPPED:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise Unreadable(f"{path}: no END {keyword}")
                seen.add(keyword)
            elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS"):
                reader = {"COMPONENTS": component, "PINS": pin, "SPECIALNETS": special_net}[keyword]
                for first, opening in section(path, number, line, lines):
                    # Most components fit the writer's one-line form; the rest go through the parser.
                    if keyword == "COMPONENTS" and quick_component(opening, layout, master):
                        continue
                    reader(read_statement(path, first, opening, lines), layout, master)
                seen.add(keyword)
            else:
                raise Unreadable(f"{path} line {number}: unparsed statement '{line.strip()[:80]}'")
    for needed in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "END DESIGN"):
        if needed not in seen:
            raise Unreadable(f"{path}: no {needed}")
    return layout


def quick_component(text, layout, master):
    match = COMPONENT.match(text.strip())
    if not match or match.group(6) not in ORIENTS:
        return False
    name, cell, status, x, y, orient = match.groups()
    if cell == master:
        layout["macros"][name] = (status, int(x), int(y), orient)
    return True


def compare(level, master, base, final):
    """Differences between the base's and the final revision's floorplan of one level."""
    found = []
    if base["units"] != final["units"]:
        found.append(f"units {' '.join(final['units'])}, base {' '.join(base['units'])}")
    if base["die"] != final["die"]:
        found.append(f"die {final['die']}, base {base['die']}")

    # Macros: place and orientation, whatever their status
    if not base["macros"]:
        found.append(f"no {master} in the base")
    for name in sorted(set(base["macros"]) | set(final["macros"])):
        was, now = base["macros"].get(name), final["macros"].get(name)
        if was is None or now is None:
            found.append(f"{master} {name} {'only in the base' if now is None else 'not in the base'}")
        elif was[1:] != now[1:]:
            found.append(f"{master} {name} at ({now[1]} {now[2]}) {now[3]}, base ({was[1]} {was[2]}) {was[3]}")

    # Pins: net, direction, use, and each port's shapes, layers, place and orientation
    for name in sorted(set(base["pins"]) | set(final["pins"])):
        was, now = base["pins"].get(name), final["pins"].get(name)
        if was is None or now is None:
            found.append(f"pin {name} {'only in the base' if now is None else 'not in the base'}")
            continue
        for key in ("net", "special", "direction", "use"):
            if was[key] != now[key]:
                found.append(f"pin {name} {key} {now[key]}, base {was[key]}")
        if ports(was) != ports(now):
            found.append(f"pin {name} ports {describe(now)}, base {describe(was)}")

    # Supply nets and their special wires
    for name in sorted(set(base["special"]) | set(final["special"])):
        was, now = base["special"].get(name), final["special"].get(name)
        if was is None or now is None:
            found.append(f"special net {name} {'only in the base' if now is None else 'not in the base'}")
            continue
        if was["connections"] != now["connections"] or was["fields"] != now["fields"]:
            found.append(f"special net {name} connections or fields differ from the base")
        missing = was["wires"] - now["wires"]
        extra = now["wires"] - was["wires"]
        if missing or extra:
            example = next(iter(missing or extra))
            found.append(f"special net {name}: {sum(missing.values())} of the base's {sum(was['wires'].values())} "
                         f"wires missing and {sum(extra.values())} added, such as {'missing' if missing else 'added'} "
                         f"{text(example)}")
    return found


# Ports and their shapes in any order, each port with its place and orientation
def ports(record):
    return sorted(((tuple(sorted(port["shapes"], key=repr)), port["place"][1:] if port["place"] else None)
                   for port in record["ports"]), key=repr)


def describe(record):
    ports = []
    for port in record["ports"]:
        place = port["place"]
        where = f"at ({place[1]} {place[2]}) {place[3]}" if place else "unplaced"
        ports.append(f"{' '.join(text(shape) for shape in port['shapes'])} {where}")
    return "; ".join(ports)


def text(item):
    if isinstance(item, tuple) and item and all(isinstance(value, int) for value in item):
        return "( " + " ".join(map(str, item)) + " )"
    if isinstance(item, tuple):
        return " ".join(text(value) for value in item)
    return str(item)


def main(arguments):
    if not arguments or len(arguments) % 4:
        sys.exit(USAGE)
    summaries = []
    differences = 0
    for level, master, base_path, final_path in zip(*[iter(arguments)] * 4):
        try:
            base = read_layout(base_path, master)
            final = read_layout(final_path, master)
        except Unreadable as error:
            print(f"places: FAIL, {level}: {error}")
            return 1
        found = compare(level, master, base, final)
        for difference in found[:LISTED]:
            print(f"places: {level} {difference}")
        if len(found) > LISTED:
            print(f"places: {level} and {len(found) - LISTED} more")
        differences += len(found)
        wires = sum(sum(net["wires"].values()) for net in base["special"].values())
        state = f"{len(found)} differences from the base" if found else "as in the base"
        summaries.append(f"{level} {state} ({len(base['macros'])} {master}, {len(base['pins'])} pins, "
                         f"{len(base['special'])} supply nets of {wires:,} wires, the die)")
    print(f"places: {'PASS' if differences == 0 else 'FAIL'}, {', '.join(summaries)}")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
