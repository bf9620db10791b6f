# Whirligig-ECC

Whirligig-ECC is the TSV-link SEC-DED and bond-error monitor for four channels of an HBM-style base die, in ASAP7 at 1.0625 GHz. Each channel moves one 128-bit beat per core cycle each way (136 Gb/s) as two (72,64) SEC-DED codewords over 74 TSV lanes per lane group, with two spare lanes per group and direction. Single-bit errors are corrected on the way in. Each error becomes an event that is logged, counted against its lane by a leaky bucket and turned into a repair request once the lane crosses its threshold. The block is four hardened `channel` partitions in a column on the west edge, behind a column of port buffers, and the `whirligig` top with the AHB-Lite registers, the event units and eight SRAMs.

<img src="runs/whirligig_routed.png" width="320" alt="Routed top level: four channels in the west column, SRAM pairs on the east edge">

The specification is [doc/specification.rst](doc/specification.rst), the port and register contract [doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/runs.rst).

## Targets and results

Figures come from release 1.1 (run 12): one `make signoff` from a clean clone of commit cdeda3d, whose layouts are byte for byte those of run 09 and release 1.0. Only the receive lanes' budget in `shift` changed, so the rows marked run 12 are new and every other figure equals run 09's. Slack is at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.

| target | required | measured | checked by |
|---|---|---|---|
| clock | 0.941 ns (1.0625 GHz) | channel setup +4.6 ps, hold +3.5 ps; top setup +11.1 ps, hold +5.1 ps in `func` | sign-off, run 09 and run 12 |
| scan shift | 10 ns, hold at SS and FF | channel hold +31.0 ps at SS and +7.7 ps at FF; top +29.1 ps and +9.9 ps | sign-off, run 12 |
| uncertainty | setup 28 ps, hold 8 ps | in every clock and mode | sign-off `sdc` |
| host ports | 420 ps in and out | flat setup +198.9 ps, hold +29.9 ps | own flat timing |
| AHB and `irq` | 1.8 ns each way | flat setup +1785.1 ps, hold +9.9 ps | own flat timing |
| TSV receive window | ±230 ps around the strobe at the pins, `func` and `shift` | `func`: flat setup +169.3 ps, hold +172.2 ps; `shift`: flat +170.3 ps and +172.2 ps, top hold +171.3 ps at SS and +174.9 ps at FF (run 12) | sign-off and own flat timing |
| receive spread, per lane group | 50 ps at SS and FF | at most 16.6 ps at SS and 7.1 ps at FF | own lane-group table |
| strobe insertion | 200 ps | at most 159.0 ps at SS and 97.0 ps at FF | own lane-group table |
| transmit skew, per lane group | 45 ps at SS and FF | data -9.2 to -16.9 ps from its clock at SS, -8.7 to -14.9 ps at FF | own lane-group table |
| core_clk skew and insertion | 100 ps and 595 ps | 41.1 ps and 244.0 ps at SS, 25.9 ps and 160.4 ps at FF, over 11,671 registers of all levels | own flat clock report |
| read latency | 7 cycles | 4.77 (offset 0) and 5.95 (offset 1) in RTL simulation, bench bound 6.0 to leave 0.4 for the trees | bench, every run |
| write latency | 6 cycles | 3 | bench, every run |
| throughput | 136 Gb/s each way | 136.03 Gb/s (`link_gbps`) | bench, workload run |
| utilization | 50% channel, 54% top | 48.7% and 51.9% (top over the core less the channels; 54.4% over the buffer column and strip alone) | own design figures |
| channel spacing | 12 um | 2.06 um | own design figures |
| SLVT share | 35% of cells | 6.9% and 4.1% | own design figures |
| static IR | 3% per rail, 1% channel and 2% top | 0.51% and 1.22% (estimate: SRAMs at their stated power) | sign-off `ir` |
| routing | M6 channel, M7 top | within both | sign-off `routing` |
| outline | frozen at RTL freeze | channel 96.768 x 45.36 um (4,389 um2), top 167.184 x 190.08 um (31,778 um2) | sign-off `goals` |
| size | 21,000 and 14,000 planned | 9,864 per channel at depth 4 and 13,971 at the top synthesized, 11,848 and 18,621 placed (run 01 gives the cause) | sign-off `size` |
| mutants | 85% of all, 70% of control | channel 30 of 30 and 17 of 20, top 29 of 30 and 19 of 20 | sign-off `mutants` |

