=================================
grafton-csync interface
=================================

1 Overview
==========

grafton-csync connects to the baseband subsystem on its south edge through three buses, in the frozen order
converter, chirp control and AHB-Lite from west to east. The core clock, reset, stop handshake and scan
control pins stand on the north edge, the scan inputs and outputs on the west edge, and the east edge has no
signal pin. This document gives every port, every register and field, and the outcome wherever two requests
meet on one address or resource. Timing figures are those at the block's pins.

2 Ports
=======

The ports are listed in the following table in their order along each edge. Directions are those of the
block. Every port is timed with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 18 7 10 12 53

   * - Port
     - Dir
     - Width
     - Edge
     - Function and timing
   * - ``clk_adc``
     - in
     - 1
     - south
     - Converter clock, 25 MHz, forwarded by the converter. May stop at any time.
   * - ``adc_valid``
     - in
     - 1
     - south
     - Sample valid, sampled on the rising edge of ``clk_adc``.
   * - ``adc_i0``, ``adc_q0``, ``adc_i1``, ``adc_q1``
     - in
     - 12 each
     - south
     - Channel 0 and 1 I and Q, two's complement. Data changes 3 to 18 ns after the ``clk_adc`` rising edge
       at the pin.
   * - ``clk_ref``
     - in
     - 1
     - south
     - Disciplined reference, 40 MHz. Never stops.
   * - ``chirp_start``
     - out
     - 1
     - south
     - High for one ``clk_ref`` cycle at each chirp start. Output delay 12.5 ns to ``clk_ref``. After every
       enable the core posts zero words, so ``chirp_fine``, ``chirp_freq`` and ``chirp_phase`` return to 0
       at the next chirp start (specification, section 2.7).
   * - ``chirp_fine``
     - out
     - 8
     - south
     - Fine delay of the chirp, 1/256 of a ``clk_ref`` cycle. Changes with ``chirp_start``.
   * - ``chirp_freq``
     - out
     - 32
     - south
     - Frequency word added by the synthesizer, 2^32 is one cycle a sample. Changes with ``chirp_start``.
   * - ``chirp_phase``
     - out
     - 16
     - south
     - Phase word, 2^16 is one cycle. Changes with ``chirp_start``.
   * - ``hclk``
     - in
     - 1
     - south
     - AHB clock, 50 MHz. May stop in SoC standby; register contents are kept.
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``,
       ``hready``, ``hwdata``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 1, 1, 32
     - south
     - AHB-Lite inputs, valid 10 ns after the ``hclk`` rising edge.
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - south
     - AHB-Lite outputs, 9 ns output delay.
   * - ``irq``
     - out
     - 1
     - south
     - Interrupt, level, high while an enabled IRQ_STATUS bit is set. Registered, it follows IRQ_STATUS and
       IRQ_ENABLE one ``hclk`` cycle later. 9 ns output delay to ``hclk``.
   * - ``clk_core``
     - in
     - 1
     - north
     - Core clock, 75 MHz.
   * - ``rst_n``
     - in
     - 1
     - north
     - Asynchronous reset, active low, for every domain.
   * - ``pm_stop_req``
     - in
     - 1
     - north
     - Core stop request from the power manager, asynchronous.
   * - ``pm_stop_ack``
     - out
     - 1
     - north
     - Core stopped: high while the root gate is closed. Asynchronous to the power manager.
   * - ``scan_clk``
     - in
     - 1
     - north
     - Scan shift clock, 20 MHz.
   * - ``scan_mode``
     - in
     - 1
     - north
     - Test mode: every clock from ``scan_clk``, resets from ``rst_n``, chip selects off. 0 in operation.
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable. 0 in operation.
   * - ``scan_in``
     - in
     - 16
     - west
     - Scan chain inputs, 40% of the ``scan_clk`` period.
   * - ``scan_out``
     - out
     - 16
     - west
     - Scan chain outputs, gated by ``scan_mode`` (low in operation), 40% of the ``scan_clk`` period.

3 Transfers
===========

