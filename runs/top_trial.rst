==========================
First placement of the top
==========================

The top was placed with the eight partitions as blocks of their placed abstract (187.5 x 133.9 um), two rows of four around the spine, north R0 and south MX.
The outline follows from the partition size at 2.5:1: 797.85 x 319.14 um, with 11.7 um channels and 6 um margins.
The top's own logic came to 65,206 cells, of which 10,427 are flops and 17,622 buffers, against the estimate of 18,000.
Placed setup at SS missed by 274.8 ps (TNS -245,145 ps).

The flow's interface report gives the worst path of each group.

::

    downlink_in       -274.8  dl_tvalid -> u_dl_ingress.skid_data[90]_reg/D
    bus_stage_1        149.8  ub_in_data[159] -> u_ub_pipe.stage_data[159]_reg/D
    bus_stage_2         88.9  ub_out_data[165]_reg/QN -> ub_out_data[165]
    distribution       352.3  dl_valid[1]_reg/QN -> u_mast1/dl_valid
    broadcast          109.7  bc_slot_start_reg/QN -> u_mast6/bc_slot_start
    ru_ready           -88.1  ru4_tready -> ru4_tdata[31]_reg/D

Both misses start at an input pin with a 400 ps budget.
``dl_tvalid`` selects the load of all 512 skid-buffer data registers in the same cycle, so the 600 ps left after the budget must also cover a buffer tree over 512 loads spread along the west channel.
``ru4_tready`` likewise selects the north-pin register's load directly.
The fix is in the RTL: register the valid and ready inputs at the pin before they select wide loads, and count the extra cycle in the skid and egress depths.
That change was not made in this run.

The crossing bus, the beat distribution and the broadcast meet timing at the placement stage, with the bus stages in channels 1 and 3 and the broadcast register at the spine centre.
The partition abstracts are from placement, so partition pins have no clock insertion delay, and the paths into partitions rest on that estimate.
A trial global route of the top reported horizontal overflow at a few places, the largest (usage 12 on a capacity of 3) over the south partitions near x = 268 to 297 um on SRS and broadcast nets, which must be cleared before detailed routing.
Clock tree, routing and sign-off timing were not run.
Its picture was made by ``make dpc_top-image``; ``img/dpc_top_placed.png`` now shows the placement of top-pass3.

A second run placed the top with the abstract of the 22-chain partition (187.5 x 133.9 um), a spine of 38.9 um, and a maximum transition of 320 ps and fanout of 32 in the flow's constraints, so that repair builds buffer trees instead of chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-trial
     - top-chains22
   * - WNS at SS
     - -274.8 ps
     - -32.7 ps
   * - TNS
     - -245,145 ps
     - -5,341 ps
   * - worst ``downlink_in``
     - -274.8 ps
     - -32.7 ps
   * - worst ``ru_ready``
     - -88.1 ps
     - -21.6 ps
   * - utilization
     - 87%
     - 84%

The remaining misses are the same two input paths, so the input registers are still needed.
``scripts/check_top_floorplan.py`` reads 0 misses on this database: aspect 2.50, channels 11.664 um, pins on their sides, and all 512 flops of each crossing-bus stage in its channel.
