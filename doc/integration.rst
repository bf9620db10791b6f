Whirligig-ECC integration notes
===============================

Whirligig-ECC is a hard block that serves four channels of the TSV link. The base die carries four of them, 16 channels in all. The block contains four hardened ``channel`` partitions in a column along its west edge and the ``whirligig`` logic with eight SRAMs to the east of them. Ports and registers are specified in the *Whirligig-ECC interface* note, and the design in the *Whirligig-ECC specification*. Every figure below is measured on the layouts of release 1.0 (commit 0e41bc7) in run 09, unless another run is named, and the release run (run 11) reproduced them. Release 1.2 changes the layouts only by an ECO, and run 13 gives its figures where they differ. Release 1.3 adds spare cells to the layouts of release 1.2 by a second ECO that moves no existing cell, and run 14 gives its figures where they differ. Release 1.4 changes only metal and vias of release 1.3's top, and run 15 gives its figures where they differ. Figures that rest on the SRAMs' typical-only Liberty view are estimates.

Hand-off views
--------------

Both levels are handed off, the block (``whirligig``) and the channel that it contains four times.

========== ====================================================================== ============================
view       contents                                                               corners and modes
========== ====================================================================== ============================
GDS        each level, the block with its channels merged and the SRAMs as empty
           cells, because the kit has no layout for them
LEF        outline, signal pins, supply pins and obstructions
Liberty    timing view of each level's ports, see "Timing abstract"               SS, TT and FF, ``func`` and
                                                                                  ``shift``
netlist    Verilog of each level, the block with ``channel`` as a cell
SPEF       parasitics of each level                                               SS and FF
SDC        clocks, port budgets and exceptions, with the files that they source   ``func`` and ``shift``
========== ====================================================================== ============================

The SS and FF parasitics are the same extraction, because the kit has one set of RC rules. The constraints source a helper file of the sign-off installation, which is handed off beside them. Its path in the common constraints must be changed where that installation is absent. ``make views`` builds every view from a clean checkout and lists them with their sizes and checksums.

Placement on the base die
-------------------------

Both outlines were fixed at RTL freeze.

========== ===================== ===================== ==========
level      die (um)              core (um)             die area
========== ===================== ===================== ==========
block      167.184 x 190.08      165.456 x 187.92      31,778 um2
channel    96.768 x 45.36        95.688 x 44.82        4,389 um2
========== ===================== ===================== ==========

Each block is placed with its west edge against the I/O column that serves its four channels, channel 0 at the south. The block is characterized in R0. A north-south flip (MX) reverses the pin order along the column, so the column's order must be reversed with it. Other orientations move the wide ports off the column's side and are not supported.

The channels stand 6.048 um inside the block's west edge. That margin holds a 0.864 um strip without rows at the die edge and a 5.184 um column of port buffers. Each of the 2,236 west ports other than the eight strobes passes through one BUFx2 placed in the row beside its pin, and its wires from the pin through the buffer to the channel pin run on M1 to M6. The strobes run straight from their pins to the channels' strobe trees. The LEF obstructs M1 to M9 over the whole outline, so no chip-level wire crosses the block. M8 and M9 carry the block's supply mesh.

Pin order and edges
-------------------

The wide ports sit on the west edge in the I/O column's order, from south to north. The order runs by channel, then by lane group, and each lane group's stretch holds, in this order:

#. its 74 transmit lanes, with ``tsv_tx_fclk[N]`` between lanes 36 and 37
#. its 74 receive lanes, with ``tsv_rx_strb[N]`` between lanes 36 and 37
#. its 64 bits of host write data
#. its 64 bits of host read data and ``host_rd_error[N]``

The channel's ``host_wr_valid``, ``host_wr_ready`` and ``host_rd_valid`` close its stretch, after lane group 1. A channel's stretch is 561 pins, alternating between M4 and M6 at 12.5 pins per um. The exact position of each pin is in the LEF.

AHB, ``irq``, the clocks and the resets are on the east edge at mid-height. The scan ports are on the north and south edges (see "Scan").

Clocks and resets
-----------------

The integrator supplies these clocks and resets.

=============== =================================================================================
signal          requirement
=============== =================================================================================
``core_clk``    1.0625 GHz from the base-die PLL, balanced with the host controller's clock
``tsv_rx_strb`` 1.0625 GHz strobe forwarded by the stack with each lane group, any phase
``hclk``        250 MHz AHB fabric clock, asynchronous to ``core_clk``
``core_rst_n``  active low, asserted asynchronously, minimum length as in the interface note
``ahb_hresetn`` active low, asserted asynchronously, minimum length as in the interface note
``scan_en``     0 in functional mode, 1 during scan shift
=============== =================================================================================

