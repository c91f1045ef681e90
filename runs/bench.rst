=====================
Testbench and mutants
=====================

``signoff run signoff/grafton_csync.toml --only lock,design,bench`` passed all twelve runs of the testbench
at commit 86f382e (``TAPS`` = 16). The workload's estimates equal the reference model's rows bit for bit on both
channels. The figures it printed:

.. code-block:: text

   figures: bench_update_cycles=4779 bench_missed_chirps=0
            bench_resume_from_chirp_cycles=11254 bench_resume_from_restart_cycles=14522

The update latency of 4,779 core cycles is within the 6,000 of the specification. Estimates resumed 11,254
cycles (1.50 intervals) after the first chirp start that followed a core restart. Counted from the restart
instant the run saw 14,522 cycles (1.94 intervals). The worst case from the restart instant, 2.49 intervals,
is a known limit of a single engine and is not reached by this run's restart phases.

The first mutation run (before the scan-mode, phase-target and large-step tests) caught 24 of 30 mutants over
all modules and 14 of 20 in control logic, the second 27 of 30 and 14 of 20, and the run after the event stamp
and the mixer outputs were clock gated 26 of 30 and 15 of 20. That run left nine survivors, each of which wanted
a better test.

Mutants and coverage
====================

The survivors were answered with tests in the existing twelve runs, and the design was not changed. The runs
below are ``signoff run signoff/grafton_csync.toml`` with ``--only bench,coverage`` and ``--only mutants`` at
commit 779cb52 (before) and with ``--only bench,coverage,mutants`` on the working tree after commit 11480f3,
whose RTL is that of 779cb52 (after). Both used ``-j 4``. The comparison is given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants, all modules (bar 26 of 30)
     - 26 of 30
     - 27 of 30
   * - Mutants, control logic (bar 14 of 20)
     - 15 of 20
     - 20 of 20
   * - Line coverage (bar 90%)
     - 98.59% (1400 of 1420)
     - 98.73% (1402 of 1420)
   * - Branch coverage (bar 90%)
     - 97.65% (623 of 638)
     - 97.81% (624 of 638)
   * - Simulation time of the twelve runs
     - 8.7 s
     - 18.4 s

The figures of the after run are those of the run before it:

.. code-block:: text

   figures: bench_update_cycles=4780 bench_missed_chirps=0 bench_resume_from_chirp_cycles=11256
            bench_resume_from_restart_cycles=14523

The tests that catch the former survivors are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test, and the run that now fails on it
   * - ``u_tracker.overrun[5]`` stuck at 0
     - hclk stopped for 35 chirp intervals, 33 results lost; the overrun count must grow by the sequence jump
       less one (``+test=review_window``)
   * - ``u_rx_capture.run_active_q`` never reset
     - clk_adc stopped after an accepted sample across two core resets and restarted inside the second; the
       three stale entries must be dropped and counted (``+test=reset_min``)
   * - ``u_chirp_ctrl.chirp_start`` never reset
     - power-on reset asserted while ``chirp_start`` is high; every output must show its reset value 1 ns later
       (``+test=reset_min``)
   * - coefficient address range check stuck at 1
     - locked writes to COEF[TAPS] and COEF[31] must get OKAY, to COEF[TAPS-1] ERROR (``+test=ahb``)
   * - ``u_ahb_regs.pending`` stuck at 1
     - ENABLE cleared just after the core takes a chirp event; PENDING clears and ACTIVE rises again for the
       chirp's window, and PENDING must stay clear (``+test=ahb``)

``u_rx_capture.tag_q`` never reset was set aside by the mutation check in the second run and redrawn. Three
mutants survive, and no test at the outputs can catch them:

.. code-block:: text

   all:  u_chirp_nco.next_set[106] stuck at 1
         u_tracker latency count, 'state == POST_RESULT' stuck at 0
         u_chirp_nco.first_q never reset

``first_q`` only matters ANDed with ``sample_q``, which is reset, and it is loaded on the first edge after reset.
``tag_q`` is likewise loaded before the first accepted sample is written. The latency term only differs when a
second window completes before the first result is posted, which takes a chirp interval shorter than the
processing latency and cannot happen at the specified clocks. The replica bit moves the start phase by
2^-22 cycle when it is 0. The phase table resolves 2^-10 cycle, so this changes a table entry only in about
one sample in 4,096, and its effect on the transform output is below one LSB in most cases. A direct check of
the NCO's replica set would need a reference inside the design, which the sign-off bench rules exclude.

Exact replica and reset sweep
=============================

