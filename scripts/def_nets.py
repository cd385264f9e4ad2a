# ----------------------------------------------------------------------------
# def_nets.py  Nets and wiring of a DEF, read strictly
# ----------------------------------------------------------------------------

import bisect
import re

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
OPTIONS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT"}


class DefError(Exception):
    pass


class Net:
    def __init__(self, name, first, last):
        self.name = name
        self.first = first
        self.last = last
        self.connections = []
        self.options = {}
        self.paths = []
        self.wiring_line = None
        self.options_after_wiring = False

    def routed(self):
        return bool(self.paths)

    def elements(self):
        result = []
        for path in self.paths:
            result.extend(path_elements(path))
        return result


class Path:
    def __init__(self, status, layer, line):
        self.status = status
        self.layer = layer
        self.line = line
        self.taper = None
        self.style = None
        self.items = []
        self.tokens = []


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, keyword):
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(keyword + " ") and re.match(rf"{keyword} \d+ ;\s*$", line):
            start = index
        elif start is not None and line.strip() == f"END {keyword}":
            return start, index
    raise DefError(f"no {keyword} section")


def entries(lines, start, end):
    words = []
    starts = []
    first = None
    for number in range(start + 1, end):
        line = lines[number]
        line_words = line.split()
        if not line_words or line_words[0].startswith("#"):
            if first is None:
                continue
            raise DefError(f"line {number + 1}: comment or blank line inside an entry")
        if first is None:
            if line_words[0] != "-":
                raise DefError(f"line {number + 1}: entry does not start with '-': {line.strip()[:60]}")
            first = number
        starts.append((len(words), number))
        words.extend(line_words)
        if line_words[-1] == ";":
            yield first, number, words, starts
            words = []
            starts = []
            first = None
        elif ";" in line_words:
            raise DefError(f"line {number + 1}: text after ';'")
    if first is not None:
        raise DefError(f"line {first + 1}: entry has no ';'")


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def line_of(starts, index):
    return starts[bisect.bisect_right(starts, (index, float("inf"))) - 1][1]


def parse_net(words, starts, first, last):
    try:
        return read_net(words, starts, first, last)
    except DefError:
        raise
    except (IndexError, ValueError) as error:
        raise DefError(f"line {first + 1}: net {words[1] if len(words) > 1 else '?'} is not read ({error})") from None


def read_net(words, starts, first, last):
    count = len(words)
    name = words[1]
    net = Net(name, first, last)
    index = 2
    while index < count and words[index] == "(":
        close = words.index(")", index)
        connection = words[index + 1:close]
        if "(" in connection or ";" in connection:
            raise DefError(f"line {line_of(starts, index) + 1}: connection of {name} not closed")
        net.connections.append(tuple(connection))
        index = close + 1

    while index < count and words[index] == "+":
        key = words[index + 1]
        if key in OPTIONS:
            net.options[key] = words[index + 2]
            net.options_after_wiring = net.options_after_wiring or bool(net.paths)
            index += 3
        elif key in STATUSES:
            if net.wiring_line is None:
                net.wiring_line = line_of(starts, index + 1)
            index = read_paths(net, key, words, index + 2, starts)
        else:
            raise DefError(f"line {line_of(starts, index) + 1}: net {name} has option '{key}' that is not read")

    if index != count - 1 or words[index] != ";":
        raise DefError(f"line {line_of(starts, index) + 1}: net {name} has '{words[index]}' where ';' was expected")
    return net


def coordinate(word, previous, axis):
    if word == "*":
        if previous is None:
            raise DefError("'*' with no point before it")
        return previous[axis]
    return int(word)


