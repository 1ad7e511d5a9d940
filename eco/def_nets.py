"""NETS entries of a DEF file, read and rewritten in place."""

import re

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_def(path):
    # latin-1 maps every byte to one character, so a file is written back byte for byte
    with open(path, encoding="latin-1", newline="") as stream:
        return stream.read()


def write_def(path, text):
    with open(path, "w", encoding="latin-1", newline="") as stream:
        stream.write(text)


def net_entries(text):
    """Offsets (start, end) of every NETS entry by net name, in file order."""
    section = re.search(r"^NETS \d+ ;[^\n]*\n", text, re.M)
    if section is None:
        raise ValueError("no NETS section")
    end = re.compile(r"^END NETS", re.M).search(text, section.end())
    if end is None:
        raise ValueError("NETS section without END NETS")
    entries = {}
    position = section.end()
    start = None
    while position < end.start():
        line_end = text.index("\n", position) + 1
        line = text[position:line_end]
        if start is None:
            if not line.lstrip().startswith("- "):
                raise ValueError(f"unexpected line in NETS: {line.strip()[:80]}")
            start = position
        if line.rstrip().endswith(";"):
            name = text[start:line_end].split()[1]
            if name in entries:
                raise ValueError(f"net {name} listed twice")
            entries[name] = (start, line_end)
            start = None
        position = line_end
    if start is not None:
        raise ValueError("NETS entry without its closing semicolon")
    return entries


def split_entry(entry):
    """Tokens of an entry outside its regular wiring, and the wiring's tokens."""
    tokens = TOKEN.findall(entry)
    rest = []
    wiring = []
    inside = False
    for index, token in enumerate(tokens):
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+":
            inside = following in WIRING
        elif token == ";":
            inside = False
        if inside:
            wiring.append(token)
        else:
            rest.append(token)
    return rest, wiring


def stripped_entry(entry):
    """The entry without its regular wiring, as a patch leaves a changed net."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if match is None:
        return entry
    tail = split_entry(entry[match.start():])[0]
    return entry[:match.start()].rstrip() + "".join(" " + token for token in tail) + "\n"


def wiring_items(wiring):
    """Layers, vias and segment lengths of the wiring tokens.

    Returns (layers, vias, lengths): the set of layer names that the paths
    name, each via as (name, x, y), and the length in DEF units by layer.
    """
    layers = set()
    vias = []
    lengths = {}
    layer = None
    last = None
    index = 0
    skip_next = {"TAPERRULE", "STYLE", "MASK"}
    while index < len(wiring):
        token = wiring[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = wiring[index + 1]
            layers.add(layer)
            last = None
            index += 2
            continue
        if token in skip_next:
            index += 2
            continue
        if token == "(":
            close = wiring.index(")", index)
            values = wiring[index + 1:close]
            index = close + 1
            if len(values) < 2:
                raise ValueError(f"bad point {' '.join(values)}")
            if last is None:
                x, y = (int(value) for value in values[:2])
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            continue
        if token == "RECT":
            close = wiring.index(")", index)
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = wiring.index(")", index)
            index = close + 1
            last = None
            continue
        if token in ("+", ";", "TAPER"):
            index += 1
            continue
        vias.append((token, *last))
        index += 1
    return layers, vias, lengths


def via_layers(def_text, lef_paths):
    """Layers of every via that the LEF files and the DEF's VIAS define."""
    layers = {}
    for path in lef_paths:
        with open(path, encoding="latin-1") as stream:
            name = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    layers[name].add(words[1].rstrip(";"))
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            tokens = entry.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            found = set()
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    found.update(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON"):
                    found.add(tokens[index + 1])
            layers[tokens[1]] = found
    return layers
