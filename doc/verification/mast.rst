Partition testbench
===================

``tb/dpc_mast_tb.sv`` drives one ``dpc_mast`` (instance ``dut``) the way the top does and compares its ports with the reference models ``dpc_model.mast_downlink`` and ``dpc_model.mast_srs``.
It runs under Verilator (``--binary --timing``) from the project root, one run per ``+test=NAME``, and reads the case file ``tests/cases/mast_NAME.txt``.
A run passes when its last line is ``BENCH PASS``.

Case files
----------

``tests/gen_mast_cases.py`` writes the case files.
For each run it steps a cycle mirror of the testbench's own drivers together with the cycle-exact downlink model, so the expected output of every cycle is known, and records the commands that the testbench then replays.
The SRS model receives the same SRS words, slot starts, configuration writes, resets and active increments, and gives the sequence of predictions of each user.
A configuration write is handed to the SRS model one cycle after it was at the port, because the request passes the port register before the register block while SRS words and slot starts go straight to their units.
Beat data and most SRS occasions are produced from seeds by the same xorshift generator on both sides, and only the occasions that need a real channel (Doppler estimation and aliasing) are listed word by word.
Long stretches in which every output sample is zero at the plain latency are stored as ranges of ticks.
The files must be written again whenever a model changes: ``python3 tests/gen_mast_cases.py`` (about 20 s).

Drivers
-------

.. list-table::
   :header-rows: 1

   * - Driver
     - Behaviour
   * - clock and reset
     - ``clk_core`` from ``+period_ns``. ``rst_n`` low for the listed number of cycles, and optionally every transfer offered in the first and last cycle of the reset
   * - time base
     - the top's accumulator, phase plus 384 modulo 3125, tick on the wrap, air index from the ``start`` command (optionally with a tick in that cycle) until ``stop``, ``bc_slot_start`` at air index 0 and ``bc_inc_load`` at 30,720 when increments are armed; ``bc_index`` and ``bc_inc`` carry random values between their strobes
   * - top ingress
     - input register, check stage and distribution register as in the top, two credits after reset, credits returned through one register (a beat can follow ``dl_credit`` after 3 cycles), at least 8 cycles between beats taken. A beat is taken at the earliest cycle of its window, at a given number of ticks ahead, or exactly at the first or the last cycle of the window (6 to 48 ticks ahead). A beat that misses its window fails the run. A beat can also be put on the port in a given cycle, past the top's registers and its spacing, and it then needs a credit held from the previous cycle
   * - other partitions
     - random ``dl_data``, ``dl_stream``, ``dl_index``, ``srs_data``, ``pcfg_*`` fields and ``scan_in`` while the partition's own strobe is low
   * - SRS
     - occasions of any length with ``srs_first`` on the first word, stray words without it, two idle cycles between occasions unless set otherwise
   * - configuration
     - one-cycle ``pcfg_req`` with write or read
   * - top egress
     - 8-entry FIFO and pin register, one ``ru_credit`` per pop through one register, ``ruN_tready`` low for programmed stalls. A sample sent with the FIFO full fails the run

Checks
------

Every cycle from the second after the first reset, the testbench compares ``ru_valid``, ``ru_data``, ``ru_layer``, ``ru_last``, ``dl_credit``, ``pcfg_ack`` and ``pcfg_rdata`` with the model.
``ru_data`` is compared once the first sample has been expected, because it is not reset.
Each user's ``{pred_valid, pred_doppler}`` must step through exactly the model's sequence of values, in any timing, and ``predsync`` points check that every value expected by then has been shown.
These points lie at least 600 cycles after an occasion or a slot start, which is more than the specification's 512 cycles per occasion.
After a reset ``pred_valid`` must be 0 from the second cycle and ``pred_doppler`` 0 from the third, as the partition interface states.
The status counters are read through ``pcfg`` in every run and compared with the model.

The predictions must also appear within the bounds of the partition interface, in cycles at the port:

.. list-table::
   :header-rows: 1

   * - Work
     - Shown by
   * - the four updates of an occasion with word 511 in cycle p
     - p + 378
   * - the predict of a slot start in cycle s, filter idle
     - s + 83
   * - a predict that waits for the updates of an occasion
     - p + 466, which is 458 cycles after the sums at p + 8
   * - a predict held through the Kalman initialization after ``rst_n`` rises in cycle r
     - r + 65 + 83

Each bound is a ``d`` line of the case file with the number of values that each user must have shown by then, and a lower count fails the run.
An event that changes no value, or whose bound falls after the next reset, has no line.
In every run the last update of the first measured occasion is shown in cycle p + 377 or p + 378, so an estimator or filter that is two cycles slower fails every run.

