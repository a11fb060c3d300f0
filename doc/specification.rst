==========================
Kizomba-DPC specification
==========================

Kizomba-DPC pre-compensates the downlink of an eight-mast high-speed-rail single-frequency network for the Doppler shift that each train sees.
It is one block on ASAP7, clocked at 1.0 GHz.
A shared top level, ``dpc_top``, holds eight instances (``u_mast0`` to ``u_mast7``) of one hardened partition, ``dpc_mast``, one per mast (radio unit, RU).

Each partition estimates every user's Doppler shift from the sounding reference signal (SRS), predicts it for the next slot with a two-state Kalman filter, and derotates the downlink samples of its RU.
The top keeps each train's position, blends each RU's geometric Doppler with the partition's prediction, and broadcasts the corrections so that every mast switches on the same sample of the signal.
The uplink combiner's 512-bit bus crosses the top from west to east through exactly two pipeline stages and is otherwise unrelated to the design.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Description
   * - ``dpc_top``
     - top level
     - own logic and eight ``dpc_mast`` instances
   * - ``dpc_mast``
     - hardened partition
     - one module placed eight times, parameter ``LANES`` (1 to 3)
   * - ``clk_core``
     - clock, 1.0 ns
     - every datapath register at both levels
   * - ``clk_cfg``
     - clock, 10 ns
     - control port only, asynchronous to ``clk_core``, top level only
   * - ``func``
     - mode
     - ``test_mode`` = 0, ``scan_en`` = 0, functional periods
   * - ``shift``
     - mode
     - ``test_mode`` = 1, ``scan_en`` = 1, both clocks at 5.0 ns (200 MHz)

Sample time base
================

The sample rate is 122.88 Msps and a slot lasts 0.5 ms, which is 61,440 samples (index 0 to 61439).
The top makes a one-cycle sample tick from a fractional accumulator that adds 384 every ``clk_core`` cycle modulo 3125 and ticks when it wraps.
Ticks are therefore 8 or 9 cycles apart, and 384 ticks take exactly 3,125 cycles.
The index of the sample that is on air in the current tick is the air index.

Throughput is the lowest rate, over the eight RUs, of derotated stream samples that came from accepted input beats.
It is measured over a whole multiple of 3,125 cycles by the workload run of each testbench and printed as ``FIGURE ru_msps``.
Eight streams at 122.88 Msps give 983.04 Msps, and the specification's bound is 983.

.. include:: spec/partition_downlink.rst

.. include:: spec/partition_srs.rst

.. include:: spec/top.rst

.. include:: spec/physical.rst
