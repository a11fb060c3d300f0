Top-level testbench
===================

``tb/dpc_top_tb.sv`` drives ``dpc_top`` (instance ``dut``) at its pins only and compares every RU output sample, the crossing bus and the register reads with the reference model.
It runs under Verilator (``--binary --timing``) from the project root, one run per ``+test=NAME +seed=N``, and reads the case files ``tests/cases/top_NAME.txt`` (commands), ``top_NAME_dl.hex`` (beats), ``top_NAME_ru.hex`` (expected samples) and ``top_NAME_srs.hex`` (SRS stream).
The include files ``tb/top_*.sv`` hold the drivers, sinks, control port master and command interpreter.
A run passes when its last line is ``BENCH PASS``, and every error prints a ``BENCH FAIL`` line with the time, the expected and the received value.

Case files
----------

``tests/gen_top_cases.py`` writes the case files (``python3 tests/gen_top_cases.py [RUN ...]``); most of the time goes to ``slots``, which took 8 minutes 33 seconds alone when its files were last written (run bench-report in the run record Testbenches, coverage, mutants).
It steps a cycle mirror of the whole top: the testbench's own drivers, the cycle models of the time base, downlink ingress and distribution, SRS framing and RU egress from ``dpc_model.top``, eight partitions of ``dpc_model.mast_downlink``, the tracker and blend pass, and ``dpc_model.mast_srs`` for the predictions that the pass samples.
The connections between these models follow the latencies of the Top level chapter of the specification: a beat taken in cycle t is at the partitions in t + 3, the broadcast register repeats the time base one cycle later, an egress pop returns a credit through one register, and the resets release as given in its Clocks and resets section.
The broadcast register also carries ``bc_inc_load`` at air index 30,720 of a slot whose pass has ended, with the increments of that pass.
Partition writes of the SRS and Kalman fields and each partition's switch to new increments are passed on to the SRS model.
The switch is mirrored to within a cycle only, so the generator refuses a case in which correlation sums complete within 16 cycles of a switch.
The mirror therefore knows the cycle of every handshake, so beats, resets, SRS words and RU stalls are scheduled in absolute ``clk_core`` cycles, and the expected sequence of each RU includes the effect of back-pressure, dropped beats, late writes and FIFO overflow.

Control port accesses cross between asynchronous clocks, so their core cycle is not known in advance.
The generator places each write in a stretch in which its exact cycle does not change any output, and the command file checks with ``before`` that the write has finished in time.
Reads are compared with the model's register values at a point where they are stable.

Reads of ``INCREMENT`` are also aimed at the field changes of the pass, in ``trains`` and in both passes of ``slots``.
The generator knows the cycle from which each field reads its new value, because the pass's steps have fixed lengths in ``top_blend`` (152 cycles for a pair, 27 more when the pair is blended with a prediction, 27 for a user's start and 77 for a speed refinement).
A field changes two cycles after the cycle in which ``top_blend`` drives its write, one for the broadcast register and one for the write stage in front of it.
The generator also knows the edge at which the core side takes a request issued in a given cycle, since the testbench's clocks are exact.
Each read is issued so that it is taken two edges before its field changes.
The change then falls in the first ``CORE_READ`` cycle, which holds back the readback load by one cycle, so the access takes 5 core cycles instead of 4.
The edge that takes a request moves in steps of a ``clk_cfg`` period, so only some reads hit that cycle exactly, and the others are taken up to five cycles before or after it.
Until the first pass after a reset has ended, the fields read 0 and change together when ``STATUS.increments_valid`` rises.
A ``read_change`` line gives the address, the old and new values and the change cycle, which is the first value of the testbench's cycle count that shows the new value.
The testbench judges the read by the cycle counts it saw at the request and at the acknowledge:

.. list-table::
   :header-rows: 1

   * - Access
     - Value that passes
   * - acknowledge two or more cycles before the change cycle
     - the old value
   * - request one or more cycles after the change cycle
     - the new value
   * - any other
     - the old or the new value

