SRS and prediction interface
============================

This chapter gives what the SRS ports, the slot start and the prediction outputs of ``dpc_mast`` show, in cycles at the partition ports.
The registers ``SRS_PERIOD``, ``SRS_RECIP``, ``KALMAN_R``, ``KALMAN_Q`` and ``SRS_SHORT`` are listed in the register map of "Partition ports and registers".
The arithmetic behind every value is given in the chapter "SRS Doppler estimation and prediction" of the specification, and the reference model ``dpc_model.mast_srs`` reproduces it bit for bit.

Occasions
---------

An occasion is 512 words with ``srs_valid`` high, the first marked by ``srs_first``.
Idle cycles between its words are allowed.
Words outside an occasion (before the first ``srs_first`` after reset, or after the 512th word) are ignored.

.. list-table::
   :header-rows: 1

   * - Occasion
     - Result
   * - first complete occasion after reset
     - stored, no measurement
   * - ``srs_first`` while an occasion has fewer than 512 words
     - the open occasion is discarded and ``SRS_SHORT`` counts it; the new one only stores
   * - complete occasion following a complete one
     - four measurements and four filter updates

Timing
------

In the table, p is the port cycle of word 511 of an occasion that produces measurements and s the port cycle of ``bc_slot_start``.

.. list-table::
   :header-rows: 1

   * - From (cycle at the port)
     - To
     - Cycles
   * - word 511 (p)
     - correlation sums complete, active increments and ``SRS_PERIOD``, ``SRS_RECIP``, ``KALMAN_R`` sampled
     - p + 8
   * - word 511 (p)
     - ``pred_doppler`` and ``pred_valid`` of all four users updated
     - by p + 378
   * - ``bc_slot_start`` (s)
     - ``KALMAN_Q`` sampled
     - s + 1
   * - ``bc_slot_start`` (s)
     - predicted outputs of all four users updated
     - by p + 467 when p + 7 <= s <= p + 380 (the occasion's updates come first), otherwise by s + 83
   * - configuration write (q)
     - used by the occasion with word 511 at p
     - when q <= p + 6
   * - configuration write (q)
     - ``KALMAN_Q`` used by the slot start at s
     - when q <= s - 1
   * - ``rst_n`` high again (r)
     - Kalman state initialized, first predict possible
     - r + 65

The unwrap reference of user u is the negated active increment of that user in the cycle in which the sums complete.
With the increment switch of the downlink path, an increment activated at a tick in cycle t (read index 0) is the reference for every occasion whose sums complete in cycle t + 7 or later.

Outputs
-------

``pred_valid[u]`` rises with the first update of user u after reset and stays high until the next reset.
``pred_doppler[u]`` changes after every update and every predict of user u and holds its value in between.
Within one occasion the users are updated in order 0 to 3, and within one slot start the users are predicted in the same order.
The exact cycle of each change within the bounds above is not specified, and a testbench compares the sequence of values with the model.
After a reset with ``rst_n`` low in cycle c, ``pred_valid`` is 0 from c + 2 and ``pred_doppler`` is 0 from c + 3.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Word A and word B of one PRB pair and port, back to back at one memory address
     - Word A reads the stored pair and word B writes the new pair in the next cycle. The correlation uses the pair stored by the previous occasion
   * - A write and a read of one address in consecutive cycles (a two-word occasion followed directly by ``srs_first``)
     - The read returns the word just written. The new occasion only stores, so nothing is computed from it
   * - ``srs_first`` in the cycle after word 511
     - Both occasions are complete. Back-to-back occasions are processed at the full rate of one every 512 cycles
   * - An occasion and the Kalman initialization after reset
     - Cannot overlap: the first measurement needs two complete occasions (at least 1,031 cycles) and the initialization takes 64 cycles. A measurement would wait until the initialization ends
   * - ``bc_slot_start`` and the updates of an occasion
     - The updates come first when p + 7 <= s, otherwise the predict comes first. A predict and an occasion's four updates never interleave
   * - ``bc_slot_start`` during the Kalman initialization
     - The predict is kept and runs when the initialization ends
   * - Two ``bc_slot_start`` before the first predict has started
     - They are merged into one predict. The top sends one every 500,000 cycles, so this does not occur
   * - Configuration write while an estimate or update is in progress
     - No effect on the occasion in progress. Each field is sampled once, at the cycles given in the timing table, and the write applies from the next occasion or slot start
   * - ``SRS_SHORT`` at 65,535 and another short occasion
     - The count stays at 65,535
   * - Reset in the middle of an occasion or while estimates and updates are in progress
     - The occasion and all work in progress are discarded. Predictions and the short count return to 0, and the next complete occasion only stores
