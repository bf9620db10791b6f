# Whirligig-ECC

Whirligig-ECC is the TSV-link SEC-DED and bond-error monitor for four channels of an HBM-style base die, in ASAP7 at 1.0625 GHz (release 1.4) and 1.2 GHz (release 2.1). Each channel moves one 128-bit beat per core cycle each way (136 Gb/s) as two (72,64) SEC-DED codewords over 74 TSV lanes per lane group, with two spare lanes per group and direction. Single-bit errors are corrected on the way in. Each error becomes an event that is logged, counted against its lane by a leaky bucket and turned into a repair request once the lane crosses its threshold. The block is four hardened `channel` partitions in a column on the west edge, behind a column of port buffers, and the `whirligig` top with the AHB-Lite registers, the event units and eight SRAMs.

<img src="runs/whirligig_eco_routed.png" width="320" alt="Routed top level of release 1.2: four channels in the west column, SRAM pairs on the east edge"> <img src="runs/whirligig_spares_clusters.png" width="280" alt="Top level of release 1.3 with its sixteen spare clusters boxed, east of the four channels">

<img src="runs/whirligig_metal_unit.png" width="600" alt="Release 1.4: the top with the four used spare clusters boxed, beside event unit 0's area with its used spares and the wires of its changed nets">

The specification is [doc/specification.rst](doc/specification.rst), the port and register contract [doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/runs.rst).

## Targets and results

Figures come from release 1.4 (run 15), the part to take at 1.0625 GHz (releases 2.1 and 2.0 at 1.2 GHz have their own tables below): release 1.3's layouts (run 14) with the AHB write hold of the counter engines wired from release 1.3's spare cells by a metal-only ECO on the top, built and signed off by `make signoff` from a clean clone of commit 1f6506f. The channel is release 1.3's. Release 1.4 moved no timing figure of the top or flat by more than 0.3 ps from release 1.3. Slack is at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. Power is at TT on the sign-off workload.

| target | required | measured | checked by |
|---|---|---|---|
| clock | 0.941 ns (1.0625 GHz) | channel setup +4.5 ps, hold +3.5 ps; top setup +11.1 ps, hold +5.1 ps in `func` | sign-off |
| scan shift | 10 ns, hold at SS and FF | channel hold +31.0 ps at SS and +8.2 ps at FF; top +29.3 ps and +9.9 ps | sign-off |
| uncertainty | setup 28 ps, hold 8 ps | in every clock and mode | sign-off `sdc` |
| host ports | 420 ps in and out | flat setup +196.4 ps, hold +31.3 ps | own flat timing |
| AHB and `irq` | 1.8 ns each way | flat setup +1785.1 ps, hold +9.9 ps | own flat timing |
| TSV receive window | ±230 ps around the strobe at the pins, `func` and `shift` | `func`: flat setup +233.3 ps, hold +103.5 ps; `shift`: flat +234.3 ps and +103.5 ps, top hold +102.6 ps at SS and +142.5 ps at FF | sign-off and own flat timing |
| receive spread, per lane group | 50 ps at SS and FF | at most 7.4 ps at SS and 4.2 ps at FF | own lane-group table |
| strobe insertion | 200 ps | at most 158.9 ps at SS and 96.9 ps at FF | own lane-group table |
| transmit skew, per lane group | 45 ps at SS and FF | data -9.2 to -16.9 ps from its clock at SS, -8.7 to -14.9 ps at FF | own lane-group table |
| core_clk skew and insertion | 100 ps and 595 ps | 39.1 ps and 241.9 ps at SS, 22.0 ps and 156.4 ps at FF, over 11,671 registers of all levels and the SRAM pins | own flat clock report |
| power | release 1.3 and 1.4 goals: 6.80 mW channel, 60.0 mW block | 6.787 mW and 59.92 mW (estimate: SRAMs by typical views and fixed figures); release 1.3: the same to 9 uW, release 1.2: 6.786 and 59.91 mW, release 1.1: 6.883 and 79.86 mW | sign-off `power` and `goals` |
| read latency | 7 cycles | 4.77 (offset 0) and 5.95 (offset 1) in RTL simulation, bench bound 6.0 to leave 0.4 for the trees | bench, every run |
| write latency | 6 cycles | 3 | bench, every run |
| throughput | 136 Gb/s each way | 136.03 Gb/s (`link_gbps`) | bench, workload run |
| utilization | 50% channel, 54% top | 48.6% and 52.1% with the spares (top over the core less the channels) | own design figures |
| channel spacing | 12 um | 2.06 um | own design figures |
| SLVT share | 35% of cells | 7.3% and 4.1% | own design figures |
| static IR | 3% per rail, 1% channel and 2% top | 0.51% and 0.70% (estimate: SRAMs at their stated power) | sign-off `ir` |
| routing | M6 channel, M7 top | within both | sign-off `routing` |
| outline | frozen at RTL freeze | channel 96.768 x 45.36 um (4,389 um2), top 167.184 x 190.08 um (31,778 um2) | sign-off `goals`, `frozen` |
| size | 21,000 and 14,000 planned | 9,864 per channel at depth 4 and 13,971 at the top synthesized (14,078 for release 1.2's patched RTL, 14,034 for release 1.4's), 11,732 and 18,853 placed with the spares (run 01 gives the cause) | sign-off `size` |
| mutants | 85% of all, 70% of control | channel 30 of 30 and 17 of 20, top 29 of 30 and 20 of 20 on release 1.4's RTL | sign-off `mutants` |
| spare cells | a cluster within 25 um of every register | 10 clusters of 18 in a channel, 16 of 15 at the top; farthest register 20.3 um and 19.3 um; release 1.4 uses 28 of the top's 224 spare gates and flops | own spare map |
| AHB counter writes | final, with a bounded wait | held at most 18 core cycles for the slot (22 to the answer), 47.3 ns at the port; the sweep reaches 18 in every unit | bench, `ahb` run with `+write_sweep` |

