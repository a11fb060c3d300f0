# Kizomba-DPC

Kizomba-DPC is the downlink Doppler pre-compensation engine of an eight-mast high-speed-rail single-frequency radio unit.
Each of eight partitions (`dpc_mast`) estimates every user's Doppler shift from SRS, predicts it for the next slot with a two-state Kalman filter and derotates its mast's downlink samples.
A shared top (`dpc_top`) tracks the trains, blends each mast's geometric Doppler with the prediction, and broadcasts the corrections so that every mast switches on the same sample.
The target is ASAP7 at 1.0 GHz with 48 SRAM macros.

![routed partition, mast-pass3](runs/img/dpc_mast_routed.png)

The design is **not signed off**.
The partition's sixth pass (mast-pass6, recorded in `runs/signoff.csv`) passes 27 checks of the sign-off command and leaves one open: setup at -5.9 ps on one endpoint, the downlink valid input into a buffer clock gate, which stands in `signoff/pending` (mast-pass3: -7.5 ps on three downlink data paths, now cleared by the trim stage).
The top's third pass (top-pass3) places at +27.7 ps with an ideal clock and reads +11.2 ps after its clock tree, both with a TNS of 0, and its global route stage ends at setup -88.6 ps (TNS -4,699 ps), hold -1.5 ps and an overflow of 166, against -185.2 ps and 108 in top-pass2 (runs/top_pass3.rst).
Its detailed route runs in two saved stages, since top-pass2's took more than six hours and was stopped unsaved: 17,677 markers after the first stage's two passes and 309 after the second stage's 15.
On the routed top's extraction the ECO stage read setup -184.8 ps and hold -36.9 ps in the flow's timing, and its repairs reached -114.3 ps and -18.9 ps; its route stopped on two partition pins with no access point (DRT-1231), and the retry, which had lost every wire, routed again from the guides to 357 markers.
The top's first final database and GDS followed (flow's timing -116.4 ps, TNS -20,948 ps, hold -6.3 ps; floorplan check 0 misses), and its first whole sign-off run was under way at the end of this working period: among the checks that had ended, slack (-116.4 ps), IR drop (16.4% VDD, 24.7% VSS against 2%), LVS (57 shorts), slew (224 pins), clocks (port skew 175 ps against 50 ps), routing (the router's markers, around the first channel's junction with the spine) and crossings (90 unlisted) fail, and nineteen pass (runs/top_pass3.rst).
That run's findings were then worked through on top-pass3's own databases (runs/top_pass4.rst). A rebuilt power grid with a bump file taken from it passes the sign-off command's `ir` check on the final database (1.76% VDD, 1.99% VSS), the listed crossings pass the `crossings` check, and port registers on clock trees of their own, one for each region, came within 37 ps early and 42 ps late of the mean on the placed database, against 17 ps early to 143 ps late with one tree. On top-pass4's own placement those trees needed 92 delay buffers and left 10,288 hold misses, so top-pass4 keeps one tree and pads only the early port registers. The top's fourth pass (top-pass4), with the grid, the crossings, the downlink input register in the west margin and the increment write stage, started in this working period and had not finished its route.
The partition's fourth and fifth passes aimed the delay cell trade at mast-pass3's miss but left that path at +6.0 ps in the flow's timing, since the ECO stage's own route moves it; the sixth pass traded the cells on the routed wires in a new trim stage, which cleared it (runs/mast_pass5.rst).

## RTL freeze

