===========================
Clock trees and routing
===========================

These runs took the placed block through the clock trees into global routing, on the RTL of commit 7b5fd09
with the flow of the commit that adds this record. Timing is at ss_100C_1v60 with the specification's
uncertainty and 5% derates. After the tree the clocks are propagated and the SDC is read again, so the port
budgets count from the registers' mean clock arrival. Overflow is the global router's total over all layers.

Run E: 45% outline
==================

The outline was first sized from 45% utilization at the ring's height: a core of 1,820.68 x 1,398.08 um (die
1,840.92 x 1,419.84 um, 1.30:1), with 35 um channels and the bus pins spread under the ring. After the tree
the clk_core registers arrived between 4.43 and 7.14 ns, and setup repair ended at WNS -1.404 ns and TNS
-24.9 ns. Global routing (met1 to met5 kept back by 45, 35, 20, 15 and 15%) was still removing overflow after
107 extra rounds and was stopped. The outline was dropped for the ring at 1.5:1, which leaves the west column
553 um wide.

Runs F and G: 35 um channels
============================

Run F used the 1.5:1 outline of the placement runs (die 2,117.38 x 1,419.84 um). Setup after the tree and
repair was -0.057 ns, hold +0.080 ns. A global route of two rounds, kept for diagnosis, gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            223522        184503           82.54%            13 /  2 / 46743
   met2            253625        170112           67.07%             2 /  8 / 31601
   Total           896813        534768           59.63%            29 / 20 / 97975

Most markers lay on cells with no capacity, over the macros. The longest offenders ran along the south
channel: the result bundle and the configuration words between the tracker in the west column and the
AHB register file, which had followed its pins under the east macros. Run G packs the converter, chirp and
AHB pins in their frozen order at a 2.76 um pitch under the west column. Overflow fell to 57,641, and to
40,221 with 20% of met1 and met2 and 10% of the upper layers kept back. Only 314 nets have pins on both
sides of the west macro column, so the rest was the channels' own load: bank pins, read and write registers
and the logic that the placer had spread into the 35 um channels.

Run H: 60 um channels
=====================

With 60 um channels (core 2,211.22 x 1,474.24 um, die 2,231.46 x 1,496.00 um) and the lower reserves, two
rounds left 6,308 of overflow on a demand of 402,006, nearly all over the west macro column. Setup after the
tree met at ss (WNS +0.001 ns, hold +0.250 ns). The channels stay at 60 um.

Run I: aligned macros, first full pass
======================================

Each macro slot is moved by a few sites or rows so that its edges cut no more than about 2 um into the 6.9
um routing cells (flow/ring.py). The check of the floorplan passes all eight checks but utilization, which
is 29.0% after placement. The clock tree and repair gave WNS -0.093 ns, TNS -0.297 ns and hold +0.080 ns in
the two-corner session. scripts/clock_skew.py on that database, with placement parasitics:

.. code-block:: text

   corner        clock       sinks  sram  min (ns)  max (ns)  skew (ns)  verdict
   ss_100C_1v60  clk_core     4379    16     4.286     6.159      1.874  FAIL
   ss_100C_1v60  clk_adc       485     0     2.179     2.268      0.089  pass
   ss_100C_1v60  hclk          852     0     2.703     3.570      0.866  FAIL
   ss_100C_1v60  clk_ref       136     0     2.268     2.425      0.157  pass
   ff_n40C_1v95  clk_core     4379    16     1.646     2.364      0.717  FAIL

The latest clk_core sinks are the ungated registers of the stop controller, which the tree builder delays
through a chain of delay buffers to meet the gated branches. Before the first leaf, the port, the scan mux,
the root gate and the register's own gate take about 2.5 ns at ss. Four tree settings were tried on run E's
placement, each resizing the gates to ``sdlclkp_4`` and the clock muxes to ``mux2_8`` or not: without the
insertion delay of the gated branches the spread was 0.65 to 6.2 ns, with level balancing 1.5 to 6.2 ns,
and with larger clusters (30 sinks, 100 um) 4.25 to 6.25 ns, which the flow keeps. Skew and insertion delay
stay open in signoff/pending.

Two rounds of global routing on run I's tree, for diagnosis, left 19,384 of overflow on a demand of 435,496,
again over the west macro column. The full global route then ran ten rounds, keeping what overflow was left.
With the tree's non-default rules on, the router repeated its rounds for over an hour, dropping the rules a
few nets at a time, so the flow now takes them off first. It then finished in 130 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            417335        173887           41.67%             7 /  1 / 1903
   met2            399598        173012           43.30%             1 /  5 / 1322
   met3            323140         93355           28.89%             4 /  1 / 693
   met4            218967         45762           20.90%             1 /  3 / 661
   met5             37082          5682           15.32%             1 /  0 / 39
   Total          1396122        491698           35.22%            14 / 10 / 4618

