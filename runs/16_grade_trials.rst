Run 16: the 1.2 GHz grade, its testbench at any period and its first two trials
================================================================================

Release 2.0 is the block at 0.833 ns (1.2 GHz) on core_clk, every strobe and every forwarded clock, built anew from release 1.4's RTL in release 1.4's outlines, pin order and floorplan. This run makes the testbench work at any core period before it is locked for the grade, sets the grade up in files of its own, and takes both levels twice through placement, the clock tree and global route with no RTL change. Release 1.4 stays the part to take at 1.0625 GHz.

The testbench at any period
---------------------------

A design file at 0.833 ns on release 1.4's RTL and ``signoff run --only design,bench`` gave eleven passing runs and two failures in the ``ahb`` run's write sweep (runs/excerpts/write_sweep_before_0833.txt)::

   MISMATCH at 96534236 ps cycle 115887: write sweep finds no start for a four-units write at delay 1
   MISMATCH at 113194236 ps cycle 135887: write sweep finds no start for a four-units write at delay 1

A write's RAM request follows from an hclk edge, while slot k of the case must sit at a fixed place on the engines' slot grid, which starts at the core reset's release. At 0.941 ns hclk (4.25 core cycles) walks through every phase of the 16-cycle refresh interval within about 20 hclk cycles, so the old search of about 275 always found a start. At 0.833 ns (4.80 cycles) the phase drifts 0.02 cycles every 10 hclk cycles, so a needed phase can be 320 hclk cycles away, and at 1.00 ns hclk is locked to 4 cycles and three quarters of the phases never come. The sweep now keeps a list of every case, offset and value still to run and runs them on up to four slot grids, each moved by one to three cycles by a core reset, the last one searching a full turn of the phase. Each counter that waits to cross again (the check that a write cleared it) crosses before each move and after the last grid, so no case loses that check. The report says how many grids ran: one at 0.80 and 0.941 ns, four at 0.833 and 1.00 ns.

Sweeping the period found two more checks of the same kind, outside the sweep. The ``leak`` run failed at 0.80 ns ("an idle counter reads 61339 after 4192 epochs from 65535": the counter really spent 4196 epochs), and the ``ahb`` run's check that the epoch field moves between two reads failed for seeds 2 to 5 at some periods, 0.941 ns with seed 4 among them, on the bench as it was (runs/excerpts/leak_periods.txt, runs/excerpts/ahb_epoch_seeds.txt). Both counted epochs from the ends of the AHB transfers, which cover more core cycles at a shorter period and vary with the hclk phase. Both now time each counter access at its RAM read, found from the SRAM models' access counts, and judge the epochs between the reads. At 0.941 ns that window is exact, where the old one allowed seven values; an epoch register that skips one value, which the old ``ahb`` run passed, now fails it. These two changes go beyond the sweep, which the plan had named as the bench's only change before the lock. They were made before the lock, because a locked bench could not otherwise pass at 0.80 ns.

``make bench-periods`` (commit e9de6ba) runs the sign-off command's design and bench checks at each period (runs/excerpts/write_sweep_periods.txt):

=========================== ============== =================== ============ ============
RTL and period              runs passed    sweep               slot grids   all runs s
=========================== ============== =================== ============ ============
release 1.4, 0.80 ns        12 of 12       passes              1            29.5
release 1.4, 0.833 ns       12 of 12       passes              4            29.0
release 1.4, 0.941 ns       12 of 12       passes              1            25.1
release 1.4, 1.00 ns        12 of 12       passes              4            24.8
release 1.3, 0.833 ns       11 of 12       165 errors          4            23.2
release 1.3, 0.941 ns       11 of 12       165 errors          1            20.9
=========================== ============== =================== ============ ============

Release 1.3's failures are the marked-bit race's MISMATCH lines and never "finds no start" (runs/excerpts/write_sweep_release13_0833.txt and _0941.txt). Every released configuration passes ``design`` and ``bench`` with the new bench, and CI's function checks give the same coverage and mutants as before (top 29 of 30 and 20 of 20, survivor 11; channel 30 of 30 and 17 of 20, survivors 98, 102 and 104). The grade's bench at 0.833 ns passes all 24 items, with 153.66 Gb/s on the workload against 153.6. Outside the sign-off command, the ``ahb`` and ``leak`` runs passed with seeds 1 to 5 at all four periods. The testbench and model are locked for the grade from here on.

The grade's setup
-----------------

The grade builds in folders of its own (``build/channel_1200/``, ``build/whirligig_1200/``) from these files, so that no stage of releases 1.1 to 1.4 sees a changed input (R23):

