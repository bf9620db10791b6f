# Whirligig-ECC

Whirligig-ECC is the TSV-link SEC-DED and bond-error monitor for four channels of an HBM-style base die, in ASAP7 at 1.0625 GHz (release 1.5) and 1.2 GHz (release 2.2). Each channel moves one 128-bit beat per core cycle each way (136 Gb/s) as two (72,64) SEC-DED codewords over 74 TSV lanes per lane group, with two spare lanes per group and direction. Single-bit errors are corrected on the way in. Each error becomes an event that is logged, counted against its lane by a leaky bucket and turned into a repair request once the lane crosses its threshold. The block is four hardened `channel` partitions in a column on the west edge, behind a column of port buffers, and the `whirligig` top with the AHB-Lite registers, the event units and eight SRAMs.

<img src="runs/whirligig_routed.png" width="320" alt="Routed top level of release 1.5: four channels in the west column, SRAM pairs on the east edge, each SRAM's clock gate and own clock buffer boxed"> <img src="runs/whirligig_1200_routed.png" width="320" alt="Routed top level of release 2.2 at 1.2 GHz, drawn the same way">

The specification is [doc/specification.rst](doc/specification.rst), the port and register contract [doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/runs.rst).

Releases 1.5 and 2.2 carry the repaired RTL of run 19: a stopped strobe no longer delivers FIFO entries that were never written, an event names the lane of the map that read its beat, `TX_STOPPED` no longer pulses after a core reset, and an hclk reset can no longer hang the register bridge or change an access. Both are new layouts of that RTL in release 1.4's outlines, pins and floorplan, built by one flow. Releases 1.0 to 2.1 are listed at the end, with the commit that builds them.

## Targets and results

Figures come from release 1.5 (run 20), the part to take at 1.0625 GHz, built from an empty folder and signed off by `make signoff` from a clean clone of commit 99c33f7 (release 2.2 has its own table below). Slack is at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. Power is at TT on the sign-off workload.

| target | required | measured | checked by |
|---|---|---|---|
| clock | 0.941 ns (1.0625 GHz) | channel setup +2.6 ps, hold +0.7 ps; top setup +4.7 ps, hold +6.0 ps in `func`, all on the transmit window | sign-off |
| scan shift | 10 ns, hold at SS and FF | channel hold +27.7 ps at SS and +9.3 ps at FF; top +35.8 ps and +12.4 ps | sign-off |
| uncertainty | setup 28 ps, hold 8 ps | in every clock and mode | sign-off `sdc` |
| host ports | 420 ps in and out | flat setup +194.8 ps, hold +33.6 ps | own flat timing |
| AHB and `irq` | 1.8 ns each way | flat setup +1736.4 ps, hold +13.3 ps | own flat timing |
| TSV receive window | ±230 ps around the strobe at the pins, `func` and `shift` | `func`: flat setup +193.5 ps, hold +128.1 ps; `shift`: +194.5 ps and +128.1 ps | sign-off and own flat timing |
| receive spread, per lane group | 50 ps at SS and FF | at most 38.3 ps at SS and 17.2 ps at FF | own lane-group table |
| strobe insertion | 200 ps | at most 143.5 ps at SS and 85.8 ps at FF | own lane-group table |
| transmit skew, per lane group | 45 ps at SS and FF | data -14.4 to -3.3 ps from its clock at SS, -14.1 to -4.7 ps at FF | own lane-group table |
| core_clk skew and insertion | 100 ps and 595 ps | 58.7 ps and 262.7 ps at SS, 31.6 ps and 165.7 ps at FF, over 10,863 registers of all levels and the SRAM pins (run 19: 44.4 ps and 250.0 ps at SS) | own flat clock report |
| power | goals 6.80 mW channel, 60.0 mW block | 6.406 mW and 58.39 mW (release 1.4: 6.787 and 59.92 mW); estimates, with the SRAMs by typical views and fixed figures | sign-off `power` and `goals` |
| read latency | 7 cycles | 4.77 (offset 0) and 5.95 (offset 1) in RTL simulation, bench bound 6.0 to leave 0.4 for the trees; up to 8.4 after extra strobe edges that raise no slip (a listed weakness) | bench, every run |
| write latency | 6 cycles | 3 | bench, every run |
| throughput | 136 Gb/s each way | 136.03 Gb/s (`link_gbps`) | bench, workload run |
| utilization | 50% channel, 54% top | 48.8% and 52.2% with the spares (top over the core less the channels) | own design figures |
| channel spacing | 12 um | 2.06 um | own design figures |
| SLVT share | 35% of cells | 4.3% and 4.1% | own design figures |
| static IR | 3% per rail, 1% channel and 2% top | 0.55% and 0.67% (estimate: SRAMs at their stated power) | sign-off `ir` |
| routing | M6 channel, M7 top | within both | sign-off `routing` |
| outline | frozen at RTL freeze | channel 96.768 x 45.36 um (4,389 um2), top 167.184 x 190.08 um (31,778 um2), with release 1.1's pins and pin order | sign-off `goals`, `frozen` |
| size | 21,000 and 14,000 planned | 10,799 per channel and 14,003 at the top synthesized | sign-off `size` |
| mutants | 85% of all, 70% of control | channel 30 of 30 and 17 of 20, top 29 of 30 and 20 of 20 | sign-off `mutants` |
| faults | each repair taken out is caught | 3 of 3 at the channel and 3 of 3 at the top, one of them by `make bridge-capture` | sign-off `faults` |
| spare cells | a cluster within 25 um of every register | 10 clusters of 18 in a channel, 16 of 15 at the top; farthest register 20.3 um and 23.3 um | own spare map |
| AHB counter writes | final, with a bounded wait | held at most 18 core cycles for the slot (22 to the answer), 47.3 ns at the port | bench, `ahb` run with `+write_sweep` |