## Status

Whirligig-ECC is **signed off** in all six releases. Release 2.1 (run 18), the 1.2 GHz part to take, is release 2.0 with its SRAM clocks balanced by an ECO on its routed top; `whirligig_1200_clocks` ends SIGNOFF PASS and again under `signoff run --release`, with its own targets met (see its section below). `make signoff THREADS=10` from a clean clone of commit 714e2f5 inside the workplace, with an empty build folder, built and signed off every release from 1.1 to 2.1 in 3 hours 11 minutes 23 seconds with no failure, and left the checkout clean. Release 2.0 (run 17), the 1.2 GHz grade, ends SIGNOFF PASS at `channel_1200` and `whirligig_1200` with its power goals met and every own check passing at 0.833 ns, in a build from an empty folder beside every earlier release, and again under `signoff run --release`; see its section below. Release 1.4 (run 15) ends SIGNOFF PASS at `whirligig_metal` in `make signoff` from a clean clone of commit 1f6506f and again under `signoff run --release`, with its power goal met, its fault caught, no base layer changed and every own check passing on its layout. In the same run releases 1.1 to 1.3 ended SIGNOFF PASS at all six of their configurations with their layouts byte for byte those of runs 12 to 14. `signoff/pending` is empty.

* Closed: every check of the sign-off command at both levels of every release, `goals`, `frozen` and `faults` included; the marked-bit race of the counter engines, open since the first full pass (run 15); the grade's late SRAM clocks and the hold cells that they called for (run 18).
* Own checks: on the layouts of each release up to 1.4 six pass (release 2.0 eight, release 2.1 nine, with the read latency, the sessions' period and, in 2.1, the hold-cell count), and the seventh, clock-path slew, is not applicable, because no constraint limits the slew on clock paths, so it measures nothing. It fails as soon as a constraint sets such a limit. The spare map passes at both levels of release 1.3 and at the top of release 1.4, the change list matches release 1.4's layout, and the mask comparison finds no base layer changed.
* Weaknesses: one mutant that no port or register can tell from the design at the top and three in the channel (run 05); the thin transmit window inside the channel (+4.5 ps and +3.5 ps at SS, broken down in run 10); the timing views' delay arcs, which are written without the 5% derate (run 11); two of the top's `shift` padding cells that hold still needs (run 13); the router's own second pass, which reworked 1,438 neighbouring nets at the top in release 1.3 (run 14) and whose rework release 1.4's flow gives back to 1,532 nets (run 15); release 1.4's fix changes thirteen masks, because the router routes the long nets that gain or lose a pin again whole. The full list is in the review table.
* Power figures rest on the SRAMs' typical-only views and the specification's fixed SRAM figures, and are estimates.
* The RTL of release 1.1 is frozen at commit 1108552 (run 08). Releases 1.2 and 1.4 change it only by the patches in `eco/`, which make applies to a copy, and release 1.3 changes no RTL.

## Release 2.1: the grade's SRAM clocks balanced

Release 2.1 is release 2.0 with each SRAM's clock gate taking its clock one stage higher in the top's tree, as in release 1.2, by a scripted ECO on release 2.0's routed top (`flow/grade_1200_clocks/`, `make clocks-whirligig`). The delay cells that the late SRAM clocks had called for are taken out where every path through them keeps the hold margin. Release 2.0's RTL, constraints, scripts, databases and channel are unchanged, and so are the cycle behaviour, the outlines, the pins and the top's port timing. **Release 2.1 is the part to take at 1.2 GHz.** It is configuration `whirligig_1200_clocks` on the grade's locked limits, with a `[frozen]` table against release 2.0's routed top (ports, pins, pin order, outline and logic unchanged). The figures come from the layouts of commit 714e2f5 (run 18), whose ECO reruns to the same DEF.

<img src="runs/whirligig_1200_clocks_routed.png" width="320" alt="Routed top level of release 2.1 with the SRAM clock gates and own buffers boxed and the two clock nets that the gates moved to drawn over it">

| target | required | measured | run, checked by |
|---|---|---|---|
| sign-off | SIGNOFF PASS, and under `--release` | 31 checks in `make signoff` and under `--release` (30 in the run that recorded the figures) | run 18, sign-off |
| SRAM clock pins | inside the top's flip-flops at SS and FF | 238.4 to 244.8 ps against 232.2 to 245.2 ps at SS, 147.0 to 155.6 ps against 146.2 to 159.7 ps at FF (release 2.0: 277.5 to 286.9 ps at SS, every pin outside) | run 18, own clock report |
| core_clk skew and insertion | 45 ps at SS, 595 ps | 31.9 ps and 245.2 ps at SS, 19.9 ps and 159.7 ps at FF (release 2.0: 73.6 ps at SS) | run 18, own flat clock report |
| hold cells at the top | 1,000 | 350, 193 of them on SRAM pins (release 2.0: 1,509 and 906) | run 18, own hold-cell count |
| clock | 0.833 ns | top setup +8.3 ps, hold +7.7 ps in `func` at SS; no worst figure of the top or flat more than 2 ps below release 2.0's | run 18, sign-off and `make clocks-timing` |
| SRAM paths | given | read paths +406.4 ps (release 2.0: +359.8), inputs' setup +126.4 ps (+48.2), inputs' hold +13.1 ps at FF (+24.5) | run 18, `make clocks-timing` |
| port views | host, AHB and TSV arcs within 2 ps of release 2.0 | within 0.5 ps or 1%; scan ports given | run 18, `make clocks-views-against` |
| power | 68.60 mW block | 68.534 mW (estimate: SRAMs by typical views) | run 18, sign-off `power` and `goals` |
| static IR | 2% top | 0.82% | run 18, sign-off `ir` |
| utilization, SLVT share | 54% top, 35% | 52.21%, 7.0% | run 18, own design figures |
| flat timing, lane groups, scan shift, reset, read latency | as release 2.0 | all pass at 0.833 ns; host inputs +115.0 ps setup at SS, +28.4 ps hold at FF; read latency 6.48 cycles at SS and 6.22 at FF (7) | run 18, `make clocks-checks` (9 passed, 0 failed, 1 not applicable) |

* How (run 18): the gates move to the nets one level up (four gates on each of two nets), two own buffers are resized where their SRAM pins fell outside the flip-flops' range, delay cells come out chain by chain from hold slack tables in both modes at SS and FF, with lanes and port paths kept, and the post-route repair runs hold repair only when an endpoint off the lanes is under the margin.
* Records: run 18, `runs/sram_clock_paths.txt` (clock paths to the SRAMs in releases 1.2, 2.0 and 2.1), `runs/clocks_clock_nets.txt`, `runs/clocks_hold_cells.txt`, `runs/clocks_figures.txt`, `runs/clocks_timing.txt`, `runs/clocks_power.txt`, `runs/clocks_views_against.txt`.
* Release run: `make signoff THREADS=10` from a clean clone of commit 714e2f5 inside the workplace, with an empty build folder, ran to its end in 3 hours 11 minutes 23 seconds (run 18). All ten configurations ended SIGNOFF PASS with the lock: `channel` 28 checks, `whirligig` 30, `channel_eco` 29, `whirligig_eco` 31, `channel_spares` 29, `whirligig_spares` 31, `whirligig_metal` 32, `channel_1200` 29, `whirligig_1200` 31 and `whirligig_1200_clocks` 31. The own checks gave 6 passed, 0 failed, 1 not applicable for each release up to 1.4, 8, 0 and 1 for release 2.0 and 9, 0 and 1 for release 2.1, and the spare maps, change list, mask comparison, hand-off views and views comparison passed. Its final DEFs of releases 2.0 and 2.1 equal the working tree's byte for byte, and every record and picture that it rewrote equals the committed one, so `git status` was clean at its end. In the same clone `make clocks-release THREADS=10` ended `whirligig_1200_clocks` SIGNOFF PASS under `--release` again (31 checks, 15 minutes 27 seconds).
* CI (`.ci/run`) from a fresh clone of commit f25bc6f with an empty HOME, beside `make signoff`, took 13 minutes 41 seconds and ended `11 passed, 0 failed`; from a fresh clone of commit 16be6de, alone, 11 minutes 13 seconds with the same result.
* Open: the removal is judged chain by chain, so two chains in series on one path are not proved safe together, although every endpoint's hold is read on the result; the weaknesses of release 2.0 below stand, except the late SRAM clocks.

## Release 2.0: the 1.2 GHz grade

Release 2.0 is the block at 1.2 GHz (0.833 ns on core_clk, every strobe and every forwarded clock), built anew from release 1.4's RTL in release 1.4's outlines, pins and floorplan, as configurations `channel_1200` and `whirligig_1200` on their own locked limits. Release 2.0 was the part to take at 1.2 GHz until release 2.1, and stays buildable and signed off; release 1.4 is the part to take at 1.0625 GHz. Release 2.0 is commit 2e3be2d (run 17). `make signoff THREADS=10` from a clean clone of commit d301b53 inside the workplace, with an empty build folder, built every release from its RTL in 2 hours 35 minutes: all seven configurations of releases 1.1 to 1.4 and both of the grade ended SIGNOFF PASS with the lock, and the own checks passed (6 passed, 0 failed, 1 not applicable for each release, 8, 0 and 1 for the grade). It then failed at its last step, because the grade's abstract check read release 1.4's top abstract, which no target of `make signoff` wrote. Commit 2e3be2d gives the check its prerequisites, and the grade's part of `make signoff` then passed in the same clone at that commit (30 minutes 25 seconds, every stage's inputs unchanged, records equal to the committed ones). `make grade-release THREADS=10` in the same clone then ended both SIGNOFF PASS under `signoff run --release`, each in a folder of its own (29 and 31 checks, 24 minutes 1 second for the two). A whole `make signoff` at 2e3be2d did not run to its end: started in the same clone, it was stopped after `channel`, `whirligig`, `channel_eco`, `whirligig_eco` and `channel_spares` had passed again. The whole `make signoff` of run 18, at commit 714e2f5, which leaves every file of release 2.0 as it is, then ran to its end from an empty build folder with both of release 2.0's configurations at SIGNOFF PASS and its final DEFs byte for byte those of run 17's build from an empty folder at commit d301b53. No RTL changed: the cycle behaviour is release 1.4's at every port, register and SRAM pin.

