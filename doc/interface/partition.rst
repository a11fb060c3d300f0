Partition ports and registers
=============================

``dpc_mast`` has one clock, ``clk_core``, and the synchronous active-low reset ``rst_n``, which the top drives from a register.
Every input goes to a register right after its pin, and every output comes from a register, so a partition adds one cycle in each direction.
The beat buffers of the ingress are the port registers of ``dl_data``, ``dl_stream`` and ``dl_index``, and they load through a clock gate.
``rst_n`` is registered as well.
The timing of every path below is given in cycles at the partition ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least one cycle
   * - ``test_mode``
     - in
     - 1
     - test enable of every clock gate, static in each mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, used by the inserted scan chains only
   * - ``scan_in``
     - in
     - 22
     - scan chain inputs, used by the inserted scan chains only
   * - ``scan_out``
     - out
     - 22
     - scan chain outputs, tied low in the RTL
   * - ``dl_valid``
     - in
     - 1
     - one beat for this partition, sent only while the top holds a credit
   * - ``dl_data``
     - in
     - 512
     - 16 samples, sample ``j`` at ``[32j+31:32j]``, I in ``[15:0]`` and Q in ``[31:16]`` of each
   * - ``dl_stream``
     - in
     - 3
     - ``{user[1:0], layer}``
   * - ``dl_index``
     - in
     - 16
     - slot index of the first sample of the beat, a multiple of 16; only ``[7:4]`` is used
   * - ``dl_credit``
     - out
     - 1
     - one-cycle pulse per freed beat buffer; the top holds two credits after reset
   * - ``srs_valid``
     - in
     - 1
     - SRS data word valid
   * - ``srs_first``
     - in
     - 1
     - with the first data word of an occasion
   * - ``srs_data``
     - in
     - 64
     - SRS data word
   * - ``bc_tick``
     - in
     - 1
     - sample tick, at least 8 cycles apart
   * - ``bc_index``
     - in
     - 16
     - air index 0 to 61439, valid with ``bc_tick``, any index at each tick (the top sends consecutive ones)
   * - ``bc_slot_start``
     - in
     - 1
     - ``bc_tick`` with ``bc_index`` 0, used by the Kalman unit
   * - ``bc_inc_load``
     - in
     - 1
     - ``bc_inc`` becomes the pending increments
   * - ``bc_inc``
     - in
     - 128
     - four signed 32-bit phase increments, user u at ``[32u+31:32u]``
   * - ``pcfg_req``
     - in
     - 1
     - one-cycle configuration request
   * - ``pcfg_we``
     - in
     - 1
     - write, with ``pcfg_req``
   * - ``pcfg_addr``
     - in
     - 8
     - register address, with ``pcfg_req``
   * - ``pcfg_wdata``
     - in
     - 32
     - write data, with ``pcfg_req``
   * - ``pcfg_ack``
     - out
     - 1
     - one-cycle acknowledge, exactly 3 cycles after ``pcfg_req``
   * - ``pcfg_rdata``
     - out
     - 32
     - read data with ``pcfg_ack``, 0 for writes and in every other cycle
   * - ``pred_valid``
     - out
     - 4
     - level, user u has a valid prediction
   * - ``pred_doppler``
     - out
     - 128
     - four signed 32-bit predicted Doppler values, user u at ``[32u+31:32u]``, held
   * - ``ru_valid``
     - out
     - 1
     - one output sample, sent only while a credit is held
   * - ``ru_data``
     - out
     - 32
     - I in ``[15:0]``, Q in ``[31:16]``, valid with ``ru_valid``
   * - ``ru_layer``
     - out
     - 1
     - layer of the sample, valid with ``ru_valid``
   * - ``ru_last``
     - out
     - 1
     - layer 1 sample of read index 61439, valid with ``ru_valid``
   * - ``ru_credit``
     - in
     - 1
     - one-cycle pulse per freed entry of the top's egress FIFO

Transfers and reset
-------------------

A transfer at an input in cycle c (a beat, a tick, an increment load, an SRS word, a configuration request or a credit) is taken exactly when ``rst_n`` is high in cycle c.
When ``rst_n`` is low in cycle c, every output shows its reset value from cycle c + 2: ``dl_credit``, ``pcfg_ack``, ``ru_valid``, ``ru_layer``, ``ru_last`` and ``pred_valid`` are 0, and ``pcfg_rdata`` is 0.
In cycle c + 1 the outputs still follow the operation before the reset.
``pred_doppler`` follows the reset value 0 of the Kalman unit from cycle c + 3.
``ru_data`` is data and is not reset, and it is defined once ``ru_valid`` has been high.
After reset the partition holds 8 output credits and two free beat buffers, so the top must reset its credit counts in the same reset.
A request in the first cycle in which ``rst_n`` is high again is served.

Downlink timing
---------------