On the global routes, with no repair, setup is WNS -5.851 ns and TNS -834.5 ns, and hold -0.090 ns. The
worst path runs from ``u_decimator.operand_i[1]`` to ``u_decimator.g_slot[3].product_i[26]`` through two
placement buffers of 1.7 and 1.8 ns each, on wires that the router took round the macros. repair_design on
these estimates ran for over fifteen minutes without finishing its first round, and one round of antenna
repair (805 nets, 925 pins) for over twenty, so both were left out of the first pass. Detailed routing
ended its first round with 73,824 violations. A first attempt with twelve rounds was stopped after one round
for time; the kept pass runs rounds 0 to 3 (``-droute_end_iter 3``), which ended with 23,007 violations
(46,731 after round 2) and 833 nets over the antenna rules, in 1,936 s at 8 threads.

Sign-off run of run I
=====================

``signoff run signoff/grafton_csync.toml --record`` ran on the final database, netlist and GDS of run I,
in both modes at every corner (build/signoff/grafton_csync). Every check but drc had reported when the
session ended; drc, and the goals, faults, record and levels checks after it, had not. The checks that passed are lock, design, size,
equiv, placement, grid, macros, bench, parasitics, corners, constrained, sdc, exceptions, power, ir,
coverage, mutants and rtl. Power and IR drop rest on the SRAM's typical-only Liberty and the 6 mW per SRAM
of the specification, so they are estimates. The failures are listed in the following table; each stands in
signoff/pending.

============  ==============================================================================================
Check         First failure printed
============  ==============================================================================================
slack         setup/func/ss_100C_1v60: -6.8774 ns, 531 of 12157 endpoints; hold/func/ff_n40C_1v95:
              -0.15367 ns; removal/func/ss_100C_1v60: -0.025508 ns; hold/shift/ss_100C_1v60: -3.118 ns
electrical    slew/func/ss_100C_1v60: 2266 pins over, worst an SRAM addr0 pin at 6.503 ns
clocks        slew/func/tt_025C_1v80: 1316.3 ps on 365 of 5836 pins; port_skew/shift scan_clk 2.5966 ns
antenna       833 nets, worst ratio 1997.72 against 400
routing       23,007 router markers (Metal_Spacing/met1 2599, met2 602, met5 841, cut spacing and shorts)
gatesim       final/test=ahb: scan_out 0800 with scan_in 0001 and scan_mode 1, expected 0001
structure     11 unread AHB inputs not listed
crossings     4,581 crossings with no [[crossing]] entry
lvs           10 cells differ between the GDS and the database (the SRAMs)
drc           not finished: the kit's KLayout deck was still running after 36 minutes when the session ended
============  ==============================================================================================

Structure and crossings failed on missing entries of the configuration, not on the design. The
configuration now lists the unread AHB inputs and the synchronizer, handshake, FIFO and static-register
crossings, and a run of those two checks alone (``--only structure,crossings``) passed them. The LVS
failure came from the GDS stream, which gave KLayout the SRAM's LEF by a relative path, so the mirrored SRAMs
were placed from a dummy outline. flow/stream_gds.py now passes an absolute path. With the GDS streamed again, a run of lvs alone got past
the cell comparison and found 463 shorts and 1,739 wires that touch the SRAMs' inner met2 at their edges,
both left by the unfinished detailed route.

What failed or went unchecked in run I
======================================

Setup and hold repair on routed estimates, antenna repair and a clean detailed route were not reached. The
remaining overflow and the routing violations come from the west macro column, which stands between the
west logic column and the engine; the next pass needs a floorplan that lets that traffic through (a wider
west channel or the column's logic moved into the ring's centre), and repair on the global routes.

Run J: west fence and repair on the global routes
=================================================

Run J is on the RTL of commit 36aacfb (the abandoned-window fix and the registered window offset) with the flow
of that commit and the next one. Its cause analysis came from a trial on run I's netlist:

* In run I the placer spread the decimator over the west column (10,458 um2 of its named flops), the channels
  (8,641 um2) and the centre slot (9,847 um2): its transposed chain ran from the mixer in the west to the
  capture registers beside the banks, so its operand and accumulator buses crossed the west macro column.
* flow/unit_fence.tcl now puts the west units (receive chain, estimator, tracker, register file, chirp and
  clock control) in an exclusive region over the west column for global placement only. Combinational cells
  take the side of the nearest named cell. In the trial the fence held 39,842 cells and left 12,086 to the ring.
* The trial's global route still left 2,141 overflow over the west macro column, with WNS -4.911 ns before
  repair. The nets there ended on cells that timing-driven placement had added during its trial repairs: those
  belonged to no group, so the fence pushed them into the channels beside the column. Run J keeps none of
  those trial repairs (``-keep_resize_below_overflow 0``) and repairs once the fence is off.
* All 13 path-delay violations of the trial came from the static window field through the offset compare
  into the capture control (worst -3.292 ns against the 13.333 ns bound). The frame buffer now registers the
  clamped offset on the core clock.
* repair_design on the global routes took about five minutes. The incremental route after it, with the
  trial's overflow left and 30 rounds allowed, ran for over twelve minutes and was stopped; the incremental
  routes now get five rounds.

