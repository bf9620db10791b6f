Run 18: the grade's SRAM clocks balanced by ECO, as release 2.1
================================================================

Release 2.0 signs off at 0.833 ns, but its top reaches the eight SRAM clock pins at 277.5 to 286.9 ps at SS, after every one of the top's 3,631 flip-flops (226.0 to 236.8 ps). This run finds the cause, moves the gates' clocks by an ECO on release 2.0's routed top, takes out the delay cells that no longer serve and signs the result off as ``whirligig_1200_clocks``. Release 2.0's RTL, constraints, scripts and databases are unchanged, and so is its channel.

Diagnosis
---------

``make clocks-diagnosis`` reports the clock path to each SRAM pin and to the flip-flops of its nearest leaf, stage by stage, on the sign-off netlists and parasitics of releases 1.2, 2.0 and 2.1 (``runs/sram_clock_paths.txt``). In release 1.2 each gate takes its clock from the input of the buffer that drives the SRAM's leaf, and the path to the SRAM pin has as many stages as the path to the leaf's flip-flops (7 and 7). In release 2.0 each gate takes the leaf's own input, so gate and own buffer stand in for the leaf alone and the SRAM pin is one stage deeper (8 against 7), for all eight SRAMs at both corners. On ``u_event_unit_0.u_counter_ram`` at SS the extra stage is one BUFx8 of about 42 ps, and the ICGx1 is also slower (43.8 against 31.5 ps) because of the higher slew (52.5 against 31.3 ps) on the leaf-input net, which has eleven sinks. The report shows no other cause, so the fix is the one planned.

==================== ======= ======================== ========================= ===================
release              corner  gate's clock net         SRAM pins (ps)            top flip-flops (ps)
==================== ======= ======================== ========================= ===================
1.2 (0.941 ns)       SS      one level above the leaf 229.1 to 240.2            234.0 to 241.9
2.0                  SS      the leaf's input         277.5 to 286.9            226.0 to 236.8
2.1                  SS      one level above the leaf 238.4 to 244.8            232.2 to 245.2
1.2 (0.941 ns)       FF      one level above the leaf 143.6 to 153.7            149.4 to 156.4
2.0                  FF      the leaf's input         170.3 to 180.0            143.7 to 153.8
2.1                  FF      one level above the leaf 147.0 to 155.6            146.2 to 159.7
==================== ======= ======================== ========================= ===================

Release 1.2's arrangement left five of its eight pins below the earliest flip-flop, mostly the log RAMs, so the ECO checks every pin against the range rather than trusting the arrangement.

The ECO
-------

The stages are in ``flow/grade_1200_clocks/`` and ``clocks.mk``, each saved as a database in ``build/whirligig_1200_clocks/``:

#. ``14_moved``: each gate's ``CLK`` pin moves from the leaf's input net to the input net of the buffer that drives the leaf, and the two kinds of nets that lose or gain a gate are routed again (6 nets, no marker). The gates and own buffers keep their places. Both gates of an event unit share a leaf-input net, and the two units of each half share the net above, so four gates land on each of ``clknet_4_0_0_core_clk`` and ``clknet_4_1_0_core_clk``. The SRAM clock check of release 2.0 runs in the stage and passes.
#. ``14_clocks``: on the open extractor's parasitics of the moved clocks, with both corners loaded, each SRAM pin is placed against the top's flip-flops. Two were outside and take another size of their own buffer, chosen to bring them inside at both corners and nearest the flip-flops' mean at SS; the other six keep theirs::

      SRAM u_event_unit_0.u_log_ram.u_macro: clock pin at 236.8 ps at slow, 145.6 ps at fast, outside; own buffer BUFx12f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, 238.4 ps at slow, 147.2 ps at fast
      SRAM u_event_unit_3.u_counter_ram.u_macro: clock pin at 247.1 ps at slow, 157.1 ps at fast, outside; own buffer BUFx12f_ASAP7_75t_SL -> BUFx10_ASAP7_75t_SL, 243.9 ps at slow, 155.6 ps at fast

   A first version of this stage judged the pins on the layout tool's own extraction in the session, which reads them and the latest flip-flop about 3 ps early, and called one pin inside that the open extractor puts outside. The stage now reads the open extractor's parasitics, as sign-off does.
#. ``15_delay``: four sessions, ``func`` and ``shift`` at SS and FF, give each of the top's 1,509 delay cells its worst hold slack and its delay on the moved clocks. Each cell of a chain is taken out if the chain's worst slack, less all the delay taken out of it, keeps the level's 10 ps margin in every mode at both corners. Chains on the lanes and on paths from or to the host, AHB and TSV ports stay whole, so the top's port arcs keep release 2.0's (R35)::

      delay cells: 1509, 1159 taken out, 0 kept on lanes, 40 on port paths, 0 with no constrained path

   The first version kept only the lanes, and took 1,193 cells out. Its layout ended SIGNOFF PASS, but the views comparison then failed, by up to 31.9 ps on AHB input arcs (``ahb_hwdata[5]`` setup from hclk, 135.27 against 103.36 ps) and 27.6 ps of hold on ``ahb_haddr[15]``. The port paths now keep their cells.
