Top level
=========

``dpc_top`` holds the eight partitions ``u_mast0`` to ``u_mast7`` and the logic that they share.
Its own units take the downlink beats, the SRS stream and the register port in from the pins, keep the sample time base and the trains' positions, compute the phase increments of every RU and user once per slot, and take the eight derotated streams out to the north pins.
The uplink crossing bus passes through the top on its own two registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_reset``
     - reset synchronizers, release of the top's own logic, registered ``rst_n`` of each partition
   * - ``top_timebase``
     - sample tick, air index and slot counter, aligned to the first downlink beat
   * - ``top_dl_ingress``
     - downlink input register, two-entry skid buffer, arrival checks, credits per partition
   * - ``top_dl_dist``
     - one register that sends each beat to all partitions with a one-hot valid
   * - ``top_ub_pipe``
     - the two registers of the uplink crossing bus
   * - ``top_srs_ingress``
     - SRS input register, occasion framing and routing to one partition
   * - ``top_tracker``
     - position and signed speed of each user (train)
   * - ``top_blend``
     - geometric Doppler, blend with the partitions' predictions, speed refinement, on common iterative units (``top_serial_multiplier``, ``top_square_root``, ``top_serial_divider``)
   * - ``top_bcast``
     - the broadcast register that drives every partition's ``bc_*`` ports, and the write stage of its increment fields
   * - ``top_ru_egress``
     - one per RU, 8-entry egress FIFO and two north output registers
   * - ``top_cfg``
     - register port in ``clk_cfg``, crossing into ``clk_core``, top register file and the partition configuration bus

Python model ``dpc_model.top`` is the bit-exact reference of the time base, the arrival checks, the SRS framing, the tracker, the blend and the egress.
In this chapter ``>>`` is an arithmetic shift (floor division by a power of two), ``//`` is floor division and ``mod`` gives a result in ``[0, m)``.
Cycles are ``clk_core`` cycles unless a clock is named.
A beat or word is taken in the cycle in which its valid (and ready, where there is one) is high at the pin, and the register behind the pin holds it in the next cycle.

Clocks and resets
-----------------

Every register of the top runs on ``clk_core`` except the port side of ``top_cfg``, which runs on ``clk_cfg``.
The two clocks are asynchronous, and the only signals between them are the configuration handshake described under Configuration.

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
Each is synchronized by a ``reset_sync`` in the domain that it resets, so it is asserted at once and released on the second rising edge of that domain's clock.
``rst_cfg_n`` has a second ``reset_sync`` in ``clk_core`` for the core side of the configuration handshake and the SRS framing.
Behind the synchronizers every register of the top uses a synchronous reset, so both clocks must run while a reset is asserted.
In ``test_mode`` the synchronizers hold their outputs released, so scan controls every flip-flop.

The partitions get ``rst_n`` from one register per partition, loaded every cycle from the core reset synchronizer.
The top's own core logic is released by a four-stage release register behind the same synchronizer, three cycles after ``rst_n`` rises at the partitions' ports.
Every output of the top to a partition is a register that the core reset clears, so a partition never sees a beat, an SRS word, a tick, a credit or a configuration request while it is in reset or in the first three cycles after it.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_core_n`` alone
     - every partition, the time base (which becomes unaligned), the downlink ingress and distribution, the crossing-bus valid and last, the SRS ingress and its counter, tracker, blend, broadcast, the egress FIFOs, the top register file and all status counters
     - the configuration port and its handshake. An access waits until the core leaves reset (see Configuration)
   * - ``rst_cfg_n`` alone
     - the port side of ``top_cfg`` (``cfg_ack`` and ``cfg_rdata`` low), the core side of the handshake, and the SRS framing, which drops words until the next gap
     - the register file, all counters, the time base, the partitions and every data path
   * - both
     - everything
     - nothing. Both resets must be asserted together at power-up, because neither clears the other's registers