Run J's placement held 39,112 cells in the fence and 11,862 in the ring, and utilization after placement is
28.9%. The tree and its repair met setup (WNS +0.021 ns) and hold (+0.081 ns) in the two-corner session with
placement parasitics. Global routing and its repair gave the following figures.

==============================  ==============  ==============
Global route, ss_100C_1v60      Run I           Run J
==============================  ==============  ==============
overflow after the rounds       4,618 (10)      1,575 (30)
demand                          491,698         444,609
WNS before repair (ns)          -5.851          -2.989
TNS before repair (ns)          -834.5          -500.7
hold before repair (ns)         -0.090          -0.944
WNS after repair (ns)           not repaired    -2.127
TNS after repair (ns)           not repaired    -82.2
hold after repair (ns)          not repaired    -0.237
==============================  ==============  ==============

repair_design on the routes found 970 slew and 105 load violations (910 cells resized, 442 buffers, 448 s),
and repair_timing took 823 s. What overflow is left lies over the two lower macros of the west column, at
the channel between them, which carries the pins of bank 0's read port and bank 1's write port as well as
the wires between the west column and the engine.

The tree's spread comes from the arrival at the clock gates, not from the gates' own subtrees. An analysis of
the tree with placement parasitics at ss (a script in the build folder, not part of the flow) found the 4,393
clk_core sinks between 4.15 and 6.25 ns, each gate's sinks within 0.43 ns of each other, and the gates' clock
pins between 3.13 ns (the engine's, in the centre slot) and 5.41 ns (the estimator's, in the west column). The
tree builder pads the west gates with delay buffers, so the west registers end later than the engine's. Two
more tree settings (``-obstruction_aware -balance_levels``, and ``-delay_buffer_derate 0``) gave a tree and
slacks identical to the flow's.

Detailed routing ran its 25 rounds (rounds 0 to 24) in 5,206 s at 8 threads: 42,241 violations after round 0,
6,408 after round 3, 2,501 after round 21, and 555 at the end, nearly all shorts and spacing on met2 to met5
round the two lower macros of the west column. 516 nets break the antenna rules. The stages after the tree
were run by their scripts, with the Makefile's commands and settings.

The flow's own report of the final database (flow/report_timing.tcl, extracted with the platform's
rcx_patterns.rules) gave setup WNS +2.072 ns at ss. It is optimistic: the extraction of the repair stage with
the kit's maximum-RC rules gave -1.615 ns, and the sign-off run -1.608 ns. The flow's report is not used for
any figure below.

Sign-off run of run J
=====================

``signoff run signoff/grafton_csync.toml --record -j 10`` ran on run J's final database, netlists and GDS, in
both modes at every corner. The checks that passed are lock, design, size, structure, equiv, crossings,
placement, bench, parasitics, corners, grid, exceptions, constrained, sdc, macros, power, coverage and ir.
The failures are listed in the following table, with run I's figure beside each.

============  ================================================  ================================================
Check         Run J                                             Run I
============  ================================================  ================================================
slack         setup func ss -1.608 ns, 105 of 12,185            setup -6.877 ns, 531 endpoints
              endpoints (TNS -53.35 ns); hold func ss -0.386
              ns, ff -0.230 ns; hold shift ss -3.768 ns (376    hold ff -0.154 ns; hold shift ss -3.118 ns
              endpoints); output hold shift ss -2.379 ns
electrical    517 slew pins at ss (worst a scan input at         2,266 slew pins, 220 capacitance pins
              4.729 ns), 11 capacitance pins
clocks        clock slew 1,782.8 ps at tt on 559 pins;           1,316 ps on 365 pins; 2.60 ns
              scan_clk port skew 3.136 ns at ss
antenna       516 nets (worst ratio 840.83 against 400)          833 nets
routing       559 router markers, 54 shorts                      23,007 markers
lvs           876 wires touching the SRAMs' inner metal at        463 shorts, 1,739 such wires
              their edges, 1 short
============  ================================================  ================================================

The setup misses are the estimator's root and the decimator's and mixer's arithmetic, with the clock arriving
later at the west registers than at the engine's. The hold misses in func are the decimator outputs into the
capture registers, whose clock comes early; in shift they are the synchronizer and chain hops between
branches of the tree that differ by up to 3.7 ns. The clock slew and the shorts and LVS faults sit on the
channel between the two lower west macros, where a branch of the gated core tree crosses the overflowed
region. The project's clock skew check on the same database:

.. code-block:: text

   corner        clock       sinks  sram  min (ns)  max (ns)  skew (ns)  verdict
   ss_100C_1v60  clk_core     4393    16     4.857     8.589      3.732  FAIL
   ss_100C_1v60  clk_adc       485     0     2.167     2.276      0.109  pass
   ss_100C_1v60  hclk          852     0     3.240     3.556      0.316  FAIL
   ss_100C_1v60  clk_ref       136     0     2.086     2.213      0.126  pass
   ff_n40C_1v95  clk_core     4393    16     1.716     3.078      1.362  FAIL

Run K: clear channels, balanced clock groups and per-domain shift clocks
========================================================================

