# grafton-csync

grafton-csync is the bistatic chirp synchronizer of a networked radar node: a flat sky130hd block that
captures two converter channels, dechirps and decimates them, transforms each 512-sample frame with one
radix-2 butterfly engine, estimates the direct-path peak's range, phase and Doppler, and steers the node's
chirp timing and phase through a timing loop and a phase and frequency loop. It runs at 75 MHz with eight
256 x 32 SRAMs and four asynchronous clock domains (core, converter, AHB and reference), with a core clock
stop and per-domain resets. The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, and the review findings with their tests are in doc/design_review.rst.

![Placed block](runs/grafton_csync_placed.png)

The placed block (runs/placement.rst): the SRAM ring around the transform engine, the receive, estimator and
tracker column on the west side, and the buses on the south edge.

## Status

The design is **not signed off**. It has been placed, not routed. The figures below come from commit 7b5fd09
(RTL, testbench, and placement run D of the flow in a clean clone) unless a row names another run. Open items are listed in
signoff/pending and runs/.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at ss_100C_1v60 with 5% OCV | 13.333 ns, setup met | WNS +0.033 ns, TNS 0 after placement (ideal clocks) | runs/placement.rst |
| Hold at ss and ff | met | +0.465 ns at ss after placement (ideal clocks); ff not run | runs/placement.rst |
| Update latency | at most 6,000 core cycles | 4,780 | testbench workload |
| Missed chirps in the workload | 0 | 0 | testbench workload |
| Estimates resume after a core restart | within 2 intervals | 1.50 intervals from the first chirp start, 1.94 from the restart instant | testbench stop_restart |
| Clock stop and restart | no lost or repeated sample, no register changed | passes | testbench stop_restart |
| Cells | about 36,000 (limit 72,000) | 51,698 at TAPS = 16 (54,313 at the first synthesis) | runs/first_synthesis.rst |
| Starting utilization | 45% | 36.3% after placement (ring-limited, pending) | runs/placement.rst |
| Outline | about 1.5:1, long side south | 2,117.38 x 1,419.84 um, 1.49:1 | runs/placement.rst |
| Skew, insertion delay | 0.6 ns, 3.5 ns | not built yet (no clock tree) | |
| Recovery and removal | met at ss and ff | core reset recovery +6.8 ns at ss after placement run C (ideal clocks); ff not run | runs/placement.rst |
| Static IR drop | 3% per rail | not run | |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | runs/bench.rst |

Known open points, each found by a test, a probe or reading, and none yet fixed:

- The run tag in each FIFO entry is one bit. If clk_adc stops just after accepting a sample and the core then
  passes two run boundaries (two stops or resets) before clk_adc runs again, that one sample is delivered as
  current. A directed unit test reproduced it; a wider run number would close it.
- At a converter clock of 2:1, samples arrive two core cycles apart, so one missing sample leaves a gap of 4,
  which the window's gap rule (more than 4) does not catch. At the specified 25 MS/s it is caught.
- The reset sweep of review finding R3 covers four reset points around the words transfer, not every cycle of
  each transfer, and the replica's switch to new words on the matching chirp is not checked exactly.
- The testbench runs in Verilator's two-state simulation, so its checks for unknown outputs see nothing; the
  four-state Icarus run is not written yet.
- Nine mutants survive (runs/bench.rst); the bars are met, and each still wants a better test.

## Tools

The project needs the `signoff` command installed on the machine, which is the project's sign-off: only its
SIGNOFF PASS is signed off. It also uses Yosys (with read_slang), OpenROAD, Verilator and the sky130A kit
with its sky130_sram_macros under `$PDK_ROOT`, and Python 3 with numpy for the reference model.

## Use

The test command is

    make test

which runs `signoff run signoff/grafton_csync.toml --only lock,design,bench,mutants`: the locked limits, the
design description, the twelve testbench runs and the mutation check. `make place` runs the flow from
synthesis to detailed placement into build/flow, saving a database after each stage, `make early` runs
`signoff run --early` on the placed database, and `make check-floorplan` holds it to the floorplan and scan
targets. `.ci/run` runs all of these.

The reference model and its vectors are in model/ (`python3 model/generate_vectors.py` rewrites
tests/cases/), and `python3 model/generate_tables.py rtl/csync_tables_pkg.sv` rewrites the RTL's tables.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate Python reference model and table generator |
| tests/cases/ | vectors written by the model, and the floorplan check's bad case |
| constraints/ | SDC for modes func and shift |
| flow/ | Yosys and OpenROAD stages, Python on OpenDB |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run table and records |
