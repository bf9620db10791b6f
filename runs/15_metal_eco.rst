Run 15: the marked-bit race fixed by a metal-only ECO, and release 1.4
=======================================================================

Since the first full pass the review table listed one functional fault of the counter engine. An event issued in slot k is written and checked for a threshold crossing at edge 2k+4, and the request it files is marked in slot k+4 at the earliest. An AHB write to that counter issued in any slot between the event and the mark is overwritten by the mark, so the counter keeps the software's count with the marked bit set, and the lane files no further request until the software writes it again. Release 1.4 fixes it in the RTL and, by a metal-only ECO on release 1.3's spare cells, in release 1.3's top layout. The channel is release 1.3's. Releases 1.1 to 1.3 are untouched and still rebuild byte for byte.

The report that reopens the RTL
-------------------------------

Before the RTL changed, a directed sweep was added to the testbench as a phase of the ``ahb`` run under ``+write_sweep`` (twelve runs remain, R22). In each event unit a lane counter crosses in slot k, and an AHB write to that counter has its address phase placed so that the engine's request rises 0 to 17 cycles after slot k's issue edge, which covers every offset from k+1 to three slots past the latest mark. The cases are a plain crossing, a same-lane event at k+1 and at k+2, a refresh in the mark's first slot, all four units crossing together with the written unit served last, and a full queue, with zero, a count and a word with the marked bit written. The sweep reads nothing inside the design: it finds the slots from the SRAM models' access counts, which gate simulation has too. On release 1.3's RTL the run fails with 165 errors, in every unit (runs/excerpts/write_sweep_release13.txt)::

   write sweep plain unit 0 offset k+1 writing zero 00000000: counter 0 reads 10000000, expected 00000000
   write sweep lane-next unit 0 offset k+1 writing count: REPAIR_STATUS 00000001, expected 00000002
   write sweep unit 0 four-units: offsets k+1 to k+9, ..., counter wrong after writes at k+1 to k+6

The same run on release 1.3's layout netlist failed with the same 165 errors.

Slack before the RTL
--------------------

``make metal-slack-release13`` read the setup slack at SS and hold at FF in ``func`` of the endpoints that a hold would drive from release 1.3's top sign-off (runs/metal_slack_release13.txt, committed before the RTL). The worst per group over the four engines, in ps:

============================== ============ ==========
endpoints                      setup at SS  hold at FF
============================== ============ ==========
slot operation                 346.0        48.4
slot address and position      145.9        35.7
taken flag                     511.3        47.6
repair state                   281.9        40.9
event queue pointer and count  104.6        41.4
refresh address and due        218.3        36.8
============================== ============ ==========

So the fix had about 100 ps at unit 0's event count and more elsewhere, against the 31.6 ps of the engines' arithmetic that the plan had quoted (R20).

The fix
-------

eco/ahb_write_hold.patch, applied after release 1.2's patch, adds the hold to the counter engine: a waiting AHB write takes no slot while bit 0 of the first two stages' operation is set (an event or a mark in flight; an AHB write cannot be in flight while another access waits) or the repair state is not idle. The raw waiting term still stops new events, and the mark advances on the gated term, so a held write goes after refresh and mark (R19). No register, RAM enable or arithmetic changed (R21). The specification and the register contract give the bound: a counter write is issued at most 18 core cycles after its request and answered 4 later, against 2 and 6 for any other access. The sweep reaches 18 in every unit when four units cross together and a refresh delays the mark, and never more.

On the fixed RTL all twelve runs pass. At the top the sign-off draw gives 29 of 30 mutants and 20 of 20 control mutants. Two mutants fell into the new logic, ``!ahb_waiting`` in ``pop`` stuck at 0 and the mark's advance stuck at 0, and the queue run caught both. The survivor is mutant 11 of run 05. The ``[[fault]]`` of ``whirligig_metal`` takes the hold out of the patch (tests/faults/ahb_write_hold_removed.patch) and fails ``bench``.

The gate change
---------------

