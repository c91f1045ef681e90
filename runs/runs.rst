=====================
grafton-csync runs
=====================

Each run that decided something is listed in the following table, with its record. Timing is at
ss_100C_1v60 with ideal clocks, 5% derates and the specification's uncertainty. Overflow and DRC count are
blank until the design is routed. Area is the standard-cell area without the macros.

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