The workload run prints ``FIGURE ru_msps``: the output samples that matched the model and whose four user samples came from accepted beats, times four, over a window of two times 3,125 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 38 36 16

   * - Run
     - Drives
     - Checks
     - Review finding
   * - ``workload``
     - eight streams at 122.88 Msps, beats at the earliest cycle of the window with the two layers of a user back to back, ``delay_r`` 96, two SRS occasions
     - every output, ``FIGURE ru_msps`` (bound 983), counters
     - R1, R14
   * - ``resets``
     - resets of 1 to 16 cycles in mid-traffic (beats buffered, occasion half sent), one at the minimum length at a random cycle, transfers offered in reset, a tick, a beat, an SRS word and a read in the first cycle after reset, a configuration request in flight when the reset starts 1 to 4 cycles after it
     - every output, register reset values, first occasion after reset only stores
     - R7
   * - ``window``
     - ``delay_r`` 0, then 192 from the slot switch, and for each beat index one stream at the first and one at the last cycle of the window
     - every output, ``DL_STATUS`` before and after the switch
     - R5
   * - ``long``
     - about 800 samples per stream, four occasions with drifting channel estimates, changed Kalman noise terms
     - every output and prediction
     - R3
   * - ``slot``
     - ``delay_r`` 100 made active by a first switch, increments with large steps loaded at 30,720 and switched at read index 0, a ``DL_DELAY`` write at cycle t + 4 of the switch tick, an occasion whose updates just precede the slot start predict, a doubled ``SRS_RECIP``, a 268,000-cycle RU stall that saturates ``DL_DROPS``
     - every output, predictions across the slot start, counter saturation and clear
     - R4
   * - ``slot0``
     - ``delay_r`` 0 with the same beats around sample 0 as ``slot``, a ``DL_DELAY`` write at t + 5, an occasion one cycle too late for the predict order, 3.5 GHz and 100 m/s in both directions with and without an unwrap reference, 65,537 one-word occasions
     - every output, alias resolution through the predictions, ``SRS_SHORT`` saturation
     - S2, S3
   * - ``stall``
     - RU stalls of 32, 33, 40, 41, 48, 64, 72, 120 and 300 cycles at full load, ``DL_DROPS`` cleared alone and in the cycle of a drop
     - no loss for the short stalls, exactly the model's drops for the others
     - R8
   * - ``unaligned``
     - full traffic, then a reset and new beats starting off a half-buffer boundary and on four streams only
     - every unwritten beat reads zero although the memories hold old samples
     - R7, S5
   * - ``short``
     - stray words, a 300-word occasion, a 520-word occasion, a 2-word occasion followed at once by a full one, a reset within an occasion, Kalman noise terms 0, then after resets ``SRS_PERIOD`` 4,095, ``SRS_RECIP`` 0xFFFFFF and ``KALMAN_R`` 0 with an occasion sent twice (a measurement of about 0) before increments of -2^20 switch at a slot start, and increments of 2^20 and -2^20 in turn
     - discarded occasions counted in ``SRS_SHORT``, the following occasion only stores, ``pred_doppler`` +1,048,576 from x0 = x1 = 2^27 - 1, measurements saturated at -2^27 and 2^27 - 1 through unwrap references clamped at -2^19 and 2^19 - 1
     - R7
   * - ``meet``
     - an SRS period of 200 x 256 samples, ``KALMAN_R`` written at p + 6, p + 7 and p + 8 of an occasion's word 511 (p), ``SRS_RECIP`` at p + 7, ``SRS_PERIOD`` at p + 9, ``KALMAN_R`` 0 before a Doppler step, then after resets, with ``KALMAN_R`` 196,608 and one measured occasion, slot starts (s) 8, 9, 60, 130, 200 and 300 cycles after word 511 of the next and ``KALMAN_Q`` written at s - 1 and at s
     - each field taken by exactly the occasion or slot start that the interface timing gives, the four updates ahead of the predict, read-back of both reciprocals (bit 15 set)
     -
   * - ``order``
     - two beats of user 0 (layer 0, then layer 1) 1 to 9 cycles apart, first without ticks and then at each of the nine cycles after a tick, and three beats of user 0 whose third goes to buffer 0 1 to 8 cycles after the first beat's credit, while the beat in buffer 1 is the older one
     - every ``dl_credit`` against the model, in which the older beat's last word is granted before the younger beat's first
     -
   * - ``restart``
     - resets of 1, 2 and 3 cycles, each once with both beat buffers free and once with both busy, a beat of stream 2 at index 64 in the first cycle after it, and ticks from air index 64 beginning 21 cycles after the beat
     - the beat's ``dl_credit`` 9 cycles after it and its 16 samples at the RU port
     -

Four-state run
--------------