The testbench now has a bit-exact reference chain (replica, mixer, decimator, transform, estimator) in
tb/csync_tb_pkg.sv. On the workload and full-scale cases it agreed with every model row it was compared with
(5 and 2 results). Every tone result is compared exactly with the chain, run on the stream samples from its
first sample and with the replica of the words that chirp control applied on that chirp. The words count only
if the tracker posted them since its last restart, otherwise the zero words apply. All 44 tone results of the
run matched, five of them with nonzero tracker words (``+test=stop_restart`` and ``+test=resets``). The chain
also showed that after a core reset the replica returns to the zero words while chirp control keeps the old
ones until the next post.

The core reset of review item R3 is now swept in one-cycle steps over two runs (offsets -3 to 9 and 4 to 16
from the expected words post, thirteen points each, two chirps apart). Each point's CTRL write ends at a chosen
core cycle, which is obtained by moving the hclk phase. The chirp after each reset held the old words (six
points), the new ones with the result delivered (seventeen), or the words of a result the reset kept from hclk
(three). The testbench recomputes those words from the chain and the tracker state and accepts only an exact
match. In a local run of the same two sweeps with a probe inside the design (not part of the bench), the resets
fell at every cycle from 1 to 14 after the words post, and four fell before it, so no post was made. Both
acknowledges had returned low 13 and 14 cycles after the post.

Abandoned window: fault and fix
===============================

The pending test found that the capture window could stay open with the core disabled. If ENABLE was cleared a
few cycles after the core took a chirp event, the rx side abandoned the chirp before the decimator's first
output reached the frame buffer, and that output then opened the window, which nothing closed. In a local ahb
run with a probe inside the design, the abandon came at core cycle 15,036, the first decimated output at
15,037, and the window was still open 400 us later. ACTIVE stayed high and every static write got ERROR until a
core reset or a new enable.

The fix is in the decimator and the frame buffer. The abandon is delayed by the six cycles from a first sample
to the decimator's clear (three in the replica, two in the mixer, one in the clear register). An abandon comes
at least one cycle after its chirp's first sample and at least one cycle before the next chirp's, so the
delayed copy falls after the abandoned chirp's clear and before the next one's. It cancels the first output
still to come, and the frame buffer closes or refuses a window on it as on the abandon itself.

The ahb test no longer resets the core at this point: ACTIVE must fall on its own, and static writes must be
accepted after it. On the RTL before the fix the run now fails, and after it all twelve runs pass
(``signoff run signoff/grafton_csync.toml --only lock,design,bench``, each on its own output folder):

.. code-block:: text

   before:  fail run/test=ahb,seed=16: BENCH FAIL, after: [204040.4 ns] ERROR: STATUS 00000001:
            ACTIVE stays high after the enable dropped at a chirp event
   after:   PASS  bench        19 of 19 items passed, 86 s

Scan outputs in the bench
=========================

The ahb run used to expect ``scan_out`` to equal ``scan_in`` in scan mode, which holds for the RTL's placeholder
and the synthesized netlist but not for the stitched chains of the final netlist, so gatesim failed there. The
run now shifts a pattern and its complement for 512 ``scan_clk`` cycles each, longer than any chain (426
flops at most), and expects each to come out whole on all sixteen outputs. This holds for the placeholder and
for the chains alike, and it catches the placeholder mutant (``scan_in[11]`` stuck at 0 in the ``scan_out``
gate) that the first form of the change let survive.

With both changes, ``make test`` (lock, design, bench, coverage, mutants; ``-j 10``) passed on the working tree
that adds this section:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 100 s
   PASS  coverage     lines 98.736% (1406 of 1424), branches 97.806% (624 of 638)
   PASS  mutants      all modules 28 of 30, control logic 19 of 20

The survivors of that draw are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the outputs sees it
   * - ``u_chirp_nco.next_set[106]`` stuck at 1 (all)
     - the replica's start phase moves by 2^-22 cycle, below the phase table's resolution (above)
   * - tracker latency count, ``state == POST_RESULT`` stuck at 0 (all)
     - differs only when a second window completes before the first result is posted (above)
   * - ``~dec_abort`` stuck at 0 in ``u_frame_buffer.buffer_miss`` (control)
     - the mutant removes every buffer miss. A miss needs a window to open on the buffer that the engine still
       owns, which takes processing longer than two chirp intervals; processing takes 4,818 cycles of the
       7,500 in one interval, so no run reaches it. It stays listed as a weakness of the bench.

Not run here: the gate-level runs of the bench and the four-state run.

Estimator pipeline and run number
=================================

Two RTL changes after freeze were checked with ``signoff run signoff/grafton_csync.toml --only
lock,design,bench,coverage,mutants -j 4`` (specification, section 10.1). The lock item failed on the limits
file, which a new goal had changed, and every other item passed.

