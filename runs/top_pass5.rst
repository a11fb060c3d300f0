==================
Top, fifth pass
==================

Run ``top-pass5`` takes ``dpc_top`` from synthesis to its global route stage, and its first detailed route stage was running at the end of the working period.
It runs at 3 threads up to the global route stage and at 6 threads from the detailed route on, on the views of the routed partition mast-pass7.
Against top-pass4 it changes four things, each called for by a report of top-pass4:

- the time base registers the compare of the air index with its last value for the slot counter's enable (``air[13]`` to ``slot_count[31]``, -32.1 ps after top-pass4's clock tree and -63.5 ps on its global route);
- the 560 RU egress registers are lined up in the spine's top rows below their pins, in place of the north strip (top-pass4's port skew, 287 of 2,255 port registers beyond 50 ps; a trial on top-pass4's placement took them from 271 to 40);
- every stage reads the routed partition's views, since the clock tree stage's views were up to 73.5 ps looser at the downlink inputs (runs/top_pass4.rst);
- the ECO stage estimates from placement the nets that its repairs add (top-pass4's final database, -195.9 ps behind undersized repair buffers).

Figures
=======

Flow's timing at SS (placement parasitics up to the clock tree, global route parasitics after it):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-pass4
     - top-pass5
   * - repair, then detailed placement (ideal clock)
     - not recorded here
     - +28.6 ps, +30.4 ps
   * - clock tree, before and after repair
     - -32.1 ps after repair (``slot_count[31]``), hold +12.5 ps
     - -52.2 ps before, -1.7 ps after; hold +13.2 ps (1,497 hold cells)
   * - port registers beyond 50 ps after the tree, SS and FF
     - 271 of 2,199 at SS
     - 121 and 40 of 2,204 (from -19.4 to +57.7 ps at SS), no leaf padded
   * - global route: overflow
     - 0
     - 0 (M4 48.4%, M2 43.4% of their resources)
   * - global route: setup before and after repair
     - -63.5 ps after repair (``slot_count[31]``), TNS -1,070 ps
     - -108.7 ps before, -20.0 ps after (TNS -353.7 ps); ``slot_count[31]`` at -14.7 ps after the setup repair
   * - global route: hold after repair
     - +2.0 ps (588 hold cells)
     - -13.0 ps, TNS -14.0 ps (220 hold cells; ``u_srs_ingress.input_data[11]_reg/D`` and the other SRS inputs left)
   * - global route stage time
     - 1,095 s at 12 threads
     - 1,144 s at 3 threads

The slot counter is still the worst endpoint after the global route stage's setup repair, at -14.7 ps in place of -63.5 ps; the flag takes the compare off the path, and what is left is the counter's own 32-bit increment where the register sits.
The SRS input registers keep a hold miss of up to -13 ps against the 15 ps margin after the global route stage: their input budget's minimum delay counts from the mean clock arrival while their registers are clocked after it, as in top-pass3's sign-off run (-13.1 ps at FF); top-pass4's ECO stage mended them.

Detailed route
==============

The detailed route ran at 12 threads from the global route stage's database (an earlier start of its first stage at 6 threads did not finish).

.. list-table::
   :header-rows: 1

   * - Stage
     - Router markers after each pass
     - Time
   * - first stage (passes 0 and 1)
     - 36,278, 11,222
     - 2,881 s
   * - second stage (from the first stage's wires)
     - 11,264, 11,264, 11,264, 1,553, 695, 443, 259, 134, 34, 17, 6, 6, 0
     - 3,848 s

Wire length 1,926,300 um, 1,055,168 vias.
The second stage's first three passes leave the count as it is: on a database that already has wires the router routes only the nets without wires in its first three passes (its incremental mode), and turns to the markers from the fourth on.

ECO stage
=========

On the extraction of the routed database (before any repair): setup -125.8 ps at SS (``mast_srs_data[211]_reg/D``), hold -24.4 ps; port registers from -55.2 to +86.8 ps of the mean clock arrival at SS (241 of 2,204 beyond 50 ps) and -36.5 to +69.8 ps at FF (143 beyond); register clock pins above 55 ps at SS: ``u_cfg.partition_data[1][24]_reg/CLK`` (118.8 ps) and ``ub_out_data[160]_reg/CLK`` (182.6 ps).
The delay cell trade took 143 cells 58 steps down, and the early-leaf padding added 29 buffers.

Five tries of the stage were needed; each change is in the stage's scripts:

- First try: the late port-register leaves were given the next buffer size up (ten leaves). It left the latest port register at +87.2 ps against +86.8 ps, unlike a trial on the global route estimate (243 to 1 beyond 50 ps), and the setup repair then stopped on its first pass with GRT-0703 (no routing segment reaches the pin position). The step was taken out.
- Second and third tries, and trials on the same database with the stage's clock-slew buffers placed before the repairs, after them and left out: the setup repair stopped with GRT-0703 in each, in one trial after 1,912 of its iterations (-43.6 ps then); the clock-slew buffers now come after the hold repair.
- Fourth try: the setup repair without buffering stopped with GRT-0703 too; the sizing moves alone (VT swap, size up, pin swap) ran, 154 cells resized, setup -7.3 ps on the extraction with the estimate for changed nets. Hold repair: 14 hold buffers and 12 resized cells; its own table went from -40.5 ps (TNS -2,441 ps, 1,231 endpoints) to -20.0 ps (TNS -127.1 ps, ``u_srs_ingress.input_data[12]_reg/D``), with RSZ-0064 (not all within the 15 ps margin). The route stopped on DRT-1231 at ``u_mast5/dl_data[63]``; run again in the same session after that net was torn up, it ended its first pass with 86,597 markers, as top-pass4's second ECO stage had (82,550 after the same kind of stop, against 61,488 and then 9,514 in its first ECO stage, which never stopped). It was stopped.
- Fifth try: the route runs in a process of its own from the saved repaired database, and is started afresh in a new process after a DRT-1231 tear-up. It stopped on DRT-1231 at the same pin about 15 minutes in, and the new process's route went 49,293, 18,071, 15,493 (the first three passes, in the router's incremental mode), then 4,365, 2,663, 1,965, 1,553, 1,168, 883, 631, 238, 134 and 23 markers after its 12 passes; the second bounded route (a second call in the same process) stayed between 46 and 23 and ended at 23, its first three passes taking about 18 minutes each. Stage time 10,371 s at 12 threads (all five tries' repairs are the same; only this try's route counts). Wire length 1,932,902 um.

Trials on the same routed database after the fifth try: renewing the global routes between the design repair and the setup repair did not stop GRT-0703; ``repair_timing -skip_buffer_removal`` ran to its end, -125.8 to +5.2 ps on the extraction with the estimate (against -7.3 ps from the sizing moves alone). The ECO stage now tries that first. The fifth try's final database shows why buffer removal matters: the delay cell ``hold25711``, connected in the routed database, is left with no connections in the repaired one.

Final database and sign-off
===========================

The flow's final timing (its own extraction): setup -77.5 ps at SS (TNS -10,802.6 ps), hold -4.4 ps.
A whole sign-off run, not recorded (``--out build/signoff/dpc_top.p5``, 14 jobs), read top-pass5's final database and GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - top-pass5
     - top-pass4 (recorded run)
   * - slack
     - setup -77.5 ps at SS on 558 of 30,331 endpoints (``u_srs_ingress.input_data[12]_reg`` to ``mast_srs_data[204]_reg``); outputs -33.2 ps on 14; hold -34.1 ps at FF and -19.2 ps at TT on the SRS inputs (36 endpoints at FF)
     - setup -148.3 ps, outputs -94.6 ps, hold +3.7 ps
   * - electrical
     - 56 pins over the slew limit at SS, worst 482.4 ps at ``wire12979/A``
     - 408 pins
   * - clocks
     - port skew 90.4 ps at SS (205 of 2,257 over), 78.6 ps at TT, 71.6 ps at FF, the latest the SRS input registers; clock slew passes
     - port skew 79.5 ps; clock slew 101.8 ps at 3 pins
   * - routing, lvs
     - pass (the pending rows of top-pass4 had nothing left under them)
     - 12 markers, 4 shorts; 3 LVS shorts
   * - structure
     - one undriven pin, ``hold25711.A`` (above)
     - pass
   * - drc
     - pass (2,608 s; the deck on 542 of 2,706 windows)
     - pass
   * - ir, grid, crossings, gatesim, equiv, rtl, sdc, exceptions, power, corners, mutants, bench, coverage, levels, goals
     - pass
     - pass
   * - record
     - fails, as the run was not recorded: setup, hold and excepted endpoints differ from top-pass4's recorded figures
     - pass

The run ends SIGNOFF FAIL: 23 checks pass; structure, routing and lvs fail (routing and lvs only on their stale pending rows, since removed), record fails; slack, clocks and electrical are open.

The 23 router markers left by the ECO route (metal spacing, end-of-line keep-outs and 3 shorts, 20 of them at x = 416 to 455 um, y = 147.9 to 152.0 um, the spot where top-pass4's ECO route left its 12) did not fail the routing check, which finds nothing failing, and LVS passes; why the router's markers and the check differ is not traced.
The SRS input registers are both the latest port registers and the hold misses: their clock arrives after the mean from which their input budget counts.

Own checks on the final database: ``scripts/check_top_floorplan.py`` 0 misses (die 815.40 x 326.16 um, channels 11.664 um, pins east 514, north 288, south 570, west 1,051, both crossing bus stages in their channels, SLVT 5.2% of 80,294 cells, no SLVT flop); ``scripts/scan_shift.sh dpc_top`` passes, 208 chains over 76,840 flops (360 s). Flat timing of top-pass5 was not run.

Sixth ECO stage
===============

The ECO stage ran again from the routed database with the setup repair without buffer removal first (12 threads, 11,594 s).
Its start was the same as in the fifth try (setup -125.8 ps, hold -24.4 ps, 29 padding buffers).
The design repair found 594 slew misses (547 buffers); the setup repair ran to its end without GRT-0703, 1,606 endpoints, +5.2 ps on the extraction with the estimate for changed nets (34 buffers, 1,226 cells resized, 1,115 of them to another Vt, 1 clone); the hold repair left -20.0 ps at the SRS inputs (15 hold cells); two register clock pins got a buffer of their own.
The route stopped once more on DRT-1231 at ``u_mast5/dl_data[63]`` 14 minutes into its first pass, as in the fourth and fifth tries, and its new process went 55,558, 18,589, 15,638, 4,217, 2,425 ... 88, 52 markers in 13 passes; the second bounded route went to 104 and ended at 55.
That pin is an M5 pin on the partition's top edge (x = 428.7 um, y = 143.4 um), under the spine's densest columns: between x = 320 and 460 um the spine (y = 140 to 156 um) holds 155 to 180 um2 of cells in each 20 um column, about half of it, mostly BUFx16f wire buffers of the downlink data nets that run along it to the partitions; the markers of this route and of top-pass4's lie in the same columns (x = 360 to 440 um).

The final database (flow's extraction): setup -66.65 ps at SS (TNS -10,183.4 ps), hold -4.42 ps (``srs_data[12]``).
A sign-off run of slack, clocks, electrical and structure on it (``--only``, not recorded, ``--out build/signoff/dpc_top.p5e6``):

- slack: setup -66.7 ps at SS on 571 of 30,331 endpoints, worst ``core_reset_n_reg`` to ``mast_position[222]_reg`` (a reset fanout into the spine's registers, +5.2 ps on the ECO stage's estimate); outputs -21.9 ps on 10 (``u_ru_egress4.shown_reg`` to ``ru4_tdata[18]``); hold -33.6 ps at FF on 46 endpoints and -19.2 ps at TT, the SRS inputs (``srs_data[12]``);
- electrical: 60 pins over the slew limit at SS, worst 462.8 ps at ``wire12979/A``;
- clocks: port skew 89.8 ps at SS (204 of 2,257 over), 78.0 ps at TT, 71.1 ps at FF, ``u_srs_ingress.input_data[4]_reg/CLK`` latest; 2,566 s at 2 jobs;
- structure: passes (the orphan delay cell of the fifth try is gone), so its pending row was removed.

Late port registers
===================

The port registers beyond 50 ps were traced on the fifth try's final database with sign-off's parasitics (a script of the port skew procedures over the sign-off command's extraction, outside the repository).
All 200 at SS hang below two of the tree's long-wire buffers, which the tree builder's net repair had put between a tree level at y = 146 um and leaves in the south strip:

- ``wire18599`` (BUFx16f) at (211.8, 101.8) um, driven by ``clkbuf_6_10__f_clk_core_regs`` at (221.0, 147.2) um, drives eight leaves in a column at x = 205 um from y = 63 down to 1 um and one at x = 236 um: the SRS input and UB pipe registers, +60.6 to +90.4 ps at SS; at FF the leaf at the far end sees a 120 ps edge and 39.9 ps of wire from that buffer;
- ``wire18600`` (BUFx12f) at (311, 5) um, driven by ``clkbuf_6_12__f_clk_core_regs`` at (336, 146) um, drives two leaves of SRS input registers, +71.8 to +74.8 ps.

The same registers give the worst setup path (launched late, ``u_srs_ingress.input_data[12]_reg`` to ``mast_srs_data[204]_reg``) and the worst hold (captured late, ``srs_data[12]``).
Padding early leaves (the ECO stage) cannot reach them, and upsizing their leaves did not move them (fifth try).

The new trim stage of the top (``13_trim``, the partition's trim stage with three additions) therefore feeds such a subtree from higher up the tree (``flow/common/port_feed.tcl``): for each port register beyond the window, the highest buffer above it whose registers are all late at both corners has its input moved up by as few levels as bring its port registers inside 40 ps at both corners, judged on the extracted arrivals.
Trials on the fifth try's final database (fillers removed), with the estimate for the nets whose pins moved (``flow/common/spef_without.py`` leaves their stale extraction out):

- feeding also the subtrees inside the window (up to +43.6 ps) took two leaves to -77.7 ps on the estimate, so only subtrees beyond the window are fed;
- with that rule two subtrees are fed, ``clkbuf_6_10__f`` two levels up and ``clkbuf_5_6_0`` one level up, both from ``clknet_3_1_2_clk_core_regs``: 0 of 2,204 port registers beyond 50 ps at both corners (from -33.5 to +48.7 ps at SS), hold -2.1 ps, setup -103.0 ps at the SRS input registers, whose inputs still carried the delay cells that the late clock had called for; the feed now comes before the delay cell trade;
- the whole stage script then: 207 delay cells traded, 231 wire buffers and 186 hold cells, 1,241 nets to route, setup -57.5 ps and hold +15.0 ps on the estimate.

Trim stage
==========

The stage on the sixth ECO stage's database (``13_trim``, 12 threads): on the extraction setup -66.65 ps, hold -4.42 ps, port registers -33.0 to +89.8 ps at SS (200 beyond 50 ps) and -22.9 to +71.1 ps at FF (180).

- port feed: the same two subtrees as in the trial; 0 beyond 50 ps at both corners on the estimate for the fed nets (-33.8 to +48.2 ps at SS, -19.9 to +47.8 ps at FF); setup -101.9 ps, hold -2.0 ps;
- delay cell trade: 209 cells, 471 steps down; setup -66.65 ps;
- design repair on the extraction: 337 slew misses, 233 buffers in 324 nets, 14 cells resized; hold repair: 282 endpoints, 197 hold cells; 444 cells added, moved or resized, 1,222 nets torn up for the route; setup -66.65 ps, hold +15.0 ps;
- Vt swap for setup once the incremental global route had taken its nets (a swap between the kit's Vt flavours moves no pin): 864 cells, setup -66.65 to -28.05 ps, hold +15.0 to +0.8 ps. Its first form, ``repair_timing -sequence "vt_swap"``, also sized 17 cells up and swapped the pins of 20; the stage's check stopped it, and the repair now runs with every other move switched off, and puts back any cell that leaves its layout.

Its route (eco_route.sh, one process, no DRT-1231 stop) went 9,686, 975, 617, 83, 31, 12, 12, 0 markers; the stage took 3,721 s.
Final database (flow's extraction): setup -41.30 ps at SS (TNS -716.6 ps; the sixth ECO stage's -66.65 ps and -10,183.4 ps), worst ``u_srs_ingress.input_data[30]_reg`` to ``mast_srs_data[222]_reg``; hold -50.37 ps at ``srs_data[63]``.

Port registers on the flow's extraction of that database (same trace as above): the subtree of ``clkbuf_6_10__f`` is inside the window, and the 40 registers below ``wire18600`` are the only ones beyond 50 ps, +59.1 to +65.1 ps at SS and +51.7 to +57.7 ps at FF, against +32.0 ps predicted for the subtree of ``clkbuf_5_6_0``.
Its new wire from ``clknet_3_1_2_clk_core_regs`` runs about 78 um where the old one ran 40 um, which the feed took to cost as much as the old; with the estimate that the stage used for the fed nets, those registers read about 30 ps earlier than they are, and the stage's delay cell trade and hold repair judged the SRS inputs below ``wire18600`` from those arrivals, the likely cause of their hold misses (not traced cell by cell).

Trim stage's final database and sign-off
========================================

A whole sign-off run with ``--record`` (12 jobs, ``build/signoff/dpc_top``) read the trim stage's final database and GDS, and ended SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical fail only on items in their pending rows:

.. list-table::
   :header-rows: 1

   * - Check
     - trim stage
     - sixth ECO stage (run of four checks)
   * - slack
     - setup -41.3 ps at SS on 63 of 30,331 endpoints (``u_srs_ingress.input_data[30]_reg`` to ``mast_srs_data[222]_reg``); outputs -15.5 ps on 4 (``u_ru_egress3.shown_reg`` to ``ru3_tdata[26]``); hold -51.8 ps at FF on 136 endpoints, -42.8 ps at TT on 64, -21.3 ps at SS on 38, the SRS inputs below ``wire18600`` (``srs_data[63]``)
     - setup -66.7 ps on 571 endpoints, outputs -21.9 ps, hold -33.6 ps at FF
   * - electrical
     - 7 pins over the slew limit at SS, worst 373.5 ps at ``wire13471/A``; 3 at TT and FF
     - 60 pins, worst 462.8 ps
   * - clocks
     - port skew 98.0 ps at SS (46 of 2,257 over), 86.8 ps at TT (42), 80.1 ps at FF (41), latest ``u_blend.sample_doppler[436]_reg/CLK`` at 762.4 ps against a mean of 664.3 ps
     - 89.8 ps at SS (204 over)
   * - routing, lvs, structure, ir, grid, crossings, gatesim, equiv, rtl, sdc, exceptions, constrained, power, corners, parasitics, mutants, bench, coverage, design, size, placement, macros, lock
     - pass
     - structure passes; the others not run
   * - drc, levels, goals
     - pass (drc 2,981 s, the deck on 542 of 2,706 windows)
     - not run
   * - record
     - 16 figures written to ``runs/signoff.csv``
     - not run

The latest port register is now ``u_blend.sample_doppler[436]_reg``, below ``clkbuf_5_7_0`` and ``clkbuf_4_3_0`` on ``clknet_3_1_2_clk_core_regs``, to which the feed added two subtrees and their wires.
It is the last register of a scan chain (``scan_out[181]``), and the flow's list of port registers leaves out the scan ports (2,204 registers against sign-off's 2,257), so neither the ECO stage's padding nor the feed sees such registers; its offset before the trim stage was not read.
Together with the 40 SRS input registers below ``wire18600`` (+65.1 ps on the flow's extraction), 46 port registers are beyond 50 ps, against 204 before the stage.

Flat timing (``scripts/flat_timing.sh`` on this run's parasitics and mast-pass7's, every partition copy annotated), register to register: func SS setup -41.3 ps (TNS -5,445.5 ps), hold +12.4 ps; func FF setup +231.5 ps, hold -18.3 ps (``u_cfg.window_drops[18]_reg`` to ``u_cfg.status_read[18]_reg``); shift SS setup +556.7 ps, hold +21.6 ps; shift FF hold -18.3 ps (same path).
Traced after the run (the same flat session, one path report): the capture register hangs below ``clkbuf_4_3_0``, whose input net ``clknet_3_1_2_clk_core_regs`` took the two fed subtrees, and at FF that buffer's stage takes 47.3 ps and the leaf buffers below ``clkbuf_6_15__f`` 83.0 to 94.4 ps, so the register is clocked 112 ps after the launching one; the next hold path, ``report_position[19]_reg`` to ``u_tracker.pending_position[2][19]_reg`` (-15.0 ps), is captured below the same buffer. Port paths, reported and not judged: func SS setup -68.9 ps and hold -75.8 ps, func FF hold -78.6 ps.

Own checks on the final database: ``scripts/check_top_floorplan.py`` 0 misses (SLVT 6.2% of 80,750 cells, no SLVT register; channels 11.664 um, pins east 514, north 288, south 570, west 1,051); ``scripts/scan_shift.sh dpc_top`` passes, 208 chains over 76,840 flops (461 s).
Picture: ``img/dpc_top_routed_trim.png`` (``flow/common/image.tcl`` at ``IMAGE_WIDTH`` = 640, reduced to 64 colours with ImageMagick).

Trials after the recorded run
=============================

Both on the trim stage's databases, in a scratch folder, at 12 threads; nothing of them is in the build.

- The port register trace with the scan ports counted (the flow's list with ``scan_in`` and ``scan_out`` let in, ``scan_en`` still out; 2,249 registers) on the trim stage's final database and the flow's extraction gives sign-off's figures: +98.0 ps at SS and +80.1 ps at FF at ``u_blend.sample_doppler[436]_reg``, a single chain-end register on ``clkbuf_leaf_598`` at (370, 149) um, 68 um from its driver; it also finds two chain-end registers early beyond the window, ``u_ru_egress7.entries[0][12]_reg`` (-58.9 ps) and ``u_blend.sample_doppler[798]_reg`` (-59.2 ps).
- A second pass of the trim stage on its own output (extraction, stage script, route: 0 markers): the feed took the subtree of ``clkbuf_5_6_0`` one level further up, to ``clknet_3_1_1_clk_core_regs``; on the new extraction the latest port register went to +122.8 ps at SS, and the UB pipe registers below ``clkbuf_6_11__f``, on the same source net's other branch, from inside the window to +86.6 ps. Each feed loads its source net and makes that net's other subtrees later, so the feed does not converge when repeated; the late subtrees are for the clock tree stage to avoid.

Not done
========

- The feed's choice counts neither the length of the new wire (the subtree of ``clkbuf_5_6_0`` came out 33 ps later than predicted) nor the load that it adds to the source net (``u_blend.sample_doppler[436]_reg`` now latest); the trim stage's delay cell trade and hold repair read the fed subtrees from the placement estimate, which was about 30 ps early.
- The cause of GRT-0703 in the setup repair is not found; the net it stopped on is not known.
- The flow's port registers (``port_registers`` in ``flow/common/port_skew.tcl``) leave out the registers on scan port paths, which sign-off counts (53 more, the latest of them ``u_blend.sample_doppler[436]_reg`` at +98.0 ps).
- The tree builder's long-wire buffers to the south strip come from a tree level at y = 146 um; the next pass's tree should reach the strip from a level nearer to it, rather than by the trim stage's feed.
- The route's stop on DRT-1231 at ``u_mast5/dl_data[63]`` in every ECO stage, and the crowded spine columns around it (x = 320 to 460 um), are not mended.
- Flat timing of top-pass5 was not run.

Second trim step with the lowest feed and the reclock
=====================================================

The trim stage's script as changed for top-pass6 (the lowest all-late buffer above a leaf is fed, only where port registers beyond the window make at least half of its registers; port registers still beyond then take the clock of a nearby leaf; ``flow/common/port_feed.tcl``) was run by hand twice on the trim stage's output, each time with its own extraction (``flow/common/extract.tcl``), the script and the stage's route (``eco_route.sh``), outside the make stages, in scratch folders:

- step one, on the trim stage's database (4 threads to the route, which was then started again at 12 threads from the saved repaired database): on the extraction the port registers spread -59.5 to +98.0 ps at SS (45 beyond 50 ps) and -40.2 to +80.1 ps at FF (41).
  The lowest all-late buffer above ``u_blend.sample_doppler[436]_reg`` (+98.0 ps) holds 300 registers, one of them a port register, and was left; ``wire18600`` (40 registers, all port registers beyond, +59.1 to +65.1 ps at SS) was fed from ``clknet_5_6_0_clk_core_regs``, one level up, predicted +16.0 to +22.1 ps at SS and +26.3 to +32.3 ps at FF; five single port registers were reclocked, among them ``u_blend.sample_doppler[436]_reg`` and ``[439]`` to a leaf 6.3 and 3.5 um away (its registers at +3.8 ps at SS), and the two chain-end registers early at -58 ps.
  On the placement estimate for the nine changed clock nets the port registers then spread -47.8 to +44.9 ps at SS and -33.2 to +38.5 ps at FF; the fed subtree read about 75 ps earlier there than predicted, so its registers were left out of the reclock.
  Then 1 delay cell traded, 298 cells from the design and hold repairs, 402 Vt swaps (setup -38.65 to -17.72 ps on the estimate, hold +10.61 ps), 589 nets routed again: 3,346, 503, 381, 58, 24, 17, 17, 1, 1, 1, 0 markers.
- step two, on step one's routed database: on its extraction the port registers spread -47.9 to +44.2 ps at SS and -33.2 to +44.8 ps at FF, none beyond 50 ps, so the feed's prediction held once routed; setup -21.00 ps, hold -11.35 ps.
  No subtree fed and no register reclocked; the delay cell trade (97 delay cells on setup paths, 83 steps down) took setup to -9.19 ps, the design and hold repairs (76 cells) hold to +14.46 ps, and 112 Vt swaps (29 cells put back) setup to -0.41 ps, hold +10.37 ps, on the extraction with the estimate for the changed nets; 224 nets routed again.

Step two's route went 1,199, 242, 190, 50, 34, 20, 20, ..., 0 markers; the final database and GDS were then made by hand with the flow's scripts (``final.tcl``, ``gds.py``) into the build folder's ``final.*``, the trim stage's own final database kept aside.
The flow's extraction of that final database: setup -49.27 ps (TNS -79.94 ps), hold +12.31 ps; the worst path runs from ``u_ub_pipe.stage_data[171]_reg`` in channel 1 to ``ub_out_data[171]_reg`` in channel 3 over eleven wire buffers, 186.0 ps at ``wire13528`` (its input slew 358.3 ps, one of three pins over the slew limit) and 120.1 ps at the endpoint's ``INVx1``; the next nine endpoints are within -7.4 ps.
Port registers on that extraction (the committed port register list, 2,245 registers): -47.9 to +44.2 ps at SS and -33.3 to +41.4 ps at FF, none beyond 50 ps.

A whole sign-off run with ``--record`` (14 jobs) read that final database and GDS and ended SIGNOFF OPEN: 27 checks pass, among them clocks (16 of 16: port skew within 50 ps at every corner, where the trim stage's database had 46 of 2,257 port registers over), drc (3,387 s), routing, lvs, ir, structure, crossings, gatesim, equiv and rtl; open:

- slack: setup -49.3 ps at SS on 9 endpoints (TNS -75.5 ps), the path from ``u_ub_pipe.stage_data[171]_reg`` to ``ub_out_data[171]_reg`` above, then ``core_reset_n_reg`` into six of the spine's ``mast_position`` registers (-7.4 ps and less), ``u_ub_pipe.stage_data[175]_reg`` (-2.5 ps) and ``dl_data[82]_reg`` into ``u_mast6`` (-0.8 ps); outputs -9.3 ps at ``ub_out_data[191]``; hold met at every corner (+13.2 ps, where the trim stage's database read -51.8 ps at FF on the SRS inputs);
- electrical: 3 pins over the 320 ps slew limit at each corner, worst ``wire13528/A`` at 358.3 ps, the wire buffer in front of the worst setup path.

The flow's extraction and sign-off read the same figures (setup -49.27 ps, the same three slew pins), as they did for the port registers.

The own floorplan check on that final database (``scripts/check_top_floorplan.py``): 0 misses, SLVT share 6.8% (5,552 of 81,124 cells), no SLVT register.
Layout picture: ``img/dpc_top_routed_steps.png`` (the third step's final database; the flow's image script at 640 pixels, reduced to 64 colours).
Flat timing and the scan shift simulation were not run again on it.

Third trim step with the size-up
================================

The trim script with the size-up for setup before its route (committed with the second step's sign-off record) was run by hand on the second step's routed database, with its own extraction, at 6 threads to the route and 13 for the route (started again from the saved repaired database): port registers unchanged (-47.9 to +44.2 ps at SS, -33.3 to +41.4 ps at FF), nothing fed or reclocked; the delay cell trade (166 cells on setup paths, 37 steps down), 16 cells from the design and hold repairs, 54 cells sized up for setup, setup +2.64 ps on the estimate for the changed nets, hold +12.31 ps; no Vt swap was needed; 262 nets routed again: 1,282, 130, 83, 13, 9, 6, 5, 5, 0 markers.
A first try of this step without the size-up stopped at -0.75 ps after its Vt swap (32 cells), at ``dl_data[82]_reg`` into ``u_mast6``, whose eight wire buffers were all SLVT already; it was stopped in its route.

Its final database (the flow's scripts by hand, as before; the second step's kept aside): setup -5.33 ps at the output ``ub_out_data[191]`` alone, every register path met (from -49.27 ps), hold +12.07 ps; the three slew pins are still over the limit (``wire13528/A`` 351.5 ps, ``wire13030/A``, ``wire12954/A``).

A whole sign-off run with ``--record`` (14 jobs) on that final database and GDS ended SIGNOFF OPEN: 27 checks pass (clocks, drc, routing, lvs, ir and the rest), and slack passes every item but one: setup at SS is met on every register path, and the output ``ub_out_data[191]`` misses by 10.3 ps (from ``ub_out_data[191]_reg``); hold +13.4 ps. Electrical: the same 3 slew pins (``wire13528/A`` 351.0 ps at SS).
The second step's database and its sign-off outputs are kept in the build folder beside it.

The scan shift simulation (``scripts/scan_shift.sh dpc_top --jobs 1``, one CPU) on the third step's final database: SCAN SHIFT PASS, 208 chains, 76,840 flops, 448 cycles, 645 s. Flat timing was not run on it.

Fourth trim step with the long-net repeaters
============================================

The three slew pins traced on the third step's final database and the flow's extraction: ``wire13528/A`` (351.5 ps at SS) hangs on a two-pin net from ``wire29497``, a BUFx16f (the largest buffer) at (329.7, 155.3) um, to (403.0, 84.8) um, 143 um away in x and y.
Every one of the 97 nets with a load pin above 240 ps (the top's design repair limit, 320 ps less its 25% margin) is such a two-pin wire-buffer net, 100 to 156 um long; the trim steps' design repair counted them on the extraction (98 slew violations in the third step) and inserted 2 buffers, since it rebuffers on its own wire model, where these nets are short enough.
The same kind of net sits in the output path that failed: ``wire29567`` drove 31.3 fF to ``wire10206`` at 272.5 ps of slew and 90.1 ps of wire delay on the way to ``ub_out_data[191]``.

The trim stage now puts one repeater (BUFx16f, the cell the design repair uses on long wires) on each net whose loads the extraction leaves above that limit, halfway between the driver and those loads (``flow/common/long_nets.tcl``), drops the split nets' old extraction for the placement estimate, as for the fed clock nets, and legalizes and routes the repeaters with the repairs' cells.
A trial on the third step's final database read setup +1.87 ps on the estimate for the split nets, from -5.33 ps (``ub_out_data[191]`` +92.5 ps), and no pin over 240 ps.

The trim script was then run by hand on the third step's routed database, with its own extraction, as the fourth step (7 threads, the route at 14): port registers unchanged (-47.9 to +44.1 ps at SS, -33.1 to +41.6 ps at FF), nothing fed or reclocked, no delay cell traded; 97 repeaters, after which the design repair found no slew violation; 17 hold buffers, 22 cells sized up; setup +2.39 ps, hold +12.07 ps on the estimate for the changed nets; no Vt swap; 297 nets routed again.

Its route stopped on DRT-1231 in its third pass (5,216 and 316 markers after the first two), at ``u_blend.u_square_root.pending_bits[23]_reg/SI``, a pin whose cell and neighbours the step had not moved.
The ECO route's handling of that stop saved the database and started the route again from it; that database held 132 MB against 189 MB before the route, since the router takes the wires into its own structures, and the route started from it had more than 31,000 markers at 60% of its first pass: it was routing the whole design again.
The same save stood behind every earlier route that began from far more markers after such a stop (top-pass4's second ECO stage, top-pass5's fourth and fifth ECO tries), which had been put down to routing again in the same session.
The route now leaves the repaired database as it was and writes the stop beside it (``flow/common/eco_route.tcl``).
Started again from the repaired database with ``-or_seed 1``, the route gave the same marker counts and stopped at the same pin; with that pin's net torn up first it reached 0 markers, and was then stopped before it saved, since its script was changed while it ran; a new process now tears up the nets of the pins in the stop file before it routes, and the step's route was run so from the repaired database.
That route went 5,216, 315, 181, 4, 1, 1, 0 markers (14 threads, about 45 minutes), the stop's net routed in its first pass.

Its final database (the flow's scripts by hand, as before; the third step's final database and GDS kept aside): on the flow's extraction setup -26.71 ps from ``u_ub_pipe.stage_data[175]_reg`` to ``ub_out_data[175]_reg`` (the third step's database had met it), over wire-buffer nets at 183.1, 227.4 and 214.6 ps of slew at their loads, with 60.8, 75.6 and 71.6 ps of wire delay, the last one behind a new repeater; the output ``ub_out_data[191]`` at -1.42 ps (from -5.33 ps), its split net at 98.3 ps and the next one at 133.8 ps; hold +11.34 ps; one pin over the slew limit, ``wire13271/A`` at 338.4 ps, on a net that the step had not split.
No sign-off run was made on it.

Fifth trim step with repeaters on critical paths
================================================

The long-net rule then also takes a load pin from 150 ps of slew on where its path has less slack than the setup margin (30 ps), and the trim script was run again by hand on the fourth step's routed database, with its own extraction, at 14 threads: 36 nets taken (the worst at 338.4 ps), setup -26.71 ps to -1.42 ps on the estimate for the split nets, 54 cells from the design and hold repairs, 26 sized up, +2.97 ps and hold +11.34 ps before the route; no delay cell traded, nothing fed, no Vt swap; 163 nets routed again.
Its route went 3,195, 154, 83, 22, 22, 0 markers (14 threads, about 50 minutes).
Its final database (the flow's scripts by hand, into the build folder, then set aside): on the flow's extraction setup -78.27 ps (TNS -1,128.5 ps) from ``dl_data[235]_reg`` into ``u_mast6`` and ``u_mast7`` (-76.07 ps), -67.74 ps from ``u_ub_pipe.stage_data[169]_reg`` to ``ub_out_data[169]_reg``, -55.73 ps and less on other downlink words into ``u_mast6`` and ``u_mast7``; hold +11.38 ps.
The estimate that the step's repairs read for the split nets (+2.97 ps) was far from their routed wires.
A probe on the third step's final database traced why: with a repeater on each of three long nets and only the placement estimate loaded, each split net read 12.4 to 12.7 fF of wire; once the extraction without those nets was read after the estimate (as the trim stage does), they read 0.00 fF, so the extraction's read drops the estimate of every net that it does not hold. The trim stage's repeaters, and the fed clock nets before them, were therefore timed with no wire until their route (top-pass5's fed subtree read about 75 ps earlier than once routed).
So the step made setup worse, the rule for critical paths was taken out again, and the top's make keeps five trim steps (``13_trim`` to ``17_trim``), the last one with the rule above 240 ps alone.
No sign-off run was made on the fourth or fifth step's database; the build folder holds the third step's final database again (the recorded run's), the fourth and fifth steps' beside it.

Repeaters inserted after the extraction's read
==============================================

The trim stage now inserts the long-net repeaters after it has read the extraction, so that the resizer estimates the split nets' wires from their pins (12.3 to 12.7 fF for the three worst nets in a probe, where the old order left 0.00 fF).
The changed script, run by hand on the third step's routed database with the fourth step's extraction (14 threads, up to its repaired database): 97 repeaters (setup -5.33 to +1.87 ps), then the design repair found 12 slew violations on the estimated new wires and inserted 12 buffers, 33 hold buffers, 46 cells sized up; +30.09 ps and hold +12.07 ps before the route; 385 nets to route again.
Its route (14 threads) stopped on DRT-1231 in its third pass at the same pin as the fourth step's, ``u_blend.u_square_root.pending_bits[23]_reg/SI`` (6,305 and 290 markers after the first two passes); the ECO route wrote the stop beside the repaired database, and the next process tore up that pin's net (``net23253``) and routed again from the kept database, as the changed ``eco_route.tcl`` does. That route went 6,305, 289, 175, 33, 12, 12, 0 markers; its final database (the flow's scripts by hand, then set aside) reads on the flow's extraction setup -38.08 ps (TNS -56.97 ps) from ``u_ub_pipe.stage_data[175]_reg`` to ``ub_out_data[175]_reg``, -10.61 ps at ``ub_out_data[169]_reg``, -7.30 ps at ``ub_out_data[200]_reg``, -0.98 ps at the output ``ub_out_data[191]``, hold +11.89 ps: the UB pipe's long wire-buffer chain from channel 1 to channel 3 is still short of time once routed, against +30.09 ps on the estimate. No sign-off run was made on it; the build folder holds the recorded third step's database.