No port accepts a transfer while the logic behind it is in reset.
``dl_tready`` is low, ``ub_in_valid`` is ignored, SRS words are dropped, every ``ruN_tvalid`` is low, and ``cfg_req`` is not taken while the port side is in reset.
During a core reset alone ``cfg_req`` is taken but not acknowledged until the core is out of reset.

The release from a core reset is as follows, with edge 1 the first rising edge of ``clk_core`` after ``rst_core_n`` rises.
The synchronizer output rises after edge 2, ``rst_n`` at the partitions after edge 3, and the top's own logic leaves reset after edge 6.
``dl_tready`` is first high after edge 7.
One edge is added to each figure when the synchronizer resolves late.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles.
The top needs two edges, one to clear the release register and one to reset every register behind it.
The partitions see ``rst_n`` low for two cycles longer than the pin, which leaves them at least 16 cycles for their own port register and pipelines, whose depth their chapter gives.
A core reset must not be shorter than a partition's own minimum.

``rst_cfg_n`` must stay low for at least 4 ``clk_cfg`` cycles (40 ns).
The port side needs one ``clk_cfg`` edge to drop its request level, and the request synchronizer into ``clk_core`` then needs three ``clk_core`` edges to empty.
The core side drops its acknowledge level on the first ``clk_core`` edge, and the acknowledge synchronizer needs two ``clk_cfg`` edges to empty while the port side is still held.
A partition access that the reset cuts off returns its ``pcfg_ack`` within the partition's fixed latency, which is far less than 40 cycles, and the core side ignores an acknowledge that it is not waiting for.
The same lengths hold when both resets are asserted together.

Time base
---------

``top_timebase`` keeps a 12-bit phase accumulator, the air index (0 to 61439) and a 32-bit slot counter.
While aligned, it adds 384 to the phase in every cycle.
When the sum reaches 3125, the phase takes the sum minus 3125, the air index advances by one (61439 wraps to 0), and the tick strobe is high for the next cycle together with the new air index.
A tick with air index 0 is a slot start, and the slot counter counts slot starts since the last core reset.

After a core reset the time base is unaligned and makes no ticks.
The first beat taken at the downlink port with a valid index (see Arrival checks) aligns it.
If that beat is taken in cycle ``C`` with index ``n``, the time base holds air index ``(n - 27) mod 61440`` with phase 0 and a tick in cycle ``C + 2``, and the accumulator runs from there.
A valid index is a multiple of 16, so that air index is never 0 and the alignment tick is not a slot start.
This places the aligning beat at the centre of the arrival window.
Later beats never realign the time base, and neither does a configuration reset.

The broadcast register repeats the tick one cycle later, so the partitions see ``bc_tick`` with the same air index in cycle ``C + 3`` (see Broadcast).
``air(t)`` below means the air index that the time base holds in cycle ``t``.

Downlink ingress
----------------

Input register and skid buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The downlink port is an AXI4-Stream slave with a registered ``dl_tready``.
A beat is 16 consecutive samples of one stream, with the RU on ``dl_tdest``, the stream ``{user, layer}`` on ``dl_tid``, the index of its first sample in the slot on ``dl_tuser`` and ``dl_tlast``.
The pins feed an input register that is loaded in every cycle together with ``air`` of that cycle, and its valid bit is set when a beat is taken.
The arrival checks are made on the input register.
Behind it a two-entry skid buffer keeps, with their check results, the beats that the check stage cannot take yet.
``dl_tvalid`` drives only ``dl_tready`` and the input register's valid bit, so no wide load behind the pins depends on it in the cycle in which it arrives.

At most two beats wait for the check stage, in the input register and the skid buffer together.
Once the time base is aligned, ``dl_tready`` is high in the cycles in which fewer than two beats wait, so a beat that is taken always finds room and none is lost.

Until the time base is aligned, ``dl_tready`` falls for one cycle after every beat taken, so that the beat behind the aligning one is already checked against the aligned air index.