<img src="runs/whirligig_1200_routed.png" width="320" alt="Routed top level of release 2.0 with each SRAM's clock gate and own clock buffer boxed"> <img src="runs/channel_1200_routed.png" width="320" alt="Routed channel of release 2.0">

The figures below come from the layouts of commit da0bd00 (run 17); the build from an empty folder at d301b53 wrote the same records, figure for figure.

| target | required | measured | run, checked by |
|---|---|---|---|
| clock | 0.833 ns (1.2 GHz) | channel setup +5.5 ps, hold +5.3 ps; top setup +8.3 ps, hold +7.7 ps in `func` at SS | run 17, sign-off |
| scan shift | 10 ns, hold at SS and FF | channel hold +27.3 ps at SS and +10.8 ps at FF; top +29.8 ps and +12.5 ps | run 17, sign-off |
| host ports | 420 ps in and out | flat setup +116.8 ps, hold +27.5 ps at FF | run 17, own flat timing |
| transmit window | skew against the forwarded clock | channel +5.4 ps at SS and +7.1 ps at FF (setup side), hold +5.3 ps at SS | run 17, flow's timer and sign-off |
| receive spread, per lane group | 50 ps at SS and FF | at most 35.2 ps at SS and 16.2 ps at FF | run 17, own lane-group table |
| strobe insertion | 200 ps | at most 150.6 ps at SS and 86.1 ps at FF | run 17, own lane-group table |
| transmit skew, per lane group | 45 ps at SS and FF | -13.6 to -7.7 ps at SS, -10.4 to -5.5 ps at FF | run 17, own lane-group table |
| core_clk skew and insertion | 100 ps and 595 ps | 73.6 ps and 286.9 ps at SS, 40.2 ps and 180.0 ps at FF; the latest are the gated SRAM clocks | run 17, own flat clock report |
| read latency | 7 cycles | 6.48 cycles at SS and 6.22 at FF with the trees' insertion (5.95 on RTL) | run 17, own read-latency check |
| throughput | 153.6 Gb/s each way | 153.66 Gb/s | run 17, bench |
| power | 8.0 mW channel, 70.0 mW block | 7.886 mW and 68.540 mW (estimate: SRAMs by typical views) | run 17, sign-off `power` and `goals` |
| static IR | 1% channel, 2% top, SRAMs at 3.4 and 2.3 mW | 0.60% and 0.82% | run 17, sign-off `ir` |
| utilization | 50% channel, 54% top, spares counted | 49.88% and 52.73% | run 17, own design figures |
| SLVT share | 35% of cells | 6.2% and 7.1% | run 17, own design figures |
| outline and pins | release 1.4's | equal at both levels (700 and 2,406 pins) | run 17, sign-off `frozen`, own abstract check |
| hand-off constraints | core_clk 0.833 ns | 833 ps in both handed-off `func` SDC files | run 17, own views check |

