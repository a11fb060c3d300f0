===================
Top, fourth pass
===================

Run ``top-pass4`` takes ``dpc_top`` from synthesis on with the changes that top-pass3's whole sign-off run called for.
Each change was first tried on top-pass3's databases in a scratch session, and the figures below come from those trials.
The flow runs at 12 threads on the views of ``mast-pass6``.

Power grid
==========

The top's static drop was 16.4% on VDD and 24.7% on VSS in top-pass3's sign-off run, against 2%.
Three causes were found in the drop maps and the current files of the ``ir`` check.

- The bump file had been generated from an earlier outline. Its array ended 67 um short of the east edge, and the make rules did not rebuild it.
- M8 and M9 read 0.4 ohm a square at sign-off. With 1.6 um straps at a 43.2 um pitch, each bump's 13 mA ran tens of microns along a single M9 strap (``M9 704.94 38.5 to 44.9 um``, 13.1 mA).
- The spine's outer rows lie next to a partition's 1.0 um halo, and their outermost VSS rail got no via to M5, since the top grid stopped at the halo. Those cells were fed along the rail alone, and the rows at x = 400 to 550 um dropped 130 mV.

A fourth effect showed once these were mended. Each partition's current enters its M5 pins, and the drop there was set by the M6 straps that cross them.

The grid was rebuilt on top-pass3's final database in a scratch session (``pdngen -ripup``, then the new grid), the bump file was written from it, and the sign-off command's ``ir`` check was run on that database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst point
   * - top-pass3 (sign-off run)
     - 16.35%
     - 24.73%
     - ``wire6348`` in the spine (VSS)
   * - M8/M9 2 um at 10.8 um, new bump file
     - 4.35%
     - 18.59%
     - ``wire6348`` (VSS), ``u_mast1`` (VDD)
   * - and the grid 0.5 um from the partitions
     - 4.35%
     - 4.03%
     - ``u_mast7``
   * - and M6 at 5.4 um, M7 at 10.8 um everywhere
     - 2.11%
     - 2.22%
     - ``u_mast7``
   * - M6 0.576 um at 5.4 um over the partitions only, M7 at 10.8 um (top-pass4)
     - 1.76%
     - 1.99%
     - partitions

The last grid passes the check, with little margin on VSS.
If top-pass4 reads above 2%, M8 and M9 can take more straps on the routed database, since no signal uses them.
The make rules now check the committed bump file against the one that the pdn stage's grid gives.

Port skew
=========

Sign-off wants every port register within 50 ps of the mean clock arrival of all registers, which the port budgets count from.
In top-pass3's run 477 of 2,252 port registers were further off at SS, from 75 ps early to 175 ps late.
The late ones are the RU egress registers on the north edge, whose leaf buffers sit at the end of 150 to 200 um of wire (190 ps for one buffer stage, ``clkbuf_leaf_317``).
The early ones are the crossing bus's output registers in the third channel.
The skew also cost timing: the crossing bus's input registers were clocked 118 ps before the mean, which took that much from their input budget (-93 ps), and the srs inputs, clocked up to 86 ps late, missed hold at FF.

Trials on top-pass3's placed database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Port registers
     - SS, against the mean
     - Beyond 50 ps
   * - one register tree (top-pass3)
     - 1,609
     - -17 to +143 ps
     - 403
   * - buffers 50 um apart, no wire repair
     - 1,635
     - up to +177 ps
     - 6 (late tail longer)
   * - long leaf wires split by a buffer
     - 1,574
     - up to +215 ps
     - 428
   * - one tree for all port registers
     - 1,609
     - -78 to +131 ps
     - 843
   * - a tree for each region, padded leaves
     - 2,201
     - -37 to +42 ps
     - 0

With a tree for each region (the strip north of the partitions, the strip south of them, the first channel and the spine) the tree builder balances each against the rest, and the leaves that are still early get a buffer.

On top-pass4's own placement, with the downlink input register moved to the west margin, the same trees came out quite differently.
The tree builder inserted 92 delay buffers to balance them (``CTS-0036``), the mean latency rose to 979 ps, and the port registers spread from 47 ps early to 98 ps late at SS after padding (91 beyond 50 ps) and up to 124 ps late at FF.
The repair found 10,288 hold misses, the worst -186.6 ps on a scan path (``u_ru_egress7.out_data[1][2]_reg/SI``) between a port register and a neighbour on another tree, and setup -259.4 ps before repair.
The stage was stopped, and top-pass4 builds one register tree again and pads only the early leaves (``port_clock_regions`` is 0).
In the trial with 1,609 registers the fast corner still had 31 registers up to 71 ps late, which padding cannot reach.
The estimate at placement is not the routed tree: in top-pass3 the routed skew was far above the placed one, so the routed result has to be read again.
The tree buffers of the several regions must not stand at one spot, or the tree builder keeps only one of them; each stands at the centre of its registers.

