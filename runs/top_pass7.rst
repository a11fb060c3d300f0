=================================================
Top, seventh pass: rebuilt from a clean checkout
=================================================

Top-pass7 builds the top with ``make dpc_top-final dpc_top-abstract TOP_THREADS=10 TOP_CPUS=0-9`` from an empty build folder, on the routed views of mast-pass8, with the RTL mend of the configuration port and the slot counter change below (commit eb64c77 for its inputs).
The earlier passes' databases went with the build machine, so every stage runs from synthesis.
The top's SDC now leaves the driving cell out when the timing views are written (``abstract_views``), as the partition's does, so the timing model does not count it into every arc; the flow and sign-off are unchanged by it.

A trial on the clock-tree views
===============================

While the partition was routed, a trial (top-preview, not kept) ran the top from synthesis to global route on views written from mast-pass8's ``10_cts.odb`` (``TOP_ABSTRACT=build/dpc_mast/abstract_cts``, 6 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Worst setup (flow's)
     - Worst hold
   * - ``7_repair``
     - 2,438 s
     - -86.4 ps
     -
   * - ``8_detail_place``
     - 35 s
     - -81.2 ps
     -
   * - ``9_cts``
     - 675 s
     - -126.1 ps after the repair (-135.0 ps before it)
     - +13.6 ps (6,996 hold cells)
   * - ``10_global_route``
     - 1,387 s
     - -190.9 ps, 10 endpoints
     - -6.8 ps

Global route had no overflow on any layer (20.9% of the resources used, 2,062,243 um of wire).
Every failing endpoint at global route is a bit of the time base's ``slot_count``, from ``u_dl_ingress.check_dest[1]_reg`` (at detailed placement from ``u_dl_ingress.skid_count[0]_reg``):

::

    u_dl_ingress.skid_count[0]_reg/QN  ...  65.7
    _57003_/Y (NAND2x1)                     177.1
    _57230_/Y (AO221x2)                     516.5
    wire2624/Y .. wire2620/Y (BUFx12f x5)   713.4
    _57237_/Y (OR4x2)                       932.2
    slot_count[26]_reg/D                   1023.3   slack -81.2

The path is the check stage's credit select, ``pop`` and ``align``, the alignment index compare, and the counter's increment, whose carry runs behind the enable; five wire buffers of about 43 ps each carry it from the ingress to the time base.
A first start of top-pass7 at 10 threads read the same path at the start of its timing repair after placement (-570.0 ps against the trial's -570.6 ps, 1,705 endpoints in both), so the placement repeats it.

The slot counter at alignment
=============================

The only way from the ingress into ``slot_count`` is the count at alignment, taken when the aligning beat's index is 27, which puts the alignment tick on air index 0.
The ingress aligns only on a beat that passes the index check, whose index is a multiple of 16 no greater than 61424, so that count can never happen (the record of the testbench runs already listed its line as unreachable).
The count at alignment was taken out of ``top_timebase`` (commit eb64c77), and an assertion now states that no alignment comes with index 27; the counter's enable then comes from the time base's own registers.
All twelve top bench runs pass on it.
The first start was stopped in its design repair and top-pass7 was started again from synthesis.

Top-pass7 to its global route
=============================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (10 threads)
     - Worst setup (flow's)
     - Failing endpoints
   * - ``1_synth`` to ``6_scan_stitch``
     - 410 s
     -
     -
   * - ``7_repair``
     - 2,709 s
     - -835.7 ps before the timing repair, -69.9 ps after it (TNS -49.4 ns)
     - 1,827
   * - ``8_detail_place``
     - 33 s
     - -65.5 ps
     -
   * - ``9_cts``
     - 962 s
     - -136.1 ps before the repair, -115.5 ps after it (TNS -83.6 ns), -120.0 ps at the stage's end; hold +14.7 ps (6,923 hold cells)
     - 2,553
   * - ``10_global_route``
     - 1,819 s
     - -188.2 ps on the global routes, -176.7 ps after the setup repair, -181.6 ps at the stage's end; hold -7.7 ps
     - 2,920

Global route had no overflow on any layer (2,062,134 um of wire).
The first detailed route stage was stopped at its start to end the working period, so top-pass7 goes on from ``11_detail_route_start`` once the credit loop is settled.

Without the count at alignment the slot counter is off the list, and the placement changed with the netlist: the worst paths now run from the check stage (``u_dl_ingress.check_dest[1]_reg``) through the credit select, ``pop`` and the skid buffer's write select into the 1,024 ``skid_data`` registers.
The path crosses the die twice: the check stage, the skid buffer and the input register sit at the west edge (x = 1 to 102 um), while the eight credit counters (``u_dl_ingress.credits``) were placed at x = 219 to 347 um, towards the partitions' credit returns, so the select goes out and back over about 250 um (seven wire buffers on the worst path after placement).
The placed top is ``img/dpc_top_placed_pass7.png``.
A per-RU credit flag registered from the counters' next value would give the check stage the same select in the same cycle from a register beside it; that is the next change to try, with its own bench runs, before the top is routed.
