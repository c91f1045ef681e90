=====================================
grafton-csync block specification
=====================================

1 Design
========

grafton-csync is the bistatic chirp synchronizer of a networked radar node. It measures the direct-path
chirps that the node hears from a peer and steers the node's own chirp timing and phase, so that bistatic
echoes combine coherently. Two converter channels are captured, dechirped against a local chirp replica,
decimated 4:1 and stored as 512-sample frames. One butterfly engine transforms each frame, an estimator
takes the direct-path peak's fractional range and phase, and a tracker closes a timing loop and a phase and
frequency loop that drive the chirp synthesizer through the chirp control port.

The block is one flat sky130hd level, ``grafton_csync``, with eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros. Software reaches it through a 32-bit AHB-Lite slave. Ports and registers are specified in the
interface document (grafton-csync interface).

The main figures are listed in the following table.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
Core clock                  75 MHz (13.333 ns), clk_core
Converter                   2 channels, 12-bit I/Q, 25 MS/s, clk_adc 25 MHz
Chirp interval              100 us: 7,500 core cycles, 2,500 samples, 625 decimated samples
Decimation                  4:1, ``TAPS`` programmable 16-bit coefficients
Frame                       512 decimated samples a channel, 16-bit I and Q
Transform                   512-point radix-2, one butterfly a cycle, 4,608 cycles
Update latency              at most 6,000 core cycles from the last sample of a chirp
Frame memory                8 x 256 x 32 SRAM (ping and pong, two banks, two channels)
==========================  ==============================================================

2 Data flow and number formats
==============================

Samples pass through the units in the order of the following table. Every format is two's complement
unless it is called unsigned. The reference model in model/ computes each step bit for bit as written here.

=======================  ============================================  ===============================
Unit                     Function                                      Output format
=======================  ============================================  ===============================
csync_rx_capture         pin registers, two Gray-pointer FIFOs         12-bit I and Q, two channels
csync_chirp_nco          chirp replica, phase and frequency ramp       12-bit cosine and sine
csync_dechirp_mixer      complex mix with the conjugate replica        16-bit I and Q
csync_decimator          4:1 FIR on four rails                         16-bit, limited to +-16,383
csync_frame_buffer       bank mapping, capture and engine ports        32-bit word, I in [31:16]
csync_fft_engine         radix-2 transform and peak search             16-bit I and Q, peak bin
csync_estimator          magnitude, fraction, CORDIC phase, Doppler    see section 2.6
csync_tracker            timing loop, phase and frequency loop         chirp words and replica set
csync_chirp_ctrl         chirp timer and chirp control port            port words on clk_ref
csync_ahb_regs           AHB-Lite slave, register file, interrupt      register map
csync_clock_ctrl         clock muxes, root gate, resets, chirp event   clocks and resets
=======================  ============================================  ===============================

2.1 Replica
-----------

The replica phase is a 32-bit unsigned word in which 2^32 is one cycle. The frequency is the phase step per
converter sample in the same unit, and the rate is the frequency step per sample. Software sets the chirp's
start frequency ``F_START`` and its rate ``RATE``. The tracker adds its frequency word ``FW`` and its phase
word ``P``, and delays the replica by its fine delay ``f`` in units of 1/256 of a clk_ref cycle, so the
replica follows exactly the chirp that the synthesizer is sent (section 2.8).

The first sample after a chirp start restarts the replica. It reaches the core ``d`` core cycles after the
chirp-start event (the offset, 0 to 15, section 6), and the replica is advanced by that offset less the fine
delay, so a late first sample does not move the measured delay. With ``F = F_START + FW``, the replica set
holds four precomputed terms, ``A1 = (F * 21845) >>> 16`` (the phase step per core cycle, one third of a
sample), ``R1 = (RATE * 21845) >>> 16``, ``FINEA = (A1 * 15f) >>> 11`` and ``FINER = (R1 * 15f) >>> 11``. A
fine-delay step is 25/256 ns, which is 15/2,048 of a core cycle. The first sample then takes

.. code-block:: text

   phase0 = (P16 << 16) + d * A1 - FINEA
   freq0  = F + d * R1 - FINER
   phase[n+1] = phase[n] + freq[n]
   freq[n+1]  = freq[n] + RATE

with 32-bit wrap. The quadratic term of the advance is left out, and its error is below 2^-20 of a cycle for
the rates in use. The residual timing error is one core cycle (13.3 ns), because the offset is counted in
whole core cycles.

