"""Copy of a DEF with the regular wiring of the listed nets removed.

Usage: strip_nets.py IN.def NETS.txt OUT.def
"""

import sys

from def_nets import net_entries, read_def, stripped_entry, write_def


def main():
    source, list_path, target = sys.argv[1:4]
    text = read_def(source)
    with open(list_path) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    entries = net_entries(text)
    missing = [name for name in names if name not in entries]
    if missing:
        sys.exit(f"FAIL strip: not in {source}: {' '.join(missing)}")
    pieces = []
    position = 0
    for start, end in sorted(entries[name] for name in names):
        pieces.append(text[position:start])
        pieces.append(stripped_entry(text[start:end]))
        position = end
    pieces.append(text[position:])
    write_def(target, "".join(pieces))
    print(f"Stripped the wiring of {len(names)} nets into {target}")


if __name__ == "__main__":
    main()