The window is widened by one cycle on each side, because the master takes the cycle count a tenth of a ``clk_cfg`` period after its own edges.
``changes_across N`` fails when fewer than N reads of the run fell across their change, so that a drift of the pass or port timing that leaves the reads off target is seen.
A ``before`` line after each aimed ``at`` fails when the script reaches the issue cycle late.
The pass timing is taken from the RTL and not from the specification, which gives only the pass's bound of 6,152 cycles.
The two cycles from write to field change follow the specification (Top level, section "Broadcast").

Beat data and the SRS estimates are made by a 32-bit hash from the run's salt on both sides, so the beat file holds one line per beat or per block of 64 beats, and each SRS occasion is a header, two phasor lines and a length.
The expected file stores one 32-bit word per sample, with the layer alternating, and marks zero runs, layer breaks, ``tlast`` and the weight used by the throughput figure separately.
All case files together take about 400 KB.

Drivers and checks
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Behaviour
   * - clocks
     - ``clk_core`` from ``+period_ns``. ``clk_cfg`` at 10.004 to 10.012 ns with a start offset of 3.37 to 4.41 ns chosen by ``+seed``, so the phase between the clocks drifts through a whole ``clk_core`` period in a few hundred ``clk_cfg`` cycles
   * - resets
     - ``rst_core_n`` and ``rst_cfg_n`` fall 0.31 ns after a ``clk_core`` edge and rise 0.43 of a period after an edge of their own clock, held for a given number of that clock's edges. Both are asserted together at the start of every run
   * - downlink source
     - beats in file order, each from its offer cycle on, ``dl_tvalid`` and the beat held until ``dl_tready``. The round-robin rule is checked on every beat taken unless the run breaks it on purpose. A block line stands for the 64 beats of one index, either in the worst order the rule allows (every RU once in eight beats, the two layers of a user back to back) or grouped by RU
   * - crossing bus
     - random ``ub_in_*`` in every cycle. ``ub_out_data`` must equal ``ub_in_data`` of two cycles earlier in every cycle, and ``ub_out_valid`` and ``ub_out_last`` likewise except that they are 0 behind the edges at which the top's registers are in reset
   * - SRS source
     - header word with the RU in bits [2:0], then the data words back to back, each user's estimate rotated and scaled by a Q15 phasor per occasion, and at least one idle cycle before the next header. Occasions can be cut short or run past 512 words
   * - control port
     - four-phase master in ``clk_cfg`` that drives a tenth of a period after its edge. ``cfg_ack`` may rise only with a request, must not fall while the request is high, and ``cfg_ack`` and ``cfg_rdata`` must be 0 while the port side is in reset. ``cfg_rdata`` must be 0 with the acknowledge of a write. A master reset ends its transfer
   * - RU sinks
     - ``ruN_tready`` low for programmed stalls. Every sample taken is compared with the next expected one (data, ``tuser``, ``tlast``), a sample held while ``ruN_tready`` is low must not change, and listed samples must be taken in exactly the cycle the model gives
   * - reset checks
     - ``dl_tready`` and every ``ruN_tvalid`` must be low from the third edge after ``rst_core_n`` falls to the seventh edge after it rises
   * - watchdog
     - each run stops with ``BENCH FAIL`` after a cycle limit set in its command file

The workload run prints ``FIGURE ru_msps``, the lowest over the eight RUs of four times the number of output samples that matched the model and were made entirely from accepted beats, over one window of 3,125 cycles in the steady state.

Core reset against an access
----------------------------

