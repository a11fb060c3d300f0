=================
Integration notes
=================

Kizomba-DPC is delivered as one hardened block, ``dpc_top``, with eight placed copies of the partition ``dpc_mast`` inside it.
The chip sees only the ports of ``dpc_top``, which are listed by side in the interface manual.

Views
=====

Each level's views are written to ``build/<level>/`` from its final database, apart from its constraints, which are kept in the repository.
``make dpc_mast-final`` and ``make dpc_top-final`` build the database, stream, netlist and extraction, and ``make dpc_mast-abstract`` and ``make dpc_top-abstract`` build the LEF and Liberty views.
``make signoff`` builds every view of both levels before it runs the sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - netlist
     - ``final.v``, ``final.pwr.v``
     - after scan insertion, clock tree, repair and fill; the second carries the supply connections
   * - layout
     - ``final.odb``, ``final.def``, ``final.gds``
     - routed database, its DEF and the stream, in which the SRAM macros are empty cells; the top's stream contains the partition's
   * - abstract
     - ``abstract/<level>.lef``
     - pins, and an obstruction over the whole outline on every layer that the level occupies
   * - timing
     - ``abstract/<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - each written in a session with that corner alone, so that the fast view keeps its own clock-to-output, and with no driving cell at the inputs
   * - parasitics
     - ``final.spef``
     - the flow's own extraction of the routed layout, one file for every corner; the sign-off command extracts again
   * - constraints
     - ``constraints/<level>.sdc``
     - both modes, selected by ``SIGNOFF_MODE``

``make dpc_mast-abstract-cts`` writes the partition's LEF and Liberty views from its clock tree stage, with placement parasitics, to ``build/dpc_mast/abstract_cts/``.
The top can be placed on them (``TOP_ABSTRACT``), while its stages from the ECO on and its own abstract read the views of the routed partition.

Clocks and resets
=================

``clk_core`` and ``clk_cfg`` are asynchronous to each other, and both must run while either reset is asserted, because every register behind the reset synchronizers resets synchronously.
Both resets must be asserted together at power-up.
The minimum lengths are given in the specification (top level, Clocks and resets).

The clock tree of ``dpc_top`` is balanced against the partitions' insertion delay.
The block's clock pins are ``clk_core``, at the middle of the south edge, and ``clk_cfg`` beside it.
Each timing view gives the insertion delay of both as the minimum and maximum clock tree path of the pin, and its setup, hold and clock-to-output arcs already include it.

Test
====

``test_mode`` and ``scan_en`` are high in the ``shift`` mode, where both clocks run at 200 MHz.
Every partition chain is taken to its own pair of top-level ports (``scan_in[22m+i]`` and ``scan_out[22m+i]`` for chain i of partition m), and the top's own chains use indices 176 to 207.
Chains hold at most 400 flops and have one clock each.
The scan flops of ASAP7 have only an inverted output, so a chain may invert its data, and the pattern generator must take the parity from the chain report.

Power
=====

Supplies are ``VDD`` and ``VSS``.
The block's grid reaches M9, and the chip must feed it at bumps over the M9 mesh.
The static drop inside the block stays within 2.0% in the top and 1.0% in each partition, which leaves the chip its own share of the 3% per rail.

Floorplan
=========

The outline, pin positions and partition placement are frozen once the design signs off.
Any later change, such as the kit update, is made as an ECO on the frozen databases and keeps the outline and every pin in place.
