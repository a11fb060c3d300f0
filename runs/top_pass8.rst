=============================================
Top, eighth pass: the credit loop and the beat
=============================================

Top-pass8 builds the top with ``make dpc_top-final dpc_top-abstract`` on the routed views of mast-pass8, from the build folder of top-pass7.
It takes the two changes that top-pass7's global route called for, and a third that its own first start called for.

The registered credit flag
==========================

Every failing path of top-pass7 after its global route (-181.6 ps, 2,920 endpoints) ran from the check stage (``u_dl_ingress.check_dest``) through ``has_credit[check_dest]`` into the skid buffer's write select.
The ingress now loads each RU's credit flag from the counter's next value (``has_credit <= credits_next != 0``) where it compared the counter in the check stage's cycle (commit 5ded6d4).
The flag equals ``credits != 0`` in every cycle, which an assertion beside the counters states, and the top bench passes on it (runs/bench_mutants.rst, bench-credit).

A first start at 10 threads ran from synthesis to global route with this change alone:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (10 threads)
     - top-pass7
     - top-pass8, first start
   * - ``1_synth`` to ``6_scan_stitch``
     - 415 s
     -
     -
   * - ``7_repair``
     - 2,602 s
     - -835.7 ps before the timing repair, -69.9 ps after it (TNS -49.4 ns)
     - -623.1 ps before, -20.1 ps after (TNS -33.7 ps)
   * - ``8_detail_place``
     - 28 s
     - -65.5 ps
     - -15.3 ps
   * - ``9_cts``
     - 623 s
     - -115.5 ps after the repair, -120.0 ps at the end; hold +14.7 ps (6,923 hold cells)
     - -63.7 ps before the repair, -46.0 ps after it, -46.2 ps at the end; hold +14.5 ps (6,867 hold cells)
   * - ``10_global_route``
     - 1,793 s
     - -181.6 ps (2,920 endpoints), hold -7.7 ps
     - -99.3 ps before the repair (``u_mast7/bc_index[6]``), -77.2 ps at the end (TNS -34.4 ns, 1,856 endpoints), hold +8.4 ps

Global route had no overflow on any layer (20.9% of the resources, 2,064,191 um of wire).
Most hold cells at the clock tree stage drive scan inputs between neighbouring registers (about 5,500 of top-pass7's 6,923).

The credit loop after the clock tree
------------------------------------

The flags took the counter compare off the path, but not the distance.
The placer put the eight flags at x = 175 to 353 um beside their counters (x = 115 to 593 um), which it draws towards the partitions' credit pins, while the check stage and the skid buffer's control stand at x = 19 to 120 um.
The worst path after the clock tree stage crosses about 330 um out to the flag select and back:

::

    u_dl_ingress.check_dest[2]_reg/QN    730.9
    wire14761 .. wire14759 (BUFx16f x3)  892.3   x = 74 to 256 um
    _56748_/Y (OR3x4)                    986.9   x = 352 um
    wire3407 .. wire3405 (BUFx16f x3)   1150.5   back to x = 117 um
    _56752_/Y (AO21x2) .. _93790_/Y     1603.8
    u_dl_ingress.skid_last_ok[1]_reg/D          slack -46.2

The floorplan now holds the 34 registers of the loop (check stage, flags, counters, skid count and pointers) together in the spine at x = 35 to 51 um until legalization (commit 193e027).

The beat register after global route
------------------------------------

The first start's global route was read again in a session of its own (global route parasitics, routed again there): -95.0 ps, with these endpoint groups failing besides the ingress's skid buffer and control (880 endpoints) and the check register ``send_data`` (68).

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Failing
     - Worst (ps)
   * - ``u_mast7/dl_data``, ``u_mast6/dl_data``
     - 91, 92
     - -95.0, -92.7
   * - ``mast_srs_data`` (the column copies)
     - 16
     - -89.2
   * - ``ru5_tdata``
     - 15
     - -47.1
   * - ``mast_position``
     - 8
     - -42.5
   * - ``u_mast7/bc_inc_load``, ``u_mast6/bc_inc_load``
     - 1, 1
     - -37.8, -37.4
   * - ``u_srs_ingress.input_data``
     - 19
     - -31.8

The beat distribution register (``dl_data``, 512 flops), which drives all eight partitions, stood at x = 5 to 106 um beside the check stage that loads it, so its nets ran about 700 um to ``u_mast6`` and ``u_mast7``; the broadcast's single-bit controls (x = 97 to 99 um) did the same.
With placement parasitics the same paths meet (``mast_srs_data`` +53.9 ps, ``ru5_tdata`` +1.3 ps, ``u_srs_ingress.input_data`` +3.1 ps).
After global placement each register that drives all eight partitions now moves with its inverter to the middle of its loads (592 registers, commit 5651d2b), which puts its farthest partition pin about 300 um away.

Second start
============

The second start runs at 12 threads on CPUs 0 to 11 from the floorplan stage, with both placement changes.
