==================================
grafton-csync integration notes
==================================

1 Block
=======

grafton-csync is a flat sky130hd hard block, ``grafton_csync``, with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. It abuts the baseband subsystem along its whole south
edge, where the converter, chirp control and AHB-Lite buses enter in their frozen order. Its ports, registers
and port timing are given in the interface document (grafton-csync interface, sections 2 to 4), and its
clocks, resets and clock stop in the specification (grafton-csync block specification, sections 4 and 5).

The block is not signed off. Every figure in these notes comes from run N (run record Clock trees and routing,
section Run N) and its sign-off run, unless the text names another source. Views built by ``make views`` from
a later database supersede the figures and positions given here.

The hand-off views are written by ``make views`` into ``handoff/`` of the build folder, as listed in the
following table. Each view is read back once by a tool other than its writer before the target completes.

=====================================  ==========================================  ==========================
File                                   Content                                     Read back by
=====================================  ==========================================  ==========================
``grafton_csync.gds``                  layout, SRAM and cell layouts merged in     KLayout
``grafton_csync.lef``                  abstract: pins, obstructions, met5 straps   KLayout
``grafton_csync_<corner>.lib``         timing model, functional mode               OpenSTA
``grafton_csync.v``                    netlist without supply pins                 OpenSTA
``grafton_csync_pg.v``                 netlist with ``VPWR`` and ``VGND``          OpenSTA
``grafton_csync_<corner>.spef``        parasitics extracted at that corner         OpenSTA, on the netlist
``grafton_csync_<mode>_<corner>.sdc``  stand-alone constraints, func and shift     OpenSTA, on the netlist
``grafton_csync_pins.txt``             every pin with edge, layer and position     (plain text)
``pin_order.rst``                      the pin tables of section 2                 (reStructuredText)
``readback.log``                       the read-back of every view                 (plain text)
=====================================  ==========================================  ==========================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each corner's parasitics come from the kit's
OpenRCX rules for that corner, which sign-off uses as well, as the following table gives. The flow's own
``6_final.spef`` is extracted with the OpenROAD platform's ``rcx_patterns.rules`` instead, and is not handed
off.

==============  ======================================  ====================================
Corner          Extraction rules                        Timing views of the session
==============  ======================================  ====================================
ss_100C_1v60    ``rules.openrcx.sky130A.max.calibre``   kit ss cells, SRAM TT 1.8 V 25 C
tt_025C_1v80    ``rules.openrcx.sky130A.nom.calibre``   kit tt cells, SRAM TT 1.8 V 25 C
ff_n40C_1v95    ``rules.openrcx.sky130A.min.calibre``   kit ff cells, SRAM TT 1.8 V 25 C
==============  ======================================  ====================================

Each timing model is written in its own OpenROAD session with that corner's cells and parasitics, from the
functional constraints with propagated clocks and without their driving cell, so that no input arc contains
the block's assumed driver. Clock pins carry the tree's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and ``VPWR`` and ``VGND`` are ``pg_pin`` groups. The models hold no derate: the
parent applies its own on-chip variation. The scan ports have no arcs, because the functional mode holds
``scan_mode``, ``scan_en`` and ``scan_in`` at 0.

The stand-alone constraints source nothing. Their clocks are ideal, and each clock's latency is the mean
arrival at its registers in the routed tree at that corner. A port delay that the source constraints count
from that mean arrival counts from the ideal edge plus the latency, and a converter input delay, which counts
from the clock edge at the pin, carries ``-network_latency_included``. An ideal clock has neither spread nor
derate, so a port path's slack against the netlist differs from the sign-off figure by its register's distance
from the mean and by the derate of its clock path. Sign-off itself times the source constraints with
propagated clocks.

2 Outline and pins
==================

The outline of run N is given in the following table. Utilization counts every instance, the SRAMs and tap
cells included, over the core area (specification, section 9).

===================  =========================================
Item                 Run N
===================  =========================================
die                  2,617.40 x 1,754.40 um
core                 2,597.16 x 1,732.64 um, at (10.12, 10.88)
utilization          45.0% at floorplan, 46.1% after placement
abstract             ``CLASS BLOCK``, origin at (0, 0)
signal pins          met2 on the south and north edges
                     (0.14 x 1 um), met3 on the west edge
                     (0.30 x 1 um)
supply pins          met5 straps, ends on west and east
===================  =========================================

The eight SRAMs form a ring of three columns and three rows around the butterfly engine, east of the west
logic column (specification, section 9). Their slots and orientations in run N are given in the following
table, with each macro's lower-left corner in um. The east macro of the middle row is turned R180, so that
each channel between the rows takes four ``dout1`` buses.

