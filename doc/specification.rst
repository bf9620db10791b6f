Whirligig-ECC specification
===========================

Whirligig-ECC protects the TSV link between an HBM-style base die and its DRAM stack for four channels. Each channel sends one 128-bit beat per core_clk cycle to the stack and receives one back, which is 136 Gb/s each way. A beat travels as two (72,64) SEC-DED codewords, one per lane group. A lane group has 74 TSV lanes in each direction, so a lane-repair shifter can steer the 72 codeword bits around up to two broken lanes per group and direction. Single-bit errors are corrected on the way in. The syndrome names the failing receive lane, and the resulting event is logged, counted against its lane by a leaky bucket and turned into a repair request once the lane crosses its threshold.

The kit is ASAP7. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked at FF (0.77 V, 25 C). What is seen at the ports and registers is fixed by the *Whirligig-ECC interface* note, which this specification does not repeat.

Levels
------

We harden two levels.

========= ============= ====== ========================================================== =========== ===========
level     module        copies contents                                                   synthesized placed
                                                                                          cells       cells
========= ============= ====== ========================================================== =========== ===========
channel   ``channel``   4      write buffer, encoders, transmit shifter, receive capture, 9,864 each  11,848 each
                               FIFOs, unshifter, decoders, event output
whirligig ``whirligig`` 1      AHB-Lite slave, register bridge, control registers, four   13,971 own  18,621 own
                               event units with their SRAMs, repair queue, interrupt
========= ============= ====== ========================================================== =========== ===========

The first plan put a channel at 21,000 cells and the top at 14,000 of its own, about 98,000 placed cells in all. The table gives the plan as corrected to the frozen design, with the synthesized counts from run 08 and the placed counts from the layouts of run 09. With the four channels counted, the block synthesizes to 53,427 cells and places 66,013. The first plan assumed more logic per flop than the RTL needs, because the decoders share terms between positions and the FIFO and buffer entries are written through clock gates instead of enable muxes (run 01). Nothing is padded to close the gap.

The channel has one sizing parameter, ``WRITE_BUFFER_DEPTH``, accepted from 4 to 12 and never overridden where the channel is instantiated. It was set to 4 after trial synthesis (run 01). Transmit is drained before it stops and ``host_wr_ready`` admits a beat only with at most three queued ahead, so no more than four entries can ever be used, and a deeper buffer would add cells that serve no function. The channel is signed off first.

Clocks and modes
----------------

============= ========================================== ============ ============ ============ ==============================================
clock         source                                     func period  func period  shift period notes
                                                         (1.0625 GHz) (1.2 GHz)
============= ========================================== ============ ============ ============ ==============================================
``core_clk``  port ``core_clk``                          0.941 ns     0.833 ns     10 ns        base-die PLL
``rx_strb_N`` port ``tsv_rx_strb[N]``                    0.941 ns     0.833 ns     10 ns        mesochronous, unknown phase, asynchronous
``tx_fclk_N`` generated on ``tsv_tx_fclk[N]``, inverted  0.941 ns     0.833 ns     10 ns        forwarded with the transmit data
``hclk``      port ``hclk``                              4.0 ns       4.0 ns       10 ns        AHB fabric clock, top level only
============= ========================================== ============ ============ ============ ==============================================

The block is built in two grades. Releases 1.1 to 1.4 run at 1.0625 GHz. Release 2.0 is the 1.2 GHz grade, a new layout of both levels from release 1.4's RTL in the same outlines, pin order and floorplan, with the same behaviour cycle for cycle at every port, register and SRAM pin. Only the ``func`` period of core_clk, the strobes and the forwarded clocks differs. Every figure given in cycles stays as it is, and so does every figure that the requirements give in picoseconds or nanoseconds. The values that follow from the period are listed under Timing.

N is the lane group, 2C + g at the top (0 to 7) and g in a channel (0 to 1). The modes are ``func`` and ``shift``. In ``shift`` each clock pin carries a separate 100 MHz clock and ``scan_en`` is 1 by case analysis. In ``func`` it is 0.

Resets
------

Both reset ports are active low with asynchronous assertion. ``core_rst_n`` covers core_clk and the strobe domains, and ``ahb_hresetn`` covers hclk. Each is synchronized once per domain. Functional flops use a synchronous reset from their domain's synchronizer, because ASAP7 has no scan flop with an asynchronous reset. The synchronizers themselves use the kit's asynchronous-reset flop and stay out of the scan chains.

Core reset. The top's synchronizer asserts at once and resets the top's core_clk flops at the next edge. Its output is registered twice on the way to each channel, where it arrives as a synchronous ``core_rst_n``. The channel synchronizes it into each strobe domain with asynchronous assertion, so a strobe domain resets at its next strobe edge, and releases it after two strobe edges. The state of each strobe domain's reset is synchronized back into core_clk. The read side treats a strobe domain as in reset until that copy shows it released, because a stopped strobe leaves its domain's synchronous resets without effect. While core_clk is in reset, ``host_wr_ready`` and ``host_rd_valid`` are held low, the transmit flops hold the all-zero idle codeword, and the register bridge answers AHB with ERROR. After the release, the event units clear their RAMs as described under Top level.