An ``access_sweep WRITE ADDRESS LENGTH`` line applies a core reset of ``LENGTH`` cycles at each cycle of one access to ``ADDRESS``, one point per cycle.
``sweep_values OLD NEW RESET`` gives the value written before each point, the value of a swept write and the register's reset value from the model, and ``sweep_other ADDRESS VALUE`` gives a register and its value.
Each point writes ``OLD``, reads the other register and checks it, and then issues the swept access, so that the access address changes also when the request reaches the core during the reset.
The testbench computes from the clocks the cycle in which ``cfg_req`` will rise, lets ``rst_core_n`` fall a given number of cycles after it (0.31 ns after an edge), and checks that number after the access.
The first point lets the reset fall ``LENGTH`` + 8 cycles before the request, so that the top's logic has left reset when the request rises, and each further point one cycle later, until the reset falls after ``cfg_ack`` has fallen.
A sweep fails when its first point is not requested after the core has left reset, when a reset does not fall in the cycle aimed at, or when the sweep has not passed the access after 300 points.

A write is read back after the reset.
The value then tells whether the access was performed before the reset (a read returns ``OLD``, a write is cleared to ``RESET``) or after it (a read returns ``RESET``, a write reads ``NEW``), and any other value fails.
Cycles are the testbench's cycle counts at the pins:

.. list-table::
   :header-rows: 1

   * - Point
     - Passes when
   * - every point
     - the access is acknowledged and completes
   * - ``cfg_req`` rises in or after the cycle in which ``rst_core_n`` falls
     - the access is performed after the reset
   * - the master sees ``cfg_ack`` before ``rst_core_n`` falls
     - the access is performed before the reset
   * - the access is performed after the reset
     - the master sees ``cfg_ack`` after the sixth edge after ``rst_core_n`` rises, the edge after which the top's logic leaves reset

