Top level ports and registers
=============================

Ports
-----

Every port of ``dpc_top`` except the configuration port and the scan ports is synchronous to ``clk_core``.
The configuration port is synchronous to ``clk_cfg``.
Inputs go straight to a register or through a few gates to a narrow one, and none selects a wide load in the cycle in which it arrives.
Outputs come straight from a register, except ``ruN_tdata``, ``ruN_tuser`` and ``ruN_tlast``, which come from one of two registers through a select held in a register, and ``scan_out`` and the partition scan chains that pass through.

West
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dl_tdata``
     - in
     - 512
     - 16 samples, sample ``j`` at ``[32j+31:32j]``, I in the low and Q in the high half
   * - ``dl_tvalid``
     - in
     - 1
     - beat valid
   * - ``dl_tready``
     - out
     - 1
     - registered ready, low during and after a core reset until the top's logic is released
   * - ``dl_tdest``
     - in
     - 3
     - RU (partition)
   * - ``dl_tid``
     - in
     - 3
     - stream ``{user[1:0], layer}``
   * - ``dl_tuser``
     - in
     - 16
     - slot index of the beat's first sample, a multiple of 16 below 61440
   * - ``dl_tlast``
     - in
     - 1
     - high with the beat whose ``dl_tuser`` is 61424
   * - ``ub_in_data``
     - in
     - 512
     - uplink crossing bus data
   * - ``ub_in_valid``
     - in
     - 1
     - uplink crossing bus valid
   * - ``ub_in_last``
     - in
     - 1
     - uplink crossing bus last

East
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ub_out_data``
     - out
     - 512
     - ``ub_in_data`` two cycles earlier
   * - ``ub_out_valid``
     - out
     - 1
     - ``ub_in_valid`` two cycles earlier, low for two cycles after a core reset
   * - ``ub_out_last``
     - out
     - 1
     - ``ub_in_last`` two cycles earlier, low for two cycles after a core reset

North
~~~~~

``N`` is 0 to 7, the RU served by ``u_mastN``.
Each RU is an AXI4-Stream master without back-pressure loss for up to 32 cycles of ``ruN_tready`` low, when ``ruN_tready`` has been high for at least 16 cycles since it was last low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ruN_tdata``
     - out
     - 32
     - derotated sample, I ``[15:0]``, Q ``[31:16]``
   * - ``ruN_tvalid``
     - out
     - 1
     - sample valid, held with the sample until ``ruN_tready``
   * - ``ruN_tready``
     - in
     - 1
     - ready
   * - ``ruN_tuser``
     - out
     - 1
     - layer (samples of one read index come layer 0 first)
   * - ``ruN_tlast``
     - out
     - 1
     - layer-1 sample of read index 61439

South
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``srs_data``
     - in
     - 64
     - SRS header or data word
   * - ``srs_valid``
     - in
     - 1
     - word valid; occasions are separated by at least one low cycle
   * - ``cfg_req``
     - in
     - 1
     - request, ``clk_cfg``, four-phase
   * - ``cfg_we``
     - in
     - 1
     - write, stable while ``cfg_req`` is high
   * - ``cfg_addr``
     - in
     - 16
     - register address, stable while ``cfg_req`` is high
   * - ``cfg_wdata``
     - in
     - 32
     - write data, stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, ``clk_cfg``
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high, 0 for a write
   * - ``clk_core``
     - in
     - 1
     - 1.0 GHz core clock
   * - ``clk_cfg``
     - in
     - 1
     - 100 MHz configuration clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous, at least 16 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - in
     - 1
     - configuration reset, active low, asynchronous, at least 4 ``clk_cfg`` cycles
   * - ``test_mode``
     - in
     - 1
     - 1 in the shift mode, releases the reset synchronizers and enables the clock gates
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, passed to every partition
   * - ``scan_in``
     - in
     - 208
     - chain ``22m + i`` is chain ``i`` of ``u_mastm``, chains 176 to 207 are the top's own
   * - ``scan_out``
     - out
     - 208
     - as ``scan_in``; the top's own chains 176 to 207 are tied low until scan insertion

Partition connections
---------------------

``u_mast0`` to ``u_mast7`` are ``dpc_mast`` with the default ``LANES``.
``dl_data``, ``dl_stream``, ``dl_index``, ``srs_first``, ``srs_data``, ``bc_tick``, ``bc_index``, ``bc_slot_start``, ``bc_inc_load``, ``pcfg_we``, ``pcfg_addr`` and ``pcfg_wdata`` are one register each, common to all partitions.
``dl_valid``, ``srs_valid``, ``pcfg_req``, ``rst_n``, ``ru_credit`` and ``bc_inc`` are separate for each partition.
Each partition's ``dl_credit`` and ``pcfg_ack`` with ``pcfg_rdata`` pass one top register before they are used.

Register map
------------