=========================================  =============  ===========  ======================
Macro                                      Slot           Orientation  Lower left (um)
=========================================  =============  ===========  ======================
``u_frame_buffer.g_ram[0].u_ram.u_macro``  west, south    R0           (888.26, 190.40)
``u_frame_buffer.g_ram[1].u_ram.u_macro``  west, middle   R0           (888.26, 715.36)
``u_frame_buffer.g_ram[2].u_ram.u_macro``  west, north    MX           (888.26, 1,240.32)
``u_frame_buffer.g_ram[3].u_ram.u_macro``  centre, north  MX           (1,474.76, 1,240.32)
``u_frame_buffer.g_ram[4].u_ram.u_macro``  east, north    R180         (2,068.16, 1,240.32)
``u_frame_buffer.g_ram[5].u_ram.u_macro``  east, middle   R180         (2,068.16, 715.36)
``u_frame_buffer.g_ram[6].u_ram.u_macro``  east, south    MY           (2,068.16, 190.40)
``u_frame_buffer.g_ram[7].u_ram.u_macro``  centre, south  R0           (1,474.76, 190.40)
=========================================  =============  ===========  ======================

The south edge carries the converter, chirp control and AHB-Lite pins in that frozen order at a 2.76 um pitch,
packed under the west logic column. The core clock, reset, stop handshake and scan control pins (``clk_core``,
``rst_n``, ``pm_stop_req``, ``pm_stop_ack``, ``scan_clk``, ``scan_mode`` and ``scan_en``, west to east) stand
on the north edge at a 10 um pitch over the channel between the west and middle macro columns (x from 1,368.04
to 1,474.76 um). The core clock's mux, its root gate and the clock controller's flops on the ungated core clock sit in a
210 x 100 um box under those pins, against the north core edge, so that the core tree starts at the port
(specification, section 4.3). The scan inputs stand on the west edge around one third of the core height and
the scan outputs around two thirds, at a 20 um pitch. No signal pin lies on the east edge.

Every pin is centred on a routing track, so a pitch that is not a whole number of tracks alternates by one
track (9.66 and 10.12 um on met2, 19.72 and 20.40 um on met3). Positions are pin centres in um from the die's
lower-left corner, and a bus is listed from its first to its last bit in the order along the edge, so
``adc_i0[0:11]`` has bit 0 at the west end and ``scan_in[0:15]`` has bit 0 at the south end. Pins are placed
at floorplan and do not move afterwards, so the tables below are copied from the views of run N, written by
flow/pin_order.py, and ``grafton_csync_pins.txt`` lists every bit.

.. include:: pin_order.rst

3 Power
=======

The grid has met1 followpin rails, met4 vertical straps between the macros and met5 horizontal straps across
the whole die. The met5 straps join every SRAM's ``vccd1`` and ``vssd1`` to ``VPWR`` and ``VGND``. In run N
there are 63 straps of ``VPWR`` and 64 of ``VGND``, 1.6 um wide, alternating at 13.6 um and each net at a
27.2 um pitch, and the abstract shows every strap as a shape of its supply pin. The supplies must enter at
both ends of every strap, on the west and east edges (126 points for ``VPWR`` and 128 for ``VGND``), which is
how sign-off feeds the grid for the static IR drop. The parent's straps must meet the block's strap ends on
met5, since nothing may be routed over the block (section 8).

The static IR drop of run N is given in the following table. It is taken on the testbench's workload at
tt_025C_1v80 with ideal supplies at the strap ends, and with 6 mW added to each SRAM's own Liberty power
(``power.macro_mw`` of the sign-off limits). Both figures are therefore estimates.

====  =========  ========  =========  ==================================================
Net   Drop (mV)  Drop (%)  Limit (%)  Worst point (um)
====  =========  ========  =========  ==================================================
VPWR  6.48       0.36      3          (1,128.15, 1,439.07), ``u_frame_buffer.g_ram[2]``
VGND  6.13       0.34      3          (1,128.15, 1,439.07), ``u_frame_buffer.g_ram[2]``
====  =========  ========  =========  ==================================================

The block's power on that workload is 114.1 mW. The part of it in the SRAMs is 71.1 mW. The parent's own drop up to the strap ends adds to the block's, so the two
levels must share the 3% of each rail between them.

4 Clocks
========