The estimator now registers each square before it is summed into the radicand. The workload's estimates still
equal the model's rows bit for bit, and the update latency rose by six cycles:

.. code-block:: text

   figures: bench_update_cycles=4786 bench_missed_chirps=0 bench_resume_from_chirp_cycles=11262
            bench_resume_from_restart_cycles=14523

The working tree was synthesized (``make synth``, 58,249 cells) and timed in OpenSTA at ss_100C_1v60 with
ideal clocks, no wires and the typical-only SRAM view, so the delays below are pre-layout estimates. The
netlist before is that of the last flow run. The delays are given in the following table.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - read word through the square into the radicand
     - 8.77 ns
     - none
   * - sum of the registered square into the radicand
     - none
     - 6.39 ns
   * - read word through the square into the product register
     - none
     - 7.31 ns

The run state is now a four-bit Gray count with a three-bit run number in every FIFO entry. The reset_min run
has a new step in which clk_adc stops right after an accepted sample and restarts well inside the run begun by
the second of two core resets. On the RTL before the change the held sample and the two after it were read as
the new run's first samples, and the run failed:

.. code-block:: text

   [850573.7 ns] result seq 1 missed 0 latency 4900 d 3 sample 1086 dropped 0 overrun 0 ch0 64 0 5582 2be3 ...
   [850573.7 ns] ERROR: 0 chirps fit the tone phases 2be3 fb63 of sample 1086 within their segments' offsets
                 (lost or repeated samples)
   [850574.2 ns] ERROR: no result of the run begun with clk_adc stopped
   BENCH FAIL

After the change the three entries are dropped and counted, and the new run starts exactly three samples after
the held one:

.. code-block:: text

   [850653.7 ns] result seq 1 missed 0 latency 4906 d 3 sample 1081 dropped 3 overrun 0 ch0 64 0 5582 2be3 ...
   [850653.7 ns] segment 13: stream offset 16113 (allowed 16113..16113)
   BENCH PASS

The step in which clk_adc restarts inside the last core reset now passes eight run boundaries, so the run
number comes round again and only the rule for entries visible at a run begin drops them. Its count of three
is now checked exactly. This catches ``u_rx_capture.run_active_q`` never reset, which the wider run number had
let survive a draw (0 stale entries dropped, expected 3). The results are listed in the following table. The
coverage and mutant figures before are those of the last recorded draw, and the simulation time before is that
of a bench run on the tree before the change. The working tree of the run after also held an uncommitted
change to the frame buffer's capture registers.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants, all modules (bar 26 of 30)
     - 27 of 30
     - 26 of 30
   * - Mutants, control logic (bar 14 of 20)
     - 19 of 20
     - 19 of 20
   * - Line coverage (bar 90%)
     - 98.736% (1406 of 1424)
     - 98.745% (1416 of 1434)
   * - Branch coverage (bar 90%)
     - 97.806% (624 of 638)
     - 97.812% (626 of 640)
   * - Simulation time of the twelve runs
     - 22.1 s
     - 31.9 s

Surviving mutants
=================

The draw on the changed RTL left five survivors. Two of them cannot change any output and three need a test
that the bench does not have.

``u_chirp_nco.first_q`` never reset is equivalent. It matters only through ``sample_q & first_q``, and
``sample_q`` is reset, so the product is 0 until the first edge after reset, which also loads ``first_q``
from ``sample_first``, itself reset.

``u_rx_capture.tag_q`` never reset is equivalent. It is loaded at every clk_adc edge, and an entry is written
only after ``valid_q`` and ``level_q``, both reset, have been loaded at an edge, which loads ``tag_q`` too.

``u_chirp_nco.next_set[106]`` stuck at 1 is not equivalent. It moves the start phase of a replica taken from
the next set by 2^-22 cycle. The phase table resolves 2^-10 cycle, so one sample in about 4,096 reads the
neighbouring entry, and that change rarely moves an estimate by one LSB. It stays a survivor.

``state == POST_RESULT`` stuck at 0 in the tracker's latency count and ``~dec_abort`` stuck at 0 in
``u_frame_buffer.buffer_miss`` act only when a window completes while the engine still owns the other
buffer, which needs a chirp interval shorter than the processing latency (about 4,800 of the 7,500 cycles of
an interval). A local run with clk_adc at 2:1 of the core clock and clk_ref at 14.5 ns (intervals of 4,350
core cycles) reached it, and every third chirp was turned away and counted missed. The same run showed that
the result of the chirp before a waiting window carries the waiting chirp's sample index and offset, and a
latency counted from the waiting window, because the tracker takes them when a window completes:

.. code-block:: text

   [487903.5 ns] result seq 4 missed 1 latency 438 d 1 sample 15700 dropped 0 overrun 0 ch0 64 0 5581 8be3 ...
   [487903.5 ns] ERROR: 0 chirps fit the tone phases 8be3 5761 of sample 15700 within their segments' offsets
                 (lost or repeated samples)
   [551703.5 ns] result seq 5 missed 1 latency 438 d 1 sample 15700 dropped 0 overrun 0 ch0 64 0 5582 7be3 ...

This cannot happen at the specified clocks, but no bench run can make a buffer miss and pass until the
tracker keeps those fields for each buffer, so no run was added and the two mutants stay survivors.

Not run here: gatesim, the crossings check and timing of the layout.

Buffer miss
===========

No register setting makes a buffer miss at the specified clocks. An interval is 4,000 + S clk_ref cycles, and
the timing correction is limited to 32,767/256 of a cycle, so S lies within 128 either way and the shortest
interval is 3,872 clk_ref cycles (7,260 core cycles). A chirp is turned away only when the interval is shorter
than the processing of one frame, about 4,800 core cycles. The run ``+test=buffer_miss +seed=17`` therefore
takes clk_ref outside the specification. It first repeats the adc_2to1 run with the same seed (converter at
2:1, three results at the nominal interval), and it replaces that run in design.json, because the sign-off
allows twelve runs. clk_ref then runs at 14.5 ns, an interval of 4,350 core cycles, for nine chirps before the
stream stops. The run ends after 1.20 ms of simulated time (90,051 core cycles, 1.8 s in the bench check).

Every result is checked as in the other tone runs: tone phases at its own first sample, exact estimates
against the testbench chain, sequence, Doppler, and a latency between 4,608 and 6,000 cycles. The post that
the latency implies must also fall between 120 cycles before and 20 cycles after the result's arrival. At the
end every chirp taken after the third result must have its own result or be counted once in
RES_SEQ[31:16]. The specification gives no status bit or interrupt for a missed chirp, and it does not say
when a chirp that finds both buffers taken is counted, so neither is checked.

The run fails on the RTL. From chirp 6 on, every third chirp is turned away and counted.
The result of the chirp before each waiting window reports that window's first sample and offset with a
latency counted from its completion, and the next result repeats the latency:

.. code-block:: text

   [521153.8 ns] result seq 4 missed 0 latency 4786 d 2 sample 14772 dropped 0 overrun 0 ch0 64 0 5582 7be3 ...
   [587893.8 ns] result seq 5 missed 1 latency 436 d 2 sample 19450 dropped 0 overrun 0 ch0 64 0 5582 b3e1 ...
   [587893.8 ns] ERROR: 0 chirps fit the tone phases b3e1 9061 of sample 19450 within their segments' offsets
                 (lost or repeated samples)
   [587893.8 ns] ERROR: update latency 436 outside 4608..6000
   [651693.8 ns] result seq 6 missed 1 latency 436 d 2 sample 19450 dropped 0 overrun 0 ch0 64 0 5581 abe1 ...
   [651693.8 ns] ERROR: update latency 436 puts the post of chirp 5 at core cycle 44038, but the result arrived
                 at 48842
   [1199142.3 ns] 11 chirps after the reference result: 7 results delivered, 4 counted missed, 7 without a
                  result of their own (6 while the stream ran)
   [1199142.3 ns] ERROR: missed count grew by 4 for 7 chirps without a result of their own

Seq 5 is the estimate of chirp 4 (sample 17275) and seq 6 that of chirp 5. This contradicts section 2.7, which
posts every estimate with the offset and first sample index of its own chirp, and section 3, which counts the
latency from the last sample of that chirp. The count itself is right: 7 results and 4 missed chirps (three
turned away, one after the stream stopped) account for the 11 chirps.

The sign-off was run with ``--only lock,design,bench,coverage,mutants -j 4`` on a copy of the working tree
before the change and on the same copy with it, each with its own output folder. Because the new run fails
with no mutant on, coverage and the mutation check stop with an error, as the following table gives.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench
     - 19 of 19 items
     - 18 of 19, ``run/test=buffer_miss,seed=17`` fails
   * - Mutants, all modules (bar 26 of 30)
     - 28 of 30
     - not run, the new run fails with no mutant on
   * - Mutants, control logic (bar 14 of 20)
     - 19 of 20
     - not run
   * - Line coverage (bar 90%)
     - 98.745% (1416 of 1434)
     - not run
   * - Branch coverage (bar 90%)
     - 97.812% (626 of 640)
     - not run
   * - Simulation time of the twelve runs
     - 28.9 s
     - 25.2 s