.. list-table::
   :header-rows: 1

   * - From (cycle at the port)
     - To
     - Cycles
   * - ``dl_valid`` (c)
     - last word of the beat written to its delay line
     - end of c + 23 at the latest, end of c + 13 without an older beat of the same user
   * - ``dl_valid`` (c)
     - beat readable by a tick at the port in cycle t
     - t >= c + 21
   * - last word granted (g)
     - ``dl_credit``
     - g + 1, or g + 2 for the second of two buffers freed together
   * - ``bc_tick`` (t)
     - ``ru_valid`` with an empty FIFO and a credit held
     - t + 32 + j, with j the slot that completes the layer: 3 and 7 (``LANES`` = 1), 1 and 3 (2), 1 and 2 (3) for layer 0 and 1
   * - ``ru_credit`` (c)
     - credit usable for a pop
     - c + 2, so ``ru_valid`` can follow in c + 3
   * - ``bc_inc_load`` (c)
     - increments pending in ``DL_STATUS``
     - from c + 2
   * - ``bc_tick`` with read index 0 (t)
     - pending ``delay_r`` and increments switched
     - active from t + 7, with loads and writes at the port up to t + 4
   * - ``pcfg_req`` (p)
     - ``pcfg_ack``
     - p + 3
   * - ``pcfg_req`` write (p)
     - field changed
     - from p + 2

The arithmetic of the samples is given in the chapter "Partition downlink path" of the specification.

Configuration protocol
----------------------

A request is one cycle of ``pcfg_req`` with ``pcfg_we``, ``pcfg_addr`` and ``pcfg_wdata``.
It is acknowledged by one cycle of ``pcfg_ack`` exactly 3 cycles later, with ``pcfg_rdata`` holding the read value, or 0 for a write.
Requests may follow each other in consecutive cycles, and each gets its own acknowledge.
A read returns the register as it is at the end of cycle p + 1, so it sees a write whose request was at the port in cycle p - 1 or earlier.
A write to an unmapped or read-only address and a read of an unmapped address are acknowledged, the write is ignored and the read returns 0.
Bits not listed in the map read 0 and ignore writes.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``DL_DELAY``
     - RW
     - [7:0]
     - 0
     - ``delay_r`` in samples (0 to 192 specified). A write makes it pending until the next read index 0. A read returns the last written value
   * - 0x01
     - ``DL_STATUS``
     - RO
     - [7:0], [8], [9]
     - 0
     - active ``delay_r`` [7:0], ``delay_r`` pending [8], increments pending [9]
   * - 0x02
     - ``DL_DROPS``
     - RW
     - [15:0]
     - 0
     - RU output samples dropped because the output FIFO was full, saturating at 65,535. Any write clears it
   * - 0x10
     - ``SRS_PERIOD``
     - RW
     - [11:0]
     - 240
     - ``srs_period``, SRS period in units of 256 samples
   * - 0x11
     - ``SRS_RECIP``
     - RW
     - [23:0]
     - 8,947,849
     - ``srs_recip``, round(2\ :sup:`39` / T) with the SRS period T in samples
   * - 0x12
     - ``KALMAN_R``
     - RW
     - [23:0]
     - 65,536
     - ``kalman_r``, measurement noise variance
   * - 0x13
     - ``KALMAN_Q``
     - RW
     - [15:0], [31:16]
     - 1,024 and 64
     - ``kalman_qd`` [15:0] and ``kalman_qr`` [31:16], process noise variances per slot
   * - 0x14
     - ``SRS_SHORT``
     - RO
     - [15:0]
     - 0
     - SRS occasions discarded as short, saturating at 65,535, cleared by reset only

The SRS and Kalman fields are plain register outputs.
Their meaning, units and the cycle in which each unit samples them are given in the chapter "SRS Doppler estimation and prediction" of the specification.
Values above 192 in ``DL_DELAY`` are stored and applied, but the arrival window of the top does not cover them, so samples may be overwritten before they are read.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``DL_DELAY`` write or ``bc_inc_load`` and the tick whose read index is 0 (tick at the port in cycle t)
     - A request at the port in cycle t + 4 or earlier is switched at that tick. One in cycle t + 5 or later stays pending for the next read index 0
   * - Two ``DL_DELAY`` writes, or two ``bc_inc_load``, before one switch
     - The later one is pending and switched, the earlier one is lost
   * - Delay-line write and read of the same word in one cycle
     - The read has the memory port and returns the word before the write (zero samples while the beat's written flag is clear). The write is granted in the next free cycle
   * - Read of a beat whose words are partly written
     - Zero samples if the beat was never completed since reset, otherwise the words written so far are new and the others old
   * - A beat when both buffers are busy (sent without a credit)
     - The beat is lost, no credit is returned and nothing is counted
   * - Both beat buffers freed in one cycle
     - Two ``dl_credit`` pulses in consecutive cycles
   * - A sample reaches the full output FIFO in the cycle of a pop
     - The sample is taken, nothing is dropped
   * - ``ru_credit`` and ``ru_valid`` in one cycle
     - Both count, the credit count is unchanged
   * - ``DL_DROPS`` write and a drop in one cycle
     - The register is cleared and the drop is counted, so it reads 1
   * - Configuration write and a unit sampling the field in one cycle
     - The unit sees the old value if the request was at the port in that cycle or the one before, the new value otherwise
   * - Configuration request and reset
     - A request at the port in a cycle with ``rst_n`` low is ignored and not acknowledged. A request is acknowledged exactly when ``rst_n`` is high in its request cycle and in the next cycle. A write taken before a reset is overwritten by the reset values
   * - ``DL_DELAY`` write in the cycle of a reset
     - Ignored, ``delay_r`` is 0 after reset
