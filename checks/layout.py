import re
from collections import defaultdict


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", body, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
        components.append((match.group(1), match.group(2), location))
    return units, die, components, text


def special_wires(text, units):
    """Rectangles of the supply nets' paths, as (net, layer, x0, y0, x1, y1) in microns."""
    wires = []
    start = text.find("\nSPECIALNETS")
    body = text[start:text.index("END SPECIALNETS", start)]
    for net_block in re.split(r"\n\s*- ", body)[1:]:
        net = net_block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", net_block):
            layer, width = match.group(1), int(match.group(2)) / units
            x0, y0 = float(match.group(3)) / units, float(match.group(4)) / units
            x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
            y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
            half = width / 2
            if y0 == y1:
                wires.append((net, layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                wires.append((net, layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    return wires


def special_vias(text, units):
    """Via placements of the supply nets as (net, via, x, y) and the cut count of each via."""
    cuts = defaultdict(lambda: 1)
    cut_layer = {}
    start = text.find("\nVIAS")
    if start >= 0:
        for match in re.finditer(r"- (\S+)(.*?);", text[start:text.index("END VIAS", start)], re.S):
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", match.group(2))
            layers = re.search(r"LAYERS \S+ (\S+) \S+", match.group(2))
            cuts[match.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            if layers:
                cut_layer[match.group(1)] = layers.group(1)
    placed = []
    start = text.find("\nSPECIALNETS")
    body = text[start:text.index("END SPECIALNETS", start)]
    for net_block in re.split(r"\n\s*- ", body)[1:]:
        net = net_block.split()[0]
        for match in re.finditer(r"\( (\S+) (\S+) \) ([A-Za-z]\S*)\s*$", net_block, re.M):
            placed.append((net, match.group(3), float(match.group(1)) / units, float(match.group(2)) / units))
    return placed, cuts, cut_layer