Run K is on the frozen RTL of commit 36aacfb with the flow of commit 3c112b7. It makes three changes, each
from a cause that run J's reports showed:

* **Channel density limits.** In run J the placer had filled the channel between the two lower west macros
  with the engine's tag, bin and read-address registers: 968 cells at 50% cell density after repair, and 734
  of the 1,168 nets routed through the channel had all their pins inside it. Each of the eight channels
  between two macros now gets a partial placement blockage at 20% for global placement only
  (flow/unit_fence.tcl). After detailed placement that channel holds 196 cells at 10% (run J: 728 at 36%),
  and the centre slot 36% (run J: 32%).
* **Clock group balancing.** The tree builder balanced each gate's subtree, not the gates against each other.
  flow/clock_balance.tcl groups the core's sinks by the buffer or gate that drives them, removes delay
  buffers above late groups and inserts buffers in front of early ones, in damped rounds on placement
  parasitics at ss. In run K it inserted 262 buffers and removed 20.
* **Shift mode per domain.** The shift SDC generates a clock at each clock mux output, so that the crossings
  keep the functional mode's bound and each port counts from its own domain's registers.

The project's clock skew check on the tree, with placement parasitics (build/flowK/logs/clock_skew_cts.log):

.. code-block:: text

   corner        clock       sinks  sram  min (ns)  max (ns)  skew (ns)  verdict
   ss_100C_1v60  clk_core     4393    16     5.244     5.759      0.515  FAIL (insertion delay)
   ss_100C_1v60  clk_adc       485     0     2.000     2.134      0.134  pass
   ss_100C_1v60  hclk          852     0     2.637     3.328      0.691  FAIL
   ss_100C_1v60  clk_ref       136     0     1.971     2.114      0.143  pass
   ff_n40C_1v95  clk_core     4393    16     1.994     2.239      0.244  pass

On run J's own tree the same balancing gave 0.327 ns at ss and 0.177 ns at ff (from 2.100 and 0.827). hclk,
whose gates hang on its mux's tree with no root gate, was not balanced in run K; balancing it too took its
skew on run K's tree to 0.209 ns at ss and 0.112 ns at ff, with insertion delay 3.245 ns (a trial in the build
folder), and the flow now does so. The core's insertion delay is not reachable this way: the port, the scan
mux, the free-running tree and the root gate take about 2.5 ns at ss before the first clock gate.

==============================  ==============  ==============
Global route, ss_100C_1v60      Run J           Run K
==============================  ==============  ==============
overflow after the rounds       1,575 (30)      0
wire length (um)                                3,959,447
WNS before repair (ns)          -2.989          -2.202
TNS before repair (ns)          -500.7          -516.2
hold before repair (ns)         -0.944          -0.261
repair_design                   448 s           35 s
WNS after repair (ns)           -2.127          -1.363
TNS after repair (ns)           -82.2           -54.2
hold after repair (ns)          -0.237          +0.049
==============================  ==============  ==============

With no overflow left, the antenna repair runs on the global routes: 186 diodes in 37 s, after which the
global routes showed 9 nets over the rule. Detailed routing took 1,091 s at 8 threads and ended clean: 40,190
violations after round 0, 2,936 after round 3, 39 after round 6 and none after round 8 (run J: 555 after 25
rounds and 5,206 s). On the detailed routes 186 nets break the antenna rule, since the router's layer changes
differ from the global router's. The worst setup path is still the estimator's root step: the square of the
read word, summed into the radicand, is 12.4 ns of logic in a 13.333 ns cycle.

Sign-off run of run K
=====================

``signoff run signoff/grafton_csync.toml --record -j 8`` ran on run K's final database, netlists and GDS in both
modes at every corner; it wrote runs/signoff.csv. Routing, drc and lvs now find nothing: they failed only on
their pending rows, which are removed. Every other check passed except the four in the following table.

============  ================================================  ================================================
Check         Run K                                             Run J
============  ================================================  ================================================
slack         setup func ss -1.445 ns, 114 of 12,185            setup -1.608 ns, 105 endpoints; hold func ss
              endpoints (TNS -63.38 ns); hold -0.096 ns at ss,  -0.386 ns, ff -0.230 ns; hold shift ss -3.768 ns
              -0.202 ns at tt, -0.137 ns at ff in both modes;   (376 endpoints); output hold shift -2.379 ns
              removal ss -0.107 ns on three capture resets
electrical    883 slew pins at ss (worst 3.783 ns on a net      517 slew pins, 11 capacitance pins
              with an antenna diode), 5 capacitance pins
clocks        clock slew 342 ps at tt on 353 pins; port skew    1,782.8 ps on 559 pins; scan_clk port skew
              passes in both modes                              3.136 ns
antenna       186 nets (worst ratio 650.47 against 400)         516 nets
============  ================================================  ================================================

The project's clock skew check on the routed database, with the kit's maximum and minimum RC rules:

