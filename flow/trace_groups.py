"""Worst setup slack of each path group, from the timer's table of a sign-off run.

Usage: python3 flow/trace_groups.py RUN_DIR [MODE] [CORNER]

RUN_DIR is the --out folder of a sign-off run with the slack check. Each endpoint of the table's
setup, recovery and output rows falls in the first group whose pattern matches it (a port path by
its port), and the table lists each group's worst slack, its worst path's ends and its misses.
"""

import fnmatch
import sys

GROUPS = [
    ("bank{b} accumulate loop", ["u_bank{b}.sum_value*", "u_bank{b}.saturated*"]),
    ("bank{b} SRAM write data", ["u_bank{b}.u_acc_*.u_macro/din0*"]),
    ("bank{b} SRAM address and controls", ["u_bank{b}.u_acc_*.u_macro/*", "u_bank{b}.u_acc_*.u_gate*"]),
    ("bank{b} read data and issue", ["u_bank{b}.*"]),
]
SINGLE = [
    ("register read path", ["u_regfile.rdata_hold*"]),
    ("register file and port (other)", ["u_regfile.*", "u_regport.*", "u_reg_reset_sync.*"]),
    ("correlator lanes", ["u_correlator.*"]),
    ("selector and refinement", ["u_selector.*"]),
    ("histogram", ["u_histogram.*"]),
    ("extractor and photon stage", ["u_extractor.*", "u_photon_stage.*"]),
    ("front end", ["u_frontend.*", "u_frame_ctrl.*"]),
    ("tile and template stores", ["u_tile_store.*", "u_template_store.*"]),
    ("readout and stack stream", ["u_readout.*", "u_stack_fifo.*"]),
    ("pass-through", ["u_fs_stage*", "u_fs_reset_sync.*"]),
    ("resets", ["u_core_reset_sync.*"]),
    ("scan lockup latches", ["scan_lockup_*"]),
    ("spare flops", ["spare_*"]),
]


def groups():
    found = []
    for bank in range(4):
        for name, patterns in GROUPS:
            found.append((name.format(b=bank), [p.format(b=bank) for p in patterns]))
    found.extend(SINGLE)
    return found


def is_port(pin):
    return "/" not in pin and "." not in pin


def main():
    run = sys.argv[1]
    mode = sys.argv[2] if len(sys.argv) > 2 else "func"
    corner = sys.argv[3] if len(sys.argv) > 3 else "ss_100C_1v60"
    table = f"{run}/timing/{mode}/{corner}/sta.tsv"
    order = groups() + [("ports", [])]
    worst = {}
    misses = {name: 0 for name, _ in order}
    rows = 0
    with open(table) as lines:
        for line in lines:
            field = line.rstrip("\n").split("\t")
            if field[0] != "slack" or field[1] != "max":
                continue
            if len(field) < 7:
                raise SystemExit(f"trace_groups: unparsed slack row: {line!r}")
            rows += 1
            slack = float(field[4])
            end, start = field[5], field[6]
            pin = end.split("/")[0] if "/" in end else end
            if is_port(end) or is_port(start.split("/")[0]):
                group = "ports"
            else:
                group = next((name for name, patterns in order
                              if any(fnmatch.fnmatchcase(end, p) or fnmatch.fnmatchcase(pin, p)
                                     for p in patterns)), None)
                if group is None:
                    raise SystemExit(f"trace_groups: no group for endpoint {end}")
            if slack < 0:
                misses[group] += 1
            if group not in worst or slack < worst[group][0]:
                worst[group] = (slack, start, end)
    if rows == 0:
        raise SystemExit(f"trace_groups: no setup rows in {table}")
    print(f"# {table}: worst setup slack by group ({rows} endpoints)")
    print("group\tworst_ns\tmisses\tstartpoint\tendpoint")
    for name, _ in order:
        if name not in worst:
            print(f"{name}\t-\t0\t-\t-")
            continue
        slack, start, end = worst[name]
        print(f"{name}\t{slack:.3f}\t{misses[name]}\t{start}\t{end}")


if __name__ == "__main__":
    main()