* How (run 17): the grade's own top tree script keeps each SRAM's wrapper gate ahead of its own clock buffer, and the tree stage fails when a macro's clock does not pass through its gate; every hold repair takes delay cells off stems shared with setup-critical paths and keeps them off the receive lanes; detailed routes start on M2; the channel is repaired after routing with its 10 ps hold margin and the matched delay is its last change; the top reads the channel's routed views.
* Records: run 16 (trials) and run 17 (sign-off), `runs/grade_signoff.txt` (stage table against trial 2, design figures, sign-off figures), `runs/grade_power.txt` (power by group against release 1.4).
* CI (`.ci/run`) from a fresh clone of d301b53 with an empty HOME took 14 minutes 1 second, beside `make signoff`, and ended `11 passed, 0 failed`, the grade's bench and early checks among them. Commit 2e3be2d changes no CI step.
* Open: the channel has 0.12% of utilization and 1.4% of power left, so it has no room for a base-layer ECO, and a metal-only fix reaches none of its stages at 0.833 ns (at the top only the AHB slave and the register bridge); the gated SRAM clocks arrive about 60 ps after the registers' mean and take 1,509 hold cells at the top (release 2.1 closes this); the thin transmit window as in every release. The review table lists every weakness.

## Release 1.4

Release 1.4 is commit 1f6506f, and the release to take. It makes an AHB write to a counter final: the counter engines hold a waiting write while an event update is in flight or a repair request is pending, so that a repair request's mark can no longer overwrite a counter that software has just cleared (`eco/ahb_write_hold.patch`, on top of release 1.2's patch). The fix is wired into release 1.3's routed top by a metal-only ECO on 28 of its spares, six to eight in the cluster nearest each event unit's counter engine (`eco/metal_changes.tsv`, flow/metal.tcl). No cell was added, removed, moved or resized, the fill stayed, and the channel is release 1.3's.

