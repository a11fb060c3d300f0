Partition downlink path
=======================

The downlink path of ``dpc_mast`` takes 16-sample beats from the top, keeps every stream in a timed circular buffer, reads it back at the partition's own read index, derotates each user's samples by a phase accumulator, adds the four users of each layer and sends two samples per sample tick to the RU output.
The read index of a partition is the air index less ``delay_r``, which equalizes the fiber to this mast, so every mast transmits the same sample of the signal at the same time.

.. list-table:: Downlink units
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``mast_dl_ingress``
     - captures beats into two buffers, drains them word by word into the delay lines, returns a credit per freed buffer
     - 2 x 519 flops
   * - ``mast_delay_line`` (x4, ``u_delay_line0`` to ``u_delay_line3``)
     - one per user, both layers, written flags, the two read samples of the current tick
     - ``mem_256x64``, 32 flags, 2 x 32 sample flops
   * - ``mast_lane_sched``
     - read index, pending and active ``delay_r`` and increments, phase accumulators, issue of the eight samples of each tick to the lanes
     - 4 x 32-bit accumulators, 3 x 128-bit increments (pending, active, step)
   * - ``mast_derot_lane`` (x ``LANES``), ``mast_cordic_stage``
     - pipelined CORDIC rotation, one sample per cycle, one stage module per iteration
     - 17 pipeline stages
   * - ``mast_layer_sum``, ``mast_out_fifo``
     - user sum per layer, gain correction, 16-bit saturation, 8-entry output FIFO with credits, drop counting
     - 8 x 34 flops
   * - ``mast_regs``
     - partition registers on the ``pcfg`` bus
     - flops

The Python reference model ``dpc_model.mast_downlink`` is cycle exact at the partition ports for every downlink output and for the downlink registers.

Notation
--------

Cycle numbers in this chapter are clock cycles of ``clk_core`` at the partition ports.
"A value is at the port in cycle c" means that it is present on the input or output pins during cycle c.
``>>`` is an arithmetic shift (floor division by a power of two), ``x[m:n]`` selects bits of the two's-complement value, and ``sat16(v)`` limits ``v`` to the range -32768 to 32767.

Port registers and reset
------------------------

Every input is registered once after its pin.
The beat buffers of the ingress are the port registers of ``dl_data``, ``dl_stream`` and ``dl_index``: they load directly from the pins through a clock gate.
Every output is driven directly by a register.

``rst_n`` is registered once as well, and the registered copy is the synchronous reset of every unit of the partition, including the SRS and Kalman units.
A transfer at an input port in cycle c (a beat, a tick, an increment load, a configuration request, an SRS word or a credit) is taken exactly when ``rst_n`` is high at the port in cycle c.
When ``rst_n`` is low at the port in cycle c, every control register is at its reset value from cycle c + 2, and the outputs show the reset values from cycle c + 2, except ``pred_doppler``, which is 0 from cycle c + 3.
A single cycle of ``rst_n`` low is therefore enough for the downlink units.
The SRS and Kalman units need one cycle as well, so the minimum reset length of the partition is one cycle of ``rst_n`` low at the port.
The Kalman unit initializes its memory in the 64 cycles after reset, which does not delay the downlink.

.. list-table:: State after a partition reset
   :header-rows: 1

   * - State
     - After reset
   * - beat buffers
     - both free, no credit pending; the top restarts with two credits
   * - written flags
     - all 128 clear, so every stream reads zero samples until its beats are written again; the memory contents are kept but unused
   * - ``delay_r`` (requested, active) and increments (pending, active)
     - 0, nothing pending
   * - phase accumulators
     - 0
   * - samples in flight in the read pipeline, lanes and layer sum
     - discarded
   * - output FIFO and credits
     - empty, 8 credits; the top's egress FIFO must be reset with it
   * - drop counter
     - 0
   * - configuration registers
     - reset values of the register map

Unit interfaces
---------------