The minimum lengths are given in the *Whirligig-ECC interface* note, section "Resets". ``core_clk`` and ``hclk`` must run throughout their resets. A strobe may start after ``core_rst_n`` is released, and the channel then waits for it. In scan shift every clock pin, strobes included, carries a 100 MHz clock, and the stack keeps the receive lanes within the same window around each strobe edge at the pins as in functional mode (230 ps either side).

The host port budgets count from the mean ``core_clk`` arrival at the block's registers, not from the ``core_clk`` pin. The chip's clock tree must deliver the host controller's clock at that mean arrival, as it would for a register of its own. We measured it by flat timing with extracted parasitics over all 11,671 ``core_clk`` registers of the four channels and the top, taking each register's late arrival with the 5% derate. The pin is driven by a BUFx4, as the constraints assume. Without that driving cell, as in the Liberty views, the latest arrival at SS is about 18 ps earlier (run 11). The figures come from the project's own clock check on the layouts of run 09 (releases 1.0 and 1.1) and of run 13 (release 1.2).

======= ====== =============== ============ ============== ==========
release corner earliest (ps)   mean (ps)    latest (ps)    skew (ps)
======= ====== =============== ============ ============== ==========
1.1     SS     202.9           221.4        244.0          41.1
1.1     FF     134.5           144.6        160.4          25.9
1.2     SS     202.8           224.1        241.9          39.1
1.2     FF     134.5           146.1        156.4          22.0
======= ====== =============== ============ ============== ==========

In release 1.2 the SRAMs' clock gates load two nets of the top's tree, so the top's registers are reached about 8.6 ps later on average at SS, and the mean over all registers moves 2.7 ps later (run 13). Release 1.3 adds no load to any clock tree (see "Spare cells"), so the row of release 1.2 also applies to it. The chip's clock for the host controller should follow the row of the release that it integrates.

The specification's limits are 595 ps of insertion and 100 ps of skew. The Liberty views carry these clock tree delays on the ``core_clk`` pin without the derate (see "Timing abstract"). ``hclk`` reaches the AHB port registers at a mean of 53.4 ps at SS and 32.9 ps at FF (run 09 sign-off).

TSV lane groups
---------------

