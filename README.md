# grafton-csync

grafton-csync is the bistatic chirp synchronizer of a networked radar node: a flat sky130hd block that
captures two converter channels, dechirps and decimates them, transforms each 512-sample frame with one
radix-2 butterfly engine, estimates the direct-path peak's range, phase and Doppler, and steers the node's
chirp timing and phase through a timing loop and a phase and frequency loop. It runs at 75 MHz with eight
256 x 32 SRAMs and four asynchronous clock domains (core, converter, AHB and reference), with a core clock
stop and per-domain resets. The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, and the review findings with their tests are in doc/design_review.rst.

![Routed block](runs/grafton_csync_routed.png)

The block after run L (runs/routing.rst): the SRAM ring around the transform engine, the
receive, estimator, tracker and register-file column on the west side, and the converter, chirp and AHB
pins packed under that column on the south edge.

## Status

The design is **not signed off**. RTL freeze is declared at the RTL of commit 36aacfb, with the outline of the
specification (section 10). The figures come from run L (runs/routing.rst) on the flow of commit 6a48918 and
its whole `signoff run` in both modes (runs/signoff.csv, SIGNOFF OPEN: 25 checks pass; slack, electrical,
clocks and antenna are open), unless a row names another source. Each miss stands in signoff/pending.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at ss_100C_1v60 with 5% OCV | 13.333 ns, setup met | WNS -0.812 ns, 45 of 12,185 endpoints (the estimator's root step) | signoff run, run L |
| Hold at ss, tt and ff | met | func met; shift -0.030 ns at tt, -0.066 ns at ff on scan_in[10] | signoff run, run L |
| Clock skew per domain | 0.6 ns | clk_core 1.527 ns at ss, 0.556 ns at ff; hclk 0.250 ns (pending) | scripts/clock_skew.py, run L |
| Insertion delay | 3.5 ns | clk_core 7.259 ns, hclk 3.677 ns at ss (pending) | scripts/clock_skew.py, run L |
| Starting utilization | 45% | 26.4% at floorplan, 28.9% after placement (pending) | check_floorplan, run L |
| Outline | about 1.5:1, long side south | die 2,231.46 x 1,496.00 um, core 2,211.22 x 1,474.24 um | run L |
| Routing | no overflow, no violation | no overflow; 0 router violations; drc and lvs pass; 15 antenna nets (pending) | signoff run, run L |
| Static IR drop | 3% per rail | 0.34% | signoff run, run L |
| Clock stop and restart | no unknown output | none at 41,302 edges (four-state); check_stop_restart 30 of 30 | scripts/stop_xcheck.sh, run J |
| Update latency | at most 6,000 core cycles | 4,780 | testbench workload |
| Missed chirps in the workload | 0 | 0 | testbench workload |
| Estimates resume after a core restart | within 2 intervals | 1.50 intervals from the first chirp start, 1.94 from the restart instant | testbench stop_restart |
| No unknown output after reset | none | none in 45,595 clock edges with the core idle | scripts/reset_xcheck.sh on the synthesized netlist |
| Scan shift | every chain | 16 chains, 5,850 flops pass on the final netlist | flow/scan_shift.py, run J (not run on run L's netlist) |
| Cells | about 36,000 (limit 72,000) | 50,736 synthesized | signoff run, run L |
| Coverage | 90% of lines and branches | 98.74% and 97.81% | signoff run, run L |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 | signoff run, run L |

Known open points, each found by a test, a probe or reading:

- The run tag in each FIFO entry is one bit. If clk_adc stops just after accepting a sample and the core then
  passes two run boundaries (two stops or resets) before clk_adc runs again, that one sample is delivered as
  current. A directed unit test reproduced it; a wider run number would close it.
- At a converter clock of 2:1, samples arrive two core cycles apart, so one missing sample leaves a gap of 4,
  which the window's gap rule (more than 4) does not catch. At the specified 25 MS/s it is caught.
- Three mutants survive in the latest draw, each with no output that a test reaches (runs/bench.rst); one of
  them shows that no run makes a buffer miss.
- The testbench runs in Verilator's two-state simulation. The four-state runs in Icarus
  (scripts/reset_xcheck.sh and scripts/stop_xcheck.sh) cover reset with the core idle and a clock stop and
  restart, on the synthesized netlist, not the whole workload.
- A second `make` in the same build folder redoes the floorplan and, at times, global placement, although no
  input's content has changed. GNU make's debug output gives "update target 'build/flow/2_1_floorplan.odb'
  due to: unknown reasons" with every prerequisite older than the target; the cause is not found. The results
  are the same (the floorplan's hash did not change), only the time is lost. The stages from global routing
  on of runs I and J were therefore run by their scripts directly, with the commands and settings of the
  Makefile.
- The scan inputs have no port buffer: buffer_ports skips inputs under case analysis, and the functional SDC
  holds scan_in at 0. Their long nets fail the capacitance and antenna rules in shift (run L).
- The flow repairs hold at ss and ff only; sign-off also times tt, where run L's shift hold misses by 0.030 ns.
- The capture registers of the frame buffer sit partly in the west column beside the decimator outputs, so a
  leaf of the capture gate's tree spans 800 um and sets the routed core skew and the clock slew.
- The block is flat, so there is no hierarchy whose flat timing needs a check of its own.

## Tools

The project needs the `signoff` command installed on the machine, which is the project's sign-off: only its
SIGNOFF PASS is signed off. It also uses Yosys (with read_slang), OpenROAD, Verilator and the sky130A kit
with its sky130_sram_macros under `$PDK_ROOT`, Icarus Verilog for the project's own gate-level checks,
KLayout's Python module (`$PYTHON_EXE`) for the GDS, and Python 3 with numpy for the reference model.

## Use

The test command is

    make test

which runs `signoff run signoff/grafton_csync.toml --only lock,design,bench,coverage,mutants`: the locked
limits, the design description, the twelve testbench runs, coverage and the mutation check. Each stage of
the flow writes its database into build/flow and is redone when the content of one of its inputs changes.
The main targets are listed in the following table.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, pins, macro ring, taps, grid, scan flops, global placement (west units fenced, channels between macros held to 20% density), chain stitching and detailed placement |
| `make route` | clock trees with the core's and hclk's sink groups balanced and repair at ss and ff, global routing with repair and antenna diodes on the routes, detailed routing, fillers, the final database, netlists and GDS |
| `make eco` | one round of antenna diodes and repair on extracted parasitics of the filled route, with the block routed again; `make route` takes the final database from it |
| `make signoff` | `make route`, then the whole `signoff run` and the project's own checks (`make own-checks`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database, and its bad case (`check-floorplan-bad`) |
| `make scan-shift` | a random pattern through every chain of the final netlist (Icarus), and its broken-chain case; `scan-shift-placed` does the same on the placed netlist |
| `make reset-xcheck` | the four-state reset simulation of the synthesized netlist (Icarus), and its bad case |
| `make stop-xcheck` | the four-state clock stop and restart simulation of the synthesized netlist (Icarus), and its bad case (`stop-xcheck-bad`) |
| `make clock-skew` | skew and insertion delay of each domain at ss and ff on the final database, and its bad case |
| `make check-stop-restart` | the testbench's clock stop and restart figures against the specification, and its bad case |

`.ci/run` runs `make test`, `make place`, `make early`, the floorplan check, the scan shift on the placed
netlist, the reset simulation and the clock stop simulation, each with its bad case.

The reference model and its vectors are in model/ (`python3 model/generate_vectors.py` rewrites
tests/cases/), and `python3 model/generate_tables.py rtl/csync_tables_pkg.sv` rewrites the RTL's tables.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate Python reference model and table generator |
| tests/cases/ | vectors written by the model, and the bad cases of the own checks |
| scripts/ | own checks: reset simulation, clock skew, stop and restart figures |
| constraints/ | SDC for modes func and shift |
| flow/ | Yosys and OpenROAD stages, Python on OpenDB |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run table and records |
