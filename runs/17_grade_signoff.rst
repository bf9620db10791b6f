Run 17: the 1.2 GHz grade routed, signed off and released as release 2.0
=========================================================================

Run 16 took both levels of the grade through global route at 0.833 ns. This run routes them, repairs and extracts them, signs off ``channel_1200`` and ``whirligig_1200`` and builds the grade's own checks and views. No RTL changed: the grade is release 1.4's RTL with its two patches, and no path failed at sign-off, so neither change held in reserve (the counter engines' threshold comparison as a balanced tree, the repair queue's duplicate check) was made.

SRAM clocks through their gates
-------------------------------

The grade had run release 1.1's top tree script, which takes each SRAM's clock pin off its net and gives it a buffer from the nearest leaf, so each of release 1.2's wrapper gates drove nothing and every SRAM was clocked on every edge. The grade now has its own top tree script (``flow/grade_1200/whirligig_clock_tree.tcl``). Each gate's clock leaves core_clk while the tree is built; afterwards the gate takes its clock from the input of the leaf buffer nearest to its SRAM's clock pin and drives a buffer of its own beside that leaf, which drives the SRAM. The stage fails unless every SRAM's clock pin is driven by its own buffer and that buffer by ``u_clock_gate`` of the SRAM's wrapper. ``make cases-sram-clock`` runs the same stage on a copy of the placement with release 1.1's script, and the check fails::

   SRAM CLOCK FAULT: u_event_unit_0.u_counter_ram.u_macro clock pin not reached through u_event_unit_0.u_counter_ram.u_clock_gate by its own buffer
   tests/cases/grade_sram_clock_release_tree.txt: failed, as it must

Flat timing of the final layouts puts the SRAMs' clock pins at 287 ps at SS, against a mean of 227 ps over all core_clk registers, because the gate takes a leaf's place and is slower than it (own clock report). The SRAMs' inputs then need more hold: the top's hold cells grew from 547 (33.7 um2) in trial 2 to 1,509 (92.8 um2), most of them in chains of four or five HB1 cells on the SRAMs' data and address pins. Their setup came down from +139.5 ps (trial 2, global route) to +48.3 ps at the final layout, the worst path running through such a chain into ``u_event_unit_1.u_log_ram.u_macro/wd_in[27]`` against the SRAM's 50 ps setup. The gate enables, which trial 2 timed on gates that drove nothing, have +183.2 ps. ``equiv``, ``clocks``, ``slack`` and the power goal pass on ``whirligig_1200``.

Hold on branches
----------------

In trial 2 a 50 ps delay cell sat on the first net of the counter engines' worst setup path, which it shared with a branch to an SRAM data pin. Hold repair puts its cell at the driver of a failing path. Every hold repair of the grade now runs through one procedure (``flow/grade_1200/setup.tcl``). After repair, each new delay cell whose worst setup path has less than 100 ps, to an endpoint whose hold through the cell keeps the margin without it, is taken out, and its input net is kept from buffering while repair runs again, up to four rounds. At the tree stage this took off the cells that repair had put on the same stem again, from the tree log::

   hold on branches, round 1: hold5986 (45.9 ps) leaves the stem of a path with 47.7 ps of setup slack to u_event_unit_1.u_counter_engine.repair_state[0]$_SDFFE_PP0P_/D, which keeps 147.5 ps of hold without it
   hold on branches, round 2: hold6470 (32.1 ps) leaves the stem of a path with 21.4 ps of setup slack to u_event_unit_1.u_counter_engine.repair_state[0]$_SDFFE_PP0P_/D, which keeps 189.8 ps of hold without it

The path from ``write_word[0]`` to ``repair_state[0]`` of event unit 1, before and after:

=================================== ====================== =================
layout                              delay cell on the stem setup slack at SS
=================================== ====================== =================
trial 2, global route               HB, 50.1 ps            +21.4 ps
an earlier route of this run, final HB4, 81.7 ps           +26.8 ps
final layout                        none                   +170.2 ps
=================================== ====================== =================

The two setup figures are the flow's timer on the final extraction, one path at a time. Five cells left their stems at the tree stage and one at global route, at the top, and none in the channel. The counter engines' worst path is now another one, at +25.0 ps (``read_word[16]`` to ``write_word[4]``).

Routing, repair and the matched delay
-------------------------------------

