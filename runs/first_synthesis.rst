==================
First synthesis
==================

The whole RTL was synthesized flat by flow/synth.tcl (Yosys, Booth multipliers, Kogge-Stone carries, one ABC
mapping for delay at the ss corner) at three decimator lengths. Each run used design.json's files with only
the top's ``TAPS`` default changed, in its own build folder (``make synth OUT=...``).

The counts are given in the following table (lines from synth_stat.rpt; areas include the eight SRAMs).

======  ==========  ====================
TAPS    Cells       Chip area (um2)
======  ==========  ====================
16      54,313      1,904,357
24      60,449      1,953,193
32      69,710      2,010,087
======  ==========  ====================

Every length lies above the planned 36,000 cells, so ``TAPS`` = 16, the nearest, was chosen (commit 86f382e).
The default coefficients then reject aliases by 21.1 dB (model/tables.py). The excess over the plan comes from
the transform engine (about 15,700 cells, of which four 17 x 16 Booth multipliers take about 2,600 each), the
decimator (about 10,600 at 16 taps), the estimator (about 6,100) and the tracker (about 5,600, a third of it the
367-bit results bundle). These figures come from per-unit syntheses with the same settings.

No logic was added to reach a size, and no unit was shrunk.
