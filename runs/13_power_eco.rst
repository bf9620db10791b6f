Run 13: power recovery by ECO, and release 1.2
===============================================

Release 1.1 is signed off at 79.86 mW at TT on the workload. Release 1.2 recovers power by an ECO on its routed databases: each SRAM wrapper gates its macro's clock with that cycle's ``ce_in``, and the ``shift`` hold padding that the receive window of release 1.1 no longer needs is removed. Release 1.1's RTL, constraints and flow stay as they are. The RTL change is the patch ``eco/sram_clock_gates.patch``, which make applies to a copy of ``rtl/``. The layout changes are two scripted stages on release 1.1's final databases, flow/channel_eco.tcl and flow/whirligig_eco.tcl, the channel first. Each level has its own sign-off configuration (``channel_eco``, ``whirligig_eco``) with the same locked limits, a ``[frozen]`` table that starts from release 1.1's routed DEF, and the ECO's power goals.

Before
------

``make power-breakdown`` on the sign-off runs of release 1.1 (runs/excerpts/power_breakdown.txt), in mW at TT on the workload:

======================= ======== =======
group                   channel  top
======================= ======== =======
total                   6.883    79.864
internal                4.822    28.962
switching               2.035    2.322
leakage                 0.026    1.046
clock                   1.405    2.289
sequential              3.942    4.738
combinational           1.536    1.385
macro                   0.000    71.453
======================= ======== =======

The top's macro power is the four channels at their own run's 6.883 mW (27.53 mW, 34.5%), the eight SRAMs by their Liberty views (23.92 mW, 29.9%) and the specification's fixed 3 mW for each 256x64 and 2 mW for each 256x32 (20.0 mW, 25.0%), which the analysis adds whatever the SRAMs do. Each SRAM's own power is 2.86 mW internal and 0.129 mW leakage, the same for every macro whether it is accessed or not: the views charge the clock pin on every edge. The channel's 296 padding cells take 0.093 mW (1.35% of the channel), and the top's 18 take 2.4 nW, all of it leakage, since nothing on their paths switches in the workload. The figures bear out the causes that the ECO was planned on (review table, R14).

The ECO
-------

**Channel.** flow/padding_slack.tcl times the padding on release 1.1's database in four sessions, ``func`` and ``shift`` at SS and FF. The padding is the 296 hold buffers between the receive lane ports and their capture flops, in 148 chains of two. A chain goes where its worst hold slack less its own delay keeps the flow's 10 ps hold margin in every session. All 148 qualify, the tightest with +70.0 ps at SS (``hold2287``, ``hold2288``: 141.0 ps of slack, 71.0 ps of delay). The script joins each chain's input net to its loads, routes the joined nets again and fills the gaps. No cell moves. The abstract came out byte for byte equal to release 1.1's (``make eco-abstract-check``), and the Liberty views were written again, one corner a session.

**Top.** The same tables at the top hold 18 cells in 17 chains, the cells that release 1.1's ``shift`` padding step marked. 16 are removed. ``hold5662`` and ``hold5663``, on ``wd_in[36]`` of ``u_event_unit_2.u_log_ram``, stay, because without them that pin would keep 7.7 ps of hold at FF in both modes. Each SRAM then gets its gate, ``<wrapper>.u_clock_gate.u_cell`` (ICGx1), named as synthesis of the patched RTL names it. Its enable is the net on the macro's ``ce_in``, its test enable the ``scan_en`` net of the nearest scan flop, and it drives the SRAM's own clock buffer, which still drives the 25 fF pin (R13). It stands in the nearest run of fill beside that buffer wide enough for it, so every other cell stays locked and in place. It takes its clock from the input of the level-5 buffer that fed the SRAM's buffer, one level higher in the tree, which gives back the gate's delay. The SRAMs' clock pins are then reached at 226.4 to 237.2 ps at SS in the ECO's own timing of its extracted database, against 237.3 to 244.0 ps before.

The first detailed route of the top's ECO got to one marker in three rounds, then gave up and left 1,459 markers, M1 patches that the router had put on vias beside the rails (sign-off's ``routing`` check read 1,457). A second ``detailed_route`` call in the same session cleared them, and flow/eco_route.tcl now always routes twice. An attempt that wrote the database after extraction, as the flow's own ECO stage does, left the patches in place.

``[frozen]`` figures from sign-off (release 1.1's routed DEF against the ECO's):

