==================
First placement
==================

The flow ran from synthesis through floorplan, pins, the macro ring, taps, power grid, scan replacement,
global placement with slew and capacitance repair, and detailed placement with setup repair (``make place``,
8 threads), on commit 86f382e with ``TAPS`` = 16.

Run A left ``scan_en`` and ``scan_mode`` under case analysis during placement, so the 5,614 scan enables hung
on the bare port net. Its setup figures looked better (WNS -0.511 ns) but rested on a net with a 137 ns slew
that timing did not see. Run B frees both ports during placement so that they are buffered, and its figures
are the ones that count.

The summary of run B (reports/3_3_detail_place.summary):

.. code-block:: text

   setup WNS (ns)             -0.997
   setup TNS (ns)             -11.112
   hold WNS (ns)              0.486
   setup endpoints failing    20
   hold endpoints failing     0

Every failing endpoint is a product register of the butterfly in ``u_fft_engine``. The worst path starts at
``u_fft_engine.difference_tag[11]`` and runs through the 17 x 16 Booth multiplier to ``product3``, arriving at
12.8 ns against 12.93 ns less setup. The fix is in the RTL: a pipeline register inside the multiplication. The
core reset's recovery path from ``u_clock_ctrl.u_reset_core`` has 7.1 ns of slack.

The floorplan figures are given in the following table (logs/2_1_floorplan.log and the floorplan check).

============================  =================================
Item                          Value
============================  =================================
standard cells                54,305
scan flops                    5,614
cell area                     413,945 um2
core height at 45%            1,302.88 um
core height the ring needs    1,397.50 um
core                          2,097.14 x 1,398.08 um
die                           2,117.38 x 1,419.84 um
utilization after placement   38.5%
============================  =================================

The macro ring sets the height, and 1.5:1 then sets the width, so the 45% starting utilization cannot be met
with the ring. That miss is listed in signoff/pending. ``signoff run --early`` on the placed database passed
lock, taps, sdc, constrained and exceptions (SIGNOFF PARTIAL), and the floorplan check passed its other seven
checks and refused the damaged copy of tests/cases/bad_floorplan.py.

Run C (commit bc57154) followed the fix: the butterfly's multipliers start from a register stage of their
own, and the tracker registers its errors. Synthesis gave 51,780 cells (the stage-8 select in front of the
new registers replaced wider muxes behind them). The summary of run C:

.. code-block:: text

   setup WNS (ns)             -0.014
   setup TNS (ns)             -0.023
   hold WNS (ns)              0.449
   setup endpoints failing    2
   hold endpoints failing     0

The two failing endpoints are ``u_fft_engine.product4[29]`` and its neighbour: the Booth multiplier alone from
``factor_right4`` arrives at 12.24 ns, against 12.23 ns after the 0.705 ns setup of the scan flop. That is
within the 5% of the period set for this stage; the clock tree and post-tree repair come next. Utilization
after placement is 36.8%, and the floorplan check passes its seven other checks with utilization listed as
a miss. ``signoff run --early`` passed lock, placement (taps), constrained, sdc and exceptions again.

Run D is .ci/run in a clean clone of commit 7b5fd09 with an empty HOME, after the event stamp and the mixer
outputs were clock gated (51,698 cells). It met setup at ss after placement, and passed every CI step in
899 s:

.. code-block:: text

   setup WNS (ns)             0.033
   setup TNS (ns)             0.000
   hold WNS (ns)              0.465
   MISS utilization (listed in signoff/pending as floorplan_utilization): 0.363 outside (0.45, 0.55)
   PASS check_floorplan: 0 of 8 checks failed

Not run yet: clock trees, routing, extraction, and every check that needs them.
