#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_stop_restart.py    Stop and restart logs the check must refuse
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

CASES = ("counts", "resume")

if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in CASES):
    sys.exit("usage: bad_stop_restart.py SIGNOFF_OUTPUT_FOLDER TARGET_FOLDER [counts|resume]")
source, target = Path(sys.argv[1]) / "bench", Path(sys.argv[2]) / "bench"
case = sys.argv[3] if len(sys.argv) == 4 else "counts"
target.mkdir(parents=True, exist_ok=True)
for old in target.glob("run.*.log"):
    old.unlink()

logs = sorted(source.glob("run.test=stop_restart,*.log"))
if len(logs) < 2:
    sys.exit(f"bad_stop_restart: {len(logs)} stop_restart logs in {source}, expected two or more")

# One core cycle over two chirp intervals (15,000.4 cycles)
RESUME_OVER = 15001


def alter(text, pattern, replacement, name):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"bad_stop_restart: {name} lacks the line for {pattern}")
    return text


resume_line = r"(estimates resumed \d+ core cycles after the first chirp start, )\d+( after the restart)$"

# Counts: the first run's log with nine clk_adc stops, a stop and restart
# sequence of 50,112 cycles and a first resume one cycle over two intervals from the restart;
# the second run's log is left out.
if case == "counts":
    text = logs[0].read_text()
    text = alter(text, r"clock stops: clk_adc \d+,", "clock stops: clk_adc 9,", logs[0].name)
    text = alter(text, r"sequence done after \d+ core cycles", "sequence done after 50112 core cycles", logs[0].name)
    text = alter(text, resume_line, rf"\g<1>{RESUME_OVER}\g<2>", logs[0].name)
    (target / logs[0].name).write_text(text)
    print(f"bad_stop_restart: {logs[0].name} altered and {logs[1].name} left out in {target}")

# Resume: every log kept as it is, except the first resume of the first run,
# one cycle over two intervals from the restart
else:
    for log in logs:
        text = log.read_text()
        if log == logs[0]:
            text = alter(text, resume_line, rf"\g<1>{RESUME_OVER}\g<2>", log.name)
        (target / log.name).write_text(text)
    print(f"bad_stop_restart: first resume of {logs[0].name} set to {RESUME_OVER} cycles from the restart, "
          f"{len(logs) - 1} other logs copied to {target}")
