# grafton-csync

grafton-csync is the bistatic chirp synchronizer of a networked radar node: a flat sky130hd block that
captures two converter channels, dechirps and decimates them, transforms each 512-sample frame with one
radix-2 butterfly engine, estimates the direct-path peak's range, phase and Doppler, and steers the node's
chirp timing and phase through a timing loop and a phase and frequency loop. It runs at 75 MHz with eight
256 x 32 SRAMs and four asynchronous clock domains (core, converter, AHB and reference), with a core clock
stop and per-domain resets. The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the review findings with their tests are in doc/design_review.rst, and the integration
notes with the pin order are in doc/integration.rst.

![Routed block](runs/grafton_csync_routed.png)

The block after run V (runs/routing.rst): the SRAM ring around the transform engine, the receive, estimator,
tracker and register-file column on the west side, the converter, chirp and AHB pins packed under that column
on the south edge, and the core clock's root under its pins on the north edge.

## Status

The design is **not signed off**. Release 1.5 is the routed block of run V (runs/routing.rst), with the RTL of
commit 5cd2853 (the tracker issues no words identifier that chirp control may still apply, runs/bench.rst)
and the flow of commit 7ac9b26, which adds a hold ECO stage at the fast corner with diodes in rounds after
its route. Its sign-off run, made by `make signoff NUM_THREADS=12` on commit 7ac9b26 (runs/signoff.csv),
gives SIGNOFF OPEN, with 27 checks passed and antenna and electrical open, each in signoff/pending: 3 antenna nets,
22 slew pins at ss and 3 at tt. Setup, hold, recovery, removal, clock pin slew and the DRC deck pass. Of the own checks, the clock skew
and insertion delay of clk_core and the insertion delay of hclk miss, and the estimates-resume figure misses
in its worst case, which the testbench does not reach; each is in signoff/pending. Release 1.4 (run T) keeps
its record in runs/routing.rst and its runs/signoff.csv in commit 61ff40f. Rows of the following table that
name run V come from run V. The others come from earlier runs and were not measured again.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock at ss_100C_1v60 with 5% OCV | 13.333 ns, setup met | met; WNS +0.052 ns | signoff run, run V |
| Hold at ss, tt and ff | met in both modes | met; worst +0.263 ns at ss, +0.089 ns at tt and +0.047 ns at ff in func, +0.235, +0.072 and +0.033 ns in shift (-0.008 ns at tt and -0.014 ns at ff before the hold ECO stage) | signoff run, run V |
| Clock skew per domain | 0.6 ns at ss and ff | clk_core 0.912 ns at ss in run V (pending; run S met it with 0.556 ns); every other domain and corner met | scripts/clock_skew.py, run V |
| Insertion delay per domain | 3.5 ns at ss and ff | clk_core 5.370 ns and hclk 3.502 ns at ss in run V; lowest clk_core 4.686 ns and hclk 3.517 ns in run P (pending); clk_adc and clk_ref pass, every domain passes at ff | scripts/clock_skew.py, runs V and P |
| Clock pin slew | 150 ps at tt | met; worst 130.73 ps (160.03 ps before the hold ECO stage split two leaf nets) | signoff run, run V |
| Recovery and removal, every reset | met at ss and ff | met; worst recovery +3.155 ns (core, ss), worst removal +0.150 ns (clk_ref, ff) | scripts/reset_timing.py, run V |
| Core reset release | within one 13.333 ns cycle at ss and ff | met, with 3.155 ns of recovery slack at ss and 9.051 ns at ff | scripts/reset_timing.py, run V |
| Starting utilization | 45% | 45.0% at floorplan (every instance over the core), 46.1% after placement | check_floorplan, run V |
| Outline | about 1.5:1, long side south; 4.4 to 4.6 mm2 | die 2,617.40 x 1,754.40 um (4.59 mm2), core 2,597.16 x 1,732.64 um | run N |
| Routing | no overflow, no violation, met1 to met5 | no overflow, 0 router violations, drc deck 0 (one npc.2 spacing before the hold ECO stage), lvs pass, met1 to met5 | signoff run, run V |
| Antenna | no net over the rule | 3 nets (pending; 62 in run V, whose hold ECO routed the block again without diode rounds) | signoff run, run V |
| Static IR drop | 3% per rail | 0.35% (6.31 mV), fed at all 254 strap ends (estimate: the SRAMs' power is assumed) | signoff run, run V |
| Electrical (slew, capacitance, fanout) | within the library limits in both modes | 22 pins over the slew limit at ss (worst 1.507 ns, a clock trunk tap's input) and 3 at tt (1.018 ns) (pending); no capacitance pin; ff passes | signoff run, run V |
| Clock stop and restart | no unknown output | none at 41,302 edges across 24 stops (four-state) | scripts/stop_xcheck.sh on the synthesized netlist, run V |
| Stop and restart run | 10 clk_adc and hclk stops, 2 clk_core stops in under 50,000 cycles; no lost or repeated sample; data within 10 clk_adc cycles | 30 of 30 figures pass: 16 clk_adc, 13 hclk and 2 clk_core stops in a sequence of 48,820 cycles, none lost or repeated, data within 8 cycles | scripts/check_stop_restart.py on the testbench's stop_restart runs, run V |
| Update latency | at most 6,000 core cycles | 4,786 (5,322 in the buffer_miss run) | testbench workload, run V |
| Missed chirps in the workload | 0 | 0 | testbench workload, run V |
| Estimates resume after a core restart | within 2 intervals of the restart | not met in the worst case (pending): up to 2.49 + 12W/7,500 intervals (2.67 at W = 110) after a restart just after a chirp start; the bench's restarts measure 13,596 to 14,523 core cycles (1.81 to 1.94 intervals) at W = 16 | scripts/check_stop_restart.py on the testbench's stop_restart runs, run V |
| No unknown output after reset | none | none in 45,595 clock edges with the core idle | scripts/reset_xcheck.sh on the synthesized netlist, run V |
| Scan shift | every chain | 16 chains, 6,235 flops, each scan_out equal to its scan_in delayed by the chain length | flow/scan_shift.py on the final and placed netlists, run V |
| Cells | about 36,000 (limit 72,000) | 58,136 synthesized, 68,230 placed in the final netlist | signoff run, run V |
| Coverage | 90% of lines and branches | 98.916% of lines, 98.321% of branches | signoff run, run V |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 | signoff run, run V |
| Hand-off views | every view read back | GDS, LEF, three Liberty models, two netlists, three SPEF and six SDC read back | make views, run V |

Releases 1.1 to 1.5 carry two changes that release 1.0 does not contain: the tracker keeps each frame's
offset, first sample index and latency until its result is posted (design review, row C7), and the core
clock's unit gates hang on a planned trunk of ``clkbuf_16`` (specification, section 4.3). Releases 1.2 to
1.5 also pack only the clock controller's flops into the clock root box (design review, row L1). Release 1.3
adds the event gate's driver, the far sinks' copies of their leaf buffers, the SRAM output buffers and the
checked clean-up route (design review, rows L4 to L7). Release 1.4 carries the RTL of the enable, reset and
stop fixes (runs/bench.rst), moves cells off the router's first worker edges before the antenna and clean-up
routes, leaves li1 notches to the sign-off deck, and repairs setup once more in a timing ECO stage on the
routed block (flow/timing_eco.tcl). Release 1.5 carries the RTL of the words identifier mend (runs/bench.rst)
and a hold ECO stage at the fast corner alone (flow/hold_eco.tcl, design review, row L9), which also splits
two leaf clock nets, moves one cell off an NPC spacing, and places diodes in rounds after its route
(flow/diode_rounds.tcl).

To rebuild release 1.5, run `make signoff NUM_THREADS=12` in an empty build folder on commit 7ac9b26 or
later, in a checkout beside the locked limits. Run V itself was built in three steps (runs/routing.rst): every
stage up to the timing ECO on commits 5cd2853 and 553e7bd (run U), the hold ECO of commit 3ce73df on that
folder (run U), and then, in a copy of it, the hold ECO of commit 7ac9b26, the final stages, the views, the
sign-off run and the own checks. Its stages, the sign-off run and the own checks took about 3 h 20 min at
12 threads: global placement 25 minutes, detailed routing 13, the repair round 19, the antenna stage 30, the
hold ECO 37 (18 of them in its two routes, the second of the whole block after DRT-1231, and 14 in four
diode rounds), the views 8 and the sign-off run 29. The stage scripts of release 1.4 are all in
the flow of release 1.5.

### Release 1.0

Release 1.0 is the database of run N at commit d05d8e4. Its views are written by `make views` into
build/flow/handoff (GDS, LEF abstract, Liberty models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the
netlists with and without supply pins, SPEF at each corner, stand-alone SDC for both modes and the pin order),
and the integration notes give their use. `signoff run signoff/grafton_csync.toml --release` on it gives
SIGNOFF FAIL, with 26 checks passed and antenna, slack, clocks and electrical failed, since the release bars fail every open item. Closed: the outline and utilization, routing and DRC, LVS, IR drop, hold in both modes at every
corner, recovery and removal, the crossings, coverage, mutants, the testbench figures and every own check
except the clock skew. Open: setup at ss, clock skew and insertion delay, clock pin slew, slew and capacitance
limits and antenna nets, each in signoff/pending.

To rebuild it, check out commit d05d8e4 and run `make signoff NUM_THREADS=8` in an empty build folder. The
stages of run N took about 2 h 40 min on this machine (15 cores): global placement 22 minutes, detailed routing
21, the repair round 48 (at 6 threads), the views 10 and the sign-off run 29, most of it in the DRC deck.

Known open points, each found by a test, a probe or reading:

- Neither the core clock nor hclk meets 3.5 ns of insertion delay at ss. Three structures were tried: the
  stock tree (run L, 7.259 ns), the tree builder with the root cells under the pin and the groups balanced
  (run N, 6.738 ns, skew 1.294 ns), and a planned trunk of ``clkbuf_16`` to the unit gates (runs O to V, 4.686
  to 5.376 ns; run V 5.370 ns, and hclk 3.502 ns). The latest sinks lie under the widest unit gates, whose leaf trees take 2.1 to
  2.3 ns, and the group balancing lifts the other groups to them (runs/routing.rst).
- The core clock's skew at ss is 0.912 ns in release 1.5 (0.882 ns in release 1.4), against 0.6 ns. The same
  tree flow gave 0.556 ns on run S's placement; on run T's, whose global placement ended short of its
  congestion target, the group balancing already left 0.636 ns of spread at placement.
- Setup misses by 0.168 ns at ss on 14 endpoints of the dechirp mixer in release 1.0: the root gate drives 256
  fF with 1.16 ns of slew before the first tree buffer, so those launches come 1.03 ns after their captures.
- The repair round leaves 137 nets over the antenna rule. A second round of diodes, with the other wires kept
  or with the block routed again, did not converge in 20 and 15 detailed-route iterations.
- 140 pins miss the 1 ns slew limit at ss and 6 the capacitance limit, and 125 clock pins miss 150 ps of slew
  at tt (283.17 ps).
- The repair round of release 1.0 ran at 6 threads in a copy of the build folder, and every other stage at 8,
  so a rebuild at 8 threads throughout gives a slightly different database.
- Up to release 1.1 the flow's own stage reports after routing timed pin loads only (setup +2.680 ns on run P's
  final database, where sign-off read -0.143 ns); since commit 639044d they read the extracted wires back.
- The detailed router stops with DRT-1231 where a pin reaches 0.055 um into one of its worker boxes (seven
  global-route cells) with all its access points outside it, and its iterations shift the worker grid, so
  every global-route cell line can be such an edge. The stage then routes again, and the second attempt
  routes every net. The flow moves cells off the first iteration's edges only, and run T's antenna stage
  still stopped once, in the second optimization iteration. Clearing every line (commit 8c7ec72) routed
  without a stop on a copy of run T's repair-round database, but is not in the flow (design review, row L8).
  The hold ECO stage does not move cells off worker edges: in run U its route stopped at
  ``engine_write_address1[6]``'s RESET_B, on no changed net, and its retry routed the whole block again.
- Release 1.5 has 3 nets over the antenna rule. The hold ECO stage's retry after DRT-1231 routes the whole
  block again, which the antenna stage's diodes do not fit (run U: 62 nets, where the antenna stage had left
  4); its four diode rounds then took run V's 62 nets to 3. A diode stage in a session of its own
  (flow/diode_eco.tcl, not in the flow) stopped on DRT-1231 in its first round on a copy of run U's
  database.
