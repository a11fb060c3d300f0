=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show.
A second round read the plan again and added five cases (S1 to S5).
Every finding is listed below with its failing case, its severity, the fix or the reason for none, and the bench run or flow run that covers it.
Bench runs are named by their ``+test=`` argument (``dpc_mast_tb`` for the partition, ``dpc_top_tb`` for the top).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Beats grouped by RU starve the input, because one partition frees a beat only every 10.6 cycles and the single top queue blocks the other RUs.
     - serious
     - The source sends beats round robin over RUs, no RU more than one beat in any eight consecutive beats, and the two partition beat buffers drain in parallel to different delay lines.
     - ``dpc_top_tb`` workload (``FIGURE ru_msps``) and rule_break, ``dpc_mast_tb`` workload
   * - R2
     - The geometric Doppler ignored speed and direction, so a westbound train got the sign of an eastbound one.
     - serious
     - The geometric Doppler is the tracked signed speed times the carrier over the speed of light times the cosine of the angle to the mast.
     - ``tests/test_top.py``, ``dpc_top_tb`` trains
   * - R3
     - The kit's fakeram models OR a write into the old word, so after 256 samples every delay-line word reads old OR new.
     - serious
     - Own models of all three macros, in which a write replaces the word, are used in every simulation.
     - ``dpc_mast_tb`` long (over 256 samples per stream, three SRS occasions with changing estimates)
   * - R4
     - The masts switched on the same tick rather than on the same sample, so a mast with a long delay applied the new increments to the end of the old slot.
     - serious
     - Each partition holds the increments and ``delay_r`` writes as pending and makes them active when its own read index reaches sample 0.
     - ``dpc_mast_tb`` slot, ``dpc_top_tb`` delays (``delay_r``) and slots (increments)
   * - R5
     - A delay range of 0 to 240 samples left no common arrival window.
     - serious
     - ``delay_r`` is 0 to 192 samples, the window is derived in the specification, and beats outside it are dropped and counted.
     - ``dpc_mast_tb`` window, ``dpc_top_tb`` window
   * - R6
     - A reset that ended mid-occasion took a data word as the next header, and every later occasion stayed misframed.
     - serious
     - A header is the first valid word after at least one idle cycle, and after either reset the ingress drops words until such a gap.
     - ``dpc_top_tb`` srs_reset
   * - R7
     - Never-written RAM words after reset gave arbitrary correlations, a negative variance and unknown values on every RU output.
     - serious
     - The first occasion after reset only stores, a sequencer initializes every Kalman word, predictions carry a valid bit, and unwritten delay-line beats read as zero.
     - ``dpc_mast_tb`` resets, unaligned and short, four-state reset runs of both levels
   * - R8
     - RU back-pressure longer than the output FIFO lost samples with no stated outcome.
     - moderate
     - ``ruN_tready`` may stay low for 32 cycles with no loss, and beyond that new samples are dropped and counted in a sticky register.
     - ``dpc_mast_tb`` stall, ``dpc_top_tb`` ru_stall
   * - R9
     - Choosing ``LANES`` by cell count could add a lane only to reach a size.
     - moderate
     - No change. Every accepted lane count carries samples, and the count is recorded at the first synthesis.
     - cell counts in the runs table
   * - R10
     - The locked cell limits are twice the estimates.
     - moderate
     - No change. The limit is a ceiling, since synthesis settings alone move the count by half, and the README reports counts against the estimates.
     - cell counts in the README and runs table
   * - R11
     - The 53% utilization counted cells over the core less macros, while OpenROAD counts macros too.
     - serious
     - Utilization counts cells, taps and macros over the core, and the outline is derived from the measured area.
     - ``scripts/check_floorplan.py`` on the placed partition
   * - R12
     - Mirroring the SRS RAM turned its pins against the partition's east boundary.
     - moderate
     - The SRS and Kalman RAMs stand R0 on the east side with their pins facing inward.
     - ``scripts/check_floorplan.py`` (macro orientation and pin edge)
   * - R13
     - M3 straps never meet M5 pins, and the drop along the partition's M5 pins between sparse top feeds was counted at neither level.
     - moderate
     - M1/M2 rails go straight to M5 straps, and the top runs M6 straps over every partition at 15 um pitch or less.
     - partition grid check, top IR run
   * - R14
     - The credit return from the far column to the input register left about 20 ps in the top's share.
     - moderate
     - Credits return through a top register next to each partition, and the loop latency is counted in the buffer depth.
     - placed top timing, ``dpc_top_tb`` workload
   * - S1
     - After a core reset alone the top's time base restarted at zero while the source stayed in mid-slot, so every later beat fell outside the window.
     - serious
     - After a core reset the first beat sets the air index from its ``dl_tuser`` less a lead that centres it in the window.
     - ``dpc_top_tb`` reset_core, ``tests/test_top.py``
   * - S2
     - The correlation angle folds a Doppler of 1,167 Hz (3.5 GHz, 100 m/s, 0.5 ms period) to -833 Hz, and the filter settles on the alias.
     - serious
     - The estimate is unwrapped by the multiple of the SRS rate that brings it closest to the partition's current correction, and position reports carry signed speed.
     - ``tests/test_mast_srs.py``, ``dpc_mast_tb`` slot0
   * - S3
     - A mast with zero delay reached sample 0 in the tick in which the increments arrived and kept the old set, one slot behind the others.
     - serious
     - The increments for the next slot are broadcast at air index 30,720 of the current slot, after every mast has passed sample 192.
     - ``dpc_mast_tb`` slot0, ``dpc_top_tb`` slots
   * - S4
     - A single egress stage with a registered ready lost a sample between the partition and the north pins.
     - serious
     - The partition's RU port works by credits into an 8-entry egress FIFO in the top.
     - ``dpc_top_tb`` ru_stall
   * - S5
     - One written flag per half-buffer let up to 40 old samples out after a reset.
     - serious
     - One written flag per stream and 16-sample beat.
     - ``dpc_mast_tb`` unaligned