* Signed off: `whirligig_metal` SIGNOFF PASS (32 checks, `faults` and `record` among them), with a `[frozen]` table against release 1.3's routed DEF that keeps ports, pins, pin order, outline, clock tree and base layers (0 cells added, removed, resized or moved, 76 nets rerouted) and its power goal, in `make signoff THREADS=10` (89 minutes 38 seconds for all four releases) and again under `signoff run --release` with its own output folder (SIGNOFF PASS, 13 minutes 33 seconds). Every final DEF of the clean clone, release 1.4's included, equals the working tree's, and releases 1.1 to 1.3 ended SIGNOFF PASS in the same run.
* Behaviour: a counter write waits at most 18 core cycles for its slot and is answered within 22 (47.3 ns at the AHB port), against 2 and 6 before; reads are not held. The testbench's sweep of writes across the marked-bit window fails on release 1.3's RTL (165 errors) and passes on release 1.4's RTL, its synthesis and its layout's netlist.
* Power at TT on the workload: the block 59.92 mW (goal 60.0), 9 uW over release 1.3, an estimate.
* Timing: the fix's worst path has 45.3 ps of setup at SS and 71.1 ps of hold at FF, against the level's worst of 11.1 ps and 5.1 ps, which are unchanged. `make metal-timing-table` finds no figure at the channel, the top or flat that moved by more than 0.3 ps, and the endpoints that the fix drives keep at least 45.3 ps (`make metal-slack`).
* Masks: `make metal-masks` finds no base layer changed, and thirteen masks (M1 to M7, V1 to V6) with differing shapes.
* Views: `make metal-views` builds the hand-off views of release 1.4 in `build/views_metal/`, and `make metal-views-against` finds the top's abstract equal to release 1.3's and every timing arc within 0.42 ps.
* Picture: `runs/whirligig_metal_unit.png`, drawn by scripts/metal_picture.py from release 1.4's GDS and DEF (`make metal-picture`), shows the top with the four used clusters and event unit 0's area with its used spares and the wires of its changed nets.
* CI (`.ci/run`) from a fresh clone of 1f6506f with an empty HOME took 13 minutes 53 seconds and ended `9 passed, 0 failed`, the bench with the sweep on the fixed RTL among them (`metal-bench`, 42 s). Later commits add the run record, its excerpts, this README and two table fixes in older run records, and change no build or CI step. CI from a fresh clone of b2b7f6a, which holds them, took 15 minutes 47 seconds and ended `9 passed, 0 failed`.