- The antenna stage repairs slew on the routes by resizing only. In release 1.5, 22 pins miss the slew limit
  at ss and 3 at tt: the inputs of the core clock trunk's taps and balance buffers, on heads' nets of 2.4 to
  2.65 mm driven by ``clkbuf_16`` (up to 1.507 ns), and antenna diodes (signoff/pending).
- The clean-up stage does not route for li1 notches (NS Metal) that ``drt::check_drc`` lists, since the
  router neither reports nor removes them (runs/routing.rst); the sign-off DRC deck judges them, and passed
  runs T and U.
- The hold repairs before the hold ECO stage judge hold with three corners loaded in one session, which read
  -0.014 ns on run U's routes where the fast corner alone read -0.036 ns; the cause was not found. The hold
  ECO stage names the two leaf clock nets that it splits and the cell that it moves off an NPC spacing, as
  found on run U, and stops where they are not found, so a layout from another netlist needs its own list.
- The timing ECO stage reads parasitics that another session extracted: extraction in the session of a
  later detailed route made the router refuse untouched wires as non-orthogonal (DRT-1010), for a reason
  not found.
- Synthesis merges the registered core-enable levels of the capture side, the estimator and the tracker into
  ``u_estimator.enable_previous``, and the crossing list names that flop, so a synthesis that keeps another
  of them fails the crossings check until the list follows.
