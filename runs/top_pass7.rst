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