## Release 1.3

Release 1.3 is commit 24aa1d7. It adds spare cells to release 1.2's routed databases by a base-layer ECO (flow/spares.tcl): ten clusters in each channel on a 5 x 2 grid and sixteen in the top's strip, each a TIELOx1 with 14 regular-VT spares (gates at the smallest allowed drive and two SDFHx1), and in a channel also two SLVT XOR2x1 and an SLVT NAND2x1. Every input is tied low, the flops' clock pins included, and every output is open. No existing cell moved, only the tie nets were routed, and the channel's abstract is byte for byte release 1.2's. The integration notes say where the clusters are and how a metal-only fix uses them.

* Signed off: `channel_spares` SIGNOFF PASS (29 checks) and `whirligig_spares` SIGNOFF PASS (31 checks), each with a `[frozen]` table against release 1.2's routed DEF (180 and 240 cells added, none removed, resized or moved) and its power goal, in `make signoff THREADS=10` (65 minutes 14 seconds for all three releases, about 23 of them for release 1.3), and again under `signoff run --release` at each level.
* Power at TT on the workload: a channel 6.787 mW (goal 6.80), the block 59.92 mW (goal 60.0), both estimates.
* Spare map (`make spares-map`): every register within 20.3 um of a cluster's centre in the channel and 19.3 um at the top, against 25 um; utilization 48.55% and 52.11%.
* Timing: `make spares-timing-table` finds no figure at either level or flat that moved by more than 0.1 ps from release 1.2. `make spare-delay` gives each spare kind's delay at SS over 25 um beside the worst setup slack of the stages that a fix is most likely to enter: an SLVT XOR2 costs 93.6 ps against 97.7 ps at the channel's encoders.
* Testbench: the SRAM models now hold each access to the specification's slots, and a queue phase crosses every lane group at once. Mutants at the top: 29 of 30 and 20 of 20.
* Views: `make spares-views` builds the hand-off views of release 1.3 in `build/views_spares/`.
* CI (`.ci/run`) from a fresh clone of 24aa1d7 with an empty HOME took 12 minutes 58 seconds and ended `8 passed, 0 failed`. Later commits add the run record, its excerpts and this README, and change no build or CI step.

## Release 1.2

Release 1.2 is commit c536c4a. It is an ECO on release 1.1's routed databases. Each SRAM wrapper gates its macro's clock with that cycle's `ce_in` (the patch `eco/sram_clock_gates.patch`), and the `shift` hold padding that the receive window of release 1.1 no longer needs is removed, all 296 cells of a channel and 16 of the top's 18. Ports, pins, pin order and outlines are unchanged, and the channel's abstract is byte for byte release 1.1's. Later commits add the records, documents, a bad-input case for the abstract comparison and one reason text of the top's ECO configuration, and change no build.

* Signed off: `channel_eco` SIGNOFF PASS (29 checks) and `whirligig_eco` SIGNOFF PASS (31 checks), each with a `[frozen]` table against release 1.1's routed DEF and its power goal, in one `make eco-signoff THREADS=12` (30 minutes 2 seconds, after 34 minutes 3 seconds of `make signoff`, which rebuilt release 1.1 byte for byte and signed it off), and again under `signoff run --release` at each level (29 and 31 checks). The own checks on the ECO layouts ended `6 passed, 0 failed, 1 not applicable`.
* Power at TT on the workload: the block from 79.86 mW to 59.91 mW, a channel from 6.883 mW to 6.786 mW, both estimates (run 13 has the breakdown by group and SRAM).
* Timing: no worst setup or hold figure at either level is more than 0.2 ps lower than release 1.1's. Flat hold at FF fell by 2.3 ps to +7.4 ps in `func` on a scan input path, because the gates load the top's tree, which run 13 traces.
* Views: `make eco-views` builds the hand-off views of release 1.2 in `build/views_eco/`; release 1.1's `make views` is unchanged.
* CI (`.ci/run`) now also applies the patch and runs the locked testbench on the patched RTL. From a fresh clone of 6bc4f82 with an empty HOME it took 14 minutes 49 seconds and ended `8 passed, 0 failed`.

