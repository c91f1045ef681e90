=====================
grafton-csync runs
=====================

Each run that decided something is listed in the following table, with its record. Timing is at
ss_100C_1v60 with 5% derates and the specification's uncertainty, with ideal clocks up to placement and
propagated clocks from the clock tree on. Overflow is the global router's total. Area is the standard-cell
area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, ``TAPS`` 24, 16, 32
     - 7a582c9
     - synthesis
     -
     -
     -
     -
     -
     - 427,492 / 378,657 / 484,387
     - first_synthesis.rst
   * - placement A, ``scan_en`` unbuffered
     - 86f382e
     - detailed placement
     - -0.511
     - -5.343
     - +0.478
     -
     -
     -
     - placement.rst
   * - placement B
     - 86f382e
     - detailed placement
     - -0.997
     - -11.112
     - +0.486
     -
     -
     - 413,945 (before repair)
     - placement.rst
   * - placement C, multiplier operands registered
     - bc57154
     - detailed placement
     - -0.014
     - -0.023
     - +0.449
     -
     -
     - 411,750 (before repair)
     - placement.rst
   * - placement D, in a clean clone by .ci/run
     - 7b5fd09
     - detailed placement
     - +0.033
     - 0.000
     - +0.465
     -
     -
     - 411,340 (before repair)
     - placement.rst
   * - E, 45% outline, 35 um channels
     - 11480f3, outline at 45%
     - global route (stopped)
     - -1.404
     - -24.9
     - +0.080
     - not removed after 107 rounds
     -
     - 411,340 (before repair)
     - routing.rst
   * - F, 1.5:1, 35 um channels
     - 11480f3
     - global route, two rounds
     - -0.057
     - -0.063
     - +0.080
     - 97,975
     -
     - 411,340 (before repair)
     - routing.rst
   * - G, bus pins under the west column
     - d7c33e8
     - global route, two rounds
     - -0.103
     - -0.117
     - +0.080
     - 57,641 (40,221 with lower reserves)
     -
     - 411,340 (before repair)
     - routing.rst
   * - H, 60 um channels
     - d7c33e8
     - global route, two rounds
     - +0.001
     - 0.000
     - +0.250
     - 6,308
     -
     - 411,340 (before repair)
     - routing.rst
   * - I, aligned macros, first full pass
     - d7c33e8
     - detailed route, four rounds; GDS; sign-off run
     - -5.851 (global route)
     - -834.5
     - -0.090
     - 4,618
     - 23,007 (router)
     - 411,340 (before repair)
     - routing.rst
   * - J, west fence, repair on the global routes, first whole sign-off
     - 36aacfb / de7f17a
     - detailed route, 25 rounds; GDS; sign-off run
     - -1.608 (sign-off)
     - -53.35
     - -3.768 (shift)
     - 1,575
     - 555 (router); drc deck 124
     - 507,547
     - routing.rst
   * - K, channel density limits, balanced core clock, shift clocks per domain
     - 36aacfb / 3c112b7
     - detailed route, clean in 9 rounds; GDS; sign-off run
     - -1.445 (sign-off)
     - -63.38
     - -0.202
     - 0
     - 0 (router and drc deck)
     - 506,730
     - routing.rst
   * - L, hclk balanced, repair round with antenna diodes in the route chain
     - 36aacfb / 6a48918
     - repair round and its detailed routes, clean; GDS; sign-off run
     - -0.812 (sign-off)
     - -10.14
     - -0.066
     - 0
     - 0 (router and drc deck)
     - see runs/signoff.csv
     - routing.rst
   * - M, 45% outline, north clock root, estimator square registered
     - 8b27762 / ec1592a
     - repair round's second detailed route, stopped; no final database
     - -0.786 (global route)
     - -7.24
     - +0.047
     - 0
     - about 235 (router, stopped)
     - 450,198 (synthesis)
     - routing.rst
   * - N, same flow from an empty build folder, repair round ending after its first route
     - 8b27762 / 9a70098
     - repair round, clean; GDS; views; sign-off run (release 1.0)
     - -0.168 (sign-off)
     - -1.177
     - met
     - 0
     - 0 (router and drc deck)
     - see runs/signoff.csv
     - routing.rst
   * - O, planned core trunk on the tracker change
     - 48b5b6e / 444cd8d
     - repair round's first detailed route, clean; second route stopped; no final database
     - +0.052 (repair round, before its route)
     - -5.58 (global route)
     - +0.061 (global route)
     - 0
     - 0 (router, first route of the repair round)
     - 454,387 (synthesis)
     - routing.rst
   * - P, planned trunk, repair round with jumps, antenna stage (release 1.1)
     - 48b5b6e / 35941bd
     - antenna stage, clean; GDS; views; sign-off run
     - -0.143 (sign-off)
     - -0.505
     - met
     - 0
     - 0 (router and drc deck)
     - 454,387 (synthesis)
     - routing.rst
   * - Q, antenna stage in rounds of one session, resizing on the routes (not released)
     - 48b5b6e / bb41934
     - antenna stage, clean, 20 antenna nets; GDS; views; sign-off run
     - -0.389 (sign-off)
     - -2.197
     - met (sign-off)
     - 0
     - 0 (router)
     - 454,387 (synthesis)
     - routing.rst
   * - R, root box for the clock controller only, SRAM input buffers, clean-up retry (release 1.2)
     - 48b5b6e / e3916bb
     - antenna stage with 1,323 router violations; clean-up route clean; GDS; views; sign-off run
     - -0.019 (sign-off)
     - -0.019
     - met (sign-off)
     - 0
     - 0 (router after the clean-up route)
     - 454,387 (synthesis)
     - routing.rst
   * - trial, antenna stage with SRAM output buffers and the checked clean-up, on run R's repair round
     - 48b5b6e / fa0ac1d
     - antenna stage, 4 antenna nets; clean-up copied (check_drc 0); final database, no sign-off run
     - +0.077 (flow's final report)
     - 0.000
     - +0.240
     - 0
     - 0 (check_drc)
     - 454,387 (synthesis)
     - routing.rst
   * - S, event gate driver, far clock sinks, SRAM output buffers, checked clean-up (release 1.3)
     - 48b5b6e / fa0ac1d
     - one make from an empty folder; clean-up route after one check_drc violation; GDS; views; sign-off run
     - +0.024 (sign-off)
     - 0.000
     - met (sign-off)
     - 0
     - 0 (router and drc deck)
     - 454,387 (synthesis)
     - routing.rst
   * - trial, cells moved off the router's worker edges before run S's clean-up route
     - 48b5b6e / fa0ac1d with the move script
     - clean-up route without a stop, 18 antenna nets; final database, no sign-off run
     - +0.095 (flow's final report)
     - 0.000
     - +0.288
     -
     - 0 (router)
     - 454,387 (synthesis)
     - routing.rst
   * - trial, cells moved off every global-route cell line before a route, on run T's repair round
     - ff71b85 / 8c7ec72
     - route of 10,572 nets without a stop, 0 violations; no sign-off run
     -
     -
     -
     -
     - 0 (router)
     - 448,802 (floorplan)
     - routing.rst
   * - T before the timing ECO
     - ff71b85 / 7a67734
     - antenna stage after a stop on DRT-1231, 8 antenna nets; clean-up without route; GDS; views; sign-off run, whose crossings failed before the list named the merged enable flop
     - -0.070 (sign-off)
     - -0.070
     - met (sign-off)
     - 0
     - 0 (router and drc deck)
     - 448,802 (floorplan)
     - routing.rst
   * - T, enable, reset and stop fixes, worker edges, timing ECO (release 1.4)
     - ff71b85 / 8620938
     - timing ECO on the copied build folder; GDS; views; sign-off run; own checks
     - +0.037 (sign-off)
     - 0.000
     - +0.034 (sign-off, ff)
     - 0
     - 0 (router and drc deck)
     - 448,802 (floorplan)
     - routing.rst
   * - U before the hold ECO
     - 5cd2853 / 553e7bd
     - antenna stage without a stop, 4 antenna nets; clean-up and timing ECO without route; GDS; views; sign-off run, which failed hold at tt and ff, clock pin slew at tt and one npc.2 spacing
     - +0.039 (sign-off)
     - 0.000
     - -0.014 (sign-off, ff)
     - 0
     - 1 (drc deck)
     - 448,802 (floorplan)
     - routing.rst
   * - U, identifier mend, hold ECO at the fast corner
     - 5cd2853 / 3ce73df
     - hold ECO whose route stopped on DRT-1231 and routed the block again, 62 antenna nets; GDS; views; sign-off run; own checks
     - +0.053 (sign-off)
     - 0.000
     - +0.034 (sign-off, ff)
     - 0
     - 0 (router and drc deck)
     - 448,802 (floorplan)
     - routing.rst
   * - V, hold ECO with diode rounds (release 1.5)
     - 5cd2853 / 7ac9b26
     - run U's folder copied; hold ECO whose route stopped on DRT-1231 and routed the block again, then four diode rounds, 3 antenna nets; GDS; views; sign-off run; own checks
     - +0.052 ns (sign-off)
     - 0.000
     - +0.033 ns (sign-off, ff)
     - 0
     - 0 (router and drc deck)
     - 448,802 (floorplan)
     - routing.rst