## Release 2.2 at 1.2 GHz

Release 2.2 is the repaired RTL laid out at 0.833 ns on every clock of the 1.2 GHz grade, by the same flow as release 1.5, in the same outlines and pins (the abstracts of both levels compare equal to release 1.5's), as configurations `channel_1200` and `whirligig_1200` on the grade's locked limits. **Release 2.2 is the part to take at 1.2 GHz.** Its own checks take on release 2.1's targets too. Figures come from the same `make signoff` run as release 1.5's (run 20).

| target | required | measured | checked by |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `channel_1200` 30 checks, `whirligig_1200` 32 | sign-off |
| clock | 0.833 ns | channel setup +3.7 ps, hold +4.2 ps; top setup +11.1 ps, hold +4.2 ps in `func`, all on the transmit window | sign-off |
| scan shift | 10 ns, hold at SS and FF | channel hold +28.1 ps at SS and +10.3 ps at FF; top +31.8 ps and +12.2 ps | sign-off |
| power | goals 8.0 mW channel, 70.0 mW block | 7.154 mW and 65.55 mW (release 2.1: 7.886 and 68.53 mW); estimates | sign-off `power` and `goals` |
| static IR | 1% channel, 2% top | 0.56% and 0.75% | sign-off `ir` |
| core_clk skew and insertion | 45 ps at SS (release 2.1), 595 ps | 34.5 ps and 239.8 ps at SS, 20.4 ps and 155.3 ps at FF | own flat clock report |
| SRAM clock pins | inside the top's flip-flops at SS and FF (release 2.1) | all eight inside: 232.5 to 239.6 ps within 230.1 to 239.8 ps at SS, 145.6 to 152.5 ps within 144.1 to 155.3 ps at FF; the closest, event unit 3's counter RAM, by 0.2 ps at SS | own flat clock report |
| hold cells at the top | 1,000 (release 2.1) | 880, 118 of them on SRAM pins (run 19: 662 and 75) | own hold-cell count |
| read latency | 7 cycles | 6.48 cycles at SS (worst group) | own read-latency table |
| flat timing, lane groups, scan shift, reset, period | as release 2.1 | all pass at 0.833 ns | own checks (9 passed, 0 failed, 1 not applicable) |
| utilization, SLVT share | 50% channel, 54% top, 35% | 48.4% and 52.2%; 6.3% and 6.5% | own design figures |
| spare cells | a cluster within 25 um of every register | farthest register 20.2 um in the channel and 23.8 um at the top | own spare map |
| hand-off views | the grade's period, abstracts equal to release 1.5's | passed, 700 and 2,406 pins | `make grade-handoff-views` |

## Status

Releases 1.5 and 2.2 are **signed off**. `make signoff THREADS=10` from a clean clone of commit 99c33f7 inside the workplace, with an empty build folder, built both parts from the RTL to GDS and ran to its end in 1 hour 20 minutes 16 seconds: SIGNOFF PASS at `channel` (30 checks), `whirligig` (32), `channel_1200` (30) and `whirligig_1200` (32); own checks 6 passed and 1 not applicable on release 1.5, 9 passed and 1 not applicable on release 2.2; every spare map and hand-off view check passed (run 20). `make release THREADS=10` in the same clone then ran `signoff run --release` on each of the four configurations, each in a folder of its own: SIGNOFF PASS at all four (30, 32, 30 and 32 checks), 1 hour 8 minutes 35 seconds. Later commits change only documents and records.

* Closed: release 2.2's two misses of run 19. Its SRAM clock pins lie inside the top's flip-flops at SS and FF, since a stage of the flow sizes each SRAM's own clock buffer on the routed top, and every register lies within 25 um of a spare cluster, since the spare stage moves any register placed beyond 23 um toward its nearest cluster. The four RTL faults of run 19, each with a test that fails on release 1.4's RTL and a `[[fault]]` that sign-off sees caught. Every check of the sign-off command at both levels of both parts, `frozen`, `goals`, `faults` and `record` included.
* Open: nothing; `signoff/pending` is empty.
* Own checks: six pass on release 1.5, and nine on release 2.2, with the read latency, the sessions' period, the SRAM clock pins and release 2.1's skew and hold-cell limits. Clock-path slew is not applicable in both, because no constraint limits the slew on clock paths, so it measures nothing. It fails as soon as a constraint sets such a limit.
* Weaknesses: release 2.2's counter RAM of event unit 3 lies only 0.2 ps inside the flip-flops' range at SS, and no size or threshold of its own buffer gives it the stage's 1 ps; release 2.2's top holds 880 hold cells against 1,000, 218 more than in run 19; the spare stage moved 13 registers of release 1.5's top, and the tree rebuilt on that placement makes every register of the top 8 to 28 ps later at SS, so core_clk skew at SS rose from 44.4 to 58.7 ps (limit 100); up to three extra strobe edges (two with offset 1) raise the fill without a slip, each adds one cycle to the group's later beats, and the read latency can then reach 8.4 cycles with no event; the transmit window inside release 1.5's channel is thin (+2.6 ps setup and +0.7 ps hold at SS); `TX_STOPPED` is observed through `STATUS` from the fourth cycle after a core reset, and the capture of an unmapped address after an hclk reset is forced in a run apart from the sign-off bench (`make bridge-capture`), so the control registers' answer to it is the only RTL that the sign-off bench does not reach (3 lines); global placement leaves 1,300 to 1,400 of the weakest cells in each channel; one mutant at the top and three in the channel that no port or register tells from the design (run 05); the timing views' delay arcs, written without the 5% derate (run 11); the grade's receive lanes, held from hold repair by name; the handed-off SDC without comments; DRC on sampled windows. The full list is in the review table.
* Power figures rest on the SRAMs' typical-only views and the specification's fixed SRAM figures, and are estimates.
* RTL: `rtl/` holds release 1.4's RTL with the repairs of run 19. The patches of releases 1.2 and 1.4 (`eco/`) are applied in it, and stay for the earlier releases.
* CI (`.ci/run`) from a fresh clone of commit 3fb7937 with an empty HOME, beside `make signoff`, took 11 minutes 5 seconds and ended `10 passed, 0 failed`; from a fresh clone of commit 432bf0b, which adds comments in two layout scripts and the tools' notes, beside `make release`, 14 minutes 53 seconds with the same result.

## Earlier releases

Each earlier release is built and signed off by `make signoff` at commit 2c39d5f, whose build files are those of commit 714e2f5: run 18 rebuilt every release from 1.1 to 2.1 there from an empty folder in 3 hours 11 minutes, each configuration at SIGNOFF PASS. That commit's README gives each release's figures. Their ECO scripts, patches and configurations stay in the tree (`eco/`, `eco.mk`, `spares.mk`, `metal.mk`, `clocks*.mk`, `flow/eco*.tcl`, `flow/spares.tcl`, `flow/metal*.tcl`, `flow/grade_1200_clocks/` and the `*_eco`, `*_spares`, `whirligig_metal` and `whirligig_1200_clocks` configurations), outside the build and CI, and run at that commit. The configurations `channel`, `whirligig`, `channel_1200` and `whirligig_1200` now sign off releases 1.5 and 2.2.

| release | commit | change | configurations | run |
|---|---|---|---|---|
| 1.0 | 0e41bc7 | first release, the top SIGNOFF OPEN on `shift` hold | `channel`, `whirligig` | 11 |
| 1.1 | cdeda3d | the receive window in `shift` | `channel`, `whirligig` | 12 |
| 1.2 | c536c4a | SRAM clock gates and the spare `shift` padding taken out, by ECO | `channel_eco`, `whirligig_eco` | 13 |
| 1.3 | 24aa1d7 | spare cells, by a base-layer ECO | `channel_spares`, `whirligig_spares` | 14 |
| 1.4 | 1f6506f | the AHB write hold of the counter engines, by a metal-only ECO | `whirligig_metal` | 15 |
| 2.0 | 2e3be2d | the 1.2 GHz grade, a new layout of release 1.4's RTL | `channel_1200`, `whirligig_1200` | 16, 17 |
| 2.1 | 714e2f5 | the grade's SRAM clocks balanced, by ECO | `whirligig_1200_clocks` | 18 |

Releases 1.4 and 2.1 carry the four faults of run 19.

## Use

The test command is `make ci`. It runs the sign-off command's function checks at both levels of release 1.5, the testbench with the AHB write sweep at the 1.2 GHz grade's 0.833 ns, the channel flow through global placement with its constraint and supply checks, equivalence of that netlist with the RTL, the early constraint runs of both parts and the floorplan and scan check, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs on every landing (about 15 minutes) |
| `make signoff` | builds both parts from the RTL to GDS, signs off each level whole, one at a time, and runs each part's own checks, spare map and hand-off views, then writes the pictures and the power table (`make release-15`, `make release-22`, `make records`) |
| `make release` | the four configurations again under `signoff run --release`, each in `build/signoff_release/` |
| `make channel-gds`, `make whirligig-gds`, `make channel_1200-gds`, `make whirligig_1200-gds` | a level of release 1.5 or 2.2 to GDS, each stage saved as a database and DEF under `build/LEVEL/`; `make LEVEL-synth`, `-place`, `-tree`, `-groute`, `-route` and `-final` stop at a stage, and `make channel-views` and `make channel_1200-views` write a channel's abstract and timing views |
| `make own-checks` | release 1.5's flat timing, clock skew and insertion, lane-group table, utilization and SLVT share, reset and scan-shift simulations and clock-path slew check; the last line counts the checks passed, failed and not applicable |
| `make grade-checks` | the same at 0.833 ns for release 2.2 with the grade's constraints, plus the read latency, the sessions' clock period, the SRAM clock pins against the top's flip-flops, the 45 ps skew limit at SS and the top's hold cells (`build/checks_1200/`) |
| `make spare-map`, `make spare-map SPARE_PART=_1200` | the spare map of each part (`runs/spare_map_*.txt`) |
| `make views`, `make views-compare` | release 1.5's hand-off views under `build/views/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF at SS and FF, SDC per mode), and the top's views beside flat timing of the same layout |
| `make grade-handoff-views` | release 2.2's views with self-contained `func` SDC (`build/views_1200/`), their period, and the abstracts against release 1.5's |
| `make bridge-capture` | the `ahb` run with a capture of an address that selects nothing forced after an hclk reset, at both parts' periods, which the sign-off bench cannot do |
| `make bench-periods` | the testbench at 0.80, 0.833, 0.941 and 1.00 ns, and the RTL without the AHB write hold, which must fail in the write sweep (`make cases-bench-periods` shows the summary failing) |
| `make stage-tables`, `make pictures-routed` | each build's stage tables and design figures at global route and on the final layout, and the placed and routed pictures |
| `make floorplan-inputs RELEASE_BUILD=DIR` | writes `flow/floorplan/` from a build of commit 2c39d5f |

Bad-input cases of the own checks run as `make own-check-cases`, `make cases-grade-checks`, `make cases-clocks-checks`, `make cases-spare-map` and `make cases-views`.

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout for pictures and the GDS merge; Verilator; Python 3; and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions and the steps each one runs. Everything that names those tools is kept in `tools/`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`, read at run time and never copied.