The block has four functional clocks and the scan clock, each on its own port and asynchronous to the others
(specification, section 4). Every clock passes a scan clock mux, and ``clk_core`` also passes the root gate of
the stop controller. The core clock's mux and root gate stand in the box under the ``clk_core`` pin on the
north edge (section 2). The trees of run N, measured from the clock port by scripts/clock_skew.py on the
routed database with the kit's maximum and minimum RC rules, are given in the following table. The insertion
delay is the latest sink's arrival and the skew the spread of all sinks, against 3.5 ns and 0.6 ns. The mean
register arrival is the latency that the stand-alone constraints of that corner give the clock.

==============  =========  =====  ========  =========  =====  =====================
Corner          Clock      Sinks  Earliest  Insertion  Skew   Mean register arrival
==============  =========  =====  ========  =========  =====  =====================
ss_100C_1v60    clk_core   4,689  5.445     6.738      1.294  6.029
ss_100C_1v60    clk_adc    507    2.393     2.604      0.211  2.397
ss_100C_1v60    hclk       852    3.288     3.563      0.275  3.235
ss_100C_1v60    clk_ref    136    2.196     2.371      0.176  2.164
ff_n40C_1v95    clk_core   4,689  2.030     2.394      0.364  2.119
ff_n40C_1v95    clk_adc    507    0.899     0.951      0.053  0.880
ff_n40C_1v95    hclk       852    1.201     1.320      0.119  1.186
ff_n40C_1v95    clk_ref    136    0.801     0.897      0.096  0.796
==============  =========  =====  ========  =========  =====  =====================

All figures are in ns, and the clk_core sinks include its 16 SRAM clock pins.

The targets that run N's trees miss at ss are clk_core's insertion delay and skew and hclk's insertion delay. The port budgets do not depend
on the whole tree's spread, because they count from the mean arrival of each domain's registers. Sign-off's
port skew, the largest distance of a port register from that mean, is at most 0.274 ns over every port
clock, mode and corner. The ``sky130_fd_sc_hd__buf_4`` driver and the 20 fF load of the interface
document are those of the sign-off; the parent's own drivers and loads apply to the timing models.

5 Resets
========

``rst_n`` is asynchronous and active low. It asserts every domain at once and is released in each domain
through that domain's own two-flop synchronizer, so it may be released at any time. It must be held low for
the minimum length of the specification, section 5, with the clocks that it must clear running. Its paths to
the synchronizers and the reset pins are bounded at 13.333 ns by ``set_max_delay``, and no hold check applies
to them.

Software resets the receive and core domains separately through CTRL.RX_RESET and CTRL.CORE_RESET (interface,
section 4). Each request is synchronized into its own domain, and no port accepts a transfer while the logic
behind it is in reset. A core reset released while ENABLE is set acts as an enable, so the chirp words on the
chirp control port return to zero at the next chirp start, or at the one after when the release comes within
about 48 core cycles before a chirp start (specification, section 2.7). A core reset does not cut a words post to
chirp control that has started; it completes, and the zero words follow it. In scan mode the
synchronizers pass ``rst_n`` straight to every register, so the tester must hold it constant through the
shift.

6 Clock stop
============

The power manager stops the core clock with a four-phase handshake on ``pm_stop_req`` and ``pm_stop_ack``, and
the block gates ``clk_core`` at its own root gate. The clock at the ``clk_core`` port must keep running during
a stop: the stop controller, the chirp-start synchronizer and the cycle counter run on it, so chirp starts
during a stop are counted as missed (specification, section 4.1).

The handshake is given in the following table, in rising edges of ``clk_core`` at the controller.

============================  ===============================================================================
Step                          Timing
============================  ===============================================================================
``pm_stop_req`` rises         asynchronous; two synchronizer flops on the ungated clock
core-running level falls      3rd edge after ``pm_stop_req`` rises; an open window is abandoned
``pm_stop_ack`` rises         5th edge at the earliest, once the transform, estimator and tracker are idle
                              and the tracker has posted its words and result, in the same edge that closes
                              the root gate; the drain of one chirp takes at most 0.68 chirp intervals
                              (68 us)
``pm_stop_req`` falls         at any time; before ``pm_stop_ack`` rises it returns the controller to running
``pm_stop_ack`` falls         3rd edge after ``pm_stop_req`` falls, in the same edge that opens the root gate
============================  ===============================================================================

``pm_stop_ack`` is a register output on the ungated clock, so the power manager can synchronize it on its own
clock. Each level of ``pm_stop_req`` must last at least two ``clk_core`` cycles to pass the synchronizer. Both
ports are bounded at 13.333 ns by ``set_max_delay``, with no hold check, in both modes. ``clk_adc`` and
``hclk`` may stop at any time and phase without a handshake, and ``clk_ref`` never stops.