.. list-table:: Signals between the units
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``write_request``, ``write_address``, ``write_data``, ``write_last``
     - 1, 8, 64, 1 per delay line
     - ``mast_dl_ingress``
     - ``mast_delay_line``
     - one word of the oldest beat of that user, ``write_last`` with word 7
   * - ``read_request``, ``read_address``, ``read_select``
     - 1, 8, 1
     - ``mast_lane_sched``
     - ``mast_delay_line`` (all four), ``mast_dl_ingress``
     - read of word ``{layer, r[7:1]}`` and sample ``r[0]``; blocks every write grant in that cycle
   * - ``sample_layer0``, ``sample_layer1``
     - 32 each per delay line
     - ``mast_delay_line``
     - ``mast_lane_sched``
     - the tick's two samples of that user, held until the next tick
   * - ``lane_sample``, ``lane_phase``
     - 32, 24 per lane
     - ``mast_lane_sched``
     - ``mast_derot_lane``
     - issue registers, loaded only in the lane's slots
   * - ``lane_tag``
     - 5
     - ``mast_lane_sched``
     - lane 0, then ``mast_layer_sum``
     - slot valid, slot number, ``ru_last`` of the tick, delayed through lane 0 with the sample
   * - ``result_x``, ``result_y``
     - 21 each per lane
     - ``mast_derot_lane``
     - ``mast_layer_sum``
     - CORDIC result of the slot
   * - ``active_inc``
     - 128
     - ``mast_lane_sched``
     - ``mast_doppler_est``
     - active increments, user u at ``[32u+31:32u]``
   * - ``delay_write``, ``delay_value``
     - 1, 8
     - ``mast_regs``
     - ``mast_lane_sched``
     - ``DL_DELAY`` write in the request's cycle after the port register
   * - ``delay_requested``, ``delay_active``, ``delay_pending``, ``inc_pending``
     - 8, 8, 1, 1
     - ``mast_lane_sched``
     - ``mast_regs``
     - status for ``DL_DELAY`` and ``DL_STATUS``
   * - ``drop_clear``, ``drop_count``
     - 1, 16
     - ``mast_regs``, ``mast_layer_sum``
     - the other
     - ``DL_DROPS``
   * - configuration fields
     - 12, 24, 24, 16, 16
     - ``mast_regs``
     - SRS and Kalman units
     - ``srs_period``, ``srs_recip``, ``kalman_r``, ``kalman_qd``, ``kalman_qr``

The partition's port registers feed the units, and the SRS and Kalman units take the registered ``srs_valid``, ``srs_first``, ``srs_data`` and ``bc_slot_start``, so both paths see one register after the pins.
The partition ports and the register map are given in the interface manual, chapter "Partition ports and registers".

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input and output sample
     - I and Q, 16-bit two's complement each, I in bits [15:0], Q in [31:16]
   * - phase increment, accumulator
     - 32-bit, 2\ :sup:`-32` turn per LSB, accumulator modulo 2\ :sup:`32`
   * - CORDIC angle
     - bits [31:8] of the accumulator, 2\ :sup:`-24` turn per LSB
   * - CORDIC x and y
     - 21-bit two's complement, 3 fraction bits, scaled by the CORDIC gain
   * - CORDIC residual angle
     - 22 bits at the first iteration, shrinking to 9 bits at the last
   * - layer sum
     - 23-bit two's complement, four lane results added
   * - gain-corrected sum
     - 40-bit product before the shift, saturated to 16 bits

Ingress and credits
-------------------

A beat carries 16 consecutive samples of one stream ``dl_stream = {user, layer}``, beginning with sample ``dl_index`` (a multiple of 16).
The ingress has two beat buffers, and the top may send a beat only while it holds a credit, with two credits after reset.

Capture
~~~~~~~

A beat at the port in cycle c is loaded into a free buffer at the end of cycle c.
Buffer 0 is taken when it is free, otherwise buffer 1.
A buffer is free when it holds no beat that still has words to write and did not capture a beat in cycle c - 1.
Two beats in consecutive cycles therefore go to different buffers.
With the credit rule kept, a free buffer exists for every beat, and a beat sent without a credit is lost when both buffers are busy.

Drain
~~~~~

A buffered beat is written as eight words of two samples each.
Word ``w`` (0 to 7) holds samples ``2w`` (bits [31:0]) and ``2w + 1`` (bits [63:32]) of the beat, so it is ``dl_data[64w+63:64w]``, and it goes to delay line ``user`` at address ``{layer, dl_index[7:4], w}``.
Words are written in order 0 to 7.

A buffer requests one write per cycle from cycle c + 1 on.
A request is granted when the delay lines have no read request in that cycle (reads have priority, see below).
When both buffers hold beats of the same user, only the older beat requests until its last word is granted, so beats of one delay line are written in arrival order.
Beats of different users drain in parallel.

The written word reaches the memory one cycle after its grant, so a word granted in cycle g is written at the end of cycle g + 1 and is seen by every read requested from cycle g + 1 on.

Credit rule
~~~~~~~~~~~

A buffer is freed in the cycle in which its word 7 is granted, and ``dl_credit`` is a one-cycle pulse at the port in the next cycle.
When both buffers are freed in the same cycle, the two pulses come in consecutive cycles.