Cosine and sine come from a quarter-wave table of 256 entries, ``S[k] = round(2047 sin(pi/2 (k + 0.5)/256))``,
addressed by the top ten phase bits ``p``. With quadrant ``q = p[9:8]`` and index ``k = p[7:0]``, sine is
``S[k]``, ``S[255-k]``, ``-S[k]``, ``-S[255-k]`` and cosine ``S[255-k]``, ``-S[k]``, ``-S[255-k]``, ``S[k]`` in
quadrants 0 to 3. The half-entry offset makes the four quadrants exact mirrors.

2.2 Mixer
---------

Each channel's sample ``x = I + jQ`` is multiplied by the conjugate replica.

.. code-block:: text

   yI = (I * cos + Q * sin + 128) >>> 8
   yQ = (Q * cos - I * sin + 128) >>> 8

The largest sum is 2 x 2,048 x 2,047, so the 16-bit result cannot overflow.

2.3 Decimator
-------------

The decimator is a 4:1 FIR filter with ``TAPS`` coefficients ``h[j]`` in Q1.15 on the four rails I0, Q0, I1
and Q1. Input ``n`` counts samples from the chirp's first sample, and the delay line is cleared at that sample,
so ``x[m] = 0`` for ``m < 0``. Output ``k`` follows input ``4k + 3``.

.. code-block:: text

   acc = sum over j = 0 .. TAPS-1 of h[j] * x[4k + 3 - j]
   z   = limit((acc + 32768) >>> 16, -16383, +16383)

With coefficients summing to 32,768 the DC gain is one half. The limit of +-16,383 keeps every complex value
of the transform below 2^15 in magnitude (section 2.5). The default coefficients are a Blackman-windowed sinc
low-pass with its cutoff at 0.08 of the converter rate, quantized to Q1.15 with a sum of exactly 32,768 by
model/tables.py, which also writes them into the RTL as reset values. Aliases onto the passband (below 0.08)
come from 0.17 of the converter rate and above, where the default sets reject them as the following table
gives (computed by model/tables.py).

============  ===================================
``TAPS``      Stopband rejection above 0.17 fs
============  ===================================
16            21.1 dB
20            30.2 dB
24            41.3 dB
28            56.3 dB
32            73.8 dB
============  ===================================

2.4 Frame memory
----------------

Each channel has a ping and a pong buffer of 512 words, with I in bits [31:16] and Q in bits [15:0].
Sample index ``m`` goes to the bank given by the parity (XOR of all nine bits) of ``m``, at word address
``m[8:1]``. The two operands of any radix-2 butterfly differ in one index bit and so lie in different
banks. The eight macros are the eight combinations of channel, buffer and bank, numbered
``4 channel + 2 buffer + bank``.

Port 0 of each macro writes only: capture into the buffer being filled, and the engine's write-back into
the buffer being transformed. Port 1 reads only: the engine's operands, then the estimator's peak
neighbourhood. Read data appears after the falling edge of the cycle that presents the address and is
registered at the next rising edge by a flop at the macro's ``dout1`` edge, with no logic between. Chip
selects are held inactive when a port is idle and whenever ``scan_mode`` is 1. Each macro has its own capture
register (buffer and bank match, word address and data) under its own clock gate, loaded with every stored
sample and written to port 0 in the next cycle when its buffer and bank match.

The capture window stores decimated outputs ``k = W`` to ``W + 511`` at ``m = k - W``, where ``W`` is the
WINDOW register, 0 to 110 (larger values act as 110). A chirp has 625 decimated samples, and with ``W = 110``
the window's last input arrives about 36 core cycles before the next chirp start, which would otherwise
abandon it. When ``m = 511`` is written, the buffer passes to the engine and the capture side switches
buffers. An abandoned window leaves the buffer for the next chirp.

2.5 Transform
-------------

The transform is decimation in frequency on natural-order input, nine stages of 256 butterflies, in place,
with bit-reversed output. In stage ``s`` the span is ``h = 256 >> s``, and butterfly ``j`` joins
``a = (j >> (8 - s)) 2h + (j mod h)`` and ``b = a + h`` with twiddle index ``t = (j mod h) << s``. Twiddles
are ``WC[t] = round(32767 cos(2 pi t/512))`` and ``WS[t] = round(32767 sin(2 pi t/512))``.

.. code-block:: text

   X  = ((A + B + 1) >>> 1)                       for I and Q
   D  = A - B
   YI = (DI * WC[t] + DQ * WS[t] + 32768) >>> 16
   YQ = (DQ * WC[t] - DI * WS[t] + 32768) >>> 16
   x[a] = X,  x[b] = Y