The AHB-Lite slave has no wait states. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are
high at a rising ``hclk`` edge. ``hburst``, ``hprot`` and ``hmastlock`` are accepted and have no effect, and
``haddr[1:0]`` is ignored. Only word transfers (``hsize`` = 2) are legal. Any other size, and a write to a
static register while the lock is closed (section 5), get a two-cycle ERROR response (``hreadyout`` low with
``hresp`` high, then both high) and change nothing. Reads of unmapped addresses return 0 with OKAY, and writes
to read-only or unmapped addresses are ignored with OKAY. ``hrdata`` is registered and keeps its value outside
read data phases. While the hclk domain is in reset, ``hreadyout`` is high, ``hresp`` is low and no transfer
has an effect.

4 Registers
===========

The registers are listed in the following table. Fields that are not listed read 0. Static registers are
writable only while the lock of section 5 is open.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4353_0100
     - [31:0] identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] RX_RESET (receive domain software reset), [2] CORE_RESET (core software reset).
       ENABLE written 0 abandons an open window, which is counted missed. A frame already captured is
       processed and its result delivered.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] ACTIVE (core enabled or busy, synchronized), [1] PENDING, [2] enable level sent to the core,
       [8] RESULT_VALID (set by the first result, cleared by reset)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] RESULT, set when a result arrives
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] RESULT
   * - 0x020
     - WINDOW
     - static
     - 0x10
     - [6:0] window offset ``W`` in decimated samples; values above 110 act as 110
   * - 0x024
     - BINS
     - static
     - 0x00FF_0001
     - [8:0] BIN_LO, [24:16] BIN_HI, the peak search window. With BIN_LO above BIN_HI the peak is BIN_LO.
   * - 0x028
     - F_START
     - static
     - 0
     - [31:0] start frequency, signed, 2^32 is one cycle a sample
   * - 0x02C
     - RATE
     - static
     - 0
     - [31:0] frequency step a sample, signed. The timing loop assumes a falling chirp (RATE negative).
   * - 0x030
     - TRACK_CFG
     - static
     - 0
     - [0] ENABLE (tracking), [1] CHANNEL (tracked channel)
   * - 0x034
     - TRACK_KT
     - static
     - 0
     - [15:0] KT, timing gain, unsigned
   * - 0x038
     - TRACK_KPI
     - static
     - 0
     - [15:0] KP, phase gain, unsigned; [31:16] KI, integral gain, unsigned
   * - 0x03C
     - TARGET_RANGE
     - static
     - 0
     - [23:0] target range, unsigned Q9.15 bins
   * - 0x040
     - TARGET_PHASE
     - static
     - 0
     - [15:0] target phase, 2^16 is one cycle
   * - 0x080 + 4j
     - COEF[j], j < TAPS
     - static
     - default set
     - [15:0] coefficient ``h[j]``, Q1.15 signed; j of TAPS (16) and above is unmapped
   * - 0x100
     - RES_SEQ
     - RO
     - 0
     - [15:0] sequence number of the estimate, 1 for the first after a reset, counting every estimate
       whether delivered or not; [31:16] chirp starts while ENABLE is 1 that gave no estimate, those that
       found no replica set included (saturating). Both counts are cleared by a core reset, and the
       register shows them with the next result.
   * - 0x104
     - RES_LATENCY
     - RO
     - 0
     - [15:0] update latency in core cycles, to the post of the words, or to the post of the result when
       tracking is off; [19:16] offset ``d`` of the chirp's first sample, 0 to 15
   * - 0x108
     - RES_SAMPLE
     - RO
     - 0
     - [31:0] index of the chirp's first sample among the samples taken since the core reset
   * - 0x10C
     - RES_DROPPED
     - RO
     - 0
     - [15:0] FIFO entries of earlier runs dropped, [31:16] results not delivered (overrun). Both counts
       are cleared by a core reset, and the register shows them with the next result.
   * - 0x110, 0x120
     - CH0_RANGE, CH1_RANGE
     - RO
     - 0
     - [8:0] peak bin, [31:16] fraction, Q1.15
   * - 0x114, 0x124
     - CH0_PHASE, CH1_PHASE
     - RO
     - 0
     - [15:0] magnitude, [31:16] phase
   * - 0x118, 0x128
     - CH0_DOPPLER, CH1_DOPPLER
     - RO
     - 0
     - [15:0] phase change since the previous estimate
   * - 0x130
     - TRK_TIMING
     - RO
     - 0
     - [23:0] timing accumulator ``T``
   * - 0x134
     - TRK_STEP
     - RO
     - 0
     - [8:0] step ``S``, [23:16] fine delay ``f``
   * - 0x138
     - TRK_FREQ
     - RO
     - 0
     - [31:0] frequency word ``FW``
   * - 0x13C
     - TRK_PHASE
     - RO
     - 0
     - [31:0] phase accumulator ``P``

