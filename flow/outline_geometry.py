"""Die, notch and LEF shapes of rxdsp, read with KLayout's geometry."""

import re

import klayout.db as db


class FormatError(Exception):
    pass


def _statements(path, stop):
    """Yields the DEF's statements, token lists up to each ';', until a
    statement starts with stop."""
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["END"] and not tokens:
                yield words
                continue
            for token in words:
                if token == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                    continue
                tokens.append(token)
                if tokens[0] == stop:
                    return


def read_def_outline(path, macro_origin=True):
    """Returns (database units per micron, die bounding box, die region,
    notch box). The notch is the hard placement blockage that reaches the
    die's northeast corner, as the floorplan draws it. The shapes are moved
    so that the die's corner is the origin, unless macro_origin is false."""
    units = None
    die = None
    blockages = []
    in_blockages = False
    for tokens in _statements(path, "NETS"):
        if tokens[0] == "UNITS":
            units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
            if len(points) == 2:
                die = db.Region(db.Box(points[0], points[1]))
            else:
                die = db.Region(db.Polygon(points))
        elif tokens[0] == "BLOCKAGES":
            in_blockages = True
        elif tokens[:2] == ["END", "BLOCKAGES"]:
            break
        elif in_blockages and tokens[:2] == ["-", "PLACEMENT"]:
            if "SOFT" in tokens or "PARTIAL" in tokens:
                continue
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            if len(numbers) == 4:
                blockages.append(db.Box(*numbers))
    if units is None or die is None:
        raise FormatError(f"{path}: no UNITS or DIEAREA")
    bbox = die.bbox()
    corner = [box for box in blockages if box.right == bbox.right and box.top == bbox.top]
    if len(corner) != 1:
        raise FormatError(f"{path}: {len(corner)} hard placement blockages at the die's northeast corner")

    # in the macro's own coordinates, which start at the die's corner
    shift = db.Vector(-bbox.left, -bbox.bottom) if macro_origin else db.Vector(0, 0)
    return units, bbox.moved(shift), die.moved(shift), corner[0].moved(shift)


def l_region(bbox, notch):
    return db.Region(bbox) - db.Region(notch)


def _layer_blocks(tech_lef):
    """Statements of each LAYER block of a technology LEF, as token lists."""
    blocks = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if name is None and match:
                name = match.group(1)
                blocks[name] = []
                text = ""
                continue
            if name is not None and re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                blocks[name] = [statement.split() for statement in text.split(";") if statement.strip()]
                name = None
                continue
            if name is not None:
                text += " " + line
    return blocks


def routing_layers(tech_lef):
    return [name for name, statements in _layer_blocks(tech_lef).items()
            if ["TYPE", "ROUTING"] in statements]


def layer_spacings(tech_lef, units):
    """The largest spacing of each routing layer in the technology LEF, in
    database units. That is the spacing to a wide obstruction."""
    spacings = {}
    for name, statements in _layer_blocks(tech_lef).items():
        values = []
        for words in statements:
            if words[0] == "SPACINGTABLE":
                values.extend(_table_spacings(words[1:]))
            elif words[0] == "SPACING" and len(words) > 1:
                values.append(float(words[1]))
        if values:
            spacings[name] = round(max(values) * units)
    return spacings


def _table_spacings(words):
    """Spacing values of a SPACINGTABLE: what follows the width on each WIDTH row."""
    values = []
    row = None
    for word in words:
        if word == "WIDTH":
            row = []
            continue
        if row is not None and re.fullmatch(r"\d*\.?\d+", word):
            row.append(float(word))
            if len(row) > 1:
                values.append(row[-1])
    return values


def _lef_tokens(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            words.extend(line.replace(";", " ; ").split())
    return words


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.uses = {}
        self.obstructions = []


def _microns(word, units):
    return round(float(word) * units)


def _geometry(words, index, units, layer, shapes):
    """Reads one geometry statement from words[index]; returns the next index
    and the layer in force."""
    word = words[index]
    end = words.index(";", index)
    body = words[index + 1:end]
    if word == "LAYER":
        return end + 1, body[0]
    if word in ("RECT", "POLYGON"):
        if layer is None:
            raise FormatError(f"{word} before any LAYER")
        if body and body[0] == "MASK":
            body = body[2:]
        numbers = [_microns(value, units) for value in body]
        if word == "RECT":
            if len(numbers) != 4:
                raise FormatError(f"RECT with {len(numbers)} numbers")
            shapes.append((layer, db.Polygon(db.Box(*numbers))))
        else:
            points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
            shapes.append((layer, db.Polygon(points)))
        return end + 1, layer
    raise FormatError(f"geometry statement {word} is not read")


def read_macro(path, name, units):
    """Pins, uses, size and obstructions of one macro of a LEF file."""
    words = _lef_tokens(path)
    try:
        index = words.index("MACRO")
        while words[index + 1] != name:
            index = words.index("MACRO", index + 1)
    except ValueError:
        raise FormatError(f"{path}: no MACRO {name}")
    macro = Macro(name)
    index += 2
    while True:
        word = words[index]
        if word == "END" and words[index + 1] == name:
            return macro
        if word == "SIZE":
            macro.size = (_microns(words[index + 1], units), _microns(words[index + 3], units))
            index = words.index(";", index) + 1
        elif word == "PIN":
            pin = words[index + 1]
            shapes = macro.pins.setdefault(pin, [])
            index += 2
            while not (words[index] == "END" and words[index + 1] == pin):
                if words[index] == "USE":
                    macro.uses[pin] = words[index + 1]
                if words[index] == "PORT":
                    index += 1
                    layer = None
                    while words[index] != "END":
                        if words[index] == "CLASS":
                            index = words.index(";", index) + 1
                            continue
                        index, layer = _geometry(words, index, units, layer, shapes)
                    index += 1
                    continue
                index = words.index(";", index) + 1
            index += 2
        elif word == "OBS":
            index += 1
            layer = None
            while words[index] != "END":
                index, layer = _geometry(words, index, units, layer, macro.obstructions)
            index += 1
        else:
            index = words.index(";", index) + 1


def notch_edges(bbox, notch):
    """The notch's sides that face the L, as zero-width boxes."""
    edges = []
    if notch.left > bbox.left:
        edges.append(db.Box(notch.left, notch.bottom, notch.left, notch.top))
    if notch.bottom > bbox.bottom:
        edges.append(db.Box(notch.left, notch.bottom, notch.right, notch.bottom))
    return edges


def touching_segment(shape, edge):
    """The part of a shape's box that lies on a notch edge, or None."""
    box = shape.bbox()
    if edge.width() == 0:
        if box.right != edge.left:
            return None
        low, high = max(box.bottom, edge.bottom), min(box.top, edge.top)
        return db.Box(edge.left, low, edge.left, high) if high > low else None
    if box.top != edge.bottom:
        return None
    low, high = max(box.left, edge.left), min(box.right, edge.right)
    return db.Box(low, edge.bottom, high, edge.bottom) if high > low else None


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids():
            if not piece.is_box():
                raise FormatError(f"piece {piece} of the outline is no rectangle")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"
