Run 19: four RTL faults repaired, and both parts laid out anew as releases 1.5 and 2.2
======================================================================================

Four faults were found in release 1.4's RTL, which release 2.1 also builds. A strobe that stopped under a running stream, or gave a few edges after a core reset and stopped, made the channel deliver FIFO entries that were never written as valid, error-free beats. An event just after a receive map change named the new map's lane for a beat that the old map decoded. ``TX_STOPPED`` was 1 for one cycle after every core reset with ``TX_ENABLE`` at 1. An hclk reset cleared the bridge's held address, direction and write data while the core side could still capture them, so a mixed capture could hang the bridge or turn one register write into another. This run repairs the RTL, adds a test for each fault, lays both parts out anew and signs them off.

RTL
---

* Receive. The slip is judged on the live difference of the synchronized write pointer and the read pointer, one edge after the entry was read, while its beat is still in C1. That beat is dropped in C2 (zero data, error flag and syndrome, ``host_rd_valid`` 0), and the slip event takes its place in C3 with the fill registered as before. A fill of 0 is still no slip. No stage and no cycle of latency are added.
* Receive map. The reader keeps the registered 14-bit map of each group in place of its 144 decoded shift bits, decodes it in C1 and carries it with each beat to C3, where the event decodes the lane from the beat's own map. The channel synthesizes to 3,150 registers, 202 fewer than release 1.4's.
* The channel's transmit enable follows ``cfg_tx_enable`` through a core reset.
* The AHB slave's held address and direction and the bridge's held write data have no hclk reset, and the control registers answer an access that selects no register with zero and no write.

============================= ================= =================
synthesis at SS               release 1.4 / 2.1 release 1.5 / 2.2
============================= ================= =================
channel cells at 0.941 ns     9,864             10,799
channel registers             3,352             3,150
channel area at 0.941 ns      1,636.5 um2       1,662.2 um2
channel cells at 0.833 ns     9,788             10,504
top cells at 0.941 ns         14,034            14,003
============================= ================= =================

Tests
-----

Each test is a phase of an existing run, since the bench already has the twelve runs that sign-off allows. Every new check fails on release 1.4's RTL and passes on the repaired RTL at 0.941 and 0.833 ns (bench 24 of 24 on the repaired RTL, 19 of 24 on release 1.4's):

======== ===================================================== =====================================================================================
run      phase                                                 release 1.4's RTL
======== ===================================================== =====================================================================================
strobes  strobe stopped under a stream                         ``channel 0 group 1 beat 553: read 000002212a0909e9 ..., expected 00000229b2e42413``
strobes  strobe stopped while receive was off                  ``channel 0 delivered 2 beats with strobe 0 stopped, expected a start, a slip and no beat``
strobes  four strobe edges after a core reset                  ``channel 1 delivered 2 beats from a strobe that gave four edges after a core reset``
strobes  bursts of k = 2 to 8 periods at twice the rate        k = 6 to 8: a beat read from an entry written eight writes later
errors   RX_MAP change under an error on every beat            ``channel 0 log entry 141 holds 0000250ae, expected 0000250ad`` (lane 46, not 45)
resets   STATUS in each cycle from the first served one        ``STATUS 00010001 ... shows TX_STOPPED with TX_ENABLE at its reset value``
ahb      second hclk reset before, at and after the abandoned  ``THRESHOLD 00000064 after a write that the core side took with A - B = 0``
         read ends
======== ===================================================== =====================================================================================

The old strobes run required beats to be delivered from a strobe that stopped while receive was off, which encoded the fault. It now requires a start, a slip with fill 15 and no beat. A forced capture of an address that selects nothing needs the design's inside, which the sign-off bench may not name, so it runs apart under ``FORCE_BRIDGE_CAPTURE`` (``make bridge-capture``): release 1.4's RTL hangs (``AHB transfer to 0310 never ended``), the repaired RTL passes at both periods. Each repair taken out again by a patch in ``tests/faults/`` is a ``[[fault]]`` of the channel's or the top's configuration, and sign-off's ``faults`` check found every one caught (3 of 3 at each level).

Layout
------

The repaired channel needs registers that no release's spare cells hold, and the grade's channel had 0.12% of utilization left, so both parts are laid out anew with one flow, the grade's (``layout.mk``): release 1.5 at 0.941 ns on the release constraints, release 2.2 at 0.833 ns on the grade's. The floorplans and spare places are release 1.1's and release 1.3's, read from ``flow/floorplan/``, which ``make floorplan-inputs`` wrote from a build of commit 2c39d5f and which equal the floorplans that release 2.0 read. The top's tree clocks each SRAM gate from the input of the buffer that drives its leaf, as release 2.1's ECO did.

The first 1.2 GHz channel failed sign-off twice:

* ``electrical``: ``slew/func/SS: 20 pins over; worst rebuffer441/A 0.4601 ns (at most 0.32)``. An ``INVxp33`` that timing-driven global placement left on the ``scan_en`` tree drove nine buffers. The constraints hold ``scan_en`` constant in both modes, and the layout tool's ``repair_design`` skips a constant net. Post-route repair now lifts the case value for ``repair_design``.
* ``clocks``: ``slew/func/TT: 63.777 ps (at most 60), g_transmit[0].u_transmit_lanes.lanes[4]$_SDFF_PP0_/CLK; 52 of 3150 pins over``. Legalization had moved group 0's transmit clock leaf 12 um east of its place, to x = 16.1 um. The tree stage now sets each leaf on the free sites nearest its place (2.9 to 3.6 um from it) and holds it there. The worst transmit flop's clock slew went from 73.2 to 60.9 ps at SS and from 63.8 to 48.8 ps at TT.