#. ``16_repair``: post-route repair at SS and FF on extracted wires, with the lanes held. Before it, no endpoint off the lanes is under the margin at either corner; the 308 below it are ``tsv_tx_data`` ports at 7.8 ps, as in release 2.0. Hold repair pads endpoints that already meet the margin, and with the transmit ports left short it put 224 to 305 cells elsewhere with no gain on its worst endpoint, so the stage runs hold repair only when an endpoint off the lanes is under the margin. ``repair_design`` resized 41 cells and added 12 buffers on nets into the channels, and setup repair found nothing.
#. Fill, the final database, extraction, GDS and abstract.

The ECO takes 58 seconds at 8 threads from release 2.0's final database. Every stage reruns to the same DEF, byte for byte.

Clock nets
----------

Each upper net now carries four gates on top of its four or five tree buffers, and its wire grew by 34 and 49 um (``runs/clocks_clock_nets.txt``). Its other sinks arrive later, and so does every flip-flop below them:

================ ====== ============ =============== ================== ===============
net              corner load (fF)    slew at the     arrival at the     top flip-flops'
                                     driver (ps)     other sinks (ps)   mean (ps)
================ ====== ============ =============== ================== ===============
``clknet_4_0_0`` SS     15.8 -> 27.5 21.1 -> 32.5    +3.0 to +8.1       230.5 -> 238.1
``clknet_4_1_0`` SS     11.8 -> 27.0 17.3 -> 32.1    +6.0 to +8.7
``clknet_4_0_0`` FF     16.6 -> 29.6 12.8 -> 18.7    +1.4 to +6.7       147.9 -> 152.4
``clknet_4_1_0`` FF     12.5 -> 29.0 10.7 -> 18.7    +3.6 to +6.3
================ ====== ============ =============== ================== ===============

The channels' registers keep their arrivals (213.4 to 236.3 ps at SS), so the core_clk skew over all levels is 31.9 ps at SS and 19.9 ps at FF (release 2.0: 73.6 and 40.2 ps), and the latest insertion 245.2 ps at SS. The gates' enables still meet setup at the gates' earlier clock pins.

Hold cells
----------

From ``runs/clocks_hold_cells.txt`` and ``runs/clocks_figures.txt``:

====================================== =================== ===================
figure                                 release 2.0         release 2.1
====================================== =================== ===================
hold cells at the top                  1,509 (92.8 um2)    350 (20.7 um2)
hold cells on SRAM pins                906 on 303 pins     193 on 191 pins
longest chain on an SRAM pin           5                   2
top utilization (own design figures)   52.73%              52.21%
SLVT share at the top                  7.1%                7.0%
====================================== =================== ===================

More came out than the clock's lateness accounts for. On release 2.0's final layout with release 2.0's clocks, 1,015 of the 1,509 cells already sat on paths with 20 to 40 ps of hold slack at FF, and 484 on paths with more; the chain on ``wd_in[18]`` of ``u_event_unit_2.u_counter_ram``, four cells and 66 ps at FF, had 49.0 ps of slack before the ECO and 77.4 ps after it. Cells added at the tree stage and at global route, on estimates, were never taken back when routing and extraction gave those paths more slack, and the post-route repair padded endpoints that already met the margin. The 193 cells left on SRAM pins are those that the SRAMs' own 50 ps of hold needs.

Timing against release 2.0
--------------------------

