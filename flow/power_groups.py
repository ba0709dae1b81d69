"""Power by group from the sign-off command's power of each instance.

Usage: python3 flow/power_groups.py build/signoff/NAME/power/instances.tsv LIMITS.toml

Reads the tab-separated table (instance, cell, internal, switching, leakage and total power in
watts) and prints the total and each group in mW, for the run record. The table holds what the
macros' Liberty gives; the fixed power that the limits state for each macro ([power.macro_mw])
is added to the macros' group, as the sign-off command adds it to its total. The groups go by cell and
instance name: the SRAM macros; the clock network (clock buffers and inverters, clock delay cells
and clock gates); the registers (flip-flops and the scan lockup latches); the spare cells
(spare_*); decap, fill and tap cells; and the rest of the logic. A row that cannot be read, or a
table without rows, stops the script.
"""
import csv
import re
import sys
import tomllib

GROUPS = ["macros", "clock network", "registers", "spare cells", "decap, fill, taps", "logic"]


def group_of(instance, cell):
    if instance.startswith("spare_"):
        return "spare cells"
    if cell.startswith("sky130_sram_"):
        return "macros"
    name = cell.replace("sky130_fd_sc_hd__", "")
    if re.match(r"s?dlclkp_", name):
        return "clock network"
    # The clock trees' buffers by the names that the tree builder and the clock-leaf repair give
    # them; repairs of data nets also use clock-buffer cells, under names of their own.
    if re.match(r"(clkbuf_|clkload|clock_split|delaybuf)", instance):
        return "clock network"
    if re.match(r"(s?df\w*|s?edf\w*|dlxtn|dlxtp|dlxbn)_", name):
        return "registers"
    if re.match(r"(decap|fill|tapvpwrvgnd)", name):
        return "decap, fill, taps"
    return "logic"


def main(path, limits):
    with open(limits, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not stated:
        raise SystemExit("power groups: no [power.macro_mw] in " + limits)
    totals = {group: 0.0 for group in GROUPS}
    leakage = 0.0
    rows = 0
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader)
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"power groups: unexpected header {header}")
        total_column = header.index("total_w")
        leakage_column = header.index("leakage_w")
        for row in reader:
            if len(row) != len(header):
                raise SystemExit(f"power groups: unreadable row {row}")
            totals[group_of(row[0], row[1])] += float(row[total_column])
            if row[1] in stated:
                totals["macros"] += stated[row[1]] * 1e-3
            leakage += float(row[leakage_column])
            rows += 1
    if rows == 0:
        raise SystemExit("power groups: no instance in " + path)
    print(f"total {sum(totals.values()) * 1e3:.2f} mW over {rows} instances "
          f"(leakage {leakage * 1e3:.2f} mW within the groups)")
    for group in GROUPS:
        print(f"{group}: {totals[group] * 1e3:.2f} mW")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