* ``constraints/grade_1200/`` holds the grade's ``func`` constraints. Every figure that follows the period is derived from ``core_period`` (833): the channel's east and scan ports take half the period (416.5 ps), the top's scan ports 40% (333.2 ps), and the receive far edge is the period less 230 ps (603 ps at the top, 613 ps at the channel with its 10 ps for port buffers). The Gray pointers' path limits and the generated clocks come from the common file as before. ``shift`` takes the release files, which set no grade figure.
* ``designs/channel_1200.json`` and ``designs/whirligig_1200.json`` at 0.833 ns on ``build/rtl_1200/``, a copy of ``rtl/`` with both patches of ``eco/``. The top's ``ahb`` run keeps ``+write_sweep``.
* ``signoff/channel_1200.toml`` and ``signoff/whirligig_1200.toml`` include the locked limits of their own name and common parts of their own (``*_1200_common.toml``), the same as the releases' apart from the ``func`` constraint file and the derived port budgets. Each has a ``[frozen]`` table against release 1.4's routed DEF (ports, pins, pin order, outline) and the power goal of 8.0 mW and 70.0 mW.
* ``grade.mk`` lays ``flow/grade_1200/`` over ``flow/`` in ``build/flow_1200/``. The grade's floorplan reads outline, rows, tracks, pins and macro places from release 1.1's floorplan DEF (which every later release kept), stripped of cells and nets by scripts/floorplan_def.py, and sets its own taps. Release 1.3's 26 spare clusters are placed on their sites after placement, before the tree, tied as before. The grade's ``shift`` hold step pads against the ``shift`` constraints as they stand, which hold the receive lanes to the locked window, where release 1.1's step first resets them to its tester budget (R24).

``make release-inputs-check`` runs every stage target of releases 1.1 to 1.4 and fails on any stage that is redone: 57 stages, all with their inputs unchanged (``tests/cases/release_inputs_redone.sed`` shows it failing). One slip came first. The grade's ``func`` files first sat beside the releases' in ``constraints/``, where the releases' wildcard of constraint files took them in, and the first grade build ran ten of the channel's release stages again. Their outputs equalled release 1.4's clean-clone build byte for byte (MD5 of every DEF from synthesis to 13_eco), the grade's files moved to ``constraints/grade_1200/``, and those stages' content stamps were taken back from the same clean-clone build.

The grade's early check passes at both levels with its constraints against the new locked limits (``signoff run --early``, SIGNOFF PARTIAL): the channel's stitched DEF with ``lock``, ``placement``, ``constrained`` (19 items), ``exceptions`` and ``sdc`` (22 items), and the top's netlist with ``lock``, ``constrained``, ``exceptions`` and ``sdc`` (29 items).

Trial 1: the flow as it stands
------------------------------

Commit cfcbf29, ``make grade-table`` (runs/grade_trial1.txt). Synthesis at 0.833 ns, scan, the release floorplan, placement with the placer's sizing, the spares, the clock tree with hold repair at SS and FF, ``shift`` hold, global route, and in the channel the matched delay sized on global routes. Slack is the worst setup ending in each stage at SS in ``func`` with the constraints' OCV derates and uncertainty, scan flops and clock gates in, read by scripts/grade_stages.tcl on a trial tree at placement and on the global routes. The plan's prediction is release 1.3's sign-off figure less 108 ps. The same script on release 1.1's own databases at 0.941 ns gives the column "1.1 groute". It reads 5 to 39 ps below release 1.3's sign-off in every stage but the log writers (13 ps above), so the estimates at global route lean to the pessimistic side.

Worst setup slack in ps at SS in ``func`` ending in each stage, for both trials (trial 2 is described below). The channel's global-route figures are after its matched delay.

Channel:

======================== ========== ========== ============== ============== ============== ==============
stage                    prediction 1.1 groute trial 1 placed trial 1 groute trial 2 placed trial 2 groute
======================== ========== ========== ============== ============== ============== ==============
SEC-DED encoders         -10.3      86.0       157.4          156.5          67.3           58.0
transmit steering        117.8      221.0      206.9          193.3          99.2           89.4
transmit window          4.5        -5.0       2.0            3.2            2.0            4.6
receive unshift          59.7       135.3      205.3          193.8          73.8           63.1
syndrome and correction  40.0       135.4      165.7          102.3          69.5           40.1
receive events           16.0       97.4       172.6          151.3          70.3           47.5
rx_strb capture and FIFO -          198.5      220.7          197.5          220.7          196.1
east outputs             -          159.3      160.6          163.1          135.8          146.5
east inputs              -          259.5      207.6          197.5          207.6          180.8
======================== ========== ========== ============== ============== ============== ==============