The check stage holds one beat with its check result and sends it on when its partition has a credit.
It takes the oldest waiting beat, from the skid buffer or else from the input register, whenever it is empty or sends its beat in the same cycle.
A beat that the checks drop also takes the check stage for one cycle and needs no credit.

Arrival checks
~~~~~~~~~~~~~~

A beat with index ``n`` taken in cycle ``t`` is checked with ``a = air(t)``:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Outcome
   * - 1
     - ``n`` is not a multiple of 16, or ``n`` > 61424
     - dropped, window drop counted
   * - 2
     - time base aligned and ``(n - a) mod 61440`` outside 6 to 48
     - dropped, window drop counted
   * - 3
     - ``dl_tlast`` differs from ``(n == 61424)``
     - dropped, last drop counted
   * - 4
     - otherwise
     - sent to partition ``dl_tdest``

The first beat after a core reset with a valid index passes rule 2 without a check, since it sets the air index, but is still subject to rule 3.
It aligns the time base even if rule 3 drops it.
A beat dropped under rule 1 while the time base is unaligned does not align it.
Every dropped beat is counted exactly once, in ``WINDOW_DROPS`` or ``LAST_DROPS``, and neither takes a credit.

The window comes from the partitions' delay lines.
Each stream has a 256-sample circular buffer, read at air index ``r = air - delay_r`` for ``delay_r`` from 0 to 192.
A beat with index ``n`` overwrites samples ``n - 256`` to ``n - 241``.
The last of these is read by the largest delay at air index ``n - 49``, so a beat is safe to write only after that tick, which gives ``n - a`` at most 48 with one tick of margin.
The earliest read of sample ``n`` is by delay 0 at air index ``n``.
A beat taken in cycle ``t`` with ``n - a = 6`` leaves at least five tick intervals of 8 cycles, 40 cycles, until that tick.
Without waiting for a credit, it is at the partition's port in cycle ``t + 3``, and the partition writes it within 24 cycles of that, so 13 cycles are left for waits on credits.

Credits and source rule
~~~~~~~~~~~~~~~~~~~~~~~

Each partition has two beat buffers and returns a one-cycle ``dl_credit`` pulse for each buffer that it frees.
The top keeps a 2-bit credit count per partition, 2 after reset.
Each ``dl_credit`` passes through one top register next to its partition before it increments the count, and each beat sent from the check stage decrements it.
Both can happen for one partition in the same cycle.
A beat is sent only while its partition's count is not zero.

The source must send beats round robin over the RUs, with no RU receiving more than one beat in any eight consecutive beats.
At the full input rate (8 RUs x 8 streams x 122.88 Msps / 16 samples, 0.49 beats per cycle) each partition then receives a beat every 16.3 cycles on average and never waits for a credit long enough to stop the port.
A source that breaks the rule sees ``dl_tready`` low for as long as the check stage waits.
No beat is lost and the order is kept, but a beat can then reach its partition after the deadline above, and the samples of that beat are read before they are written.

Beat distribution
-----------------

``top_dl_dist`` registers the beat once and drives ``dl_data``, ``dl_stream`` and ``dl_index`` of all eight partitions from that register, with ``dl_valid`` high at exactly one of them.
A beat taken in cycle ``t`` that does not wait is at the partitions' ports in cycle ``t + 3``.
The valid bits are reset and the beat fields are not.

Uplink crossing bus
-------------------

``top_ub_pipe`` is two registers in series, the first in channel 1 and the second in channel 3.
``ub_out_data``, ``ub_out_valid`` and ``ub_out_last`` equal ``ub_in_data``, ``ub_in_valid`` and ``ub_in_last`` two cycles earlier.
A core reset clears both valid and last bits, so the bus carries no beat in the two cycles after it, and the data registers are not reset.

SRS ingress
-----------