Both levels are routed by the layout tool, extracted by the open extractor, and repaired on those parasitics at SS and FF in one session, each corner reading the SPEF for itself. In the channel the post-route repair comes first, with its 10 ps hold margin and the kit's delay cells, and the matched delay then runs its three rounds as the last change to the routing (R28). The repair added 225 hold cells in the channel and 496 at the top. The top's repair cannot reach its margin on the ``tsv_tx_data`` outputs, which follow the channel's matched lanes, and stops there (RSZ-0064), as in the releases.

The first whole sign-off of the channel failed one DRC rule in one window::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (56.17, 13.09) in channel; stock blocks have none

The router had drawn an M1 wire along an OR2x2's B pin between two of its own vias, off the pin's centre line. The grade's detailed routes now start on M2, as the kit's stock flow does. The channel then had no M1 wire left, and drc passed at both levels.

The grade's own lane-group check then failed on the receive spread: 65.4 to 66.7 ps at SS in lane group 0 of every channel, against 50 ps. Repair at global route had put delay cells of about 62 ps on some receive lanes (``hold3902``, HB2xp67, on ``tsv_rx_data[44]``), although every receive lane keeps about 100 ps of ``func`` hold at both corners (129 ps at SS through one such cell on the final extraction). Every hold repair of the grade now holds the lanes' nets, from each ``tsv_rx_data`` port to its capture flop, from buffering. The channel lost 64 hold cells with them, and the spread came to 35.2 ps.

Sign-off
--------

The layouts of commit da0bd00 end SIGNOFF PASS in whole runs, channel 29 checks and top 31. Whole runs with ``--record`` on the layouts before the receive-lane fix wrote the record (commit 3fece87), and runs of the checks that give its figures renewed it on the final layouts (commit 92ff20a). The full tables are in ``runs/grade_signoff.txt`` (``make grade-signoff-table``).

``make signoff THREADS=10`` from a clean clone of commit 7b39136, its build seeded with the stage databases of releases 1.1 to 1.4 and none of the grade's, took 156 minutes 3 seconds and ended with no failure. Every stage of releases 1.1 to 1.4 found its inputs unchanged, and their seven configurations ended SIGNOFF PASS with their own checks at 6 passed, 0 failed, 1 not applicable, the spare maps passing. The grade was built from its RTL, both its configurations ended SIGNOFF PASS, its own checks at 8 passed, 0 failed, 1 not applicable, and its hand-off views passed. Its final DEFs equal those of the working tree at the time byte for byte, and its records and pictures too; the GDS files differ as files but compare equal in content (cells, layers and shapes, by KLayout's layout comparison). That clone lay outside the workplace, so the lock check found nothing to compare there and stood N/A.

``make signoff THREADS=10`` then ran from a clean clone of commit d301b53 inside the workplace with an empty build folder, so that every release was built from its RTL and the lock check compared the limits with the locked ones. After 2 hours 34 minutes 54 seconds it had built and signed off every release: ``channel`` 28 checks, ``whirligig`` 30, ``channel_eco`` 29, ``whirligig_eco`` 31, ``channel_spares`` 29, ``whirligig_spares`` 31, ``whirligig_metal`` 32, ``channel_1200`` 29 and ``whirligig_1200`` 31, all SIGNOFF PASS with the lock; the own checks of releases 1.1 to 1.4 at 6 passed, 0 failed, 1 not applicable, the grade's at 8 passed, 0 failed, 1 not applicable; the spare maps, release 1.4's change list and its mask comparison passing, the latter with shape counts equal to the committed ones. The run then failed in the grade's hand-off views::

   abstract: build/whirligig_metal/whirligig.lef is missing
   grade hand-off views: FAILED

The abstract check compares the grade's top abstract with release 1.4's, which no target of ``make signoff`` writes; the seeded clone had found it in its build. Commit 2e3be2d makes both abstracts prerequisites of the check and of its bad-input case. In the same clone at that commit, ``make grade-signoff THREADS=10``, the grade's part of ``make signoff``, took 30 minutes 25 seconds with every stage's inputs unchanged: both configurations SIGNOFF PASS (29 and 31 checks), own checks 8 passed, 0 failed, 1 not applicable, hand-off views passed with both abstracts equal to release 1.4's, and the records and pictures that it writes equal the committed ones. ``make grade-release THREADS=10`` in the same clone then ran ``signoff run --release`` on both configurations, each with its own ``--out``: ``channel_1200`` SIGNOFF PASS, 29 checks, and ``whirligig_1200`` SIGNOFF PASS, 31 checks, 24 minutes 1 second for the two. A whole ``make signoff`` at commit 2e3be2d has not run to its end: started in the same clone, it was stopped after ``channel``, ``whirligig``, ``channel_eco``, ``whirligig_eco`` and ``channel_spares`` had passed again, with their own checks.

