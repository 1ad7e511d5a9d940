"""Vias of the changed nets in the GDS of the final DEF, against the start GDS.

Usage: gds_vias.py FINAL.gds FINAL.def START.gds START.def NETS.txt LYT --lef TECH.lef
"""

import argparse
import re
import sys

import klayout.db as db

from def_nets import net_entries, read_def, split_entry, wiring_items


def via_cuts(def_text, lef_paths):
    """Cut layer, cut count and cut extent (x0, y0, x1, y1 in DEF units about
    the via's origin) of every via that the LEF files and the DEF define."""
    cuts = {}
    for path in lef_paths:
        with open(path, encoding="latin-1") as stream:
            name = None
            layer = None
            rects = []
            for line in stream:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    rects = []
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    if rects:
                        cuts[name] = (cut_layer, len(rects), extent(rects))
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif name and words[:1] == ["RECT"] and re.fullmatch(r"V\d+", layer or ""):
                    cut_layer = layer
                    rects.append([round(float(value) * 1000) for value in words[1:5]])
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        tokens = [token for token in entry.split() if token not in "()"]
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        if "LAYERS" in tokens:
            cut_layer = tokens[tokens.index("LAYERS") + 2]
            size_x, size_y = (int(value) for value in after(tokens, "CUTSIZE", 2))
            space_x, space_y = (int(value) for value in after(tokens, "CUTSPACING", 2))
            rows, columns = (int(value) for value in after(tokens, "ROWCOL", 2, ["1", "1"]))
            origin_x, origin_y = (int(value) for value in after(tokens, "ORIGIN", 2, ["0", "0"]))
            width = columns * size_x + (columns - 1) * space_x
            height = rows * size_y + (rows - 1) * space_y
            cuts[tokens[1]] = (cut_layer, rows * columns, (origin_x - width // 2, origin_y - height // 2,
                                                           origin_x + width // 2, origin_y + height // 2))
        else:
            rects = [(tokens[index + 1], [int(value) for value in tokens[index + 2:index + 6]])
                     for index, token in enumerate(tokens) if token == "RECT"]
            cut_rects = [rect for layer, rect in rects if re.fullmatch(r"V\d+", layer)]
            if cut_rects:
                cut_layer = [layer for layer, rect in rects if re.fullmatch(r"V\d+", layer)][0]
                cuts[tokens[1]] = (cut_layer, len(cut_rects), extent(cut_rects))
    return cuts


def after(tokens, keyword, count, default=None):
    if keyword not in tokens:
        if default is None:
            raise ValueError(f"via without {keyword}")
        return default
    index = tokens.index(keyword)
    return tokens[index + 1:index + 1 + count]


def extent(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def net_vias(def_text, names, new_nets_allowed=False):
    entries = net_entries(def_text)
    vias = []
    for name in names:
        if name not in entries:
            if new_nets_allowed:
                continue
            sys.exit(f"FAIL gds vias: net {name} is not in the DEF")
        vias += wiring_items(split_entry(def_text[slice(*entries[name])])[1])[1]
    return vias


def cut_counts(layout, layers):
    counts = {}
    top = layout.top_cell()
    for name, index in layers.items():
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        counts[name] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    for name in ("final_gds", "final_def", "start_gds", "start_def", "nets", "lyt"):
        parser.add_argument(name)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    with open(args.lyt) as stream:
        mapping = dict((name, (int(layer), int(datatype)))
                       for name, layer, datatype in re.findall(r"'(V\d+) : (\d+)/(\d+)'", stream.read()))
    if not mapping:
        sys.exit(f"FAIL gds vias: no cut layers in the layer map of {args.lyt}")

    final_def = read_def(args.final_def)
    start_def = read_def(args.start_def)
    cuts = via_cuts(final_def, args.lef)
    cuts.update(via_cuts(start_def, []))
    new_vias = net_vias(final_def, names)
    # A net that the change made has no wiring in the start layout
    old_vias = net_vias(start_def, names, new_nets_allowed=True)
    unknown = sorted({via for via, _, _ in new_vias + old_vias if via not in cuts})
    if unknown:
        sys.exit(f"FAIL gds vias: no definition of {' '.join(unknown)}")

    # Each new via at its place in the final GDS
    final = db.Layout()
    final.read(args.final_gds)
    layers = {name: final.layer(*number) for name, number in mapping.items()}
    scale = final.dbu * 1000
    missing = []
    for via, x, y in new_vias:
        cut_layer, count, (x0, y0, x1, y1) = cuts[via]
        probe = db.Box(round((x + x0) / scale) + 1, round((y + y0) / scale) + 1,
                       round((x + x1) / scale) - 1, round((y + y1) / scale) - 1)
        shapes = final.top_cell().begin_shapes_rec_overlapping(layers[cut_layer], probe)
        found = 0
        while not shapes.at_end():
            found += 1
            shapes.next()
        if found != count:
            missing.append(f"{via} at ({x / 1000:.3f}, {y / 1000:.3f}): {found} of {count} cuts")
    print(f"Vias of the {len(names)} changed nets: {len(new_vias)}, with all their cuts in the GDS "
          f"{len(new_vias) - len(missing)}")
    for place in missing[:10]:
        print(f"  missing: {place}")

    # Cut shapes by layer against the start GDS
    start = db.Layout()
    start.read(args.start_gds)
    start_counts = cut_counts(start, {name: start.layer(*number) for name, number in mapping.items()})
    final_counts = cut_counts(final, layers)
    wrong = []
    print("cut layer  start GDS  old cuts  new cuts  expected  final GDS")
    for name in sorted(mapping, key=lambda name: int(name[1:])):
        old = sum(cuts[via][1] for via, _, _ in old_vias if cuts[via][0] == name)
        new = sum(cuts[via][1] for via, _, _ in new_vias if cuts[via][0] == name)
        expected = start_counts[name] - old + new
        if start_counts[name] or final_counts[name] or old or new:
            print(f"{name:9}  {start_counts[name]:9}  {old:8}  {new:8}  {expected:8}  {final_counts[name]:9}")
        if final_counts[name] != expected:
            wrong.append(name)

    if missing or wrong:
        print(f"FAIL gds vias: {len(missing)} vias of changed nets missing, counts off on {' '.join(wrong) or 'no layer'}")
        sys.exit(1)
    print(f"PASS gds vias: every via of the changed nets is in the GDS, and the cut counts add up")


if __name__ == "__main__":
    main()
