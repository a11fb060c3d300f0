SRS Doppler estimation and prediction
=====================================

Three units of ``dpc_mast`` turn the uplink sounding reference signal (SRS) into a predicted Doppler shift per user.
``mast_srs_corr`` correlates each occasion's channel estimates with those of the previous occasion, ``mast_doppler_est`` turns the four correlation sums into Doppler measurements, and ``mast_kalman`` filters them and predicts the Doppler of the next downlink slot.
The prediction leaves the partition on ``pred_doppler`` with a valid bit per user on ``pred_valid``.
All three units run on ``clk_core`` with the partition reset ``rst_n``, and each gates its own clock through ``clock_gate`` while it has nothing to do.

Doppler values use the increment unit of the partition (2\ :sup:`-32` turn per sample, 0.0286 Hz), and a positive Doppler means that the received frequency is higher.
Rounding is always half up, written here as ``floor((v + 2^(n-1)) / 2^n)``, and ``>>`` is an arithmetic shift (floor division by a power of two).
``sat(v, n)`` limits ``v`` to the signed ``n``-bit range and ``clamp(v, lo, hi)`` limits it to ``[lo, hi]``.
The Python reference model of the three units is ``dpc_model.mast_srs``, and it is bit exact to this chapter.

SRS correlation
---------------

Occasions and word order
~~~~~~~~~~~~~~~~~~~~~~~~

The unit takes ``srs_valid``, ``srs_first`` and ``srs_data`` from the partition's port registers.
An occasion is 512 data words, and ``srs_first`` is asserted with the first.
Word ``w`` (0 to 511) of an occasion belongs to PRB pair ``w / 4`` and SRS port ``(w / 2) mod 2``.
Even words (word A) carry users 0 and 1 and odd words (word B) carry users 2 and 3, with user ``2h + k`` of a word at bits ``[32k+31:32k]``, I in the low and Q in the high half, both 16-bit two's complement.

A word with ``srs_valid`` high and ``srs_first`` low is taken only while an occasion is open, that is between its first word and its 512th.
Words after the 512th and words before the first ``srs_first`` after reset are ignored.
Idle cycles between the words of an occasion are allowed and change nothing, although the top never produces them.

Estimate memory
~~~~~~~~~~~~~~~

The previous occasion's estimates are kept in one ``mem_256x128`` at address ``{prb_pair, port}``, which is ``w[8:1]``.
A memory word holds one word pair, word A in bits ``[63:0]`` and word B in bits ``[127:64]``.
Each SRS word makes at most one memory access, so words can arrive in every cycle:

* word A issues a read of its address and is held in a register,
* word B writes ``{word B, word A}`` to the same address.

The read of a pair therefore returns the previous occasion's word, because it is issued before the pair's own write.
Its data is valid from the second cycle after word A, and the unit takes it in the two cycles after word B, together with the held words A and B.
A read that follows a write to the same address in the next cycle returns the word just written, because the macro completes the write at the clock edge.
This happens only when a new occasion starts directly after a two-word occasion, and it needs no forwarding register.

Occasion rules
~~~~~~~~~~~~~~

The unit keeps two flags: ``open`` (an occasion has started and not reached 512 words) and ``previous_complete`` (the last occasion that started since reset reached 512 words).
When ``srs_first`` arrives:

* if an occasion is still open, it is discarded, the short occasion count (``SRS_SHORT``) is incremented, saturating at 65,535, and ``previous_complete`` is cleared,
* the new occasion produces sums only if ``previous_complete`` is set and no occasion was open.

At its 512th word an occasion closes and sets ``previous_complete``.
The first occasion after reset therefore only stores its estimates, and so does the first occasion after a discarded one, since the memory then holds a mix of two occasions.
An occasion that only stores does not read the memory.
A discarded occasion has already overwritten the pairs it delivered.

Correlation sum
~~~~~~~~~~~~~~~

For every user ``u`` and address ``a``, with the new estimate ``(In, Qn)`` and the stored one ``(Ip, Qp)``, the term is the new estimate times the conjugate of the previous:

.. code-block:: text

   re(a, u) = In*Ip + Qn*Qp
   im(a, u) = Qn*Ip - In*Qp
   sum_re[u] = sum over a = 0..255 of re(a, u)
   sum_im[u] = sum over a = 0..255 of im(a, u)