Each stage scales by one half with rounding. With decimator outputs limited to +-16,383 a complex value is
at most 23,170 in magnitude, and no butterfly output can exceed the larger of its inputs, so no component
can overflow 16 bits.

The channels are interleaved by stage (channel 0 stage ``s``, channel 1 stage ``s``, channel 0 stage
``s + 1``), so a stage's write-back ends long before the same channel's next stage reads, and no stage waits
for the pipeline to drain. Each cycle reads one word from each bank of the active buffer and writes one word
to each.

The peak search runs on the last stage of each channel. Output index ``n`` holds bin ``bitrev9(n)``, and its
squared magnitude ``I^2 + Q^2`` (unsigned 32-bit) is compared for bins from BIN_LO to BIN_HI. A larger value
wins, and on equal values the lower bin wins.

2.6 Estimator
-------------

For each channel, channel 0 first, the estimator reads bins ``k - 1``, ``k`` and ``k + 1`` (modulo 512) around
the peak ``k``.

* Magnitude ``m(bin) = floor(sqrt(I^2 + Q^2))``, exact, by the shift-and-subtract square root (16 steps).
  The approximate shift-and-add root of E2AFS (Energy-Efficient Approximate Floating Point Square Rooter for
  Error Tolerant Computing, section II) was not taken, because its error of up to a few per cent enters the
  interpolation twice, through differences of neighbouring magnitudes, and the exact root takes only 16
  cycles of a budget that has room for it.
* Fraction, by parabolic interpolation on magnitudes: with ``num = m(k+1) - m(k-1)`` and
  ``den = 2 (2 m(k) - m(k-1) - m(k+1))``, the fraction is 0 when ``den`` is not positive and otherwise
  ``sign(num) min(16384, floor(|num| 32768 / den))``, a Q1.15 fraction of a bin in [-0.5, 0.5].
* Phase of ``X[k]`` by CORDIC vectoring: if ``I < 0`` start from ``(-I, -Q)`` with ``z = 32768``, else from
  ``(I, Q)`` with ``z = 0``. Fourteen steps ``i = 0 .. 13`` rotate towards ``y = 0`` with
  ``AT[i] = round(atan(2^-i) 65536 / 2 pi)``. A step with ``y >= 0`` rotates clockwise
  (``x += y >>> i``, ``y -= x >>> i``, ``z += AT[i]``) and one with ``y < 0`` counterclockwise, and the
  shifts are arithmetic. The phase is ``z`` modulo 2^16, where 2^16 is one cycle.
* Doppler is the phase less the previous phase of the same channel (16-bit wrap). It is 0 for the first
  estimate after a core reset and for the first estimate that the estimator begins after the core sees
  ENABLE rise. A frame that finishes while ENABLE is low keeps its Doppler.

2.7 Tracker
-----------

The tracker runs once both channels are estimated, on the channel that TRACK_CFG.CHANNEL selects, when
TRACK_CFG.ENABLE is set. Its state is cleared by a core reset and at every ENABLE rise that the core sees.

.. code-block:: text

   e_r = (k << 15) + frac - TARGET_RANGE               range error, Q9.15 bins
   c_t = limit((e_r * KT) >>> 16, -32767, +32767)     1/256 clk_ref cycle
   T'  = T + c_t                                       24-bit
   S   = (T' >>> 8) - (T >>> 8)                        whole clk_ref cycles
   f   = T'[7:0]                                        fine delay
   e_p = phase - TARGET_PHASE                          16-bit wrap
   I'  = I + e_p * KI                                  32-bit, phase step per chirp
   P'  = P + I' + ((e_p * KP) << 1)                    32-bit phase word
   FW' = (I' * 1678) >>> 22                            frequency word, I' / 2,500 samples

A chirp that the peer starts later than the target shows a larger range, so the node delays its own chirp.
The frequency word is the per-chirp phase step spread over the 2,500 samples of an interval. The new words
(``S``, ``f``, ``FW'``, ``P'[31:16]``) and an identifier are posted to chirp control, and the replica set that
they imply is handed to the NCO first. Chirp control applies the words at the next chirp start, and the core
switches its replica at the chirp-start event whose identifier matches, so the replica and the synthesizer
change on the same chirp. Without that, a correction would move the synthesizer but not the measurement, and
the timing loop would hunt.

Each chirp-start event carries the 2-bit identifier of the words that chirp control applied at it. The NCO
holds a current and a next replica set, each with its identifier and a valid flag. A set handed over by the
tracker becomes the next set, which becomes current at the first event that carries its identifier. The
current set stays for events with its own identifier. A chirp whose identifier matches neither set gets no
replica, is not captured and is counted missed, and the current set is then dropped.

