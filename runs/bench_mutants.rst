==============================
Testbenches, coverage, mutants
==============================

Both testbenches are run by the sign-off command (``--only lock,design,bench,coverage,mutants``).
Each compares every RU output sample, every configuration read and, at the partition, every prediction with the bit-exact model.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpc_mast``
     - ``dpc_top``, bench-rtl3
   * - runs
     - 10, all pass
     - 12, all pass
   * - ``FIGURE ru_msps``
     - 983.04
     - 983.04
   * - lines covered
     - 99.4% (879 of 884)
     - 99.3% (1,624 of 1,636)
   * - branches covered
     - 97.6% (409 of 419)
     - 98.3% (744 of 757)
   * - mutants caught, all modules (bar 85%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%), first 22 of 30
   * - mutants caught, control logic (bar 70%)
     - 17 of 20 (85.0%)
     - 20 of 20 (100%), first 14 of 20
   * - RTL simulation of all runs
     - 3.9 s
     - 12.6 s

The first top run failed before any mutant was drawn, because the Yosys-read RTL dropped the control port's writes of mast positions and offsets, which were made through variable part-selects.

::

    MAST_POSITION[1]: expected cafe0001, got 0 (reset_cfg, cycle 591)

Verilator built the same source correctly, so only the signoff's reading showed it.
The writes now use one constant select per RU, and every run passes in both readings.

A run from a random start failed on RTL assertions at the first clock edges, before the reset registers down the tree had taken the reset.

::

    [2000] %Error: mast_doppler_est.sv:146: Assertion failed in dpc_top_tb.dut.u_mast5.u_doppler_est

The assertions now check only once ``rst_n`` has been high 16 cycles after it was seen, which is the minimum core reset.

At the partition, three of eight survivors were caught by a new run (``meet``) that writes the configuration exactly at the boundaries of an occasion and of a slot.
Five remain, and their verdicts are given below.
The top's first fourteen survivors lay mostly in the partitions' SRS, Kalman and slot-switching paths, which the top bench had left at zero increments.
A new run (``slots``) takes every RU through SRS occasions with changing estimates and two slot starts 500,000 cycles apart, with predictions weighted in the blend, and checks every increment and every RU sample around the switch.
A burst of beats to one RU at the window edge in ``rule_break`` checks that beats of one user are written in arrival order.
Two survivors remain at the top: a held read-data bit of a delay line that is never used between reads, and bit 13 of the slot counter.

Two-cycle paths at the top
--------------------------

Run bench-rtl3 is made on the RTL in which three top paths are two-cycle paths in the constraints: the increment readback into ``u_cfg.increment_read``, a partition answer into ``u_cfg.read_data`` and the blend's user bank.
The readback word now loads only after an edge that left ``bc_inc`` and the access address unchanged, and a top access waits for one such load, so it takes 4 core cycles to the acknowledge level, or 5 when the pass writes a field in the same cycles.
A partition answer is collected one cycle after its register loads.
An assertion beside each register states that its sources did not change at the edge before it takes them (Top-level testbench, section "Assertions").
The run was made with ``--only design,bench,coverage,mutants``.

With the testbench unchanged, every run passed on the new RTL, but no read of an increment field came near a write of the pass.
The existing reads are all made at least 400 cycles after the pass has ended.
``trains`` and both passes of ``slots`` now aim a read at each write of the pass and read three fields right after it, and the testbench accepts the old value, the new value or either according to where the change falls between its request and acknowledge (Top-level testbench, section "Case files").
In ``slots``, 28 of these reads fall across their change.
The generator simulates the first slot of ``slots`` twice to learn the second pass's timing, so all case files now take about 5 minutes.
A copy of the RTL with ``$display`` lines on the port's states, not kept, showed 12 accesses that took 5 core cycles, 4 in ``trains`` and 8 in ``slots``, and 53 top accesses with a field write within their core cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous RTL
     - New RTL, testbench unchanged
     - bench-rtl3
   * - lines covered
     - 1,585 of 1,595
     - 1,624 of 1,636
     - 1,624 of 1,636
   * - branches covered
     - 732 of 744
     - 744 of 757
     - 744 of 757
   * - mutants caught, all modules
     - 28 of 30
     - not run
     - 28 of 30
   * - mutants caught, control logic
     - 20 of 20
     - not run
     - 20 of 20
   * - RTL simulation of all runs
     - 8.9 s
     - 12.2 s
     - 12.6 s

