====================
Top, third full pass
====================

Run ``top-pass3`` takes ``dpc_top`` at the frozen outline from synthesis on, with the register copies of run top-copies and the two-cycle paths below, on the views of ``mast-pass3`` (the early views with the obstruction over the whole outline).
The flow ran at 8 threads.

Two-cycle paths
===============

Run top-copies left three structures at the head of the global route's worst paths, each a wide select whose sources lie along the spine:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (top-copies, ideal clock, five-iteration global route)
     - Sources
   * - ``u_cfg.increment_read``
     - -169.9 ps
     - the 32 increment fields, each next to its partition's pins
   * - ``u_blend.user_doppler``
     - -126.3 ps
     - the predictions sampled at the slot start
   * - ``u_cfg.read_data``
     - -106.5 ps
     - the eight answer registers next to the partitions

None of the three needs its value in the cycle after its sources change.
The readback word now loads only after an edge that left the fields and the address unchanged, and a top access waits for one such load, so it takes 4 core cycles, or 5 when the pass writes a field in the same cycles.
A partition answer is collected one cycle after its register loads.
The blend's bank needed no change, since ``PAIR_DIFF`` comes at least two edges after any change of the user or the samples.
All three are two-cycle paths in the constraints, each with assertions beside its registers (Testbenches, coverage, mutants, section "Two-cycle paths at the top").
The top's register flops grew from 11,667 to 11,670, still in 30 chains.

First placement and clock tree (top-pass3a)
===========================================

The first placement of this pass was padded by one site either side of every cell, since most markers of top-pass2's first detailed route pass were M2 end-of-line keep-outs and shorts between neighbouring spine cells.
It placed at -78.9 ps (TNS -9,385 ps), and the clock tree stage ended at -122.2 ps (TNS -24,545 ps), against -5.5 ps for top-pass2.
Every one of the worst paths ran from ``core_reset_n_reg`` through the register file's write enables:

.. code-block:: text

   core_reset_n_reg/QN  (408.3, 128.0)       747.3
   wire13913/Y          (318.9, 321.0)      1065.8
   _57082_/Y            (411.9, 322.6)      1161.6   INVx11, the inverted core reset
   wire5290/Y           (403.0, 289.7)      1255.6
   ...
   mast_offset[36]_reg/D                    1688.9   slack -122.2

Global placement had left the core reset's inverter at the north edge, with 785 of its 827 loads in the spine, since the position of one driver hardly changes the length of a net that spans the spine.
Its buffer tree then ran out to the die edge and back.
The global route of that placement ended its ten congestion iterations at an overflow of 128 (M6 58, M2 40, M4 25), gathered where channel 1 meets the spine, among the ``dl_data`` distribution nets; it was stopped there.

After global placement, each driver of more than 64 loads now moves to the median of its loads before legalization (184 drivers on that placement; the inverter moved to (416.6, 159.8) in the spine and ``core_reset_n_reg`` to (376.3, 168.2)).
The pass was started again from global placement.

Placement, clock tree and global route
======================================

With the drivers moved, the placement and the clock tree stage met with room, and the global route stage ended 97 ps better than top-pass2's:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, slow corner)
     - top-pass2
     - top-pass3a
     - top-pass3
   * - placed setup (ideal clock), TNS
     - +10.4 ps, 0
     - -78.9 ps, -9,385 ps
     - +27.7 ps, 0
   * - after the clock tree and its repair: setup, TNS, hold
     - -5.5 ps, -10.2 ps, +5.6 ps
     - -122.2 ps, -24,545 ps, +8.0 ps
     - +11.2 ps, 0, +1.8 ps
   * - global route, overflow after ten congestion iterations
     - 108
     - 128
     - 166 (M6 80, M2 43, M4 35)
   * - global route stage: setup before repair, after the stage
     - -186.1 ps, -185.2 ps
     - -162.9 ps, stopped
     - -243.0 ps, -88.6 ps (TNS -4,699 ps)
   * - global route stage: hold at its end
     - -0.8 ps
     - stopped
     - -1.5 ps (TNS -2.8 ps)
   * - global route stage time (8 threads)
     - 6,383 s
     - stopped
     - 4,948 s
   * - placed cells
     - 66,254 logic, 11,214 flops
     - 67,875 logic, 11,676 flops
     - 67,844 logic, 11,676 flops, SLVT 1.9%