A new set never takes an identifier that chirp control may still apply to a chirp. The words handshake and
the identifiers are reset by ``rst_n`` only, as chirp control is, so a core reset does not cut a words post:
every post that starts reaches chirp control, one at a time. Chirp control therefore holds the identifier of
the last chirp-start event that the core has seen, or that of one of the last two posts, which it may hold
as pending words, may have applied since that event, or may not have taken yet. The tracker keeps the
identifiers of its last two posts and reads that of the last event, and a new set takes the first
identifier, counting on from the current one through all four values, that is none of these; one is always
free.
Without a core reset or enable in between, this is the next identifier in turn. So after any number of core
resets, each cutting a start sequence before or after its set was handed over, the identifier issued is never
one that chirp control still holds.

At every ENABLE rise that the core sees the tracker clears its loop state and empties both replica sets. The
release of a core reset while ENABLE is set counts as such a rise. After a start sequence of about 36 core
cycles the tracker hands the NCO the set of ``F_START`` with zero words and posts zero words (``S``, ``f``,
``FW`` and ``P`` all 0) to chirp control under a new identifier, whether or not tracking is enabled; a post
still in flight from before a core reset completes first. Chirp
control applies them at the next chirp start, so ``chirp_fine``, ``chirp_freq`` and ``chirp_phase`` return to
zero at that chirp, and the replica of that chirp and the ones after it is the zero-word set until the loop
posts new words. A chirp that starts between the enable and the application of the zero words still carries
the earlier identifier, so it is not captured and is counted missed.

Every estimate, tracked or not, is posted to the register file with the sequence number, the missed-chirp
count, the update latency, the offset and first sample index of its chirp, and the tracker state.

When a chirp interval is shorter than the processing of a frame, which the specified clocks never give, a
second window can complete while the first frame is still in the estimator. The tracker keeps the offset,
first sample index and latency count of each frame in flight, so every result carries its own chirp's fields.
A window that finds both buffers taken is abandoned and counted as missed.

2.8 Chirp control
-----------------

Chirp control times chirps on clk_ref, 4,000 cycles an interval. Words that arrive during an interval make
that interval ``4,000 + S`` cycles long, and at its end ``chirp_start`` is high for one clk_ref cycle while
``chirp_fine``, ``chirp_freq`` and ``chirp_phase`` take the new words in the same edge. The chirp-start event
sent to the core carries the identifier of the words applied at that edge, or of the last words applied
before it when no new words arrived. The first chirp starts 4,000 cycles after the clk_ref reset is
released.

3 Pipeline and update latency
=============================

The update latency runs from the core cycle that writes the last sample of a chirp (both channels are
written together) to the cycle in which the tracker posts new words to the chirp control crossing. The budget
is given in the following table. Measured figures are in runs/.

==================================================  ============
Step                                                Core cycles
==================================================  ============
last sample write to transform start                4
transform of both channels, 9 x 2 x 256             4,608
pipeline tail of the last stage                     16
estimator, both channels                            200
tracker, serial multiplications                     200
total (bound)                                       5,028
requirement                                         6,000
==================================================  ============

The estimator takes 82 cycles for each channel, 22 for each of the three bins and 16 for the division and
the write. A bin takes three cycles for its read, three for the squares of I and Q and their sum, and 16 root
steps. Each square is registered before it is summed, so that the multiplier and the 32-bit adder have a
cycle each at ss.

The words take effect at the start of the chirp after next, which is why the transform cannot be stretched.
The window begins 4W samples (12W core cycles) after the chirp's first sample and takes 6,144 core cycles,
so with the latency bound a chirp's estimate is posted up to 11,172 + 12W core cycles
(1.49 + 12W/7,500 intervals) after its start, 1.67 intervals at W = 110.

4 Clocks and modes
==================

The block has five clocks, each named after its port, as the following table lists. They are asynchronous to
each other.

============  ==========  =====================  ================================================
Clock         Period      Source                 Stops
============  ==========  =====================  ================================================
clk_core      13.333 ns   SoC clock generator    at the root gate, on the power-manager handshake
clk_adc       40.0 ns     converter              at any time and phase
hclk          20.0 ns     AHB fabric             at any time and phase (SoC standby)
clk_ref       25.0 ns     disciplined reference  never
scan_clk      50.0 ns     test pad               used in shift mode only
============  ==========  =====================  ================================================