Other changes
=============

- Crossings: the reset synchronizers, the configuration handshake and its held registers are listed. The ``crossings`` check passes on top-pass3's final database (7 of 7 items), and two assertions check the held registers' stability in every bench run.
- Scan: chain 205 holds the clk_cfg flops, and its pins are now timed against clk_cfg in both modes.
- RTL: increment writes pass a register stage for each RU group (297 flops), and the slot counter's enable compares the alignment index alone. The top bench passes 16 of 16, coverage 99.3% of lines and 98.3% of branches, mutants 28 of 30 and 19 of 20 with one new survivor (bench_mutants.rst).
- Repairs keep a 25% slew margin at the top, against 224 pins over the limit after top-pass3's ECO route.
- Floorplan: the downlink input register moves from the first channel to the west margin beside its pins. In top-pass3 the channel's free area where it meets the spine was about fully taken by cells, and all 357 of the ECO route's markers lay in x = 180 to 220 um, y = 140 to 180 um.
- Scan: the write stage's 297 flops left 11,967 flops, which 30 chains of 400 cannot hold (the first start of top-pass4 stopped at the scan stitch: ``11967 flops over 2 clocks need 31 chains, above 30``). The top now has 32 chains of its own, ports 176 to 207, and the clk_cfg chain is the last.
- The ECO stage reads the port registers' offsets again on the extraction, at both corners, and pads the early leaves before its repairs. On top-pass3's final database it read 475 port registers beyond 50 ps at SS (sign-off: 477) and padded 17 leaves.

Flat timing
===========

``scripts/flat_timing.sh`` was first run on top-pass3, with the routed partition of mast-pass6 in every copy, on the sign-off command's extractions of both levels (top-pass3's taken again in a run of its own, ``parasitics`` only).
That run showed two faults in the script, which had never run before.
It read the labels of its result line in place of the slack figures, so it never judged a slack, and it failed every run on 2,466 drivers without parasitics, which are the tree builder's dummy loads (``clkload*``) and drive nothing.
Its bad input had therefore failed for the dummy loads, not for its slack.
The script now reads the figures by name, counts only drivers whose net has a load, and judges the paths from register to register, inside and across the levels.
A port's budget counts from the mean clock arrival of all registers, which in a flat session takes in the partitions' own registers, clocked earlier than the top's, so the port paths are reported and left to each level's own sign-off (flat hold at the downlink inputs -76.6 ps at SS against -0.3 ps in the top's sign-off run).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, register to register (ps)
     - Hold, register to register (ps)
     - Port paths, setup and hold (ps, reported)
   * - func, SS
     - -116.4 (``inc_select[3]`` to ``bc_inc[556]``)
     - +11.4
     - -116.4, -76.6
   * - func, FF
     - +109.4
     - -5.1 (``u_mast4/ru_data[25]`` to ``u_ru_egress4.entries[5][25]``)
     - +109.4, -51.4
   * - shift, SS
     - +506.3
     - +19.1
     - -1,967.4 (chain 205 still timed on clk_core in this netlist), -49.7
   * - shift, FF
     - +691.0
     - -5.1
     - -1,659.4, -37.1

The hold miss at FF runs from a partition's output register into the top's RU egress registers, where the top's own run, on the partition's timing view, read no miss.
The top's hold repair kept 8 ps of margin, which did not cover it, and keeps 15 ps from top-pass4's clock tree stage on.

On its bad input, top-pass3's extraction with every capacitance twenty times its value, the script fails in every mode and corner, shift at SS among them (setup -8,819.8 ps and hold -1,683.3 ps, against +506.3 ps and +19.1 ps on the true extraction).

Clock tree and global route
===========================

With one register tree, the clock tree stage inserted 2 delay buffers (top-pass3: 3) and gave a mean latency of 642 ps at SS.
Its port registers read from 60 ps early to 77 ps late at SS (271 of 2,199 beyond 50 ps), and from 35 ps early to 60 ps late at FF (139), before padding; 4 leaves were padded, and the late ones stay.
The global route needed no congestion iteration and left no overflow (top-pass3: 166 after ten), with the first channel no longer holding the downlink input register.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing at SS)
     - top-pass3
     - top-pass4
   * - clock tree, after repair
     - +11.2 ps, hold +1.8 ps
     - -32.1 ps (``slot_count[31]``), hold +12.5 ps with a 15 ps margin
   * - global route, overflow
     - 166
     - 0
   * - global route, setup after repair
     - -88.6 ps, TNS -4,699 ps
     - -63.5 ps (``slot_count[31]``), TNS -1,070 ps
   * - global route, hold after repair
     - -1.5 ps
     - +2.0 ps (588 hold buffers)
   * - global route stage time
     - 4,948 s
     - 1,095 s