The two survivors of the draw before were run with the mutation check's own bench of the new tree, which
holds the same draw. ``state == POST_RESULT`` stuck at 0 (mutant 2) keeps the latency count running past the
first post, so the waiting window's result reports 5,220 cycles from its own completion, which is what
section 3 asks for, and six of the 19 errors go. ``~dec_abort`` stuck at 0 (mutant 110) leaves the turned-away
chirp to be abandoned and counted at the next chirp start, so each count moves one result later. The tally is
the same and no check of the run tells the mutant from the RTL.

To see that the run itself holds, a scratch copy of the tracker kept the offset, first sample index and
completion cycle of each completed frame in a two-entry queue (not part of the project). All twelve runs passed
on it, the new one with every result equal to the chain, latencies of 4,786 and 5,220 cycles, and 7 results
and 4 misses for the 11 chirps. Its sign-off run gave lines 98.890% (1426 of 1442), branches 98.281% (629 of
640), and mutants 28 of 30 and 18 of 20 in a draw that the tracker edit moved. ``~dec_abort`` stuck at 0 in
``u_frame_buffer.buffer_miss`` survived there too. It can only be caught once the specification says when a
chirp that finds both buffers taken is counted, for example at the post that follows its turn-away.

The count check was tried on the same scratch tracker with ``buffer_miss`` taken out of the missed-chirp sum
(``--only design,bench``). Only the new run failed, and only on the count:

.. code-block:: text

   [1199142.3 ns] 11 chirps after the reference result: 7 results delivered, 1 counted missed, 4 without a
                  result of their own (3 while the stream ran)
   [1199142.3 ns] ERROR: 7 results and 1 missed chirps account for 11 chirps taken
   [1199142.3 ns] ERROR: missed count grew by 1 for 4 chirps without a result of their own

The tracker was then changed in the RTL (design review, row C7): each completed window takes one of two
entries with its offset, first sample index and a saturating latency count, and every result is posted from
the oldest. The sign-off run with ``--only lock,design,bench,coverage,mutants -j 4`` on that RTL gave the
following figures. Its draw of mutants differs from the one before, since the tracker changed.

================================  ==============================  ==============================
Check                             Before the change               After the change
================================  ==============================  ==============================
Bench                             18 of 19                        19 of 19
Line coverage                     not run                         98.892% (1428 of 1444)
Branch coverage                   not run                         98.281% (629 of 640)
Mutants, all modules              not run                         26 of 30 (bar 85%)
Mutants, control logic            not run                         18 of 20 (bar 70%)
Longest update latency            436 (wrong chirp)               5,220
================================  ==============================  ==============================

The buffer_miss run now posts every result with its own chirp's fields, with latencies of 4,786 and 5,220
cycles. Six mutants survive this draw, and none of them is proved equivalent:

* ``next_set[106]`` stuck at 1 in the NCO, and ``tag_q`` and ``first_q`` never reset: the same kinds of
  survivor as in earlier draws (see above).
* Bit 0 of the latency count's increment stuck at 1: the bench checks each latency against a window (4,608
  to 6,000 cycles, and its post within 120 cycles of the result's arrival), not to the cycle, so an error of
  one cycle passes. A check to the cycle needs the bench to count from the write of the chirp's last sample.
* The second entry's load condition stuck at 0, for its offset and for its valid bit: in the buffer_miss run
  every chirp has the same offset, and no result is posted from the second entry's fields after a third
  window has completed, which is when the lost valid bit would show. Whether any legal timing of the two
  buffers reaches that state has not been worked out, so the two are listed as survivors, not as
  equivalent.

Not run here: gatesim, and the four-state runs.

Latency to the cycle and the second entry
=========================================

The bench now follows every sample to the core edge at which it leaves the FIFOs. It counts core edges in each
domain, takes the FIFO write at the second clk_adc edge after the sample is driven, adds three core edges for
the write pointer's two synchronizer flops and the pop, and lets the read side pop at most every other cycle,
which matters at 2:1. From the pop of a chirp's first sample and the clk_ref edge of its ``chirp_start`` it
computes the offset ``d``, with the event cycle ending four core edges after that clk_ref edge. Every result's
``d`` must equal it. The last sample of a window is the first sample plus 4W + 2,047, and it is written to port 0
in the cycle that ends eleven core edges after its pop (sample register, replica 3, mixer 2, decimator 4,
capture register). The reported latency then names the cycle in which the request is high. The register file
takes a result request at the first hclk edge after it and raises ``irq`` three edges later, so the ``irq`` edge
confines the request to one hclk cycle, which holds one or two core cycles. The request must fall inside it,
in every run that reads results. The bound of 4,608 to 6,000 cycles stays as the specification's limit.