.. code-block:: text

   corner        clock       sinks  sram  min (ns)  max (ns)  skew (ns)  verdict
   ss_100C_1v60  clk_core     4393    16     5.733     7.368      1.635  FAIL
   ss_100C_1v60  clk_adc       485     0     2.072     2.241      0.169  pass
   ss_100C_1v60  hclk          852     0     3.009     3.731      0.722  FAIL
   ss_100C_1v60  clk_ref       136     0     2.067     2.245      0.178  pass
   ff_n40C_1v95  clk_core     4393    16     2.124     2.646      0.522  pass
   ff_n40C_1v95  clk_adc       485     0     0.784     0.818      0.033  pass
   ff_n40C_1v95  hclk          852     0     1.085     1.348      0.263  pass
   ff_n40C_1v95  clk_ref       136     0     0.748     0.817      0.069  pass

The latest core sink, u_frame_buffer.capture_data1[22], hangs on a leaf of the capture gate's tree whose
registers lie from x = 272 um in the west column to x = 1,094 um in the ring: the capture registers sit partly
beside the decimator outputs that feed them. That leaf also has the worst clock slew. The hold misses are scan
hops into the capture and coefficient registers, and the flow repairs hold at ss and ff only, not at tt.

Run L: hclk balanced and the repair round in the route chain
============================================================

Run L is on the frozen RTL of commit 36aacfb with the flow of commit 6a48918: run K's flow, with hclk's sink
groups balanced as well and the repair round (eco.tcl) in the route chain. Its synthesized netlist is the
same file as run K's. Global placement took 653 s, the tree 139 s, global routing with its repairs 352 s (no
overflow; WNS -2.372 ns before repair and -1.165 ns after it, hold +0.048 ns) and the first detailed route
1,544 s at 6 threads, clean after 12 rounds, with 156 nets over the antenna rule.

The repair round began at WNS -1.122 ns, TNS -50.05 ns and hold -0.089 ns on extracted parasitics. It added
914 diodes on the detailed routes, then resized or added 1,720 cells; the detailed route of the whole block
took 1,460 s and left 83 antenna nets, and one more round of 490 diodes and a detailed route (494 s) left 15.
The round took 2,136 s in all, and every detailed route ended with no violation.

Sign-off run of run L
=====================

``signoff run signoff/grafton_csync.toml --record -j 12`` ran on run L's final database, netlists and GDS in
both modes at every corner; it wrote runs/signoff.csv. Routing, drc and lvs pass, and so does every other check
but the four in the following table.

============  ================================================  ================================================
Check         Run L                                             Run K
============  ================================================  ================================================
slack         setup func ss -0.812 ns, 45 of 12,185 endpoints   setup -1.445 ns, 114 endpoints; hold -0.096 ns
              (TNS -10.14 ns); hold shift -0.030 ns at tt and   at ss, -0.202 ns at tt, -0.137 ns at ff;
              -0.066 ns at ff on scan_in[10]; func hold and     removal -0.107 ns
              removal pass
electrical    358 slew pins at ss (worst 3.213 ns); 9           883 slew pins, 5 capacitance pins
              capacitance pins in func, 20 in shift; 16 scan
              inputs without a port buffer
clocks        clock slew 575.75 ps at tt on 306 pins            342 ps on 353 pins
antenna       15 nets (scan inputs and engine operands)         186 nets
============  ================================================  ================================================

The scan inputs have no port buffer because buffer_ports skips an input under case analysis, and the
functional SDC holds scan_in at 0; their nets run from the east edge to each chain's first flop, which gives
the capacitance and antenna misses in shift. The project's clock skew check on the routed database:

.. code-block:: text

   corner        clock       sinks  sram  min (ns)  max (ns)  skew (ns)  verdict
   ss_100C_1v60  clk_core     4393    16     5.731     7.259      1.527  FAIL
   ss_100C_1v60  clk_adc       485     0     2.069     2.238      0.169  pass
   ss_100C_1v60  hclk          852     0     3.427     3.677      0.250  FAIL (insertion delay)
   ss_100C_1v60  clk_ref       136     0     2.073     2.246      0.173  pass
   ff_n40C_1v95  clk_core     4393    16     2.107     2.663      0.556  pass
   ff_n40C_1v95  clk_adc       485     0     0.784     0.817      0.033  pass
   ff_n40C_1v95  hclk          852     0     1.232     1.318      0.086  pass
   ff_n40C_1v95  clk_ref       136     0     0.751     0.817      0.066  pass

The remaining setup misses are the estimator's root step; the clock slew and the routed core skew come from
the capture gate's leaf that spans 800 um between the west column and the ring.

Run M: 45% outline and the north clock root
===========================================

Run M is on the RTL of commit 8b27762 (the estimator's square registered, the three-bit run number and one
capture register per macro) with the flow of commit ec1592a. Utilization is now counted as the floorplan
counts it, and the outline at 45% gives a core of 2,597.16 x 1,732.64 um (die 2,617.40 x 1,754.40 um,
4.59 mm2) from 450,198 um2 of cells. The netlist has 59,190 cells and 6,168 flops. Synthesis grew by 7,450
cells and 25,600 um2 with the estimator change alone: with the root step gone, ABC's delay mapping turned
full adders into NAND trees (maj3 624 to 62, nand2 +4,626); a delay target given to ``map`` left the netlist
unchanged.