- The tests of the enable, reset and stop fixes leave weaknesses, listed in runs/bench.rst: a chirp within
  about 8 core cycles of the zero-word boundary passes with either words, and the stop at a window's end was
  timed on the old RTL. The test of the identifier after core resets (``cut_posts_before_chirp``) places its
  cuts by a fixed write spacing that cut in the cycle after the set's hand-over on the resets run's clock
  phases; on other phases it could pass on the old RTL too, and a cut in the cycles of the post itself is not
  forced.
- A chirp that starts within about 48 core cycles after the core sees ENABLE rise, or after a core-reset
  release, finds no replica set and is counted missed (specification, section 2.7).
- The clean-up stage trusts ``drt::check_drc``; the check was seen to find 25 violations on a copy with one
  routed cell moved, and none on run R's antenna database, whose router report listed 1,323.
- A pin swap on a routed database is routed again only since commit 6569fdd: run Q's antenna stage swapped
  pins on 6 cells and kept their old wires (its LVS passed). No test covers the fix.
- In one OpenROAD session the detailed router's later rounds route only the nets that its first round knew:
  a repair there that inserts buffers leaves their nets open, and the router's report does not show it (run
  Q). The antenna stage therefore only resizes and places diodes, stops on a net without wires, and does not
  repair hold.
