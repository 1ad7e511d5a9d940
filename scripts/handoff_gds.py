"""Hand-off GDS of mru against the hand-off DEF: top cell, outline and macros (make handoff-check)."""

import re
import sys

import klayout.db as db


def read_def(path):
    """Die in um and the macro instances of the DEF; a cell without the kit's suffix is a macro."""
    die = None
    units = None
    macros = {}
    in_components = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                if "_ASAP7_75t_" not in master:
                    macros[master] = macros.get(master, 0) + 1
    if die is None or units is None:
        raise ValueError(f"no DIEAREA or UNITS in {path}")
    return (die[0] / units, die[1] / units), macros


def main(gds_path, def_path):
    failures = 0

    def report(ok, name, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += not ok

    die, macros = read_def(def_path)
    layout = db.Layout()
    layout.read(gds_path)

    tops = [cell.name for cell in layout.top_cells()]
    report(tops == ["mru"], "gds top cell", f"{', '.join(tops)}, must be mru alone")
    if "mru" not in tops:
        return 1
    top = layout.cell("mru")

    # Outline, to the database unit of 0.25 nm
    box = top.dbbox()
    report(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
           and abs(box.width() - die[0]) < 1e-6 and abs(box.height() - die[1]) < 1e-6,
           "gds outline", f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
           f"die {die[0]:.3f} x {die[1]:.3f} um")

    # Macros: the kit has no layout for them, so their cells are empty and
    # only the instances can be counted
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.cell_inst.size()
    counts = ", ".join(f"{name} {placed.get(name, 0)} of {count}" for name, count in sorted(macros.items()))
    report(bool(macros) and all(placed.get(name, 0) == count for name, count in macros.items()),
           "gds macros", counts or "no macro in the DEF")

    # Every other cell must carry its layout
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name not in macros and cell.name != "mru")
    report(not empty, "gds cells", f"{layout.cells()} cells, empty apart from the macros: {len(empty)} {empty[:10]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
