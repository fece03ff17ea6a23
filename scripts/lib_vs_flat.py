#!/usr/bin/env python3
"""lib_vs_flat.py -- a level's Liberty views against flat timing of the same database

    lib_vs_flat.py LEVEL FLAT.txt LIB_FOLDER LOAD_FF

FLAT.txt holds the lines 'LVF <port> <check> <corner> <ps>' of
scripts/lib_vs_flat.tcl. For each, the view LIB_FOLDER/LEVEL_<corner>.lib
gives the same figure: the larger of the rise and fall constraint of the
port's setup_rising or hold_rising arc, or the larger of cell_rise and
cell_fall of its rising_edge arc at LOAD_FF, which must be one of the
table's indices. Prints the table of the integration notes. It stops on a
line that it cannot read, a port or arc that the view lacks, or a load
that is not an index.
"""
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHECKS = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}


def pin_text(library, port):
    start = library.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"lib_vs_flat: no pin {port}")
    end = library.find('pin("', start + 1)
    return library[start:end if end > 0 else len(library)]


def arcs(text, timing_type):
    found = []
    for block in text.split("timing()")[1:]:
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", block):
            found.append(block)
    if not found:
        sys.exit(f"lib_vs_flat: no {timing_type} arc")
    return found


def numbers(field):
    return [float(value) for value in field.replace(" ", "").split(",") if value]


def view_figure(library, port, check, load):
    figures = []
    for block in arcs(pin_text(library, port), CHECKS[check]):
        if check == "clock_to_output":
            for group in ("cell_rise", "cell_fall"):
                match = re.search(rf'{group}\([^)]*\)\s*\{{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', block)
                if not match:
                    sys.exit(f"lib_vs_flat: {port} has no {group} table")
                index, values = numbers(match.group(1)), numbers(match.group(2))
                hits = [i for i, value in enumerate(index) if abs(value - load) < 1e-3]
                if not hits:
                    sys.exit(f"lib_vs_flat: {load} fF is not an index of {port}'s {group}")
                figures.append(values[hits[0]])
        else:
            for group in ("rise_constraint", "fall_constraint"):
                match = re.search(rf'{group}\(scalar\)\s*\{{\s*values\("([^"]*)"\)', block)
                if not match:
                    sys.exit(f"lib_vs_flat: {port} has no scalar {group}")
                figures.append(numbers(match.group(1))[0])
    return max(figures)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    level, flat_file, folder, load = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    rows = []
    libraries = {}
    for line in open(flat_file):
        if not line.startswith("LVF "):
            continue
        parts = line.split()
        if len(parts) != 5 or parts[2] not in CHECKS or parts[3] not in CORNERS:
            sys.exit(f"lib_vs_flat: cannot read '{line.strip()}'")
        _, port, check, corner, flat = parts
        if corner not in libraries:
            libraries[corner] = open(f"{folder}/{level}_{corner}.lib").read()
        view = view_figure(libraries[corner], port, check, load)
        rows.append((port, check.replace("_", " "), CORNERS[corner], view, float(flat)))
    if not rows:
        sys.exit(f"lib_vs_flat: no figure in {flat_file}")
    widths = (30, 16, 7, 11, 11, 14)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in
                    zip(("Port", "Check", "Corner", "Liberty ps", "Flat ps", "Difference ps"), widths)))
    print(rule)
    for port, check, corner, view, flat in rows:
        cells = (f"``{port}``", check, corner, f"{view:.1f}", f"{flat:.1f}", f"{view - flat:+.1f}")
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
    print(rule)


if __name__ == "__main__":
    main()
