import os
import re

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class LayoutError(Exception):
    pass


def platform_lefs(macros=True):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    if macros:
        paths += [os.path.join(platform, f"{name}.lef") for name in ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32")]
    return paths


def read_lef(paths):
    lef = {"macros": {}, "layers": {}, "vias": {}, "sites": {}}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"missing LEF {path}")
        block = None
        name = None
        inner = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if block is None:
                    if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                        block = name = words[0]
                    elif words[0] in ("MACRO", "LAYER", "VIA", "SITE", "VIARULE") and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "MACRO":
                            lef["macros"][name] = {"class": "", "size": None, "source": path}
                        elif block == "LAYER":
                            lef["layers"][name] = {"type": "", "direction": "", "width": None}
                        elif block == "VIA":
                            lef["vias"][name] = set()
                    continue
                if words[0] == "END" and words[1:2] == [name] and inner is None:
                    block = name = None
                    continue
                if block == "MACRO":
                    if inner is None and words[0] in ("PIN", "OBS"):
                        inner = words[1] if words[0] == "PIN" else "OBS"
                    elif inner is not None and words[0] == "END" and (words[1:2] == [inner] or inner == "OBS"):
                        inner = None
                    elif inner is None and words[0] == "CLASS":
                        lef["macros"][name]["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif inner is None and words[0] == "SIZE":
                        lef["macros"][name]["size"] = (float(words[1]), float(words[3]))
                elif block == "LAYER":
                    if words[0] == "TYPE":
                        lef["layers"][name]["type"] = words[1]
                    elif words[0] == "DIRECTION":
                        lef["layers"][name]["direction"] = words[1]
                    elif words[0] == "WIDTH" and lef["layers"][name]["width"] is None:
                        lef["layers"][name]["width"] = float(words[1])
                elif block == "VIA" and words[0] == "LAYER":
                    lef["vias"][name].add(words[1])
                elif block == "SITE" and words[0] == "SIZE":
                    lef["sites"][name] = (float(words[1]), float(words[3]))
        if block is not None:
            raise LayoutError(f"{path}: {block} {name} has no END")
    return lef


def statements(text):
    statement = []
    for line in text:
        words = line.split()
        if words[:1] == ["END"] and not statement:
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement).split()
            statement = []
    raise LayoutError("DEF ends inside a section")


def read_def(path, lef, routing=True):
    if not os.path.isfile(path):
        raise LayoutError(f"missing DEF {path}")
    design = {"name": None, "units": None, "die": None, "rows": [], "tracks": [], "components": {}, "pins": {},
              "blockages": [], "vias": {}, "nets": {}, "special": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design["name"] = words[1]
            elif keyword == "UNITS":
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise LayoutError(f"{path}: die area is not a rectangle")
                design["die"] = tuple(numbers)
            elif keyword == "ROW":
                site = lef["sites"].get(words[2])
                if site is None:
                    raise LayoutError(f"{path}: row {words[1]} on unknown site {words[2]}")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, y + round(site[1] * design["units"])))
            elif keyword == "TRACKS":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                for layer in words[words.index("LAYER") + 1:-1]:
                    design["tracks"].append((layer, axis, start, count, step))
            elif keyword == "VIAS":
                for statement in statements(text):
                    layers = set()
                    if "LAYERS" in statement:
                        at = statement.index("LAYERS")
                        layers.update(statement[at + 1:at + 4])
                    for at, word in enumerate(statement):
                        if word == "RECT" and statement[at - 1] == "+":
                            layers.add(statement[at + 1])
                    design["vias"][statement[1]] = {layer for layer in layers if layer in METALS}
            elif keyword == "COMPONENTS":
                for statement in statements(text):
                    place = None
                    for at, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER") and statement[at - 1] == "+":
                            place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                    design["components"][statement[1]] = {"master": statement[2], "place": place}
            elif keyword == "PINS":
                for statement in statements(text):
                    use = "SIGNAL"
                    if "USE" in statement:
                        use = statement[statement.index("USE") + 1]
                    design["pins"][statement[1]] = {"use": use, "shapes": pin_shapes(" ".join(statement))}
            elif keyword == "BLOCKAGES":
                for statement in statements(text):
                    joined = " ".join(statement)
                    layer = re.search(r"LAYER (\S+)", joined)
                    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
                        design["blockages"].append((layer.group(1) if layer else None, tuple(int(v) for v in box)))
            elif keyword in ("NETS", "SPECIALNETS"):
                special = keyword == "SPECIALNETS"
                store = design["special" if special else "nets"]
                for statement in statements(text):
                    use = "SIGNAL"
                    if "USE" in statement:
                        use = statement[statement.index("USE") + 1]
                    shapes = parse_routing(statement, special, design, lef) if routing else []
                    store[statement[1]] = {"use": use, "shapes": shapes}
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise LayoutError(f"{path}: no {key.upper()} line")
    return design