Every product is exact.
A term is at most 2\ :sup:`31` in magnitude, so it needs 33 bits, and 256 terms need 41 bits.
The sums are kept in 41-bit two's complement, which can neither overflow nor need rounding.

Each 16 x 16 product is split on the stored operand into a low part (times its unsigned low byte) and a high part (times its signed high byte), registered, and combined in the next stage.
The pipeline stages after word B are the operand register (users 0 and 1 in the first cycle, 2 and 3 in the second), the partial products, the sums of the high parts and of the low parts, the terms and the accumulators.
The first pair of an occasion loads the accumulators and the others add to them.
Each 41-bit accumulator is held as a 21-bit low part, a 20-bit high part and the carry out of the low part's last addition, to keep the carry chain of a cycle to 21 bits.
The high part takes that carry with the next term, and the sum output adds it, so the sums are exact in the ``sum_valid`` cycle.
``sum_valid`` is asserted for one cycle, 7 cycles after the cycle in which word 511 is at the unit's input, and the four sums are valid in that cycle only.

Doppler estimate
----------------

In the ``sum_valid`` cycle ``mast_doppler_est`` stores the four sums, the active increments ``active_inc`` (the increments that the lanes apply in that cycle) and the configuration fields ``srs_period`` and ``srs_recip``.
It then works on one user at a time, in order 0 to 3, and hands each result to the filter.

Normalization
~~~~~~~~~~~~~

Both sums of a user are shifted left together, one bit per cycle for 40 cycles, in every cycle in which both have equal bits 40 and 39.
A non-zero pair ends with at least one sum at or above 2\ :sup:`39` in magnitude, and the CORDIC input is the top 20 bits, ``x0 = re[40:21]`` and ``y0 = im[40:21]``.

Angle
~~~~~