Mode ``func`` defines the four functional clocks and holds ``scan_mode`` and ``scan_en`` at 0. Mode ``shift``
defines ``scan_clk`` alone and holds both at 1. Each functional clock passes a clock mux (csync_clock_mux) that
selects ``scan_clk`` when ``scan_mode`` is 1, so every flop shifts on ``scan_clk``. Register banks that load
under one enable are clocked through a clock gate with test enable (csync_clock_gate, the kit's
``sdlclkp``), whose test input is ``scan_en``.

4.1 Root gate and stop handshake
--------------------------------

The core root gate is a clock gate whose test enable is ``scan_mode``. Its controller runs on the ungated
core clock. The power manager raises ``pm_stop_req``, which is synchronized by two flops. The controller then
drops the core-running level, so the capture side abandons an open window (that chirp is counted missed) and
the receive side stops accepting. It waits until the transform, estimator and tracker are idle, closes the
gate and raises ``pm_stop_ack``. It never waits for hclk or clk_adc. The tracker counts as busy while it
waits to post its words to chirp control, because that wait depends only on clk_ref, which never stops. With
tracking on, a stop therefore drains until the words are posted to chirp control and the result is posted to
the register file, and both requests are raised before ``pm_stop_ack`` rises. A crossing handshake whose far
side has not answered is held in flops that keep their values while the gate is closed, and completes after
both clocks run again. When ``pm_stop_req`` falls, the gate opens and ``pm_stop_ack`` falls. A request that
falls before the acknowledge rises returns the controller to running.

The chirp-start synchronizer and a free-running 16-bit cycle counter run on the ungated clock. Chirp starts
during a stop are seen, counted as missed and never taken for a fresh event at restart.

Each stop costs at most the drain of one chirp's processing, which is bounded by the update latency of
section 3 and the post of the result, 0.68 intervals (68 us).

A chirp whose start comes during the stop is counted missed and is not captured, even when the restart
comes before its first sample. A chirp that starts after the restart is captured (section 6), and its
estimate is posted up to 1.49 + 12W/7,500 intervals after its start (section 3). Counted from the restart,
estimates therefore resume up to 2.49 + 12W/7,500 intervals later (2.67 at W = 110), in the worst case of a
restart just after a chirp start, when the block waits up to one interval for the next chirp start. The
requirement of estimates within two intervals of the restart is missed whenever the restart comes less than
about 0.49 + 12W/7,500 intervals after the last chirp start. This is a known limit. Meeting the requirement
would need the chirp that started during the stop to be captured, which the block cannot do, because
neither its start event nor its first samples were taken. The testbench's stop_restart runs print the
figure from the restart and the one from the first chirp start after it.

4.2 Run tag
-----------

The core keeps a four-bit run state, a Gray count of the stops and starts of the receive path. A code of even
parity (an even count) is a running state, and its upper three bits are the number of that run. The count
steps at every stop request, gate opening and core reset, so each step changes exactly one bit, and the
receive side synchronizes the four bits one by one. It accepts only in a running state and writes the run
number with every FIFO entry (two bits in the channel 0 FIFO, one in the channel 1 FIFO). The core drops
entries whose run number is not the current one and counts them (RES_DROPPED), so samples accepted just
before a stop are never read ahead of fresh ones after the restart. Entries already visible in the FIFO when
a run begins are dropped whatever their number.

A sample accepted just before clk_adc stops waits in the pin registers and is written into the FIFOs at the
first edge after the restart. The samples taken at that edge and the next are still accepted under the run
state synchronized before the stop. When the core has begun another run meanwhile, these three entries carry
the old run number, so they are dropped and counted. The number comes round again after eight runs, so an
old entry can pass for current only if clk_adc stays stopped while the core begins eight runs.

4.3 Clock tree
--------------

Every domain's tree must reach its sinks with at most 0.6 ns of skew and 3.5 ns of insertion delay at
ss_100C_1v60, measured from the clock port on the routed and extracted layout. The core tree is planned in
stages, and the following table gives each stage's share of the insertion delay at ss, as estimated before
layout. The measured figures are in runs/.

===================================  ==========  ==============================================
Stage                                Delay (ns)  Structure
===================================  ==========  ==============================================
port to scan clock mux               0.45        ``mux2_8`` beside the ``clk_core`` pin
root gate                            0.55        ``sdlclkp_4`` beside the mux
trunk to the unit gates              1.30        ``clkbuf_16`` stages, up to 2.9 mm of wire
unit clock gate                      0.55        ``sdlclkp_4`` among its sinks
leaves                               0.60        two levels of ``clkbuf``, clusters of 16 within 50 um
total                                3.45        against 3.5
===================================  ==========  ==============================================

