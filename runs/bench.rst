====================
Testbench and mutants
====================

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
all modules and 14 of 20 in control logic. Its survivors were a stuck scan-clock input of a clock mux, a stuck
``scan_out`` bit, a stuck bit of the phase target, a stuck bit of the chirp interval end (only a step of 96
or more reaches it), a stuck bit of the stored replica set and a stuck term of the latency counter. The
testbench then gained a scan-mode section in its ahb run, a phase target with many bits set, and a run with
timing steps of +127 and +128. The second mutation run caught 27 of 30 and 14 of 20, which passes. Its
survivors are:

.. code-block:: text

   all:     u_chirp_nco.next_set[106] stuck at 1
            u_tracker latency count, 'state == POST_RESULT' stuck at 0
            u_chirp_nco.first_q never reset
   control: u_tracker.overrun[5] stuck at 0
            u_rx_capture.run_active_q never reset
            u_chirp_ctrl.chirp_start never reset
            u_ahb_regs coefficient address range check stuck at 1
            u_ahb_regs.pending stuck at 1
            u_fft_engine.pick_valid never reset

These are open: each needs a better test, and the design stays as it is. Coverage (not yet required) reached
the 90% bars of lines and branches in the first run.

After the event stamp and the mixer outputs were clock gated (the commit that gave both units a ``scan_en``
port), the mutation check drew partly new mutants and caught 26 of 30 and 15 of 20, which passes. Its
survivors are the stored replica bit and the latency term above, ``u_rx_capture.tag_q`` and
``u_chirp_nco.first_q`` never reset, and in control logic ``overrun[5]``, ``run_active_q``, ``chirp_start``,
the coefficient address range check and ``pending``. The testbench figures were unchanged
(update_cycles 4780, missed_chirps 0, resume 11,256 and 14,523 cycles).
