=================================
grafton-csync interface
=================================

1 Overview
==========

grafton-csync connects to the baseband subsystem on its south edge through three buses, in the frozen order
converter, chirp control and AHB-Lite from west to east. Clock and power control sit on the west edge and the
scan ports on the east edge. This document gives every port, every register and field, and the outcome
wherever two requests meet on one address or resource. Timing figures are those at the block's pins.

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
     - High for one ``clk_ref`` cycle at each chirp start. Output delay 12.5 ns to ``clk_ref``.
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
     - Interrupt, level, high while an enabled IRQ_STATUS bit is set. 9 ns output delay to ``hclk``.
   * - ``clk_core``
     - in
     - 1
     - west
     - Core clock, 75 MHz.
   * - ``rst_n``
     - in
     - 1
     - west
     - Asynchronous reset, active low, for every domain.
   * - ``pm_stop_req``
     - in
     - 1
     - west
     - Core stop request from the power manager, asynchronous.
   * - ``pm_stop_ack``
     - out
     - 1
     - west
     - Core stopped: high while the root gate is closed. Asynchronous to the power manager.
   * - ``scan_clk``
     - in
     - 1
     - east
     - Scan shift clock, 20 MHz.
   * - ``scan_mode``
     - in
     - 1
     - east
     - Test mode: every clock from ``scan_clk``, resets from ``rst_n``, chip selects off. 0 in operation.
   * - ``scan_en``
     - in
     - 1
     - east
     - Scan shift enable. 0 in operation.
   * - ``scan_in``
     - in
     - 16
     - east
     - Scan chain inputs, 40% of the ``scan_clk`` period.
   * - ``scan_out``
     - out
     - 16
     - east
     - Scan chain outputs, gated by ``scan_mode`` (low in operation), 40% of the ``scan_clk`` period.
