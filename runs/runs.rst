Runs
====

One row per run that decided something. Slack is the worst at SS in ``func`` unless noted, with propagated clocks from the tree stage on. Area is the placed standard-cell area, SRAMs aside. Rows of the 1.2 GHz grade (ch. 1200, top 1200) are at 0.833 ns. Run 16's are at global route, the channel's setup after its matched delay and its hold before it, where "tx" marks hold misses on the transmit lanes that the matched delay sizes; run 17's and 18's are sign-off's, run 18's on release 2.1's top (``whirligig_1200_clocks``). Run 19's and 20's are sign-off's on the new layouts of releases 1.5 (channel, whirligig) and 2.2 (ch. 1200, top 1200).

===== ======== ========== ================== =========== ========== =============== ======== ===== =============
run   commit   level      stage reached      WNS         TNS        hold WNS        overflow DRC   cell area
===== ======== ========== ================== =========== ========== =============== ======== ===== =============
01    7a2dbaf  channel    synthesis          +48 ps      0          not run         n/a      n/a   not recorded
02    b4c649f  channel    placement          -51.3 ps    -7.29 ns   not run         n/a      n/a   51.4% util
02    b4c649f  whirligig  placement          -41.7 ps    -23.5 ns   not run         n/a      n/a   55.1% util
06    e6d6557  channel    sign-off           +5.4 ps     0          +0.3 ps         0        0     2,074 um2
07    e6d6557  whirligig  routed, sign-off   -10 ps      not kept   -72 ps (shift)  0        0     not recorded
08    1108552  channel    sign-off, PASS     +4.6 ps     0          +3.5 ps         0        0     2,069.5 um2
08    1108552  whirligig  sign-off, OPEN     +13.0 ps    0          -85.6 ps shift  0        0     2,564.3 um2
09    c958444  channel    sign-off, PASS     +4.6 ps     0          +3.5 ps         0        0     2,069.5 um2
09    c958444  whirligig  sign-off, OPEN     +11.1 ps    0          -58.7 ps shift  0        0     2,716.1 um2
11    0e41bc7  channel    release, PASS      +4.6 ps     0          +3.5 ps         0        0     2,069.5 um2
11    0e41bc7  whirligig  release, OPEN      +11.1 ps    0          -58.7 ps shift  0        0     2,716.1 um2
12    cdeda3d  channel    release, PASS      +4.6 ps     0          +3.5 ps         0        0     2,069.5 um2
12    cdeda3d  whirligig  release, PASS      +11.1 ps    0          +5.1 ps         0        0     2,716.1 um2
13    c536c4a  channel    ECO release, PASS  +4.5 ps     0          +3.5 ps         0        0     2,041.7 um2
13    c536c4a  whirligig  ECO release, PASS  +11.1 ps    0          +5.1 ps         0        0     2,717.0 um2
14    24aa1d7  channel    spares, PASS       +4.5 ps     0          +3.5 ps         0        0     2,065.3 um2
14    24aa1d7  whirligig  spares, PASS       +11.1 ps    0          +5.1 ps         0        0     2,747.8 um2
15    1f6506f  whirligig  metal ECO, PASS    +11.1 ps    0          +5.1 ps         0        0     2,747.8 um2
16    cfcbf29  ch. 1200   trial 1, groute    +3.2 ps     0          -21.9 ps tx     0        n/a   50.23% util
16    cfcbf29  top 1200   trial 1, groute    +8.1 ps     0          +2.8 ps         0        n/a   52.32% util
16    6f7d715  ch. 1200   trial 2, groute    +4.6 ps     0          -16.5 ps tx     0        n/a   49.69% util
16    6f7d715  top 1200   trial 2, groute    +8.9 ps     0          +2.9 ps         0        n/a   52.15% util
17    da0bd00  ch. 1200   sign-off, PASS     +5.5 ps     0          +5.3 ps         0        0     2,139.4 um2
17    da0bd00  top 1200   sign-off, PASS     +8.3 ps     0          +7.7 ps         0        0     2,923.5 um2
17    2e3be2d  ch. 1200   release, PASS      +5.5 ps     0          +5.3 ps         0        0     2,139.4 um2
17    2e3be2d  top 1200   release, PASS      +8.3 ps     0          +7.7 ps         0        0     2,923.5 um2
18    714e2f5  top 1200   clock ECO, PASS    +8.3 ps     0          +7.7 ps         0        0     2,852.6 um2
18    714e2f5  top 1200   ECO release, PASS  +8.3 ps     0          +7.7 ps         0        0     2,852.6 um2
19    822ec99  channel    sign-off, PASS     +2.6 ps     0          +0.7 ps         0        0     2,074.0 um2
19    822ec99  whirligig  sign-off, PASS     +4.7 ps     0          +6.0 ps         0        0     2,739.5 um2
19    822ec99  ch. 1200   sign-off, PASS     +3.7 ps     0          +4.2 ps         0        0     2,059.7 um2
19    822ec99  top 1200   sign-off, PASS     +11.1 ps    0          +4.2 ps         0        0     2,752.8 um2
20    99c33f7  channel    sign-off, PASS     +2.6 ps     0          +0.7 ps         0        0     2,074.0 um2
20    99c33f7  whirligig  sign-off, PASS     +4.7 ps     0          +6.0 ps         0        0     2,755.0 um2
20    99c33f7  ch. 1200   sign-off, PASS     +3.7 ps     0          +4.2 ps         0        0     2,059.7 um2
20    99c33f7  top 1200   sign-off, PASS     +11.1 ps    0          +4.2 ps         0        0     2,761.8 um2
===== ======== ========== ================== =========== ========== =============== ======== ===== =============

