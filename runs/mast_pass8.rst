=====================================================
Partition, eighth pass: rebuilt from a clean checkout
=====================================================

Run ``mast-pass8`` built the partition from an empty build folder with ``make dpc_mast-final dpc_mast-abstract MAST_THREADS=8`` at commit 677f342 (the RTL with the ingress and prediction mends, and the partition SDC with its slew limit), and was recorded by a whole sign-off run (``signoff run signoff/dpc_mast.toml -j 4 --record``).

The rebuild
===========

The trim stage reads its long-net limit from ``set_max_transition`` on the design in the level's SDC, and the partition's SDC had none, so a clean ``make dpc_mast-final`` stopped in ``14_trim`` with "trim: no set_max_transition on the design".
The partition's SDC now states the cells' own 320 ps limit, which its sign-off already judged from Liberty, and the stage found no net above 288 ps (320 ps less the 10% slew margin).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Flow's timing after it (setup, hold)
   * - synthesis to pins
     - 117 s
     -
   * - ``6_global_place`` to ``9_detail_place``
     - 496 s
     -
   * - ``10_cts``
     - 99 s
     - -25.0 ps, +7.8 ps (3,785 hold cells)
   * - ``11_global_route``
     - 511 s
     - -30.3 ps, +1.7 ps (500 hold cells)
   * - ``12_detail_route``
     - 2,942 s
     - -24.9 ps, -11.5 ps on the extraction
   * - ``13_eco``
     - 4,568 s
     - -3.7 ps, +5.2 ps on the estimate (83 hold cells), 0 markers
   * - ``14_trim``
     - 1,198 s
     - +23.0 ps, +0.8 ps on the estimate, 0 markers
   * - ``final``, ``gds``, abstracts
     - 181 s
     - +23.5 ps, -4.0 ps on the extraction

The ECO stage's route stopped on DRT-1231 in the second pass of its first two attempts, first at ``active_inc[97]_reg/SI`` and ``u_doppler_est.norm_im[0][19]_reg/D``, then at ``u_srs_corr.high_im[0][3]_reg/D``.
Each time the route was started again in a new process from the kept repaired database with the stopping pins' nets torn up, and the third attempt went from 1,673 markers to 0 in 31 passes (1,673, 421, 356, 64, then 55 to 16 over the next 12, mostly M5 end-of-line and spacing markers, then 28 to 4 and 0).
The three attempts took most of the stage's 4,568 s; what makes the router lose those pins' access points is not known.

The trim stage swapped both downlink buffer gates to LVT (enables +15.1 to +32.9 ps and +11.0 to +23.0 ps), traded four delay cells, and put 14 hold cells in.
Its hold repair stopped at +0.76 ps against the 8 ps margin (RSZ-0064) on ``dl_stream`` into the buffer banks, which the flow's final extraction reads at -4.0 ps and sign-off at +2.9 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - mast-pass7
     - mast-pass8
   * - setup at SS
     - +10.2 ps (``dl_valid`` to buffer gate 0's enable)
     - +15.5 ps (``dl_valid`` to buffer gate 1's enable)
   * - setup at TT
     - +92.5 ps
     - +97.5 ps
   * - hold at SS
     - +0.7 ps (``scan_in[11]`` to ``dl_credit_reg/SI``)
     - +2.9 ps (``dl_stream[2]`` to ``u_dl_ingress.buffer_stream[2]_reg``; FF +3.8 ps)
   * - port skew at SS
     - 30.1 ps, 0 of 1,489 port registers over 50 ps
     - 25.8 ps, 0 of 1,493 over
   * - clock slew at TT
     - 53.5 ps
     - 32.0 ps
   * - static IR drop
     - 0.48% VDD, 0.50% VSS
     - 0.42% VDD, 0.50% VSS
   * - power (workload, TT)
     - 40.2 mW
     - 40.3 mW
   * - cell area
     - 8,966.2 um2
     - 9,074.4 um2
   * - lines, branches
     - 99.4%, 97.6%
     - 99.4% (897 of 902), 97.6% (409 of 419)
   * - mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - drc, lvs, routing, rtl, equiv, gatesim
     - pass
     - pass
   * - verdict
     - PASS, 28 checks
     - PASS, 28 checks

The five mutant survivors are those that the testbench and mutant record lists as equivalent (8, 29 and 110), with two renumbered in this draw: 103 (``innovation`` loaded in every state except ``GAIN_SETUP0``, 102 before) and 109 (delay line 0's read data loaded in every cycle, 108 before).

The own checks on the final database: ``scripts/check_floorplan.py`` reads 52.5% utilization (13,479 of 25,665 um2), an SLVT share of 13.3% (8,698 of 65,275 cells) with no SLVT flop, six SRAMs with their pins to the west, 22 chains of at most 369 flops on ``clk_core``, and 0 misses; ``scripts/scan_shift.sh dpc_mast`` passes every chain (22 chains, 8,117 flops, 433 cycles, 108 s on one CPU).
The picture of the routed partition is ``img/dpc_mast_routed_pass8.png``.

Open
====

- Setup at SS is met by 15.5 ps at sign-off (23.5 ps in the flow's timing), short of the 30 ps that the frozen design keeps for the kit update. The path is ``dl_valid`` into a buffer gate's enable, whose clock pin is reached at about 142 ps against the 336 ps mean arrival from which the port budget counts.
- The flow's final timing reads hold at -4.0 ps on ``dl_stream[2]``, which sign-off reads at +2.9 ps; the trim stage's hold repair leaves it short of its margin.
- The ECO route's DRT-1231 stops are not explained.