Placement. The west fence held 44,602 cells and the ring 14,782; 61 clock root cells were packed and fixed
under the north pins. An exclusive region for them had made global placement diverge at its first step
(GPL-0304), so they are fixed instead. Global placement took 1,587 s at 8 threads (run L: 653 s at 6), and
detailed placement ended at WNS +0.019 ns with ideal clocks. check_floorplan passes all eight checks
(utilization 45.0% at floorplan, 46.1% after placement).

Clock tree. In the first trial the tree step moved the core mux 500 um and the root gate 850 um towards the
die's centre, and the root gate hung on the mux through two buffers of its own. With the muxes and root gate
fixed and the root and event gates on the mux, the trial's tracing gave the following stages at ss on
placement parasitics for the earliest core sink:

.. code-block:: text

   0.091  mux A0            at the clk_core pin
   0.468  root gate CLK     beside the mux (1,322, 1,727)
   1.406  first tree buffer 1 mm away at the core's centroid (1,253, 707)
   2.968  after two delay buffers that the tree builder adds to match its register and gate trees
   3.580  leaf buffer, 4.079 unit gate CLK, 5.332 register

The group balancing then moved 719 groups from 5.22 to 6.08 ns (target 5.97 ns) with 2,518 buffers. The
shift-mode repair found no violation at ss and 249 hold endpoints at ff (251 buffers, worst +0.099 ns after).

Global routing ended with no overflow (met1 29%, met2 32%, met3 and met4 11%). Setup on the global routes was
-2.095 ns before repair and -0.786 ns after it (TNS -7.24 ns), hold +0.047 ns. The worst paths are the
dechirp mixer's products, with the launch clock 0.87 ns later than the capture clock. The core reset
synchronizer now sits in the north box, and its release reaches the west column through a chain of 20
buffers (recovery slack +0.663 ns).

Detailed routing took 979 s and ended clean. The repair round on extracted parasitics started from WNS
-0.523 ns at ss and repaired it to +0.002 ns, and its first detailed route was clean as well, but it left 137
nets over the antenna rule. The diodes for them were inserted with every other wire kept, and no global route
was made for the diodes' pins, so the second detailed route had no guides there. It stood at about 235
violations from its fourteenth iteration on, at about four minutes an iteration, and the build machine was
stopped before it ended. Run M has no routed database. A trial of the same round without the second diode
pass was stopped with it. Run N takes the diodes' nets through an incremental global route before their
detailed route, and adds a clean-up stage that routes again where violations remain.

Run N: the same flow from an empty build folder, and the repair round again
===========================================================================

Run N is one ``make signoff NUM_THREADS=8`` in an empty build folder on the RTL of commit 8b27762, with the
stage hashes of commit 161e424 and the repair round of commit 70567ea. Every stage up to global routing gave
the same figures as run M (59,198 cells, 45.0% at floorplan, global routing with no overflow and WNS -0.786
ns after repair), and global placement took 1,299 s. Detailed routing took 1,246 s and ended clean with 179
nets over the antenna rule.

The repair round started from WNS -0.523 ns on extracted parasitics and ended at +0.002 ns (56 cells resized,
13 hold buffers, 905 diodes), and its first detailed route ended clean again after 16 iterations (1,699 s)
with 137 nets over the antenna rule. repair_antennas then put 619 diodes on 243 nets. With only those nets
routed again and every other wire kept, the second detailed route went as follows, at about four minutes an
iteration from the tenth on:

.. code-block:: text

   iteration    0      3     7     10    14    20
   violations   11,101 760   466   328   275   122

That route was stopped. The round was run again from the routed database in a copy of the build folder at
6 threads, with the second detailed route starting from no wires and new global routes, as the first one
does (commit ae94f03). That route stood at 163 violations after 15 iterations and was stopped too:

.. code-block:: text

   iteration    0      3     7     9     11    13    15
   violations   45,009 4,504 873   606   346   184   163

Neither second round converged, so the round now ends after its first detailed route and only reports the
nets over the antenna rule (commit 9a70098). That round was run in a third copy at 6 threads (2,904 s), its
database and hash were copied into the build folder, and ``make route`` went on from there with the clean-up
stage (no violation, so a copy), the final database, the GDS and the reports. The sign-off run and the views
were started by hand (``signoff run --record -j 10``, ``make views``, each own check by its target), since
the ``make signoff`` of the build folder had been stopped with the first repair round.

The sign-off run on the final database passed 24 checks, failed crossings and left four open (runs/signoff.csv, SIGNOFF FAIL):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         fail nets: 137 nets break an antenna rule: _000057_ on met2 (ratio 849.11, at most 400.00) ...
   OPEN  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 140 pins over; worst _104752_/A1 2.154 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 6 pins over; worst load_slew20420/X 117.9 fF (at most 81.49)
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.16803 ns (at least 0), u_dechirp_mixer.second$_DFF_PN0_/Q to
         mix_q1[14]$_DFF_PN0_/D; 14 of 12828 endpoints miss, by 1.177 ns in all
   OPEN  clocks       23 of 25 items passed
         fail slew/func/tt_025C_1v80: 283.17 ps (at most 150), event_id[1]$_DFF_PN0_/CLK; 125 of 6168 pins over