Records:

* `Run 01 <01_trial_synthesis.rst>`_: trial synthesis and the write buffer depth
* `Run 02 <02_first_placement.rst>`_: first placement of both levels
* `Run 03 <03_random_start.rst>`_: the receive start from random start states
* `Run 04 <04_counter_fairness.rst>`_: counter updates under a storm on both groups
* `Run 05 <05_mutants.rst>`_: mutants at both levels
* `Run 06 <06_channel_closure.rst>`_: channel clock tree, transmit window and first whole sign-off
* `Run 07 <07_top_to_gds.rst>`_: the top to GDS through the channel's views
* `Run 08 <08_rtl_freeze_signoff.rst>`_: RTL freeze and the whole sign-off of both levels
* `Run 09 <09_port_buffer_column.rst>`_: port buffers at the top's west edge, and the whole sign-off of both levels
* `Run 10 <10_transmit_window.rst>`_: the channel's transmit window broken down
* `Run 11 <11_release.rst>`_: hand-off views and release 1.0
* `Run 12 <12_receive_window_shift.rst>`_: the receive window in scan shift, and release 1.1
* `Run 13 <13_power_eco.rst>`_: power recovery by ECO, and release 1.2
* `Run 14 <14_spare_cells.rst>`_: spare cells by a base-layer ECO, and release 1.3
* `Run 15 <15_metal_eco.rst>`_: the marked-bit race fixed by a metal-only ECO, and release 1.4
* `Run 16 <16_grade_trials.rst>`_: the 1.2 GHz grade, its testbench at any period and its first two trials
* `Run 17 <17_grade_signoff.rst>`_: the 1.2 GHz grade routed, signed off and released as release 2.0
* `Run 18 <18_clock_eco.rst>`_: the grade's SRAM clocks balanced by ECO, as release 2.1
* `Run 19 <19_rtl_repairs.rst>`_: four RTL faults repaired, and both parts laid out anew as releases 1.5 and 2.2
* `Run 20 <20_release_22_targets.rst>`_: release 2.2's SRAM clock pins and spare reach mended in the flow, and both parts signed off
