#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_stop_netlist.py    Netlist with the reset of chirp_freq[0] tied off
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The flop that drives chirp_freq[0] loads only when new chirp words are
# applied at a chirp start, so without its reset the port stays unknown
# through every stop of the run.
instance = re.compile(r"sky130_fd_sc_hd__dfrtp_\w+\s+\S+\s*\(.*?\);", re.S)
output = re.compile(r"\.Q\s*\(\s*chirp_freq\[0\]\s*\)")
reset = re.compile(r"\.RESET_B\s*\(([^)]*)\)")

found = [match for match in instance.finditer(text) if output.search(match.group(0))]
if len(found) != 1:
    sys.exit(f"bad_stop_netlist: {len(found)} reset flops drive chirp_freq[0] in {source}, expected one")

match = found[0]
cell, count = reset.subn(".RESET_B(1'b1)", match.group(0))
if count != 1:
    sys.exit(f"bad_stop_netlist: the chirp_freq[0] flop has {count} RESET_B pins")

open(target, "w").write(text[:match.start()] + cell + text[match.end():])
print(f"bad_stop_netlist: RESET_B of the chirp_freq[0] flop tied high in {target}")