Synthesis had built each engine's slot logic differently, so each unit has its own cut points, found by tracing the layout's netlist from the engine's registers. In three units the waiting term (``ahb_request && !ahb_taken``) is one net. Its driver moves to a new net, and a spare AND2x2 gates that with the hold and drives the old net's loads. In unit 2 synthesis merged it with the slot's issue into one AO32 (waiting, or no slot issued), so the AND2x2 gates that net with "no hold, or no slot issued", which a spare NOR2x1 and INVx1 build. The queue-empty term's driver moves the same way, and a spare OR2x2 ORs the raw waiting term into it (an INVx1 and a NOR2x1 in unit 1, where synthesis kept the inverse), so that events still stop on the raw term. The taken flag's input from ``read_cycle`` becomes ``read_cycle`` or the hold, through a spare AOI22x1. The hold itself is a NAND2x1 of the two operation bits' QN outputs, a NAND2x1 of the repair state's, and an OAI22x1 with the write flag, taken from the nearest branch of the register bridge's ``access_write`` tree (through a spare INVx1 in unit 0, where that branch carries the inverse).

Every used spare leaves its tie net, an AOI22x1 or OAI22x1 by taking the same two nets on both of its pairs. The gated term drives two to five gate inputs in the layout's netlist, which the AND2x2 drives itself, so the cluster's BUFx2 stays unused (R20).