The setup repair of the global route stage took the worst path from -243.0 ps to -72.2 ps (304 endpoints left), and the hold repair and incremental routes after it ended at -88.6 ps.
The two-cycle paths no longer appear among the worst.
The placed top is pictured in ``img/dpc_top_placed.png`` (from ``flow/dpc_top/image.py`` on the detailed placement).
The worst paths of the stage now are:

.. code-block:: text

   u_dl_ingress.skid_count[1]_reg/QN  slot_count[30]_reg/D             -88.55
   u_dl_ingress.skid_count[1]_reg/QN  slot_count[28]_reg/D             -87.97
   ru0_tready (input)                 u_ru_egress0.filled_reg/D        -48.54
   u_ru_egress0.ru_credit_reg/QN      u_ru_egress0.out_data[1][12]_reg/D  -46.66
   scan_in[205] (input)               u_cfg.hold_wdata[26]_reg/SI      -46.80   (clk_cfg chain)

The slot counter's enable comes from the time base's alignment, which the downlink ingress in channel 1 decides, so the path crosses half the spine in one cycle.
A short global route of the clocked database without repair (three iterations, scratch script) showed the increment writes next (``inc_select`` to ``bc_inc``, -92.7 ps before repair), whose 1,024 registers lie along the whole spine.
The register tree reached 778 ps against 250 ps at the partition pins.

The overflow stays where channel 1 meets the spine, among the ``dl_data`` distribution nets, since the downlink pins, their input register and the distribution to the two western columns all pass there.
A variant with the downlink pins and input register moved above the spine, over the north partitions, was placed in a worktree and given a five-iteration global route without repair: it overflowed by 1,525 over the north partitions' M6, where the crossing bus also runs, against 41 for this pass's placement routed alike, and was not taken.
The pass therefore goes to detailed routing with an overflow of 166, left to the detailed router as in top-pass2, whose route of an overflow of 108 reached 2 markers.

Detailed route in two stages
============================

A routed partition can be resumed: a detailed route of ``mast-pass3``'s global route stopped after three passes at 1,565 markers and was saved, and a second ``detailed_route`` on the saved database kept its wires and ended its own first pass at 1,510 markers, where a route from the global route starts at 18,217 (4 threads, 64 and 14 minutes).
The top's detailed route, which took more than six hours in top-pass2, now runs as two saved stages, the first of two passes from the global route and the second going on from its wires.

The first stage ran its two passes at 15 threads in 3,110 s and saved ``11_detail_route_start.odb``.
Its markers fell from 61,667 to 17,677, against 66,582 and 20,275 after the same passes of top-pass2 at 12 threads (about 57 minutes), so the padding took off about a tenth of them:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   1529     79    616     14   1213     15     83
   eolKeepOut           0   3663      0   1149      0   2607      0    303
   Metal Spacing       23    440      0   1506      0    731      0     76

Nearly all of them lie in the spine, and most in its western part:

.. list-table::
   :header-rows: 1

   * - Region
     - Markers after two passes
   * - spine, column 0 (x below 202.6 um)
     - 7,543
   * - spine, column 2
     - 4,686
   * - spine, column 1
     - 2,898
   * - spine, channel 1
     - 1,245
   * - spine, elsewhere
     - 739
   * - outside the spine
     - 566

The spine's western part carries the downlink from its pins to the centre and the distribution back to the two western columns, beside the ingress logic, so the next pass's wiring and logic there are the place to look.

Second detailed route stage
===========================

The second stage (``make dpc_top-route``) goes on from the first stage's wires.
Its first run, with the 64 passes of the partition, was stopped after 27 minutes (its first pass went from 17,677 to 17,113 markers), since top-pass2's single route had spent over two hours on its last 42 to 2 markers without saving.
The stage now stops after 14 passes (``route_rest_iterations``) and leaves what remains to the ECO stage's route.
It ran at 15 threads, for part of the time beside partition runs at 4 to 6 threads, and took 10,604 s.

