===========================================================
Partition, fourth to sixth passes: delay cell trade and trim
===========================================================

Runs ``mast-pass4`` and ``mast-pass5`` rebuilt ``dpc_mast`` from mast-pass3's routed database (``12_detail_route.odb``), through the ECO stage, the final database, GDS and the abstracts.
They aim at mast-pass3's one sign-off miss, setup -7.5 ps on ``dl_data[414]`` to ``u_dl_ingress.buffer_data[926]_reg/D``, whose path carries two HB4 delay cells (about 123 ps each at SS) where the fast corner needs about 14 ps of delay.
The flow ran at 4 threads (mast-pass4) and 5 threads (mast-pass5), beside the top's detailed route.
Neither was taken through the sign-off command: both left the path short of the margin in the flow's own timing, as below.
The figures are the flow's own (stage logs ``13_eco``, ``final``, report ``final.endpoints.txt``).

The trade
=========

``flow/common/hold_trim.tcl`` walks the setup paths below twice the setup margin (60 ps) and steps each delay cell on them down one size at a time, as long as its output keeps a hold slack of 8 ps and gains setup slack.
The ECO stage now runs it on the extracted timing, before any repair.

A trial of the same script after the repairs (recorded in ``runs/mast_pass3.rst``) had read -1,075.75 ps.
That figure came back in mast-pass5, and a session of its own on mast-pass3's routed partition showed its cause: after the trades and their reversals, ``report_worst_slack`` read -1,075.75 ps and ``report_tns`` the same, while ``report_checks`` found no path below -100 ps in any corner; after ``sta::arrivals_invalid`` the worst setup read +5.46 ps.
It was a stale incremental arrival, not a path, and the trade now ends by invalidating the arrivals.

.. list-table::
   :header-rows: 1

   * - Run
     - Trade in the ECO stage
     - ECO stage
     - Final database (flow's timing)
   * - mast-pass4
     - 500 paths: 602 cells, 1,024 steps; worst setup -1.07 to +5.46 ps, hold -12.87 ps unchanged
     - 113 hold buffers; route to 0 markers; 3,269 s
     - setup +4.87 ps (``dl_valid`` to a buffer clock gate), ``dl_data[414]`` +6.00 ps with both HB4 cells; hold -8.54 ps
   * - mast-pass5
     - 5,000 endpoints: 616 cells, 1,044 steps; worst setup +5.46 ps after the arrivals were computed again
     - 113 hold buffers; route to 0 markers; 3,324 s
     - setup +4.85 ps, ``dl_data[414]`` +5.96 ps with both HB4 cells; hold -8.54 ps

The first run of mast-pass4 ended at its last line with ``can't read "route_eco_iterations"``: ``eco.tcl`` had been edited while the stage ran, and OpenROAD reads its script as it goes, so the stage's database was lost and the stage was run again.

Why the trade in the ECO stage missed the path
==============================================

On mast-pass5's final database, in a session of its own with the extraction read per corner, 131 setup paths lie below 60 ps, and the trade took 81 cells 151 steps down: ``dl_data[414]`` went from +5.96 to +141.24 ps, and the worst setup stayed at +4.85 ps, on ``dl_valid`` into ``u_dl_ingress.g_buffer[0].u_buffer_gate.u_icg/ENA``, a path with no delay cell.
The downlink input paths lose their slack in the ECO stage's own route (27 ps on ``dl_data[414]`` in mast-pass3), after the trade has looked at them.

So the partition got a stage of its own after the ECO stage, ``14_trim`` (``flow/common/trim.tcl``): the trade on the routed and extracted ECO database, then the wires of the traded cells' nets torn up and routed again.
A smaller delay cell keeps its origin and lies inside the old cell's sites, so nothing is legalized.

Sixth pass: the trim stage
==========================

Run ``mast-pass6`` went on from mast-pass5's ECO database through ``14_trim``, the final database, GDS and abstracts, at 5 threads, and was recorded by the sign-off command (``runs/signoff.csv``).
The trim stage traded 81 delay cells 151 steps down (68 cells changed), routed the 111 nets of the changed cells again to 0 markers, and took 1,894 s.
The flow's final timing read setup +4.88 ps and hold -8.70 ps; the downlink data inputs left the list of the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - mast-pass3
     - mast-pass6
   * - setup slack, func SS / TT / FF (ps)
     - -7.5 / +87.0 / +137.7
     - -5.9 / +83.3 / +134.1
   * - endpoints below 0 at SS
     - 3 (``dl_data[414]`` and others)
     - 1 (``dl_valid`` into ``u_dl_ingress.g_buffer[0].u_buffer_gate.u_icg/ENA``)
   * - hold slack, worst (ps)
     - +1.4 (SS, ``scan_in[11]``)
     - +1.3 (SS, ``scan_in[11]`` to ``dl_credit_reg/SI``)
   * - port skew at SS (ps)
     - 25.2
     - 25.0
   * - clock slew (ps)
     - 53.5
     - 53.5
   * - static IR drop
     - 0.48% / 0.50%
     - 0.50% (3.5 mV)
   * - power (workload, TT, mW)
     - 40.3
     - 40.2
   * - checks passed / open
     - 27 / slack
     - 27 / slack

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 367 s
           fail setup/func/SS: -0.005877 ns (at least 0), dl_valid to u_dl_ingress.g_buffer[0].u_buffer_gate.u_icg/ENA; 1 of 16714 endpoints miss, by 0.005877 ns in all
   SIGNOFF OPEN dpc_mast (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one miss runs from the input port through its input buffer and one OA211x2 (106 ps, 7.05 fF) to the enable of a buffer clock gate whose clock arrives at 159 ps, while the port budget counts from a register clocked at 336 ps; the gate's setup time is 58 ps.
No delay cell lies on it, and the ECO stage's setup repair did not improve it.

Open
====

- ``dl_valid`` into the first buffer clock gate misses by 5.9 ps at sign-off (mast-pass6), the second reads +11.47 ps in the flow's timing; the fix lies in the port budget or in the gate's placement and clock, not in delay cells.
- Hold -8.70 ps in the flow's final timing, on ``scan_in[11]`` to ``dl_credit_reg/SI``, as in mast-pass3; the sign-off command, with its own port budgets, reads +1.3 ps there (mast-pass6).