======================== ====================== =======================
figure                   channel_1200           whirligig_1200
======================== ====================== =======================
setup, func SS / TT / FF +5.5 / +7.3 / +7.1 ps  +8.3 / +12.3 / +13.8 ps
hold, func SS / TT / FF  +5.3 / +8.8 / +10.8 ps +7.7 / +14.0 / +12.5 ps
setup, shift SS          +207.7 ps              +192.1 ps
hold, shift SS / FF      +27.3 / +10.8 ps       +29.8 / +12.5 ps
power at TT, workload    7.886 mW (goal 8.0)    68.540 mW (goal 70.0)
static IR                0.60%                  0.82%
utilization (own script) 49.88% (limit 50%)     52.73% (limit 54%)
SLVT share (own script)  6.2%                   7.1%
DRC, router violations   0, 0                   0, 0
======================== ====================== =======================

The worst setup at SS in each stage, from the flow's timer on the final extraction, against trial 2 at global route:

======================= ======= ===== ======================= ======= =====
channel stage           trial 2 final top stage               trial 2 final
======================= ======= ===== ======================= ======= =====
SEC-DED encoders        58.0    78.6  counter engines         21.4    25.0
transmit steering       89.4    97.8  log writers             46.0    70.6
transmit window         4.6     5.4   repair queue            30.9    43.6
receive unshift         63.1    81.8  control registers       42.3    88.7
syndrome and correction 40.1    49.1  SRAM pins               139.5   48.3
receive events          47.5    61.6  SRAM clock gate enables 166.3   183.2
======================= ======= ===== ======================= ======= =====

The transmit window on the final extraction has +5.4 ps at SS and +7.1 ps at FF in the channel and +7.9 ps and +13.6 ps at the top (setup side, ``stages_final.tsv`` and ``stages_final_ff.tsv``). Sign-off's worst ``func`` hold, +5.3 ps in the channel and +7.7 ps at the top at SS, is on the same lanes.

Area
----

The channel ends at 49.88% with its spares, 0.12% under its limit (about 5 um2). Against trial 2 it gained 160 hold cells (8.6 um2) and nothing else, so no area had to be recovered. That leaves almost no room: a later change that adds cells to the channel must first take area back, from the 1,214 cells that synthesis restructured at 0.833 ns (144.2 um2) or from repair buffers on paths with slack.

Power
-----

``runs/grade_power.txt`` (``make grade-power``) splits both sign-off runs by group against release 1.4's, the channel against release 1.3's channel, which release 1.4 keeps. The channel's flops and clock tree scale with the clock (x1.17 and x1.14 against x1.129), its logic by x1.24 with the faster cells, and its SLVT leakage by x1.23; its hold cells fall to 0.057 mW, with 673 of the kit's delay cells against release 1.3's buffers. At the top, sign-off gives the SRAMs and the four channels one macro figure; the table takes the channels at their own run's figure and leaves the rest to the SRAMs, which then scale exactly with the clock (x1.129), as their gates were already in release 1.4.

========================== ================ ========== =====
group                      release 1.4 (mW) grade (mW) ratio
========================== ================ ========== =====
channel                    6.787            7.886      1.162
top: SRAMs                 24.473           27.636     1.129
top: channels              27.147           31.543     1.162
top: clock trees and gates 2.173            2.475      1.139
top: flops                 4.741            5.352      1.129
top: logic and hold cells  1.389            1.534      1.104
block                      59.924           68.540     1.144
========================== ================ ========== =====

Static IR with the SRAMs at 3.4 and 2.3 mW, from sign-off's ``ir`` check: 0.60% in a channel and 0.82% at the top, against 1% and 2%.

Own checks at 0.833 ns
----------------------

