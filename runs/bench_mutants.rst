==============================
Testbenches, coverage, mutants
==============================

Both testbenches are run by the sign-off command (``--only lock,design,bench,coverage,mutants``).
Each compares every RU output sample, every configuration read and, at the partition, every prediction with the bit-exact model.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpc_mast``
     - ``dpc_top``
   * - runs
     - 10, all pass
     - 12, all pass
   * - ``FIGURE ru_msps``
     - 983.04
     - 983.04
   * - lines covered
     - 99.4%
     - 99.4%
   * - branches covered
     - 97.6%
     - 98.4%
   * - mutants caught, all modules (bar 85%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%), first 22 of 30
   * - mutants caught, control logic (bar 70%)
     - 17 of 20 (85.0%)
     - 20 of 20 (100%), first 14 of 20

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
Of the five that remain, two change no output for any input, one shows only in test mode, and two need a slot start or an occasion closer than the specification allows.
The top's first fourteen survivors lay mostly in the partitions' SRS, Kalman and slot-switching paths, which the top bench had left at zero increments.
A new run (``slots``) takes every RU through SRS occasions with changing estimates and two slot starts 500,000 cycles apart, with predictions weighted in the blend, and checks every increment and every RU sample around the switch.
A burst of beats to one RU at the window edge in ``rule_break`` checks that beats of one user are written in arrival order.
Two survivors remain at the top: a held read-data bit of a delay line that is never used between reads, and bit 13 of the slot counter, which needs 8,192 slots (4.1 s of ``clk_core``) and has no register to preset it.