``make clocks-timing`` (``runs/clocks_timing.txt``) compares the sign-off runs and flat timing of both releases. No worst setup or hold figure at the top or flat falls by more than 2 ps in either mode at SS or FF. The largest falls are flat hold at FF, 10.8 to 9.1 ps, now from ``fill[0]`` of a receive reader in ``u_channel_1`` to ``channel_status[5]`` of event unit 1, whose clock comes later through the loaded ``clknet_4_1_0`` (release 2.0's worst was inside a channel and is unchanged), and top hold at FF, 12.5 to 11.1 ps, from ``type_code[0]`` to ``type_code[3]`` of event unit 3 in shift order. At TT the worst figures are unchanged (setup +12.3 ps, hold +14.0 ps, both on transmit ports).

The SRAM paths, flat, in ``func``:

============================= ========== =========== ========== ===========
path                          2.0 SS     2.1 SS      2.0 FF     2.1 FF
============================= ========== =========== ========== ===========
SRAM read paths               +359.8 ps  +406.4 ps   +463.5 ps  +490.8 ps
SRAM input setup (464 pins)   +48.2 ps   +126.4 ps   +405.6 ps  +433.8 ps
SRAM input hold               +109.1 ps  +72.5 ps    +24.5 ps   +13.1 ps
clock gate enable setup       +183.6 ps  +195.3 ps   +515.0 ps  +488.8 ps
clock gate enable hold        +226.7 ps  +267.8 ps   +112.1 ps  +141.3 ps
============================= ========== =========== ========== ===========

The read paths gain what the SRAM clocks lost. The SRAM inputs lose about 40 ps of setup to the earlier clock at SS, and gain more back from the delay cells that came out of their paths: release 2.0's worst input path ran through a chain into ``wd_in[27]`` of ``u_event_unit_1.u_log_ram``. Their hold falls by the same cells, to 13.1 ps at FF on ``addr_in[6]`` of ``u_event_unit_2.u_log_ram``, above the 10 ps margin.

Power and IR
------------

``make clocks-power`` (``runs/clocks_power.txt``) at TT on the workload: the top's hold cells fall from 0.006 to 0.001 mW, the clock trees and gates from 2.475 to 2.472 mW and the logic rises from 1.528 to 1.530 mW, the block from 68.540 to 68.534 mW against the 68.60 mW goal. The channel is release 2.0's, at 7.886 mW. Static IR is release 2.0's, 0.82% on VDD and 0.75% on VSS. The SRAMs' power rests on their typical-only views, so all these figures are estimates.

Views
-----

``make clocks-handoff-views`` writes the grade's hand-off views from the ECO layout with the grade's constraints, core_clk at 833 ps in both handed-off ``func`` files, and the top's abstract equals release 1.4's (and release 2.0's) in outline and all 2,406 pins. Against release 2.0's views (``runs/clocks_views_against.txt``), every ``func`` arc of the host, AHB and TSV ports is within 0.5 ps or 1%, well inside the 2 ps bound. The scan ports' arcs are given: up to 33.9 ps on ``scan_out[15]`` and 32.3 ps on ``scan_in[18]``'s setup from ``tsv_rx_strb[2]``, where shift padding came out. Core_clk's latest insertion in the view falls from 252.8 to 213.0 ps at SS, because the SRAM pins no longer set it, and the model's area from 15,448.7 to 15,377.7 um2.

Sign-off
--------

``whirligig_1200_clocks`` ends SIGNOFF PASS, 30 checks, ``frozen`` with no change to ports, pins, pin order, outline or logic, and ``goals`` with 68.534 mW; a run with ``--record`` wrote its row of ``runs/signoff.csv``. ``make clocks-release`` then ended SIGNOFF PASS under ``--release`` in ``build/signoff_release/whirligig_1200_clocks``, 31 checks, in 18 minutes 48 seconds. ``make clocks-checks`` gives 9 passed, 0 failed, 1 not applicable (clock-path slew, as in every release): flat timing, skew with every SRAM pin inside the flip-flops' range at both corners, lane groups, design figures, reset and scan-shift simulations, read latency, the period of every session at 833 ps, and the hold-cell count. ``make cases-clocks-checks`` shows the range check and the hold-cell limit failing on release 2.0's layout.

Release run
-----------

``make signoff THREADS=10`` ran from a clean clone of commit 714e2f5 inside the workplace with an empty build folder, and ended with no failure after 3 hours 11 minutes 23 seconds. It built every release from its RTL and signed off all ten configurations with the lock: ``channel`` 28 checks, ``whirligig`` 30, ``channel_eco`` 29, ``whirligig_eco`` 31, ``channel_spares`` 29, ``whirligig_spares`` 31, ``whirligig_metal`` 32, ``channel_1200`` 29, ``whirligig_1200`` 31 and ``whirligig_1200_clocks`` 31 (``record`` compared against the committed figures), all SIGNOFF PASS. The own checks passed (6, 0 and 1 for each release up to 1.4, 8, 0 and 1 for release 2.0, 9, 0 and 1 for release 2.1), as did the spare maps, release 1.4's change list and mask comparison, both grades' hand-off views, the views comparison against release 2.0 and the timing table (no figure more than 2 ps lower). Release 2.0's and 2.1's final DEFs equal the working tree's byte for byte. Every record and picture that the run rewrote, ``runs/metal_masks.txt`` included, equals the committed file, and ``git status`` showed no change at its end. In the same clone, ``make clocks-release THREADS=10`` then ended ``whirligig_1200_clocks`` SIGNOFF PASS under ``--release`` again, 31 checks, in 15 minutes 27 seconds. CI (``.ci/run``) from a fresh clone of commit f25bc6f with an empty HOME took 13 minutes 41 seconds beside it and ended ``11 passed, 0 failed``.

What failed or went unchecked
-----------------------------

* The first own checks, run while a sign-off run of the same configuration was emptying its folder, read no netlist and failed flat timing, skew and the period check. Run again afterwards, they passed. ``make clocks-signoff`` runs them after the sign-off run.
* The port-path rule keeps 40 delay cells that the hold margin alone would let go.
* Removal is judged chain by chain. Two chains in series on one path would each count the whole path's slack; no endpoint fell under the margin, but the stage does not prove that it cannot.
