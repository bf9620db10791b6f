Run 14: spare cells by a base-layer ECO, and release 1.3
=========================================================

Release 1.2 carries no spare cells, so a fix of one gate after tape-out would need every mask again. Release 1.3 adds clusters of spares to release 1.2's routed databases by a second ECO, so that the next fix can be made on metal and via masks alone. Releases 1.1 and 1.2 stay as they are: their RTL, constraints, flows and configurations are untouched, and ``make signoff`` still rebuilds both byte for byte before it builds release 1.3. The spare stage is flow/spares.tcl, run on release 1.2's final database of each level, the channel first, with the sites that scripts/spare_sites.py computes from the same database. Each level has its own sign-off configuration (``channel_spares``, ``whirligig_spares``) with the same locked limits and common parts, a ``[frozen]`` table that starts from release 1.2's routed DEF, and the power goals of 6.80 mW and 60.0 mW.

The spare stage
---------------

A cluster is a TIELOx1 with 14 regular-VT spares around it (two INVx1, a BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an AOI22x1, an OAI22x1, an XOR2x1 and two SDFHx1), and in a channel also two SLVT XOR2x1 and one SLVT NAND2x1 (R16). Every input is on the cluster's tie net ``spare_<cluster>_low``, the flops' clock pins included (R15), and every output is open. Each cell, widest first after the tie cell, takes the free spot of fill nearest to the site, within 4 um of its row and 15 um along it. The fill under it is removed, every cell that stood before is LOCKED around ``detailed_placement`` (no spare moved either), only the tie nets are routed, and the gaps are filled again. The spares and tie nets are marked dont_touch so that a later repair keeps them.

The channel's sites are the centres of a 5 x 2 grid over its core. At the top, eleven sites start at the mean place of the registers of the units that the plan names (register bridge and control registers, repair queue and interrupt, each event unit's counter engine and log writer) and in the mid-height gap between the SRAM pairs, and five more at the registers farthest from every site so far. All sixteen then move to the middle of their nearest registers in the Manhattan sense, the first eleven by 8 um at most. That took the farthest register from 23.3 um (greedy sites alone) to 18.7 um on release 1.2's layout before any cell was placed.

First trial
-----------

Before anything else, ``signoff run signoff/channel_spares.toml --only constrained,clocks,structure,equiv,frozen,power`` ran on the first spare layout of the channel with its own output folder: all six checks passed with no entry beyond the ``[frozen]`` except (``spare_*``). The timer takes the tied clock pins as constants, ``structure`` accepts the cells that drive nothing, and equivalence proves the netlist against release 1.1's synthesis with the spares unobservable. No constraint for the spares was needed, so no release 1.3 constraint file exists (R15). At the top ``structure``, ``equiv`` and ``frozen`` passed the same way, and ``power`` needed the channel's own sign-off report, which the next whole run of the channel gave. The whole runs that followed needed no other entry at either level.

Layout and ``[frozen]``
-----------------------

The channel's spare stage, with its GDS, abstract and Liberty views, took 29 seconds, and the top's with its GDS 50 seconds. The channel's abstract came out byte for byte equal to release 1.2's, and therefore release 1.1's (``make spares-abstract-check``; ``make cases-spares-abstract`` shows it failing on an edited copy).

``[frozen]`` figures from sign-off (release 1.2's routed DEF against release 1.3's), with ports, pins, pin order, outline, logic, clock tree and placement kept except ``spare_*``:

========== ============ ============= ============= =========== =============
level      cells added  cells removed cells resized cells moved nets rerouted
========== ============ ============= ============= =========== =============
channel    180          0             0             0           41
top        240          0             0             0           1,438
========== ============ ============= ============= =========== =============

The rerouted nets are the tie nets and neighbours that the router moved. In the channel the router's iterations reached no marker. At the top they reached none by the third, and the router then ran its own second pass, which started from 1,120 M1 spacing markers, the patches it puts beside the rails, and ended with none after eight iterations. That pass reworked the neighbouring wires, which is why the top counts 1,438 rerouted nets. The stage calls ``detailed_route`` once and needed no second call. Release 1.2's give-up was preceded by the router's warning of two walled-in pins (``scan_out[22]``, ``rebuffer4281/Y``) on nets that its ECO routed again; the spare route touches no such net and gave no such warning. tools/README.rst keeps the router's lines.

Spare map
---------

``make spares-map`` runs scripts/spare_map.py on each level's final DEF (runs/spare_map_channel.txt and runs/spare_map_whirligig.txt, generated by it). ``make cases-spare-map`` shows it failing on six edited copies: a cluster removed, an output connected, an input untied, an SLVT cell missing, a spare unplaced and a spare in the port-buffer column.

