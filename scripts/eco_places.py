import argparse
import collections
import os
import sys
import time

SHOWN = 5

# Sections that hold nothing of the frozen base are read over, line by line.
SKIPPED_SECTIONS = {"NETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "SLOTS", "FILLS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT",
                    "BEGINEXT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS",
                      "GCELLGRID", "NAMESCASESENSITIVE"}

COMPONENT_ATTRIBUTES = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "HALO", "ROUTEHALO", "PROPERTY",
                        "MASKSHIFT", "GENERATE", "FOREIGN"}
PIN_ATTRIBUTES = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
                  "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
                  "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
NET_ATTRIBUTES = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT",
                  "PROPERTY"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class DefError(Exception):
    pass


# TOKENS
# Statements end at a ';' token. Quoted strings stay one token, and a '#'
# outside a string starts a comment.
class Lexer:
    def __init__(self, handle, path):
        self.handle = handle
        self.path = path
        self.line_number = 0
        self.buffer = []
        self.position = 0

    def _load(self):
        line = self.handle.readline()
        if not line:
            return False
        self.line_number += 1
        if '"' in line or "#" in line:
            tokens = split_quoted(line)
        else:
            tokens = line.split()
        if any(len(token) > 1 and token.endswith(";") and not token.startswith('"') for token in tokens):
            tokens = split_semicolons(tokens)
        if self.position >= len(self.buffer):
            self.buffer = tokens
            self.position = 0
        else:
            self.buffer.extend(tokens)
        return True

    def peek(self, ahead=0):
        while self.position + ahead >= len(self.buffer):
            if not self._load():
                return None
        return self.buffer[self.position + ahead]

    def next(self):
        token = self.peek()
        if token is None:
            raise self.error("unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise self.error(f"expected {wanted!r}, found {token!r}")
        return token

    def number(self):
        token = self.next()
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                raise self.error(f"expected a number, found {token!r}") from None

    def point(self, previous=None):
        self.expect("(")
        x = self.next()
        y = self.next()
        if x == "*" or y == "*":
            if previous is None:
                raise self.error("'*' in the first point of a path")
        x = previous[0] if x == "*" else self.to_int(x)
        y = previous[1] if y == "*" else self.to_int(y)
        extension = None
        token = self.next()
        if token != ")":
            extension = self.to_int(token)
            self.expect(")")
        return x, y, extension

    def to_int(self, token):
        try:
            return int(token)
        except ValueError:
            raise self.error(f"expected an integer, found {token!r}") from None

    def until_semicolon(self):
        tokens = []
        while True:
            token = self.next()
            if token == ";":
                return tokens
            tokens.append(token)

    def rest_of_item(self):
        values = []
        while self.peek() not in ("+", ";"):
            values.append(self.next())
        return tuple(values)

    def skip_lines_to_end(self, name):
        rest = self.buffer[self.position:]
        self.buffer = []
        self.position = 0
        for index in range(len(rest) - 1):
            if rest[index] == "END" and rest[index + 1] == name:
                self.buffer = rest[index + 2:]
                return 0
        lines = 0
        while True:
            line = self.handle.readline()
            if not line:
                raise self.error(f"no END {name}")
            self.line_number += 1
            lines += 1
            words = line.split()
            if len(words) >= 2 and words[0] == "END" and words[1] == name:
                self.buffer = words[2:]
                return lines

    def error(self, message):
        return DefError(f"{self.path}:{self.line_number}: {message}")


def split_quoted(line):
    tokens = []
    index = 0
    length = len(line)
    while index < length:
        char = line[index]
        if char.isspace():
            index += 1
        elif char == '"':
            end = line.find('"', index + 1)
            while end > 0 and line[end - 1] == "\\":
                end = line.find('"', end + 1)
            if end < 0:
                raise DefError(f"string without its closing quote: {line.strip()}")
            tokens.append(line[index:end + 1])
            index = end + 1
        elif char == "#" and (index == 0 or line[index - 1].isspace()):
            break
        else:
            end = index
            while end < length and not line[end].isspace():
                end += 1
            tokens.append(line[index:end])
            index = end
    return tokens


def split_semicolons(tokens):
    result = []
    for token in tokens:
        if len(token) > 1 and token.endswith(";") and not token.startswith('"'):
            result.extend((token[:-1], ";"))
        else:
            result.append(token)
    return result


# SECTIONS
def section_count(lexer, name):
    header = lexer.until_semicolon()
    if len(header) != 1:
        raise lexer.error(f"{name} header has {header}")
    return lexer.to_int(header[0])


def check_end(lexer, name, count, found):
    lexer.expect(name)
    if count != found:
        raise lexer.error(f"{name} announces {count} entries, {found} read")


def read_vias(lexer, design):
    count = section_count(lexer, "VIAS")
    while True:
        token = lexer.next()
        if token == "END":
            check_end(lexer, "VIAS", count, len(design["vias"]))
            return
        if token != "-":
            raise lexer.error(f"expected '-' in VIAS, found {token!r}")
        name = lexer.next()
        items = []
        current = []
        for value in lexer.until_semicolon():
            if value == "+":
                if current:
                    items.append(tuple(current))
                current = []
            else:
                current.append(value)
        if current:
            items.append(tuple(current))
        design["vias"][name] = tuple(sorted(items))


def read_components(lexer, design):
    count = section_count(lexer, "COMPONENTS")
    components = design["components"]
    while True:
        token = lexer.next()
        if token == "END":
            check_end(lexer, "COMPONENTS", count, len(components))
            return
        if token != "-":
            raise lexer.error(f"expected '-' in COMPONENTS, found {token!r}")
        name = lexer.next()
        master = lexer.next()
        status, x, y, orient = "UNPLACED", None, None, None
        extra = []
        while True:
            token = lexer.next()
            if token == ";":
                break
            if token != "+":
                raise lexer.error(f"unexpected {token!r} in component {name}")
            keyword = lexer.next()
            if keyword in PLACEMENTS:
                status = keyword
                x, y, _ = lexer.point()
                orient = lexer.next()
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword in COMPONENT_ATTRIBUTES:
                extra.append((keyword,) + lexer.rest_of_item())
            else:
                raise lexer.error(f"unknown component keyword {keyword!r}")
        if name in components:
            raise lexer.error(f"component {name} given twice")
        components[name] = ((master, status, x, y, orient), tuple(sorted(extra)))


def read_pins(lexer, design):
    count = section_count(lexer, "PINS")
    pins = design["pins"]
    while True:
        token = lexer.next()
        if token == "END":
            check_end(lexer, "PINS", count, len(pins))
            return
        if token != "-":
            raise lexer.error(f"expected '-' in PINS, found {token!r}")
        name = lexer.next()
        attributes = []
        ports = []
        shapes = []
        placement = None
        while True:
            token = lexer.next()
            if token == ";":
                break
            if token != "+":
                raise lexer.error(f"unexpected {token!r} in pin {name}")
            keyword = lexer.next()
            if keyword == "PORT":
                if shapes or placement:
                    ports.append((tuple(sorted(shapes)), placement))
                shapes, placement = [], None
            elif keyword == "SPECIAL":
                attributes.append(("SPECIAL",))
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                shapes.append((keyword,) + pin_shape(lexer, keyword))
            elif keyword in PLACEMENTS:
                x, y, _ = lexer.point()
                placement = (keyword, x, y, lexer.next())
            elif keyword in PIN_ATTRIBUTES:
                attributes.append((keyword,) + lexer.rest_of_item())
            else:
                raise lexer.error(f"unknown pin keyword {keyword!r} in pin {name}")
        if shapes or placement:
            ports.append((tuple(sorted(shapes)), placement))
        if name in pins:
            raise lexer.error(f"pin {name} given twice")
        pins[name] = (tuple(sorted(attributes)), tuple(sorted(ports, key=repr)))


def pin_shape(lexer, keyword):
    values = [lexer.next()]
    while lexer.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        values.append(lexer.next())
        values.append(lexer.next())
    points = []
    while lexer.peek() == "(":
        points.append(lexer.point()[:2])
    if keyword == "LAYER":
        if len(points) != 2:
            raise lexer.error("a pin rectangle needs two points")
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    return tuple(values) + tuple(points)


# SPECIAL NETS
# The wiring is kept as a multiset of elements, each wire segment between
# two points and each via at its point, so that the order in which a writer
# lists them does not count. A via named in the DEF's VIAS section is taken
# by its definition rather than its name.
def read_special_nets(lexer, design):
    count = section_count(lexer, "SPECIALNETS")
    nets = design["special_nets"]
    while True:
        token = lexer.next()
        if token == "END":
            check_end(lexer, "SPECIALNETS", count, len(nets))
            return
        if token != "-":
            raise lexer.error(f"expected '-' in SPECIALNETS, found {token!r}")
        name = lexer.next()
        connections = collections.Counter()
        attributes = []
        wiring = collections.Counter()
        while lexer.peek() == "(":
            lexer.next()
            item = [lexer.next(), lexer.next()]
            while lexer.peek() != ")":
                if lexer.next() != "+":
                    raise lexer.error(f"unexpected token in a connection of {name}")
                item.append(lexer.next())
            lexer.next()
            connections[tuple(item)] += 1
        while True:
            token = lexer.next()
            if token == ";":
                break
            if token != "+":
                raise lexer.error(f"unexpected {token!r} in special net {name}")
            keyword = lexer.next()
            if keyword in WIRINGS:
                status = (keyword, lexer.next()) if keyword == "SHIELD" else (keyword,)
                read_wiring(lexer, design, status, wiring)
            elif keyword in ("RECT", "POLYGON"):
                layer = lexer.next()
                mask = None
                if lexer.peek() == "+" and lexer.peek(1) == "MASK":
                    lexer.next()
                    lexer.next()
                    mask = lexer.next()
                points = []
                while lexer.peek() == "(":
                    points.append(lexer.point()[:2])
                if keyword == "RECT":
                    (x1, y1), (x2, y2) = points
                    points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                wiring[(keyword, layer, mask) + tuple(points)] += 1
            elif keyword == "VIA":
                via = lexer.next()
                values = []
                while lexer.peek() not in ("(", "+", ";"):
                    values.append(lexer.next())
                while lexer.peek() == "(":
                    x, y, _ = lexer.point()
                    wiring[("VIA", via_key(design, via), tuple(values), x, y)] += 1
            elif keyword in NET_ATTRIBUTES:
                attributes.append((keyword,) + lexer.rest_of_item())
            else:
                raise lexer.error(f"unknown special net keyword {keyword!r} in {name}")
        if name in nets:
            raise lexer.error(f"special net {name} given twice")
        nets[name] = {"connections": connections, "attributes": tuple(sorted(attributes)), "wiring": wiring}


def via_key(design, name):
    definition = design["vias"].get(name)
    return ("def",) + definition if definition is not None else ("lef", name)


def read_wiring(lexer, design, status, wiring):
    while True:
        layer = lexer.next()
        width = lexer.to_int(lexer.next())
        shape = style = mask = None
        while lexer.peek() == "+" and lexer.peek(1) in ("SHAPE", "STYLE", "MASK"):
            lexer.next()
            keyword = lexer.next()
            value = lexer.next()
            if keyword == "SHAPE":
                shape = value
            elif keyword == "STYLE":
                style = value
            else:
                mask = value
        context = (status, layer, shape, style)
        previous = None
        after_via = None
        while True:
            token = lexer.peek()
            if token == "(":
                point = lexer.point(previous)
                if previous is not None:
                    ends = tuple(sorted((previous, point), key=lambda end: (end[0], end[1], end[2] or 0)))
                    wiring[("WIRE",) + context + (width, mask, after_via) + ends] += 1
                    mask = None
                previous = point
            elif token == "MASK":
                lexer.next()
                mask = lexer.next()
            elif token == "RECT":
                lexer.next()
                lexer.expect("(")
                box = tuple(lexer.to_int(lexer.next()) for _ in range(4))
                lexer.expect(")")
                if previous is None:
                    raise lexer.error("RECT before the first point")
                wiring[("PATCH",) + context + (previous[:2], box)] += 1
            elif token in (None, ";", "+", "NEW"):
                break
            else:
                via = lexer.next()
                if previous is None:
                    raise lexer.error(f"via {via} before the first point")
                values = []
                if lexer.peek() in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    values.append(lexer.next())
                if lexer.peek() == "DO":
                    values.extend(lexer.next() for _ in range(7))
                    if values[-7] != "DO" or values[-5] != "BY" or values[-3] != "STEP":
                        raise lexer.error(f"malformed via array after {via}")
                after_via = via_key(design, via)
                wiring[("VIA", status, shape, after_via, tuple(values), previous[0], previous[1], mask)] += 1
                mask = None
        if previous is None:
            raise lexer.error(f"wire on {layer} without points")
        if lexer.peek() == "NEW":
            lexer.next()
            continue
        return


def read_def(path):
    design = {"header": {}, "rows": {}, "vias": {}, "components": {}, "pins": {}, "special_nets": {},
              "skipped": collections.Counter()}
    if not os.path.isfile(path):
        raise DefError(f"no such file: {path}")
    with open(path, encoding="latin-1") as handle:
        lexer = Lexer(handle, path)
        while True:
            token = lexer.peek()
            if token is None:
                raise lexer.error("no END DESIGN")
            if token == "END" and lexer.peek(1) == "DESIGN":
                break
            lexer.next()
            if token == "VIAS":
                read_vias(lexer, design)
            elif token == "COMPONENTS":
                read_components(lexer, design)
            elif token == "PINS":
                read_pins(lexer, design)
            elif token == "SPECIALNETS":
                read_special_nets(lexer, design)
            elif token in ("DESIGN", "UNITS"):
                design["header"][token] = tuple(lexer.until_semicolon())
            elif token == "DIEAREA":
                points = []
                while lexer.peek() == "(":
                    points.append(lexer.point()[:2])
                lexer.expect(";")
                design["header"]["DIEAREA"] = tuple(points)
            elif token == "ROW":
                values = lexer.until_semicolon()
                if not values:
                    raise lexer.error("ROW without a name")
                if values[0] in design["rows"]:
                    raise lexer.error(f"row {values[0]} given twice")
                design["rows"][values[0]] = tuple(values[1:])
            elif token in SKIPPED_SECTIONS:
                design["skipped"][token] += lexer.skip_lines_to_end(token)
            elif token in SKIPPED_STATEMENTS:
                lexer.until_semicolon()
                design["skipped"][token] += 1
            else:
                raise lexer.error(f"unknown statement {token!r}")
    for section in ("DIEAREA", "UNITS", "DESIGN"):
        if section not in design["header"]:
            raise DefError(f"{path}: no {section}")
    if not design["components"] or not design["rows"]:
        raise DefError(f"{path}: no COMPONENTS or no ROW statements")
    return design


# COMPARISON
def shorten(value):
    text = repr(value)
    return text if len(text) < 200 else text[:200] + " ..."


def compare_keyed(kind, release, eco, describe=shorten):
    lines = []
    only_release = sorted(set(release) - set(eco))
    only_eco = sorted(set(eco) - set(release))
    changed = sorted(name for name in set(release) & set(eco) if release[name] != eco[name])
    for name in only_release:
        lines.append(f"only in release: {name} {describe(release[name])}")
    for name in only_eco:
        lines.append(f"only in eco: {name} {describe(eco[name])}")
    for name in changed:
        lines.append(f"changed: {name}: release {describe(release[name])}, eco {describe(eco[name])}")
    return kind, len(only_release), len(only_eco), len(changed), lines


def describe_component(value):
    master, status, x, y, orient = value
    return f"{master} {status} ( {x} {y} ) {orient}"


def compare_special_nets(release, eco):
    lines = []
    names = sorted(set(release) | set(eco))
    changed = 0
    for name in names:
        if name not in eco:
            lines.append(f"only in release: special net {name}")
            continue
        if name not in release:
            lines.append(f"only in eco: special net {name}")
            continue
        left, right = release[name], eco[name]
        differs = False
        if left["attributes"] != right["attributes"]:
            lines.append(f"{name} attributes: release {left['attributes']}, eco {right['attributes']}")
            differs = True
        if left["connections"] != right["connections"]:
            gone = left["connections"] - right["connections"]
            new = right["connections"] - left["connections"]
            lines.append(f"{name} connections: {sum(gone.values())} only in release, {sum(new.values())} only in eco")
            lines.extend(f"  {name} connection only in release: {item}" for item in list(gone)[:SHOWN])
            lines.extend(f"  {name} connection only in eco: {item}" for item in list(new)[:SHOWN])
            differs = True
        if left["wiring"] != right["wiring"]:
            gone = left["wiring"] - right["wiring"]
            new = right["wiring"] - left["wiring"]
            lines.append(f"{name} wiring: {sum(gone.values())} elements only in release, "
                         f"{sum(new.values())} only in eco, of {sum(left['wiring'].values())}")
            lines.extend(f"  {name} only in release: {describe_element(item)}" for item in sorted(gone, key=repr)[:SHOWN])
            lines.extend(f"  {name} only in eco: {describe_element(item)}" for item in sorted(new, key=repr)[:SHOWN])
            differs = True
        changed += differs
    only_release = sum(1 for name in release if name not in eco)
    only_eco = sum(1 for name in eco if name not in release)
    return "special nets", only_release, only_eco, changed, lines


def describe_element(element):
    text = " ".join(str(part) for part in element if part is not None)
    return text if len(text) < 200 else text[:200] + " ..."


def summary(design):
    wiring = sum(sum(net["wiring"].values()) for net in design["special_nets"].values())
    return (f"{len(design['components'])} components, {len(design['pins'])} pins, "
            f"{len(design['special_nets'])} special nets with {wiring} wiring elements, {len(design['rows'])} rows")


def main():
    parser = argparse.ArgumentParser(description="compare the placement, pins, rows and special nets of two DEF files")
    parser.add_argument("release", help="DEF of the release")
    parser.add_argument("eco", help="DEF of the ECO")
    args = parser.parse_args()

    started = time.time()
    designs = []
    for tag, path in (("release", args.release), ("eco", args.eco)):
        began = time.time()
        try:
            design = read_def(path)
        except (DefError, UnicodeDecodeError, OSError) as error:
            print(f"eco_places: FAIL: cannot read {tag} DEF: {error}")
            return 2
        designs.append(design)
        skipped = ", ".join(f"{name} {count}" for name, count in sorted(design["skipped"].items()))
        print(f"eco_places: {tag} {path}: {summary(design)}, read in {time.time() - began:.1f} s")
        print(f"eco_places: {tag} not compared (lines or statements): {skipped}")
    release, eco = designs

    results = [
        compare_keyed("header (DESIGN, UNITS, DIEAREA)", release["header"], eco["header"]),
        compare_keyed("rows", release["rows"], eco["rows"], describe=" ".join),
        compare_keyed("component places", {name: value[0] for name, value in release["components"].items()},
                      {name: value[0] for name, value in eco["components"].items()}, describe=describe_component),
        compare_keyed("component attributes", {name: value[1] for name, value in release["components"].items()
                                               if name in eco["components"]},
                      {name: value[1] for name, value in eco["components"].items()
                       if name in release["components"]}),
        compare_keyed("pins", release["pins"], eco["pins"]),
        compare_special_nets(release["special_nets"], eco["special_nets"]),
    ]

    failed = []
    for kind, only_release, only_eco, changed, lines in results:
        print(f"eco_places: {kind}: {only_release} only in release, {only_eco} only in eco, {changed} changed")
        for line in lines[:SHOWN * 3]:
            print(f"    {line}")
        if len(lines) > SHOWN * 3:
            print(f"    ... {len(lines) - SHOWN * 3} more lines")
        if only_release or only_eco or changed:
            failed.append(kind)
    print(f"eco_places: compared in {time.time() - started:.1f} s")
    if failed:
        print(f"eco_places: FAIL: differences in {', '.join(failed)}")
        return 1
    print("eco_places: PASS, components, pins, rows, outline and special nets equal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print(f"eco_places: FAIL: {type(error).__name__}: {error}")
        sys.exit(3)