The RTL simulation time rose from 8.9 s to 12.2 s with the RTL change alone, on a machine that also ran layout jobs, and the new reads add 0.4 s.
The first mutant run with the aimed reads caught 19 of 20 in control logic.
The survivor was the lost reset of the ingress skid buffer's write pointer.

::

    note: survivor 112 (control): rtl/top/top_dl_ingress.sv:153: u_blend.u_divider.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_dl_ingress.skid_write

In block traffic beats enter the skid buffer in pairs, so the pointer was on its first entry at every core reset of the runs.
``rule_break`` now sends a fifth group of six beats to RU 5, which leaves an odd number of writes, then a 16-cycle ``rst_core_n`` and six blocks after it.
The generator follows the skid buffer's writes, which matched the RTL in five runs, and refuses the case when their number before the reset is even.
In the second mutant run ``rule_break`` catches it.

Faults on copies of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault below was put into a copy of the RTL under ``build/``, and the twelve runs were made on it with the sign-off command's Verilator build line and macro models.
The repository's RTL was left unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First failure
   * - ``increment_load`` without ``increments_written``
     - ``workload``, ``trains``, ``srs_reset``, ``slots``
     - assertion of ``top_cfg.sv`` line 412, at the first load after a field write
   * - ``CORE_COLLECT`` entered on the raw ``pcfg_ack``, one cycle before the answer register loads
     - 8 of 12
     - assertion of ``top_cfg.sv`` line 414
   * - ``top_blend`` from ``USER_START`` straight to ``PAIR_DIFF``
     - ``workload``, ``trains``, ``delays``, ``window``, ``srs_reset``, ``slots``
     - assertion of ``top_blend.sv`` line 442, at the first pair
   * - ``increment_fresh`` not cleared in ``CORE_ISSUE``, so a top read can take a word loaded before its address
     - ``trains``, ``srs_reset``, ``slots``
     - ``read_change`` check
   * - ``skid_write`` without its reset
     - ``rule_break``, ``reset_min``
     - RU sample check
   * - answer taken into ``read_data`` in ``CORE_PARTITION``, as before the change
     - ``reset_cfg``, ``reset_min``, ``cfg_sweep``, ``delays``, ``window``, ``srs_reset``, ``ru_stall``, ``slots``
     - assertion of ``top_cfg.sv`` line 420 (added after the first run of this fault)
   * - ``increment_read`` loaded in every cycle
     - ``trains``, ``srs_reset``, ``slots``
     - assertion of ``top_cfg.sv`` line 418 (added after the first run of this fault)

::

    [3866000] %Error: top_cfg.sv:412: Assertion failed in dpc_top_tb.dut.u_cfg: 'assert' failed.
    [1339000] %Error: top_cfg.sv:414: Assertion failed in dpc_top_tb.dut.u_cfg: 'assert' failed.
    [3687000] %Error: top_blend.sv:442: Assertion failed in dpc_top_tb.dut.u_blend: 'assert' failed.
    BENCH FAIL at 21188.705 ns: read of 005b in cycles 21109 to 21149, after the change in cycle 20942: expected fffffef5, got 00004714
    BENCH FAIL at 7539.500 ns: ru0 sample 1823 at cycle 7539: expected f5d70476 tuser 1 tlast 0, got fafeea3f tuser 1 tlast 0

The first three lines are from ``trains``, ``reset_cfg`` and ``trains``, the last two from ``slots`` and ``rule_break``.
The last two faults first passed every run, since the assertions were written on ``increment_load`` and on the state, and a register that loads outside those conditions gives the same values in a zero-delay simulation.
Two assertions on the registers themselves were then added: ``increment_read`` holds at every edge without ``increment_load``, and ``read_data`` changes only after ``CORE_ISSUE``, ``CORE_READ`` or ``CORE_COLLECT``.
On copies of the RTL with them, the two faults fail as listed:

::

    [1340000] %Error: top_cfg.sv:420: Assertion failed in dpc_top_tb.dut.u_cfg: 'assert' failed.
    [9191000] %Error: top_cfg.sv:418: Assertion failed in dpc_top_tb.dut.u_cfg: 'assert' failed.

The first line is from ``reset_cfg``, the second from ``trains``.
Design, bench and coverage pass on the RTL with the added assertions (run bench-rtl3b), and its synthesized netlist is identical to that of bench-rtl3, since synthesis ignores assertions; mutants were not run again.

The testbench's own checks were each run once on a case file of ``slots`` that was made wrong on purpose:

::

    BENCH FAIL at 515066.177 ns: read of 0040 in cycles 514986 to 515026, before the change in cycle 515997: expected fffffccc, got ffffe405
    BENCH FAIL at 515066.177 ns: read of 0040 in cycles 514986 to 515026, across the change in cycle 514997: expected fffffccc or 00001bfa, got ffffe405
    BENCH FAIL at 521198.629 ns: 28 reads across a change, expected at least 29
    BENCH FAIL at 515265.500 ns: scenario late: line 232 needed cycle 515156, now 515265

They come from the second pass's change cycles moved 1,000 cycles later, its new values inverted, a floor of 29 reads across a change, and a 200-cycle wait before one aimed read.
With five beats instead of six in the new ``rule_break`` group, the generator stops with ``108 skid buffer writes before the core reset``.

Not checked
~~~~~~~~~~~

With the two-cycle readback every top register returns the value of the second ``clk_core`` cycle after the core side took the request, or of the third when a field write falls in the first, as Top level ports and registers (section "Top registers") now states.
The testbench judges reads only within the window from request to acknowledge, so it does not check that cycle.
No run resets the core while a partition access waits for its answer or is collected (``top_cfg.sv`` lines 207, 208 and 214).

Increment write stage
---------------------

In the RTL with the increment write stage, each RU group takes the blend unit's write into a register of its own before ``bc_inc``, so a field changes two cycles after the write instead of one, and ``top_cfg`` holds its readback load back by one cycle more.
Every run passed on it with the testbench unchanged, but the generator still placed each field change one cycle after the write.
The aimed reads of ``trains`` and ``slots`` were therefore taken one cycle early, and the bench's windows are too wide to see it.
The generator now adds two cycles (``FIELD_DELAY``), and all case files were regenerated.
Only ``top_trains.txt`` and ``top_slots.txt`` changed, in the issue cycles of 11 aimed reads and by one cycle in the 30 change cycles of the second pass of ``slots``.

A build of the testbench with a monitor bound to ``u_cfg`` and ``u_bcast``, not kept, gave every field change exactly two cycles after the cycle with ``inc_write`` high, and ``STATUS.increments_valid`` rising in the generator's last pass cycle (9,189 in ``trains``, 20,942 in ``slots``).
The number of 5-cycle accesses is set by the ``clk_cfg`` phase and did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cases for a change at write + 1
     - Regenerated cases
   * - field change after the issue cycle of a nearby top access
     - -2 to 7 cycles
     - -3 to 6 cycles
   * - 5-cycle accesses, ``trains`` and ``slots``
     - 4 and 6
     - 4 and 6
   * - reads before, across and after a change, ``trains``
     - 16, 1, 3
     - 16, 1, 3
   * - reads before, across and after a change, ``slots``
     - 16, 28, 6
     - 16, 28, 6
   * - bench items
     - 16 of 16
     - 16 of 16
   * - lines covered
     - 1,634 of 1,646
     - 1,634 of 1,646
   * - branches covered
     - 748 of 761
     - 748 of 761
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30, survivors 13 and 22
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20, survivor 101