def turned(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def pin_shapes(statement):
    shapes = []
    for port in statement.split("+ PORT"):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        boxes = re.findall(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if boxes and not place:
            raise LayoutError(f"pin shape without a place: {statement[:80]}")
        for layer, *box in boxes:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            corners = [turned(int(box[0]), int(box[1]), orient), turned(int(box[2]), int(box[3]), orient)]
            xs = sorted(x + corner[0] for corner in corners)
            ys = sorted(y + corner[1] for corner in corners)
            shapes.append(("pin", layer, xs[0], ys[0], xs[1], ys[1]))
    return shapes


def via_layers(name, design, lef):
    layers = design["vias"].get(name)
    if layers is None and name in lef["vias"]:
        layers = {layer for layer in lef["vias"][name] if layer in METALS}
    return layers


def parse_routing(statement, special, design, lef):
    shapes = []
    routes = []
    at = 0
    while at < len(statement):
        if statement[at] == "+" and statement[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            end = at + 2
            while end < len(statement) and not (statement[end] == "+" and statement[end + 1] not in ("SHAPE", "MASK")):
                end += 1
            routes.append(statement[at + 2:end])
            at = end
        else:
            at += 1
    for route in routes:
        if route and route[-1] == ";":
            route = route[:-1]
        segment = []
        for word in route + ["NEW"]:
            if word == "NEW":
                if segment:
                    shapes += parse_segment(segment, special, design, lef)
                segment = []
            else:
                segment.append(word)
    return shapes


def parse_segment(words, special, design, lef):
    units = design["units"]
    layer = words[0]
    if layer not in lef["layers"]:
        raise LayoutError(f"routing on unknown layer {layer}: {' '.join(words[:12])}")
    at = 1
    width = None
    if special:
        width = int(words[at])
        at += 1
    while at < len(words) and words[at] == "+":
        at += 3
    if at < len(words) and words[at] == "TAPER":
        at += 1
    elif at < len(words) and words[at] in ("TAPERRULE", "STYLE"):
        at += 2
    if width is None:
        width = round((lef["layers"][layer]["width"] or 0) * units)
    half = width // 2
    shapes = []
    last = None
    while at < len(words):
        word = words[at]
        if word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            if len(values) not in (2, 3):
                raise LayoutError(f"unparsed point {' '.join(words[at:close + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                shapes.append(("wire", layer, min(last[0], x) - half, min(last[1], y) - half,
                               max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            at = close + 1
        elif word == "MASK":
            at += 2
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[at + 2:at + 6])
            shapes.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            at += 7
        elif word == "VIRTUAL":
            last = (int(words[at + 2]), int(words[at + 3]))
            at += 5
        else:
            layers = via_layers(word, design, lef)
            if layers is None or last is None:
                raise LayoutError(f"unparsed routing word {word} in {' '.join(words[:12])}")
            at += 1
            if at < len(words) and words[at] in ORIENTS:
                at += 1
            if at < len(words) and words[at] == "DO":
                at += 8
            for via_layer in sorted(layers):
                shapes.append(("via", via_layer, last[0], last[1], last[0], last[1]))
            others = layers - {layer}
            if len(others) == 1:
                layer = others.pop()
    return shapes


def micron(value, design):
    return value / design["units"]