Top (the host ports through the channel's trial views, not flat):

============================= ========== ========== ============== ============== ============== ==============
stage                         prediction 1.1 groute trial 1 placed trial 1 groute trial 2 placed trial 2 groute
============================= ========== ========== ============== ============== ============== ==============
counter engines               -76.4      16.0       23.2           24.5           8.7            21.4
log writers                   95.6       216.7      62.8           65.5           40.8           46.0
repair queue                  -46.1      54.4       36.8           53.0           16.2           30.9
control registers             25.0       115.4      63.5           63.6           55.0           42.3
register bridge and AHB slave 211.4      280.9      292.2          67.3           277.3          230.4
SRAM pins                     23.5       108.0      182.9          110.7          90.0           139.5
SRAM clock gate enables       -          -          184.9          220.8          71.2           166.3
host outputs                  -          214.6      249.0          180.1          197.9          147.3
host inputs                   88.4       181.7      30.9           95.8           34.0           85.8
TSV transmit window           -          9.8        7.7            8.1            8.8            8.9
TSV receive lanes             -          169.7      198.0          196.2          181.9          181.0
============================= ========== ========== ============== ============== ============== ==============

No stage fails at either level. The three stages that the plan predicted to fail come out at +156.5 ps (encoders, predicted -10.3), +24.5 ps (counter engines, -76.4) and +53.0 ps (repair queue, -46.1). The prediction took release 1.3's cells as they were, while the grade is synthesized and repaired at 0.833 ns, and the placer's sizing turned 2,112 of the channel's cells and 1,227 of the top's to a lower threshold. Two stages read below their prediction and keep margin: the log writers (+65.5 ps against 95.6) and the register bridge (+67.3 ps against 211.4, the registered core reset's fanout). The channel's only figure out of its limit is utilization, 50.23% against 50%, with 15.0% SLVT (Trial 2 gives the figures).

Diagnosis
---------

Every stage's worst path at global route, read by scripts/path_summary.py (appended to each trial's table), is cell delay: the wire part is under 4 ps on every path of both levels in trial 1, and no path runs through an SRAM except the SRAM pins' own, which keep 110 ps and more. So neither a placement region nor buffering has anything to win, and the threshold and size of the cells decide.

* Channel area and thresholds. Before the tree the clocks are ideal, so each forwarded clock leaves with none of its forwarding cells' delay and all 148 transmit lanes read about 52 ps short. The placer's setup repair sizes every cell of the level for whichever ends fail, so it resized 3,696 cells of the channel (1,544 up, 2,112 to a lower threshold) and rebuilt 930 cones of logic, although every other path met. At the top the same chase resized 1,990 cells (507 up, 1,227 to a lower threshold). The restructured logic and the larger cells cost about 55 um2 over release 1.1 at the same stage, the spares 23.6 um2, and hold repair 669 buffers (56.9 um2) against 623 without the ``shift`` padding. Fix: take the thresholds back where paths keep a margin, and give hold repair cells with more delay for their area. Estimated gain about 25 um2 (0.6% of the channel) and half the SLVT.
* Counter engines (+24.5 ps, 18 levels, fanout 8): a read word through a chain of eleven full adders (the leak arithmetic) and two AND3 into the write word, already SLVT on most of the chain. No threshold is left to spend on it. If sign-off reads it below zero, the fix is in the RTL (below).
* Repair queue (+53.0 ps, 18 levels): the read pointer through the duplicate check (XNOR, AND4, AND5) into a short adder chain into the entries.
* Transmit window, channel (+3.2 ps after the matched delay) and top (+8.1 ps): a skew check of data against its forwarded clock on one edge, which does not follow the period and stays as thin as release 1.4's (+4.5 ps at sign-off, run 10).

A first attempt at the channel's area, a ``-setup`` false path on the transmit lanes before the tree so that placement repair would leave the level alone, made it worse: the lanes' own flops and inverters then went unsized, which the tree step marks against repair, and global route read the channel 100.7 ps short on the transmit window and the top 24.0 ps short. It is not in the flow.

Trial 2: thresholds and hold cells, no RTL
------------------------------------------

Commit 6f7d715, ``make grade-table`` (runs/grade_trial2.txt). Two changes, both in the grade's own files. After placement and the spares, flow/grade_1200/threshold.tcl takes each SLVT cell whose paths keep 80 ps at placement back to LVT, then each LVT cell to RVT (the margin covers the 64 ps and 72 ps that paths lost from placement to global route in trial 1), so a path keeps SLVT only where LVT does not serve. From the tree on, hold repair may take the kit's delay cells HB1xp67 to HB4xp67 (flow/grade_1200/setup.tcl). Cells on no data path, such as the forwarding inverters that the matched delay sizes, keep their threshold: a first version swapped those too and left the channel's transmit window 67 ps short in hold before the matched delay.

Design figures at global route, against release 1.1's own databases at the same stage:

Channel:

===================== =================== ===================== =====================
figure                release 1.1 groute  trial 1               trial 2
===================== =================== ===================== =====================
utilization %         48.60               50.23                 49.69
cell area um2         2084.3              2154.0                2130.9
cells                 12432               12807                 12651
SLVT cells %          7.0                 15.0                  6.3
LVT cells %           5.0                 9.2                   2.9
hold buffers          919 cells, 79.9 um2 669 cells, 56.9 um2   513 cells, 35.2 um2
restructured logic    -                   1214 cells, 144.2 um2 1214 cells, 144.2 um2
spares                -                   180 cells, 23.6 um2   180 cells, 23.6 um2
shift hold padding    296 cells           0 cells               0 cells
global route overflow 0                   0                     0
===================== =================== ===================== =====================

Top (utilization over the core less the channels):

===================== =================== =================== ===================
figure                release 1.1 groute  trial 1             trial 2
===================== =================== =================== ===================
utilization %         51.78               52.32               52.15
cell area um2         2795.5              2868.5              2844.4
cells                 21605               22259               22132
SLVT cells %          4.0                 4.2                 4.1
LVT cells %           4.5                 5.3                 3.7
hold buffers          656 cells, 52.9 um2 728 cells, 56.4 um2 547 cells, 33.7 um2
restructured logic    6 cells, 0.6 um2    180 cells, 18.1 um2 165 cells, 17.5 um2
spares                -                   240 cells, 30.8 um2 240 cells, 30.8 um2
shift hold padding    18 cells            0 cells             0 cells
global route overflow 0                   0                   0
===================== =================== =================== ===================

At global route the channel is at 49.69% (0.31% of headroom, about 13 um2) with 6.3% SLVT and 2.9% LVT, and the top at 52.15% with 4.1% SLVT and 3.7% LVT. The threshold recovery gave back slack the channel did not need (encoders 156.5 to 58.0 ps, syndrome and correction 102.3 to 40.1 ps) and the top kept its thin stages within 3 ps of trial 1. Hold after the tree: the channel's only hold misses are the transmit lanes (-17.7 ps at FF), which the matched delay sizes next, as in every release; the top +10.1 ps at FF. Hold repair added 513 cells in the channel (35.2 um2, 341 at the tree and 172 at global route, against 669 and 56.9 um2 in trial 1) and 547 at the top (33.7 um2, against 728 and 56.4 um2). No ``shift`` padding is needed at either level. Global route ends with no overflow at either level.

Host ports flat
~~~~~~~~~~~~~~~

``make grade-flat`` runs the own flat timing check on trial 2's layouts as they stand, both netlists linked at the top with parasitics estimated from placement (runs/excerpts/grade_flat_trial2.txt). The host inputs keep +103.3 ps of setup at SS and +28.9 ps of hold at FF, against the prediction of +88.4 ps, and the host outputs +150.1 ps and +45.7 ps. The transmit lanes read -9.8 ps of hold at SS there: the channel's matched delay is sized on global routes and sized again on the routed layout, as in every release, so that figure is not judged before routing, and the check fails on it.

What is left for the RTL
------------------------

No stage fails at global route in either trial, so no path report calls for an RTL change yet, and part 2 starts with none. Sign-off after detailed routing read release 1.1 within a few ps of its global route and mostly better, so the stages keep 20 to 60 ps of margin at the top. Two paths are held in reserve, in the order that part 2 would take them if its sign-off reads them short:

* Counter engines (+21.4 ps in trial 2): the write word through seven OA332 cells of the threshold comparison into the repair state, behind a hold cell on the first net (50 ps). The comparison can be written as a balanced tree instead of a chain, with the same result in the same cycle, so the slot grid and the cycle behaviour at every SRAM pin stay as they are.
* Repair queue (+30.9 ps): the read pointer through the duplicate check and a four-bit adder chain into the entries. The duplicate check can compare against each entry's registered lane in parallel with the pointer decode, again within the cycle.

Pictures
--------

``make grade-pictures`` draws the placed levels (runs/channel_1200_placed.png, runs/whirligig_1200_placed.png). The threshold recovery moves no cell, so trial 2's pictures equal trial 1's but for the top's by a few pixels.

Rebuilt from a clean clone
--------------------------

``make grade-table grade-pictures THREADS=8`` in a clean clone of commit e00df95, with an empty build folder, built releases 1.1 to 1.3 as far as the grade needs them (release 1.3's spares included) and both trial-2 levels in 7 minutes 13 seconds. runs/grade_trial2.txt and both pictures came out byte for byte the committed ones, and the release channel's and release 1.3 top's final DEFs equal those of run 15's release build (MD5 prefixes a30a8b99 and 811872d3).

Not checked here
----------------

Detailed routing, extraction and sign-off of the grade, its power, IR, views and the spare delay table at 0.833 ns (R25) are part 2. The figures above are the flow's estimates at global route.
