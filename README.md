# Whirligig-ECC

Whirligig-ECC is the TSV-link SEC-DED and bond-error monitor for four channels of an HBM-style base die, in ASAP7 at 1.0625 GHz. Each channel moves one 128-bit beat per core cycle each way (136 Gb/s) as two (72,64) SEC-DED codewords over 74 TSV lanes per lane group, with two spare lanes per group and direction. Single-bit errors are corrected on the way in. Each error becomes an event that is logged, counted against its lane by a leaky bucket and turned into a repair request once the lane crosses its threshold. The block is four hardened `channel` partitions in a column on the west edge, behind a column of port buffers, and the `whirligig` top with the AHB-Lite registers, the event units and eight SRAMs.

<img src="runs/whirligig_eco_routed.png" width="320" alt="Routed top level of release 1.2: four channels in the west column, SRAM pairs on the east edge">

The specification is [doc/specification.rst](doc/specification.rst), the port and register contract [doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/runs.rst).

## Targets and results

Figures come from release 1.2 (run 13), the release to take: the ECO on release 1.1's routed databases, built and signed off by `make eco-signoff` from a clean clone of commit c536c4a. Slack is at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. Power is at TT on the sign-off workload.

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
| power | release 1.2 goals: 6.85 mW channel, 64.0 mW block | 6.786 mW and 59.91 mW (estimate: SRAMs by typical views and fixed figures); release 1.1: 6.883 and 79.86 mW | sign-off `power` and `goals` |
| read latency | 7 cycles | 4.77 (offset 0) and 5.95 (offset 1) in RTL simulation, bench bound 6.0 to leave 0.4 for the trees | bench, every run |
| write latency | 6 cycles | 3 | bench, every run |
| throughput | 136 Gb/s each way | 136.03 Gb/s (`link_gbps`) | bench, workload run |
| utilization | 50% channel, 54% top | 48.0% and 51.9% (top over the core less the channels) | own design figures |
| channel spacing | 12 um | 2.06 um | own design figures |
| SLVT share | 35% of cells | 7.1% and 4.1% | own design figures |
| static IR | 3% per rail, 1% channel and 2% top | 0.51% and 0.70% (estimate: SRAMs at their stated power) | sign-off `ir` |
| routing | M6 channel, M7 top | within both | sign-off `routing` |
| outline | frozen at RTL freeze | channel 96.768 x 45.36 um (4,389 um2), top 167.184 x 190.08 um (31,778 um2) | sign-off `goals`, `frozen` |
| size | 21,000 and 14,000 planned | 9,864 per channel at depth 4 and 13,971 at the top synthesized (14,078 for the patched RTL), 11,552 and 18,613 placed (run 01 gives the cause) | sign-off `size` |
| mutants | 85% of all, 70% of control | channel 30 of 30 and 17 of 20, top 28 of 30 and 19 of 20 | sign-off `mutants` |

## Status

Whirligig-ECC is **signed off** in both releases. Release 1.2 (run 13) ends SIGNOFF PASS at both ECO configurations, `channel_eco` and `whirligig_eco`, in `make eco-signoff` from a clean clone of commit c536c4a and again under `signoff run --release`, with its power goals met. Release 1.1 still ends SIGNOFF PASS at both levels in `make signoff` from the same clone, its layouts byte for byte those of run 12. `make signoff` now runs release 1.2's `make eco-signoff` after release 1.1's steps; at c536c4a the two were run one after the other. `signoff/pending` is empty.

* Closed: every check of the sign-off command at both levels of both releases, `goals` and `frozen` included.
* Own checks: on the layouts of either release six pass, and the seventh, clock-path slew, is not applicable, because no constraint limits the slew on clock paths, so it measures nothing. It fails as soon as a constraint sets such a limit.
* Weaknesses: five mutants of release 1.1's draw that no port or register can tell from the design (run 05), and one more in release 1.2's draw, an SRAM enable held high on idle cycles, which only power shows (run 13); the thin transmit window inside the channel (+4.5 ps and +3.5 ps at SS, broken down in run 10); the timing views' delay arcs, which are written without the 5% derate (run 11); two of the top's `shift` padding cells that hold still needs (run 13). The full list is in the review table.
* Power figures rest on the SRAMs' typical-only views and the specification's fixed SRAM figures, and are estimates.
* The RTL of release 1.1 is frozen at commit 1108552 (run 08). Release 1.2 changes it only by the patch in `eco/`, which make applies to a copy.

## Release 1.2

Release 1.2 is commit c536c4a. It is an ECO on release 1.1's routed databases, and the release to take. Each SRAM wrapper gates its macro's clock with that cycle's `ce_in` (the patch `eco/sram_clock_gates.patch`), and the `shift` hold padding that the receive window of release 1.1 no longer needs is removed, all 296 cells of a channel and 16 of the top's 18. Ports, pins, pin order and outlines are unchanged, and the channel's abstract is byte for byte release 1.1's. Later commits add the records, documents, a bad-input case for the abstract comparison and one reason text of the top's ECO configuration, and change no build.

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

The test command is `make ci`. It runs the sign-off command's function checks at both levels, the testbench on release 1.2's patched RTL, the channel flow through global placement with its constraint and supply checks, equivalence of that netlist with the RTL, the early constraint runs and the floorplan and scan check, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs on every landing (about 15 minutes) |
| `make synth`, `make place`, `make route` | a level's stages, each saved as a database and DEF under `build/LEVEL/` |
| `make signoff` | rebuilds every level of release 1.1 from the RTL to GDS, the flow's own ECO stages included, runs the sign-off command at each level and the project's own checks, then does the same for release 1.2 (`make eco-signoff`) |
| `make views` | the hand-off views of both levels under `build/views/`: GDS, LEF, Liberty per mode and corner, netlist, SPEF at SS and FF, and SDC for `func` and `shift`, listed with size and SHA-256 |
| `make views-compare` | the top's Liberty views of each mode beside flat timing of the same layout in that mode at SS and FF |
| `make own-checks` | flat timing, clock skew and insertion, the lane-group table, utilization and SLVT share, the reset and scan-shift simulations, and the clock-path slew check; the last line counts the checks passed, failed and not applicable |
| `make receive-hold` | a record of the receive lanes' hold in `shift` at the channel, at the top with the channel's view and flat; `RECEIVE_SDC` names another constraints folder |
| `make eco-signoff` | release 1.2: builds release 1.1's databases where they are missing, applies the patch and both ECOs, signs off `channel_eco` and `whirligig_eco` and runs the own checks on the ECO layouts |
| `make eco-checks`, `make eco-views`, `make eco-views-compare`, `make eco-receive-hold` | the own checks, hand-off views, view comparison and receive record of release 1.2 (`build/checks_eco/`, `build/views_eco/`); `make cases-eco-abstract` shows the ECO's abstract comparison failing on an edited copy |
| `make power-breakdown`, `make timing-table`, `make sram-timing` | release 1.2 against release 1.1: power by group and SRAM, worst setup and hold by level, mode and corner, and the SRAMs' paths |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout for pictures and the GDS merge; Verilator; Python 3; and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions and the steps each one runs. Everything that names those tools is kept in `tools/`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`, read at run time and never copied.
