=================
Top, sixth pass
=================

Run ``top-pass6`` takes ``dpc_top`` from top-pass5's detailed placement (stages up to ``8_detail_place`` unchanged, same RTL, floorplan and placement scripts) through a new clock tree stage and on towards GDS, at 10 threads.
Against top-pass5 it changes the clock tree stage and the trim stage, called for by top-pass5's sign-off run (runs/top_pass5.rst, "Late port registers" and "Trim stage's final database and sign-off"):

- the flow's port register list takes the scan ports too, as sign-off does (2,253 registers on ``clk_core`` where top-pass5's list held 2,204);
- its first clock tree clocked every register outside the spine by a tree of its region (``flow/common/region_clock.tcl``); it was stopped in its first detailed route stage, since on global route parasitics those trees were late at FF (below), and the clock tree stage was run again with one tree whose branch points the tree builder no longer moves out of the partitions (``-no_obstruction_aware``);
- the trim stage feeds the lowest all-late buffer above a leaf, and only where port registers beyond the window make at least half of its registers, and then gives port registers still beyond the window the clock of a nearby leaf (``flow/common/port_feed.tcl``).

Clock tree trials
=================

Each trial ran the clock tree stage's script (tree, macro clock buffers, port skew report and padding, without the repairs unless said) on top-pass5's ``8_detail_place.odb`` at 4 threads, with placement parasitics.
The port register figures count the scan ports.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers at SS (ps), beyond 50 ps
     - At FF (ps), beyond
     - Mean latency SS / FF (ps)
     - Setup / hold before repair (ps)
   * - one tree (top-pass5's stage)
     - -19.4 to +57.7, 121
     - -12.2 to +51.7, 40
     - 616.4 / 373.6
     - -52.2 / -137.4
   * - one tree, ``-no_obstruction_aware``
     - -45.3 to +56.1, 40 (all below ``wire18599``)
     - -25.4 to +44.1, 0
     - 613.5 / 370.3
     - -54.3 / -146.0
   * - region trees for every register outside the spine, strips as one region each
     - -37.0 to +79.5, 3
     - -11.8 to +104.1, 9
     - 812.3 / 493.6
     - not read
   * - region trees for the south half only, strips by partition
     - -57.8 to +103.3, 826 (the north channels now below long wires from the spine)
     - -44.7 to +79.1, 621
     - 741.2 / 460.5
     - not read
   * - region trees for both halves, strips by partition
     - -31.5 to +24.0, 0
     - -12.9 to +42.9, 0
     - 747.2 / 454.6
     - -180.6 / -131.6 (partition inputs: their clock pins 68 ps short)
   * - the same, partition pins delayed (the stage as committed)
     - -31.5 to +24.0, 0
     - -12.9 to +42.9, 0
     - 747.2 / 454.6
     - -102.6 / -98.7

Findings from the trials:

- With one tree, the 40 port registers beyond the window at SS without obstruction awareness, and most of the 121 with it, hang below the long-wire buffers between the spine and the south strip and channels (``wire18599``: 40 registers of the UB pipe and SRS inputs in channel 1).
- With region trees, the tree builder balances the region trees and the spine's tree by delay buffers in front of the spine's tree (eleven buffers, 270 ps at SS), since the region trees hang on a net that it builds as one more tree over the whole die; the region trees' registers then arrive within 720 to 763 ps at SS, the spine's within 731 to 815 ps.
  The partitions' clock pins are left where they were: their arrival plus their insertion delay (283.0 ps at SS, the middle of the Liberty view's clock tree paths) fell 32 to 99 ps short of the registers' mean, and the partition inputs' setup read -180.6 ps.
  On one tree the same measure reads 19.8 ps short, which the tree builder left itself.