``make grade-checks`` runs the own checks on the final layouts through the sign-off runs' netlists and parasitics, with the grade's constraints: 8 passed, 0 failed, and clock-path slew not applicable, as in every release. Every ``func`` session and both reset simulations name a core_clk period of 833.0 ps (``check-clock-period``).

==================================== ================== ================= ============
check                                SS                 FF                limit
==================================== ================== ================= ============
core_clk skew, all levels            73.6 ps            40.2 ps           100 ps
core_clk insertion, latest           286.9 ps (an SRAM) 180.0 ps          595 ps
strobe insertion, worst group        150.6 ps           86.1 ps           200 ps
receive spread, worst group          35.2 ps            16.2 ps           50 ps
transmit skew                        -13.6 to -7.7 ps   -10.4 to -5.5 ps  within 45 ps
flat func, host inputs setup / hold  +116.8 / +85.0 ps  +258.6 / +27.5 ps 0
flat func, tsv transmit setup / hold +10.8 / +10.7 ps   +14.3 / +18.8 ps  0
read latency, worst group            6.48 cycles        6.22 cycles       7 cycles
==================================== ================== ================= ============

Flat timing also passes in ``shift`` at both corners, and the reset simulation (RTL and both netlists at 833 ps, the grade's RTL from its design files) and the scan-shift simulation through every chain pass. The read latency adds to the bench's 5.95 cycles on RTL the strobe's way to each group's pointer synchronizer and that flop's setup, less its own core_clk arrival, plus the mean core_clk arrival to which the host's clock is balanced.

Spare reach
-----------

``make grade-spare-delay`` gives each spare kind's delay at SS over 25 um at 0.833 ns beside each stage's slack in the sign-off runs. The cheapest spare gate costs 94.9 ps in a channel (NAND2x1, SLVT) and 105.3 ps at the top (BUFx2), about what it cost at 0.941 ns, while every stage lost slack with the period. A metal-only fix therefore reaches no stage of the channel (the encoders keep 78.6 ps, syndrome and correction 49.2 ps) and at the top only the AHB slave (+1765.8 ps) and the register bridge (+259.5 ps). The counter engines (+25.0 ps), the log writers (+70.8 ps), the repair queue (+44.0 ps) and the control registers (+88.9 ps) are out of its reach.

Hand-off views
--------------

``make grade-handoff-views`` writes each level's ``func`` SDC whole from the grade's constraints on its hand-off netlist and parasitics, checks that re-reading it gives the same figures, builds the top's ``func`` views and the abstract-against-flat comparison with it, and passes only where core_clk is 833 ps in both handed-off files; given the release constraints it fails with 941 ps (``make cases-grade-checks``). The channel's abstract equals release 1.4's in outline (96.768 x 45.36 um) and all 700 pins, and the top's in outline and all 2,406 pins. ``shift`` stays at 100 MHz, so its constraints and views are the releases'. As in the releases, the comparison finds 8 figures more than 1% apart, all of them the views' underated delay arcs.

What failed or stayed unchecked
-------------------------------

* The first channel route failed drc on one marker, and the first own lane-group check failed on receive spread (above).
* ``make signoff`` from an empty build failed at its last step, the grade's abstract check, until commit 2e3be2d (above). The grade's part ran again at that commit and passed, but a whole ``make signoff`` at that commit has not run to its end. Sign-off's DRC samples windows (36 of 50 in the channel, 68 of 340 at the top), so a router fault outside them would not show.
* The channel's power is 1.4% under its goal and its utilization 0.12% under its limit, so the grade leaves the channel no room for a base-layer ECO, and a metal-only fix reaches none of its stages.
* The thin transmit window stays as in every release (+5.4 ps setup and +5.3 ps hold at SS in the channel).
* The gated SRAM clocks arrive about 60 ps after the mean of the registers at SS, which sets the top's skew (73.6 ps of 100) and takes 1,509 hold cells at the top, most in chains on the SRAM pins.
* The receive lanes are held from hold repair by their port names, so a lane that needed hold would not get it; the own flat check and sign-off read their hold (+126.5 ps flat at SS).
* The handed-off SDC loses the constraints' comments and with them the written reasons of the exceptions, which stay in the source files; the top's two 1.0 derates on the channel instances, which the writer drops, are appended by the script.
* No RTL change was needed, so neither change held in reserve was tried.