eco/metal_changes.tsv lists 109 pin changes: 28 spares, 12 pins of existing cells (each engine's waiting, queue-empty and taken-flag terms), 67 nets that gain or lose a pin, 28 of them new. ``make metal-changes`` checks every connection in the layout and lists each net's routed length before and after (runs/metal_changes.txt). Each engine's fix is in the cluster nearest its engine:

====== ======== ============ ===================== ==============================
unit   cluster  spares used  new nets, wire (um)   spares left in the cluster
====== ======== ============ ===================== ==============================
0      spare_3  7            7, 55.3               BUF, INV, 2 NOR2, XOR2, 2 SDFH
1      spare_5  7            7, 43.1               BUF, INV, NOR2, OR2, XOR2, 2 SDFH
2      spare_7  8            8, 37.3               BUF, INV, NOR2, XOR2, 2 SDFH
3      spare_9  6            6, 37.8               BUF, 2 INV, 2 NOR2, XOR2, 2 SDFH
====== ======== ============ ===================== ==============================

No spare flop is used, so no clock tree gains a load and rule R17 stays untested.

Routing
-------

flow/metal.tcl checks each pin's net before it moves the pin, wraps the changes in ``global_route -start_incremental`` and ``-end_incremental``, destroys the changed nets' wires and calls ``detailed_route`` once. Its iterations reached no marker by the third. The router then ran its own second pass, as in release 1.3: it started from 1,545 M1 spacing markers all over the top and ended with none after one iteration, having added or moved patches on 1,532 nets that the change does not touch, on M1 to M7. Keeping those nets dont_touch, leaving out the antenna step and keeping the wires of nets that only gain a pin each changed nothing, and release 1.3's database checks clean alone, so the markers come from the route. The routed design is therefore written as DEF, and scripts/keep_wiring.py gives every net off the change list its wiring from release 1.3 back, except nets beside a marker of the router's own check (flow/metal_check.tcl): 17 markers in the first round, on 9 nets that the route had moved to make way, none in the second. flow/metal_finish.tcl reads that layout, checks it once more with no marker allowed, and writes the final database. The flow fails on a list of routed nets that leaves one out, and its last check fails on the first round's layout (``make cases-metal-wiring``).

The long nets that gain or lose a pin (the write flag's branches ``net3002`` and ``net3173``, 80 and 108 um, and ``net3335`` and ``_03662_``) are routed again whole and climb to M7, which is why the change reaches the upper masks.

``[frozen]`` (release 1.3's routed DEF against release 1.4's, keeping ports, pins, pin order, outline, clock tree and base layers): 0 cells added, removed, resized or moved, 76 nets rerouted, the 67 of the change list and the 9 neighbours.

Masks
-----

``make metal-masks`` compares release 1.3's and 1.4's GDS layer by layer with scripts/mask_compare.py (runs/metal_masks.txt, 22 s with 10 processes in the release run). No base layer differs: wells, fins, gate, gate cut, active, implants, local interconnect, threshold marks, V0 and the cell boundaries are unchanged, and so are V7, M8, V8 and M9. Thirteen masks change:

====== ============== ============== ====== ============== ==============
layer  only in 1.3    only in 1.4    layer  only in 1.3    only in 1.4
====== ============== ============== ====== ============== ==============
M1     14             28             V1     103            136
M2     125            187            V2     166            273
M3     97             208            V3     53             166
M4     38             123            V4     24             75
M5     16             48             V5     11             19
M6     14             16             V6     17             14
M7     7              5
====== ============== ============== ====== ============== ==============

M1 to M4 and their vias carry the new nets and the spares' pins. M5 to M7 and V4 to V6 change only because the long nets above are routed again whole. A fix that kept their wiring and added branches would touch seven masks, M1 to M4 and V1 to V3, but the router routes a net that gains a pin again whole. The comparison fails on a copy with one cell moved or an SRAM moved, and passes on one with one M3 shape added, counting it (``make cases-metal-masks``).

Timing
------

``make metal-timing-table`` compares release 1.3 with release 1.4 at the channel, the top and flat, in ``func`` and ``shift``, at SS and FF (runs/excerpts/metal_timing_table.txt). No figure fell by more than 2 ps. The only move over 0.1 ps is flat hold in ``func`` at FF, 7.4 ps to 7.1 ps. The top's worst stays 11.1 ps of setup at SS on a channel's transmit port and 5.1 ps of hold.

``make metal-paths`` gives the worst path through each used spare on the sign-off netlist and parasitics (runs/metal_paths.txt). The fix's worst setup path at SS has 45.3 ps, from unit 0's ``clearing`` register through the waiting term and the spare OR2x2 into the queue-empty term and on to the event count, and its worst hold path at FF has 71.1 ps, from unit 1's ``read_cycle`` through the spare AOI22x1 to the taken flag. Neither is the level's worst.

The endpoints that the fix drives lost setup slack on its own paths (runs/metal_slack.txt, the same endpoints as before the RTL):

======= ============================== ============ ============ =========== ===========
unit    endpoints                      setup 1.3    setup 1.4    hold 1.3    hold 1.4
======= ============================== ============ ============ =========== ===========
0       event queue pointer and count  104.6        45.3         50.1        50.1
0       slot address and position      145.9        111.3        37.3        37.3
1       event queue pointer and count  173.5        123.7        41.4        41.4
2       event queue pointer and count  180.5        59.8         49.5        49.5
3       event queue pointer and count  220.5        133.6        58.0        58.0
======= ============================== ============ ============ =========== ===========

The event count and the queue's read pointer lose most, because the waiting term now also reaches the queue-empty term, through the spare OR2x2 and, in unit 0, 19 um of wire from the waiting term's gate to the cluster. The other driven groups lost 0 to 61 ps and kept at least 111.3 ps, and hold moved by less than 0.5 ps except for the repair state, which gained about 4 ps in units 0 and 1.

Power
-----

Sign-off ``power`` at TT on the workload: 59.924 mW for the block, against 59.915 mW in release 1.3 and the goal of 60.0 mW. The channels count at their release 1.3 figure (6.787 mW each).

Verification
------------

* The sweep: on release 1.4's RTL all twelve runs pass, and the sweep reaches the 18-cycle bound in every unit and never passes it. Sign-off ``gatesim`` runs every run, the sweep included, on the synthesis of the fixed RTL and on the layout's netlist, from three random starts and from all ones: 24 of 24 passed. Release 1.3's RTL and release 1.3's layout netlist fail the sweep with the same 165 errors.
* The first whole sign-off of ``whirligig_metal`` (with ``--record``) passed every check but ``gatesim``: the ``resets`` run failed from one random start of the synthesis, with 64 log RAM reads for 62 AHB log reads. Two of the reads came at 1.4 ns, before reset had acted. That run sets up its own start and never took the baseline of the log-read count that the other runs take once reset has acted, a bench fault from run 14 that release 1.3's netlists had not met. With the baseline taken the start passes, and the second whole run passed ``gatesim``.
* Equivalence: ``equiv`` proves the layout's netlist against the synthesis of the fixed RTL, and ``rtl`` against the fixed RTL, both in functional mode.
* Coverage and mutants on the fixed RTL at the top: ``coverage`` passed, mutants 29 of 30 and 20 of 20, survivor 11 of run 05 (see "The fix").
* Own checks on release 1.4's layout (``make metal-checks``, with release 1.3's channel and the fixed RTL in the reset simulation): 6 passed, 0 failed, 1 not applicable, as in every release.
* Spare map (``make metal-spare-map``, runs/spare_map_whirligig_metal.txt): the used spares have left their tie nets and drive their nets, every other spare is tied and idle, 28 of 224 used in 4 of 16 clusters, and every register is still within 19.3 um of a cluster. It fails on three edited copies: a used spare's input back on its tie net, an idle spare driving a net and a used spare's output left open (``make cases-metal-spare-map``). The change list check fails on a list that names a wrong net (``make cases-metal-changes``).
* Views: ``make metal-views`` builds the hand-off views of release 1.4 and passes the manifest. ``make metal-views-compare`` gives the same picture as release 1.3's views: setup, hold and window figures within 0.1 ps of flat timing, delay arcs about 5% short without the derate. ``make metal-views-against`` compares them with release 1.3's by content (runs/metal_views_against.txt): the abstract is equal, each of the six timing views has the same 4,814 arcs, the largest time difference is 0.42 ps, and ``scan_en``'s capacitance is 0.0575 fF higher, from coupling to unit 0's new nets, within 1%. It fails on six edited copies (``make cases-metal-views-against``).

Sign-off
--------

Release 1.4 is commit 1f6506f. ``make signoff THREADS=10`` in a clean clone inside the workplace, with a build folder seeded by the stage databases of releases 1.1 to 1.3 and none of release 1.4, took 89 minutes 38 seconds and ended with status 0:

============================= =============================== ==========================================
configuration                 verdict                         own checks and maps
============================= =============================== ==========================================
``channel``, ``whirligig``    SIGNOFF PASS (28, 30 checks)    6 passed, 0 failed, 1 not applicable
``channel_eco``,              SIGNOFF PASS (29, 31 checks)    6 passed, 0 failed, 1 not applicable
``whirligig_eco``
``channel_spares``,           SIGNOFF PASS (29, 31 checks)    6 passed, 0 failed, 1 not applicable;
``whirligig_spares``                                          spare map passed at both levels
``whirligig_metal``           SIGNOFF PASS (32 checks)        6 passed, 0 failed, 1 not applicable;
                                                              spare map passed, change list matches,
                                                              mask comparison passed
============================= =============================== ==========================================

Every final DEF of the clone equals the working tree's, release 1.4's included, which the clone built from release 1.3's database alone. ``signoff run signoff/whirligig_metal.toml --release`` with its own output folder then ended SIGNOFF PASS (32 checks, ``faults`` among them, 13 minutes 33 seconds). runs/excerpts/whirligig_metal_signoff.txt, runs/excerpts/metal_own_checks.txt and runs/excerpts/metal_timing_table.txt keep the lines of the release run.

The sign-off's figures for ``whirligig_metal``: setup slack 11.084 ps and hold slack 5.105 ps (unchanged), power 59.924 mW, 21,058 timed endpoints, 14,034 cells in the synthesis of the fixed RTL, [frozen] 0 cells added, removed, resized or moved and 76 nets rerouted. ``signoff/pending`` is empty.

CI (``.ci/run``) from a fresh clone of 1f6506f with an empty HOME took 13 minutes 53 seconds and ended ``9 passed, 0 failed``, with the new step ``metal-bench`` (the bench with the sweep on the fixed RTL) in 42 seconds.

What is open
------------

* The fix changes thirteen masks, not the seven that M1 to M4 would need, because the router routes every net that gains or loses a pin again whole.
* The router's own second pass still patches some 1,500 untouched nets. The flow gives them their wiring back and relies on the router's own check for the 9 nets it keeps, with sign-off ``drc`` as the final word.
* No spare flop was used, so rule R17 for a spare flop's clock stays untested.
* The table of paths through the used spares is a record with no limit or bad-input case.
* Earlier weaknesses are unchanged: survivor 11 at the top and 98, 102 and 104 in the channel (run 05), the thin transmit window in the channel, the views' delay arcs without the derate, two top padding cells, power and IR estimates, and the start rule checked without delays.