Each sweep prints how many points were requested after the reset, during it, cut by it and ended before it, and how many were performed before and after it.
The outcome of a point whose reset falls between the request and the acknowledge depends on whether the core had set its acknowledge level, which the testbench does not see, so either passes there.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 37 32 18

   * - Run
     - Drives
     - Checks
     - Review finding
   * - ``workload``, seed 1
     - eight streams of all eight RUs at 122.88 Msps in the worst order the rule allows, each block of 64 beats offered back to back 40 ticks ahead, across a slot boundary, two SRS occasions, reads during traffic
     - every sample, ``FIGURE ru_msps`` (bound 983), counters and ``DL_DROPS`` of all RUs, ``SLOT_COUNT`` after the slot start
     - R1, R14
   * - ``rule_break``, seed 2
     - the same rate with eight beats to each RU in turn, then four times six beats in a row to RU 5 taken with n - a = 6 (users 1 and 2, then both layers of user 0 at two indices), so that the second beat of user 0 is written just before its first read. A fifth group leaves an odd number of writes in the ingress skid buffer, then a 16-cycle ``rst_core_n`` and six blocks in the worst order after it
     - the exact number of cycles with ``dl_tvalid`` high and ``dl_tready`` low, every sample including those of beats that arrive after their read, which shows whether beats of one user are written in arrival order, ``WINDOW_DROPS`` for the beats taken outside the window. Every sample after the reset, which the skid buffer delivers out of order if the reset leaves its write pointer on the second entry
     - R1, skid buffer pointers against a core reset
   * - ``reset_core``, seed 3
     - traffic aligned near index 29,760, then a 24-cycle ``rst_core_n`` in the middle of a block while the source keeps its own schedule near index 30,000. The held beat is at the pins in the first cycle after the release, and a register write is requested right after it
     - every sample before and after the reset, realignment to the first beat taken, written register after the reset, counters
     - alignment after a core reset while the source is in mid-slot
   * - ``reset_cfg``, seed 4
     - traffic, an SRS occasion cut by a ``rst_cfg_n`` of 4 ``clk_cfg`` cycles, an access in the first ``clk_cfg`` cycle after it, the next occasion after a gap
     - every sample unchanged by the reset, top and partition registers kept, ``SRS_SHORT`` of the partition, counters
     - R6
   * - ``reset_min``, seed 5 and random initial state
     - ``rst_core_n`` of 16 and ``rst_cfg_n`` of 4 cycles together at power-up, then each alone and both together in mid-traffic and mid-occasion
     - every sample, counters and ``SRS_SHORT`` after the last reset
     - R7
   * - ``cfg_sweep``, seed 6
     - a register write interrupted by ``rst_core_n`` alone, ``rst_cfg_n`` alone and both, at each ``clk_core`` cycle from 0 to 95 after ``cfg_req`` rises, each reset at its minimum length, then a write and read back; reads of the empty spaces and of a partition register with ``cfg_addr[11]`` set. Then core reset sweeps (see Core reset against an access) of 40 cycles over a read of ``SPEED_CONTROL``, and of 16 cycles over a read and a write of ``SPEED_CONTROL`` and of ``KALMAN_R`` of partition 5, each access after a read of ``MAST_OFFSET[2]`` or of ``SRS_PERIOD`` of partition 5
     - outcome of the interrupted write as the interface chapter states (core reset: written value if the request was not yet taken, reset value if ``cfg_ack`` was seen, else either; configuration reset: old value if not taken, new value if acknowledged, else either; both: reset value), every transfer completes afterwards. In the sweeps, every access completes, is performed after the reset when requested after it fell, and is acknowledged only after the core has left reset when performed after it
     - access against each reset, access requested during a core reset
   * - ``trains``, seed 7
     - masts 1.5 km apart with offsets of 10 to 40 m and one below the 1 m minimum, four trains (two at 83.3 m/s in opposite directions between masts 3 and 4, one at 27.8 m/s exactly at mast 3, one at -27.8 m/s past mast 6), predictions on RUs 1 and 6 from two SRS occasions each, one slot start. During the pass, a read aimed at each increment write, of the field for even RUs and of ``MAST_POSITION`` for odd RUs, the last one at the end of the pass, then three fields back to back
     - ``STATUS`` with the pending reports, all 32 ``INCREMENT`` values after the pass, tracked positions and refined speeds, ``MAST_OFFSET`` clamp. Increment reads 0 until the end of the pass and the new value after it, mast reads unchanged by the longer access
     - R2, increment readback against the pass
   * - ``delays``, seed 8
     - ``delay_r`` 0, 5, 13, 26, 40, 57, 75 and 96 on RUs 0 to 7, written before alignment, traffic across the slot boundary
     - every sample, so each RU repeats the end of the old slot for its own delay and steps to sample 0, ``DL_STATUS`` pending before and active after the switch
     - R4
   * - ``window``, seed 9
     - beats with indices 26 and 61466 while the time base is unaligned, then ``delay_r`` 0 on RUs 0 to 3 and 192 on RUs 4 to 7, beats taken in the last cycle with n - a = 6 and the first with n - a = 48, beats one tick outside each edge, beats n + 256 at n - a = 48 over beats still read with delay 192, an index that is not a multiple of 16, one above 61424, and two wrong ``dl_tlast``
     - ``STATUS.aligned`` low and ``WINDOW_DROPS`` of 2 before the aligning beat, every sample (late beats read, early beats overwrite nothing that is still read, dropped beats read as zero), ``WINDOW_DROPS``, ``LAST_DROPS``
     - R5, index and ``dl_tlast`` checks, zero samples for unwritten beats, no alignment by a beat that fails the index check
   * - ``srs_reset``, seed 10
     - a core reset released in the middle of an occasion while its words keep coming, then back-to-back occasions for RUs 2 and 6 with one idle cycle between them, one cut short and one of 520 words, all trains at the masts so that the blend passes the predictions on unchanged
     - ``INCREMENT`` of RUs 2, 3 and 6 equal to the negated predictions, ``SRS_SHORT``, ``SRS_EXCESS_WORDS``
     - R6
   * - ``ru_stall``, seed 11
     - full traffic with ``ruN_tready`` low for 32 cycles (RUs 0 and 3, twice on RU 3), 40 cycles (RUs 1 and 6), 66 and 90 cycles (RUs 5 and 2)
     - every sample with the exact cycle of listed ones, held samples, ``DL_DROPS`` of every RU, clearing of ``DL_DROPS`` by a write
     - R8, no sample lost or repeated between partition and egress
   * - ``slots``, seed 12
     - ``delay_r`` from 0 to 192 on RUs 0 to 7, a 1 ms SRS period on RU 1 and ``KALMAN_R`` of 20,000 on RU 6, ``DOPPLER_SCALE`` for 60 GHz and masts and trains placed so that every pair has a cosine of at most 0.95. Three SRS occasions on every RU before the first slot start and two after it, weak and strong estimates, each user's Doppler changing from occasion to occasion. ``KALMAN_Q`` of RU 2 written just after the first slot start. Two slot starts 500,000 cycles apart, and five blocks of beats around the second. Between the slot starts, a position report for user 1 alone and then a second one for user 1 that replaces it. Reads aimed at the increment writes of both passes as in ``trains``, in the second pass of the written field at every write except five that give way to the ``DL_STATUS`` reads, then three fields back to back after each pass
     - every aimed read by its window (28 across a change), ``REPORT_SPEED`` after later writes, ``STATUS`` with user 1 alone pending after each of its reports, ``REPORT_POSITION`` and ``REPORT_SPEED`` of the second, all 32 ``INCREMENT`` values, tracked positions and refined speeds after both passes, the refinement dividing by more than 2\ :sup:`24` (after the second slot start, user 1 on its second report and the other users advanced by their speeds), ``DL_STATUS`` with the increments pending after ``bc_inc_load`` and active after each read index 0, every sample around the second slot start, derotated with the increments of the first pass, ``SLOT_COUNT``
     - predictions of every partition, increment switch at the top level, increment readback against the pass, a position report for one user between slot starts