``cfg_addr`` selects one 32-bit register, and ``cfg_addr[15:12]`` selects the space:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr[15:12]``
     - Space
   * - 0
     - top registers at ``cfg_addr[11:0]``
   * - 1
     - partition ``cfg_addr[10:8]``, register ``cfg_addr[7:0]`` of its map; ``cfg_addr[11]`` is ignored
   * - 2 to 15
     - none; reads return 0, writes are ignored, both are acknowledged

Top registers
~~~~~~~~~~~~~

Addresses not listed read 0 and ignore writes.
Bits not listed read 0.
All registers are reset by ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` aligned, ``[1]`` pass_done, ``[2]`` increments_valid, ``[7:4]`` report pending per user, ``[31:16]`` air index
   * - 0x001
     - ``SLOT_COUNT``
     - RO
     - 0
     - slot starts since alignment
   * - 0x002
     - ``WINDOW_DROPS``
     - RO
     - 0
     - beats dropped for their index
   * - 0x003
     - ``LAST_DROPS``
     - RO
     - 0
     - beats dropped for ``dl_tlast``
   * - 0x004
     - ``SRS_EXCESS_WORDS``
     - RO
     - 0
     - SRS words beyond 512 in an occasion
   * - 0x008
     - ``DOPPLER_SCALE``
     - RW
     - 0
     - ``[23:0]`` K, increment units per speed unit, 16 fraction bits
   * - 0x009
     - ``SPEED_CONTROL``
     - RW
     - 0x103
     - ``[2:0]`` gain shift G, ``[8]`` enable speed refinement
   * - 0x00A
     - ``REPORT_POSITION``
     - RW
     - 0
     - ``[31:0]`` reported position, signed, 2\ :sup:`-16` m
   * - 0x00B
     - ``REPORT_SPEED``
     - RW
     - 0
     - ``[15:0]`` reported speed, signed, 2\ :sup:`-16` m per slot, ``[17:16]`` user. A write commits ``REPORT_POSITION`` and this speed as the user's pending report
   * - 0x010 + r
     - ``MAST_POSITION[r]``
     - RW
     - 0
     - ``[31:0]`` position of mast ``r``, signed, 2\ :sup:`-16` m
   * - 0x018 + r
     - ``MAST_OFFSET[r]``
     - RW
     - 16
     - ``[15:0]`` perpendicular offset of mast ``r``, 2\ :sup:`-4` m; a value below 16 is stored as 16
   * - 0x020 + u
     - ``USER_POSITION[u]``
     - RO
     - 0
     - ``[31:0]`` tracked position of user ``u``
   * - 0x024 + u
     - ``USER_SPEED[u]``
     - RO
     - 0
     - tracked speed of user ``u``, sign-extended to 32 bits
   * - 0x040 + 4r + u
     - ``INCREMENT[r][u]``
     - RO
     - 0
     - the broadcast increment of RU ``r`` and user ``u``; 0 until the first pass has ended

``STATUS.pass_done`` is set at the end of a slot's pass and cleared at the next slot update.
``STATUS.increments_valid`` is set at the end of the first pass after a core reset.
A read returns the value that the register holds in the second ``clk_core`` cycle after the core side took the request, or in the third when an increment field changes at the end of the first.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A report commit (write of ``REPORT_SPEED``) and the slot update, in the same cycle
     - The update uses the reports pending before the commit. The new report stays pending and is applied at the next slot update
   * - Two report commits for one user before a slot update
     - The later one is applied
   * - A report commit and the speed refinement of that user
     - The refinement changes the tracked speed, and the pending report replaces it at the next slot update
   * - A write of ``MAST_*``, ``DOPPLER_SCALE`` or ``SPEED_CONTROL`` during the pass
     - Pairs and users that the pass reaches after the write use the new value. Writes outside the 6,152 cycles after a slot update give increments that depend only on the written values
   * - The pass writing ``bc_inc`` and the slot boundary
     - The pass ends before air index 30,720, ``bc_inc_load`` comes with that tick only after the pass has ended and its last field has changed, and each partition switches at its own read index 0. A slot whose pass has not ended keeps the old increments
   * - A read of ``INCREMENT`` during the pass
     - Each field returns either the previous or the new value
   * - A counter event and a read of that counter
     - The read returns the count in the cycle the core samples it. No event is lost
   * - ``dl_credit`` and a beat sent to the same partition in one cycle
     - Both are counted
   * - A configuration access and a core reset
     - Not yet acknowledged by the core: performed after the reset, on the reset values. Already acknowledged: completes, and a write is cleared by the reset
   * - A configuration access and a configuration reset
     - The access is lost without ``cfg_ack`` and must be repeated. A write that the core had performed stays
   * - A configuration request while the core is in reset
     - Taken at the port, acknowledged after the core leaves reset
   * - SRS words during or after either reset
     - Dropped, not counted, until ``srs_valid`` has been low for a cycle
   * - Downlink beats during a core reset
     - Not taken (``dl_tready`` low)
   * - ``ruN_tready`` low
     - No loss within the limits given under North. Beyond them, samples that find the partition's FIFO full are dropped and counted
