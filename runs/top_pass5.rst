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

Not done
========

- Detailed route, ECO stage, final database, GDS and sign-off of top-pass5.
- The port skew of the 121 port registers still beyond 50 ps after the tree is not traced.