The middle column is from the sign-off run on the new RTL with the old case files, and the last from run ``benchgen`` (``--only lock,design,bench,coverage,mutants``).
The 5-cycle accesses were counted on the monitor build.
In ``benchgen`` the RTL simulation of all runs took 11.2 s, and the mutants drawn and their verdicts are the same as in the run before it.

Slot counter flag
-----------------

At the clock tree stage of top-pass4 the top's worst setup path ended at the slot counter (timing at SS on placement parasitics):

::

    air[13]_reg/QN ... slot_count[31]_reg/D  -32.1 ps

The path ran from the air index register through two long wires into the compare with the last index (61439) and then the 32-bit increment, about 850 ps of logic and wire.
``top_timebase`` now keeps that compare in a register of its own, ``air_last``, which is loaded in the same cycles as ``air`` (from ``align_air`` at alignment and from ``air_next`` at each tick) and cleared by the core reset.
It enables the slot counter and selects the wrap of ``air_next`` in place of the compare.
An assertion states that ``air_last`` equals ``air == 61439`` once the reset has been high for 16 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With ``air_last``
   * - bench items
     - 16 of 16
     - 16 of 16
   * - lines covered
     - 1,634 of 1,646
     - 1,637 of 1,649
   * - branches covered
     - 748 of 761
     - 748 of 761
   * - mutants caught, all modules
     - 28 of 30, survivors 13 and 22
     - 28 of 30, survivors 13 and 22
   * - mutants caught, control logic
     - 19 of 20, survivor 101
     - 19 of 20, survivor 101
   * - flops after synthesis
     - 11,967
     - 11,968
   * - cells after synthesis
     - 55,154
     - 55,393
   * - area after synthesis
     - 7,335.6 um\ :sup:`2`
     - 7,355.3 um\ :sup:`2`

The sign-off figures are from run ``slot`` (``--only lock,design,bench,coverage,mutants``), in which lock was not applicable, and the draw gave no mutant in ``air_last``.
Before technology mapping the netlist grows by 5 cells.
The 239 mapped cells are spread over cell types of the whole top, as ABC's mapping of the flattened design moves with any change, and a synthesis of the previous RTL with the same settings gives the flow's 55,154 cells again.
The timing of the new path has not been checked, since that needs a new placement.

On a copy of the RTL that loads ``air_last`` from the old air index at each tick, ``workload`` stops at the first slot boundary:

::

    [2452000] %Error: top_timebase.sv:33: Assertion failed in dpc_top_tb.dut.u_timebase: 'assert' failed.

A copy that leaves ``air_last`` unchanged at alignment passes all twelve runs.
The flag is set at alignment only when the time base is aligned onto index 61439 (``align_index`` 26 or 61466), and no run does that.
A bench of ``top_timebase`` alone, not kept, that aligns at index 26 stops on the assertion with that fault (``[42000] ... top_timebase.sv:33``), and without it counts the slot start at the first tick.
In that bench the air index runs on past 61439 and the slot start is lost, but no input at the top's pins leads there (see Alignment onto the last index).

Alignment onto the last index
-----------------------------

With the alignment offset of 27, the time base reaches index 61439 at alignment only for ``align_index`` 26 or 61466.
``top_dl_ingress`` raises ``align`` only for a beat that passes the index check, whose index is a multiple of 16 no greater than 61424, as the specification requires (Top level, section "Arrival checks").
Neither index passes, and every index that does gives an ``align_air`` of 61413 (index 0), 61429 (index 16) or at most 61397.
``air_last`` therefore loads 0 at every alignment, which is the value that the core reset left in it, since nothing else loads it while the time base is unaligned.
A copy of the RTL that does not load it at alignment is equivalent at the pins, so no run that the specification allows can catch it, and the gap cannot be closed with a new stimulus.

``window`` now checks the premise of that argument at the pins, which no run did before.
Before its aligning beat at cycle 1,000 it offers a beat with index 26 to RU 2 at cycle 560 and one with index 61466 to RU 5 at cycle 600.
A read at cycle 650 expects ``STATUS.aligned`` at 0 and ``WINDOW_DROPS`` at 2, and the final ``WINDOW_DROPS`` read expects 6 instead of 4.
The case files were regenerated with ``tests/gen_top_cases.py window``, which changed ``top_window.txt`` and ``top_window_dl.hex`` and left the expected samples unchanged.