========= ======== ====== ============ ================= ================================== =========
level     clusters spares spare area   utilization       farthest register from its cluster tie span
========= ======== ====== ============ ================= ================================== =========
channel   10       180    23.620 um2   48.00% to 48.55%  20.33 um (a receive FIFO entry)    2.78 um
top       16       240    30.793 um2   51.89% to 52.11%  19.30 um (event unit 2 log writer) 3.32 um
========= ======== ====== ============ ================= ================================== =========

The channel's two eastern clusters serve only 5 registers each, since the grid is fixed and the east end of the channel holds little logic. Every register of both levels is within the 25 um that the plan allows.

Power
-----

Sign-off ``power`` at TT on the workload, in mW:

========= =========== =========== ========
level     release 1.2 release 1.3 goal
========= =========== =========== ========
channel   6.7860      6.7868      6.80
top       59.912      59.915      60.0
========= =========== =========== ========

A channel's spares add 0.46 uW of leakage, and its switching power rises by 0.33 uW on the rerouted nets. The top's rise of 3.4 uW is the four channels' 3.2 uW and 0.2 uW of its own. The spare flops draw no clock power, since their clock pins are tied. Both goals are met. The figures rest on the SRAMs' typical-only views and the specification's fixed SRAM figures, so they are estimates.

What a metal fix can carry
--------------------------

``make spare-delay`` times each spare kind at SS with the 5% derate, reached over a 25 um branch from a typical driver of the level (AO21x1 in the channel, AND3x1 at the top, the logic cell of median drive) and driving 25 um on to one NAND2x1 input, with the platform's wire figures (32.3 ohm/um, 0.173 fF/um), on the sign-off netlists and parasitics of release 1.3 (runs/excerpts/spare_delay.txt). Its worst setup at each level equals sign-off's (4.5 ps and 11.1 ps).

============ ===== ================ ================ =============== ============
kind         VT    old driver extra spare cell worst channel total   top total
============ ===== ================ ================ =============== ============
INVx1        R     33.4             66.0             104.4           106.0
BUFx2        R     33.0             65.4             103.3           105.3
NAND2x1      R     35.7             73.1             114.0           115.6
NOR2x1       R     35.9             71.7             112.8           115.8
AND2x2       R     32.9             67.3             105.0           106.9
OR2x2        R     32.9             69.6             107.3           109.5
AOI22x1      R     36.9             72.0             114.4           115.9
OAI22x1      R     36.9             72.2             114.6           116.1
XOR2x1       R     38.8             82.3             126.7           128.5
SDFHx1       R     (at D) 33.0      121.0 (CLK-QN)   123.6           125.4
XOR2x1       SLVT  39.6             48.3             93.6            -
NAND2x1      SLVT  36.0             51.3             92.7            -
============ ===== ================ ================ =============== ============

Columns two and three are the channel's. The worst setup slack at SS in ``func`` of paths that end in each stage's registers, in ps:

========= ======================================= =============
level     stage                                   ending slack
========= ======================================= =============
channel   SEC-DED encoders                        97.7
channel   syndrome and correction                 148.0
channel   receive unshift                         167.7
channel   transmit lane steering                  225.8
top       event unit counter engines              31.6
top       event unit log writers                  203.6
top       repair queue and interrupt              61.9
top       control registers                       133.0
top       register bridge                         319.4
========= ======================================= =============

A regular-VT XOR2 reached over 25 um costs about 127 ps, not the 90 ps of the review's estimate: the cell's worst arc is 82.3 ps at the branch's 109 ps input slew, and the old driver loses 38.8 ps to the branch. It fits into the syndrome and correction stage with about 21 ps left but not into the encoders, where one SLVT XOR2 leaves about 4 ps. At the top the counter engines' 31.6 ps takes no spare on their worst path. With a weak driver, such as the INVxp33 that is the channel's most common logic cell, the driver's loss is three times as large, so a fix there buffers the branch first.

Timing
------

``make spares-timing-table`` (runs/excerpts/spares_timing_table.txt) sets release 1.3 against release 1.2, at each level from sign-off and flat from the own check, in each mode at SS and FF. No figure moved by more than 0.1 ps, so nothing was given away.

Verification
------------

The testbench gained a check of each SRAM's accesses against the specification's slots. The SRAM models judge their own pins by time, so the same check serves the gated clocks of release 1.2, the ungated ones of release 1.1 and the netlists: log reads come only from AHB reads and so lie at least two hclk periods apart, log writes hold a valid event at the next ring index, counter reads never fall on consecutive cycles and keep the two-cycle slot grid, and the clear reaches all 256 words. The bench counts log reads against the AHB log reads that it issued in every run, and in the workload window it holds the counter RAMs to the refresh's one read and one write in 16 cycles and the log RAMs to none. A new queue phase crosses both groups of every channel on the same two beats. The twelve runs take 18.2 seconds of simulation together.