========== ============ ============= ============= =========== ============= ===========================================
level      cells added  cells removed cells resized cells moved nets rerouted kept
========== ============ ============= ============= =========== ============= ===========================================
channel    0            296           0             0           996           ports, pins, pin order, outline, logic,
                                                                              clock tree, placement except the padding
top        8            16            0             0           2,165         ports, pins, pin order, outline, placement
                                                                              except the padding
========== ============ ============= ============= =========== ============= ===========================================

The rerouted nets are mostly neighbours that the router moved to make way. Fill is not counted.

After
-----

``make power-breakdown`` on the ECO's sign-off runs, in mW:

======================= ======== =======
group                   channel  top
======================= ======== =======
total                   6.786    59.912
internal                4.748    9.485
switching               2.012    2.236
leakage                 0.026    1.046
clock                   1.405    2.173
sequential              3.941    4.738
combinational           1.440    1.384
macro                   0.000    51.617
======================= ======== =======

The SRAMs fell from 23.92 to 4.47 mW: a counter RAM now takes 0.723 mW (0.594 internal), a log RAM 0.396 mW (0.267 internal). By their internal power the log RAMs are clocked in about 9% of the workload's 3,120 cycles, which is reset and the 256-cycle clear, and the counter RAMs in about 21%, which adds two cycles in sixteen for the refresh, as planned. The channel fell by 0.097 mW, a little more than its padding's own 0.093 mW. Both goals are met: the channel at 6.786 mW against 6.85, the top at 59.91 mW against 64.0. Every figure rests on the SRAMs' typical-only views and the fixed SRAM figures, so it is an estimate.

Timing
------

``make timing-table`` (runs/excerpts/timing_table.txt) sets the worst setup and hold of release 1.2 against release 1.1, at each level from sign-off and flat from the own check, in each mode at SS and FF. Setup in ``shift`` gained 31 to 64 ps everywhere, where the receive lanes were the worst paths and lost their padding. Every other figure is within 0.6 ps of release 1.1, but for flat hold at FF:

======== ====== ====== ====== =========== =========== ======== =================================================
level    mode   corner check  release 1.1 release 1.2 change   worst path of release 1.2
======== ====== ====== ====== =========== =========== ======== =================================================
flat     func   FF     hold   +9.7        +7.4        -2.3     ``scan_in[0]`` to ``u_event_unit_0.u_counter_engine.read_word[7]`` (SI)
flat     shift  FF     hold   +9.7        +8.1        -1.6     the same class of scan input paths
======== ====== ====== ====== =========== =========== ======== =================================================

The cause is the two gates of event units 0 and 1, which take their clock from ``clknet_4_1_0_core_clk``. Their pins and wire raise that net's slew at FF from 10.3 to 16.8 ps, so the level-5 buffer below it is 5.3 ps slower, and the capture flop's clock arrives 6.5 ps later (147.2 to 153.8 ps) while the scan input's reference, the mean arrival, moves 1.5 ps. The path's slack falls from +12.4 to +7.4 ps. It still meets hold.

The same load moves the whole top later. In the own clock check the top's 3,639 registers and SRAM pins average 237.3 ps at SS against 228.7 ps before, the mean over all 11,671 registers moves from 221.4 to 224.1 ps, and the latest arrival falls from 244.0 to 241.9 ps, so skew is 39.1 ps against 41.1. Since the host budgets count from that mean, flat setup of the host inputs fell by 2.5 ps (+198.9 to +196.4 ps at SS) and that of the host outputs rose by 2.5 ps. The integration notes give the new mean.

The receive lanes' hold fell by the padding's delay and still has a wide margin: in ``shift`` at SS +68.8 ps in the channel (was +135.3), +102.6 ps at the top (+171.3) and +103.5 ps flat (+172.2), and +122.2, +142.5 and +143.6 ps at FF (``make eco-receive-hold``). In ``func`` the flat figure is +103.5 ps at SS and +143.6 ps at FF (was +172.2 ps at SS).

``make sram-timing`` times the SRAMs flat in ``func`` (runs/excerpts/sram_timing.txt), in ps:

========================================= ============ ============ ============ ============
paths                                     1.1 SS       1.2 SS       1.1 FF       1.2 FF
========================================= ============ ============ ============ ============
read paths from the 8 SRAMs               +512.3       +528.1       +593.3       +605.3
setup at the 464 SRAM inputs              +146.7       +131.5       +519.3       +507.7
hold at the 464 SRAM inputs               +78.7        +87.0        +11.7        +20.7
setup at the 8 gates' enables             -            +158.8       -            +534.6
hold at the 8 gates' enables              -            +283.4       -            +144.7
========================================= ============ ============ ============ ============