The mux, the root gate and the clock controller's flops on the ungated clock sit in one box under the pin, so
the first two stages have no wire to speak of. The other flops on the ungated clock (the capture unit's
run-state registers, the cycle counter and the top's status flops) are placed beside the logic that they feed.
The pin stands on the north edge at the channel between the west and middle macro columns, within about 2.9 mm
of every core sink; on the west edge the farthest sink would be 3.3 mm away. Each clock gate's sinks lie in
one region of the floorplan, so that no leaf spans two regions. The event gate stays in the root box and
drives its tree through a ``clkbuf_16`` beside it, since the gate's own output is limited to 334 fF. Where a
leaf buffer's sinks still lie more than 150 um from it, they are split into groups within 60 um, each driven
by a copy of the leaf buffer that stands among them and takes the same input, so the stage count does not
change. After the tree is built, the groups of sinks behind each gate are balanced against each other by delay
buffers, which uses the margin left by the budget. The converter, AHB and reference trees have no root gate
and a few hundred sinks each near their pins.

5 Resets
========

One asynchronous reset ``rst_n`` enters the block. It asserts every domain at once, and each domain releases
it through its own two-flop synchronizer. Software can also reset the receive domain and the core domain
separately through CTRL. A software reset is applied by a synchronized request on its domain's own clock
edge, so no flop of a running domain is cleared in the middle of a load. Held-data registers of a handshake
are not reset. After a reset the near end of a four-phase handshake starts with its request low and waits for
the acknowledge to fall, which brings the handshake back into step whichever clock is stopped. In scan mode
every reset synchronizer passes ``rst_n`` through.

The following table gives what each reset does alone and its minimum length. A length is counted with the
named clocks running. ``rst_n`` asserts every domain, also one whose clock is stopped. A software reset whose
clock is stopped throughout is seen only if it is still set when that clock runs. The core's reset requests
are synchronized on the ungated core clock, so they act during a stop. The release of a core reset while
ENABLE is set counts as an ENABLE rise (section 2.7).

===================  ============================================================  =========================
Reset                Effect                                                        Minimum length
===================  ============================================================  =========================
``rst_n``            every domain: registers to their reset values, FIFOs          4 cycles of the slowest
                     emptied, chirp timer restarted, gate opened                   running clock (160 ns)
CTRL.CORE_RESET      core pipeline, window, NCO, decimator, engine, estimator,     4 clk_core cycles after
                     tracker state and result counts; a run boundary (stale FIFO   its synchronization (a
                     entries dropped); not the stop controller, FIFO pointers,     write of 1 and a write
                     words identifiers, held data or a words post in flight        of 0 with one transfer
                                                                                   or more between them)
CTRL.RX_RESET        receive pin registers and acceptance; the core discards       4 clk_adc and 4 clk_core
                     FIFO entries while it is set and abandons an open window      cycles
===================  ============================================================  =========================

No port accepts a transfer while the logic behind it is in reset: the converter port accepts nothing while
the receive side or the core is in reset (the core-running and enable levels are low), and the AHB slave
answers OKAY with no effect while the hclk domain is in reset.

6 Sample acceptance
===================

A sample is accepted when ``adc_valid`` is high at a rising edge of clk_adc while the synchronized
receive-enable and core-running levels are both high. The levels are registered with the sample, so a
change of the core's levels takes effect after two to three clk_adc edges. Accepted samples are written into
both FIFOs (8 entries of 25 bits) at the next edge. The read side pops one entry from each FIFO at most
every two core cycles, so it stays ahead of the converter for any clock ratio above 2:1 and a FIFO never
fills. The arrival of each sample is stamped on the cycle counter.

A window is abandoned, and its chirp counted as missed, when its first sample comes later than the
first-sample limit after the chirp-start event, when two successive samples, from the chirp's first to the
window's last, are more than 4 core cycles apart (a missing sample or a clk_adc stop, since nominal spacing
is 3 cycles, 2 to 4 with synchronizer jitter, and one missing sample gives 5 to 7), at a stop request, during
a receive reset, and when the next chirp starts before it completes. A chirp that finds no replica set is
not captured and is counted missed as well (section 2.7).

The first-sample limit is 9 core cycles (one sample period and both synchronizer delays). It is 15 core
cycles for a chirp whose start event comes within 15 core cycles of the beginning of a run (the gate opening
after a stop, or the end of a core reset), because acceptance resumes two to four clk_adc edges after the run
begins. The offset ``d`` is then 0 to 15 (RES_LATENCY[19:16]), and the replica advance stays exact. A chirp
that starts after a restart is therefore captured.

