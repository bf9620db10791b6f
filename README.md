# Whirligig-ECC

Whirligig-ECC is the TSV-link SEC-DED and bond-error monitor for four channels of an HBM-style base die, in ASAP7 at 1.0625 GHz. Each channel moves one 128-bit beat per core cycle each way (136 Gb/s) as two (72,64) SEC-DED codewords over 74 TSV lanes per lane group, with two spare lanes per group and direction. Single-bit errors are corrected on the way in. Each error becomes an event that is logged, counted against its lane by a leaky bucket and turned into a repair request once the lane crosses its threshold. The block is four hardened `channel` partitions in a column on the west edge and the `whirligig` top with the AHB-Lite registers, the event units and eight SRAMs.

<img src="runs/whirligig_routed.png" width="320" alt="Routed top level: four channels in the west column, SRAM pairs on the east edge">

The specification is [doc/specification.rst](doc/specification.rst), the port and register contract [doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/runs.rst).

## Targets and results

Figures come from the layouts of commit 1108552, rebuilt byte for byte by the flow of commit d4f7992, in run 08 unless the table names another run. Slack is at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.

| target | required | measured | checked by |
|---|---|---|---|
| clock | 0.941 ns (1.0625 GHz) | channel setup +4.6 ps, hold +3.5 ps; top setup +13.0 ps, hold +10.2 ps in `func` | sign-off, run 08 |
| uncertainty | setup 28 ps, hold 8 ps | in every clock and mode | sign-off `sdc` |
| host ports | 420 ps in and out | flat setup +220.2 ps, hold +17.2 ps | own flat timing |
| AHB and `irq` | 1.8 ns each way | flat setup +1777.1 ps, hold +11.4 ps | own flat timing |
| TSV receive window | ±230 ps at the pins | flat setup +200.3 ps, hold +145.3 ps | sign-off and own flat timing |
| receive spread, per lane group | 50 ps at SS and FF | at most 17.7 ps at SS and 8.2 ps at FF | own lane-group table |
| strobe insertion | 200 ps | at most 156.9 ps at SS and 95.9 ps at FF | own lane-group table |
| transmit skew, per lane group | 45 ps at SS and FF | data -8.4 to -12.8 ps from its clock at SS, -9.0 to -13.3 ps at FF | own lane-group table |
| core_clk skew and insertion | 100 ps and 595 ps | 52.7 ps and 258.9 ps over 11,671 registers of all levels | own flat clock report |
| read latency | 7 cycles | 4.77 (offset 0) and 5.95 (offset 1) in RTL simulation, bench bound 6.0 to leave 0.4 for the trees | bench, every run |
| write latency | 6 cycles | 3 | bench, every run |
| throughput | 136 Gb/s each way | 136.03 Gb/s (`link_gbps`) | bench, workload run |
| utilization | 50% channel, 54% top | 48.7% and 52.9% | own design figures |
| channel spacing | 12 um | 2.06 um | own design figures |
| SLVT share | 35% of cells | 6.9% and 2.6% | own design figures |
| static IR | 3% per rail, 1% channel and 2% top | 0.51% and 1.22% (estimate: SRAMs at their stated power) | sign-off `ir` |
| routing | M6 channel, M7 top | within both | sign-off `routing` |
| size | 21,000 and 14,000 planned | 9,864 per channel at depth 4, 13,971 at the top (run 01 gives the cause) | sign-off `size` |

## Status

The channel is signed off: SIGNOFF PASS in run 08. The top is not signed off: its run ends SIGNOFF OPEN on two items that the hierarchical run cannot judge, each listed in `signoff/pending` with a reason that starts with `tool:` and with the own check that stands in. So Whirligig-ECC as a whole is **not signed off**.

* Closed: every check of the sign-off command at the channel, and at the top all but the two below. All own checks pass on the final layouts.
* Open: the top's `hold/shift` on the 592 receive lanes (-85.6 ps at SS), because the top counts that budget from registers it does not hold; flat timing of the whole block passes it with 42.9 ps. The top's `port_buffers` on the 2,236 west ports, which meet the channels' own port buffers 2.5 um away by design.
* `make signoff` from a clean clone of commit 899f5d5 rebuilt both layouts byte for byte and gave the same verdicts, with the own checks at 7 passed, 0 failed (run 08).
* The RTL is frozen at commit 1108552 (run 08). The outline is fixed: channel 96.82 x 45.36 um, top 167.18 x 190.08 um.

## Use

The test command is `make ci`. It runs the sign-off command's function checks at both levels, the channel flow through global placement with its constraint and supply checks, equivalence of that netlist with the RTL, the early constraint runs and the floorplan and scan check, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs on every landing (about 15 minutes) |
| `make synth`, `make place`, `make route` | a level's stages, each saved as a database and DEF under `build/LEVEL/` |
| `make signoff` | rebuilds every level from the RTL to GDS, ECOs included, then runs the sign-off command at each level and the project's own checks |
| `make views` | the hand-off views under `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC for `func` and `shift` |
| `make own-checks` | flat timing, clock skew and insertion, the lane-group table, utilization and SLVT share, the reset and scan-shift simulations |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout for pictures and the GDS merge; Verilator; Python 3; and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions and the steps each one runs. Everything that names those tools is kept in `tools/`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`, read at run time and never copied.