## Status

Whirligig-ECC is **signed off**: both levels end SIGNOFF PASS in the release 1.1 run (run 12), one `make signoff` from a clean clone of commit cdeda3d, and again under `signoff run --release` at each level. `signoff/pending` is empty.

* Closed: every check of the sign-off command at both levels, `goals` included, and `signoff/pending` is empty. The top's `hold/shift` item, open in release 1.0, is closed by the receive window in `shift` (run 12); its cause was the budget, which held the stack-driven receive lanes to the tester's shift budget. The top's `port_buffers` item, open up to run 08, was closed by the column of port buffers (run 09).
* Own checks: six pass on the final layouts, and the seventh, clock-path slew, is not applicable, because no constraint limits the slew on clock paths, so it measures nothing. It fails as soon as a constraint sets such a limit.
* Weaknesses: five mutants that no port or register can tell from the design (run 05), the thin transmit window inside the channel (+4.6 ps and +3.5 ps at SS, broken down in run 10), the timing views' delay arcs, which are written without the 5% derate (run 11), and the `shift` hold padding that the layout kept from the old budget (296 buffers a channel, 18 at the top) and no longer needs (run 12). The full list is in the review table.
* The RTL is frozen at commit 1108552 (run 08), and the outlines are held by the sign-off goals.

## Release 1.1

Release 1.1 is commit cdeda3d. It changes the constraints: the receive lanes in `shift` take the stack's window around their strobe at the pins, as in `func`, in place of the tester's budget (commit 2e6b284). The layout flow's `shift` hold padding keeps the budget that the layouts were built with, so both layouts are those of release 1.0, byte for byte. The own-check tally and `make views-compare` changed with it.

* Signed off: the `channel` and the `whirligig` top, SIGNOFF PASS in the release run (28 and 30 checks pass) and under `signoff run --release` at each level.
* One `make signoff THREADS=12` from a clean clone took 26 minutes 13 seconds; the own checks ended `6 passed, 0 failed, 1 not applicable` (run 12).
* The receive lanes' hold in `shift` at SS went from -58.7 ps to +171.3 ps at the top, and from +69.8 ps to +172.2 ps flat (run 12 gives both levels, flat timing and both corners, before and after).
* Views: the `shift` SDC changed and the `shift` Liberty views came out byte for byte as before. `make views-compare` now compares both modes, and every setup, hold and window figure of the top's views agrees with flat timing within 0.1 ps; the delay arcs read about 5% short, the derate that they are written without, which the integration notes leave to the integrator (run 11, run 12).
* CI (`.ci/run`) from a fresh clone of 8be8367 (release 1.1 and its records) with an empty HOME took 15 minutes 12 seconds and ended `7 passed, 0 failed`.

## Release 1.0

Release 1.0 was commit 0e41bc7 (run 11). It signed off the channel and left the top SIGNOFF OPEN, and SIGNOFF FAIL under `--release`, on the `hold/shift` row that release 1.1 closes. Its views, layouts and every figure other than the receive lanes' hold in `shift` are those of release 1.1.

## Use

The test command is `make ci`. It runs the sign-off command's function checks at both levels, the channel flow through global placement with its constraint and supply checks, equivalence of that netlist with the RTL, the early constraint runs and the floorplan and scan check, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs on every landing (about 15 minutes) |
| `make synth`, `make place`, `make route` | a level's stages, each saved as a database and DEF under `build/LEVEL/` |
| `make signoff` | rebuilds every level from the RTL to GDS, ECOs included, then runs the sign-off command at each level and the project's own checks |
| `make views` | the hand-off views of both levels under `build/views/`: GDS, LEF, Liberty per mode and corner, netlist, SPEF at SS and FF, and SDC for `func` and `shift`, listed with size and SHA-256 |
| `make views-compare` | the top's Liberty views of each mode beside flat timing of the same layout in that mode at SS and FF |
| `make own-checks` | flat timing, clock skew and insertion, the lane-group table, utilization and SLVT share, the reset and scan-shift simulations, and the clock-path slew check; the last line counts the checks passed, failed and not applicable |
| `make receive-hold` | a record of the receive lanes' hold in `shift` at the channel, at the top with the channel's view and flat; `RECEIVE_SDC` names another constraints folder |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout for pictures and the GDS merge; Verilator; Python 3; and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions and the steps each one runs. Everything that names those tools is kept in `tools/`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`, read at run time and never copied.