AHB reset. Only the AHB slave and the hclk side of the bridge are reset. The bridge's acknowledge synchronizer on the hclk side is left out of the reset, so it keeps following the core side, and so are the held address, direction and write data (see Register bridge). ``irq`` restarts from 0 and follows the core state again through its synchronizer.

Register bridge
~~~~~~~~~~~~~~~

The bridge carries one access at a time from hclk to core_clk and back by a four-phase request and acknowledge, each through a two-flop synchronizer. The hclk side holds the address, write data and direction, then raises the request. The core side captures them when it sees the request rise, normally within three core_clk cycles (2.8 ns, or 2.5 ns at 0.833 ns). The held registers are left out of the hclk reset and change only for a new transfer, because the core side can still capture them for one or two core edges after an hclk reset drops the request. Only the request qualifies them. An access that the core side performs is therefore one that the master issued, and an hclk reset creates no access. The control registers answer every access that reaches them, and one that selects no register gets zero and writes nothing, so no captured address can hang the bridge. The core side performs the access, loads its response register (read data and ERROR flag) and raises the acknowledge. The hclk side ends the transfer when the synchronized acknowledge rises and then drops the request. The core side drops the acknowledge when the request falls. A request starts only while the synchronized acknowledge is low.

The resets act on this handshake as follows:

* The hclk reset drives the request low. If the core side has not seen the request rise, no access happens. If it has, the access is completed and stays done. The core side raises the acknowledge only if the request is still high when the access ends, so a new request that follows the reset cannot receive the old response.
* While core_clk is in reset, the acknowledge follows the synchronized request and the response register holds ERROR when the acknowledge rises. A request that rises during the reset therefore ends with ERROR, and a request still high at the release finds the acknowledge already high, so nothing is performed again.
* The response register changes only while the acknowledge is low. A response that the hclk side may be sampling is not changed by a reset.
* With both resets together, the request falls and the acknowledge follows it, so the bridge ends idle.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths are in the *Whirligig-ECC interface* note, section "Resets". They are derived here.

* ``core_rst_n``, 32 core_clk cycles. The longest chain that it must clear is the bridge with both resets asserted together. The hclk request register falls at the first hclk edge (up to 4.25 core cycles, 4.8 at 0.833 ns), the core side's synchronizer shows it after up to 3 cycles, and the acknowledge follows one cycle later, about 9 cycles in all in both grades. The path into a strobe domain takes 4 cycles (one top edge, two registers into the channel and one strobe edge). The 32 cycles cover the longest chain more than three times over.
* ``ahb_hresetn``, 4 hclk cycles. The request falls at the first hclk edge. The core side sees it within 3 core cycles, which is less than one hclk cycle, and drops the acknowledge, which the hclk side's synchronizer shows 2 hclk cycles later. After 4 hclk cycles the handshake is idle, unless the core side is still finishing an access, in which case the first new request waits for the acknowledge to fall.

Clocks must run during both resets. A strobe may start late or stop, as described above for the core reset.

Channel pipeline
----------------

Write path
~~~~~~~~~~

The write path runs on core_clk. Edges are counted from the edge at which the host port accepts a beat.

==== ===============================================================================
edge stage
==== ===============================================================================
0    host input register, ``host_wr_ready`` driven from a register
1    write buffer entry written
2    oldest entry read, both halves encoded, registered
3    transmit shifter output launched from the transmit flops at the pins
==== ===============================================================================

A beat with n beats queued ahead of it launches at edge 3 + n. The buffer drains one beat per cycle while transmit is enabled. ``host_wr_ready`` is computed from the occupancy including the beat in the input register, so that no beat is accepted with more than three ahead of it. An idle beat (all data bits 0, a valid codeword) goes out in every cycle with nothing to send.

Clearing ``TX_ENABLE`` lowers ``host_wr_ready`` at the next edge after ``cfg_tx_enable`` reaches the channel. The buffer keeps draining, and ``TX_STOPPED`` is set once the last accepted beat has launched. ``host_wr_ready`` stays low until transmit is enabled again. The drain therefore never pauses with beats queued, and each accepted beat launches within 6 cycles without exception. Note that the write buffer then never holds more than four beats.

The transmit shifter and the receive unshifter take their maps from the registered ``cfg_tx_map`` and ``cfg_rx_map`` inputs, so a map change applies to whole beats.

Read path
~~~~~~~~~

A lane group's 74 lanes are captured on the rising edge of its strobe into a capture register placed at the pins. The next strobe edge writes them into an 8-entry FIFO with a 4-bit Gray write pointer. The pointer crosses into core_clk through a two-flop synchronizer.

====== ========= ===============================================================================
step   clock     stage
====== ========= ===============================================================================
R0     rx_strb   capture register
R1     rx_strb   FIFO write, Gray write pointer advances
S1, S2 core_clk  write pointer synchronizer
C1     core_clk  FIFO read and lane unshift, registered
C2     core_clk  syndrome, decode and correction, registered into ``host_rd_data``, ``host_rd_error``
C3     core_clk  event register, codeword position mapped to the physical receive lane
====== ========= ===============================================================================