Assertions
----------

The RTL's assertions are compiled into every run, and Verilator stops a run at the first one that fails.
Each checks only once its reset has been high for 16 cycles.
The ones in ``top_cfg.sv`` follow the configuration reset, so they also check during a core reset.
Three of them stand for the two-cycle paths of the top's constraints and state that the sources of a register did not change at the edge before the register takes them:

.. list-table::
   :header-rows: 1

   * - Register
     - Sources
     - Checked at
   * - ``u_cfg.increment_read``
     - ``bc_inc`` and the access address
     - every edge with ``increment_load`` high
   * - ``u_cfg.read_data`` from a partition answer
     - the eight answer registers and the access address
     - every edge in ``CORE_COLLECT``
   * - ``u_blend.user_valid`` and ``u_blend.user_doppler``
     - ``user``, ``sample_valid`` and ``sample_doppler``
     - every edge in ``PAIR_DIFF``, for the load at the edge before

Two more state that the capture registers load at no other edge: ``increment_read`` holds at every edge without ``increment_load``, and ``read_data`` changes only after ``CORE_ISSUE``, ``CORE_READ`` or ``CORE_COLLECT``.
Each of the five fails on a copy of the RTL with one fault (see the run record Testbenches, coverage, mutants).

The increment write stage and the control port's clock crossings are covered by four more:

.. list-table::
   :header-rows: 1

   * - File
     - Check
   * - ``top_bcast.sv``
     - no RU group has a staged increment write (``stage_write``) at an edge with ``bc_inc_load`` high
   * - ``top_bcast.sv``
     - ``bc_inc`` does not change in the cycle after ``bc_inc_load``
   * - ``top_cfg.sv``
     - ``hold_we``, ``hold_addr`` and ``hold_wdata`` did not change at the ``clk_core`` edge before the core side takes them (``CORE_IDLE`` with the synchronized request)
   * - ``top_cfg.sv``
     - ``read_data`` did not change at the ``clk_cfg`` edge before the port side takes it for ``cfg_rdata`` (``PORT_WAIT`` with the synchronized acknowledge)