The angle of ``(x0, y0)`` is found by CORDIC vectoring in turns, with 2\ :sup:`-24` turn per LSB (24-bit two's complement, wrapping).
``x`` and ``y`` are 22-bit and ``z`` is 24-bit.
Each iteration takes two cycles, one to shift and one to add, so that the barrel shifter and the adder are in different stages.

.. code-block:: text

   if x0 == 0 and y0 == 0:  phi = 0 and the iterations are skipped
   if x0 < 0:  x = -x0, y = -y0, z = -2^23      (half a turn)
   else:       x =  x0, y =  y0, z = 0
   for i in 0..19:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   phi = z

``A[i] = round(2^24 * atan(2^-i) / (2*pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - A[i]
     - i
     - A[i]
     - i
     - A[i]
     - i
     - A[i]
   * - 0
     - 2097152
     - 5
     - 83416
     - 10
     - 2608
     - 15
     - 81
   * - 1
     - 1238021
     - 6
     - 41718
     - 11
     - 1304
     - 16
     - 41
   * - 2
     - 654136
     - 7
     - 20860
     - 12
     - 652
     - 17
     - 20
   * - 3
     - 332050
     - 8
     - 10430
     - 13
     - 326
     - 18
     - 10
   * - 4
     - 166669
     - 9
     - 5215
     - 14
     - 163
     - 19
     - 5

The angle error is below 64 LSB (4 x 10\ :sup:`-6` turn, 0.008 Hz over 0.5 ms), far below the noise of a real estimate.

Alias resolution
~~~~~~~~~~~~~~~~

The angle gives the Doppler only modulo ``1/T``, where ``T`` is the SRS period.
Of all the candidates ``phi + k`` turns, the unit takes the one that lies nearest the unwrap reference, which is the user's current correction ``-active_inc[u]``.
With ``srs_period = T / 256`` (``T`` in samples) and all values in 2\ :sup:`-24` turn:

.. code-block:: text

   ref   = clamp(-active_inc[u], -2^19, 2^19 - 1)     (increment units)
   ref_phase = ref * srs_period                         (turns over T, 2^-24 turn)
   k     = (ref_phase - phi + 2^23) >> 24
   phase = phi + k * 2^24

The reference phase is exact because ``ref * T`` increment units are ``ref * T / 256`` units of 2\ :sup:`-24` turn.
A reference exactly half way between two candidates selects the upper one.

For example a train at 100 m/s towards the mast on a 3.5 GHz carrier has a Doppler of +1,167 Hz.
With a 0.5 ms period the angle is 0.5833 turn, which wraps to -0.4167 turn and reads as -833 Hz.
With a reference anywhere between +167 Hz and +2,167 Hz the unit selects ``k = 1`` and measures +1,167 Hz.
A train leaving at the same speed gives -1,167 Hz, which wraps to +833 Hz and is resolved in the same way.

Scaling
~~~~~~~

The phase over one period is turned into increment units by the programmed reciprocal ``srs_recip = round(2^39 / T)``:

.. code-block:: text

   meas = sat((phase * srs_recip + 2^22) >> 23, 28)

``meas`` has 8 fractional bits (2\ :sup:`-8` increment unit), the format of the filter state.
``phase * srs_recip`` is exact (33 x 24 bits).

The two multiplications are done by one shift-and-add multiplier of 24 steps, one multiplier bit per cycle.
The reference product runs alongside the CORDIC iterations.

Kalman filter
-------------

State and memory
~~~~~~~~~~~~~~~~

Each user has a two-state filter, Doppler ``x0`` and Doppler rate per slot ``x1``, with covariance ``P``.
The five values are kept in ``mem_64x28`` at address ``{user, item}`` (user 2 bits, item 4 bits), all as 28-bit two's complement:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Unit
     - Range
     - Initial value
   * - 0
     - ``x0``, Doppler
     - 2\ :sup:`-8` increment unit
     - signed 28-bit
     - 0
   * - 1
     - ``x1``, Doppler rate
     - 2\ :sup:`-8` increment unit per slot
     - signed 28-bit
     - 0
   * - 2
     - ``P00``
     - increment unit\ :sup:`2`
     - 0 to 2\ :sup:`27` - 1
     - 2\ :sup:`27` - 1
   * - 3
     - ``P01``
     - increment unit\ :sup:`2` per slot
     - signed 28-bit
     - 0
   * - 4
     - ``P11``
     - increment unit\ :sup:`2` per slot\ :sup:`2`
     - 0 to 2\ :sup:`27` - 1
     - 2\ :sup:`16`
   * - 5 to 15
     - unused
     -
     -
     - 0

After every reset a sequencer writes the initial value to every one of the 64 words, one per cycle, starting in the first cycle after ``rst_n`` rises.
Until it has finished no update is accepted and no predict starts.

Predict
~~~~~~~

At each slot start (``bc_slot_start`` after its port register) the four users are advanced by one slot with the process noise ``qd`` and ``qr`` (fields ``kalman_qd`` and ``kalman_qr``, sampled in the slot start cycle).
All right-hand sides are the values before the step:

.. code-block:: text

   x0  = sat(x0 + x1, 28)
   P00 = clamp(P00 + 2*P01 + P11 + qd, 0, 2^27 - 1)
   P01 = sat(P01 + P11, 28)
   P11 = clamp(P11 + qr, 0, 2^27 - 1)

``x1`` is unchanged.

Update
~~~~~~

Each measurement ``z = meas`` updates its user with the measurement noise ``r`` (field ``kalman_r``, sampled in the ``sum_valid`` cycle of its occasion).
All right-hand sides are the values before the step:

.. code-block:: text

   S   = P00 + r
   y   = sat(z - x0, 28)
   K0  = gain(P00, S)
   K1  = gain(P01, S)
   x0  = sat(x0 + mul(K0, y), 28)
   x1  = sat(x1 + mul(K1, y), 28)
   P00 = clamp(P00 - mul(K0, P00), 0, 2^27 - 1)
   P01 = sat(P01 - mul(K0, P01), 28)
   P11 = clamp(P11 - mul(K1, P01), 0, 2^27 - 1)

   gain(p, S) = 0                                             if S == 0
              = sign(p) * min(floor(|p| * 2^16 / S), 2^17 - 1)  otherwise
   mul(K, v)  = floor((K * v + 2^15) / 2^16)

Gains have 16 fractional bits and are 18-bit two's complement.
``K0`` never exceeds 2\ :sup:`16` because ``P00 <= S``, and ``|K1|`` is limited to just below 2.
The division is restoring, one quotient bit per cycle: with ``|p| >= 2S`` the quotient is the limit, and otherwise the remainder starts at ``|p| >> 1``, which is below ``S``, and 17 steps give the exact floor.
``K0`` and ``K1`` are found one after the other on the same divider.

The five products run on one multiplier of 18 x 28 bits with five stages: operands, three partial products of 6 gain bits each, the rounded sum, the addition to the state value, and the saturation that writes the state register.
They are issued on consecutive cycles in the order ``K0*y``, ``K1*y``, ``K0*P00``, ``K1*P01``, ``K0*P01``, so the last two both see the old ``P01``.

Prediction output
~~~~~~~~~~~~~~~~~

After every predict and every update of user ``u`` the output is set to the prediction for the next slot, in whole increment units:

.. code-block:: text

   pred_doppler[u] = (x0 + x1 + 2^7) >> 8        (sign-extended to 32 bits)

``pred_valid[u]`` is set by the first update of user ``u`` after reset and stays set until the next reset.
Until then ``pred_doppler[u]`` follows the predicts of the initial state and stays 0.

Order of predicts and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter works on one user at a time and a predict or an occasion's four updates are never interleaved.
An occasion's updates come before the predict of a slot start when its ``sum_valid`` is no later than the slot start cycle.
At the partition ports this means that word 511 arrives at least 7 cycles before ``bc_slot_start``, since both pass through one port register.
Slot starts are assumed to be at least 1,000 cycles apart (the top sends one every 500,000 cycles), and a second slot start before the first has been served is merged with it.
The outputs then follow exactly the sequence of the reference model, and their timing within an occasion is free.

Time per occasion
~~~~~~~~~~~~~~~~~

Occasions that produce sums can follow each other every 512 cycles, and every unit must finish an occasion in that time.
The figures below are counted from ``sum_valid`` and were measured on the RTL.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - normalization (once per occasion)
     - 40
   * - estimate per user: load, CORDIC with reference product, unwrap, scaling, hand-over
     - 68
   * - all four estimates, filter always ready
     - 312
   * - update per user: 5 reads, innovation, two divisions, 5 products, output, 5 writes
     - 62
   * - predict of four users
     - 85
   * - last update of an occasion, worst case
     - 373
   * - last update followed by a deferred predict
     - 458

A predict that is not deferred had its slot start before ``sum_valid``, so it runs while the first estimate is made (108 cycles) and never delays the updates.
A deferred predict runs after the occasion's last update and ends 458 cycles after ``sum_valid`` at the latest, 54 cycles before the next occasion can complete.
Both units assert that a new ``sum_valid`` never finds them busy with the previous occasion.

Reset and power
---------------

A partition reset clears every control register of the three units: the occasion flags, the short occasion count, the estimate sequencer, the filter's requests, ``pred_valid`` and ``pred_doppler``.
It discards any occasion, estimate or update in progress.
The SRS memory keeps its contents, but the first occasion after reset only stores, so they are never used.
The Kalman memory is written again by the initialization sequencer, which takes the 64 cycles after ``rst_n`` rises.
The configuration fields are held in the partition's register block and return to their reset values with it.

The units need ``rst_n`` low for one cycle.
Their clock gates are enabled while ``rst_n`` is low, so the reset reaches every gated register, and both memory wrappers see neither read nor write during reset.
The first occasion after reset only stores, so the first update comes at least 1,031 cycles after reset, long after the initialization has finished.

The clock of each unit is enabled while it has work: ``mast_srs_corr`` while a word arrives and its pipeline holds a pair, ``mast_doppler_est`` from ``sum_valid`` until the last measurement is taken, and ``mast_kalman`` during initialization, while a request is waiting and while it is busy.
In test mode the gates are transparent.

Sizes
-----

The SRS memory holds one estimate per PRB pair, port and user: 128 x 2 words of 4 x 32 bits, which is the 256 x 128 macro.
The Kalman memory needs 4 x 5 words of 28 bits; the 64 x 28 macro is the smallest available and leaves 44 words unused.

The Doppler state range is 2\ :sup:`19` increment units, 15.0 kHz, which covers a 500 km/h train on carriers up to 32 GHz with room for the alias search.
Its resolution of 2\ :sup:`-8` unit keeps the rounding of the gain products far below one unit.
The variance range of 2\ :sup:`27` unit\ :sup:`2` is a standard deviation of 11,585 units (331 Hz), enough for the initial uncertainty, and variances saturate there.
The reference clamp equals the state range, so ``ref_phase`` fits 32 bits for any ``srs_period`` up to 4,095, and ``phase`` fits 33 bits.

The product of the 24-bit angle resolution and the 0.5 ms period is a Doppler step of 0.004 units, so the angle never limits the measurement.
With ``srs_recip`` rounded to the nearest integer, its relative error is below 6 x 10\ :sup:`-8` at 0.5 ms.