Mutants on release 1.2's patched RTL, the draw of release 1.3 (``mutants`` of whirligig_spares): 29 of 30 and 20 of 20, against 28 of 30 and 19 of 20 in run 13. Mutant 15 (the log writer's RAM enable held high on idle cycles) now fails every run with a log read one cycle after another, and mutant 93 (the repair entry loaded without a pending request) fails the new queue phase. Survivor 11 stays, with run 05's reason. The channel's draw is unchanged at 30 of 30 and 17 of 20 (98, 102, 104). On release 1.1's draw, which CI runs, the top catches 29 of 30 and 20 of 20.

Gate simulation passes on both spare netlists and on release 1.2's synthesis of the patched RTL. The own checks on the spare layouts (``make spares-checks``, runs/excerpts/spares_own_checks.txt) ended ``6 passed, 0 failed, 1 not applicable``: flat timing in both modes at SS and FF, core_clk skew 39.1 ps at SS and 22.0 ps at FF with the latest arrival at 241.9 ps (as release 1.2), lane groups within their limits, utilization 48.6% and 52.1% (48.55% in the spare map, which gives two decimals), and the reset and scan-shift simulations on the spare netlists. ``make spares-views`` built the views of release 1.3 and its manifest passed, and ``make spares-views-compare`` agrees with flat timing as before (setup, hold and windows within 0.1 ps, delay arcs about 5% short).

Sign-off
--------

Release 1.3 is commit 24aa1d7, which holds the ``--record`` rows of both spare configurations. ``make signoff THREADS=10`` ran in a clean clone of it inside the project's workplace, so that ``lock`` compares the limits with the locked ones, with a build folder that held copies of the stage databases (runs/excerpts/channel_spares_signoff.txt, whirligig_spares_signoff.txt and spares_own_checks.txt). It took 65 minutes 14 seconds in all: about 21 minutes each for the sign-offs and own checks of releases 1.1 and 1.2, and 23 for those of release 1.3 with the spare map (from the reports' file times). Every stage reported its inputs unchanged but the three top-level GDS merges, whose command names the clone's own absolute paths, and every final DEF of the three releases equals the working tree's (release 1.1 ``23774a72…`` and ``fe56b41b…``, release 1.2 ``f6d7e207…`` and ``48500f66…``, release 1.3 ``cd48c755…`` and ``ab379cd3…``).

* Release 1.1: channel SIGNOFF PASS (28 checks), whirligig SIGNOFF PASS (30 checks), own checks ``6 passed, 0 failed, 1 not applicable``.
* Release 1.2: channel_eco SIGNOFF PASS (29 checks), whirligig_eco SIGNOFF PASS (31 checks), own checks ``6 passed, 0 failed, 1 not applicable``.
* channel_spares: SIGNOFF PASS, 29 checks pass, ``record`` among them. ``frozen`` passes all eight items, power 6.787 mW, IR 0.51%, setup +4.5 ps and hold +3.5 ps at SS, mutants 30 of 30 and 17 of 20.
* whirligig_spares: SIGNOFF PASS, 31 checks pass, ``levels`` on the channel's spare run and ``record`` among them. Power 59.915 mW, IR 0.70% on VDD and 0.67% on VSS, setup +11.1 ps and hold +5.1 ps at SS, mutants 29 of 30 and 20 of 20. ``equiv`` proves the spare netlist against synthesis of the patched RTL and ``rtl`` against the patched RTL.
* The own checks on the spare layouts ended ``6 passed, 0 failed, 1 not applicable``, and the spare map passed at both levels.

``signoff run signoff/LEVEL_spares.toml --release -j 10`` then ran once at each level in the same clone, each with its own output folder: channel_spares SIGNOFF PASS (29 checks, 6 minutes 2 seconds), whirligig_spares SIGNOFF PASS (31 checks, 11 minutes 9 seconds).

CI (``.ci/run``) from a fresh clone of 24aa1d7 with an empty HOME took 12 minutes 58 seconds and ended ``8 passed, 0 failed``; the function checks with the new testbench took 184 s in the channel and 411 s at the top.

Failed and unchecked
--------------------

* Survivor 11 of the top's draw, and 98, 102 and 104 of the channel's, stay with run 05's reasons.
* The delay table assumes a typical driver and straight wire at the platform's figures. The spares' use by a metal-only fix (R17) is untested until that fix is made.
* The router's own second pass at the top reworked 1,438 neighbouring nets. Timing and every sign-off check are unchanged, but the route is not confined to the tie nets' neighbourhood.
* Power and IR rest on the SRAMs' typical-only views and the specification's fixed SRAM figures, and are estimates.