Both fixes apply to both parts, and every level was laid out again with them.

Results
-------

``signoff run --record`` wrote the figures of the four configurations to ``runs/signoff.csv`` from the layouts of commit b9722a9: the channels by whole runs (SIGNOFF PASS), the tops by the checks that give the recorded figures. ``make signoff THREADS=10`` from a clean clone of commit 822ec99 with an empty build folder then rebuilt every layout to the same figures and ended SIGNOFF PASS at all four configurations (30, 32, 30 and 32 checks) in 1 hour 16 minutes 43 seconds (``runs/excerpts/release_15_22_signoff.txt``). Slack is at SS in ``func``; power at TT on the workload (``runs/release_power.txt``).

================== ========== ========== =========== ========== ========== ===========
level              setup ps   hold ps    power mW    cells      area um2   utilization
================== ========== ========== =========== ========== ========== ===========
channel (1.4)      +4.5       +3.5       6.787       9,864      2,065.3    48.6%
channel (1.5)      +2.6       +0.7       6.406       10,799     2,074.0    48.8%
top (1.4)          +11.1      +5.1       59.92       14,034     2,747.8    52.1%
top (1.5)          +4.7       +6.0       58.38       14,003     2,739.5    52.1%
channel_1200 (2.0) +5.5       +5.3       7.886       9,788      2,139.4    49.9%
channel_1200 (2.2) +3.7       +4.2       7.154       10,504     2,059.7    48.8%
top 1200 (2.1)     +8.3       +7.7       68.534      14,246     2,852.6    52.2%
top 1200 (2.2)     +11.1      +4.2       65.595      14,234     2,752.8    52.2%
================== ========== ========== =========== ========== ========== ===========

Power falls with the 202 registers that the map change takes out of each channel, whose clock pins toggled every cycle. The channel's worst paths are still its transmit window: setup ``g_transmit[1].u_transmit_lanes.lanes[27]`` to ``tsv_tx_data[101]`` and hold ``lanes[50]`` to ``tsv_tx_data[124]`` in release 1.5. Its hold of +0.7 ps at SS is the thinnest figure of any release, against +3.5 ps in release 1.4, and the matched delay leaves it where the forwarded clock and data land.

Own checks
----------

Release 1.5 passes all six own checks (clock-path slew not applicable), its spare map at both levels (farthest register 20.3 um and 24.9 um against 25 um) and its hand-off views. Flat timing gives the host ports +193.5 ps of setup at SS and +31.2 ps of hold at FF, the transmit window +5.3 ps and +9.7 ps at SS, and core_clk skew 44.4 ps at SS over 10,863 registers. The receive spread within a lane group is at most 38.3 ps at SS against 50, up from 7.4 ps in release 1.4, because the grade's flow keeps hold repair off the receive lanes.

Release 2.2 passes eight of its nine own checks: flat timing, lane groups, scan shift, reset, read latency (6.48 cycles at SS), the sessions' period and 662 hold cells at the top, 75 of them on SRAM pins (1,000 allowed). Its hand-off views pass, and both abstracts equal release 1.5's. Two of its targets are missed and stand in ``signoff/pending``:

* SRAM clock pins against the top's flip-flops (release 2.1's target). With each gate on the input of the buffer that drives its leaf, the pins now come slightly early, where release 2.0's came late:

  ====== ========================== ================================== =====
  corner top flip-flops (ps)        SRAM pins outside (ps)             skew
  ====== ========================== ================================== =====
  SS     223.4 to 237.0             222.6 and 223.0 (two pins)         34.1
  FF     141.8 to 155.7             138.6 to 141.1 (four pins)         21.9
  ====== ========================== ================================== =====

  Release 2.1 brought its pins inside by sizing the own buffers on the extracted routes, a step that the new flow does not have yet. Sign-off's setup and hold on every SRAM pin pass.
* Spare reach at the top: 9 registers of the control registers' channel maps lie 25.2 to 28.2 um from the nearest cluster's centre, against 25 um. The clusters keep release 1.3's sites, which were within 19.3 um of every register of release 1.3's placement.

What failed or went unchecked
-----------------------------

* ``make signoff`` ended ``sign-off failed: checks-22`` on the two misses above.
* ``signoff run --release`` on the working tree's layouts, the same as the clean build's, ended SIGNOFF PASS at ``channel`` (30 checks), ``whirligig`` (32 checks) and ``channel_1200`` (30 checks). It has not been run on ``whirligig_1200``.

* The first top sign-off of release 1.5 ran before the bridge tests were in the bench, and its ``faults`` check found two faults uncaught. The forced capture was then moved to ``make bridge-capture`` and named by the fault's ``command``.
* ``TX_STOPPED`` is read through ``STATUS``, which is first served four cycles after the release. The channel's output in the first three cycles is not observed, because the bench may not name the design's inside.
* Two or three extra strobe edges raise the fill without a slip, so the group's later beats are read that many cycles later, and the read latency can pass its 7 cycles without an event. No fix is planned in this release.
