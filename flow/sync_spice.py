import argparse
import concurrent.futures
import csv
import math
import os
import queue
import re
import subprocess
import sys
import threading

import numpy

# CASE SET-UP
# Times in seconds. The tested clock edge crosses half the supply at TESTED_EDGE; an earlier edge
# at FIRST_EDGE loads the starting state, and the clock stays high after the tested edge.
FIRST_EDGE = 1.0e-9
FIRST_FALL = 2.5e-9
TESTED_EDGE = 4.0e-9
END = 8.0e-9
SLEW_SPAN = 0.6  # Liberty slews are 20% to 80%
BRACKET = (-1.0e-9, 0.5e-9)  # input edge against the clock, captured and missed
RESOLUTION = 1.0e-18
SETTLED = 1.0e-9
SAMPLES = [10.0 ** (exponent / 2.0) for exponent in range(-35, -25)]  # 3.2e-18 to 1e-13
REGION = (0.99e-16, 1.01e-14)  # offsets of the fit
NEAR = (3.1e-18, 3.2e-17)  # offsets nearest the metastable one, a little above the bisection's 1e-18
BAND = 0.1  # Q is settled within a tenth of the supply of its final rail
STEP_TIMEOUT = 300.0


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# TIMING TABLES
# One case for each synchronizer and event, at the slowest slews and largest load of the layouts.
def read_cases(tables):
    cases = {}
    uses = []
    for table in tables:
        with open(table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            fail(f"{table} has no synchronizer rows")
        for row in rows:
            try:
                clock_slew = float(row["clock_slew_ns"]) * 1e-9
                rise_slew = float(row["rise_slew_ns"]) * 1e-9
                fall_slew = float(row["fall_slew_ns"]) * 1e-9
                load = float(row["load_pf"]) * 1e-12
                sync, cell = row["sync"], row["cell"]
            except (KeyError, TypeError, ValueError):
                fail(f"{table}: cannot read the row {row}")
            if row["event"] == "data":
                events = [("data_rise", rise_slew), ("data_fall", fall_slew)]
            elif row["event"] == "reset":
                events = [("reset_release", rise_slew)]
            else:
                fail(f"{table}: unknown event {row['event']}")
            for event, input_slew in events:
                name = f"{sync}.{event}.{cell.split('__')[-1]}"
                case = cases.setdefault(name, dict(name=name, sync=sync, cell=cell, event=event,
                                                   clock_slew=0.0, input_slew=0.0, load=0.0))
                case["clock_slew"] = max(case["clock_slew"], clock_slew)
                case["input_slew"] = max(case["input_slew"], input_slew)
                case["load"] = max(case["load"], load)
                uses.append((table, sync, event, name))
    return list(cases.values()), uses


# DECK
def subckt_pins(cells, cell):
    pattern = re.compile(r"^\.subckt\s+" + re.escape(cell) + r"\s+(.*)$", re.IGNORECASE)
    with open(cells) as handle:
        for line in handle:
            found = pattern.match(line.strip())
            if found:
                return found.group(1).split()
    fail(f"{cell} has no subcircuit in {cells}")


def ramp(slew):
    return slew / SLEW_SPAN


def pulse(start, end, delay, slew):
    return f"PULSE({start:g} {end:g} {delay:.17e} {ramp(slew):.6e} {ramp(slew):.6e} 100n 200n)"


def write_deck(case, path, models, corner, cells, supply, temperature):
    pins = subckt_pins(cells, case["cell"])
    nodes = {"CLK": "clk", "D": "d", "RESET_B": "reset_b", "SCD": "0", "SCE": "0",
             "VGND": "0", "VNB": "0", "VPB": "vpwr", "VPWR": "vpwr", "Q": "q"}
    unknown = [pin for pin in pins if pin not in nodes]
    if unknown or "Q" not in pins or "CLK" not in pins:
        fail(f"{case['cell']}: pins {pins} are not those of a scan flop with reset")

    clock = ramp(case["clock_slew"])
    clock_points = [(0.0, 0.0), (FIRST_EDGE - clock / 2, 0.0), (FIRST_EDGE + clock / 2, supply),
                    (FIRST_FALL - clock / 2, supply), (FIRST_FALL + clock / 2, 0.0),
                    (TESTED_EDGE - clock / 2, 0.0), (TESTED_EDGE + clock / 2, supply)]
    clock_pwl = " ".join(f"{time:.6e} {value:g}" for time, value in clock_points)

    # The moving input is a pulse whose delay is altered between runs; the other is held.
    if case["event"] == "data_rise":
        data = pulse(0.0, supply, TESTED_EDGE - SETTLED, case["input_slew"])
        reset = f"PWL(0 0 0.2n 0 0.3n {supply:g})"
    elif case["event"] == "data_fall":
        data = pulse(supply, 0.0, TESTED_EDGE - SETTLED, case["input_slew"])
        reset = f"PWL(0 0 0.2n 0 0.3n {supply:g})"
    else:
        data = f"DC {supply:g}"
        reset = pulse(0.0, supply, TESTED_EDGE - SETTLED, case["input_slew"])

    connections = " ".join(nodes[pin] for pin in pins)
    text = f"""* {case['cell']} {case['event'].replace('_', ' ')} against the clock, {corner} {supply:.2f} V {temperature:g} C
.lib "{models}" {corner}
.include "{cells}"
.temp {temperature:g}
.options reltol=1e-6 abstol=1e-15 vntol=1e-9

Vsupply vpwr 0 {supply:g}
Vclock clk 0 PWL({clock_pwl})
Vdata d 0 {data}
Vreset reset_b 0 {reset}
Xflop {connections} {case['cell']}
Cload q 0 {case['load']:.6e}
.end
"""
    with open(path, "w") as handle:
        handle.write(text)


# SIMULATOR
# One ngspice session in pipe mode for each case, so that the models are read once.
class Simulator:
    def __init__(self, deck, log):
        self.log = open(log, "w")
        # One thread for each session, so that the number of sessions is the number of cores taken.
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        self.process = subprocess.Popen(["ngspice", "-p"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1, env=environment,
                                        cwd=os.path.dirname(os.path.abspath(deck)))
        self.lines = queue.Queue()
        threading.Thread(target=self.read, daemon=True).start()
        self.count = 0
        self.send(["set num_threads=1", "set ngbehavior=hsa", "set numdgt=15",
                   f"source {os.path.basename(deck)}"], "reading the deck")

    def read(self):
        for line in self.process.stdout:
            self.lines.put(line.rstrip("\n"))
        self.lines.put(None)

    def send(self, commands, what, allowed=None):
        self.count += 1
        mark = f"END_OF_STEP_{self.count}"
        self.process.stdin.write("\n".join(commands + [f"echo {mark}"]) + "\n")
        self.process.stdin.flush()
        output = []
        while True:
            try:
                line = self.lines.get(timeout=STEP_TIMEOUT)
            except queue.Empty:
                fail(f"ngspice gave no answer in {STEP_TIMEOUT:.0f} s while {what}")
            if line is None:
                errors = [text.strip() for text in output if re.search(r"error", text, re.IGNORECASE)]
                fail(f"ngspice ended while {what} (exit {self.process.wait()})"
                     + (f": {errors[0]}" if errors else ""))
            self.log.write(line + "\n")
            if line.strip() == mark:
                break
            output.append(line)
        for line in output:
            if allowed and re.search(allowed, line):
                continue
            if re.search(r"\berror\b|could not|can't find|cannot find|not found|unknown subckt|singular|failed",
                         line, re.IGNORECASE):
                fail(f"ngspice error while {what}: {line.strip()}")
        return output

    def close(self):
        if self.process.poll() is None:
            try:
                self.process.stdin.write("quit\n")
                self.process.stdin.flush()
            except BrokenPipeError:
                pass
            try:
                self.process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                self.process.kill()
        self.log.close()


def value(output, name, what):
    for line in output:
        found = re.match(r"^\s*" + name + r"\s*=\s*([-+0-9.eE]+)\s*$", line)
        if found:
            return float(found.group(1))
    fail(f"no {name} in the ngspice output while {what}")


# ONE OFFSET
# Whether Q ends on the new value, and the time after the tested edge at which Q last enters the
# band of its final rail (None when it never leaves it). A measure that finds no crossing leaves
# the value of -1 set ahead of it.
def run_offset(simulator, case, supply, offset, timed):
    source = "vreset" if case["event"] == "reset_release" else "vdata"
    start, end = (supply, 0.0) if case["event"] == "data_fall" else (0.0, supply)
    delay = TESTED_EDGE + offset - ramp(case["input_slew"]) / 2
    what = f"{case['name']} at {offset:.6e} s"
    commands = [f"alter @{source}[pulse] = [ {start:g} {end:g} {delay:.17e} "
                f"{ramp(case['input_slew']):.6e} {ramp(case['input_slew']):.6e} 100n 200n ]",
                f"tran 1p {END:.3e} 0 1p",
                f"meas tran final find v(q) at={END - 0.1e-9:.4e}",
                "print final"]
    if timed:
        after = TESTED_EDGE - 0.5e-9
        commands += ["let high = -1", "let low = -1", "let middle = -1",
                     f"meas tran high when v(q)={supply * (1 - BAND):g} cross=LAST td={after:.4e}",
                     f"meas tran low when v(q)={supply * BAND:g} cross=LAST td={after:.4e}",
                     f"meas tran middle when v(q)={supply / 2:g} cross=LAST td={after:.4e}",
                     "print high", "print low", "print middle"]
    commands.append("destroy all")
    output = simulator.send(commands, what, allowed=r"(measure\s+(high|low|middle)\b|meas tran (high|low|middle)\b)")
    final = value(output, "final", what)
    captured = (final > supply / 2) == (end > start)
    if not timed:
        return captured, None, None
    settle = value(output, "high" if final > supply / 2 else "low", what)
    middle = value(output, "middle", what)
    settle = settle - TESTED_EDGE if settle > 0 else None
    middle = middle - TESTED_EDGE if middle > 0 else None
    return captured, settle, middle


# CHARACTERIZATION
def characterize(case, args):
    deck = os.path.join(args.out, case["name"] + ".sp")
    write_deck(case, deck, args.models, args.corner, args.cells, args.supply, args.temperature)
    simulator = Simulator(deck, os.path.join(args.out, case["name"] + ".log"))
    try:
        # Metastable offset by bisection: early enough captures the new value, late enough misses it.
        early, late = BRACKET
        if not run_offset(simulator, case, args.supply, early, False)[0]:
            fail(f"{case['name']}: an input {early * 1e12:.0f} ps ahead of the clock is not captured")
        if run_offset(simulator, case, args.supply, late, False)[0]:
            fail(f"{case['name']}: an input {late * 1e12:.0f} ps after the clock is still captured")
        while late - early > RESOLUTION:
            middle = (early + late) / 2
            if run_offset(simulator, case, args.supply, middle, False)[0]:
                early = middle
            else:
                late = middle

        # Settling on both sides of that offset, captured (early) and missed (late).
        captured, settled, settled_middle = run_offset(simulator, case, args.supply, early - SETTLED, True)
        if not captured or settled is None or settled_middle is None:
            fail(f"{case['name']}: no settled clock-to-Q {SETTLED * 1e9:.1f} ns ahead of the metastable offset")
        sides = {"captured": [], "missed": []}
        for distance in SAMPLES:
            for side, offset in (("captured", early - distance), ("missed", late + distance)):
                captured, settle, _ = run_offset(simulator, case, args.supply, offset, True)
                if captured != (side == "captured"):
                    fail(f"{case['name']}: the {side} side turns at {distance:.1e} s from the metastable offset")
                sides[side].append((distance, settle))
    finally:
        simulator.close()
    return fit(case, (early + late) / 2, settled, settled_middle, sides, args.out)


# FIT
# Settling time = a - tau ln(distance) on each side whose Q leaves its band near the metastable
# offset. A side contributes unless Q stays in its band or its settling stops growing toward the
# offset, which happens where Q already sits on its final level while the flop resolves; that is
# judged at the three offsets nearest the metastable one (3.2e-18 to 3.2e-17 s). The two halves of
# a contributing side's region must give the same tau within 10%; the sides share one tau in the fit.
def fit(case, metastable, settled, settled_middle, sides, out):
    with open(os.path.join(out, case["name"] + ".points"), "w") as handle:
        handle.write("side\toffset_s\tsettling_s\n")
        for side, points in sides.items():
            for distance, settle in points:
                handle.write(f"{side}\t{distance:.6e}\t{'-' if settle is None else f'{settle:.9e}'}\n")

    rows = []
    notes = []
    for index, (side, points) in enumerate(sides.items()):
        region = [(distance, settle) for distance, settle in points if REGION[0] <= distance <= REGION[1]]
        if len(region) < 5:
            fail(f"{case['name']}: {len(region)} offsets in the fit region on the {side} side")
        if any(settle is None for _, settle in region):
            notes.append(f"{side}: Q stays in its band")
            continue
        logs = numpy.log([distance for distance, _ in region])
        times = numpy.array([settle for _, settle in region])
        lower = -numpy.polyfit(logs[:3], times[:3], 1)[0]
        upper = -numpy.polyfit(logs[-3:], times[-3:], 1)[0]
        near = [(distance, settle) for distance, settle in points if NEAR[0] <= distance <= NEAR[1]]
        if len(near) < 3 or any(settle is None for _, settle in near):
            fail(f"{case['name']}: no settling at the {len(near)} offsets nearest the metastable one "
                 f"on the {side} side")
        slope = -numpy.polyfit(numpy.log([distance for distance, _ in near]),
                               [settle for _, settle in near], 1)[0]
        # A side whose settling has stopped growing by the offsets nearest the metastable one is
        # bounded there: Q reaches its rail by then however long the flop takes to resolve. Its
        # knee can lie inside the region, so it is judged at the near offsets.
        if upper <= 0 or slope < 0.5 * upper:
            notes.append(f"{side}: settling stops growing ({slope * 1e12:.1f} ps nearest the offset, "
                         f"{lower * 1e12:.1f} and {upper * 1e12:.1f} ps in the region)")
            continue
        if abs(lower - upper) > 0.1 * (lower + upper) / 2:
            fail(f"{case['name']}: tau {lower * 1e12:.1f} ps near and {upper * 1e12:.1f} ps further from the "
                 f"metastable offset on the {side} side, not one exponential")
        notes.append(f"{side}: tau {lower * 1e12:.1f} and {upper * 1e12:.1f} ps in the two halves")
        for log_distance, settle in zip(logs, times):
            rows.append((index, log_distance, settle))
    if not rows:
        fail(f"{case['name']}: no side settles late near the metastable offset")

    used = sorted({index for index, _, _ in rows})
    design = numpy.array([[log_distance] + [1.0 if index == side else 0.0 for side in used]
                          for index, log_distance, _ in rows])
    times = numpy.array([settle for _, _, settle in rows])
    solution = numpy.linalg.lstsq(design, times, rcond=None)[0]
    tau = -solution[0]
    intercepts = solution[1:]
    residual = float(numpy.max(numpy.abs(times - design @ solution)))
    if tau <= 0:
        fail(f"{case['name']}: settling does not grow toward the metastable offset")
    if not 0 < settled_middle <= settled <= float(numpy.min(times)):
        fail(f"{case['name']}: the settled clock-to-Q {settled * 1e12:.1f} ps is not below the region's")

    # The window counts the offsets of every contributing side whose Q has not settled t_r after
    # the 50% point of a settled clock-to-Q, the point from which the timer counts t_r.
    window = sum(math.exp((intercept - settled_middle) / tau) for intercept in intercepts)
    names = list(sides)
    return dict(case, metastable=metastable, settled=settled, settled_middle=settled_middle, tau=tau,
                window=window, residual=residual, sides=",".join(names[index] for index in used),
                notes="; ".join(notes))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="tau and T0 of synchronizer flops from the transistor netlist")
    parser.add_argument("tables", nargs="+", help="synchronizer tables of the timer")
    parser.add_argument("--models", required=True)
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--supply", type=float, default=1.60)
    parser.add_argument("--temperature", type=float, default=100.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.models, args.cells] + args.tables:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        args.models = os.path.abspath(args.models)
        args.cells = os.path.abspath(args.cells)
        os.makedirs(args.out, exist_ok=True)
        cases, uses = read_cases(args.tables)
        print(f"characterization: {len(cases)} cases, {args.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda case: characterize(case, args), cases))
    except Failure as failure:
        print(f"MTBF FAIL: {failure}")
        return 1

    with open(os.path.join(args.out, "flops.tsv"), "w") as handle:
        handle.write("case\tsync\tcell\tevent\tclock_slew_ps\tinput_slew_ps\tload_ff\tmetastable_ps"
                     "\tsettled_ps\tsettled_middle_ps\ttau_ps\tt0_ps\tresidual_ps\tsides\tnotes\n")
        for result in results:
            handle.write(f"{result['name']}\t{result['sync']}\t{result['cell']}\t{result['event']}"
                         f"\t{result['clock_slew'] * 1e12:.1f}\t{result['input_slew'] * 1e12:.1f}"
                         f"\t{result['load'] * 1e15:.2f}\t{result['metastable'] * 1e12:.6f}"
                         f"\t{result['settled'] * 1e12:.2f}\t{result['settled_middle'] * 1e12:.2f}"
                         f"\t{result['tau'] * 1e12:.3f}\t{result['window'] * 1e12:.5g}"
                         f"\t{result['residual'] * 1e12:.3f}\t{result['sides']}\t{result['notes']}\n")
            print(f"flop: {result['name']} tau {result['tau'] * 1e12:.2f} ps, T0 {result['window'] * 1e12:.4g} ps "
                  f"({result['sides']}), metastable offset {result['metastable'] * 1e12:.4f} ps; {result['notes']}")
    with open(os.path.join(args.out, "uses.tsv"), "w") as handle:
        handle.write("table\tsync\tevent\tcase\n")
        for use in uses:
            handle.write("\t".join(use) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