The crossings check failed in that run on a stale entry of the configuration (``run_tag``, which no longer
crosses a clock), and passed 11 of 11 once it was removed (commit e019e65). The IR drop sources were still
those of the run L outline, and were replaced by every strap end of this grid (commit d05d8e4), so the IR
figure below comes from a run of the power and IR checks alone on the same database.

The setup misses are the dechirp mixer's products, launched 1.03 ns after their capture clock: the root gate
drives 256 fF of trunk with 1.16 ns of slew before the tree builder's first buffer. Hold is met in both modes
at every corner. The flow's own final report, which times the scan stitches with the functional clocks and
the platform's extraction rules, shows 27 hold misses at ss (worst -0.385 ns, from u_decimator into
event_stamp[13]'s scan input) that sign-off's shift mode does not have. scripts/clock_skew.py on the final
database gave the following figures.

.. code-block:: text

   corner        clock       sinks  sram  min (ns)  max (ns)  skew (ns)  verdict
   ss_100C_1v60  clk_core     4689    16     5.445     6.738      1.294  FAIL
   ss_100C_1v60  clk_adc       507     0     2.393     2.604      0.211  pass
   ss_100C_1v60  hclk          852     0     3.288     3.563      0.275  FAIL
   ss_100C_1v60  clk_ref       136     0     2.196     2.371      0.176  pass
   ff_n40C_1v95  clk_core     4689    16     2.030     2.394      0.364  pass
   ff_n40C_1v95  clk_adc       507     0     0.899     0.951      0.053  pass
   ff_n40C_1v95  hclk          852     0     1.201     1.320      0.119  pass
   ff_n40C_1v95  clk_ref       136     0     0.801     0.897      0.096  pass

Every other own check passed on run N: the floorplan check, the scan shift on the final netlist, the reset
and stop four-state simulations, recovery and removal of every reset, the stop and restart figures and the
view read-back, each with its bad case refused.

Run O: the planned core trunk on the tracker change
===================================================