Section 3 counts from the core cycle that writes the last sample to the cycle in which the tracker posts the
words, which leaves a cycle open at each end. The bench takes the write as the cycle in which port 0 writes the
sample, the cycle after the capture register takes it (section 2.4), and the post as the first cycle in which
the request is high at the crossing. With tracking off no words are posted, and the count runs to the first
cycle of the result request, which otherwise follows the words request by one cycle. In a local run of the
twelve runs, with the check printing its bounds instead of failing, the bounds of the 59 results met in a single
value, so counting one end a cycle earlier and the other not fails on the RTL. The sign-off run of the final
bench checked 60 latencies, 24 of them to the cycle and the rest to within two cycles, so an error of one cycle
is caught whenever it moves the request across an hclk edge.

The buffer_miss run used clk_ref at 14.5 ns, an interval of 4,350 core cycles. The chirp after a waiting window
always found both buffers taken, so no window completed while the tracker held two frames and the second entry's
valid bit never mattered. The waiting results had offsets of 2, 1 and 2, but the bench checked ``d`` only
against its limit of 9, so a second entry that kept its reset value passed. At 2:1 a window completes about
4,270 core cycles after its chirp start, and a frame frees its buffer about 4,780 cycles after its last write.
The window after a waiting one therefore opens on a free buffer when the interval exceeds about 4,525 cycles,
and completes before the waiting frame posts while it is below about 4,780. The run now uses clk_ref at 15.502
ns, an interval of 4,651 core cycles and about 2,325.4 samples, so the first sample moves against the event by a
third of a sample each chirp. Each frame waits 134 cycles longer than the one before until a chirp is turned
away:

.. code-block:: text

   [654873.8 ns] result seq 6 missed 0 latency 4920 d 2 sample 19719 dropped 0 overrun 0 ...
   [718653.8 ns] result seq 7 missed 0 latency 5054 d 1 sample 22044 dropped 0 overrun 0 ...
   [782453.8 ns] result seq 8 missed 1 latency 5188 d 1 sample 24369 dropped 0 overrun 0 ...
   [846233.8 ns] result seq 9 missed 1 latency 5322 d 1 sample 26694 dropped 0 overrun 0 ...
   [1240251.0 ns] 10 chirps after the reference result: 8 results delivered, 2 counted missed, ...

Each of the three targeted mutants was written into the tracker of a scratch copy of the tree, outside the
project, and the bench was run on it with ``--only design,bench``. The copies were deleted afterwards.

.. code-block:: text

   latency count bit 0 stuck at 1, 10 of 12 runs fail:
     [850653.7 ns] ERROR: update latency 4907 of chirp 6, but its last sample was written in core cycle 58852
                   and the result arrival gives 4905..4906
   second entry's offset never loaded, buffer_miss fails:
     [654873.8 ns] ERROR: offset d 0, but the first sample of chirp 5 came 2 core cycles after its event
   second entry's valid bit never set, buffer_miss fails:
     [654873.8 ns] ERROR: 0 chirps fit the tone phases 13e5 4c61 of sample 22044 within their segments' offsets
                   (lost or repeated samples)
     [654873.8 ns] ERROR: update latency 270 outside 4608..6000

The mutation check agrees. In the run after, mutant 27 (latency count) is caught by ``test=fullscale``, and
mutants 100 (offset) and 108 (valid bit) by ``test=buffer_miss,seed=17``. The draw did not move, since neither
the RTL nor the mutation seed changed. Both runs used ``--only bench,coverage,mutants -j 4``, the one before on
a copy of commit af2f5eb and the one after on the tree with the bench changes. The results are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench
     - 19 of 19 items
     - 19 of 19 items
   * - Line coverage (bar 90%)
     - 98.892% (1428 of 1444)
     - 98.892% (1428 of 1444)
   * - Branch coverage (bar 90%)
     - 98.281% (629 of 640)
     - 98.281% (629 of 640)
   * - Mutants, all modules (bar 85%)
     - 26 of 30
     - 27 of 30
   * - Mutants, control logic (bar 70%)
     - 18 of 20
     - 20 of 20
   * - Simulation time of the twelve runs
     - 25.0 s
     - 34.1 s

The simulation time follows the load on the machine more than the bench. Runs with ``--only design,bench``
gave 22.5 s before and 22.6 s and 31.2 s after, and the twelve runs of each build, timed one after the other
outside the sign-off, took 28.9 s before and 26.8 s after. The longest update latency is now 5,322 cycles,
in the buffer_miss run, and the workload's is still 4,786.

Three mutants survive, the same three as before, and none has a cheap test:

.. code-block:: text

   all:  u_chirp_nco.next_set[106] stuck at 1
         u_rx_capture.tag_q is never reset
         u_chirp_nco.first_q is never reset