7 Scan
======

Scan uses ``scan_mode``, ``scan_en``, ``scan_clk`` and sixteen chains from ``scan_in[i]`` to ``scan_out[i]``.
With ``scan_mode`` at 1 every clock mux selects ``scan_clk``, the reset synchronizers pass ``rst_n``, the root
gate is open and the SRAM chip selects are held inactive. ``scan_en`` at 1 opens every clock gate and makes
the scan flops shift. ``scan_out`` is gated by ``scan_mode`` and is low in operation. Both controls must be 0
in operation.

Each chain lies inside one clock domain, as the following table gives for run N (the stitch stage's chain
listing, ``reports/scan_chains.json``, which the placed database matches). Routing adds no flop to a chain.

==========  ========  ==============  ===============  ========================
Chains      Domain    Length (flops)  Ports            Flops in the domain
==========  ========  ==============  ===============  ========================
0 to 8      clk_core  425             scan_in/out 0-8  4,673 in 11 chains
9 and 10    clk_core  424             scan_in/out 9
                                      and 10
11          clk_adc   254             scan_in/out 11   507 in 2 chains
12          clk_adc   253             scan_in/out 12
13 and 14   hclk      426             scan_in/out 13   852 in 2 chains
                                      and 14
15          clk_ref   136             scan_in/out 15   136 in 1 chain
==========  ========  ==============  ===============  ========================

The 6,168 flops shift on ``scan_clk`` at 20 MHz (50 ns). The shift constraints generate a clock at each
domain's clock mux, and give every scan port and functional port 40% of the period (20 ns) of input or output
delay, counted from the mean clock arrival of its own domain's registers. The stand-alone shift constraints of
run N give those arrivals as the following latencies, in ns.

=================  ============  ============  ============
Clock              ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=================  ============  ============  ============
``scan_clk_core``  6.629         3.622         2.338
``scan_clk_adc``   3.502         1.956         1.293
``scan_hclk``      4.573         2.550         1.682
``scan_clk_ref``   3.321         1.855         1.224
=================  ============  ============  ============

Only the functional and shift modes are constrained, and no capture mode is timed. The worst shift hold of
run N over every path of the mode is +0.013 ns at ff, +0.086 ns at tt and +0.323 ns at ss. In run N every scan
input drives a port buffer (``sky130_fd_sc_hd__buf_4``), which in turn drives its chain's first flop, so the
tester's driver sees one buffer input. The scan shift simulation through every chain passed on run J's final
netlist. On run N's final netlist it passes: all 16 chains, 6,168 flops, each ``scan_out`` equal to its
``scan_in`` delayed by the chain length.

8 Routing over the block
========================

Nothing may be routed over the block. Signals use met1 to met5 throughout and met5 also carries the supply
straps, so the abstract gives one obstruction on each layer from li1 to met5 (and the wells) over the occupied
area. In run N that obstruction covers the whole die, 2,617.40 x 1,754.40 um from the origin. The whole die must stay clear of
the parent's wiring, including any part that the obstruction does not cover. The parent connects only to the
signal pins on the south, north and west edges from outside the die and to the met5 strap ends on the west and
east edges.

9 Estimates and open items
==========================

The following figures rest on the SRAM's typical-only timing view (TT 1.8 V 25 C, derated by 10% in the
block's constraints) or on the 6 mW per SRAM of the sign-off limits, and are estimates:

* every timing model, since the block's own timing at each corner rests on the SRAM view;
* every slack and clock figure of the block that involves an SRAM pin, including the core tree's latest sink
  when that is an SRAM clock pin;
* the power and the static IR drop of section 3.

Run N's sign-off run leaves the items of the following list open, and each stands in the sign-off pending
list with these figures:

* setup at ss in func, -0.168 ns on 14 endpoints of the dechirp mixer;
* the clock trees' skew and insertion delay at ss (section 4), clk_core 1.294 ns and 6.738 ns, hclk 3.563 ns;
* the clock pin slew at tt, 283.17 ps on 125 of 6,168 pins;
* pins over the slew limit (140 at ss, worst 2.154 ns) and over the capacitance limit (6 at ss), in func and
  shift alike;
* nets over the antenna rule, 137 (worst ratio 849 against 400 on met2).

Shift hold at the scan inputs, which run L missed, is met in run N (section 7), and the starting utilization,
open after run L at 28.9% after placement, is met at 45.0% at floorplan (46.1% after placement).
