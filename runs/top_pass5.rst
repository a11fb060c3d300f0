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

Not done
========

- The cause of GRT-0703 in the setup repair is not found; the net it stopped on is not known.
- A whole, recorded sign-off run of top-pass5; its ECO stage again with the repair without buffer removal.
- The port skew of the 121 port registers still beyond 50 ps after the tree is not traced.