def read_paths(net, status, words, index, starts):
    while True:
        path = Path(status, words[index], line_of(starts, index))
        net.paths.append(path)
        index += 1
        begin = index
        items = path.items
        previous = None
        mask = None
        while True:
            word = words[index]
            if word == "(":
                if words[index + 3] == ")":
                    extension = None
                    step = 4
                elif words[index + 4] == ")":
                    extension = int(words[index + 3])
                    step = 5
                else:
                    raise DefError(f"line {line_of(starts, index) + 1}: a point needs two or three values")
                try:
                    previous = (coordinate(words[index + 1], previous, 0), coordinate(words[index + 2], previous, 1),
                                extension)
                except DefError as error:
                    raise DefError(f"line {line_of(starts, index) + 1}: {error}") from None
                items.append(("point", previous, mask))
                mask = None
                index += step
            elif word in ("+", ";", "NEW"):
                break
            elif word == "RECT":
                if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError(f"line {line_of(starts, index) + 1}: RECT needs a point before it and a box of four values")
                box = tuple(int(value) for value in words[index + 2:index + 6])
                items.append(("rect", previous, box, mask))
                mask = None
                index += 7
            elif word == "VIRTUAL":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise DefError(f"line {line_of(starts, index) + 1}: VIRTUAL needs a point")
                previous = (coordinate(words[index + 2], previous, 0), coordinate(words[index + 3], previous, 1), None)
                items.append(("virtual", previous, mask))
                mask = None
                index += 5
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "TAPER" and not items:
                path.taper = ("TAPER",)
                index += 1
            elif word == "TAPERRULE" and not items:
                path.taper = ("TAPERRULE", words[index + 1])
                index += 2
            elif word == "STYLE" and not items:
                path.style = int(words[index + 1])
                index += 2
            elif previous is None or word in (")", "*") or word in STATUSES or word in OPTIONS or word[0] in "-0123456789":
                raise DefError(f"line {line_of(starts, index) + 1}: '{word}' is not read in the wiring of {net.name}")
            else:
                orient = words[index + 1] if words[index + 1] in ORIENTS else None
                items.append(("via", previous, word, orient, mask))
                mask = None
                index += 2 if orient else 1
        path.tokens = words[begin:index]
        if not items:
            raise DefError(f"line {path.line + 1}: path of {net.name} on {path.layer} has no points")
        if word != "NEW":
            return index
        index += 1


def path_elements(path):
    result = []
    points = []
    after_via = False
    for item in path.items:
        kind = item[0]
        if kind == "point":
            if after_via:
                raise DefError(f"line {path.line + 1}: a wire after a via in one path is not read")
            points.append(item)
        elif kind == "virtual":
            result.append(("virtual", path.status, path.layer, item[1][:2]))
            points.append(None)
        elif kind == "rect":
            x, y, _ = item[1]
            left, bottom, right, top = item[2]
            result.append(("rect", path.status, path.layer, (x + left, y + bottom, x + right, y + top), item[3]))
        elif kind == "via":
            x, y, _ = item[1]
            result.append(("via", path.status, item[2], (x, y), item[3], item[4], path.layer))
            after_via = True
    for first, second in zip(points, points[1:]):
        if first is None or second is None:
            continue
        ends = sorted([first[1], second[1]], key=lambda point: (point[0], point[1], -1 if point[2] is None else point[2]))
        result.append(("wire", path.status, path.layer, path.taper, tuple(ends), second[2]))
    plain = [item for item in path.items if item[0] == "point"]
    if len(plain) == 1 and len(path.items) == 1:
        raise DefError(f"line {path.line + 1}: a path of one point and nothing else")
    return result


# Nets outside ONLY, where it is given, are found but not read
def read_nets(path, lines=None, only=None):
    lines = lines if lines is not None else read_lines(path)
    start, end = section(lines, "NETS")
    nets = {}
    order = []
    try:
        for first, last, words, starts in entries(lines, start, end):
            if only is None or words[1] in only:
                net = parse_net(words, starts, first, last)
            else:
                net = Net(words[1], first, last)
            if net.name in nets:
                raise DefError(f"line {first + 1}: net {net.name} twice")
            nets[net.name] = net
            order.append(net.name)
    except DefError as error:
        raise DefError(f"{path}: {error}") from None
    count = int(lines[start].split()[1])
    if count != len(order):
        raise DefError(f"{path}: NETS says {count} and holds {len(order)}")
    return lines, start, end, nets, order


# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------

def read_lef_layers(paths):
    widths = {}
    types = {}
    via_layers = {}
    for path in paths:
        layer = None
        via = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "LAYER" and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                types.setdefault(layer, words[1])
            elif words[0] == "WIDTH" and layer is not None:
                widths.setdefault(layer, words[1])
            elif words[0] == "END" and words[1] == layer:
                layer = None
            elif words[0] == "VIA":
                via = words[1]
                via_layers[via] = []
            elif words[0] == "LAYER":
                via_layers[via].append(words[1])
            elif words[0] == "END" and words[1] == via:
                via = None
    cuts = {via: next((name for name in names if types.get(name) == "CUT"), None)
            for via, names in via_layers.items()}
    return widths, cuts, types


def read_def_vias(lines, types):
    cuts = {}
    try:
        start, end = section(lines, "VIAS")
    except DefError:
        return cuts
    for line in lines[start + 1:end]:
        words = line.split()
        if words and words[0] == "-":
            found = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
            names = [found.group(1)] if found else re.findall(r"\+ RECT (\S+)", line)
            cuts[words[1]] = next((name for name in names if types.get(name) == "CUT"), None)
    return cuts


def read_rules(lines):
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif rule is not None and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def element_layer(element, cuts):
    if element[0] == "via":
        return cuts.get(element[2]) or element[2]
    return element[2]


def read_names(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names