``srs_data`` and ``srs_valid`` go straight into an input register, and the framing logic behind it drives the partitions' ``srs_valid`` (one-hot) from one output register.
The two partitions of a column, whose pins face each other across the spine, take ``srs_first`` and ``srs_data`` from a copy of the output flag and word of their own, placed between their pins, so the distance across the die is covered by the path from the input register with a whole cycle.
A word at the pins in cycle ``t`` that is forwarded is at the partition's port in cycle ``t + 2``.

A header is the first valid word after ``srs_valid`` has been low for at least one cycle.
Its bits ``[2:0]`` select the RU, and the header itself is not forwarded.
The next 512 valid words go to that RU's partition, with ``srs_first`` on the first.
Further valid words before the next gap are dropped and counted in ``SRS_EXCESS_WORDS``.
After either reset the framing drops every valid word until a gap, without counting, so that a reset released within an occasion cannot misframe the next.
The input register is not reset and samples the pins also during a reset, so the cycle before the release shows whether the stream was idle.
An occasion cut short by a gap is forwarded as far as it went, and the partition discards it when the next ``srs_first`` arrives.

Tracker
-------

``top_tracker`` keeps for each user ``u`` a position ``p[u]`` (32-bit signed, 2\ :sup:`-16` m, range about +-32.8 km) and a speed ``v[u]`` (16-bit signed, 2\ :sup:`-16` m per slot, 0.0305 m/s, range about +-1000 m/s).
Positive speed is towards increasing position.
Both are zero after a core reset.

At each slot update, which is the cycle after the broadcast register's ``bc_slot_start``, every user without a pending report advances by its speed, ``p[u] = sat32(p[u] + v[u])``, where ``sat32`` limits to the 32-bit signed range.
The position then stands for the slot whose increments the following pass computes.

A position report re-anchors one user.
Software writes the position to ``REPORT_POSITION`` and then writes ``REPORT_SPEED`` with the user and signed speed, and that second write commits the report as pending for that user.
At the next slot update a user with a pending report takes the reported position and speed instead of advancing, and the report is cleared.
A later report for the same user before that update replaces the pending one.

The pass refines each user's speed from the partitions' predictions once per slot (see Blend), unless ``SPEED_CONTROL.enable`` is clear.

Blend
-----

Pass
~~~~

At every slot update ``top_blend`` starts one pass over the 32 pairs of RU ``r`` and user ``u``, in the order user 0 to 3 and, within a user, RU 0 to 7.
At the same update it samples ``pred_valid`` and ``pred_doppler`` of all partitions as they are in the cycle in which ``bc_slot_start`` is high, and the whole pass uses that sample.
The pass reads the mast registers, ``DOPPLER_SCALE`` and ``SPEED_CONTROL`` when it reaches the step that needs them, and the tracker's values after the update.
It takes at most 6,152 cycles (756 ticks) on one serial multiplier, one square root and one divider, so it ends far before air index 30,720.
Its results go into the broadcast register one pair at a time, and ``STATUS.pass_done`` is set at its end and cleared at the next slot update.

Fixed point
~~~~~~~~~~~

Mast ``r`` stands at position ``x[r]`` (``MAST_POSITION``, same unit as ``p``) with perpendicular offset ``d[r]`` (``MAST_OFFSET``, 16-bit unsigned, 2\ :sup:`-4` m, at least 16, which is 1 m).
``K`` (``DOPPLER_SCALE``, 24-bit unsigned with 16 fraction bits) is the Doppler at full approach in increment units per unit of speed, ``K = round(f_c * 2^32 / (61440 * c))`` with ``c`` the speed of light in m/s (816,124 at 3.5 GHz).
All intermediate values are exact integers and every step is one of the lines below.