Worst-case drain
~~~~~~~~~~~~~~~~

The delay lines take reads in two consecutive cycles per tick, and ticks are at least 8 cycles apart, so any 22 consecutive cycles contain at most 6 read cycles.
A beat that reaches the port in cycle c waits at most for one older beat of the same user (the other buffer), so at most 16 words are written to its delay line before and including its own last word.
All 16 grants fall within cycles c + 1 to c + 22, and the last word of the beat is written at the end of cycle c + 23 at the latest, within 24 cycles of its arrival.
Without an older beat for the same user, the last grant comes by cycle c + 12.

The reads of a tick at the port in cycle t are requested in cycles t + 2 and t + 3, so a beat at the port in cycle c is complete for every tick at the port in cycle c + 21 or later.
The top accepts a beat with first index n no earlier than 6 ticks ahead of the air index, so the tick whose air index is n comes at least 41 cycles after the acceptance (one cycle to the next tick and five intervals of at least 8 cycles).
The earliest read of the beat (delay 0) is at that tick, so the beat path through the top may be at most 20 cycles longer than the broadcast path from the top's timebase to ``bc_tick`` at the partition port.

A buffer turns around in at most 13 cycles plus the top's credit loop (from ``dl_credit`` at the port to the next beat at the port) when its beat has no older beat of the same user.
Two buffers then carry one beat per (13 + credit loop) / 2 cycles, while a partition needs one beat per 16.3 cycles on average.

Delay lines
-----------

Each user has one delay line built on a ``mem_256x64``.
A memory word holds two consecutive samples of one layer, the even sample in bits [31:0].
The address of sample index ``i`` of layer ``l`` is ``{l, i[7:1]}``, so each layer keeps the last 256 samples of its stream, a beat fills 8 consecutive words, and a sample index maps to the same word in every slot.

Sizes
~~~~~

Beat n must be in the memory when the air index reaches n at delay 0, and it must survive until sample n + 15 is read at the largest delay of 192 samples.
The top accepts a beat up to 48 samples ahead of the air index, so beat n + 256 of the same stream can be written from the tick whose air index is n + 208 on, one tick after the last read of beat n at air index n + 207.
The buffer depth is therefore 48 + 16 + 192 = 256 samples per stream, and the overwrite margin is one tick.

Reads
~~~~~

Every tick reads both layers of all four delay lines at the read index r of that tick (see the next section).
The layer 0 word is requested in cycle t + 2 and the layer 1 word in cycle t + 3, where t is the tick's cycle at the port, and all four delay lines read in the same cycles.
A command register between the requests and the memory presents every read and write to the memory one cycle after its request.
A read and a write request in the same cycle go to the read, and the write is granted later.
The read returns the word as it was before any write that was not yet granted, because the memory is read first.
Sample ``r[0]`` of the word is selected (bits [31:0] for an even r).

Written flags
~~~~~~~~~~~~~

There is one written flag per stream and 16-sample beat position, 32 per delay line and 128 in the partition, indexed by ``{layer, index[7:4]}``.
A flag is set when word 7 of a beat at that position is written, and it is cleared only by reset.
A read whose flag is clear at the cycle of the read returns the sample 0 + 0j.
After reset, a stream therefore reads zero samples at every position until a whole beat has been written there.
A position whose beat was never sent again keeps its old samples, and a read of a beat that is partly written returns the words in the order they were written.

Sample registers
~~~~~~~~~~~~~~~~

The selected layer 0 sample of each delay line is registered at the end of cycle t + 5, and the layer 1 sample at the end of t + 6.
They hold until the next tick's reads replace them, which is at the end of t' + 5 and t' + 6 for the next tick at t' >= t + 8.

Read index and slot switch
--------------------------

For a tick at the port in cycle t with air index ``a`` (``bc_index``), the read index is

``r = a - d`` if ``a >= d``, else ``r = a - d + 61440``,

where ``d`` is the active ``delay_r``.

``delay_r`` and the four phase increments each have a pending and an active value.
A configuration write of ``delay_r`` makes it pending, and ``bc_inc_load`` makes ``bc_inc`` the pending increments.
A later write or load before the switch replaces the pending value.
At the tick whose read index (computed with the old delay) is 0, both pending values are switched at the end of cycle t + 6 and are active from t + 7.
A value is pending for that switch when its ``bc_inc_load`` or its ``pcfg_req`` is at the port in cycle t + 4 or earlier; a later one stays pending for the next switch.
With nothing pending, the active value is kept.

The tick with read index 0 still reads with the old ``delay_r``, and the new delay applies from the next tick.
If the new delay is larger, the read index steps back and some samples of the old slot are read again, and if it is smaller some are skipped.
Read index 0 can then recur within the slot, and it switches again only if something new is pending.