Run O is one ``make signoff NUM_THREADS=8`` in an empty build folder of its own on the RTL of commit 48b5b6e
(the tracker keeps each frame's fields, design review row C7), with the core clock trunk of commit 444cd8d
and the repair round of commit ae94f03, both put in place before their stages began. The netlist has 59,059
cells and 6,221 flops, and the frozen outline gives 45.1% at floorplan. Global placement took 1,472 s and the
clock tree stage 609 s.

The trunk is the third structure tried for the core clock (specification, section 4.3). Four ``clkbuf_16``
heads beside the root gate drive twelve ``clkbuf_16`` taps placed at the centroids of the unit gates' groups,
every unit gate is moved to the centroid of its own sinks (59 of 61 moved), and the tree builder builds only
the nets below the gates and the taps' register leaves. The groups are balanced with ``scan_mode`` held at
0, because the path through the mux select added 0.4 to 0.5 ns to every arrival that the balancing read.
scripts/clock_skew.py gave the following figures at ss for clk_core on the same placement (run N's) and on
each run's detailed routes before the repair round.

==========================================  ===========  ===========  ==========
Tree                                        Earliest     Latest       Skew
==========================================  ===========  ===========  ==========
tree builder and group balancing, placed    5.332        5.625        0.293
planned trunk, placed                       3.709        3.906        0.198
tree builder and group balancing, routed    5.447        6.963        1.517
planned trunk, routed                       3.873        4.694        0.821
==========================================  ===========  ===========  ==========

At ff the routed trunk gave 1.388 to 1.631 ns. The latest sinks lie under the widest unit gates (the
decimator's accumulator gate drives 560 registers over 785 by 470 um), whose leaf trees take 2.1 to 2.3 ns
against the budget's 1.15 ns for gate and leaves, and routing adds detours on those leaves. The target of
3.5 ns is therefore missed by all three structures.

Global routing ended with no overflow and WNS -0.722 ns (TNS -5.58 ns), and detailed routing took 1,554 s
and ended clean with 156 nets over the antenna rule. The repair round started from WNS -1.076 ns and ended
at +0.052 ns, and its first detailed route ended clean after 14 iterations (1,702 s) with 92 nets over the
antenna rule, against 137 in run N. Its second detailed route after 540 diodes was stopped at its second
iteration, so that run N's sign-off had the machine, and run O has no final database.
Trial: unit gate clones at placement
====================================

The routed trunk of run O spread its sinks over 0.821 ns, and its latest sinks hung under the widest unit
gates. A trial of the clock tree stage on run N's placement split every unit gate with more than 128 sinks,
or whose sinks spanned more than 500 um (width plus height), into clusters, and gave each cluster beyond the
first a copy of the gate on the same clock, enable and test enable. 24 gates were split, with 31 copies (the
decimator's accumulator gate five ways), and every gate then moved to its own sinks as before.
scripts/clock_skew.py on the two clock tree databases gave the following figures for clk_core at ss, with
parasitics estimated from placement.

==========================================  ===========  ===========  ==========
Tree                                        Earliest     Latest       Skew
==========================================  ===========  ===========  ==========
planned trunk (run O)                       3.709        3.906        0.198
planned trunk with gate copies (trial)      3.630        3.851        0.221
==========================================  ===========  ===========  ==========

The copies gained 0.055 ns of insertion delay and lost 0.023 ns of skew. The common path takes most of the
delay (0.45 ns to the root gate's clock pin, 0.46 ns through it, 0.67 ns from head to tap and up to 0.8 ns from
tap to gate at ss), so the leaves were not what held the figure. The copies also add latches that the
synthesized netlist does not have, which the equivalence check would have to match. The change was not
taken into the flow, and the trial was not routed.

Run P: the planned trunk from an empty build folder, and the antenna stage
==========================================================================

Run P is ``make signoff NUM_THREADS=8`` in an empty build folder on the RTL of commit 48b5b6e (merged in
main) with the flow of commit af2f5eb: the planned core trunk, and a repair round with 30% slew and load
margins, no ``buf_1`` or ``clkbuf_1`` in its repair, a 0.1 ns setup margin, and a second antenna repair on the
round's new global routes. Every stage up to detailed routing gave run O's figures (global placement 1,337 s,
clock tree 484 s, global routing WNS -0.722 ns with no overflow, detailed routing 1,421 s, clean, 156 antenna
nets). The make stopped in the repair round with GRT-0232 in the incremental route of the second antenna
repair. With that repair let through congestion (commit 0a7b1cf) the same make went on from the repair round:
it started from WNS -1.674 ns on extracted parasitics, ended at +0.036 ns on its own parasitics, and its
detailed route ended clean with 117 antenna nets. The sign-off run on that database gave SIGNOFF OPEN with 25
checks passed, setup -0.206 ns on haddr[8] to hrdata[2], 343 slew pins at ss (a 127 um net routed with 0.4 pF)
and 117 antenna nets.

The diodes of the second antenna repair had made the round's route 49 mm longer than the same round with layer
jumps alone, which was run beside it in a copy at 6 threads (3,802,159 against 3,753,370 um, 117 against 116
antenna nets). The flow was changed to jumps alone and to a new antenna stage (commit 35941bd): one
``diode_2`` one site inside the filler of four sites or more nearest to each violating pin, no other cell
moved, and only the nets with a diode routed again. The jumps-only round's database and the antenna stage,
run on it in a copy at 6 threads, were copied into the build folder with their input hashes, and ``make
signoff NUM_THREADS=12`` went on from the clean-up stage to the views, the sign-off run and the own checks.
This is the database of release 1.1, and it was not built by one make from an empty folder.

The antenna stage placed 135 diodes on 116 nets. Its router stopped with DRT-1231 on a flop's RESET_B pin that
no diode touched, and the restart routed the whole block again (ten iterations, 0 violations, 1,804 s), so it
ended with 72 antenna nets, not none. The same stage on the first database of run P ended with 437 router
violations after 24 iterations. The sign-off run (runs/signoff.csv) gave:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         fail nets: 72 nets break an antenna rule: _029213_ on met2 at _081787_/B2 (ratio 430.34, at most 400.00) ...
   OPEN  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 58 pins over; worst u_frame_buffer.g_ram[6].u_ram.u_macro/din0[9] 2.103 ns
         fail capacitance/func/ss_100C_1v60: 5 pins over; worst wire19072/X 187.4 fF (at most 181.3)
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.14328 ns, u_rx_capture.u_sync_run_state1.d to sample_index[24];
         6 of 12933 endpoints miss, by 0.505 ns in all
   OPEN  clocks       23 of 25 items passed
         fail slew/func/tt_025C_1v80: 294.48 ps (at most 150), event_id[1]$_DFF_PN0_/CLK; 119 of 6221 pins over
   SIGNOFF OPEN grafton_csync (not signed off): 25 passed; open: antenna, slack, clocks, electrical

Every own check passed except the clock skew, and each bad case was refused. scripts/clock_skew.py on the
final database gave clk_core 3.870 to 4.686 ns at ss (skew 0.816 ns) and hclk 3.517 ns, the other domains and
every domain at ff passing. The table compares the two releases.

==============================  ==================  ==================
Figure                          Run N (1.0)         Run P (1.1)
==============================  ==================  ==================
Setup WNS at ss                 -0.168 ns           -0.143 ns
Endpoints missing setup         14                  6
clk_core insertion at ss        6.738 ns            4.686 ns
clk_core skew at ss             1.294 ns            0.816 ns
hclk insertion at ss            3.563 ns            3.517 ns
Slew pins over at ss            140                 58
Clock pins over 150 ps at tt    125                 119
Antenna nets                    137                 72
==============================  ==================  ==================

Not done: a rebuild of release 1.1 from an empty folder in one make, and a run with ``--release``.