The slot counter's enable is the worst path at both stages: the sample index register ``air`` feeds the compare with the last index through two long wires, ahead of the 32-bit increment.
A registered flag for the last index removes the compare from that path; it is written and passes the top bench, and waits for the next pass, since top-pass4 was already routing.

RU egress registers in the spine
================================

The late port registers of top-pass4's tree are again the RU egress registers in the strip north of the partitions.
A trial on top-pass4's placed database moved the 422 of them that stood there to the spine's top rows below their partitions, legalized them, built the one register tree and repaired the design (placement parasitics, no padding):

.. list-table::
   :header-rows: 1

   * - Port registers at SS (against the mean)
     - top-pass4's clock tree stage, before padding
     - RU egress registers in the spine
   * - range
     - -59.5 to +77.3 ps
     - -19.7 to +91.1 ps
   * - beyond 50 ps
     - 271 of 2,199
     - 40 of 2,199
   * - at FF, beyond 50 ps
     - 139
     - 40

The RU outputs then run 140 um over a partition on M7 to their pins. Before repair they missed by up to 144 ps (``ru3_tdata[0]``); after ``repair_design`` and ``repair_timing`` the worst RU output read -2.1 ps (``ru5_tlast``) and ``ru3_tdata[0]`` +41.5 ps, and the trial's worst path elsewhere was -43.0 ps.
Lining the RU egress registers up in the spine is therefore the next floorplan step; the remaining 40 are not yet traced.

Detailed route
==============