.. code-block:: text

   for each user u:
     vk   = (v[u] * K + 2^15) >> 16                             25-bit signed
     for each RU r:
       dx   = clamp((x[r] - p[u]) >> 12, -(2^20 - 1), 2^20 - 1)  21-bit signed, 1/16 m
       s    = dx^2 + d[r]^2                                     41-bit
       dist = floor(sqrt(s))                                    21-bit, dist >= |dx|, dist >= 16
       c    = (|dx| * 2^17) // dist                             0 to 2^17, |cos| with 17 fraction bits
       cs   = -c if dx < 0 else c
       g    = (vk * cs + 2^16) >> 17                            geometric Doppler, 25-bit signed
       if pred_valid[r][u]:
         b  = pred[r][u] + ((c * (g - pred[r][u]) + 2^16) >> 17)
       else:
         b  = g
       inc[r][u] = (-b) mod 2^32                                to bc_inc of partition r, bits [32u+31:32u]

``g`` is ``v * f_c / c * (x - p) / sqrt((x - p)^2 + d^2)`` in increment units, positive while the train approaches the mast.
The blend gives the prediction the weight ``1 - |cos|`` and the geometric value the weight ``|cos|``.
The weight is 1 at the mast, where the geometric value changes sign fastest and a position error matters most, and about 0.05 at three offsets from it.
Because ``c <= 2^17``, ``b`` lies between ``g`` and the prediction, so it always fits in 32 bits.
Until a partition's prediction for a user is valid, that pair uses ``g`` alone.

Speed refinement
~~~~~~~~~~~~~~~~

While a user's eight pairs are processed, the pass keeps the pair with valid prediction and the largest ``c`` of at least 2\ :sup:`16` (``|cos| >= 1/2``), the lowest RU on a tie.
Pairs within ``d / sqrt(3)`` of a mast, where the Doppler changes sign, are never used, and a far mast is preferred because the prediction there depends least on the position.
After the user's last pair, if such a pair exists, ``SPEED_CONTROL.enable`` is set and ``K`` is not zero:

.. code-block:: text

   m    = (c * K) >> 16                                         25-bit, >= K
   q    = (min(|pred|, 2^31 - 1) * 2^17) // m
   vm   = min(q, 2^15 - 1), negated if (pred < 0) xor (dx < 0)
   v[u] = v[u] + ((vm - v[u]) >> G)                             G = SPEED_CONTROL.gain, 0 to 7

``vm`` is the speed that makes ``g`` equal the prediction at that pair.
The new speed is used from the next slot update on.

Broadcast
---------

``top_bcast`` holds the broadcast register, whose outputs drive every partition's ``bc_*`` ports with only wire and buffers between.

.. list-table::
   :header-rows: 1

   * - Port
     - Content
   * - ``bc_tick``
     - the time base tick, one cycle later
   * - ``bc_index``
     - the time base air index, one cycle later (held between ticks)
   * - ``bc_slot_start``
     - ``bc_tick`` with ``bc_index`` 0
   * - ``bc_inc_load``
     - ``bc_tick`` with ``bc_index`` 30,720, when the pass of the current slot has ended
   * - ``bc_inc``
     - for partition ``r``, ``inc[r][u]`` at bits ``[32u+31:32u]``

The pass writes each ``inc[r][u]`` as soon as it is computed, through a write stage with one copy of the write for each partition, made of the write strobe, the field select decoded for that partition and the 32-bit value.
The increment fields of a partition are placed by that partition, far from the blend unit at the centre of the spine, and the copy gives that distance a cycle of its own.
A field therefore changes one cycle after the write leaves the blend unit.
The last field of a pass changes no later than the cycle in which ``STATUS.pass_done`` rises, and ``bc_inc_load`` is registered from ``pass_done``.
No write is then in the stage while ``bc_inc_load`` is high, and ``bc_inc`` does not change in the cycle after it.
A partition takes ``bc_inc`` only with ``bc_inc_load`` and makes it active at its own read index 0 of the next slot, so the fields may change at any other time.
A slot that started before the time base was aligned, or in which the pass did not end, sends no ``bc_inc_load``, and the partitions keep their increments.
The increment fields are not reset, and no ``bc_inc_load`` is sent before the first pass has written all of them.

RU egress
---------

