#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_stop_restart.py    Clock stop and restart figures from bench logs
# ----------------------------------------------------------------------------

import json
import re
import sys
from pathlib import Path

# Requirement of the clock stop and restart run
CYCLE_LIMIT = 50000
STOPS_REQUIRED = {"clk_adc": 10, "hclk": 10, "clk_core": 2}
RECEIVE_LIMIT_ADC_CYCLES = 10
CHIRP_REF_CYCLES = 4000
REF_PERIOD_NS = 25.0
CORE_PERIOD_NS = 13.333

# Two chirp intervals in core cycles, counted from the core restart
RESUME_LIMIT_CYCLES = int(2 * CHIRP_REF_CYCLES * REF_PERIOD_NS / CORE_PERIOD_NS)

STOPS = re.compile(r"clock stops: clk_adc (\d+), hclk (\d+), clk_core (\d+)$")
DONE = re.compile(r"test stop_restart done after (\d+) core cycles, (\d+) errors$")
SEQUENCE = re.compile(r"stop and restart sequence done after (\d+) core cycles$")
RESUMED = re.compile(r"estimates resumed (\d+) core cycles after the first chirp start, (\d+) after the restart$")
STOP_LENGTH = re.compile(r"(clk_adc|hclk) stops for ([0-9.]+) ns$")
CORE_PHASE = re.compile(r"pm_stop_req (?:rises|falls) ([0-9.]+) ns after a clk_core edge$")
SAMPLES = re.compile(r"samples lost or repeated: (\d+) in (\d+) results$")
REGISTERS = re.compile(r"registers changed: (\d+) of (\d+) read back at the end$")
UNKNOWN = re.compile(r"unknown outputs: (\d+) at (\d+) checked edges$")
RECEIVE = re.compile(r"receive resumed (\d+) clk_adc cycles after the (clk_adc|core) restart$")
TWO_STATE = re.compile(r"Verilator")

# Lines the testbench must print for a figure it does not give yet
WANTED = {
    "hclk stop lengths": "'hclk stops for L ns' for every hclk stop",
    "clk_core stop phases": "'pm_stop_req rises P ns after a clk_core edge' and '... falls ...' for every core stop",
    "lost or repeated samples": "'samples lost or repeated: N in R results'",
    "registers changed": "'registers changed: N of M read back at the end'",
    "unknown outputs": "'unknown outputs: N at E checked edges', from a four-state simulator",
    "receive resumed": "'receive resumed N clk_adc cycles after the core restart' for every core restart, "
                       "and '... after the clk_adc restart' for at least the restart just before a chirp",
}

rows = []
missing = []


# A crash must still end in a FAIL line
def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"FAIL check_stop_restart: {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed


def judge(run, figure, required, measured, passed):
    rows.append((run, figure, required, str(measured), "pass" if passed else "FAIL"))


def absent(run, figure, reason):
    missing.append(f"{run}: {figure}: {reason}; needed {WANTED[figure]}")
    rows.append((run, figure, "-", "missing", "FAIL"))


def all_matches(pattern, lines):
    return [match for match in map(pattern.search, lines) if match]


if len(sys.argv) not in (2, 3):
    print("FAIL check_stop_restart: usage: check_stop_restart.py SIGNOFF_OUTPUT_FOLDER [STOP_XCHECK_LOG]")
    sys.exit(1)
folder = Path(sys.argv[1]) / "bench"

# The bench runs two-state, so the unknown outputs come from the four-state
# run of the netlist when its log is given. A log without its verdict line
# counts as missing.
four_state = None
if len(sys.argv) == 3:
    xcheck = Path(sys.argv[2])
    xlines = xcheck.read_text(errors="replace").splitlines() if xcheck.is_file() else []
    xunknown = all_matches(UNKNOWN, xlines)
    verdicts = [line for line in xlines if re.match(r"(PASS|FAIL) stop_xcheck", line)]
    if len(xunknown) == 1 and verdicts:
        four_state = (int(xunknown[0].group(1)), int(xunknown[0].group(2)),
                      all(line.startswith("PASS") for line in verdicts))
design = json.load(open(Path(__file__).resolve().parent.parent / "design.json"))

# Runs that design.json gives the bench, named as signoff names their logs
runs = []
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    if "+test=stop_restart" in words:
        runs.append(",".join(word.lstrip("+") for word in words))
if not runs:
    print("FAIL check_stop_restart: design.json lists no stop_restart run")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Each run
# ----------------------------------------------------------------------------

