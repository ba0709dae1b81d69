"""Cells of a final layout by kind, for the run record.

Usage: python3 flow/cell_kinds.py build/NAME/6_final.def

Counts the components of the DEF by kind, with the groups of flow/power_groups.py and the
repair buffers apart: SRAM macros; clock network (clock gates and the trees' buffers); registers
(flip-flops and scan lockup latches); spare cells (spare_*); repair buffers (buffers and delay
cells that the repairs inserted, by their instance names), split into hold cells, slew and load
buffers, and the others (setup repair, SRAM data buffers, clock splits); decap; fill; tap cells;
and the rest of the logic. The cell area in um2 of each kind comes from the widths and heights
of the LEF macros named after the DEF with --lef. A DEF without components, or a component
without a known size, stops the script.
"""
import argparse
import re
import sys

from power_groups import group_of

REPAIR = re.compile(r"^(rebuffer|load_slew|hold|split|wire|max_length|sram_data|antbuf|clone|"
                    r"input|output|fanout)\d*")


def kind_of(instance, cell):
    group = group_of(instance, cell)
    name = cell.replace("sky130_fd_sc_hd__", "")
    if group == "decap, fill, taps":
        if name.startswith("decap"):
            return "decap"
        if name.startswith("fill"):
            return "fill"
        return "taps"
    if group == "logic" and REPAIR.match(instance) and re.match(r"(buf|dlygate|clkbuf|clkdlybuf|inv|clkinv)", name):
        if instance.startswith("hold"):
            return "repair buffers, hold"
        if instance.startswith("load_slew"):
            return "repair buffers, slew"
        return "repair buffers, other"
    return group


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    kinds = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(args.def_file) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if not match:
                continue
            instance, cell = match.groups()
            if cell not in sizes:
                raise SystemExit(f"cell kinds: no LEF size for {cell}")
            kind = kind_of(instance, cell)
            count, area = kinds.get(kind, (0, 0.0))
            kinds[kind] = (count + 1, area + sizes[cell])
    if not kinds:
        raise SystemExit("cell kinds: no component in " + args.def_file)
    for kind in sorted(kinds):
        count, area = kinds[kind]
        print(f"{kind}: {count} cells, {area:.0f} um2")
    print(f"all: {sum(c for c, _ in kinds.values())} cells")


if __name__ == "__main__":
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    main()