When a window is abandoned in the cycle in which the frame buffer takes its last sample, the window is
complete, so the chirp is processed and is not counted missed. Each chirp is either estimated or counted
missed, never both.

7 Crossings
===========

Every crossing tolerates either side's clock stopping at any phase. The following table lists each crossing,
its scheme and what a stop of either side does.

====================  ==================  ==================  ===================================================
From                  To                  Scheme              Clock stop
====================  ==================  ==================  ===================================================
clk_adc samples       clk_core            Gray-pointer FIFOs  entries wait in flops, stale ones dropped by tag
clk_core levels       clk_adc             two-flop            a stopped side holds its last level
clk_ref chirp start   ungated clk_core    toggle, held id     starts during a stop are counted missed
clk_core words        clk_ref             four-phase, held    posted before the gate closes, since clk_ref
                                                              never stops
hclk static config    clk_core            static              written only while the core is idle (section 8)
hclk enable           clk_core            two-flop            applied when the core clock runs
hclk resets           ungated clk_core    two-flop            applied during a stop
clk_core active       hclk                two-flop            held at the last level
clk_core results      hclk                four-phase, held    completes after hclk restarts; newer results are
                                                              counted as overrun meanwhile
pm_stop_req           clk_core            two-flop            ungated clock
rst_n                 every domain        reset synchronizer  released when that clock runs
====================  ==================  ==================  ===================================================

Every crossing and asynchronous input is bounded by ``set_max_delay -ignore_clock_latency`` with its hold
check cut, and no bound exceeds 13.333 ns.

8 Static configuration
======================

A write to a static register is accepted only while CTRL.ENABLE, STATUS.PENDING and STATUS.ACTIVE all read 0,
and gets an ERROR response otherwise, so software cannot change data that the core is sampling. PENDING is
set when ENABLE is written 1. The enable level sent to the core is acknowledged by the core's own
synchronized enable, which returns to hclk through a second synchronizer. The level sent to the core falls
after a write of 0 only while that acknowledge reads 1, and PENDING clears only when the level, the
acknowledge and ACTIVE all read 0. A short enable is therefore never lost while the core clock is stopped or
the core is held in reset, and PENDING cannot stick: it clears once the core has run, taken the enable and
gone idle.

9 Floorplan
===========

The eight macros form a three-by-three ring with the butterfly engine and its read registers in the centre
slot, so every bank is one slot from the engine. Each macro's ``dout1`` edge faces the channel nearest the
centre where an allowed orientation (R0, MX and their mirrors) allows it. The middle row keeps its read-port
control pins towards the centre column instead, in R0 in the west column and R180 in the east column, so
that each channel between the rows takes four ``dout1`` buses. Those two slots register their read data at
the ``dout1`` edge and the data gets a full cycle to the engine. The receive chain, estimator, tracker and
register file lie in a column on the west side, fenced during global placement.

The converter, chirp control and AHB-Lite pins are packed in that order at a 2.76 um pitch on the south edge
under the west column, so that no bus crosses under the ring. A channel along the south edge holds their pin
registers and the south row's write ports. The core clock, reset and stop handshake pins, with the scan
clock, ``scan_mode`` and ``scan_en``, stand at a 10 um pitch on the north edge over the channel between the
west and middle macro columns, the point of the edge nearest to every core sink. The scan inputs and outputs
stand on the west edge, at the west column that holds most of the chains. Soft placement blockages keep
general logic out of the channel mouths.

The channels are sized from the pins and nets that cross them, as the following table gives. Each macro has
its own capture register under its own clock gate (section 2.4), which is placed in the channel at the
macro's write port, so that no clock leaf spans two macros. Each slot is moved by up to seven sites or two
rows so that its edges cut no more than about 2 um into the 6.9 um cells of the global router.

=====================  ==========  ===========================================================
Channel                Width (um)  Contents
=====================  ==========  ===========================================================
west                   70          write ports of the west macro column (address, selects)
between columns        110         read-port control of the middle row, engine operand buses
between rows           130         ``dout1`` buses and read registers, middle row's write data
north                  100         write data and capture registers of the north row
east                   60          outer pins of the east column
south                  remainder   pin registers, write data and capture registers of the south row
=====================  ==========  ===========================================================

During global placement the channels between macros and the west channel are held to 30% cell density, so
that the placer keeps them for the logic that belongs there and lets the engine spill out of the centre
slot.