## Release 1.1

Release 1.1 is commit cdeda3d. It changes the constraints: the receive lanes in `shift` take the stack's window around their strobe at the pins, as in `func`, in place of the tester's budget (commit 2e6b284). The layout flow's `shift` hold padding keeps the budget that the layouts were built with, so both layouts are those of release 1.0, byte for byte. The own-check tally and `make views-compare` changed with it.

* Signed off: the `channel` and the `whirligig` top, SIGNOFF PASS in the release run (28 and 30 checks pass) and under `signoff run --release` at each level. Its figures are those of run 12 and the README of that commit.
* One `make signoff THREADS=12` from a clean clone took 26 minutes 13 seconds; the own checks ended `6 passed, 0 failed, 1 not applicable` (run 12).
* The receive lanes' hold in `shift` at SS went from -58.7 ps to +171.3 ps at the top, and from +69.8 ps to +172.2 ps flat (run 12 gives both levels, flat timing and both corners, before and after).
* Power at TT on the workload: 79.86 mW for the block, 6.883 mW for a channel (estimates).
* CI (`.ci/run`) from a fresh clone of 8be8367 (release 1.1 and its records) with an empty HOME took 15 minutes 12 seconds and ended `7 passed, 0 failed`.

## Release 1.0

Release 1.0 was commit 0e41bc7 (run 11). It signed off the channel and left the top SIGNOFF OPEN, and SIGNOFF FAIL under `--release`, on the `hold/shift` row that release 1.1 closes. Its views, layouts and every figure other than the receive lanes' hold in `shift` are those of release 1.1.

## Use