.. code-block:: text

   markers after each pass: 17113 17113 17113 4140 2702 2351 1880 1571 1334 1128 776 579 444 386 309

The 309 markers left: 131 end-of-line keep-out, 90 shorts, 39 metal spacing, 28 end-of-line spacing, 20 cut spacing, one cut short (``reports/detail_route_rest.drc``).

ECO stage
=========

The ECO stage (``make dpc_top-final``) reads the partition's routed abstract, which was mast-pass4's (``runs/mast_pass5.rst``), and runs the stage's delay cell trade as it stood before the arrivals were computed again after it.
On the extraction of the routed top, timing read far worse than the global route's estimate:

.. list-table::
   :header-rows: 1

   * - Point in the ECO stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - extracted, before any change
     - -184.83 / -56,866 (worst ``u_mast7/dl_data[497]``)
     - -36.86 / -11,159
   * - after the delay cell trade (220 cells, 290 steps)
     - -184.83
     - -36.86
   * - after repair_design (272 buffers, 12 resized) and setup repair (1,356 resized, 11 cloned)
     - -114.34 / -21,725 (worst ``bc_inc[702]_reg/D``, 521 endpoints)
     -
   * - after hold repair (1,005 delay cells)
     -
     - -18.87 / -132 (worst ``u_ub_pipe.stage_data[375]_reg/D``)

The stage's route then stopped at its start on two of ``u_mast1``'s pins with no access point (DRT-1231): ``srs_data[8]`` and ``srs_data[56]``, both 24 nm wide M5 pins on the partition's south edge, whose abstract obstructs the whole outline on every layer, so they can only be reached on M5 from outside.
The stage now reads such pins from its log, tears up their nets' wires and routes again, up to three times.
The failed route had already dropped the design's wires from the database, so the second attempt began as a route from the global route's guides: 66,406 markers after its first pass and 20,174 after its second.
It stopped after its 13 passes (``route_eco_iterations`` 12, counted from 0) with 357 markers: 141 end-of-line keep-out, 107 shorts, 44 metal spacing, 34 end-of-line spacing, 15 rechecks, 14 cut spacing, 2 cut shorts (``reports/eco_route.drc``).
The stage took 9,848 s at 10 threads, beside partition runs at 5 threads.

.. code-block:: text

   markers after each pass: 66406 20174 18037 4721 2813 2305 1906 1607 1445 1089 575 389 357

The stage's database is not what its inputs now describe: it read mast-pass4's routed abstract and the delay cell trade before its arrivals were computed again, so its stamp was removed and the next make builds the stage again.

Final database and GDS
======================

