"""The scratch DEF's entries of the changed nets spliced into the patched DEF.

Usage: splice_nets.py PATCHED.def SCRATCH.def NETS.txt FINAL.def --layers "M1 ... V5" --lef TECH.lef
"""

import argparse
import sys

from def_nets import net_entries, read_def, split_entry, via_layers, wiring_items, write_def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("final")
    parser.add_argument("--layers", required=True, help="layers and cut layers that the change may use")
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions")
    args = parser.parse_args()
    allowed = set(args.layers.replace(",", " ").split())

    patched = read_def(args.patched)
    scratch = read_def(args.scratch)
    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    patched_entries = net_entries(patched)
    scratch_entries = net_entries(scratch)
    vias = via_layers(patched, args.lef)

    # Each net: present in both, same connections and attributes, routed within the layers
    faults = []
    pieces = []
    position = 0
    for name in sorted(names, key=lambda name: patched_entries.get(name, (-1, -1))):
        if name not in patched_entries or name not in scratch_entries:
            faults.append(f"{name}: missing from the {'patched' if name not in patched_entries else 'scratch'} DEF")
            continue
        start, end = patched_entries[name]
        old_rest, old_wiring = split_entry(patched[start:end])
        entry = scratch[slice(*scratch_entries[name])]
        new_rest, new_wiring = split_entry(entry)
        if old_wiring:
            faults.append(f"{name}: still has wiring in the patched DEF")
        if new_rest != old_rest:
            faults.append(f"{name}: connections or attributes differ from the patched DEF")
        if not new_wiring:
            faults.append(f"{name}: unrouted in the scratch DEF")
            continue
        layers, via_names, lengths = wiring_items(new_wiring)
        used = set(layers)
        for via, _, _ in via_names:
            if via not in vias:
                faults.append(f"{name}: via {via} is defined neither in the patched DEF nor in the LEF")
            used |= vias.get(via, set())
        outside = sorted(used - allowed)
        if outside:
            faults.append(f"{name}: routed on {' '.join(outside)}")
        length = " ".join(f"{layer} {lengths[layer] / 1000:.1f}" for layer in sorted(lengths))
        print(f"Net {name}: {len(via_names)} vias, um by layer: {length}")
        pieces.append(patched[position:start])
        pieces.append(entry)
        position = end
    pieces.append(patched[position:])

    if faults:
        for fault in faults:
            print(f"FAIL splice: {fault}")
        sys.exit(1)
    write_def(args.final, "".join(pieces))
    print(f"PASS splice: {len(names)} nets spliced into {args.final}")


if __name__ == "__main__":
    main()