The test command is `make ci`. It runs the sign-off command's function checks at both levels, the testbench with the AHB write sweep on release 1.4's RTL at 0.941 ns and at the 1.2 GHz grade's 0.833 ns, the channel flow through global placement with its constraint and supply checks, equivalence of that netlist with the RTL, the early constraint runs of both grades and the floorplan and scan check, and ends with a line `N passed, M failed`. The bench on release 1.2's RTL left CI with release 2.0, because that RTL is frozen and the testbench is locked, so it would repeat the same result at every landing (`make ci-eco-bench` still runs it).

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs on every landing (about 13 minutes) |
| `make synth`, `make place`, `make route` | a level's stages, each saved as a database and DEF under `build/LEVEL/` |
| `make signoff` | rebuilds every level of release 1.1 from the RTL to GDS, the flow's own ECO stages included, runs the sign-off command at each level and the project's own checks, then does the same for release 1.2 (`make eco-signoff`), release 1.3 (`make spares-signoff`), release 1.4 (`make metal-signoff`), release 2.0 (`make grade-signoff`) and release 2.1 (`make clocks-signoff`) |
| `make views` | the hand-off views of both levels under `build/views/`: GDS, LEF, Liberty per mode and corner, netlist, SPEF at SS and FF, and SDC for `func` and `shift`, listed with size and SHA-256 |
| `make views-compare` | the top's Liberty views of each mode beside flat timing of the same layout in that mode at SS and FF |
| `make own-checks` | flat timing, clock skew and insertion, the lane-group table, utilization and SLVT share, the reset and scan-shift simulations, and the clock-path slew check; the last line counts the checks passed, failed and not applicable |
| `make receive-hold` | a record of the receive lanes' hold in `shift` at the channel, at the top with the channel's view and flat; `RECEIVE_SDC` names another constraints folder |
| `make eco-signoff` | release 1.2: builds release 1.1's databases where they are missing, applies the patch and both ECOs, signs off `channel_eco` and `whirligig_eco` and runs the own checks on the ECO layouts |
| `make eco-checks`, `make eco-views`, `make eco-views-compare`, `make eco-receive-hold` | the own checks, hand-off views, view comparison and receive record of release 1.2 (`build/checks_eco/`, `build/views_eco/`); `make cases-eco-abstract` shows the ECO's abstract comparison failing on an edited copy |
| `make power-breakdown`, `make timing-table`, `make sram-timing` | release 1.2 against release 1.1: power by group and SRAM, worst setup and hold by level, mode and corner, and the SRAMs' paths |
| `make spares-signoff` | release 1.3: builds release 1.2 where it is missing, adds the spares at both levels, signs off `channel_spares` and `whirligig_spares`, and runs the own checks and the spare map on the spare layouts |
| `make spares-map`, `make spare-delay`, `make spares-timing-table` | release 1.3's spare map (`runs/spare_map_*.txt`), the delay of each spare kind beside the stages' slack, and worst setup and hold against release 1.2; `make cases-spare-map`, `make cases-spare-delay` and `make cases-spares-abstract` show their checks failing on bad inputs |
| `make spares-checks`, `make spares-views`, `make spares-views-compare` | the own checks, hand-off views and view comparison of release 1.3 (`build/checks_spares/`, `build/views_spares/`) |
| `make metal-signoff` | release 1.4: builds release 1.3 where it is missing, applies the metal ECO of `eco/metal_changes.tsv` to its top, signs off `whirligig_metal`, and runs the own checks, the spare map, the change list against the layout and the layer-by-layer mask comparison |
| `make metal-changes`, `make metal-masks`, `make metal-spare-map`, `make metal-slack`, `make metal-paths`, `make metal-timing-table` | release 1.4's change list with routed lengths, its masks against release 1.3, the spares used and left, the slack of the endpoints that the fix drives, the paths through the used spares, and worst setup and hold against release 1.3; `make cases-metal-changes`, `cases-metal-masks`, `cases-metal-spare-map`, `cases-metal-slack` and `cases-metal-wiring` show their checks failing on bad inputs |
| `make grade-signoff` | release 2.0: builds both grade levels to GDS, signs off `channel_1200` and `whirligig_1200`, and runs the grade's own checks, spare delay table, hand-off views and records; `make grade-release` signs both off again under `--release` in `build/signoff_release/` |
| `make grade-channel`, `make grade-views`, `make grade-whirligig`, `make grade-gds` | the grade's channel to GDS with its routed views, and the top to GDS, under `build/channel_1200/` and `build/whirligig_1200/` |
| `make grade-checks`, `make grade-spare-delay`, `make grade-handoff-views` | the own checks at 0.833 ns with the grade's constraints (plus read latency and the period of every session), the spare delay table on the grade's runs, and the hand-off views with self-contained `func` SDC (`build/views_1200/`); `make cases-grade-checks` and `make cases-sram-clock` show their checks failing on bad inputs |
| `make grade-signoff-table`, `make grade-power`, `make grade-pictures` | `runs/grade_signoff.txt`, `runs/grade_power.txt` and the grade's placed and routed pictures; `make cases-grade-signoff-table` and `make cases-grade-power` show the scripts failing on bad inputs |
| `make grade-table`, `make grade-reference` | the grade's stage tables, design figures and worst paths at placement and global route (`runs/grade_trialN.txt`), and the same tables on release 1.1's databases; `make cases-grade` shows their scripts failing on bad inputs |
| `make release-inputs-check` | runs every stage target of releases 1.1 to 2.0 and fails if any is redone (`make cases-release-inputs` shows it failing) |
| `make clocks-signoff` | release 2.1: the ECO on release 2.0's routed top to GDS, sign-off of `whirligig_1200_clocks`, its own checks, hand-off views and records; `make clocks-release` signs it off again under `--release` in `build/signoff_release/` |
| `make clocks-whirligig`, `make clocks-checks`, `make clocks-handoff-views` | the ECO's stages under `build/whirligig_1200_clocks/`, the own checks with the SRAM pins' range, the 45 ps skew limit and the hold-cell count (`build/checks_1200_clocks/`), and the hand-off views against release 2.0's (`build/views_1200_clocks/`) |
| `make clocks-diagnosis`, `make clocks-clock-nets`, `make clocks-timing`, `make clocks-power`, `make clocks-records` | the records of run 18; `make cases-clocks-checks`, `cases-clocks-views-against`, `cases-clocks-diagnosis` and `cases-clocks-clock-nets` show their checks failing on bad inputs |
| `make bench-periods` | the testbench on release 1.4's RTL at 0.80, 0.833, 0.941 and 1.00 ns, and on release 1.3's with the write sweep, which must fail in the sweep (`make cases-bench-periods` shows the summary failing) |
| `make metal-checks`, `make metal-views`, `make metal-views-compare`, `make metal-views-against` | the own checks, hand-off views, view comparison of release 1.4, and its top's views against release 1.3's (`cases-metal-views-against` shows that comparison failing on bad inputs) |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout for pictures and the GDS merge; Verilator; Python 3; and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions and the steps each one runs. Everything that names those tools is kept in `tools/`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`, read at run time and never copied.