The RTL was frozen at commit 1052aa1.
From there on an RTL change needs a reason from a report, a review or a failing test, and names it in its commit.
Five changes have been made since.
The lane scheduler registers its switch decision and step increments a cycle early, and the SRS accumulators are split, called for by the worst setup path of mast-pass2 (-8.2 ps, runs/mast_pass2.rst).
At the top, each column of partitions takes the SRS word and start flag from a copy of the output register of its own, and the blend selects the current user's word of each RU a cycle ahead of the pair select, called for by the worst setup paths of top-pass2's global route (-185.2 ps and -181.6 ps, runs/top_pass2.rst); top-pass2 itself was built before this change.
The configuration port then loads its readback of the increments only after an edge that left them and the address unchanged, and collects a partition's answer a cycle after its register loads, called for by the worst paths of the short global route of run top-copies (-169.9 ps and -106.5 ps, runs/top_pass3.rst); both are two-cycle paths in the constraints, as is the blend's new bank, each with assertions beside its registers.
Increment writes then pass a register stage for each RU group next to its partitions, called for by the worst setup path of top-pass3's final database and sign-off run (`inc_select[3]` to `bc_inc[556]`, -116.4 ps, runs/top_pass4.rst), and the slot counter's enable compares the alignment index alone, called for by top-pass3's global route (-88.6 ps, runs/top_pass3.rst).

## Targets and results