- The delay in front of each partition pin (29 buffers, one a round for five rounds) took every pin within -10.1 to +9.2 ps of the mean; the worst setup before repair is then a downlink register into ``u_mast7`` (-102.6 ps, launched 55 ps late within the spine's tree), and the worst hold an input port into the downlink ingress registers.
- With trees by region, the spine's registers spread 16 ps at FF between the 5th and 95th percentiles (one tree: 34 ps), but the region trees' registers arrive 10 to 35 ps later at FF than the spine's mean where they meet it at SS: their latency is mostly wire, the spine's mostly buffers.

The clock tree stage as committed (run ``top-pass6``'s ``9_cts``, 488 s at 10 threads; a trial of the same script at 8 threads gave the same figures): setup repair from -102.6 ps to -1.9 ps (2,288 cells resized, 1,749 of them Vt swaps, 14 buffers); hold repair from -98.7 ps with 9,230 hold cells (top-pass5: 1,497 from -137.4 ps), area +0.4%, leaving -7.0 ps at an SRS input register; after it setup -57.4 ps (TNS -1,205.9 ps) and hold -6.6 ps, where top-pass5's stage ended at -1.7 ps and +13.2 ps.
Most hold endpoints within 15 ps are scan inputs between spine registers (6,423, one tree: 4,767); region to spine paths are 84 of 8,534.

The same trace of port registers on global route parasitics (the database routed globally again in the trace's own session, two congestion iterations, ``estimate_parasitics -global_routing``):

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Port registers at SS (ps), beyond 50 ps
     - At FF (ps), beyond
     - Registers' mean SS / FF (ps)
   * - one tree (top-pass5's stage, trial database)
     - -27.0 to +76.0, 251
     - -19.4 to +62.3, 162
     - 645.4 / 399.1
   * - one tree, ``-no_obstruction_aware`` (trial database)
     - -20.5 to +53.1, 28
     - -12.9 to +42.5, 0
     - 629.8 / 386.6
   * - region trees with the partition pins delayed (top-pass6's first ``10_global_route.odb``)
     - -19.6 to +57.2, 3
     - -21.5 to +92.4, 1,255
     - 780.2 / 483.7

On global route parasitics the region trees' registers arrive -3 to +44 ps against the mean at SS and +21 to +73 ps at FF, where the placement estimate had read -26 to +15 ps and +7 to +31 ps: their latency is mostly wire (a net from the clock pin to the region roots, 558 um from its buffer to each root on average), the spine's mostly buffers, so the two trees cannot be balanced at one corner for both.
The first ``10_global_route`` stage also ended at -60.7 ps of setup (downlink inputs into the ingress registers) and -47.1 ps of hold (SRS inputs), against -20.0 ps and -13.0 ps for top-pass5.
That run was stopped at 14:40 in its first detailed route stage, and the top's clock tree is one tree without the move of its branch points (``flow/dpc_top/config.tcl``).

Second clock tree and global route
==================================

``9_cts`` again, with one tree and ``-no_obstruction_aware`` (285 s at 10 threads): port registers after the tree -45.3 to +56.1 ps at SS (40 beyond 50 ps, all below ``wire18599``), -25.4 to +44.1 ps at FF (none), one pad buffer; setup from -54.3 ps to +1.6 ps (871 cells resized, 23 buffers), hold from -146.0 ps to +13.4 ps with 7,011 hold cells (top-pass5: -1.7 ps and +13.2 ps, 1,497 hold cells).

``10_global_route`` (1,218 s at 10 threads): no overflow on any layer; setup -13.8 ps (TNS -213.3 ps), hold -3.5 ps, where top-pass5's stage ended at -20.0 ps and -13.0 ps.
The port register trace on that database with global route parasitics (routed again in the trace's session): -18.5 to +49.7 ps at SS and -12.7 to +39.9 ps at FF, none beyond 50 ps (2,250 port registers).

The run was stopped in its first detailed route stage at 15:10 to give the machine to the trial below, and is to go on from ``10_global_route.odb``.

Detailed route and the start of the ECO stage
=============================================

``11_detail_route_start`` (2,528 s at 14 threads): 12,079 markers after its pass; ``11_detail_route`` (5,433 s at 8 threads): 12 markers after its bounded passes, which the ECO stage's route is left to clear.

``12_eco`` (8 threads) on the routed partition's views: on its extraction setup -118.26 ps and hold -19.22 ps; the design repair inserted 582 buffers in 614 nets (643 slew violations), and the setup repair ran to its end this time, with its buffer removal off (36 buffers, 1,261 cells resized, 1,143 of them Vt swaps), to +18.72 ps on the estimate for the changed nets; 8 hold buffers.
Its repaired database (``12_eco_repaired.odb``) is saved; the stage was stopped at the start of its route, to give the machine to top-pass5's fourth trim step (runs/top_pass5.rst), and runs again from ``11_detail_route.odb`` with the changed ECO route (its stamp changes with ``eco_route.tcl``).
