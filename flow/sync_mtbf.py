import argparse
import csv
import math
import os
import re
import sys

YEAR = 365.25 * 24 * 3600.0
LAYOUTS = {"base": "base", "sat": "saturating", "m1": "metal revision 1"}
GRADES = {"75": "75 MHz", "85": "85 MHz"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    return rows


def read_rates(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rates = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^rate: (\S+) (\d+) ([0-9.]+)$", line.strip())
            if found:
                edges, length = int(found.group(2)), float(found.group(3)) * 1e-9
                if length <= 0:
                    fail(f"{path}: a run of no length")
                rates[found.group(1)] = (edges, length)
    if not rates:
        fail(f"{path} has no rate lines")
    return rates


def log10_sum(terms):
    top = max(terms)
    return top + math.log10(sum(10.0 ** (term - top) for term in terms))


# Long figures as the power of ten that they reach at least.
def years(log_value):
    return f"1e{math.floor(log_value)}" if abs(log_value) >= 4 else f"{10.0 ** log_value:.3g}"


# MTBF
# The failure rate of one synchronizer is f_clk times the sum, over the events that its first
# stage samples, of f_event T0 exp(-t_r / tau). A handshake level has as many rises as falls, so
# each takes half its edges.
def failure_terms(slack, period, events, edges, length, scale):
    if edges == 0:
        return []
    return [-math.log10(period) + math.log10(edges * share / length) + math.log10(flop["t0"])
            - slack / (flop["tau"] * scale) / math.log(10.0) for flop, share in events]


def main():
    parser = argparse.ArgumentParser(description="MTBF of the block's synchronizers")
    parser.add_argument("--timing", action="append", required=True, help="CONFIG=TABLE, CONFIG as base.75")
    parser.add_argument("--rates", action="append", required=True, help="GRADE=LOG")
    parser.add_argument("--flops", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        flops = {row["case"]: dict(row, tau=float(row["tau_ps"]) * 1e-12, t0=float(row["t0_ps"]) * 1e-12,
                                   settled=float(row["settled_middle_ps"]) * 1e-12)
                 for row in read_table(os.path.join(args.flops, "flops.tsv"))}
        uses = {}
        for row in read_table(os.path.join(args.flops, "uses.tsv")):
            uses.setdefault((os.path.abspath(row["table"]), row["sync"]), []).append((row["event"], row["case"]))
        rates = {}
        for item in args.rates:
            grade, path = item.split("=", 1)
            rates[grade] = read_rates(path)

        lines = []
        results = []
        for item in args.timing:
            config, path = item.split("=", 1)
            layout, grade = config.split(".")
            if grade not in rates:
                fail(f"no workload run at grade {grade}")
            for row in read_table(path):
                sync = row["sync"]
                key = (os.path.abspath(path), sync)
                if key not in uses:
                    fail(f"{sync} of {config} has no characterized flop")
                if sync not in rates[grade]:
                    fail(f"the workload run at grade {grade} counts no toggles of {sync}")
                events = [(flops[case], 0.5 if row["event"] == "data" else 1.0) for _, case in uses[key]]
                edges, length = rates[grade][sync]
                slack = float(row["slack_ns"]) * 1e-9
                period = float(row["period_ns"]) * 1e-9
                if slack <= 0:
                    fail(f"{sync} of {config}: no resolution time ({slack * 1e9:.3f} ns)")

                # The kit's netlist has no layout parasitics and its clock-to-Q falls short of the
                # Liberty view's, so a second figure stretches tau by that ratio.
                settled = min(flop["settled"] for flop, _ in events)
                scale = max(1.0, float(row["clock_to_q_ns"]) * 1e-9 / settled)
                terms = failure_terms(slack, period, events, edges, length, 1.0)
                dominant = events[terms.index(max(terms))][0] if terms else events[0][0]
                bound_terms = failure_terms(slack, period, events, edges, length, scale)
                if terms:
                    mtbf = -log10_sum(terms) - math.log10(YEAR)
                    bound = -log10_sum(bound_terms) - math.log10(YEAR)
                else:
                    mtbf = bound = math.inf
                results.append(dict(config=config, layout=layout, grade=grade, sync=sync, slack=slack,
                                    period=period, events=events, rate=edges / length, mtbf=mtbf,
                                    bound=bound, scale=scale, dominant=dominant))
        expected = {(layout, grade) for layout in LAYOUTS for grade in GRADES}
        seen = {(result["layout"], result["grade"]) for result in results}
        if expected - seen:
            fail(f"no timing for {sorted(expected - seen)}")
    except Failure as failure:
        print(f"MTBF FAIL: {failure}")
        return 1
    except (KeyError, ValueError) as error:
        print(f"MTBF FAIL: cannot read a table of the run ({error!r})")
        return 1

    # REPORT
    lines.append("Synchronizer MTBF")
    lines.append("")
    lines.append("Flop characterization (ngspice, transistor netlist of the kit)")
    lines.append(f"{'case':42} {'tau ps':>8} {'T0 ps':>8} {'to 50% ps':>9} {'to 90% ps':>9} {'offset ps':>11}  sides")
    for name, flop in sorted(flops.items()):
        lines.append(f"{name:42} {flop['tau'] * 1e12:8.2f} {flop['t0'] * 1e12:8.3f} {flop['settled'] * 1e12:9.1f} "
                     f"{float(flop['settled_ps']):9.1f} {float(flop['metastable_ps']):11.4f}  {flop['sides']}")
    lines.append("")
    lines.append("Workload toggle rates")
    for grade, counted in sorted(rates.items()):
        for sync, (edges, length) in sorted(counted.items()):
            lines.append(f"{GRADES.get(grade, grade):7} {sync:22} {edges:6d} in {length * 1e6:9.2f} us"
                         f" = {edges / length:12.1f} /s")
    lines.append("")
    lines.append("t_r: setup slack from the first stage's Q to the second stage; tau and T0 of the event that")
    lines.append("dominates; MTBF in years, and again with tau stretched by k, the timer's clock-to-Q over the")
    lines.append("simulated one")
    lines.append(f"{'layout':17} {'grade':7} {'synchronizer':22} {'t_r ns':>8} {'f_clk MHz':>9} {'f_data /s':>11}"
                 f" {'tau ps':>7} {'T0 ps':>7} {'MTBF':>7} {'k':>5} {'MTBF, k tau':>11}")
    for result in results:
        tau, t0 = result["dominant"]["tau"], result["dominant"]["t0"]
        lines.append(f"{LAYOUTS[result['layout']]:17} {GRADES[result['grade']]:7} {result['sync']:22} "
                     f"{result['slack'] * 1e9:8.3f} {1e-6 / result['period']:9.2f} {result['rate']:11.1f} "
                     f"{tau * 1e12:7.1f} {t0 * 1e12:7.2f} {years(result['mtbf']):>7} {result['scale']:5.2f}"
                     f" {years(result['bound']):>11}")
    worst = min(results, key=lambda result: result["bound"])
    lines.append("")
    lines.append(f"worst: {worst['sync']} on the {LAYOUTS[worst['layout']]} layout at {GRADES[worst['grade']]}, "
                 f"MTBF {years(worst['mtbf'])} years, {years(worst['bound'])} years with tau stretched")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