Start rule. The channel starts its stream in the first core_clk cycle in which the conditions listed in the *Whirligig-ECC interface* note, section "Host read port", hold for both groups. At the start each group's read pointer is loaded with its own synchronized write pointer, so the next edge reads the entry that the start edge makes visible when the strobe runs, the newest one by then. An entry that the strobe did not write is dropped by the slip check below. The stream thus starts correctly whichever strobe began first or whichever domain was released first. The two halves of a beat can still sit one entry apart, because the two strobes reach the synchronizers at different phases. Receive training removes that offset. Once started, both groups read one entry every cycle, so the latency stays fixed while the link runs.

FIFO fill. The strobes are mesochronous, so the fill does not drift. It rests at 1 after the start (2 for a group with offset 1) and moves by one where a pointer change falls near a core_clk sampling edge. A slip is therefore a real fault, such as a stopped or glitched strobe. It is detected before the entry being read is overwritten when the strobe stops, or runs at twice its rate for up to eight extra edges in consecutive cycles, as the testbench checks. A strobe that runs faster or longer can overwrite that entry first. Up to three extra edges (two with offset 1) raise the fill without a slip. Each adds one cycle to the group's later beats, so the read latency can reach 8.4 cycles.

The slip is judged on the live fill, taken from the synchronized write pointer and the read pointer without a register, so the beat read from the first entry that a stopped strobe did not write is still in C1 when its slip is seen. At the next edge C2 loads zero data, no error flag and a zero syndrome for both halves of that beat, and the slip event takes its place in C3. The check adds no stage and no cycle of latency.

C2 holds the whole syndrome tree, the 8-bit decode for 72 positions and the correction XOR in one cycle, because the host schedules around the read latency and no stage may be added. Each syndrome bit fans out to 72 decoders, so the decode is written as a balanced tree with both polarities of the syndrome built once. The mapping from codeword position to physical lane is done in C3, outside the correction cycle. C1 decodes its lane shifts from the registered receive map, and each beat carries the map that it was read with through C2 to C3, so its event names the lane that the beat actually used.

Receive training
~~~~~~~~~~~~~~~~

The host writes the training pattern to the stack and reads it back while ``RX_TRAIN`` is set. Each group compares its corrected data with the pattern in C3, and a small per-channel state machine applies the rules of the *Whirligig-ECC interface* note, section "Host read port". An offset of 1 is applied by holding the group's read pointer for one cycle, which repeats one beat once and adds one cycle to that group's latency. The offset is at most one entry, because the start rule leaves the groups at most one entry apart.

Top level
---------

* ``ahb_slave`` (hclk) decodes AHB-Lite transfers, checks size and alignment, inserts wait states and passes each access to the bridge.
* ``register_bridge`` is the four-phase crossing described under Resets. The AHB slave answers ERROR for an unmapped address, a wrong size or a misaligned address without a crossing, and the core side answers ERROR for any access while core_clk is in reset.
* ``control_registers`` (core_clk) hold the global and per-channel registers, the 32-bit timestamp and the leak epoch. Their outputs drive the channels' ``cfg_*`` inputs through a register.
* ``event_unit`` (one per channel, core_clk) takes the channel's ``event_*`` outputs through a register. Its log writer stores one entry per cycle in the channel's 256x64, holding both groups' events of that cycle. Its counter engine updates the channel's 256x32. After a core reset it clears both RAMs in 256 cycles, one address per cycle in each.
* ``repair_queue`` (core_clk) holds 16 requests of channel, group, physical receive lane and codeword position. The event units offer their pending requests round robin. ``REPAIR_HEAD`` reads the oldest request without removing it, and a ``REPAIR_POP`` write removes it only when the written value equals the head, so a repeated or interrupted pop removes nothing extra.
* The interrupt is computed in core_clk and reaches ``irq`` through a two-flop synchronizer and a register on hclk.

Counter engine
~~~~~~~~~~~~~~

The engine does one read-modify-write every two cycles, with reads and writes alternating on the RAM. The read data is registered before the leak subtraction, the increment and the saturation, because the RAM's read data arrives about 240 ps into the cycle at SS with its derate. The next slot's read is issued before the previous slot's write, so a slot that reads the counter just updated takes the updated word from a forwarding path at that register. The threshold compare works on the word being written, and its result is registered as the event unit's pending request. When the queue accepts the request, a separate mark slot writes the marked bit, after refresh slots and ahead of events. The pending request stays occupied until that write is done, so an update already in flight cannot file a second request.

Slots are assigned in this order of priority:

#. an AHB access to the counter window, unless it is a held write
#. a refresh, in every eighth slot
#. marking a counter whose repair request the queue has accepted
#. the oldest corrected event in the 8-entry queue, while no AHB access waits

An AHB write to a counter is final. A waiting write takes no slot while an event update is in flight (issued, being read or being written) or while the engine holds a repair request (offered, waiting for its mark, or marking). A waiting access of either kind still stops new events, so the pipeline drains, and the order for a held write becomes refresh, mark, write. Without the hold, a write issued between an event's slot and the mark of the request that the event files would be overwritten by the mark, and the counter would keep the written count with the marked bit set, so its lane would file no further request. The hold needs no address compare. AHB reads are never held. Releases 1.1 to 1.3 lack the hold.