- Estimates resume up to 2.49 + 12W/7,500 chirp intervals after a core restart (2.67 at W = 110), against
  two intervals, when the restart comes just after a chirp start: that chirp is lost, the block waits up to
  one interval for the next chirp start, and that chirp's estimate takes 11,172 + 12W core cycles. The
  requirement is missed for restarts less than about 0.49 + 12W/7,500 intervals after the last chirp start
  (specification, section 4.1; signoff/pending). The testbench's restarts do not reach the worst case.
- The run number in each FIFO entry has three bits, so a stale sample can still pass as current if clk_adc
  stays stopped while the core starts eight new runs (specification, section 4.2).
- At a converter clock of 2:1, samples arrive two core cycles apart, so one missing sample leaves a gap of 4,
  which the window's gap rule (more than 4) does not catch. At the specified 25 MS/s it is caught.
- In release 1.0's RTL, when a chirp interval is shorter than the processing time (outside the specified
  clocks), the result before a waiting window reports the waiting chirp's sample index, offset and latency,
  and the next result repeats them. The testbench run ``+test=buffer_miss`` found it, and the tracker is
  fixed after the release (design review, row C7). The bench now checks each result's offset and update
  latency against the samples' timing, and three mutants of that RTL's draw survive (runs/bench.rst).