Three faults were put into copies of the RTL under ``build/``, and the twelve runs were made on each with the sign-off command's Verilator build line and macro models.
The repository's RTL was left unchanged, and the same build of the repository's RTL passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First failure
   * - ``air_last`` not loaded at alignment
     - none
     - none
   * - ``align`` without the index check (``pop & ~aligned``)
     - ``window``
     - RU sample check at cycle 604, then the ``STATUS`` read
   * - both faults together
     - ``window``
     - assertion of ``top_timebase.sv`` line 33

::

    BENCH FAIL at 604.500 ns: ru0 sample 1 at cycle 604: expected 00000000 tuser 1 tlast 0, got 00000000 tuser 1 tlast 1
    BENCH FAIL at 740.010 ns: read of 0000 at cycle 740: expected 00000000, got 000c0001 (mask 0000ffff)
    [563000] %Error: top_timebase.sv:33: Assertion failed in dpc_top_tb.dut.u_timebase: 'assert' failed.

Without the index check, the beat with index 26 aligns the time base onto 61439, so the first samples of every RU are those of read index 61439, with ``tlast`` set.
With both faults the assertion fails in cycle 563, as soon as the time base holds index 61439, so it does check the load at alignment once an input can reach it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``slot``
     - bench-align
   * - bench items
     - 16 of 16
     - 16 of 16
   * - lines covered
     - 1,637 of 1,649
     - 1,637 of 1,649
   * - branches covered
     - 748 of 761
     - 748 of 761
   * - mutants caught, all modules
     - 28 of 30, survivors 13 and 22
     - 28 of 30, survivors 13 and 22
   * - mutants caught, control logic
     - 19 of 20, survivor 101
     - 19 of 20, survivor 101

Run bench-align was made with ``--only design,bench,coverage,mutants``.
The draw gives no mutant in ``air_last`` or in ``align``, so the new check has not been counted by a mutant.
The RTL simulation of all runs took 8.0 s, at the lowest priority on cores that a layout job partly shared, so the time does not compare with earlier runs.
The increment of ``slot_count`` at alignment (``top_timebase.sv`` line 61) needs ``align_index`` 27, which also fails the index check, so that line stays uncovered for the same reason.

Survivors of the current draw
-----------------------------

The eight survivors below were checked against the specification and the RTL, and no run that the specification allows can catch any of them.
Seven are equivalent at the pins for every allowed input, so they stay listed with their reasons, and the eighth is a long counter.
The reasons for the partition are given in the partition testbench manual (Partition testbench, section "Mutants that no run catches").