The core clock's mux, its root gate and the clock controller's flops on the ungated core clock are placed in a
210 by 100 um box under the ``clk_core`` pin in the north channel, so that the tree starts at the port (section 4.3).

The power grid has met1 followpin rails, met4 vertical straps between the macros and met5 horizontal straps
across the die. The met5 straps join each macro's ``vccd1`` and ``vssd1`` pins to VPWR and VGND. Supplies enter
at the met5 strap ends on the west and east edges. Signal routing uses met1 to met5.

Utilization is counted as the floorplan command counts it: every instance, the eight SRAMs and the tap cells
included, over the core area. The outline follows from 45% utilization and a 1.5:1 aspect with the long side
south. Its derivation from the synthesized netlist is given in section 10.

10 Sizes and margins
====================

The decimator length was set after the first synthesis of the full RTL (flow/synth.tcl, flat, Booth
multipliers, delay mapping at ss). The counts are listed in the following table, with the eight SRAMs
included.

======  ==========  =====================
TAPS    Cells       Cell area (um2)
======  ==========  =====================
16      54,313      378,657
24      60,449      427,493
32      69,710      484,387
======  ==========  =====================

Every length gives more than the planned 36,000 cells, so ``TAPS`` is 16, the nearest. The default set then
rejects aliases by 21.1 dB (section 2.3). The transform engine (about 15,700 cells), the decimator (about
10,600) and the estimator and tracker (about 6,100 and 5,600) make up most of the logic.

The outline is derived as follows. Each SRAM is 479.78 by 397.5 um, so the eight take 1,525,700 um2. Tap
cells, 0.46 um wide every 28 um of each row outside the macros' 5 um halos, take 1.64% of that area. With
``A`` um2 of standard cells from synthesis (flops counted as their scan twins), 45% utilization gives a core
area of (A + 1,525,700 - 0.0164 x 1,596,683) / (0.45 - 0.0164), and 1.5:1 gives its sides in whole sites
and rows. Every figure in the following table comes from flow/floorplan.tcl, flow/place_macros.py and
flow/check_floorplan.py on the netlist of run M.

============================  ==============================
Item                          Value
============================  ==============================
standard cells                59,190 (450,198 um2)
core                          2,597.16 x 1,732.64 um
die                           2,617.40 x 1,754.40 um
aspect                        1.50:1, long side south
west column                   807.82 um
south channel                 180.14 um
utilization at floorplan      45.0%
utilization after placement   46.1%
============================  ==============================

The outline is frozen with these sides. Utilization is measured on the database after the scan flops are
swapped in and before placement, when every cell of the netlist and every tap cell stands in the core.

The first outlines were sized for 45% of the area outside the macros. At 1.5:1 that core was about
1,303 um high, and the macro ring needed 1,472.5 um, so the ring set the height and utilization fell to
26.4% (runs E to L). Counted as the floorplan counts it, 45% leaves room for the ring and wider channels.

The core reset reaches 5,836 flops. After placement its recovery path at ss has 6.8 ns of slack in the
13.333 ns cycle, with ideal clocks.

10.1 RTL freeze
---------------

The RTL is frozen from the commit that declares it in this section and in the README, with the outline
above. The last change before freeze cancels a first decimated output whose chirp was abandoned, which the
testbench's ahb run found (runs/bench.rst). From freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and its commit gives that reason.

The estimator registers each square before summing it into the radicand, with one more state. The routed
block of run L missed setup at ss_100C_1v60 by 0.812 ns (45 endpoints, TNS -10.14 ns) on the path from the
read word through the multiplier and the 32-bit adder, with 12.4 ns of logic in the cycle. The update
latency grows by six cycles (section 3), and every estimate is unchanged.

The run tag grew from one bit to a three-bit run number (section 4.2). A testbench run showed that the one-bit
tag let a sample accepted before a clk_adc stop be delivered as current after two core resets, because the
tag had come round again by the time clk_adc ran (design review, row C6).

Each macro has its own capture register under its own clock gate (section 2.4). In run L one capture
register fed all eight macros, and the capture gate's clock leaf spanned 800 um from the west column into
the ring: its clock pins reached 575.75 ps of slew at tt against the sign-off limit of 150 ps. The copies add
262 flops, and every write is unchanged.

After release 1.0 the tracker keeps the offset, first sample index and latency count of each frame in flight
(section 2.7). A testbench run with clk_ref at 14.5 ns, outside the specified clocks, made a buffer miss, and
the result posted before each waiting window carried that window's fields and a latency of 436 cycles, which
the next result repeated (design review, row C7).
