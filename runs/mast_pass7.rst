=================================================
Partition, seventh pass: clock gate Vt and sign-off
=================================================

Run ``mast-pass7`` went on from mast-pass6's ECO database (``13_eco.odb``) through ``14_trim``, the final database, GDS and abstracts, at 3 threads, and was recorded by the sign-off command (``runs/signoff.csv``).
Its sign-off run ends in SIGNOFF PASS with 28 checks passed and none open.
It was built at commit 8be3d6c; the parasitic estimate that the ECO and trim stages gained afterwards (``runs/top_pass4.rst``) changes both stages' inputs, so the next ``make`` builds the partition again from ``13_eco``.

The clock gate's enable
=======================

mast-pass6's one miss was setup at SS on ``dl_valid`` into the enable of ``u_dl_ingress.g_buffer[0].u_buffer_gate.u_icg`` (-5.9 ps at sign-off, +4.9 ps in the flow's timing).
The path is the input buffer and one OA211x2 of 106 ps, which is the only size of that cell and already SLVT, into a gate clocked at 159 ps, while the port budget counts from a register clocked at 336 ps.
Setup repair had left it.
Three changes were tried on mast-pass6's final database with its extraction (flow's timing):

.. list-table::
   :header-rows: 1

   * - Trial
     - Enable, buffer 0
     - Enable, buffer 1
     - Hold into the gated bank
   * - mast-pass6 (ICGx1, RVT)
     - +4.9 ps
     - +11.5 ps
     - +6.7 ps
   * - ICGx1 LVT (SLVT gives the same)
     - +18.4 ps
     - +29.3 ps
     - +10.1 ps
   * - ICGx2 or ICGx3 LVT
     - +18.4 and +18.2 ps
     - +26.6 and +27.7 ps
     - +11.3 and +10.3 ps
   * - BUFx2 in front of the gate's clock
     - +24.0 ps
     - +30.5 ps
     - -3.6 ps, and 448 delay cells to repair it

The LVT gate's setup time at the enable is 44.5 ps against 58.0 ps, and its faster clock to output moves the gated bank earlier, which helps hold into it.
Since the flavours share one layout, the swap needs neither legalization nor new wires.
The trim stage now swaps each clock gate whose enable lies below the setup margin (30 ps) to its LVT flavour (``flow/common/gate_swap.tcl``).
The earlier bank then costs hold on the paths out of it (``u_delay_line1.command_address[3]_reg/D`` fell to +5.2 ps against the 8 ps margin), so hold is repaired after the swap and the new cells are legalized.

A faulty first run
==================

The first trim run of this pass put 10 hold cells in, and the placer left four of them, which sat on free sites already, in the repair's R0 orientation in mirrored rows.
Their rails then crossed the row's supplies: the sign-off run failed ``grid`` (8 pins and shapes cut off) and ``lvs`` (2 shorts of VDD to VSS, 2 opens at ``hold14168``), and was stopped.
The trim stage now turns every cell that its repair added to its row's orientation before routing (4 cells in the second run).
Top-pass4's first final database was checked for the same fault with a short OpenDB script: none of its 322,303 placed cells lies against its row's orientation.

Results
=======

The trim stage traded 81 delay cells 151 steps down, swapped both downlink buffer gates, put 10 hold cells in, moved 3 cells, routed 139 nets again to 0 markers, and took 3,145 s at 3 threads.
The flow's final timing read setup +15.4 ps and hold -4.8 ps (``scan_in[11]`` into ``dl_credit_reg/SI``, which every hold repair leaves).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - mast-pass6
     - mast-pass7
   * - setup at SS
     - -5.9 ps (``dl_valid`` to buffer gate 0's enable)
     - +10.2 ps (the same path)
   * - setup at TT
     - +83.3 ps
     - +92.5 ps
   * - hold at SS
     - +1.3 ps
     - +0.7 ps (``scan_in[11]`` to ``dl_credit_reg/SI``)
   * - port skew at SS
     - 25.0 ps
     - 30.1 ps, 0 of 1,489 port registers over 50 ps
   * - clock slew at TT
     - 53.5 ps
     - 53.5 ps
   * - static IR drop
     - 0.50%
     - 0.48% VDD, 0.50% VSS
   * - power (workload, TT)
     - 40.2 mW
     - 40.2 mW
   * - drc, lvs, routing, rtl, mutants
     - pass
     - pass
   * - verdict
     - OPEN (slack)
     - PASS, 28 checks

The own checks on the final database: ``scripts/check_floorplan.py`` reads 52.1% utilization (13,370 of 25,665 um2, target 53%), an SLVT share of 13.4% with no SLVT flop, six SRAMs with their pins to the west, 22 chains of at most 369 flops on ``clk_core``, and 0 misses; ``scripts/scan_shift.sh dpc_mast`` passes every chain (22 chains, 8,109 flops, 433 cycles, 52 s).

Open
====

- Setup at SS is met by 10.2 ps at sign-off and 15.4 ps in the flow's timing, short of the 30 ps that the frozen design keeps for the kit update.
- Hold at SS is met by 0.7 ps on one scan input; the flow reads it at -4.8 ps and its hold repair does not mend it.
- The partition has not been built with the ECO stage's parasitic estimate.