``scripts/fourstate_mast.sh`` simulates ``tb/mast_fourstate_tb.sv`` with Icarus Verilog in four states, with the project's memory models and the kit's clock gate model.
Data inputs are unknown whenever their strobe is low, and ``scan_in`` is unknown throughout.
From the second cycle of the first reset, ``scan_out``, ``dl_credit``, ``pcfg_ack``, ``pred_valid``, ``ru_valid``, ``ru_layer`` and ``ru_last`` must be known, and ``ru_data``, ``pcfg_rdata`` and ``pred_doppler`` must be known while their valid is high.
The run also needs RU samples, four acknowledges and all four predictions valid before it passes, and it exits with a non-zero code otherwise.
An optional argument replaces ``rtl/mast``, so a patched copy of the partition can be checked.

Scan shift
----------

``scripts/scan_shift.sh dpc_mast`` simulates the gate-level netlist in shift mode with Icarus Verilog and checks every chain of the stitch stage's chain file.
The netlist is written from the newest database at or after the stitch, so the buffers that later stages add to the scan paths are simulated, and ``--stage`` selects another database.
The kit's cell models are copied at run time for the L, R and SL cells, and physical cells without a model become empty modules.
The kit models have no delay, so the copies give each flop and latch output 50 ps.
Without it a flop behind a clock gate could capture data that was launched on the same edge.

``test_mode``, ``scan_en`` and ``rst_n`` are held high, ``clk_core`` is toggled with a 20 ns period, and every other input is held low.
Each chain receives a pseudo-random sequence for its listed length plus 64 cycles, and a chain passes when both conditions hold:

* ``scan_out`` repeats ``scan_in`` after exactly the listed number of cycles, inverted once per flop because the scan flops have only a QN output. The observed length is the first delay at which the output matches to the end of the run, over at least 32 cycles.
* After the last shift, every flop holds the bit that its position in the chain file gives.

The run also fails when the chain file has a line it cannot parse, a listed flop is no scan flop of the netlist, a scan flop or a ``scan_in`` bit has no chain, or a cell has no model.
The chains are split over four runs of the compiled bench (``--jobs``), each shifting its own chains' sequences while the other chains shift zeros, because the switching of the logic behind the flops sets the run time.
``--break-chain K`` simulates a netlist in which the middle flop of chain K takes its scan input from three flops back.
The chain then keeps its inversion parity and is only two flops short, and ``scripts/check_bad_inputs.sh`` requires the run to fail on it.

Mutants that no run catches
---------------------------

Five mutants of the sign-off draw survive every run, and no run that the specification allows can catch them.
Two change no output under any input, but the proof of the sign-off stops at eight cycles, long before the Kalman unit leaves its 64 initialization cycles.
The other three are equivalent under every input that the specification allows: one shows only with ``test_mode`` high, one needs two slot starts closer than the 1,000 cycles that the specification assumes, and one needs the sums of two occasions closer than 512 words can deliver them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``mast_layer_sum``, ``sum_y`` also loaded while ``part_valid`` is low
     - Slots are issued without a gap from slot 0 to slot 7, and the reset clears every tag valid bit. A sum therefore always starts with its first slot (0 or 4) before it is emitted, which overwrites whatever was added while no tag was valid. The layer 1 sum is read in the cycle after slot 7, before the next change. No output differs
   * - ``mast_kalman``, ``innovation`` loaded in every state except ``GAIN_SETUP0``
     - ``temp`` holds ``z - x0`` from ``INNOVATION`` until ``OUTPUT``, so the 17 ``DIVIDE0`` cycles load the same value before ``PRODUCT`` reads it. No output differs
   * - ``mem_256x64`` of delay line 0, read data register loaded in every cycle
     - With ``test_mode`` low a sample register loads only in the cycle after a read, when the register holds that read in either case. Only transparent clock gates in test mode show the other cycles, and the specification gives no function for that mode (``test_mode`` is 1 only in the shift mode)
   * - ``mast_kalman``, ``occasion_done`` also at the end of a predict
     - It clears the occasion flag when a predict ends. The flag is set then only when the sums arrived during a predict that had started before them, and it decides only whether a second slot start during that occasion's updates waits for them. That second slot start would come less than about 460 cycles after the first, and the specification assumes at least 1,000
   * - ``mast_kalman``, ``innovation_variance`` loaded in every state except ``INNOVATION``
     - ``p00`` stays fixed from its read to the end of ``DIVIDE1``, and ``r`` changes only with a new ``sum_valid``. The sums of two occasions are at least 512 cycles apart, and every run checks that the updates of an occasion are shown by p + 378, so the divisions of one occasion end long before the sums of the next can come. Both units also assert that no ``sum_valid`` finds them busy

Not checked
-----------

``scan_out`` is not compared in the Verilator runs, because it is tied low in the RTL and carries the chains in the netlists.
The gain limit of the Kalman divider (a numerator at least twice the divisor) is not reached by any run.