Each RU has one ``top_ru_egress``, with an 8-entry FIFO of ``{ru_last, ru_layer, ru_data}`` written from the partition's ``ru_*`` port and two output registers for ``ruN_tdata``, ``ruN_tuser`` (layer) and ``ruN_tlast``.
A select register chooses which of the two drives the pins, and ``ruN_tvalid`` has its own register.
The register that is not shown takes the FIFO head in every cycle in which the FIFO is not empty.
The head moves to the pins (a pop) whenever ``ruN_tvalid`` is low or ``ruN_tready`` is high, by turning the select to the other register, and the pins hold their sample while ``ruN_tvalid`` is high and ``ruN_tready`` low.
``ruN_tready`` therefore reaches only the select, ``ruN_tvalid``, the FIFO's not-empty flag and the credit register, and the FIFO's read pointer and count follow the pops one cycle later.
Each pop returns one ``ru_credit`` pulse to the partition through one register.
A sample written to an empty FIFO in cycle ``t`` is on the pins in cycle ``t + 2``.

The partition starts with 8 credits and sends a sample only while it holds one, so the FIFO cannot overflow.
A partition emits two samples per tick, one every 4.07 cycles on average, and the credit loop takes about 5 cycles, so the FIFO never limits throughput.
``ruN_tready`` may stay low for up to 32 cycles without loss, because the partition's own 8-entry output FIFO takes the 8 samples of those 4 ticks.
This holds when ``ruN_tready`` has been high for at least 16 cycles since it was last low.
A longer stall fills the egress FIFO and then the partition's FIFO, so the first sample is lost after about 60 cycles, depending on the tick phase.
The partition drops every sample that finds its FIFO full and counts it in its sticky status register.

Configuration
-------------

Port side
~~~~~~~~~

The register port is a four-phase handshake in ``clk_cfg``.
Software drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and raises ``cfg_req``.
The port side samples them at every ``clk_cfg`` edge while it is idle, so that ``cfg_req`` selects no load.
It keeps the values of the first edge at which ``cfg_req`` is high and ``cfg_ack`` is low, and raises its request level at that edge.
When the core's acknowledge level arrives through a ``sync_2ff``, the port side loads ``cfg_rdata`` and raises ``cfg_ack``.
After software lowers ``cfg_req``, the port side lowers its request level, and ``cfg_ack`` falls when the core's acknowledge level has fallen.
Software may raise the next request once ``cfg_ack`` is low.
``cfg_rdata`` holds the read data until the next access is acknowledged, and is 0 for a write.

Core side
~~~~~~~~~

The request level enters ``clk_core`` through a ``sync_2ff``.
When it is high, the acknowledge level is low and the core is out of reset, the core side loads the held address, write flag and data into its own registers and performs the access:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr[15:12]``
     - Access
     - Core cycles to the acknowledge level
   * - 0
     - top register ``cfg_addr[11:0]`` (see the interface chapter), written at the second edge
     - 4, or 5 when an increment field changes in the same cycles
   * - 1
     - partition ``cfg_addr[10:8]`` at ``pcfg_addr = cfg_addr[7:0]``, ``cfg_addr[11]`` ignored
     - partition latency + 5
   * - other
     - read 0, write ignored
     - 2

A partition access drives ``pcfg_req`` of the selected partition for one cycle together with the common ``pcfg_we``, ``pcfg_addr`` and ``pcfg_wdata``.
The partition answers with ``pcfg_ack`` (and ``pcfg_rdata``) a fixed number of cycles later, given in its chapter.
Each partition's answer passes one top register next to the partition, and the core side waits for it, so its timing holds for any latency.
The answer is taken into the read data one cycle after that register is loaded.
The increment fields lie along the whole spine, so their readback word is loaded only in a cycle after one in which neither the fields nor the address changed, and a top access waits for one such load.
Both are two-cycle paths in the constraints.
Only one access is in progress at a time.
The acknowledge level falls when the request level has fallen.