The active increments are available to the Doppler estimator (``active_inc``), and they are 0 until the first switch after reset.

Phase accumulators
~~~~~~~~~~~~~~~~~~

Each user has a 32-bit phase accumulator ``acc[u]``, shared by both layers because they are sampled at the same time.
For every tick, the samples of user u are rotated by the value of ``acc[u]`` before the tick, and then ``acc[u]`` steps by the user's active increment, after the switch of that tick:

``acc[u] = (acc[u] + inc[u]) mod 2^32``.

The sample at read index 0 of a slot is therefore rotated with the old slot's last step already added, and its step to the next sample uses the new increment.
The accumulator steps on every tick, also when the samples read as zero.
Rotation uses bits [31:8] of the value, which is taken into a phase register at the end of cycle t + 6, together with the step.

The switch decision and the increments of the step are registered one cycle ahead.
The switch flag is set at the end of cycle t + 5 when the tick's read index is 0, and a third 128-bit register (the step increments) is loaded at the same edge with the value that the active increments hold after the switch.
The adders of cycle t + 6 therefore start from registers only, and the switch, the active increments and the port-visible timing are those given above.

Lane scheduling
---------------

The eight samples of a tick are numbered ``s = 4l + u`` for user u and layer l.
Sample s goes to lane ``s mod LANES`` in issue slot ``j = s / LANES`` (integer division).
Slot j of a tick at the port in cycle t is issued in cycle t + 7 + j, and every lane takes one sample per slot.

.. list-table:: Issue slots, samples written as user/layer
   :header-rows: 1

   * - ``LANES``
     - Lane
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
     - Slot 4
     - Slot 5
     - Slot 6
     - Slot 7
   * - 1
     - 0
     - 0/0
     - 1/0
     - 2/0
     - 3/0
     - 0/1
     - 1/1
     - 2/1
     - 3/1
   * - 2
     - 0
     - 0/0
     - 2/0
     - 0/1
     - 2/1
     -
     -
     -
     -
   * - 2
     - 1
     - 1/0
     - 3/0
     - 1/1
     - 3/1
     -
     -
     -
     -
   * - 3
     - 0
     - 0/0
     - 3/0
     - 2/1
     -
     -
     -
     -
     -
   * - 3
     - 1
     - 1/0
     - 0/1
     - 3/1
     -
     -
     -
     -
     -
   * - 3
     - 2
     - 2/0
     - 1/1
     -
     -
     -
     -
     -
     -

A tick uses ``S = 8 / LANES`` slots rounded up (8, 4 or 3), which is a lane load of 8 / 8.138 = 98.3%, 49.2% or 32.8% at the average tick spacing.
With one lane the issue of a tick ends in cycle t + 14.
Its layer 0 slots end in cycle t + 10 and its layer 1 slots in cycle t + 14, before the next tick replaces the sample registers at the end of cycle t + 13 (layer 0) and t + 14 (layer 1) at the earliest, and the next tick's first slot is in cycle t + 15 at the earliest.
Layer 0 is complete after slot ``3 / LANES`` (3, 1, 1) and layer 1 after slot S - 1 (7, 3, 2).

Derotation
----------

Each lane is a CORDIC in rotation mode with one iteration per pipeline stage.
For a sample (I, Q) and the angle ``a`` = bits [31:8] of the phase (24 bits, unsigned), the lane computes:

#. Quadrant: ``q = a[23:22]``, and (x, y) is (I, Q) rotated by q quarter turns: q = 0 gives (I, Q), 1 gives (-Q, I), 2 gives (-I, -Q), 3 gives (Q, -I). These values need 17 bits.
#. Scaling: ``x_0 = 8x``, ``y_0 = 8y``, and ``z_0 = a[21:0]`` (0 to 2\ :sup:`22` - 1, one eighth of a turn is 2\ :sup:`21`).
#. Iterations i = 0 to 15: if ``z_i >= 0``, then ``x_(i+1) = x_i - (y_i >> i)``, ``y_(i+1) = y_i + (x_i >> i)`` and ``z_(i+1) = z_i - T_i``; otherwise ``x_(i+1) = x_i + (y_i >> i)``, ``y_(i+1) = y_i - (x_i >> i)`` and ``z_(i+1) = z_i + T_i``.
#. The lane result is ``X = x_16`` and ``Y = y_16``.