``first_q`` acts only through ``sample_q & first_q`` and is loaded at the first edge after reset, before
``sample_q`` can rise. ``tag_q`` is loaded at every clk_adc edge, at the latest with the first write of an entry.
The check could not prove either in its time limit. ``next_set[106]`` moves the replica's start phase by 2^-22
cycle, which only a reference of the replica inside the design would see.

Each command below was run from the project's root with an output folder of its own: the first on a copy of
commit af2f5eb, the mutant runs on their scratch copies and the others on the tree with the bench changes.

.. code-block:: text

   signoff run signoff/grafton_csync.toml --only bench,coverage,mutants -j 4      (before)
   signoff run signoff/grafton_csync.toml --only design,bench -j 4                (each mutant copy)
   signoff run signoff/grafton_csync.toml --only bench,coverage,mutants -j 4      (after)
   signoff run signoff/grafton_csync.toml --only design,bench -j 4                (before and after, timing)

Not run here: lock, gatesim on either netlist, the four-state runs, and every check after the bench.

Enable, reset and stop defects
==============================

Six defects of the core's behaviour at enable, core reset and clock stop were reproduced on the RTL of
release 1.3 (commit 48b5b6e, unchanged up to 4dc745e) and mended in commit ff71b85. Each has a task in the
testbench, written before the mend and seen to fail on the RTL of 4dc745e and to pass on that of ff71b85.
The twelve runs stayed twelve. The following table gives each defect, its cause, its test and the first
failure that the test gave on the old RTL.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause and mend
     - Task (run)
     - Failure on the old RTL
   * - The replica after an ENABLE rise or a core reset was the zero-word set, while chirp control kept
       applying its last words.
     - The tracker's start loaded the NCO directly. It now empties both sets and posts zero words under a
       new identifier, which survives a core reset.
     - ``first_estimate_after_restart`` (resets)
     - chirp 5, 7,512 core cycles after the enable rise, carries fine fe freq fffffff7 phase fff5 where the
       zero words were due
   * - A chirp just after a core-reset release or an enable was captured with a stale or empty set.
     - The capture armed whether or not the set was loaded. A chirp whose words match no set is now refused
       and counted missed.
     - ``core_reset_before_chirp``, ``enable_before_chirp`` (resets)
     - chirp 4 was captured although its event came 16 core cycles after the enable rise
   * - Doppler read 0 for a frame that finished after ENABLE was written 0.
     - The estimator cleared its previous phase in every cycle with the enable low. It now clears it when
       the first estimate after a rise begins.
     - ``disable_during_transform`` (resets)
     - doppler 0000 0000, expected 9838 5f3e
   * - A stop as a window completed counted a processed chirp as missed.
     - The abandon reached the tracker with the window's completion. An abandon in that cycle is now
       dropped.
     - ``stop_at_window_end`` (both stop_restart runs)
     - missed count 4, expected 3
   * - A restart just before a chirp start lost that chirp.
     - The first sample came later than the 9-cycle limit. Near a run's beginning the limit is now 15.
     - ``release_before_chirp``, ``check_resumed_chirp`` (both stop_restart runs)
     - chirp 7, whose chirp_start came 0.95 core cycles after pm_stop_ack fell, gave no result
   * - With tracking on, a drained frame's result reached hclk only after the restart.
     - The tracker's words post was not counted as busy. It now is, since clk_ref never stops.
     - ``stop_during_post`` (both stop_restart runs)
     - result of chirp 5 not in the registers 60 core cycles after pm_stop_ack

The bench's model of chirp control now expects the zero words at the first chirp start from 48 core cycles
after each rise that the core sees, and the old words up to 39 cycles after it, and checks the missed count
on every result. In the stop_restart runs, a stop requested as a window completed drained in 4,912 core
cycles with tracking on, and the result's interrupt rose 4 to 5 cycles after ``pm_stop_ack``. The resumed
chirps of ``release_before_chirp`` had first-sample offsets of 8 and 9 cycles.

``signoff run signoff/grafton_csync.toml --only lock,design,bench,coverage,mutants -j 3`` on the tree of
commit f9ed4dd passed every group:

.. code-block:: text

   figures: bench_update_cycles=4786 bench_missed_chirps=0 bench_resume_from_chirp_cycles=11262
            bench_resume_from_restart_cycles=14523
   lines 98.906%, branches 98.308%, mutants 28 of 30 (all) and 20 of 20 (control)
   survivors: u_chirp_nco.first_q is never reset, u_rx_capture.tag_q is never reset

Weaknesses of these tests, not covered:

- The 2-bit words identifier's wrap was not modelled (closed by the section that follows).
- The sequence number is not checked on the first result after an enable toggle.
- A chirp that starts within about 8 core cycles of the zero-word boundary is accepted with either words.
- The stop of ``stop_at_window_end`` was placed on the old RTL's timing. Only that request cycle gave the
  double count there, so a change of the pipeline's timing by one cycle would leave the test passing
  without reaching the case.