The final stage stopped first on ``check_placement``: 59 cells within the one-site placement padding of a neighbour, left by the ECO stage's incremental legalization of its 1,277 new cells.
Padding is room that the placer keeps, not a rule of the layout, so the final stage now clears it before the check, which then passed.
The final stage took 182 s and the GDS 24 s at 15 threads; the GDS holds mast-pass6's partition.
Flow's own timing on its extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS (ps)
     - -116.37 / -20,948
   * - worst setup paths
     - ``inc_select[3]_reg`` to ``bc_inc[556]_reg/D`` and its neighbours (-116.4 to -102.5 ps); ``u_ub_pipe.stage_data[349]_reg`` to ``ub_out_data[349]_reg/D`` (-106.6 ps)
   * - scan shift, worst (ps)
     - ``scan_in[205]`` to ``u_cfg.hold_wdata[26]_reg/SI`` -85.1 (flow's port budgets)
   * - hold WNS (ps)
     - -6.26
   * - utilization
     - 83% (219,173 um2, partitions counted)

``scripts/check_top_floorplan.py`` on the final database: 0 misses; die 815.40 x 326.16 um (2.500), channels 11.664 um, crossing bus stages 512 flops in the first and third channels with none outside, SLVT share 4.5% (3,325 of 73,875 cells) with no SLVT flop, pins east 514, north 288, south 566, west 1,051.

.. image:: img/dpc_top_routed.png


First whole sign-off run
========================

The sign-off command (``signoff run signoff/dpc_top.toml -j 12 --record``) was started on these files at the end of this working period, with mast-pass6's partition as its macro.
These checks had ended when this record was written (``signoff_top3`` log, times from the run's start); ``drc`` and ``levels`` had not.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, bench, grid, equiv, design, coverage, gatesim, parasitics, corners, macros, power, mutants, exceptions, constrained, sdc, rtl
     - pass
   * - clocks
     - fail: port skew of ``clk_core`` 174.7 ps at SS against 50 ps (477 of 2,252 port registers over, the RU egress output registers latest at 861 ps against a mean of 686 ps); clock slew 291.6 ps on one pin, ``u_ru_egress1.out_data[1][28]_reg/CLK``
   * - crossings
     - fail: 90 crossings with no ``[[crossing]]`` entry (reset inputs into their synchronizers, the configuration port's request and acknowledge levels, its hold to access registers)
   * - electrical
     - fail: slew over 320 ps on 224 pins at SS (worst 673 ps at ``_70892_/A``), in both modes
   * - slack
     - fail: setup func SS -116.4 ps (``inc_select[3]_reg`` to ``bc_inc[556]_reg/D``, 401 of 29,735 endpoints, 20.54 ns in all); output setup -8.9 ps (``u_ru_egress5.shown_reg`` to ``ru5_tdata[11]``); hold -0.3 ps at SS and -13.1 ps at FF (60 endpoints, ``srs_data[63]`` to ``u_srs_ingress.input_data[63]_reg/D``); shift mode setup -2.02 ns on ``scan_in[205]`` to ``u_cfg.hold_wdata[26]_reg/SI`` and output setup -1.53 ns to ``scan_out[205]``
   * - ir
     - fail: static drop 16.4% on VDD (114 mV at ``u_mast7``) and 24.7% on VSS (173 mV), against 2%, fed at the 315 bump points
   * - routing
     - fail: 23 of 27 items, the router's markers by rule and layer; those listed lie around x = 200 um, y = 157 to 177 um, where the spine meets the first channel
   * - lvs
     - fail: 57 shorts, among them VDD and VSS to signal nets, where the 357 router markers lie

.. code-block:: text

   FAIL  slack        22 of 36 items passed, 611 s
           fail setup/func/SS: -0.11637 ns (at least 0), inc_select[3]_reg/QN to bc_inc[556]_reg/D; 401 of 29735 endpoints miss, by 20.54 ns in all
   FAIL  ir           0 of 2 items passed, 915 s
           fail drop/VDD: 16.352 % (at most 2), 114 mV at u_mast7 (661.033, 85.606)
           fail drop/VSS: 24.729 % (at most 2), 173 mV at wire6348 (471.15, 144.72)
   FAIL  lvs          6 of 7 items passed, 1317 s
           fail shorts: 57 shorts: VDD to _04168_ to _04199_ to _09437_, VSS to dl_data[105] to dl_data[285] to dl_data[405], ...

The top's grid is the first thing that this run puts in question: a drop of 16 to 25% is not a matter of closure but of the grid's straps and their connection to the bumps and the partitions.

Open
====

- Why the two pins have no access point in the ECO session when the first route reached them; a route that fails on DRT-1231 loses every wire, so the stage's retry costs a full route.
- The extracted setup of -184.8 ps against -88.6 ps at global route, not analysed yet: the worst endpoint before the repairs is a partition's downlink input (``u_mast7/dl_data[497]``), timed against the routed partition's views where the global route used the clock tree stage's, and after them an increment write (``bc_inc[702]``).
- The top's first sign-off run: IR drop of 16.4% and 24.7%, 57 shorts, 224 slew misses, port skew of 175 ps at the RU egress registers, the crossing entries, the shift-mode scan port paths of -2 ns, hold at FF; its remaining checks had not ended. Flat timing and its bad input, and top scan shift on the final database: not done.
- The increment writes (``inc_select`` to ``bc_inc``) and the crossing bus's last stage (``u_ub_pipe.stage_data`` to ``ub_out_data``) are the worst paths on the final database.