for run in runs:
    log = folder / f"run.{run}.log"
    if not log.is_file():
        missing.append(f"{run}: no log {log}")
        rows.append((run, "log", "-", "missing", "FAIL"))
        continue
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]

    # The required sequence ends at its own line. The run goes on with single
    # stop cases, whose stops and restarts are not part of the figures.
    ends = [index for index, line in enumerate(lines) if SEQUENCE.search(line)]
    if len(ends) != 1:
        missing.append(f"{run}: {len(ends)} 'stop and restart sequence done' lines, expected one")
        rows.append((run, "sequence end", "-", "missing", "FAIL"))
        sequence = lines
    else:
        sequence = lines[:ends[0] + 1]

    # Stops of each clock; the testbench stops the core clock at the root gate
    # through the power manager's handshake, and the clk_core port runs on
    stops = all_matches(STOPS, sequence)
    if len(stops) != 1:
        missing.append(f"{run}: {len(stops)} 'clock stops' lines, expected one")
        rows.append((run, "clock stops", "-", "missing", "FAIL"))
        counts = {}
    else:
        counts = dict(zip(("clk_adc", "hclk", "clk_core"), map(int, stops[0].groups())))
        for clock, least in STOPS_REQUIRED.items():
            judge(run, f"{clock} stops", f">= {least}", counts[clock], counts[clock] >= least)

    # Length of the required sequence, in a run that ended
    done = all_matches(DONE, lines)
    if len(done) != 1:
        missing.append(f"{run}: {len(done)} 'test stop_restart done' lines, expected one")
        rows.append((run, "run end", "-", "missing", "FAIL"))
    if len(ends) == 1:
        cycles = int(SEQUENCE.search(lines[ends[0]]).group(1))
        judge(run, "sequence length (core cycles)", f"< {CYCLE_LIMIT}", cycles, cycles < CYCLE_LIMIT)

    # Estimates after each core restart
    resumed = all_matches(RESUMED, sequence)
    if not resumed or (counts and len(resumed) != counts["clk_core"]):
        missing.append(f"{run}: {len(resumed)} 'estimates resumed' lines for "
                       f"{counts.get('clk_core', '?')} core restarts")
        rows.append((run, "estimates resumed", "-", "missing", "FAIL"))
    for index, match in enumerate(resumed):
        from_chirp, from_restart = int(match.group(1)), int(match.group(2))
        judge(run, f"estimates resumed, restart {index + 1} (core cycles from restart)",
              f"<= {RESUME_LIMIT_CYCLES}", from_restart, from_restart <= RESUME_LIMIT_CYCLES)
        rows.append((run, f"estimates resumed, restart {index + 1} (core cycles from first chirp start)",
                     "not judged", str(from_chirp), "info"))

    # Random phase: every stop length or phase printed, and not all alike
    lengths = {"clk_adc": [], "hclk": []}
    for match in all_matches(STOP_LENGTH, sequence):
        lengths[match.group(1)].append(float(match.group(2)))
    phases = [float(match.group(1)) for match in all_matches(CORE_PHASE, sequence)]
    spread = {"clk_adc stop lengths": (lengths["clk_adc"], counts.get("clk_adc")),
              "hclk stop lengths": (lengths["hclk"], counts.get("hclk")),
              "clk_core stop phases": (phases, 2 * counts["clk_core"] if counts else None)}
    for figure, (values, expected) in spread.items():
        if expected is None or len(values) != expected:
            if figure in WANTED:
                absent(run, figure, f"{len(values)} lines for {expected} expected")
            else:
                missing.append(f"{run}: {len(values)} '{figure}' lines for {expected} stops")
                rows.append((run, figure, "-", "missing", "FAIL"))
            continue
        distinct = len(set(values))
        judge(run, f"{figure}, distinct values", f">= {min(3, len(values))}", distinct,
              distinct >= min(3, len(values)))

    # Samples, registers, unknown outputs and receive restart
    samples = all_matches(SAMPLES, lines)
    if len(samples) != 1:
        absent(run, "lost or repeated samples", "no count printed")
    else:
        judge(run, "samples lost or repeated", "0", samples[0].group(1), int(samples[0].group(1)) == 0)

    registers = all_matches(REGISTERS, lines)
    if len(registers) != 1:
        absent(run, "registers changed", "no count printed")
    else:
        judge(run, "registers changed", "0", registers[0].group(1),
              int(registers[0].group(1)) == 0 and int(registers[0].group(2)) > 0)

    unknown = all_matches(UNKNOWN, lines)
    if len(sys.argv) == 3 and four_state is None:
        absent(run, "unknown outputs", f"no count and verdict in the four-state log {sys.argv[2]}")
    elif four_state is not None:
        count, edges, passed = four_state
        judge(run, "unknown outputs (four-state netlist run)", "0", count, count == 0 and edges > 0 and passed)
    elif any(TWO_STATE.search(line) for line in lines):
        absent(run, "unknown outputs", "a two-state simulator ran it, so no output can be unknown")
    elif len(unknown) != 1:
        absent(run, "unknown outputs", "no count printed")
    else:
        judge(run, "unknown outputs", "0", unknown[0].group(1),
              int(unknown[0].group(1)) == 0 and int(unknown[0].group(2)) > 0)

    receive = all_matches(RECEIVE, sequence)
    after_core = [int(match.group(1)) for match in receive if match.group(2) == "core"]
    after_adc = [int(match.group(1)) for match in receive if match.group(2) == "clk_adc"]
    if not counts or len(after_core) != counts["clk_core"] or not after_adc:
        absent(run, "receive resumed", f"{len(after_core)} lines after core restarts, {len(after_adc)} after "
                                       f"clk_adc restarts")
    else:
        worst = max(after_core + after_adc)
        judge(run, "receive resumed (clk_adc cycles, worst)", f"<= {RECEIVE_LIMIT_ADC_CYCLES}", worst,
              worst <= RECEIVE_LIMIT_ADC_CYCLES)

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

widths = [max(len(row[column]) for row in rows + [("run", "figure", "required", "measured", "verdict")])
          for column in range(5)]
for row in [("run", "figure", "required", "measured", "verdict")] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print()
for line in missing:
    print(f"MISSING {line}")
failed = [row for row in rows if row[4] == "FAIL"]
if failed:
    print(f"FAIL check_stop_restart: {len(failed)} of {len(rows)} figures failed or are missing")
    sys.exit(1)
print(f"PASS check_stop_restart: {len(rows)} figures over {len(runs)} runs")