- The testbench runs in Verilator's two-state simulation. The four-state runs in Icarus
  (scripts/reset_xcheck.sh and scripts/stop_xcheck.sh) cover reset with the core idle and a clock stop and
  restart, on the synthesized netlist, not the whole workload.
- Global placement of the 4.6 mm2 outline takes 22 to 34 minutes at 8 threads (run T spent most of its
  iterations in routability mode) and 25 minutes at 12 (run U). CI runs `make test` beside it on the other
  cores; the last CI on record took 2,079 s, against an aim of 20 minutes. The bench's twelve runs took 43 s
  in run U's sign-off run, over the 40 s that the sign-off command advises for gatesim and mutants, since the
  resets run now holds the cut-post resets.
- The scan inputs' port buffers are inserted at their pins but move in global placement, and four of them
  miss the slew limit at ss.
- Synthesis grew by 7,450 cells when the estimator's root step was pipelined: ABC's delay mapping turned full
  adders into NAND trees once that path was gone.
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
the flow writes its database into build/flow. A stage's recipe hashes its inputs and runs the stage only
when that hash differs from the one of its last run, so a second `make` on an unchanged build folder does
nothing. Run one make at a time in a build folder, and never `make -n signoff`: make runs a recipe that
calls `$(MAKE)` even under `-n`, and that recipe starts the sign-off.
The main targets are listed in the following table.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, pins, macro ring, taps, grid, scan flops, scan input buffers, global placement (west units fenced, the core clock's root cells fixed under their pins, channels held to 30% density), chain stitching and detailed placement |
| `make route` | clock trees (a planned core trunk, the event gate's driver beside it, far sinks on copies of their leaf buffers) with the core's and hclk's sink groups balanced and repair at ss, tt and ff; repair in the shift mode at ss and ff; global routing with repair and antenna diodes on the routes; detailed routing, fillers, and a repair round on extracted parasitics (diodes on the detailed routes, slew, load, setup and hold, then layer jumps on new global routes) with the block routed again; the antenna stage (buffers beside far-driven SRAM inputs and far-loaded SRAM outputs, then diodes in free row slots for the pins over the antenna rule and a repair of slew, load and setup on the extracted routes, in up to six rounds of one session, where only the changed nets are routed again after the first); a clean-up route only where `check_drc` finds violations; a timing ECO stage that repairs setup on the extracted routes; a hold ECO stage at the fast corner alone that splits two leaf clock nets, moves one cell off an NPC spacing, repairs hold and, after its route, places diodes in rounds; the final database, netlists and GDS |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, Liberty models at three corners, netlists, SPEF at three corners, stand-alone SDC for both modes, pin order), each read back by another tool; `views-bad` refuses a truncated Liberty |
| `make signoff` | `make route` and `make views`, then the whole `signoff run` with `--record` (runs/signoff.csv) and the project's own checks (`make own-checks`), whose verdicts stand whatever the command's |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database, and its bad case (`check-floorplan-bad`) |
| `make scan-shift` | a random pattern through every chain of the final netlist (Icarus), and its broken-chain case; `scan-shift-placed` does the same on the placed netlist |
| `make reset-xcheck` | the four-state reset simulation of the synthesized netlist (Icarus), and its bad case |
| `make stop-xcheck` | the four-state clock stop and restart simulation of the synthesized netlist (Icarus), and its bad case (`stop-xcheck-bad`) |
| `make clock-skew` | skew and insertion delay of each domain at ss and ff on the final database, and its bad case |
| `make reset-timing` | recovery and removal of every reset at ss and ff from the sign-off run's timing, and its bad case |
| `make check-stop-restart` | the testbench's clock stop and restart figures against the specification, and its bad case |

`.ci/run` runs `make test` beside `make place`, then `make early`, the floorplan check, the scan shift on the placed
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