Figures are from the runs named in the last column (runs/runs.rst has the table of runs).

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput `ru_msps` | at least 983 | 983.04 at both levels | bench runs of the sign-off command |
| partition setup at SS, routed | met, 30 ps kept for the kit update | -5.9 ps on one endpoint, `dl_valid` into a buffer clock gate (sign-off); -7.5 ps on three downlink data paths in mast-pass3 | mast-pass6 |
| partition hold | met | +1.3 ps at SS (+1.4 ps in mast-pass3) | mast-pass6 |
| partition clock slew and port skew | 60 ps at TT, 50 ps at SS | 53.5 ps, port skew 25.0 ps (103.5 ps and 33.1 ps in mast-pass2) | mast-pass6 |
| partition static IR drop | at most 1.0% | 0.50% (3.5 mV) | mast-pass6 |
| partition DRC, LVS, routing, rtl | clean, equivalent | 0 judged markers, LVS pass, 0 router markers, rtl check pass | mast-pass6 |
| partition power | | 40.2 mW (workload, TT) | mast-pass6 |
| top setup at SS | met | +27.7 ps placed (ideal clock); +11.2 ps after the clock tree; -88.6 ps on global routing (top-pass2: -185.2 ps); -116.4 ps on the final database (flow's timing and first sign-off run alike) | top-pass3 |
| top routing, IR drop, DRC, LVS | see the specification | global route 166 overflow after ten congestion iterations; 309 router markers after the two detailed route stages (17 passes), 357 after the ECO stage's route from the guides; IR drop 16.4% VDD, 24.7% VSS; LVS 57 shorts; DRC not ended (first sign-off run) | top-pass3 |
| top routing (top-pass4) | no overflow, no marker | global route 0 overflow with no congestion iteration; 0 router markers after the detailed route's second stage (before the ECO stage) | top-pass4 |
| top static IR drop | at most 2.0% | 1.76% VDD, 1.99% VSS with top-pass4's grid on top-pass3's final database (`ir` check passes); 16.4% and 24.7% with top-pass3's grid | top-pass3, scratch grid |
| top port skew | 50 ps at each corner | 174.7 ps at SS (sign-off); -37 to +42 ps at SS with a tree for each region on top-pass3's placement, but -47 to +98 ps and 10,288 hold misses on top-pass4's, so not used | top-pass3, top-pass4 clock tree trial |
| top crossings | every crossing listed | `crossings` check passes, 7 of 7 items | top-pass3 |
| partition cells | locked planned size 56,000 (1.5 times allowed in synthesis) | 55,158 cells in the final netlist, buffers and ties aside; 60,102 synthesized | mast-pass3 |
| top cells | locked planned size 36,000 | 67,844 placed own cells, 11,676 flops | top-pass3 |
| partition utilization | 53% | 52.2% routed at the frozen outline 187.488 x 137.43 um | mast-pass3, `scripts/check_floorplan.py` |
| die aspect | 2.5:1, long side east-west | 815.40 x 326.16 um (2.50), the frozen outline | top-pass2 floorplan report |
| plain channels | at most 12 um | 11.664 um | top-pass2 |
| SLVT share | at most 35%, no SLVT flop | partition 13.5% routed, top 1.9% placed, no SLVT flop | mast-pass3, top-pass3, own floorplan checks |
| scan chains | at most 400 flops, one clock each | partition 22 of at most 369 (mast-pass3), top 30 of at most 384 (29 on `clk_core`, one on `clk_cfg`, top-pass2) | own floorplan check, scan stitch log |
| scan shift through every chain | pass | partition 22 chains pass on the final database (mast-pass3); top 206 chains over 75,012 flops pass (top-pass1 stitch) | `scripts/scan_shift.sh` |
| line and branch coverage | 90% | partition 99.4% and 97.6% (mast-pass3), top 99.27% and 98.28% (bench-rtl3) | mast-pass3, bench_mutants |
| mutants caught | 26 of 30, 14 of 20 | partition 28 and 17 (mast-pass3), top 28 and 20 (bench-rtl3) | mast-pass3, bench_mutants |
| flat timing | met in both modes at SS and FF | register to register: func SS setup -116.4 ps, func FF hold -5.1 ps (a partition's `ru_data` into the top's RU egress), shift SS met, shift FF hold -5.1 ps | top-pass3 with mast-pass6, `scripts/flat_timing.sh` |

## Open

- A trial on mast-pass6's final database with its extraction: one BUFx2 in front of the clock of the gate whose enable misses (below) takes the enable from +4.9 to +24.0 ps in the flow's timing, while hold into that buffer bank falls from +6.7 to -3.0 ps and its outgoing setup from +215 to +195 ps; a trim-stage step with a hold repair of the bank's inputs would follow, and is not written.
- The slot counter's enable, the top's worst path at top-pass4's clock tree and global route stages (-32.1 and -63.5 ps), gets a registered flag for the last sample index on branch slot-count (also in top-pass5) (top bench 16 of 16, its assertion seen to fail on a faulty copy; a fault in the flag's load at alignment passes every run, since no run aligns onto index 61439). It is not merged while top-pass4 routes, because the RTL is in the top's synthesis stamp.
- Partition sign-off miss (signoff/pending): setup -5.9 ps at SS on one endpoint in mast-pass6, `dl_valid` through its input buffer and one OA211x2 (106 ps) into the enable of `u_dl_ingress.g_buffer[0].u_buffer_gate.u_icg`, a gate clocked at 159 ps while the port budget counts from a register clocked at 336 ps; no delay cell lies on it, and the ECO stage's setup repair left it. mast-pass3's -7.5 ps on `dl_data[414]` came from two HB4 delay cells from two hold repairs; the ECO stage now trades delay cells down before its repairs, but its route moves the downlink paths again, so a trim stage after it trades them on the routed wires (`14_trim`, mast-pass6: 68 cells, 111 nets routed again, the data inputs cleared). The -1,075.75 ps that an earlier trial of the trade read was a stale worst slack of the incremental timing, not a path (runs/mast_pass5.rst).
- The top's worst paths after its global route stage (top-pass3) were the slot counter's enable from the downlink ingress (-88.6 ps, across half the spine) and the RU egress credit and ready paths (-48 ps); on the final database the increment writes (-116.4 ps) and the crossing bus's middle stage (-106.6 ps in the flow's timing). The slot counter and the increment writes are changed for top-pass4; the RU egress paths and the crossing bus are not.
- Top-pass4 is under way: its global route left no overflow (top-pass3: 166) and read -63.5 ps at the slot counter, and its detailed route ended with no marker after the second stage's 14 passes (top-pass3: 309 left, and 357 after the ECO stage), in 4,656 s against 10,604 s; its ECO stage was running at the end of this working period. Its port registers are on the one register tree, with their early leaves padded after the tree and again in the ECO stage; the late ones on the north and south strips are not mended, so port skew is expected to fail again. Moving the RU egress registers from the north strip to the spine took the port registers beyond 50 ps from 271 to 40 of 2,199 in a trial on top-pass4's placement, with the RU outputs repaired to -2.1 ps (runs/top_pass4.rst); the floorplan step that lines them up there is written on branch top-pass5, together with the slot counter flag, and neither is merged while top-pass4 routes.
- The top's global route still overflows (166) where channel 1 meets the spine, among the downlink distribution nets; moving the downlink pins and input register over the north partitions made it far worse (1,525 against 41 on a short route), so the detailed router is left to clear it, as it took top-pass2's 108 down to 2 markers.
- The top's register tree reaches 778 ps on the global route against 250 ps at the partition pins plus about 346 ps inside them (top-pass3), so the top's registers are clocked well after the partitions' own.
- The top's detailed route runs as two saved stages (`make dpc_top-route-start`, then `make dpc_top-route`), the second going on from the first's wires and stopping after 14 passes (3,110 s and 10,604 s at 15 threads in top-pass3, 309 markers left); the ECO stage's route stops after 12.
- The top's ECO route stopped on DRT-1231 at two of `u_mast1`'s M5 pins on its south edge; a failed route drops every wire, so the stage's retry is a whole route, and the cause is not found.
- The top's extracted setup (-184.8 ps before the ECO stage's repairs) is far from the global route's -88.6 ps; its worst endpoint is a downlink input of a partition (`u_mast7/dl_data[497]`), and after the repairs an increment write (`bc_inc[702]`). The global route timed the partitions by the clock tree stage's views and the ECO stage by the routed ones; how much of the difference that accounts for has not been analysed.
- The top's power grid passes the `ir` check with top-pass4's grid on top-pass3's database, with 0.01 points to spare on VSS; top-pass4's own figure is not measured yet.
- The top's whole sign-off run on top-pass3 did not end (drc and levels).
- Flat timing (`scripts/flat_timing.sh`) first ran on top-pass3 and showed that the script had never judged a slack (it read the labels of its result line) and failed on the tree builder's dummy loads, so its earlier bad-input result proved nothing; both are mended, and it now judges register-to-register paths and reports the port paths, whose budgets in a flat session count from a mean that takes in the partitions' registers (runs/top_pass4.rst). On its bad input (top-pass3's extraction with twenty times the capacitance) it fails in every mode, shift at SS among them, which passes on the true extraction. The hold miss at FF between a partition's `ru_data` register and the top's RU egress (-5.1 ps) was not covered by the top's 8 ps hold margin, which is 15 ps from top-pass4's clock tree stage on.
- The first channel holds both the downlink input registers and the crossing bus's input registers, and top-pass3's router left its markers (and the 57 shorts) where that channel meets the spine; top-pass4 keeps this floorplan.
- The kit-update ECO is not started.
- Mutant survivors: five at the partition and three at the top; the top's third, in the increment write stage's reset, changes nothing that the pins can see (runs/bench_mutants.rst); six of the others are equivalent under the inputs that the specification allows and one needs 8,192 slot starts.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the four-state reset runs, the partition flow through global placement with its floorplan check and scan shift simulation, early sign-off at both levels, and each own check on a bad input, and ends with a line `N passed, N failed`.

`make dpc_mast-final` and `make dpc_top-final` run the flows to the final database and GDS; every stage is rebuilt when the content of its inputs changes.
`make dpc_top-final` also writes the bump feed points from the top's grid (`make dpc_top-bumps`) and fails if they differ from the committed `signoff/dpc_top.bumps.toml`, which the sign-off configuration reads.
`make signoff` builds both levels and then runs the sign-off command at both levels with `--record` and the own scripts (floorplan checks on the routed databases, scan shift simulation of both levels, flat timing).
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