The SRAMs are clocked 7 to 11 ps earlier than before, so the read paths gained and the input setup lost about 15 ps at SS, and input hold at FF gained 9 ps. The gates' enables, whose worst path starts at the ``clearing`` register, have 158.8 ps of setup at SS at the gates' own, earlier, clock pins.

Sign-off
--------

Release 1.2 is commit c536c4a. ``make signoff THREADS=12`` and then ``make eco-signoff THREADS=12`` ran in a clean clone of it inside the project's workplace, so that ``lock`` compares the limits with the locked ones, with an empty build folder (runs/excerpts/channel_eco_signoff.txt, whirligig_eco_signoff.txt and eco_own_checks.txt).

* ``make signoff`` (release 1.1) took 34 minutes 3 seconds. Both final DEFs came out byte for byte those of release 1.1 (``23774a72…`` and ``fe56b41b…``), both levels ended SIGNOFF PASS (28 and 30 checks) and the own checks ``6 passed, 0 failed, 1 not applicable``.
* ``make eco-signoff`` then took 30 minutes 2 seconds: the patched RTL and its synthesis, both ECOs, both sign-offs and the own checks on the ECO layouts. Both ECO DEFs equal those built in the working tree, where the figures above were first measured.
* channel_eco: SIGNOFF PASS, 29 checks pass, ``record`` among them. ``frozen`` passes all eight items, power 6.786 mW, IR 0.51%, setup +4.5 ps and hold +3.5 ps at SS. Mutants 30 of 30 and 17 of 20, with the same three survivors as release 1.1.
* whirligig_eco: SIGNOFF PASS, 31 checks pass, ``levels`` on the channel's ECO run and ``record`` among them. Power 59.91 mW, IR 0.70% on VDD and 0.67% on VSS (release 1.1: 1.22%), setup +11.1 ps and hold +5.1 ps at SS. ``equiv`` proves the ECO netlist against synthesis of the patched RTL, and ``rtl`` against the patched RTL. The locked testbench passes on the patched RTL, and gate simulation on both ECO netlists and on the patched RTL's synthesis. Mutants 28 of 30 and 19 of 20: the draw of the patched RTL differs from release 1.1's, and survivor 15 is new (see below).
* The own checks on the ECO layouts ended ``6 passed, 0 failed, 1 not applicable``. Flat timing passes in both modes at SS and FF, core_clk skew over all 11,671 registers, the eight SRAM pins included, is 39.1 ps at SS and 22.0 ps at FF with the latest arrival at 241.9 ps, the lane groups are within their limits, utilization is 48.0% and 51.9%, and the reset and scan-shift simulations pass on the ECO netlists and the patched RTL.

``signoff run signoff/LEVEL_eco.toml --release -j 12`` then ran once at each level in the same clone, each with its own output folder: channel_eco SIGNOFF PASS (29 checks, 6 minutes 59 seconds), whirligig_eco SIGNOFF PASS (31 checks, 14 minutes 47 seconds).

``make eco-views`` built every view of release 1.2 and its manifest passed, and ``make eco-views-compare`` agrees with flat timing as release 1.1 does: setup, hold and windows within 0.1 ps, delay arcs about 5% short for the derate that they are written without. In the same clone, after the release runs, ``make views-compare`` rebuilt release 1.1's views, every one of the same size and SHA-256 as those of the working tree, and ``make eco-views-compare`` those of release 1.2 (4 minutes 4 seconds for both).

CI (``.ci/run``) now also applies the ECO patch and runs the locked testbench on the patched RTL (step ``eco-bench``, 39 seconds). From a fresh clone of 6bc4f82 with an empty HOME it took 14 minutes 49 seconds and ended ``8 passed, 0 failed``.

Failed and unchecked
--------------------

* Mutant 15 of the release 1.2 draw survives: the log writer's RAM enable held high in every cycle without a clear, AHB read or log write. The log RAM then reads on idle cycles, and the read data is used only on the cycle after an AHB read, so no port or register shows it, only power. The sign-off command sets such mutants aside when its analysis finishes, which it did not at the top's size. The testbench is locked and may not look inside the design, so no test was added.
* Two of the top's padding cells stay (above).
* Power and IR rest on the SRAMs' typical-only views and the specification's fixed SRAM figures, and are estimates.
* The first detailed route of the top's ECO gave up as described above. The second call is a workaround, not a cure of its cause.