``T_i = round(2^24 * atan(2^-i) / (2 pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``T_i``
     - 2097152
     - 1238021
     - 654136
     - 332050
     - 166669
     - 83416
     - 41718
     - 20860
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``T_i``
     - 10430
     - 5215
     - 2608
     - 1304
     - 652
     - 326
     - 163
     - 81

Iteration 0 always takes the first branch, since ``z_0`` is never negative.
For every angle, ``z_i`` stays within the signed range of ``min(22, 24 - i)`` bits for i = 1 to 15, which was checked over all 2\ :sup:`22` start values, and the lane keeps exactly these widths.
``|x_i|`` and ``|y_i|`` stay below 2\ :sup:`20`, because the magnitude of an input is at most 46,341 and the CORDIC gain is 1.6468.
The rotation is counter-clockwise, so the output is the input multiplied by ``exp(+j 2 pi acc / 2^32)`` as the downlink requires.

The CORDIC gain is not corrected in the lane.
The layer sum corrects it once for the four users, which saves a multiplier per lane and rounds only once.

Layer sum and output
--------------------

For each tick and layer l, the layer sum adds the lane results of the four users:

``SX_l = X(0,l) + X(1,l) + X(2,l) + X(3,l)`` and likewise ``SY_l``,

then corrects the gain and saturates:

``I_l = sat16((SX_l * 39797 + 2^18) >> 19)``, ``Q_l = sat16((SY_l * 39797 + 2^18) >> 19)``.

39797 is ``round(2^16 / K)`` with the gain ``K = 1.646760`` of 16 iterations, and the 19-bit shift removes the 16 bits of the constant and the 3 fraction bits.
Compared with the exact product of the input and ``exp(+j 2 pi acc / 2^32)``, one user alone shows an error of 0.45 LSB rms and at most 1.84 LSB over 200,000 random samples and angles (model run, not a bound).

The lane results of slot j of a tick at cycle t leave the lanes in cycle t + 25 + j.
The layer sum adds the lanes of one slot in one stage, accumulates the slots of a layer in the next, multiplies in three stages (the constant as seven signed powers of two) and saturates in the cycle that writes the output FIFO.
Layer l of the tick is written into the FIFO at the end of cycle t + 30 + j_l, where j_l is the slot that completes the layer.
Per tick the FIFO receives layer 0 and then layer 1 of read index r, and ``ru_last`` is set on the layer 1 sample when r = 61439.

Output FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds 8 samples (four ticks, at least 32 cycles of output).
The partition holds a credit count that is 8 after reset, falls by one with every ``ru_valid`` and rises by one with every ``ru_credit`` pulse taken at the port.
In every cycle in which the FIFO is not empty and the count is not zero, the head sample is popped into the output registers, and ``ru_valid`` is high at the port in the next cycle with ``ru_data``, ``ru_layer`` and ``ru_last``.

A sample that reaches the FIFO while it holds 8 samples and none is popped in that cycle is dropped, and the drop counter (``DL_DROPS``) counts it, saturating at 65,535, until a configuration write clears it.

.. list-table:: Latency from ``bc_tick`` at the port (cycle t) to ``ru_valid`` at the port, with an empty FIFO and a credit held
   :header-rows: 1

   * - ``LANES``
     - Layer 0
     - Layer 1
   * - 1
     - t + 35
     - t + 39
   * - 2
     - t + 33
     - t + 35
   * - 3
     - t + 33
     - t + 34

The top's egress FIFO also holds 8 samples, so with ``ruN_tready`` low the top absorbs the first 8 samples and the partition FIFO about 8 more before a sample is dropped.

Clock gating
------------

Clock gates are placed where wide registers load rarely.
The lanes, the layer sum pipeline and the scheduler's issue registers are busy on every tick and are not gated.

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Load rate
   * - beat buffer 0 and 1 (519 flops each)
     - ``dl_valid`` at the port and the buffer chosen
     - one beat in 16 cycles on average
   * - sample registers of each delay line, per layer (32 flops)
     - read data of that layer valid
     - one cycle per tick
   * - port register of ``bc_inc`` (128 flops)
     - ``bc_inc_load`` at the port
     - once per slot
   * - pending increments (128 flops)
     - load taken
     - once per slot
   * - active increments (128 flops)
     - switch with increments pending
     - once per slot
   * - step increments (128 flops)
     - switch with increments pending, one cycle ahead
     - once per slot
   * - accumulators and phase registers (224 flops)
     - cycle t + 6 of a tick
     - one cycle per tick
   * - output FIFO entries (34 flops each)
     - write of that entry
     - one cycle in four ticks

Every gate is a ``clock_gate`` with ``test_enable`` tied to ``test_mode``, so all of them pass the clock in the shift mode.