The first stage's markers no longer gathered in the first channel: of its 10,352, most lay in the spine between x = 250 and 500 um (1,702 in the 50 um around the second channel, where the clock enters and the downlink distribution sits), and 884 in the west margin beside the downlink input register.
The second stage held at 9,777 for two passes and then cleared them: 1,199, 435, 295, 63 and 12 markers, and none after its fourteenth pass (4,656 s at 12 threads; top-pass3: 309 left after 10,604 s at 15 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-pass3
     - top-pass4
   * - first detailed route stage, markers after two passes
     - 17,677 (3,110 s, 15 threads)
     - 10,352 (3,249 s, 12 threads)
   * - second stage, markers at its end
     - 309 (10,604 s)
     - 0 (4,656 s)

ECO stage
=========

The ECO stage's figures before its route, in the flow's timing on the extraction at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-pass3
     - top-pass4
   * - setup on the extraction, before repair
     - -184.8 ps (``u_mast7/dl_data[497]``)
     - -174.7 ps (``u_mast6/dl_data[231]``), TNS -101,636 ps
   * - setup after repair
     - -114.3 ps (``bc_inc[702]``)
     - -35.9 ps (``u_ru_egress5.filled_reg``), TNS -90 ps
   * - hold on the extraction, before and after repair
     - -36.9 and -18.9 ps
     - -32.2 and -6.1 ps (1,425 hold cells)
   * - port registers beyond 50 ps of the mean, SS and FF
     - 475 at SS (own measure; sign-off 477)
     - 287 and 137 (from -44.3 to +73.6 ps at SS), 19 leaves padded

The global route read -63.5 ps and the extraction -174.7 ps, again at a partition's downlink input.
Part of the gap lies in the partition's views: the stages up to the detailed route time the partitions by the views written from the partition's clock tree stage, and the ECO stage by those of the routed partition.
Their setup constraints at SS differ as follows (routed view minus clock tree view, the larger of rise and fall, mast-pass6 against its own clock tree stage; read from the two Liberty files):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Pins
     - Smallest
     - Mean
     - Largest
   * - ``dl_data``
     - 512
     - -78.4 ps
     - +30.8 ps
     - +73.5 ps
   * - ``dl_index``, ``dl_stream``
     - 7
     - +69.9 ps
     - +74.8 ps
     - +89.2 ps
   * - ``bc_inc``
     - 128
     - +8.9 ps
     - +13.2 ps
     - +20.1 ps
   * - ``srs_data``
     - 64
     - -5.8 ps
     - +14.0 ps
     - +111.6 ps
   * - ``pcfg_wdata``
     - 32
     - +16.7 ps
     - +41.7 ps
     - +130.5 ps

At ``u_mast6/dl_data[231]`` the setup constraint is -147.8 ps in the clock tree view and -98.9 ps in the routed one (49 ps), and the hold constraint 192.8 and 153.0 ps.
The routed partition's input paths carry its hold cells and its longer wires, which the early view doesn't know, so every stage of the top before the ECO stage saw the partition inputs too optimistic, by up to 73.5 ps on the downlink data and 130.5 ps on a configuration input.
The next top pass reads the routed views from placement on (the early views stay available by ``TOP_ABSTRACT``); the rest of the gap (top wires at global route against extraction) is not separated.
The route after the repairs began with about 40,000 markers in its first pass, so it is far from incremental, and it had not ended.

First ECO stage and its final database
======================================

The first ECO stage (views of mast-pass6, 12 threads) routed in 5,589 s: 64,592 markers after its first pass, 9,611 and 6,516 after the next two, and 12 after its twelfth, where the stage stops.
Its final database read -195.9 ps in the flow's timing (``ub_in_data[345]`` to ``u_ub_pipe.stage_data[345]_reg/D``), against -35.9 ps after the stage's repairs.
A run of the sign-off command on it with parasitics, slack, clocks, electrical, corners, ir, grid, routing, crossings, levels and exceptions only (run top-pass4-eco1, no sign-off) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - top-pass3 (whole run)
     - top-pass4, first ECO stage
   * - setup at SS
     - -116.4 ps, 401 endpoints
     - -148.3 ps, 87 endpoints (``ub_in_data[345]``), outputs -94.6 ps on 58
   * - hold
     - -13.1 ps at FF
     - +3.7 ps
   * - slew at SS
     - 224 pins over 320 ps
     - 408 pins over, worst 487 ps (``wire10563/A``)
   * - port skew at SS
     - 174.7 ps, 477 registers over 50 ps
     - 79.5 ps, 287 of 2,255 over
   * - routing
     - markers and 57 shorts at the first channel's junction
     - 12 markers and 4 shorts at x = 417 to 433 um, y = 148 to 152 um
   * - ir, grid, crossings
     - ir 16.4% and 24.7%, crossings 90 unlisted
     - all pass

The worst path shows the cause.
Its wire buffers from the ECO stage's ``repair_design`` are BUFx2 cells driving 30 to 40 fF at slews of 206 to 266 ps, each adding 75 to 90 ps of wire delay:

.. code-block:: text

   wire26934/Y (BUFx2_ASAP7_75t_L)    40.0 fF   266.1 ps   85.2 ps
   wire18141/A                                  358.9 ps   89.3 ps
   wire26920/Y (BUFx2_ASAP7_75t_L)    30.8 fF   205.7 ps   74.5 ps
   u_ub_pipe.stage_data[345]_reg/D              266.3 ps   62.6 ps

The stage read the extraction but never estimated parasitics, so every net that its repairs added or changed had no wire at all (EST-0027, wire load models), and the repairs sized their buffers for pin loads.
An estimate from placement ahead of the extraction gives such nets wire from their pins, while the extraction still holds for every other net.
The delay cell trade replaces cells outside the resizer, after which the next buffer stopped with EST-0104 (inconsistent parasitics state), so the estimate and the extraction are read again after the trade.
A trial of the amended stage's repairs on the same routed database (without its route) gave:

.. list-table::
   :header-rows: 1

   * - After the ECO stage's repairs
     - Without the estimate
     - With it
   * - setup at SS
     - -35.9 ps (``u_ru_egress5.filled_reg``), TNS -90 ps
     - -57.1 ps (``slot_count[31]``), TNS -692 ps
   * - ``ub_in_data[345]`` to ``stage_data[345]``
     - met before the route, -195.9 ps after it
     - +100.0 ps (BUFx16f on 22 fF)
   * - hold
     - -6.1 ps, 1,425 hold cells
     - +3.4 ps, 1,327 hold cells

The slot counter's enable, now the worst path, is changed in the next top pass.
The ECO stage was then run again with the estimate (run top-pass4), on mast-pass7's views.

Not done
========

- The ECO stage, the final database and the whole sign-off run of top-pass4.
- The late port registers (north strip) are not mended in top-pass4; the clocks check is expected to fail on port skew again.
- The slot counter path (-63.5 ps at the global route) is not changed in top-pass4.
- The partition's open endpoint (``dl_valid`` into a buffer clock gate) is unchanged.
