==============================
grafton-csync design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. A later reading of the plan and the requirements added cases C1 to C3, and cases
C5 to C7 came from a routed run and from testbench runs after RTL freeze. Each row
gives the failing case, its severity, the fix or the reason for none, and the testbench run (by its plusargs)
or flow run that covers it. Testbench runs are those of tb/grafton_csync_tb.sv.

The findings and their cover are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - hclk is stopped with a results handshake pending when a core stop is requested. A controller that
       waits for every crossing never acknowledges, and the power manager deadlocks.
     - high
     - ``pm_stop_ack`` depends only on the core pipeline being idle. The handshake is held in flops and
       completes after hclk restarts.
     - ``+test=review_stop``
   * - R2
     - Chirp start and samples cross with phase-dependent delay, so the replica restarts one sample early or
       late. A start seen during a stop was taken as fresh at restart, and a clk_adc stop inside a window
       was transformed as continuous.
     - high
     - Event and samples are stamped on a free-running core counter, the replica is pre-advanced by the
       measured offset, the chirp-start synchronizer runs on the ungated clock, starts during a stop are
       counted missed, late or gapped windows are abandoned.
     - ``+test=workload`` (offsets vary over chirps, results exact), ``+test=review_stop`` (core stop across a
       chirp start), ``+test=review_window`` (clk_adc stop inside a window)
   * - R3
     - A software core reset just before the clk_ref edge that loads the tracker words cleared the request
       and the held data at once, leaving old, new, reset or unknown values on the chirp outputs.
     - high
     - A reset reaches a far domain only as a synchronized request; held data are not reset; the near end
       restarts with its request low and waits for the acknowledge to fall.
     - ``+test=reset_sweep`` (the core reset stepped one cycle at a time over the words transfer in two
       runs, from before the post to 14 cycles after it; the words applied must equal ones recomputed from
       the bench's chain)
   * - R4
     - Samples accepted at a core stop were lost at restart, and samples written after the gate closed were
       read ahead of fresh ones.
     - high
     - Acceptance is decided at the converter side from synchronized levels, and a run tag in every FIFO
       entry lets the core drop and count entries of an earlier run.
     - ``+test=stop_restart``
   * - R5
     - Enable written 1, then 0, then a static write: the write was answered OKAY while the core was starting
       a capture.
     - medium
     - Static writes are accepted only while ENABLE, PENDING and the returned ACTIVE level all read 0,
       otherwise ERROR.
     - ``+test=ahb``
   * - R6
     - A restart just after a chirp start loses that chirp, and estimates resume up to 18,672 + 12W core
       cycles (2.49 + 12W/7,500 intervals, 2.67 at W = 110) after the restart, against two intervals.
     - high
     - Not met in the worst case. The chirp that started during the stop would have to be captured, which
       the block cannot do. A chirp that starts after the restart is captured, with a first-sample limit of
       15 core cycles (specification, sections 4.1 and 6).
     - ``+test=stop_restart`` prints the figure from the restart, and ``make check-stop-restart`` judges it
       against 15,000 core cycles. Its restarts come 0.57 to 0.69 intervals after a chirp start, so it does
       not reach the worst case.
   * - R7
     - The first outline left no room for channels along the north and east faces, where the top row and
       the east column have pins.
     - medium
     - North and east channels of 30 to 40 um; outline derived again from the first synthesis.
     - floorplan check in CI (``make check-floorplan``) and the first global route
   * - R8
     - Full-scale inputs of opposite sign in the two halves of a frame overflow a transform stage.
     - medium
     - The decimator output is limited to +-16,383 per component.
     - ``+test=fullscale`` and the model's full-scale case
   * - R9
     - Two ring slots cannot face ``dout1`` towards the engine in any allowed orientation.
     - low
     - None to the ring. Their read registers stay at the ``dout1`` edge, and the data gets a full cycle.
     - placed timing of the read paths at ss (runs/)
   * - C1
     - Tracker corrections went to the synthesizer only. The replica started from the chirp-start event and
       the offset, so a fine-delay correction left the measurement unchanged, and the loop ran on until the
       fine delay carried into a whole cycle, then reversed. A constant phase error was never reduced.
     - high
     - The replica takes each chirp's fine delay, frequency and phase words, switching on the same chirp as
       the synthesizer (chirp identifier carried with the chirp-start event).
     - model closed-loop check (model/check_model.py); tracker words and chirp intervals checked exactly in
       the tracking runs (``+test=stop_restart``, ``+test=resets +large_step``). The replica's switch on the
       matching chirp is checked through every tone result, which must equal bit for bit the bench's chain
       run with the replica of the words applied on that chirp (44 results, five with nonzero tracker words)
   * - C2
     - One missing sample inside a window at 25 MS/s gives a gap of six core cycles, which the rule of "more
       than six" kept. The replica was then 40 ns out for the rest of the window.
     - high
     - A window is abandoned when two samples are more than four core cycles apart (nominal 3, 2 to 4 with
       synchronizer jitter, one missing sample 5 to 7).
     - ``+test=review_window`` (one-cycle ``adc_valid`` gap)
   * - C3
     - With the core stopped, software writes ENABLE 1 then 0. The core never sees the 1, ACTIVE never
       falls, and PENDING stays set, so every static write gets ERROR until ``rst_n``.
     - medium
     - The level sent to the core stays high until ACTIVE has been seen high, and PENDING clears only when
       ACTIVE falls.
     - ``+test=ahb``
   * - C5
     - The estimator squared the read word and summed the square into the radicand in one cycle, 12.4 ns of
       logic. The routed block of run L missed setup at ss by 0.812 ns on that path (45 endpoints).
     - high
     - The square is registered, and the sum has a cycle of its own. Each channel takes six more cycles,
       and the estimates are unchanged.
     - ``+test=workload`` (estimates exact, update latency 4,786 cycles), synthesis and timing at ss
   * - C6
     - clk_adc stops just after a sample is accepted, and the core passes two run boundaries before it runs
       again. The one-bit run tag has come round, so the sample held in the pin registers and the two taken
       before the run state is synchronized again are delivered as the first samples of the new run.
     - high
     - The run state is a four-bit Gray count, synchronized bit by bit, and each FIFO entry carries a
       three-bit run number. The three entries are dropped and counted. The number comes round only after
       eight runs with clk_adc stopped.
     - ``+test=reset_min`` (clk_adc stopped across two core resets and restarted in the new run; the new
       run must start exactly three samples after the held one, and RES_DROPPED must read 3)
   * - C7
     - The chirp interval is shorter than the processing of a frame (clk_ref at 14.5 ns, outside the
       specified clocks), so a window completes while the one before it is still in the estimator. The
       tracker took the offset, first sample index and latency count when a window completed, so the
       result posted next carried the waiting chirp's fields, and the result after it repeated them.
     - low
     - The tracker keeps the three fields in two entries, one for each frame in flight, and posts every
       result from the oldest.
     - ``+test=buffer_miss`` (every result's tone phase at its own first sample, its latency against its
       arrival, and each chirp either posted or counted missed once)

2 Checked and found sound
=========================

The review also recomputed and found sound the parity bank mapping, the stage-interleaved transform without
drain bubbles, the update-latency budget, the interval counts, the FIFO rate and depth, the south-edge pin
count (about 204 pins on the south edge), the SRAM half-cycle read (about 4.4 ns of slack at ss with the
typical-only SRAM view), the converter, AHB and chirp port budgets, the core reset recovery within one cycle,
and the IR drop on met5.

3 Floorplan and clock plan review
=================================

The outline was enlarged to 45% utilization as the floorplan counts it (finding C4), and the floorplan was
laid out again in it. Before its first run the floorplan and clocking sections of the specification were
reviewed by a reviewer who had no part in them and was given only the requirements and those sections. The
review worked from paper estimates of routing tracks, wire lengths and cell delays at ss. Its findings and
their cover are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C4
     - Utilization was counted as standard cells over the area outside the macros. At 45% and 1.5:1 that
       core was about 1,303 um high, while the macro ring needs about 1,470 um, so the target could not be
       met (runs E to L reached 26.4% at floorplan).
     - high
     - Utilization is counted as the floorplan counts it, every instance (SRAMs and tap cells included)
       over the core area. The outline is derived from it (specification, section 10).
     - check_floorplan (44% to 46% at floorplan), run N: met, 45.0%
   * - F1
     - With ``clk_core`` on the west edge the farthest core sinks are 3.3 mm away, and the trunk at about
       0.5 ns/mm takes the insertion delay to about 3.8 ns against 3.5 ns.
     - high
     - The core clock, reset and stop pins move to the north edge over the channel between the west and
       middle macro columns, with the mux, root gate and ungated flops in a box under them; the farthest
       sink is then about 2.9 mm away.
     - scripts/clock_skew.py on run N: open, clk_core insertion delay 6.738 ns at ss (planned trunk of run O: 4.694 ns routed before the repair round)
   * - F2
     - The ungated flops in the root box are clocked about 2 ns before the gated sinks, far outside 0.6 ns
       of skew.
     - medium
     - The group balancing after the tree delays early groups, the ungated one included
       (flow/clock_balance.tcl).
     - scripts/clock_skew.py on run N: open, clk_core skew 1.294 ns at ss
   * - F3
     - ``scan_clk`` on the east edge travels about 2.8 mm to the core mux on the west side, so the shift
       clocks' insertion delay and skew are far larger than the functional ones.
     - high
     - ``scan_clk``, ``scan_mode`` and ``scan_en`` stand beside ``clk_core`` on the north edge.
     - signoff slack and clocks in shift, run N: hold met at ss, tt and ff, port skew met
   * - F4
     - The scan inputs and outputs on the east edge are 2.6 to 3.5 mm from chains that lie mostly in the
       west column, which gave the long, unbuffered scan input nets of run L (antenna, slew and load misses).
     - medium
     - The scan ports stand on the west edge, and each scan input gets a buffer at its pin.
     - signoff antenna and electrical, run N: open, 137 antenna nets (2 of them behind scan input buffers) and 140 slew pins at ss (4 of them scan input buffers, which moved from their pins in placement)
   * - F5
     - Channel demand: the north channel is the fullest (about 85% of usable tracks at the corner of the
       north-west macro's write port), the channels between the rows about 62% to 71%.
     - medium
     - Each macro has its own capture register beside its write port, so no write data runs to a shared
       register and back. The channels were widened (north 100 um, between rows 130 um).
     - global route of run N: met, no overflow
   * - F6
     - Five ``dout1`` buses land in the upper channel between the rows and three in the lower one.
     - medium
     - The east macro of the middle row turns to R180, which keeps its read-port control pins towards the
       centre and sends ``dout1`` south, four buses each way.
     - check_floorplan (macro orientations), run N: met
   * - F7
     - The two middle-row banks register their read data one cycle later than the others, so a butterfly
       that pairs one of them with another bank would see its operands a cycle apart.
     - none
     - No fix: the engine reads through its own read registers, and the testbench's transform results are
       exact (section 2.5).
     - ``+test=workload``: passes
   * - F8
     - The engine's 15,700 cells fill about 66% of the centre slot, a detailed-routing risk.
     - medium
     - The channels around the slot are held to 30% cell density during global placement, not 20%, so the
       engine can spill into them.
     - detailed route of run N: met, clean after the repair round
   * - F9
     - The converter's data changes 3 ns after the clk_adc edge, so a clk_adc tree near 3.5 ns would fail
       hold at the pin registers.
     - low
     - No change: the clk_adc tree is short (its pins and registers lie together); sign-off times the port.
     - signoff hold, run N: met
   * - F12
     - The core reset reaches about 6,000 flops over the whole die; its recovery slack was measured with
       ideal clocks.
     - medium
     - Recovery and removal of every reset are taken from sign-off's timing at ss and ff
       (scripts/reset_timing.py).
     - make reset-timing, run N: met, core release with 1.163 ns of recovery slack at ss
   * - F13
     - Supplies that enter at only one edge would drop about 34 mV mid-die.
     - low
     - Supplies enter at both the west and east strap ends, and the integration notes require both.
     - signoff ir, run N: met, 0.36% on VPWR with the supplies at both ends of every strap
   * - F14
     - The SRAM has a typical view only, so its read path at ss rests on a derate.
     - low
     - No change: the SDC derates the SRAM by 10%, and the figures that rest on it are marked as estimates.
     - signoff slack, run N: open, setup -0.168 ns at ss on the dechirp mixer, no SRAM path among the misses
   * - F15
     - A 150 ps clock slew limit at tt is about 250 ps at ss, and stock leaf clusters left 306 pins over it
       in run L.
     - medium
     - Leaf clusters of 16 sinks within 50 um.
     - signoff clocks, run N: open, 283.17 ps at tt on 125 pins (run L: 575.75 ps on 306)

The review also raised points that were not adopted. A met5 trunk with a double-width rule was left to the
tree builder. Moving the estimator onto one registered bus from the engine's read registers would change
the RTL that the frozen design keeps.

4 Findings from the layout runs
===============================

The following findings came from reading the routed runs' reports and databases, not from a review. Each row
names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Every flop on the ungated core clock was packed into the clock root box, so the capture unit's
       run-state registers stood 2.5 mm from the sample counter that they feed: run Q's worst setup path
       (-0.389 ns at ss) ran from the north edge to the south-west corner and back through three wire
       buffers.
     - high
     - The box holds the core clock's mux, the root gate and the clock controller's flops only; the other
       flops on the ungated clock are placed with their logic (specification, section 4.3).
     - run R: global route -0.354 ns at ss against -0.722 ns in run Q, the run-state path no longer among
       the worst; signoff slack -0.019 ns on one decimator endpoint (run Q: -0.389 ns)
   * - L2
     - SRAM input pins have an antenna gate area of 0.06 um2, and a diode adds only about 174 to their
       allowed ratio, so long runs from far drivers stayed over the rule (run Q: 11 of 20 nets).
     - medium
     - The antenna stage puts a buffer beside every SRAM input whose driver is more than 200 um away
       before its first route.
     - trial on run Q's repair round: 14 nets against 20, one SRAM pin; run R: 5 after the antenna stage,
       44 after the clean-up route (runs/routing.rst)
   * - L3
     - repair_timing's pin swap changes the nets on a cell's pins and keeps its master and place; the
       antenna stage counted only those two, so a swapped cell's old wires stayed on the wrong pins (run
       Q: 6 cells).
     - high
     - A cell whose pins' nets changed counts as changed, and its nets are routed again.
     - not covered by a test: run R's antenna stage swapped no pin after the fix (its fifth round did not
       repair), and its clean-up stage routed every net again
   * - L4
     - The event gate stands in the clock root box and drives its tree's first buffer over about 1.3 mm
       of wire, and two of its sinks (``event_id``) lie 1,070 um from the leaf buffers of the other 16.
     - medium
     - A ``clkbuf_16`` beside the gate drives the wire to the tree (specification, section 4.3).
     - run S: signoff electrical lists neither the gate's output nor its tree's first buffer (run R: 1.898 ns
       of slew and 420.4 fF at ss)
   * - L5
     - After a detailed route stopped on DRT-1231 and started again in the same session, the router kept
       the stopped attempt's violations (1,323 in run R) through every later iteration. The clean-up stage
       trusted that count and routed the block again, which moved the wires off the antenna diodes (5 nets
       to 44) and took setup from +0.104 to -0.019 ns.
     - high
     - The clean-up stage counts violations with ``drt::check_drc`` on the antenna stage's database and
       routes only where it finds some.
     - trial on run R's repair round: 0 found against 1,426 listed, no route; a copy with one cell moved
       two sites: 25 found. Run S: 1 found against 1,367 listed, so the route ran (row L8)
   * - L6
     - On leaf nets of few sinks spread over a unit, the tree builder left sinks up to 1,206 um from their
       ``clkbuf_16`` leaf, and 123 clock pins had more than 150 ps of slew at tt (run R).
     - medium
     - Sinks more than 150 um from their leaf go in groups of 60 um to copies of the leaf buffer, fed from
       its input (specification, section 4.3).
     - run S: signoff clocks passes, every clock pin within 150 ps at tt
   * - L7
     - Five SRAM ``dout1`` pins drove 28.89 to 32.31 fF of wire to loads 103 to 116 um away, against the
       macro's 27.56 fF limit (run R).
     - medium
     - The antenna stage puts a buffer beside every SRAM output whose farthest load stands more than 80 um
       away (47 pins).
     - run S: signoff electrical lists no SRAM output
   * - L8
     - The detailed router stops with DRT-1231 when a pin reaches a sliver (0.055 um) into one of its
       worker boxes, seven global-route cells wide, while all its access points lie outside that box. The
       iterations shift the worker grid by zero to six cells, so every global-route cell line is such an
       edge. The pins of the stops in runs R, S and T (``u_tracker.phase[11]``, ``phase[12]``,
       ``u_clock_ctrl.missed_pending[2]`` and ``peak_bin0[3]``, each an ``sdfrtp`` RESET_B) are such pins,
       and each retry routed the block again.
     - high
     - Partly fixed. The antenna and clean-up stages move cells off the first iteration's edges
       (flow/worker_edges.tcl), which left the stop of run T's antenna stage in the second optimization
       iteration. Clearing every cell line (commit 8c7ec72) moved 3,456 cells and routed without a stop on a
       copy of run T's repair-round database, and is not in the flow of release 1.4.
     - run T: the antenna stage stopped once, at ``peak_bin0[3]``, and left 8 antenna nets; the clean-up
       stage found only li1 notches and did not route
   * - L9
     - Hold was repaired with the three corners loaded in one session. On run U's routes that session read
       -0.014 ns where the fast corner's own report read -0.036 ns, and sign-off failed hold at tt and ff on
       two scan paths; the cause of the difference was not found.
     - high
     - A hold ECO stage on the routed block loads the fast corner alone and repairs hold with a 0.04 ns
       margin (flow/hold_eco.tcl). Its route stopped on DRT-1231 and the retry routed the whole block
       again, which left 62 nets over the antenna rule (row L8, run U); diodes in rounds in the same session
       took them to 3 (flow/diode_rounds.tcl, run V).
     - runs U and V: signoff slack passes at every corner in both modes