For a top or a partition register, ``cfg_ack`` rises at most 4 ``clk_cfg`` edges after the edge that takes ``cfg_req``, or 5 when a synchronizer resolves late.

Access against a reset
~~~~~~~~~~~~~~~~~~~~~~

The core side of the handshake is reset by ``rst_cfg_n`` only.
A core reset aborts an access that the core side has started and not yet acknowledged, and the core side starts it again in the first cycle after the top's logic leaves reset.
A write is then performed on the reset register file, and a read returns the value after reset.
An access that the core side had acknowledged before the core reset completes normally, and a write that it made is cleared by the reset.
Which of the two applies depends only on whether the acknowledge level was set before the first reset edge.

A configuration reset clears both ends of the handshake.
An access in progress is lost without ``cfg_ack``, except that a write already performed in the core stays.
Software must start it again after the reset.

Status counters
---------------

The top's own status counters are 32 bits wide, read-only, wrap at 2\ :sup:`32` and are cleared only by a core reset.
The partitions count their own RU output drops and short SRS occasions.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``SLOT_COUNT``
     - slot starts since alignment
   * - ``WINDOW_DROPS``
     - downlink beats dropped for their index (rules 1 and 2)
   * - ``LAST_DROPS``
     - downlink beats dropped for ``dl_tlast`` (rule 3)
   * - ``SRS_EXCESS_WORDS``
     - SRS words after the 512th of an occasion

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - phase accumulator
     - 12 bits
     - 3125 < 2\ :sup:`12`
   * - air index
     - 16 bits
     - 61440 < 2\ :sup:`16`
   * - arrival window
     - 6 to 48
     - delay-line size, beat length, delay range and latency (see Arrival checks)
   * - downlink buffering
     - input register, 2-entry skid buffer, check stage
     - at one beat per cycle a beat waits in the input register, and one more is taken in the cycle in which the check stage stops. The input register is loaded in every cycle, so the skid buffer must take both
   * - credits per partition
     - 2-bit count
     - two beat buffers in each partition
   * - SRS word count
     - 10 bits
     - 0 to 512 words
   * - egress FIFO
     - 8 x 34 bits per RU
     - equal to the partition's credits, 32 cycles of samples
   * - north output registers
     - 2 x 34 bits per RU
     - one is shown while the other takes the FIFO head, so a pop in every cycle needs no load selected by ``ruN_tready``
   * - position and speed
     - 32 and 16 bits
     - +-32.8 km at 2\ :sup:`-16` m, +-1000 m/s
   * - ``dx``, ``s``, ``dist``
     - 21, 41, 21 bits
     - ``|dx| < 2^20``, ``d < 2^16``
   * - multiplier
     - 33-bit x 25-bit, 25 steps
     - widest products ``c * (g - pred)`` and ``v * K``
   * - square root
     - 42-bit radicand, 21 steps
     - ``s < 2^41``
   * - divider
     - 48-bit dividend, 25-bit divisor, 48 steps
     - ``|pred| * 2^17 < 2^48``, ``m < 2^25``
   * - pass
     - at most 6,152 cycles
     - 4 x (106 + 8 x 179): per user 27 for ``vk`` and 79 for the refinement, per pair 179 with a valid prediction (152 without), 2.5 % of the half slot before ``bc_inc_load``
   * - prediction sample
     - 8 x (4 x 32 + 4) bits
     - one consistent set of predictions for the whole pass
   * - current user's predictions
     - 8 x (32 + 1) bits
     - loaded from the sample in every cycle, so a pair reads one of eight words selected by the RU instead of one of 32
   * - SRS output flag and word
     - 4 x 65 bits
     - one copy for each column of partitions
   * - increment write stage
     - 8 x 37 bits
     - one copy of strobe, decoded field select and value for each partition
   * - own flip-flops
     - about 12,000
     - egress 2,830, downlink ingress and distribution 2,800, register file, tracker and configuration port 1,470, broadcast 1,340, prediction sample 1,060, crossing bus 1,030, blend 960, SRS ingress 450