::

    note: survivor 29 (all): rtl/mast/mast_kalman.sv:167: '~op_predict' stuck at 1, in the logic of u_kalman.occasion_done
    note: survivor 22 (all): rtl/top/top_timebase.sv:51: bit 13 of the value after 'end else if (!aligned) begin' stuck at 0, in the logic of u_timebase.slot_count (Yosys's $mux, pin Y, bit 13 of 32)
    note: survivor 101 (control): rtl/top/top_bcast.sv:44: u_blend.inc_write stuck at 1 in 'stage_write[group] <= 1'b0;', in the logic of u_bcast.stage_write

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Verdict
   * - ``dpc_mast`` 8
     - ``mast_layer_sum``, ``sum_y`` loaded while ``part_valid`` is low
     - equivalent, no output differs under any input
   * - ``dpc_mast`` 102
     - ``mast_kalman``, ``innovation`` loaded in every state except ``GAIN_SETUP0``
     - equivalent, no output differs under any input
   * - ``dpc_mast`` 108, ``dpc_top`` 13
     - ``mem_256x64`` of delay line 0, read data loaded in every cycle (partition), or bit 2 set while the read data is held (top, ``u_mast3``)
     - equivalent with ``test_mode`` low. Only transparent clock gates show the held value, and the specification sets ``test_mode`` only in the shift mode
   * - ``dpc_mast`` 29
     - ``mast_kalman``, ``occasion_done`` also at the end of a predict
     - equivalent while slot starts are at least 1,000 cycles apart, as the specification assumes. It needs a second slot start less than about 460 cycles after the first
   * - ``dpc_mast`` 110
     - ``mast_kalman``, ``innovation_variance`` loaded in every state except ``INNOVATION``
     - equivalent, because it needs the sums of a second occasion during an update, and sums come at least 512 cycles apart
   * - ``dpc_top`` 101
     - ``top_bcast``, reset value of the staged write strobe ``stage_write`` at 1
     - equivalent at the pins. It changes increment fields only during a core reset, and those fields are not seen before the first pass has written all 32 again
   * - ``dpc_top`` 22
     - ``top_timebase``, bit 13 of ``slot_count`` held at 0
     - not equivalent. ``SLOT_COUNT`` differs from the 8,192nd slot start after alignment on, which is 4.1 s of ``clk_core``

During a core reset the mutant loads a write into ``bc_inc`` in every cycle.
The stage's select and value registers are not reset and follow ``inc_select`` and ``inc_value``, which ``top_blend`` loads only with a write, so the field of the last write before the reset is written again with its own value.
A field can differ only at power-up or when the reset comes while a write is still in the stage.
After a core reset every ``INCREMENT`` field reads 0 until ``STATUS.increments_valid`` rises at the end of the first pass, and no ``bc_inc_load`` is sent before that pass has written all 32 fields, as the specification requires (Top level, section "Broadcast").
The first pass therefore overwrites the changed field before any partition or register read can see it.
On a copy of the RTL with the reset value set to 1, all twelve runs pass.

The note names the reset branch, but the net it gives is ``inc_write``.
If the strobe's input is read as held at 1 instead, ``stage_write`` is 1 in every cycle out of reset.
The pins still show nothing, because a repeated write puts back the value that the field already holds.
A copy of the RTL with that fault passes eleven runs and fails ``slots`` on the first ``top_bcast`` assertion at its one ``bc_inc_load``:

::

    [264790000] %Error: top_bcast.sv:62: Assertion failed in dpc_top_tb.dut.u_bcast: 'assert' failed.

The slot counter is cleared only by a core reset and counts slot starts, and no register presets it or shortens the slot.
The top runs simulate about 88,000 cycles per second, so a run that reaches bit 13 would take about 13 hours, against the 40 seconds that the sign-off allows for all runs together.

The arguments for 29 and 110 rest on the filter's timing, so the partition testbench now checks the prediction bounds of the partition interface in every run (Partition testbench, section "Checks").
The generator writes the number of values due at each bound into the case file, and the testbench compares it with the values shown, for example every occasion's four updates by p + 378 after its word 511.
In every run the last update of the first measured occasion is shown in cycle p + 377 or p + 378.
With the update bound set to p + 360, every run fails at its first measured occasion, as expected.

A first version allowed a deferred predict only 83 cycles after the update bound and failed the ``slot`` run, whose slot start comes 7 cycles after word 511.

::

    BENCH FAIL slot cycle 504044: user 3 showed 2 predictions by their bound, expected 3

The deferred predict starts only after the last update has written its state, five cycles after its output, so the bound is now the specification's figure of 458 cycles after the sums.
The interface gives no number for this case.
The check adds 43 lines to the ten partition case files and no cycles, and the RTL simulation of the partition runs stays at 3.9 s (4.0 s before).
The top testbench is unchanged, and its new run gives the same mutants, verdicts and coverage.

Not covered
~~~~~~~~~~~

The partition runs never reach the gain limit of the Kalman divider (``mast_kalman.sv`` lines 436 and 437) or a negative gain below it (line 439).
The top runs reach the negative limit and negative gains, but no run reaches the positive limit.
At the top, the time base can be aligned neither at air index 0 nor onto index 61439, because both need an index that fails the index check (27, and 26 or 61466).
The slot counter therefore does not count at alignment (it did up to commit eb64c77, on a line that no run could reach), and a fault in the load of ``air_last`` at alignment cannot be caught at the pins (see Alignment onto the last index).

Runs for the four mended faults
-------------------------------

Run bench-mends is ``make bench-dpc_top`` (``--only lock,design,bench,coverage,mutants``, 3 jobs) at commit 677f342, and run bench-timebase the same at commit eb64c77, which takes the count at alignment out of the slot counter; the partition's figures come from mast-pass8's whole sign-off run at 677f342.

The partition bench gained two runs, ``order`` (two beats of one user 1 to 9 cycles apart, with and without ticks, and a third beat behind the older one) and ``restart`` (resets of 1, 2 and 3 cycles with a beat in the first cycle after, with both buffers free and both busy), and ``short`` gained a segment that drives the Kalman state to x0 = x1 = 2^27 - 1 and expects ``pred_doppler`` = +1,048,576 for all four users.
The top's ``cfg_sweep`` run sweeps a 40-cycle core reset over a ``SPEED_CONTROL`` read and a 16-cycle core reset over every cycle of a read and a write of ``SPEED_CONTROL`` and of a partition's ``KALMAN_R``, each after an access to another address.

On the RTL before the mends, eleven of the twelve partition runs fail (``order`` at cycle 17 on ``dl_credit``, ``restart`` at cycle 18 on ``dl_credit``, ``short`` at cycle 11,548 on user 0's prediction ``fff00000`` against ``00100000``, and eight older runs on the credit of their first pair of same-user beats), and the top's ``cfg_sweep`` stops on the ``increment_load`` assertion of ``top_cfg.sv`` (line 416).
All runs of both benches pass on the mended RTL.

The literal sequence of the prediction fault, with the slot start after the tick that switches the increments, does not reach the top of the range, because a tick with ``bc_index`` 0 is itself a slot start and predicts first; ``short`` checks that sequence's clamps (expecting +523,776) and reaches +2^20 by a legal variant with the first occasion sent twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpc_mast`` (mast-pass8)
     - ``dpc_top`` (bench-mends)
     - ``dpc_top`` (bench-timebase)
   * - lines
     - 99.4%, 897 of 902
     - 99.5%, 1,638 of 1,646
     - 99.6%, 1,638 of 1,644
   * - branches
     - 97.6%, 409 of 419
     - 98.6%, 748 of 759
     - 98.7%, 747 of 757
   * - mutants, all
     - 28 of 30, survivors 8 and 29
     - 28 of 30, survivors 13 and 22
     - 28 of 30, survivors 13 and 20
   * - mutants, control
     - 17 of 20, survivors 103, 109 and 110
     - 19 of 20, survivor 101
     - 19 of 20, survivor 101
   * - RTL simulation of all runs
     - 2.2 s
     - 12.0 s
     - 10.8 s

The partition's survivors 103 and 109 are the mutants numbered 102 and 108 in the table above, and the top's survivor 20 is the one numbered 22 there (bit 13 of ``slot_count``), drawn again after the edits.

Registered credit flag
----------------------

Run bench-credit is ``make bench-dpc_top`` (5 jobs) at commit 5ded6d4, in which the ingress loads its per-RU credit flag from the counters' next value in place of comparing the counters in the check stage's cycle.
The flag equals ``credits != 0`` in every cycle, and an assertion beside the counters states it; every run of the top bench passes with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-timebase
     - bench-credit
   * - lines
     - 99.6%, 1,638 of 1,644
     - 99.6%, 1,640 of 1,646
   * - branches
     - 98.7%, 747 of 757
     - 98.7%, 747 of 757
   * - mutants, all
     - 28 of 30, survivors 13 and 20
     - 28 of 30, survivors 13 and 20
   * - mutants, control
     - 19 of 20, survivor 101
     - 19 of 20, survivor 101
   * - RTL simulation of all runs
     - 10.8 s
     - 11.2 s

Position report for one user
----------------------------

A copy of the RTL in which ``top_tracker`` sets the pending flag of every user except the one reported (``top_tracker.sv`` line 51, ``report_user == 2'(user)`` turned into ``!=``) passed every run.
Each run that reports positions, ``trains`` and ``slots``, reported all four users before its first slot start, so the flags ended set for all four users, and the reported positions and speeds, which are written into their own registers under the right condition, were taken at the update as the specification requires.
``slots`` now reports a position for user 1 alone between its two slot starts (700.0 m at -9.0 m/s) and then a second one for user 1 that replaces it (655.5 m at -8.75 m/s), reads ``STATUS`` after each and ``REPORT_POSITION`` and ``REPORT_SPEED`` after the second.
At the second slot start user 1 must take the second report while users 0, 2 and 3 advance by their speeds, and the second pass's ``INCREMENT`` values and the tracked positions read after it follow from that.
The case files were regenerated with ``tests/gen_top_cases.py slots`` (8 minutes 33 seconds), which changed only ``top_slots.txt``: 19 new script lines and, after the second slot start, the expected values of user 1's fields: three aimed reads, eight ``INCREMENT`` reads and its position and speed; the expected samples did not change, as the second pass's increments are loaded after the run ends.

Each fault below was put into a copy of the repository under ``build/``, and ``signoff run signoff/dpc_top.toml -j 4 --only design,bench`` was made on it with its own output folder, once with the earlier ``top_slots.txt`` and once with the new one.
The repository's RTL was left unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Earlier case files
     - New case files
   * - line 51, pending flag set for every other user
     - 16 of 16 items pass
     - ``slots`` fails, 62 ``BENCH FAIL`` lines
   * - line 62, reported position and speed written for every other user
     - ``trains`` and ``slots`` fail
     - ``trains`` and ``slots`` fail

The first failures of the line 51 fault are the two ``STATUS`` reads, which show users 0, 2 and 3 pending in place of user 1, then the aimed reads of the second pass, and at the end the tracked positions: users 0, 2 and 3 back on their first reports and user 1 advanced from its old position.

::

    BENCH FAIL at 25950.609 ns: read of 0000 at cycle 25951: expected 00000027, got 055300d7 (mask 0000ffff)
    BENCH FAIL at 26550.849 ns: read of 0000 at cycle 26551: expected 00000027, got 059d00d7 (mask 0000ffff)
    BENCH FAIL at 515066.177 ns: read of 0040 in cycles 514986 to 515026, across the change in cycle 514998: expected fffffccc or ffffe405, got fffff1f8
    BENCH FAIL at 524519.957 ns: read of 0020 at cycle 524520: expected 00644dd5, got 00644ccd (mask ffffffff)
    BENCH FAIL at 524700.029 ns: read of 0021 at cycle 524700: expected 028f8000, got 026ce5b7 (mask ffffffff)

The line 62 fault was already caught by the earlier files, since the last of the four reports wrote its position into the other users' registers; it was run to see that the new stimulus does not lose it.

Run bench-report is ``signoff run signoff/dpc_top.toml -j 8 --only lock,design,bench,coverage,mutants`` (the command of ``make bench-dpc_top``) on the RTL and testbench of commit 0349e4f, which adds these reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-credit
     - bench-report
   * - bench items
     - 16 of 16
     - 16 of 16
   * - lines
     - 99.6%, 1,640 of 1,646
     - 99.6%, 1,640 of 1,646
   * - branches
     - 98.7%, 747 of 757
     - 98.7%, 747 of 757
   * - mutants, all
     - 28 of 30, survivors 13 and 20
     - 28 of 30, survivors 13 and 20
   * - mutants, control
     - 19 of 20, survivor 101
     - 19 of 20, survivor 101
   * - RTL simulation of all runs
     - 11.2 s
     - 37.4 s

The RTL simulation time of bench-report does not compare with earlier runs: it ran at 8 jobs on 15 cores while the runs on the faulty copies took 4 more.
The sign-off command's draw holds one mutant of ``top_tracker`` (number 21, a stuck bit in the position adder, caught by ``srs_reset``) and none in its pending logic, so its figures do not count the new reports.