The block meets the receive window and the transmit skew at its pins, and the path from its pins to the TSVs belongs to the chip. For each lane group N we report the strobe insertion from the ``tsv_rx_strb[N]`` pin to the latest register of its tree, the receive spread (the range of data arrival less strobe arrival over the 74 capture flops) and the transmit skew (the arrival at each ``tsv_tx_data`` pin less the forwarded clock's edge at ``tsv_tx_fclk[N]``, both launched by the same ``core_clk`` edge, negative where the data leads). The figures come from flat timing of the run 09 layouts with extracted parasitics, in ps.

===== ========= ========= ======== ======== ================ ================
group strobe    strobe    receive  receive  transmit skew    transmit skew
      insertion insertion spread   spread   SS               FF
      SS        FF        SS       FF
===== ========= ========= ======== ======== ================ ================
0     148.6     87.1      9.8      5.7      -16.4 to -9.2    -14.3 to -8.7
1     158.6     96.8      16.0     6.8      -16.8 to -11.6   -14.9 to -10.7
2     148.7     87.1      9.5      5.5      -16.7 to -9.4    -14.4 to -8.8
3     158.8     96.9      15.7     7.0      -16.7 to -11.5   -14.8 to -10.6
4     148.6     87.0      9.9      5.7      -16.3 to -9.4    -14.2 to -8.8
5     158.6     96.8      16.3     7.1      -16.3 to -11.2   -14.6 to -10.5
6     148.8     87.1      10.0     5.7      -16.8 to -9.4    -14.5 to -8.8
7     159.0     97.0      16.6     7.1      -16.9 to -11.6   -14.9 to -10.8
limit 200       200       50       50       -45 to 45        -45 to 45
===== ========= ========= ======== ======== ================ ================

Every lane group is within its limits at both corners.

Receive training
----------------

Training aligns the two lane groups of a channel after each start of its read stream. The stream starts by itself after reset, because ``RX_ENABLE`` and ``TX_ENABLE`` are set at reset.

#. After ``core_rst_n`` is released, wait until ``STATUS`` bit 16 (RAM clear busy) reads 0 in every channel. Then program ``THRESHOLD``, ``LEAK_INTERVAL`` and ``IRQ_ENABLE``.
#. Wait until ``RX_RUNNING`` is 1.
#. Through the host port, write one beat with the training pattern in both halves, with beats that differ from the pattern before and after it.
#. Set ``RX_TRAIN`` and read that beat back once.
#. Wait until ``TRAINED`` is 1, read the offsets from ``STATUS`` and clear ``RX_TRAIN``.
#. If ``RX_RUNNING`` falls instead, or a training-error event is logged, clear and set ``RX_ENABLE`` and repeat from step 2.

The pattern beat must be alone, because two groups matching in consecutive beats of a run of pattern beats would look aligned. A group with offset 1 adds one cycle of read latency, which the host controller must allow for. Training is repeated after any restart of the stream, such as after a slip.

Lane repair
-----------

A repair request names the channel, the lane group, the physical receive lane p and the codeword position c of the failing bit. Errors found on the receive side can come from either direction. A broken transmit lane corrupts position c in the stored data, and the error then appears on whatever receive lane carries c. Software must therefore find the failing direction before it spends a spare.

Each map change in this block must be matched by the same change in the stack, which sends and receives on the same physical lanes. The stack's repair interface is outside this block.

#. On ``irq``, read ``REPAIR_HEAD``. Write the value read to ``REPAIR_POP`` to remove it.
#. Write 0 to the channel's ``THRESHOLD``, so that the test files no request. Note ``LOG_POINTER``. Put lane p into a free slot of the group's receive map (``RX_MAP``), with the matching change in the stack.
#. Write fresh test data to a scratch region through the channel and read it back. Fresh data is needed, because data already stored through a broken transmit lane keeps its error.
#. Read the log entries written since the noted pointer. A corrected event at position c has the syndrome h(c) from the SEC-DED table of the interface note. Ignore the few entries logged while the map changed.
#. If corrected events at position c continue on another receive lane, the fault follows the codeword position and lies on the transmit side. Write 0 to the counter of the receive lane that carried c while the map was moved. Restore the receive map slot to 127. Clear ``TX_ENABLE``, wait for ``TX_STOPPED``, put the physical transmit lane that carries c into a free slot of ``TX_MAP`` (see the interface note, section "Transmit lanes"), make the matching change in the stack and set ``TX_ENABLE`` again.
#. If the errors at position c stop, receive lane p was at fault, and the receive map change is kept.
#. Write 0 to the counter of lane p, which clears its count and its marked bit, and write ``THRESHOLD`` back.

A group has two slots per direction. When the direction that failed has no free slot left, the group cannot be repaired further, and the fault is reported to the system instead.

Scan
----

The block has 32 scan chains. Chain i shifts in at ``scan_in[i]`` and out at ``scan_out[i]``, with ``scan_en`` at 1 and every clock pin at 100 MHz, and the shift budget is 4 ns each way at the ports, the TSV receive lanes aside (see "Clocks and resets" above). The top's own chains come first, then six for each channel C, whose chain k is the block's chain 8 + 6C + k. The lengths are those stitched in the layouts of run 09.

======================== ========================= ============ =============================
chain                    clock pin in shift        flops        ``scan_in`` and ``scan_out``
======================== ========================= ============ =============================
0, 1, 3                  ``core_clk``              518 each     south edge
2                        ``core_clk``              519          south edge
4, 6                     ``core_clk``              519 each     north edge
5                        ``core_clk``              518          north edge
7                        ``hclk``                  123          north edge
8 + 6C + k, k = 0 to 3   ``core_clk``              502 each     south edge for channels 0 and
                                                                1, north edge for 2 and 3
8 + 6C + 4               ``tsv_rx_strb[2C]``       670          as above
8 + 6C + 5               ``tsv_rx_strb[2C + 1]``   670          as above
======================== ========================= ============ =============================

``scan_en`` is on the south edge. On each of the two edges the ``scan_in`` pins of the top's own chains lie at the west end, the pins of the channels' chains between 102.1 and 103.5 um from the west edge and the ``scan_out`` pins of the top's own chains near 158 um. The LEF gives each position. Each chain stays in one clock domain and needs no lockup latch inside the block. A chip-level chain that joins a block chain to one in another clock domain needs a lockup latch.

Spare cells
-----------

From release 1.3 both levels carry clusters of spare cells, so that a small functional fix after tape-out needs new metal and via masks only. The clusters were added to the routed layouts of release 1.2 by an ECO. Every existing cell was locked, the spares were placed in runs of fill, only their tie nets were routed and the gaps were filled again. No existing cell moved, and the channel's abstract is identical to that of release 1.2 (``make spares-abstract-check``).

A channel holds ten clusters on a 5 x 2 grid over its core. The top holds sixteen in its strip east of the channels, one beside each of its units and the rest spread between them, and none in the port-buffer column. Every register of a level lies within 25 um (Manhattan) of a cluster's centre. The *Whirligig-ECC specification*, section "Floorplan", gives the places, and ``make spares-map`` lists each cluster's box and cells on the layout.

Each cluster is a tie cell with the spares around it, within a few rows, all at the smallest drive that the flow allows.

================================ ======= ======= ============
cells                            kit     VT      levels
================================ ======= ======= ============
``tielo``                        TIELOx1 regular both
``inv_0``, ``inv_1``             INVx1   regular both
``buf_0``                        BUFx2   regular both
``nand2_0``, ``nand2_1``         NAND2x1 regular both
``nor2_0``, ``nor2_1``           NOR2x1  regular both
``and2_0``                       AND2x2  regular both
``or2_0``                        OR2x2   regular both
``aoi22_0``                      AOI22x1 regular both
``oai22_0``                      OAI22x1 regular both
``xor2_0``                       XOR2x1  regular both
``flop_0``, ``flop_1``           SDFHx1  regular both
``xor2_slvt_0``, ``xor2_slvt_1`` XOR2x1  SLVT    channel only
``nand2_slvt_0``                 NAND2x1 SLVT    channel only
================================ ======= ======= ============

A cluster therefore has 18 cells in a channel and 15 at the top, which makes 180 cells in a channel and 240 at the top. The channel's clusters carry the SLVT cells because a fix there most likely enters the encoders, the syndrome trees or the correction, which have little slack.

Each cell is named ``spare_<cluster>_<cell>``, where the cluster is numbered 0 to 9 in a channel and 0 to 15 at the top (for example ``spare_3_nand2_1``). The cluster's tie net is ``spare_<cluster>_low``. Every input of a spare is on that net, driven by the TIELOx1, including the flops' clock, scan enable and scan input pins. Every output is left open. No pin has to be held high, so no cluster has a TIEHIx1. The spares and their tie nets are marked dont_touch in the routed databases, so that a later repair neither removes nor resizes them.

Because the flops' clock pins are tied, no clock tree gains a load, and the trees, their skew and their power are those of release 1.2. The spare flops are on no scan chain.

Using a spare
~~~~~~~~~~~~~

A metal-only fix keeps every cell where it is and changes metal and vias within the level's routing layers. To use a spare:

* Cut the tie net at each input that the fix uses, and connect that input to its new driver. The tie cell keeps the inputs that stay unused.
* Connect the spare's output to its new load. SDFHx1 has only the inverting output QN, so a flop that must drive the true value costs a spare inverter as well.
* Take a spare flop's clock from a leaf net driven by a clock buffer of its domain's tree. Never take it from a net after a clock gate, such as the write buffer and FIFO entries in a channel or the SRAMs at the top, because the flop would then be clocked only while that gate is enabled. Build any enable that the register needs from spare gates.
* Leave SE and SI of a spare flop used as a register tied low. It then stays off the scan chains unless the fix also stitches it into one.
* Take the spares from the clusters nearest to the change, and check the path against the figures below.

The first table gives each kind's delay at SS with the 5% derate over the distance that the 25 um rule allows, from ``make spare-delay``. For a gate, each figure is the sum of what a typical driver of the level (AO21x1 in a channel, AND3x1 at the top) loses to a 25 um branch to the spare, the delay of that wire, the spare's worst arc and 25 um of wire on to one NAND2x1 input. For the flop it is the clock-to-QN delay and the wire on, since its D input belongs to the path that ends there. The wire is taken at the platform's 32.3 ohm/um and 0.173 fF/um. A weaker driver, such as the small inverters that are the most common cells, loses about three times as much to the branch, so such a driver should be buffered first. The second table gives the worst setup slack at SS in ``func`` of the stages that a fix is most likely to enter, for paths that end in the stage's registers. Both come from the sign-off runs of release 1.3 (run 14). A regular-VT XOR2 therefore fits into the syndrome and correction stage but not the encoders, where one SLVT XOR2 leaves about 4 ps.

======= ======= =================== ===============
kind    VT      channel, delay (ps) top, delay (ps)
======= ======= =================== ===============
INVx1   regular 104.4               106.0
BUFx2   regular 103.3               105.3
NAND2x1 regular 114.0               115.6
NOR2x1  regular 112.8               115.8
AND2x2  regular 105.0               106.9
OR2x2   regular 107.3               109.5
AOI22x1 regular 114.4               115.9
OAI22x1 regular 114.6               116.1
XOR2x1  regular 126.7               128.5
SDFHx1  regular 123.6               125.4
XOR2x1  SLVT    93.6                none
NAND2x1 SLVT    92.7                none
======= ======= =================== ===============

========= ============================ ================================
level     stage                        worst setup slack at SS (ps)
========= ============================ ================================
channel   SEC-DED encoders             97.7
channel   syndrome and correction      148.0
channel   receive unshift              167.7
whirligig event unit counter engines   31.6
whirligig event unit log writers       203.6
whirligig repair queue and interrupt   61.9
whirligig AHB slave                    1785.1
whirligig register bridge              319.4
whirligig control registers            133.0
========= ============================ ================================

Release 1.4
-----------

Release 1.4 makes an AHB write to a counter final. Before it, a write issued after an event that crossed the threshold but before that request's mark was overwritten by the mark: the counter kept the written count with the marked bit set, and the lane filed no further request until software wrote it again. Step 7 of "Lane repair" above could therefore leave a lane that was never offered for repair again. From release 1.4 the counter engine holds a waiting write while an event update is in flight or a repair request is pending, and lets the mark go first. Software sees the following:

* A counter write always leaves the word that it wrote (with the current epoch). The next event or refresh updates it from there.
* A counter write waits for its slot for up to 18 core cycles, and is answered at most 22 core cycles after the register bridge passes it on, against 2 and 6 before, so it can take 16 core cycles (about 15 ns) longer. At the AHB port, from the hclk edge that samples the address to the hclk edge that drives ``HREADYOUT`` high, a counter write takes at most 47.3 ns and every other access 32.2 ns at the specified clocks, outside resets and the RAM clear. The testbench holds every access to these bounds, and the longest write it saw took 44.0 ns. Reads of the counter window and every access to the log window are not held.
* A lane whose counter is written while its request is pending files its next request when it crosses again, as for any other lane.

The channel is that of release 1.3. At the top only metal and vias changed: 28 spares of four clusters, one beside each event unit's counter engine, now carry the fix, and every other spare is still tied and idle. No cell moved, and the ports, pins, outline, clock trees and port timing are those of release 1.3 (run 15).

======= ======== ====================================== ==================================
unit    cluster  spares used                            spares left
======= ======== ====================================== ==================================
0       spare_3  INV, 2 NAND2, OAI22, AND2, OR2, AOI22  BUF, INV, 2 NOR2, XOR2, 2 SDFH
1       spare_5  INV, 2 NAND2, OAI22, AND2, NOR2, AOI22 BUF, INV, NOR2, OR2, XOR2, 2 SDFH
2       spare_7  INV, 2 NAND2, OAI22, AND2, NOR2, OR2,  BUF, INV, NOR2, XOR2, 2 SDFH
                 AOI22
3       spare_9  2 NAND2, OAI22, AND2, OR2, AOI22       BUF, 2 INV, 2 NOR2, XOR2, 2 SDFH
======= ======== ====================================== ==================================

The other twelve clusters of the top and every cluster of the channels are unused. The fix changes thirteen masks of the top, M1 to M7 and V1 to V6. No base layer, V0, V7, M8, V8 or M9 changes (``make metal-masks``). A metal-only fix after tape-out of release 1.4 would therefore need those thirteen masks again in the layers it touches, and a fix of release 1.3's silicon needs the same thirteen.

Power
-----

The block's supply pins are on M9. VDD and VSS each have 15 vertical straps, 1.6 um wide at a pitch of 10.8 um, running from 1.071 um to 189.009 um in y. The first VDD strap starts at x = 6.664 um and the first VSS strap at x = 4.064 um. Below them an M7 and M8 mesh at the same pitch feeds the top's M5 and M6 straps and drops onto each channel's supply pins, which are 9 horizontal M6 straps per net, 0.288 um wide at a pitch of 5.4 um.

The static IR limit is 3% per rail for the block, shared as 1% inside a channel, measured from its M6 pins, and 2% at the top, measured from the M9 pins to every top cell, SRAM and channel pin. The drops of the two levels add. Sign-off holds every one of the 15 M9 straps of a net at the supply, so the chip's grid must reach all of them, and its own drop up to the straps, in the bumps and the package, is outside the block's 3%.

========== ========= ================================================================
level      limit     measured
========== ========= ================================================================
channel    1%        0.51% (run 08 sign-off, on the channel layout that run 09 keeps)
top        2%        1.22% on VSS and 1.21% on VDD (run 09 sign-off)
========== ========= ================================================================

The analysis takes each 256x64 at 3 mW and each 256x32 at 2 mW, so the top's figure is an estimate. Release 1.2 draws less, and its drops are 0.51% in a channel and 0.70% on VDD and 0.67% on VSS at the top (run 13).

The block's power at TT on the sign-off workload, with each channel counted at its own run's figure, is given below in mW. Release 1.2 gates each SRAM's clock with its access enable and removes the ``shift`` hold padding that the receive window no longer needs. Its figures are estimates, because the SRAMs have only a typical Liberty view and the analysis adds the specification's fixed 3 mW for each 256x64 and 2 mW for each 256x32, 20 mW in all, whatever the SRAMs do. Release 1.3 adds only the leakage of its spare cells, because none of their inputs can switch.

======= ======== ======== =========================================================================
release channel  block    of which
======= ======== ======== =========================================================================
1.1     6.883    79.86    channels 27.53, SRAM views 23.92, fixed SRAM figures 20.0 (run 12)
1.2     6.786    59.91    channels 27.14, SRAM views 4.47, fixed SRAM figures 20.0 (run 13)
1.3     6.787    59.92    channels 27.15, SRAM views 4.47, fixed SRAM figures 20.0 (run 14)
1.4     6.787    59.92    as release 1.3, and 9 uW more at the top (run 15)
======= ======== ======== =========================================================================

Release 1.2 keeps the ports, pins and outlines of release 1.1, its port timing meets every budget in both modes (run 13), and its views are built by ``make eco-views``. Release 1.3 keeps the ports, pins, outlines and clock trees of release 1.2, the sign-off of release 1.3 holds its port timing to the same budgets in both modes (run 14), and its views are built by ``make spares-views``. Release 1.4 is the one to integrate. It keeps the ports, pins, outlines and clock trees of release 1.3, its top's views match release 1.3's within 0.42 ps and 0.06 fF (``make metal-views-against``), and they are built by ``make metal-views``.

Timing abstract
---------------

The Liberty views are written from extracted timing of each routed level at SS (0.63 V, 100 C) with 5% OCV, at TT and at FF (0.77 V, 25 C), for ``func`` and for ``shift``. The block's views link each channel by the channel's own view of the same mode and corner, so they carry the paths inside the channels. The TSV ports are timed against their strobe and forwarded clock pins. The AHB and ``irq`` ports have 1.8 ns each way against ``hclk``.

The views carry the 5% derate in their setup and hold arcs. Their delay arcs (clock to output, and the clock tree delays on the clock pins) are written without it, so they read about 5% short against flat timing with derates. Run 11 compared the block's views with flat timing of the same layout at SS and FF. There ``host_rd_data[0]`` arrives at the latest 422.2 ps after ``core_clk`` at SS in the view and 444.1 ps flat, and 423.0 ps flat without derates. Every delay figure of the views agrees with flat timing without derates within 0.33%, and every setup, hold and window figure within 0.1 ps. The integrator must therefore apply the usual 5% derate to the block's delay arcs, as a cell delay derate on the block's instance, and leave its setup and hold arcs as they are.

The views also carry no credit for the clock path that a forwarded clock shares with its lanes inside the block. Timed through the views with that derate, the transmit lanes come out short of their window where flat timing passes them (about 6 ps short, measured on the layouts of run 08 and recorded in run 11). The transmit skew at the pins is the one in the lane-group table above.

Timing through the SRAMs carries a 10% derate for their typical-only view, so paths through them are estimates.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is the block for the stack's faster grade. Every clock runs at 1.2 GHz (0.833 ns): ``core_clk``, each ``tsv_rx_strb`` and each ``tsv_tx_fclk``. ``hclk`` stays at 250 MHz and scan shift at 100 MHz. It is a new implementation of release 1.4's RTL and behaves exactly as release 1.4 does, cycle for cycle, at every port and register, so software and the host controller see no difference beyond the period. Take release 1.4 for a 1.0625 GHz stack and release 2.0 for a 1.2 GHz one. Both drop into the same place on the base die: the outlines, the pins and their order, the supply pins and the floorplan are release 1.4's (the abstracts compare equal, pin for pin). The figures below come from the layouts of commit da0bd00 (run 17).

What differs from release 1.4, and why:

* Every timing figure that the requirements give in picoseconds stays, so the block's own share of a host path falls from 521 ps to 413 ps, and the receive window becomes [0.230, 0.603] ns against the strobe edge at the pins. The *Whirligig-ECC specification* gives the derived budgets at both periods.
* Latency stays in cycles (read 7, write 6), and the leak interval stays in cycles, so its time shrinks by the period. With the clock trees, the read latency is 6.48 cycles at SS (5.40 ns) and 6.22 cycles at FF (5.18 ns).
* Each SRAM is clocked through the gate in its wrapper and a buffer of its own, as in release 1.2, and reaches its clock about 60 ps after the mean of the registers at SS. The host's clock balance is unchanged in kind (see below).
* Both levels carry release 1.3's spare clusters on the same sites, but at 0.833 ns a metal-only fix can reach no stage of a channel and, at the top, only the AHB slave and the register bridge. A fix elsewhere needs base layers.

The host port budgets count from the mean ``core_clk`` arrival at the registers, as in every release. For release 2.0 the project's clock check over all 11,671 ``core_clk`` registers, the SRAM clock pins among them, gives:

======= ====== =============== ============ ============== ==========
release corner earliest (ps)   mean (ps)    latest (ps)    skew (ps)
======= ====== =============== ============ ============== ==========
2.0     SS     213.4           227.3        286.9          73.6
2.0     FF     139.8           147.0        180.0          40.2
======= ====== =============== ============ ============== ==========

The latest arrivals are the eight SRAMs' clock pins. The lane groups meet their limits at both corners: strobe insertion at most 150.6 ps at SS and 86.1 ps at FF, receive spread at most 35.2 ps and 16.2 ps, and transmit skew from -13.6 to -7.7 ps at SS and from -10.4 to -5.5 ps at FF, all against the limits of release 1.4.

=================================== ==================== ====================
figure                              release 1.4          release 2.0
=================================== ==================== ====================
power, channel (TT, workload)       6.787 mW             7.886 mW
power, block (TT, workload)         59.92 mW             68.54 mW
static IR, channel and top          0.51% and 0.70%      0.60% and 0.82%
utilization with spares             48.6% and 52.1%      49.88% and 52.73%
SLVT share of cells                 7.3% and 4.1%        6.2% and 7.1%
=================================== ==================== ====================

Power rises by about the clock ratio (x1.129) at the top's SRAMs and flops, and somewhat more in the channel's logic, which runs on faster cells. The SRAMs' share rests on their typical-only views, so these figures are estimates. The IR figures take the SRAMs at 3.4 mW (256x64) and 2.3 mW (256x32), their figures at 1.2 GHz.

The hand-off views of release 2.0 are built by ``make grade-handoff-views`` in the same set as the releases' (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF). Each level's ``func`` SDC is written out whole from the grade's constraints, so it sources no other file, and core_clk in it is 0.833 ns. The top's ``func`` timing views are written with that SDC. ``shift`` keeps the releases' constraints and views. The written SDC keeps no comments, so the reasons for the timing exceptions are found in the grade's source constraints.

Release 2.1: the grade's SRAM clocks balanced
---------------------------------------------

Release 2.1 is release 2.0 with the SRAMs' gated clocks moved one stage up the top's tree, by an ECO on release 2.0's routed top. Its RTL, cycle behaviour, channel, outlines, pins, pin order and supply pins are release 2.0's, and its top's abstract compares equal to release 2.0's pin for pin. **Take release 2.1 for a 1.2 GHz stack.** Release 2.0 stays buildable and signed off, and its views differ from release 2.1's only where listed below. The figures come from the layouts of commit 714e2f5 (run 18).

What changed, and why:

* Release 2.0 clocked each SRAM's gate from the input of the SRAM's nearest leaf buffer, so the gate and the SRAM's own buffer stood one stage deeper than the registers, and the SRAM pins arrived 40 to 50 ps after the top's latest flip-flop at SS. Each gate now takes its clock from the input of the buffer that drives that leaf, as in release 1.2, and two own buffers are resized. Every SRAM clock pin lies inside the top's flip-flops' arrivals at SS and FF.
* The SRAM pins had needed more hold than the registers give them. With their clocks earlier, 1,159 of the top's 1,509 delay cells came out where every path through them keeps the 10 ps hold margin in both modes at SS and FF. Cells on the lanes and on paths from or to the host, AHB and TSV ports stay, so the port timing is release 2.0's.
* Each of the two tree nets that now feed four gates is slower, and the top's flip-flops below them are reached about 7 ps later at SS. The channels' registers are not moved.

The project's clock check over all 11,671 ``core_clk`` registers gives:

======= ====== =============== ============ ============== ==========
release corner earliest (ps)   mean (ps)    latest (ps)    skew (ps)
======= ====== =============== ============ ============== ==========
2.0     SS     213.4           227.3        286.9          73.6
2.1     SS     213.4           229.7        245.2          31.9
2.0     FF     139.8           147.0        180.0          40.2
2.1     FF     139.8           148.4        159.7          19.9
======= ====== =============== ============ ============== ==========

The host port budgets count from the mean arrival at the registers, which moves by 2.4 ps at SS, and every host, AHB and TSV arc of the top's ``func`` views is within 0.5 ps or 1% of release 2.0's (``make clocks-views-against``). Flat host inputs keep +115.0 ps of setup at SS and +28.4 ps of hold at FF. The scan ports' arcs move by up to 34 ps, because the register clock moved and some shift padding came out. They still meet the shift budget in sign-off. Core_clk's latest insertion in the views falls from 252.8 to 213.0 ps at SS.

=================================== ==================== ====================
figure                              release 2.0          release 2.1
=================================== ==================== ====================
power, block (TT, workload)         68.540 mW            68.534 mW
static IR, top                      0.82%                0.82%
hold cells at the top               1,509                350
utilization of the top with spares  52.73%               52.21%
SLVT share of the top's cells       7.1%                 7.0%
=================================== ==================== ====================

The hand-off views of release 2.1 are built by ``make clocks-handoff-views`` into ``build/views_1200_clocks/``, with the grade's own constraints and the channel of release 2.0. Power rests on the SRAMs' typical-only views, so those figures are estimates.

Releases 1.5 and 2.2: four RTL faults repaired
----------------------------------------------

Release 1.5 (1.0625 GHz) and release 2.2 (1.2 GHz) carry the same repaired RTL and are new layouts of it, in the outlines, pins, pin order, supply pins and floorplan of releases 1.4 and 2.1, whose places on the base die they take. **Take release 1.5 for a 1.0625 GHz stack and release 2.2 for a 1.2 GHz one.** The channel's and the top's abstracts of release 2.2 compare equal to release 1.5's, pin for pin. The figures come from the layouts of commit 99c33f7 (run 20).

What the host, the stack and software see:

* A strobe that stops no longer makes the channel deliver entries that it never wrote. The beat read from the first entry that a stopped strobe did not write is dropped, ``host_rd_valid`` is 0 from the edge before the slip event, and the slip event reports a fill of 15. In releases 1.4 and 2.1 two stale beats were delivered as valid and error-free first, and a corrected error in them was counted twice. A strobe that gives a few edges after a core reset and stops now starts the stream and slips without delivering a beat.
* An event just after an ``RX_MAP`` write names the lane that its beat used. Before, the last beats decoded with the old map were counted against the new map's lane.
* ``TX_STOPPED`` stays 0 through and after a core reset while ``TX_ENABLE`` is 1. Before, it read 1 for one cycle after the reset.
* An hclk reset creates no access and never leaves the bridge busy. Before, a second hclk reset while the core side finished an access abandoned by a first could capture a mix of the master's address and zeros, which could hang every later AHB transfer until a core reset or turn a ``THRESHOLD`` write into a ``CONTROL`` write.
* Read and write latencies, the register map and every other behaviour are unchanged.

================================== ============ ============ ============ ============
figure (TT on the workload)        release 1.4  release 1.5  release 2.1  release 2.2
================================== ============ ============ ============ ============
power, channel                     6.787 mW     6.406 mW     7.886 mW     7.154 mW
power, block                       59.92 mW     58.39 mW     68.534 mW    65.554 mW
================================== ============ ============ ============ ============

Each channel has 202 fewer registers, whose clocks toggled every cycle, so both parts draw less. Release 2.2's SRAM clock pins lie inside the range of the top's flip-flops at SS and FF, as release 2.1's do, the counter RAM of event unit 3 by 0.2 ps at SS. Power rests on the SRAMs' typical-only views, so these figures are estimates. The hand-off views of release 1.5 are built by ``make views`` into ``build/views/`` and those of release 2.2 by ``make grade-handoff-views`` into ``build/views_1200/``. Releases 1.1 to 2.1 are built by ``make signoff`` at commit 2c39d5f.