- Of the release points of ``release_before_chirp``, only the first in each run (0.95 and 0.70 core cycles
  before the clk_ref edge) failed on the old RTL.
- Defects 2 and 3 are tested with tracking on, and 2b with F_START 0x01000000 (the bench's tone), not the
  standard chirp's settings.

Identifier after core resets that cut the words post
====================================================

A defect of release 1.4 (RTL of commit ff71b85): the tracker stepped its 2-bit words identifier at every
set it handed to the NCO and kept it through a core reset, also for a set whose words post a core reset
cut before chirp control took it, and a core reset could cut the post itself. After three such resets the
fourth start sequence's zero-word set took the identifier of the tracked words that chirp control still
applied, and the NCO took that set for the next chirp, which carried the tracked words. The chirp was
captured with the wrong replica.

Mend (commit 5cd2853): the words request and its acknowledge synchronizer are reset by ``rst_n`` only, so
a core reset no longer cuts a post; the tracker keeps the identifiers of its last two posts and reads the
identifier of the last chirp-start event, and a new set takes the first identifier after the current one
that is none of these three (specification, section 2.7).

Test (commit 553e7bd): ``cut_posts_before_chirp`` in the resets run (seed 12) waits for a chirp that
applies tracked words, writes three core resets 3 us after it, each written 27 hclk cycles after the write
that released the one before, and releases a fourth so that the core's enable rise comes 40 core cycles
(``+cut_lead``) before the next chirp's event; ``first_estimate_after_restart`` then checks the chirp after
it. The bench's model already marks the chirp as one that must be refused, and every result is checked
against the replica of its chirp's own words. The first form of the task queued 91 transfers into a queue
of 64, which dropped the fourth reset without a word; the queue now holds 128 and a bus run that would
overflow it fails. With ``+cut_reads=40`` (133 transfers) the resets run was seen to fail with ``more than
128 transfers queued for one bus run``.

The task was run outside the sign-off command, with Verilator at -O0 and a probe bound to the tracker and
chirp control on the old RTL only, for ``+cut_lead`` of 36 to 46:

.. code-block:: text

   old RTL (ff71b85), cut_lead 40, probe lines:
   [813495000] DBG set_done id 1 / [813509000] DBG load_next id 2 / core reset asserts      (cut 1)
   [814095000] DBG set_done id 2 / [814109000] DBG load_next id 3 / core reset asserts      (cut 2)
   [814696000] DBG set_done id 3 / [814709000] DBG load_next id 0 / core reset asserts      (cut 3, held)
   [909794000] DBG set_done id 0 / [909807000] DBG load_next id 1 / [909820000] words_post id 1
   [909838000] DBG chirp_start applied 1 / [909888000] DBG capture id 1
   [1060397.7 ns] ERROR: chirp 8 was captured although its event came 40 core cycles after the enable
   rise, before the zero words reached chirp control (estimated with a stale replica set)
   [1060397.7 ns] ERROR: chirp 8 at stream position 22587, d 1, replica words ffd7 ffffffdf ff: got 64 0
   5582 b3e1 / 40 0 4665 505d, expected 64 0 5581 b41d / 40 0 4665 5099

   old RTL: cut_lead 38, 40, 42, 44 and 46 fail as above; 36 passes (the event comes before the set)
   new RTL (5cd2853): cut_lead 36 to 46 pass

The probe prints the identifier before the step at ``set_done`` and after it at ``load_next``; here the
tracked words carried identifier 1, and each reset cut the start sequence in the cycle after the set went
to the NCO, before the post.

The sign-off runs of runs U and V, on commits 3ce73df and 7ac9b26 with the bench of commit 1839818, passed
bench (19 of 19), coverage and mutants; run V's gave:

.. code-block:: text

   figures: bench_update_cycles=4786 bench_missed_chirps=0 bench_resume_from_chirp_cycles=11262
            bench_resume_from_restart_cycles=14523
   lines 98.916%, branches 98.321%, mutants 28 of 30 (all) and 20 of 20 (control)
   survivors: u_chirp_nco.first_q is never reset, u_rx_capture.tag_q is never reset
   note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

Weaknesses of this test, not covered:

- The resets are placed by the write spacing of 27 hclk cycles, which put each cut in the cycle after the
  set's hand-over on this run's clock phases; another spacing or phase may cut before the hand-over (no
  identifier consumed) or let the post through, and the test would then pass on the old RTL too.
- Only the resets run has the task, with one seed and one lead (40 cycles).
- A cut that lands in the cycles of the post itself, which the new RTL lets complete, is not forced.
