# Kizomba-DPC

Kizomba-DPC is the downlink Doppler pre-compensation engine of an eight-mast high-speed-rail single-frequency radio unit.
Each of eight partitions (`dpc_mast`) estimates every user's Doppler shift from SRS, predicts it for the next slot with a two-state Kalman filter and derotates its mast's downlink samples.
A shared top (`dpc_top`) tracks the trains, blends each mast's geometric Doppler with the prediction, and broadcasts the corrections so that every mast switches on the same sample.
The target is ASAP7 at 1.0 GHz with 48 SRAM macros.

![routed partition, mast-pass8](runs/img/dpc_mast_routed_pass8.png)

The design is **not signed off** as a whole.

- The partition is signed off: its eighth pass (mast-pass8), built by `make dpc_mast-final dpc_mast-abstract` from an empty build folder at commit 677f342, with the RTL mends below, ends its whole sign-off run in SIGNOFF PASS (recorded in `runs/signoff.csv`), with setup +15.5 ps and hold +2.9 ps at SS (runs/mast_pass8.rst). Rebuilt by the same make in an empty build folder at commit de79432, it repeated every figure, and its whole sign-off run again ended in SIGNOFF PASS (runs/top_pass9.rst).
- The top is not signed off. Its last recorded whole sign-off run (`runs/signoff.csv`) is of its eighth pass (top-pass8: the inputs of commit d92d564 on mast-pass8's views, `make dpc_top-final dpc_top-abstract` through the first of the five trim steps, at 7 threads and then 14), whose final database, stream and LEF and Liberty views were made by hand from that first trim step's database with the flow's scripts, since the other four steps take about an hour and a half each: SIGNOFF FAIL, 24 checks pass (drc, lvs, ir, equiv, rtl and gatesim among them); setup -73.6 ps at SS on 388 endpoints, 332 of them the beat register's nets into `u_mast6` and `u_mast7`, hold -20.8 ps at FF on 159 scan inputs, 3 slew pins, one router marker at `u_mast1`'s edge, port skew 82.3 ps at SS on 3 of 2,257 port registers, and the mutants check, whose bench script the command could not start at 14 jobs (it passes run alone); these stand in `signoff/pending` (runs/top_pass8.rst). Flat timing of that database fails (func SS -100.5 ps, FF hold -20.8 ps); its scan shift simulation and floorplan check pass.
- The beat register drives all eight partitions from the west end of the spine, about 600 um of wire from `u_mast6`'s and `u_mast7`'s pins, where the top's 60% share of the cycle into a partition allows about 430 um of the wire that top-pass8 routed. Holding it at the spine's centre overflowed global route, packed into the middle rows (191, top-bcast) or spread over every row (293, top-centre), since every bit then crosses the spine's west half twice. The top now routes with resistance-aware layer assignment, which on one clock-tree database made the beat's chain into `u_mast6` 168 ps faster on the first routes and ended the global route stage at +0.4 ps against -5.9 ps (top-layers, runs/top_pass9.rst).
- `make` from this commit builds top-pass9, top-pass8's RTL and floorplan with the resistance-aware routes. Its global route stage ended with no overflow, setup +3.2 ps and hold -2.0 ps in the flow's timing (top-pass8: +2.0 ps and -10.4 ps); its second detailed route stage stopped on DRT-1231 at `send_data[17]_reg/SE`, and now goes on after such a stop as the ECO stage's route does (a retry by hand went past that point), but that stage, the ECO stage, the five trim steps and the final stage have not finished, so no database of it has been judged by sign-off.

How the top got here, pass by pass (the power grid and bump file, the port registers' clock trees, the crossing bus, the ECO stage's estimate for new nets, its route in processes of its own, the trim stage's feed of late clock subtrees): runs/top_pass3.rst to runs/top_pass8.rst.
runs/runs.rst lists every earlier pass and its record.

## RTL freeze

The RTL was frozen at commit 1052aa1.
From there on an RTL change needs a reason from a report, a review or a failing test, and names it in its commit.
Twelve changes have been made since.
The lane scheduler registers its switch decision and step increments a cycle early, and the SRS accumulators are split, called for by the worst setup path of mast-pass2 (-8.2 ps, runs/mast_pass2.rst).
At the top, each column of partitions takes the SRS word and start flag from a copy of the output register of its own, and the blend selects the current user's word of each RU a cycle ahead of the pair select, called for by the worst setup paths of top-pass2's global route (-185.2 ps and -181.6 ps, runs/top_pass2.rst); top-pass2 itself was built before this change.
The configuration port then loads its readback of the increments only after an edge that left them and the address unchanged, and collects a partition's answer a cycle after its register loads, called for by the worst paths of the short global route of run top-copies (-169.9 ps and -106.5 ps, runs/top_pass3.rst); both are two-cycle paths in the constraints, as is the blend's new bank, each with assertions beside its registers.
Increment writes then pass a register stage for each RU group next to its partitions, called for by the worst setup path of top-pass3's final database and sign-off run (`inc_select[3]` to `bc_inc[556]`, -116.4 ps, runs/top_pass4.rst), and the slot counter's enable compares the alignment index alone, called for by top-pass3's global route (-88.6 ps, runs/top_pass3.rst).
The time base then registers the compare of the air index with its last value (`air_last`), loaded together with the index, for the slot counter's enable, called for by the worst setup path of top-pass4's clock tree and global route stages (`air[13]` to `slot_count[31]`, -32.1 ps and -63.5 ps, runs/top_pass4.rst).
Four faults seen at the ports were then mended, each with a bench run that failed before its change and passes after it: the partition drains two beats of one user in arrival order from the cycle in which the younger one is captured (run `order`), takes a beat in the first cycle after its reset (run `restart`), and keeps its prediction in 22 bits so that `pred_doppler` reaches +2^20 (run `short`); the top's configuration port loads an access only as its core state leaves idle, so that the two-cycle increment readback holds during a core reset (run `cfg_sweep`, with a 16-cycle core reset swept over every cycle of top and partition accesses).
The slot counter then stopped counting at alignment, which no valid beat can place on air index 0, called for by the worst setup path of the top trial on the partition's clock-tree views (`u_dl_ingress.skid_count[0]_reg` to `slot_count[26]_reg`, -190.9 ps on global route parasitics, runs/top_pass7.rst); an assertion states that alignment never lands there.
The downlink ingress then registered each RU's credit flag from its counter's next value, called for by every failing path of top-pass7's global route (`u_dl_ingress.check_dest` through the credit select into the skid buffer, -181.6 ps, runs/top_pass7.rst); an assertion states that the flag equals a nonzero count in every cycle.

## Targets and results

Figures are from the runs named in the last column (runs/runs.rst has the table of runs).

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput `ru_msps` | at least 983 | 983.04 at both levels | bench runs of the sign-off command |
| partition setup at SS, routed | met, 30 ps kept for the kit update | +15.5 ps at sign-off, +23.5 ps in the flow's timing (`dl_valid` into a buffer clock gate's enable), so the 30 ps kept for the kit update is not reached; mast-pass7 +10.2 ps | mast-pass8 |
| partition hold | met | +2.9 ps at SS (`dl_stream[2]` into the buffer bank), +3.8 ps at FF; mast-pass7 +0.7 ps | mast-pass8 |
| partition clock slew and port skew | 60 ps at TT, 50 ps at SS | 32.0 ps, port skew 25.8 ps (mast-pass7 53.5 ps and 30.1 ps) | mast-pass8 |
| partition static IR drop | at most 1.0% | 0.42% VDD, 0.50% VSS (3.5 mV) | mast-pass8 |
| partition DRC, LVS, routing, rtl | clean, equivalent | 0 judged markers, LVS pass, 0 router markers, rtl check pass; whole sign-off run SIGNOFF PASS | mast-pass8 |
| partition power | | 40.3 mW (workload, TT) | mast-pass8 |
| top setup at SS | met | -73.6 ps on 388 endpoints (`dl_data[229]_reg` into `u_mast6`), hold -20.8 ps at FF on 159 scan inputs (top-pass5 with three more trim steps, on the RTL before the mends: every register path met, one output -10.3 ps) | top-pass8 from its first trim step, whole sign-off run recorded |
| top routing, DRC, LVS | see the specification | drc and lvs checks pass; routing fails on one M2 spacing marker at `u_mast1`'s edge (top-pass5: all three pass) | top-pass8 from its first trim step, whole sign-off run recorded |
| top static IR drop | at most 2.0% | `ir` check passes on the final database (top-pass3: 16.4% VDD, 24.7% VSS) | top-pass8 from its first trim step, top-pass4, top-pass5 |
| top port skew | 50 ps at each corner | 82.3 ps at SS, 73.2 ps at TT, 67.9 ps at FF, 3 of 2,257 port registers over (`mast_srs_data[67]_reg`); the flow's extraction had every register of its list inside 50 ps after the first trim step's feed (top-pass5 with two and three more trim steps: within 50 ps at every corner) | top-pass8 from its first trim step, whole sign-off run recorded |
| top crossings | every crossing listed | `crossings` check passes, 7 of 7 items | top-pass8 from its first trim step |
| partition cells | locked planned size 56,000 (1.5 times allowed in synthesis) | 55,158 cells in the final netlist, buffers and ties aside; 60,102 synthesized | mast-pass3 |
| top cells | locked planned size 36,000 | 67,844 placed own cells, 11,676 flops | top-pass3 |
| partition utilization | 53% | 52.5% routed at the frozen outline 187.488 x 137.43 um; 49.8% placed after the scan stitch (12,780 of 25,665 um2), within the 3.3 points that a database without wires is allowed | mast-pass8, `scripts/check_floorplan.py` |
| die aspect | 2.5:1, long side east-west | 815.40 x 326.16 um (2.50), the frozen outline | top-pass2 floorplan report |
| plain channels | at most 12 um | 11.664 um | top-pass2 |
| SLVT share | at most 35%, no SLVT flop | partition 13.3% routed (mast-pass8), top 5.2% routed (4,121 of 79,716 cells), no SLVT flop | mast-pass8, top-pass8 from its first trim step, own floorplan checks |
| scan chains | at most 400 flops, one clock each | partition 22 of at most 369 (mast-pass3), top 30 of at most 384 (29 on `clk_core`, one on `clk_cfg`, top-pass2) | own floorplan check, scan stitch log |
| scan shift through every chain | pass | partition 22 chains (8,117 flops) pass on the final database (mast-pass8); top 208 chains over 76,912 flops pass on the final database (top-pass8 from its first trim step, 1,391 s on one CPU) | `scripts/scan_shift.sh` |
| line and branch coverage | 90% | partition 99.4% and 97.6% (897 of 902 lines, 409 of 419 branches), top 1,640 of 1,646 lines and 747 of 757 branches (bench-report) | mast-pass8, bench_mutants |
| mutants caught | 26 of 30, 14 of 20 | partition 28 and 17 (mast-pass8), top 28 and 19 (bench-report; survivor 101 in the increment write stage's reset) | mast-pass8, bench_mutants |
| flat timing | met in both modes at SS and FF | register to register: func SS setup -100.5 ps (`dl_data[10]_reg` to `u_mast6/u_dl_ingress.buffer_data[10]_reg`), hold +10.9 ps; func FF hold -20.8 ps; shift SS +516.6 and +19.4 ps, shift FF hold -20.8 ps (top-pass5 through the trim stage: func SS -41.3 ps) | top-pass8 from its first trim step with mast-pass8, `scripts/flat_timing.sh` |

## Open

- The partition meets setup by 15.5 ps at sign-off and 23.5 ps in the flow's timing, short of the 30 ps that the frozen design keeps for the kit update; the path is `dl_valid` into a buffer clock gate's enable, whose clock pin is reached at about 142 ps against the 336 ps mean arrival from which the port budget counts. Its trim stage's hold repair stops short of the 8 ps margin on `dl_stream` into the buffer banks (+2.9 ps at sign-off, -4.0 ps in the flow's timing).
- The partition's ECO route stopped on DRT-1231 in the second pass of its first two attempts, each time at a pin of another cell, and routed to 0 markers in the third (runs/mast_pass8.rst); the cause is not known, and the ECO route gives up after four stops.
- Top sign-off (signoff/pending): top-pass8's recorded run (SIGNOFF FAIL) read the first trim step's database; the make's other four trim steps and its own final stage have not run on this RTL (top-pass9 builds the same RTL with the resistance-aware routes), and its five pending rows (slack, electrical, routing, clocks, and a `tool:` row for the mutants check's failed start) are of that database. Top-pass5's recorded SIGNOFF OPEN run was of the RTL before the mends.
- The top trial on the partition's clock-tree views (top-preview, runs/top_pass7.rst) failed setup only in the time base's `slot_count`, through the count at alignment, which is gone from the RTL (commit eb64c77). Top-pass7's worst paths then ran from the check stage out to the credit counters, placed about 250 um away, and back into the skid buffer; with the registered credit flag and the credit loop's 34 registers held together beside the skid buffer, top-pass8 meets setup after placement (+30.6 ps) and on global route (+2.0 ps), where hold is -10.4 ps on the SRS input registers (runs/top_pass8.rst).
- The top's beat register (`dl_data`, 512 flops, driving all eight partitions) is placed beside the skid buffer at the west end of the spine, so its nets into `u_mast6` and `u_mast7` are about 600 um long; they are met by repair on global route and fail on the extraction: -102.1 ps on 680 endpoints of top-pass8's routed database, -82.2 ps on 333 after its ECO stage (whose estimate had read +30.1 ps) and -73.6 ps at sign-off after the first trim step. The path's clock pin is at 665 ps against the partition's 333 ps, by the tree's balance with the partitions' own registers, so the 60% share leaves about 590 ps from the register's clock pin, and the wire takes about 1.15 ps a micron, 40 to 57 um of each repeater's net running on M2 to M4 (runs/top_pass8.rst). Drawing the registers that drive every partition to the middle of their loads after global placement overflowed the spine (683 on global route, top-pass8's second start), and holding them there in the floorplan overflowed it too (191, with setup -135.9 ps before the global route stage's repairs, top-bcast). A copy of the beat for each half of the spine, held there at the mean of its pins, overflowed by 248 beside the east copy and left -23.1 ps on the configuration port after global route's repair, against top-pass8's +2.0 ps (top-beat-copies, 12,399 flops in the top's 31 core chains, the longest at the limit of 400); spreading the held registers over every spine row overflowed by 293 west of them (top-centre); none of these is in the design. The top now routes resistance-aware instead, so that the failing nets and those that the repairs route again are laid on the layers of least resistance; whether the beat then meets the extraction is known only once top-pass9 is routed (runs/top_pass9.rst).
- Top-pass6's first clock tree gave every register outside the spine a tree of its region; on global route parasitics those registers arrived 21 to 73 ps after the mean at FF (1,255 port registers beyond the window), as their latency is mostly wire, so the top now builds one tree and leaves its branch points where they fall (runs/top_pass6.rst). Top-pass6's detailed route ended with 12 markers after its bounded passes, and its ECO stage's repairs reached +18.72 ps on the estimate before it was stopped; its databases went with the build machine, and top-pass7 builds the top from an empty build folder.
- The partition clock pins' input slew reaches 181 ps at `u_mast6/clk_core` and `u_mast7/clk_core` (top-pass5 with three more trim steps, flow's extraction): both hang on one net from the tree's wire buffer `wire18598` (BUFx16f) 80 um west of them, and `u_mast0` and `u_mast1` read 113 ps on the like net from `wire18597`; sign-off's clock slew limit leaves partition clock pins out, and the trim stage's repeaters leave clock nets alone, so these stand.
- The slot counter flag's load at alignment can never be 1 from the pins: index 61439 would need an alignment beat of index 26 or 61466, which the index check refuses, so a fault in that load is invisible (bench run `window` checks that such beats are dropped and leave the time base unaligned). The slot counter no longer counts at alignment, since only index 27 could have placed the alignment tick on air index 0.
- The routes that began from far more markers after a stop on DRT-1231 (top-pass4's second ECO stage: 49,973 after three passes against 6,516; top-pass5's fourth and fifth ECO tries: 86,597 and 49,293 after the first pass) started from a database saved after the stop, which held no wires, since the router takes them into its own structures: top-pass5's fourth trim step's was 132 MB against 189 MB. The ECO route now keeps the repaired database, and a new process tears up the stopping pin's net and routes from it (0 markers in that step).
- The ECO stage's setup repair stops with GRT-0703 (no routing segment reaches the pin position) on top-pass5's routed database whenever its buffer removal move is on; the stage now repairs without it first. The net it stops on is not known.
- The router's 12 markers in top-pass4's spine (x = 417 to 433 um, y = 148 to 152 um) are not traced; the ECO stage now routes again where its route leaves markers. The clock slew of 101.8 ps at `u_dl_ingress.credit_return[3]_reg/CLK` came from a register hung on a tree net far from its driver; the ECO stage now buffers such clock pins (on top-pass4's final database it found exactly the three pins that sign-off failed).
- The top's register tree reaches about 680 ps at the port registers at SS (mean in top-pass4's ECO stage, on its extraction), against about 310 ps inside a partition, so the top's registers are clocked well after the partitions' own.
- The top's ECO route stopped on DRT-1231 at two of `u_mast1`'s pins in top-pass3, at `u_mast5/dl_data[63]` in each of top-pass5's last three ECO stages (an M5 pin under the spine's most crowded columns, where the router's last markers also lie), and in the third pass of top-pass5's fourth trim step at `u_blend.u_square_root.pending_bits[23]_reg/SI`, whose cell and neighbours had not moved (twice at the same point, the second time with the net order shuffled); the cause is not found.
- Flat timing's port paths count their budgets from a flat mean that takes in the partitions' registers, so they are reported and not judged (func SS -167.9 ps at `ub_out_data[379]`, FF hold -29.2 ps at `srs_data[63]` in top-pass4).
- The kit-update ECO is not started.
- Mutant survivors: five at the partition and three at the top; the top's third, in the increment write stage's reset, changes nothing that the pins can see (runs/bench_mutants.rst); six of the others are equivalent under the inputs that the specification allows and one needs 8,192 slot starts.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the four-state reset runs, the partition flow through global placement with its floorplan check and scan shift simulation, early sign-off at both levels, and each own check on a bad input, and ends with a line `N passed, N failed`.