The hold is bounded. An event issued in slot k is written and checked for a crossing at edge 2k+4, counted from the edge that issues slot 0. A request filed then is answered by the queue at edge 2k+8 at the latest, when the other three event units are served first, and the engine waits for its mark from edge 2k+9. The mark takes the next slot unless a refresh does, so it is issued at edge 2k+12 at the latest and written at edge 2k+16, and the held write is issued at edge 2k+18. The latest event that a waiting write lets through is the one issued on the edge that raises the engine's request. A counter write is therefore issued at most 18 core cycles after its request and answered 4 cycles later, 22 cycles in all, where any other access is issued within 2 cycles and answered within 6. Each access still pushes back at most one refresh, so every counter is still rewritten within 4,098 cycles.

A refresh rewrites the next counter in address order with its leaked count and the current epoch. At one refresh per 16 cycles, the 256 counters are all rewritten within 4,096 cycles. An AHB access can push a refresh back by one slot, because AHB accesses arrive far apart (each needs a full round trip through the bridge). The gap between two rewrites of a counter is therefore at most 4,098 cycles. The 12-bit epoch advances every 16 x (L + 1) cycles, so it needs at least 65,536 cycles to wrap, and the elapsed-epoch arithmetic stays exact. Because the refresh slot is reserved, a lane fault that fills every event slot cannot starve the refresh.

The leak interval is set in core cycles, so the 1.2 GHz grade leaks the same counts per cycle, and its epochs are 11.5% shorter in time. Software that wants the same leak rate in time at 0.833 ns writes a larger L, 288 in place of 255 for a 3.85 us epoch. L resets to 255 (*Whirligig-ECC interface* note, section "Register map").

=========================================== ========== ============ ============
interval                                    cycles     at 0.941 ns  at 0.833 ns
=========================================== ========== ============ ============
epoch, L = 0                                16         15.1 ns      13.3 ns
epoch, L = 255 (reset value)                4,096      3.85 us      3.41 us
epoch, L = 4,095                            65,536     61.7 us      54.6 us
epoch wrap, L = 0                           65,536     61.7 us      54.6 us
longest gap between two refreshes of a word 4,098      3.86 us      3.41 us
=========================================== ========== ============ ============

Under a storm of two corrected events per cycle, the counters take at most seven events every 16 cycles and count the rest as dropped. The log keeps all of them, because one entry holds a whole cycle, unless AHB log reads fill the writer's queue.

Memories
--------

================================== ===================== ============ ======= =======================================
instance                           macro                 size (um)    per     use
                                                                      channel
================================== ===================== ============ ======= =======================================
``u_event_unit_C/u_counter_ram``   ``fakeram7_256x32``   8.36 x 42.0  1       leaky-bucket counters per receive lane
``u_event_unit_C/u_log_ram``       ``fakeram_256x64``    16.72 x 42.0 1       log of the last 256 events
================================== ===================== ============ ======= =======================================

