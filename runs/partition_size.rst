=====================================
Partition size, LANES and outline
=====================================

The first synthesis of the full partition at ``LANES`` = 2 gave 68,074 logic cells after placement, against the estimate of 28,000.
The generic count by unit (Yosys, before mapping) showed where the cells go.

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
   * - ``mast_srs_corr``
     - 20,225
   * - ``mast_kalman``
     - 11,979
   * - ``mast_layer_sum``
     - 6,184
   * - ``mast_doppler_est``
     - 3,535
   * - two ``mast_derot_lane`` with their CORDIC stages
     - about 13,900
   * - the rest
     - about 20,000

The SRS correlator takes one 64-bit word per cycle, which needs eight 16 x 16 products per cycle, and the Kalman filter carries its divider and partial-product pipeline.
No lane count comes near 28,000, so ``LANES`` was set to 1, the value nearest the estimate, which runs the single lane at 98.3% load.
The count then fell to 61,010 logic cells (59,501 at synthesis), and the estimate of the plan is corrected to this figure.
It stays below the sign-off size bar of 1.5 times the locked 56,000, but above the plan's own ceiling of 56,000, which is listed as open.

At the planned outline of 146 x 109 um, global placement stopped.

::

    [ERROR GPL-0301] Utilization 116 % exceeds 100%.

The outline was derived again from the measured area, at 53% over cells, taps and macros, and rounded to whole sites and M5 tracks: 187.488 x 133.92 um.
The placed partition reads 51% (12,759 of 25,007 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - logic cells after placement
     - 68,074
     - 61,010
   * - flops
     - 9,005
     - 7,975
   * - SLVT share
     - 11.4%
     - 11.0%
   * - placed WNS at SS
     - +0.9 ps
     - +28.7 ps
   * - utilization
     - 53% (187.5 x 140.4 um)
     - 51% (187.5 x 133.9 um)

The 7,975 flops do not fit 13 chains of 400, so the partition ports were widened to 22 chains (at most 363 flops each) and the top to 28 chains of its own (10,427 flops).
A trial global route on M2 to M5 had no overflow, and with its parasitics the placed WNS fell to -13.9 ps (TNS -82 ps), so the 30 ps margin for the kit update is not yet held.
Clock tree, routing and the sign-off timing were not run.
The picture ``img/dpc_mast_placed.png`` was made by ``make dpc_mast-image`` and reduced in size.