The testbench itself sees the write stage only through the change cycles of the aimed reads.
Only ``slots`` reaches a ``bc_inc_load``, once, so the two ``top_bcast`` assertions are checked at that one load.
The first ``top_bcast`` assertion fails on a copy of the RTL whose staged write strobe is held at 1 out of reset, and the other three have not been run on a faulty copy.

``top_timebase.sv`` has two more.
At every alignment, ``align_air`` must be 0 exactly when ``align_index`` equals the alignment offset of 27.
In every cycle, the register ``air_last``, which enables the slot counter, must equal ``air == 61439``.
The second fails in ``workload`` on a copy of the RTL that loads ``air_last`` from the old air index at each tick.
A copy that does not load it at alignment also passes every run, because no beat that aligns the time base can place it on index 61439 (see Not covered).
With the index check also removed from ``align``, the beat with index 26 in ``window`` aligns the time base onto 61439, and the assertion fails there.

Four-state run
--------------

``scripts/fourstate_top.sh [RTL_DIR]`` runs ``tb/top_fourstate_tb.sv`` under Icarus Verilog (``-g2012``) with the project's macro models and the kit's ``asap7sc7p5t_SEQ_RVT_TT_220101.v`` for the clock gate cell.
Both resets are asserted for their minimum lengths from an unknown state, one beat aligns the time base, and a register is read.
For 1,500 cycles every output except the data buses must be known from the release of its reset on, and ``ruN_tdata`` whenever ``ruN_tvalid`` is high.
The script exits non-zero when a value is unknown, when no RU sample was seen, or when the compilation fails.
With a copy of the RTL under ``build/`` in which the egress FIFO count is not reset, it reports unknown ``ruN_tvalid`` from 24 ns on and exits with 1.

Scan shift
----------

``scripts/scan_shift.sh dpc_top`` applies the partition's scan shift run to the top, with the pass rules of the partition test plan.
It reads the top netlist together with the partition netlist from the newest partition database, and it needs the top's stitched database and chain file (``build/dpc_top/*scan_stitch*``).
The top's own chains are those of its chain file.
Chain k of instance ``u_mastN`` is checked on ``scan_in[22N + k]`` and ``scan_out[22N + k]``, with the length and flop order of the partition chain file.
``rst_core_n`` and ``rst_cfg_n`` are held high, so that no asynchronous reset acts during shift.
The two clocks rise 2.5 ns apart, ``clk_cfg`` first in even cycles and ``clk_core`` first in odd cycles.
A chain that passes from one clock to the other therefore moves a bit across two flops in every other cycle and fails.
The run has not been made, because the top is not stitched yet.

Not covered
-----------

Only the ``slots`` run reaches a switch of the increments, at its second slot start, so the RU outputs of every other run are derotated with increments of zero.
No SRS occasion follows that switch, so an unwrap reference other than zero is covered only by the partition testbench.

The testbench sees the length of an access only in ``clk_cfg`` cycles, so it does not check whether a top access took 4 or 5 core cycles.
The aimed reads reach the 5-cycle access only where the ``clk_cfg`` phase allows it, which is 4 times in ``trains`` and 6 times in ``slots``.

The load of ``air_last`` at alignment is never 1 for any input at the pins.
Index 61439 would need ``align_index`` 26 or 61466, and a beat only aligns the time base when it passes the index check, which requires a multiple of 16 no greater than 61424 (Top level, section "Arrival checks").
The flag therefore loads 0 at every alignment, which equals its reset value, so a fault in that load changes neither the pins nor the assertion.
``window`` offers beats with both indices before its aligning beat and checks that they are dropped and leave the time base unaligned.
The increment of ``slot_count`` at alignment needs ``align_index`` 27 and cannot be reached either.

``SLOT_COUNT`` reaches 2 at most.
Its bits from 2 up would need 4 slot starts and more (bit 13 needs 8,192 slots, about 4.1 s of ``clk_core``), and no register sets the counter or the slot length.