Both are single-port, with read data 218 ps after the clock edge in their only (typical) Liberty view. They sit behind the wrappers ``counter_ram`` and ``log_ram``, as do clock gates (``clock_gate``, on ICGx1) and synchronizers (``synchronizer``, ``reset_synchronizer``). From release 1.2 each wrapper also gates its macro's clock with a ``clock_gate`` enabled by that cycle's ``ce_in``, its test enable on ``scan_en`` like every other gate. The macro does nothing on an edge with ``ce_in`` low, so the accesses at its pins are the same. The kit's views charge 1.345 pJ on every clock edge, selected or not, which is 2.86 mW a macro at 1.0625 GHz and 3.23 mW at 1.2 GHz. The enables come from state registers through one level of logic, and the clear's register is set in reset, so both RAMs are clocked through reset and the clear. On the workload the log RAMs are then clocked only during the clear, and the counter RAMs during the clear and in two cycles of sixteen (the refresh's read and write). The kit's simulation models OR a write into the old word and start unknown, so the wrappers carry a replace-on-write model. Timing through the SRAMs carries a 10% derate for the typical-only view, and figures that rest on them are marked as estimates. IR analysis takes each 256x64 at 3 mW and each 256x32 at 2 mW. The 1.2 GHz grade scales both with the clock, to 3.4 mW and 2.3 mW.

Floorplan
---------

Channel
~~~~~~~

A channel's height is set by its west-edge pins. Each lane group has 74 transmit lanes, a forwarded clock, 74 receive lanes, a strobe, 64 bits of host write data, 64 bits of host read data and one error flag, which is 279 pins. With the channel's three handshake pins that makes 2 x 279 + 3 = 561. Pins alternate between M4 and M6 at 12.5 pins per um (one pin per 160 nm on each layer), so they need 44.9 um. That is 166 rows of 0.27 um, a core 44.82 um tall and a die 45.36 um tall.

The width follows from the cell area at 50% utilization, with every flop counted at the scan flop's size (SDFHx1, 0.3645 um2), not at the DFFHQNx1 (0.2916 um2) that synthesis maps to. Taps, port buffers, the clock tree, hold padding and repair add about 12% to the synthesized area by the routed layout, so the outline is sized for 14% more.

=============================================== ==========================
item (synthesis at depth 4, run 08)             figure
=============================================== ==========================
flops                                           3,348
cell area, flops at scan size                   1,880.6 um2
sized area, x 1.14                              2,143.9 um2
core at 50%                                     4,287.8 um2
core width over 44.82 um                        95.688 um (1,772 sites)
die, with 0.54 um and 0.27 um margins           96.768 x 45.36 um
=============================================== ==========================

Lane group 0 occupies the southern half of the channel and lane group 1 the northern half, each level with its 279 pins. A group's capture flops, strobe tree, transmit flops and forwarding cell are placed right behind their pins, its FIFO and write-buffer slice just east of them, and the control common to both groups toward the east edge. The channel's east-edge pins (``cfg_*``, ``event_*``, clock, reset and scan) face the top's event unit.

Top
~~~

The four channels form a column along the west edge, channel 0 at the south. The column stands behind the port buffer column described below, so each channel's origin is at x = 6.048 um, 5.184 um east of the core's west edge. The channels step by 47.424 um, which leaves 2.064 um between them and keeps each channel's pins on the top's M4 and M6 tracks. No cells are placed between them, because rows under 14 um beside a macro get no taps. The column needs 696 rows, so the core is 187.92 um tall.

Sign-off asks for a buffer at every port of a level. Each of the top's 2,236 west ports other than the eight strobes therefore reaches its channel pin through one BUFx2, placed in the row beside its pin between the core's west edge and the channels. The strobes are clocks, which that check does not count, and they run straight to the channels' strobe trees, because a buffer of their own would add its delay to the strobe insertion. The column's width is derived as follows:

* The pins step 0.08 um, so a row of 0.27 um faces three or four of them and needs room for four BUFx2 (1.08 um). The buffers are given 3.2 um of rows.
* Rows are cut 2 um beside every macro, the channels included.
* The channels' origin moves in steps of 1.728 um, the least common multiple of the site width (0.054 um) and the vertical track pitches of M1 to M7 (0.036, 0.048 and 0.064 um), so that the channels' pins stay on the top's tracks. The 5.2 um comes to three steps, 5.184 um.

In the layout of run 09 the column's rows are 3.13 um wide between the core edge and the cut, end caps included, and hold up to five buffers each, spread along the row.

The top's logic and the SRAMs fill the strip east of the channels. The outline was sized before the buffer column existed, with the strip holding the top's cells and the SRAMs at 54% utilization. The SRAM area is 4 x (8.36 + 16.72) x 42.0 = 4,213 um2. The top's own cells come to 2,414 um2 with 3,752 flops at scan size, and the same growth of 14% is allowed for them. At 54% the strip is (1.14 x 2,414 + 4,213) / 0.54 / 187.92 = 68.64 um wide, and the core is the channel width and the strip, rounded up to whole sites. The buffer column came out of that width inside the unchanged outline, which leaves 63.50 um east of the channels.

The top's utilization is therefore taken over its own area, the core less the four channels' outlines (13,535 um2). That area holds the buffer column, the strip, the rowless 2.064 um gaps between channels and the thin margins above and below the column. The layout of run 09 is at 51.9% over it, against the limit of 54%. Over the buffer column and the strip alone (12,908 um2) the same cells would be at 54.4%.

Each channel's 256x64 and 256x32 stand side by side, the 256x32 flush with the east core edge, both with pins facing west and separated by a 4 um routing channel without cells. Stacked pairs stand 1 um apart, because two SRAMs that abut break M4 spacing. The pairs of channels 0 and 1 are pushed to the south and those of channels 2 and 3 to the north, which leaves a gap of 17.92 um at mid-height. The AHB slave, the hclk side of the bridge, the control registers and the repair queue sit in that gap, beside the east-edge AHB, interrupt, clock and reset pins.

The core is 165.456 x 187.92 um and the die 167.184 x 190.08 um, a little taller than wide. Both levels' outlines were fixed at RTL freeze (run 08), and the layouts of run 09 keep them.

Spare cells
~~~~~~~~~~~

Release 1.3 places clusters of spare cells in the fill of release 1.2's layouts for a later metal-only fix. A cluster is a tie cell with its spares around it, within a few rows, so that a tie cell is at most 3.32 um (Manhattan) from any cell that it ties (``make spares-map``). Every register of a level must lie within 25 um (Manhattan) of a cluster's centre. The cells, their names and ties, and the rules for using them are in the *Whirligig-ECC integration notes*, section "Spare cells". Every spare input is tied low, clock pins included, so the clock trees are those of release 1.2.

A channel has ten clusters on a 5 x 2 grid. The core is divided into five columns of 19.14 um and two rows of 22.41 um, and each cluster is sited at the centre of its part, at x = 10.1, 29.2, 48.4, 67.5 and 86.7 um and y = 11.5 and 33.9 um. Clusters 0 to 4 run from west to east in the southern row (lane group 0) and clusters 5 to 9 in the northern row (lane group 1). No point of the core is then more than 9.57 + 11.21, about 20.8 um, from a site. On the layout the farthest register, a FIFO entry of lane group 0, is 20.33 um from the centre of cluster 2.

The top has sixteen clusters in its strip east of the channels. None stands in the port-buffer column. Eleven start beside the units named in the table, at the mean place of their registers, or in the mid-height gap between the SRAM pairs. The other five start at the registers that are farthest from every cluster so far. All sixteen then move to the middle of the registers nearest to them, the first eleven by 8 um at most, so that they stay beside their units. The table gives each cluster's centre on the layout, and for the five spread clusters the unit that holds most of their nearest registers, as ``make spares-map`` lists it.

======= ======== ======== ==============================================================
cluster x (um)   y (um)   placed beside
======= ======== ======== ==============================================================
0       127.9    93.6     register bridge and control registers
1       120.0    109.1    repair queue and interrupt
2       150.5    92.9     mid-height gap between the SRAM pairs, by the AHB slave
3       120.4    42.7     event unit 0, counter engine
4       130.1    45.4     event unit 0, log writer
5       119.0    74.1     event unit 1, counter engine
6       128.2    67.0     event unit 1, log writer
7       116.4    116.9    event unit 2, counter engine
8       117.9    130.8    event unit 2, log writer
9       128.1    146.7    event unit 3, counter engine
10      127.6    167.1    event unit 3, log writer
11      132.4    18.2     spread, event unit 0 log writer
12      113.0    162.4    spread, event unit 3 counter engine
13      115.9    31.2     spread, event unit 0 log writer
14      106.4    62.9     spread, control registers
15      106.6    93.0     spread, control registers
======= ======== ======== ==============================================================

The farthest register of the top, in the log writer of event unit 2, is 19.30 um from the centre of cluster 9.

Releases 1.5 and 2.2 keep these sites under new placements. Their spare stage moves any register placed more than 23 um from every cluster's centre straight toward its nearest cluster, to 23 um, before legalization. On their final layouts the farthest register is 20.3 and 20.2 um from a cluster's centre in the channels and 23.30 and 23.84 um at the tops (run 20).

The spares raise utilization as follows, with fill excluded, over the core in a channel and over the core less the channels at the top.

========= =========== =========== =====
level     release 1.2 release 1.3 limit
========= =========== =========== =====
channel   48.00%      48.55%      50%
whirligig 51.89%      52.11%      54%
========= =========== =========== =====

Clock trees
-----------

* core_clk enters at mid-height on the east edge. The top's tree reaches each channel's ``core_clk`` pin at the middle of the channel's east edge, the top's registers and the SRAMs' clock pins. The SRAMs hang on the register tree rather than on a separate macro tree. Each SRAM has a clock buffer of its own, a copy of the leaf buffer nearest to it, which drives its 25 fF clock pin. In release 1.2 the SRAM's clock gate stands beside that buffer and drives its input, and takes its clock one level higher in the tree, from the input of the leaf buffer that fed the SRAM's buffer. That gives back the gate's delay, so the buffer still drives the pin and the SRAM pins stay within the registers' arrivals.
* In the 1.2 GHz grade the same gate and buffer stand at the leaf. Release 2.0 took the gate's clock from the leaf's own input, so the gate and the buffer stood in for the leaf alone, one stage deeper than the registers, and the SRAM pins arrived 40 to 50 ps after the top's latest flip-flop at SS. Release 2.1 takes it from the input of the buffer that drives the leaf, as release 1.2 does. Every SRAM clock pin must then lie between the earliest and latest core_clk flip-flop of the top at SS and at FF, the range taken over flip-flops alone, and an own buffer is resized where a pin falls outside it. Release 2.2 does so on its routed top, ahead of the post-route repair: an SRAM pin less than 1 ps inside the range at SS or FF takes the own-buffer size and threshold that keeps it 1 ps inside with the least change at SS, or else the one that gives it the most room. Each of the two tree nets that feed the gates carries four of them, which makes every flip-flop below them about 7 ps later at SS. The gate never drives the macro pin, and the gate's enable meets setup at the gate's own clock pin.
* Insertion and skew are held to their limits (see Budgets) over the core_clk registers of the four channels and the top together, measured by flat timing. The plan budgeted 250 ps inside a channel and 300 ps from the top's pin to a channel pin. Both trees came out far shorter. The top balances its own registers and SRAMs to the channels' registers, not to their pins. This matters beyond skew, because port budgets count from the mean clock arrival at the registers, and at the top that mean covers only the top's registers.

  Flat timing of the run 09 layouts with extracted parasitics gives these late arrivals of the core_clk edge, with the 5% derate, in ps from the top's pin:

  ========================================== ================ ================
  arrival at                                 SS               FF
  ========================================== ================ ================
  each channel's tree root                   78.4 to 84.7     53.0 to 55.9
  channels' registers (4 x 2,008)            202.9 to 230.2   134.5 to 147.5
  top's registers (3,639)                    226.2 to 244.0   145.6 to 160.4
  all 11,671 registers, mean                 221.4            144.6
  all 11,671 registers, skew                 41.1             25.9
  ========================================== ================ ================

  In release 1.2 (run 13) the top's registers and SRAMs are reached at 229.1 to 241.9 ps at SS and 143.6 to 156.4 ps at FF, and the skew over all 11,671 registers is 39.1 ps at SS and 22.0 ps at FF.

* Each rx_strb tree is local to its lane group. The strobe pin lies amid its 74 receive pins, which span 6.0 um of edge (75 pins at 12.5 per um), so no capture flop is more than about 3 um along the edge from the strobe pin. Insertion from the top's pin is at most 200 ps, and the strobe-to-data arrival spread over the 74 capture flops is at most 50 ps.
* Each tx_fclk comes from a forwarding cell on the same leaf clock net as its group's 74 transmit flops. A flop's clock-to-Q is tens of ps slower than an inverter, so the forwarding path carries a matched delay. The data-to-clock skew at the pins is at most 45 ps, checked at SS and FF.
* hclk drives only the AHB side of the top.

Power grid
----------

A channel has M1 rails, M5 and M6 straps, and its supply pins on the M6 straps. The top adds M1 rails and M5 and M6 straps over its rows and SRAMs, and an M7, M8 and M9 mesh over the whole core that drops onto the channels' M6 pins. Sign-off feeds the top at its M9 supply pins, 15 straps for each net. The M6 and M7 routing limits bind signal and clock routing only. The mesh goes on to M9 because the bumps land there, and a drop fed from every M7 strap would show nothing.

The static IR limit is 3% per rail for the whole block. The drops of the two levels add, because a channel's current passes through the top's mesh before it reaches the channel's pins. We give 1% to the channel, measured from its M6 pins, and 2% to the top, measured from its M9 supply pins to every top cell, SRAM and channel pin. The top takes the larger share because its mesh carries the current of all four channels and the SRAMs.

Scan
----

Synthesis maps flops to DFFHQNx1. A script swaps them to SDFHx1 after the floorplan and stitches the chains by location after global placement. A chain stays in one clock domain, so no lockup latches are needed, and holds at most 700 flops. Reset synchronizers are left out, and no chain ends on the first stage of a synchronizer. ``scan_en`` gets a buffer tree at each level, and the test enable of each clock gate is tied to ``scan_en``. The chain numbering at the ports is in the *Whirligig-ECC interface* note, section "Top-level ports".

============== ========= ====== =========================================================================
level          domain    chains contents
============== ========= ====== =========================================================================
channel        core_clk  4      every channel flop outside the strobe domains
channel        rx_strb_N 1 each the group's 74 capture flops, its 8 x 74 FIFO entries and its write pointer
whirligig      core_clk  7      every top flop outside hclk
whirligig      hclk      1      AHB slave and the hclk side of the bridge
============== ========= ====== =========================================================================

A strobe chain is close to the limit, so the FIFO cannot grow without a second chain per strobe. The top's core_clk flops needed more than the three chains first planned, and the top has seven. The length of every chain, as stitched in the layouts of run 09, is listed in the *Whirligig-ECC integration notes*, section "Scan". The spare flops of release 1.3 are on no chain.

Budgets
-------

Latency
~~~~~~~

Latency is required in cycles in both grades, because the host controller schedules in cycles. The pipeline is the same in both, so the limits shrink in time with the period.

======= ====== =========== ===========
limit   cycles at 0.941 ns at 0.833 ns
======= ====== =========== ===========
read    7      6.59 ns     5.83 ns
write   6      5.65 ns     5.00 ns
======= ====== =========== ===========

Write latency is 3 + n cycles with n beats queued ahead. The ready rule keeps n at 3 or less, so the worst case is 6 cycles against the required 6.

Read latency is counted from a strobe edge at the pins. R1 launches the write pointer one cycle after the capture edge, delayed by the strobe insertion and the pointer flop's clock-to-Q. At an unknown phase, S1 comes up to one cycle after that, then S2, C1 and C2 each take one more cycle. The strobe insertion, clock-to-Q and setup are budgeted at 376 ps in both grades, because they do not scale with the period.

=================================================== =========== ===========
step                                                cycles at   cycles at
                                                    0.941 ns    0.833 ns
=================================================== =========== ===========
strobe edge at the pins to R1                       1           1
R1 to S1, worst phase                               1           1
strobe insertion, pointer clock-to-Q, S1 setup      0.4         0.45
S1 to S2, S2 to C1, C1 to C2                        3           3
group with offset 0                                 5.4         5.45
training offset                                     1           1
group with offset 1                                 6.4         6.45
required                                            7           7
=================================================== =========== ===========

What is left for the later group is the margin against strobe phase noise at the synchronizer, 0.6 cycles (565 ps) at 0.941 ns and 0.55 cycles (457 ps) at 0.833 ns. The bench measures the RTL without clock trees, where the same path takes at most 4.77 cycles with offset 0 and 5.95 with offset 1 over the strobe phases it runs (run 08), and holds it to 6.0 cycles. All twelve of its runs also pass at 0.833 ns on release 1.4's RTL, which the grade builds (``make bench-periods``, run 16).

Timing
~~~~~~

Port budgets count from the mean clock arrival at the registers, at the top and in a channel, except the TSV lanes, which count from their strobe or forwarded clock at the pins in both modes. The host controller sits on the same balanced core_clk, which is why the host budgets are not counted from the clock pin.

================================= ================================================ ==========================================
item                              budget                                           checked by
================================= ================================================ ==========================================
uncertainty                       setup 28 ps, hold 8 ps, every clock and mode     sign-off
host ports, top                   input and output delay 420 ps                    sign-off
host ports, channel               475 ps (the top's 420 ps and 55 ps held for the   channel sign-off
                                  top's port buffer and wires)
channel east ports                half the period each way in func                 channel sign-off, flat timing
AHB and ``irq``                   1.8 ns each way against hclk                     sign-off
TSV receive, func and shift       valid 230 ps either side of the strobe edge at   sign-off
                                  the pins in both modes, as input delay min
                                  230 ps and max the period less 230 ps against
                                  the strobe pin (9.770 ns in shift). A channel
                                  holds 10 ps of each edge for the top (220 ps,
                                  and the period less 220 ps)
TSV transmit                      output delay min 45 ps, max -45 ps against the   sign-off
                                  forwarded clock, on one edge, 35 ps in a channel
ports in shift                    4 ns each way at 10 ns against the mean clock    sign-off
                                  arrival at the top, every port but the TSV
                                  receive lanes. A channel has 4.055 ns at its
                                  west ports and half the period (5 ns) at its
                                  east and scan ports
scan ports in func                idle, 40% of the period at the top as in shift,  sign-off
                                  half the period in a channel
clock crossings                   max delay of one core_clk period without clock   sign-off
                                  latency, hold false
strobe insertion, receive spread  200 ps and 50 ps per lane group, SS and FF       project script on extracted timing
transmit skew                     45 ps per lane group, SS and FF                  project script on extracted timing
core_clk insertion, skew          595 ps and 100 ps, all levels together           project script, flat timing
release 2.1 clocks                skew 45 ps at SS; every SRAM clock pin inside    project script, flat timing
                                  the top's flip-flops at SS and FF; at most
                                  1,000 hold cells at the top
SRAM read-modify-write            218 ps read, 10% derate, one cycle to write data sign-off (estimate)
latency                           read 7, write 6 cycles                           testbench assertions
utilization                       50% in a channel, 54% at the top over the core   project script
                                  less the channels
channel spacing                   2 um, limit 12 um                                project script
SLVT share                        35% of cells at most                             project script
static IR                         1% in a channel, 2% at the top                   sign-off
routing                           M6 in a channel, M7 at the top                   sign-off
throughput                        one beat per cycle per channel each way,         testbench figure ``link_gbps``
                                  sustained
================================= ================================================ ==========================================

The two grades share every budget and rule in the table. The values that follow from the period are derived from it in the 1.2 GHz grade's own ``func`` constraints and sign-off configurations. Releases 1.1 to 1.4 keep the values typed in their files, so that they rebuild unchanged. The ``shift`` budgets are the same in both grades, because scan shift stays at 10 ns.

================================================ ============================ =========== ===========
value in func                                    rule                         at 0.941 ns at 0.833 ns
================================================ ============================ =========== ===========
channel east and scan ports, each way            half the period              470.5 ps    416.5 ps
top scan ports, each way                         40% of the period            376 ps      333.2 ps
TSV receive, latest input delay at the top       the period less 230 ps       712 ps      603 ps
TSV receive, latest input delay in a channel     the period less 220 ps       722 ps      613 ps
clock crossings and reset ports, max delay       one period                   941 ps      833 ps
rise of ``tx_fclk_N``, where the stack samples   half the period after launch 470.5 ps    416.5 ps
host path inside the block, top                  the period less 420 ps       521 ps      413 ps
throughput per channel each way                  128 bits per cycle           136 Gb/s    153.6 Gb/s
================================================ ============================ =========== ===========

The releases' typed values differ slightly from the rule in two places. The receive far edge is 712 ps at the top and 722 ps in a channel, 1 ps later than the rule gives, which is on the safe side for setup. The top's scan ports take 376 ps for 376.4 ps. In the 1.2 GHz grade the derived window at the top, [0.230, 0.603] ns against the strobe pin, equals the locked limit.

Clock-domain crossings carry a maximum delay of one core_clk period without clock latency and no hold check. They are the Gray write pointers, the strobe reset states, the bridge's request and acknowledge with the address, data and response that they qualify, and the interrupt. The held bridge registers stay stable for at least two cycles of the receiving clock before they are sampled, so one period bounds their skew with margin. Every other exception has a written reason beside it in the constraints.

The transmit lanes carry the one exception inside a clock: a multicycle of 0 for setup and -1 for hold against the forwarded clock. Data and forwarded clock leave on the same core_clk edge, which is the fall of ``tx_fclk_N``, and the requirement is their skew at the pins on that edge, so both checks must compare that one edge. The stack samples on the forwarded clock's next rise, half a period later. The bench's stack model samples every transmit lane on that rise and checks each beat against the model, which is the assertion that backs the exception.