5 Static lock
=============

A write to a static register is accepted only while CTRL.ENABLE, PENDING and ACTIVE all read 0, and a write
that is the data phase right after a write of ENABLE = 1 is already refused. PENDING is set by a write of
ENABLE = 1. The enable level sent to the core falls after a write of 0 only once the core's own synchronized
enable reads back high, and PENDING clears when that level, the read-back and ACTIVE all read 0. With the core
clock stopped or the core in software reset, ENABLE written 1 then 0 therefore keeps PENDING set until the core
runs, takes the enable and goes idle.

A read of STATUS right after the write of ENABLE = 1 returns PENDING and the enable level set. A low level of
ENABLE that is too short to reach the core has no effect. One that reaches it acts as a disable and an
enable, with the enable's clearing of the tracker and zero chirp words (specification, section 2.7).

6 Coincident requests
=====================

The outcome wherever two requests meet on one address or resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A read of a register right after a write to it
     - The new value (masked to the fields).
   * - A read whose address phase ends on the edge at which a result is copied in
     - The old result registers, the old RESULT_VALID and the old IRQ_STATUS.
   * - A write of 1 to IRQ_STATUS.RESULT in the cycle a new result sets it
     - The bit stays set.
   * - A static write against the core starting a capture
     - Refused with ERROR whenever the core is enabled, pending or active (section 5).
   * - ``rst_n`` against an AHB transfer
     - The transfer has no effect; the first transfer after the hclk reset is released is taken normally.
   * - CTRL.CORE_RESET against a words transfer to chirp control
     - The transfer completes: its request, acknowledge and held words are reset by ``rst_n`` only. Chirp
       control applies the words at its next chirp start; no replica set carries their identifier after the
       reset, so a chirp with them is refused and counted missed until the zero words apply.
   * - CTRL.CORE_RESET against a result transfer to hclk
     - The register file keeps either the old or the new results, never a mixture; held data are not reset,
       and the core's request restarts low and waits for the acknowledge to fall.
   * - CTRL.RX_RESET against a capture
     - The window is abandoned and the chirp counted missed.
   * - ``pm_stop_req`` against a capture
     - The window is abandoned and counted missed, the pipeline finishes, then the gate closes. With
       tracking on, the words and the result are posted before ``pm_stop_ack`` rises.
   * - An abandon (stop request, receive reset, gap or next chirp start) in the cycle in which the frame
       buffer takes the window's last sample
     - The window is complete. The chirp is processed and not counted missed.
   * - A chirp start between an ENABLE rise and the application of the zero words
     - The chirp carries the earlier words' identifier, finds no replica set, is not captured and is counted
       missed.
   * - ``pm_stop_req`` against a pending results transfer with hclk stopped
     - ``pm_stop_ack`` rises without waiting; the transfer completes after both clocks run again.
   * - Two chirp starts against one words update
     - Chirp control applies the words at the first chirp start after they arrive; newer words that arrive
       before that chirp start replace them. The core switches its replica at the chirp start whose identifier
       matches, so the replica and the synthesizer change on the same chirp.
   * - A chirp start while a window is still open
     - The open window is abandoned and counted missed; the new chirp is captured.
   * - A result while the previous result transfer is still open (hclk stopped)
     - The new result is not delivered; RES_DROPPED[31:16] counts it.