`make dpc_mast-final` and `make dpc_top-final` run the flows to the final database and GDS; every stage is rebuilt when the content of its inputs changes.
`make dpc_top-final` also writes the bump feed points from the top's grid (`make dpc_top-bumps`) and fails if they differ from the committed `signoff/dpc_top.bumps.toml`, which the sign-off configuration reads.
`make dpc_mast-abstract` and `make dpc_top-abstract` write each level's LEF and its slow, fast and typical Liberty views from the final database to `build/<level>/abstract/`; every view of a level is listed in the integration notes (Views).
`make signoff` builds both levels with their abstracts and then runs the sign-off command at both levels with `--record` and the own scripts (floorplan checks on the routed databases, scan shift simulation of both levels, flat timing).
It takes hours.

## Tools

- `signoff`, the sign-off command of this machine; only its SIGNOFF PASS counts as signed off
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick for the pictures
- the ASAP7 kit as installed with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), read in place
- Python 3 with pytest

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `mast/` partition, `top/` top, `models/` macro models for simulation |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | testbenches, model tests, case generators and generated cases |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts, make fragments |
| `signoff/` | sign-off configurations, the specification's limits, the top's bump feed points (generated by `scripts/bump_sources.py`) and the open items |
| `scripts/` | own checks (floorplan, four-state reset, scan shift, flat timing, bad inputs) |
| `doc/` | specification, interfaces, design review, integration notes, test plans |
| `runs/` | runs table, run records and layout pictures |
