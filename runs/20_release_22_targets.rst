Run 20: release 2.2's SRAM clock pins and spare reach, and both parts signed off
================================================================================

Run 19 left release 2.2 with two of its own targets missed: five SRAM clock pins of the top before its earliest flip-flop, and nine control-register flops out of a spare cluster's reach. This run mends both in the flow that both parts share, lays both parts out again and signs them off from an empty build folder.

Causes
------

* SRAM clock pins. Each SRAM's gate is clocked from the input of the buffer that drives its leaf, as in release 2.1, so the gate and the SRAM's own buffer stand in for a leaf buffer and its net. On a new placement the pins fall a few ps either side of the flip-flops' range. Release 2.1 brought its pins inside by sizing the own buffers by ECO after routing; the new flow had no such step.
* Spare reach. The clusters keep release 1.3's sites, chosen for release 1.3's placement. The new placement of release 2.2's top put the control registers' channel maps (``cfg_tx_map``, ``cfg_rx_map``) south-west of cluster 13, up to 28.16 um from its centre. Release 1.5's top came within 0.13 um of the limit (24.87 um).

Changes (commits 0deb08d to 99c33f7)
------------------------------------

* ``flow/grade_1200/place_spares.tcl``: before legalization, any register more than 23 um (Manhattan, centre to cluster centre, as the spare map counts) from every cluster moves straight toward its nearest cluster, to 23 um. Release 2.2's top moved 16 registers (14 map flops and the two SRAM gates of event unit 3, which the tree stage places again), release 1.5's top 13, the channels none.
* ``flow/grade_1200/sram_clocks.tcl``, a stage ``12_clocks`` on release 2.2's routed top, ahead of the post-route repair: on the session's extraction at SS and FF, an SRAM pin less than 1 ps inside the range of the top's flip-flops takes the own-buffer size and threshold (SL, L and R buffers, x2 to x24) that keeps it 1 ps inside with the least change at SS, or else the one with the most room; the changed nets are routed again. Release 1.5 has no SRAM-range target and no such stage.
* The reasons of the strobe-domain crossing (channel constraints, both channel configurations) and the comment on the C1 read now name the slip check's drop. The channels rebuilt byte-equal to run 19's.

The stage on the first layout of this run, against flip-flops at 226.0 to 235.4 ps (SS) and 141.5 to 152.2 ps (FF) on the session's extraction:

========================= =================== ============= ===================
SRAM                      before (SS / FF)    own buffer    after (SS / FF)
========================= =================== ============= ===================
event unit 0, counter     228.7 / 142.7       BUFx8, kept   228.7 / 142.7
event unit 0, log         225.1 / 138.9       BUFx24        231.5 / 143.2
event unit 1, counter     229.0 / 142.5       BUFx12f       230.5 / 142.9
event unit 1, log         225.0 / 139.3       BUFx24        232.4 / 144.3
event unit 2, counter     228.0 / 142.7       BUFx8, kept   228.0 / 142.7
event unit 2, log         226.3 / 140.1       BUFx24        232.8 / 144.4
event unit 3, counter     236.5 / 150.0       BUFx10        234.9 / 149.2
event unit 3, log         232.7 / 145.7       BUFx8, kept   232.8 / 145.8
========================= =================== ============= ===================

A larger buffer loads the gate more and so arrives later; no size gave event unit 3's counter RAM 1 ps of room (best 0.7 ps before routing again, 0.4 ps after). The own clock check on the first layout without the stage placed each pin's room within 0.7 ps of the stage's figure, while its arrivals were some 4 ps later at SS.

Results
-------

``signoff run --record`` on the two tops of commit f1da91d wrote their figures (commit 3fb7937); the channels' rows stand. ``make signoff THREADS=10`` from a clean clone of commit 99c33f7 with an empty build folder ran to its end in 1 h 20 min 16 s, rc 0: ``channel`` SIGNOFF PASS (30 checks), ``whirligig`` PASS (32), ``channel_1200`` PASS (30), ``whirligig_1200`` PASS (32), ``record`` within its bounds at each (``runs/excerpts/run20_signoff.txt``).

================== ========== ========== =========== ========== ===========
level              setup ps   hold ps    power mW    area um2   utilization
================== ========== ========== =========== ========== ===========
channel (1.5)      +2.6       +0.7       6.406       2,074.0    48.8%
top (1.5)          +4.7       +6.0       58.393      2,755.0    52.2%
channel_1200 (2.2) +3.7       +4.2       7.154       2,059.7    48.4%
top 1200 (2.2)     +11.1      +4.2       65.554      2,761.8    52.2%
================== ========== ========== =========== ========== ===========

Own checks: release 1.5 6 passed, 0 failed, 1 not applicable; release 2.2 9 passed, 0 failed, 1 not applicable (clock-path slew, as in every release). Spare maps pass: farthest register 20.3 and 23.3 um (1.5), 20.2 and 23.8 um (2.2). Hand-off views of both parts pass.

SRAM clock pins of release 2.2 in the own flat clock report (sign-off netlists and parasitics):

====== ========================= ========================= =====
corner top flip-flops (ps)       SRAM pins (ps)            skew
====== ========================= ========================= =====
SS     230.1 to 239.8            232.5 to 239.6            34.5
FF     144.1 to 155.3            145.6 to 152.5            20.4
====== ========================= ========================= =====

Other figures that moved
------------------------

* Release 1.5's top: the tree built on the moved registers makes every top register 8 to 28 ps later at SS (mean +19 ps), and the channels' registers 2.3 ps earlier; core_clk skew 44.4 -> 58.7 ps at SS (limit 100), 21.3 -> 31.6 ps at FF, insertion 250.0 -> 262.7 ps. Sign-off's setup and hold stay +4.7 and +6.0 ps; scan-shift hold at the top +31.9 -> +35.8 ps at SS.
* Release 2.2's top: 880 hold cells (run 19: 662), 118 of them on SRAM pins (75); three log RAMs' clocks came 6.5 to 7.5 ps later at SS than on the same layout without the stage. Scan-shift hold +26.1 -> +31.8 ps at SS.

Release run and CI
------------------

``make release THREADS=10`` in the same clone, after ``make signoff``, ran ``signoff run --release`` on ``channel``, ``whirligig``, ``channel_1200`` and ``whirligig_1200``, each with its own ``--out``: SIGNOFF PASS at all four (30, 32, 30 and 32 checks), 1 h 8 min 35 s, rc 0. The clone's tree stayed clean apart from the records that ``make signoff`` writes, which equal the committed ones. Lines of both runs are in ``runs/excerpts/run20_signoff.txt``.

``.ci/run`` from a fresh clone of commit 3fb7937 with an empty HOME, beside the sign-off runs: 10 passed, 0 failed, 11 min 5 s. From a fresh clone of commit 432bf0b (comments in two layout scripts and the tools' notes added), beside ``make release``: 10 passed, 0 failed, 14 min 53 s.

What failed or went unchecked
-----------------------------

* The first clean ``make signoff`` of this run was stopped twice, after a few minutes, to correct comments in the new stage before the run whose figures stand.
* The cause of release 1.5's later top tree was not traced inside the tree builder.
* Event unit 3's counter RAM keeps 0.2 ps of room at SS, under the stage's 1 ps margin.
