Run 09: port buffers at the top's west edge
===========================================

Up to run 08 the top's 2,244 west ports ran straight to the channel pins 0.86 um inside the die edge, where the channels' own port buffers drive and receive them. Sign-off's electrical check asks for a buffer or pad at each port of the level, and failed ``port_buffers`` on the 2,236 of them that are not clocks. The question was settled at placement: does a column of top-level port buffers fit between the die edge and the channel column, inside the frozen outline, with the top at most 54% utilized over all of its own area, and with the lane groups, host budgets and hold kept?

Change
------

Commit 2ef8b5b moves the channel column east by 5.184 um (three steps of 1.728 um, which keeps the channels' pins on the top's tracks). The column holds 3.2 um of rows beside the 2 um row cut that every macro has. ``buffer_ports`` gives every port a BUFx2, and each west buffer is set at its pin's row, against the core's west edge. The pins step 0.08 um, so a row holds at most four of them (1.08 um). The buffers and both of their nets are marked against repair and the clock tree builder, as the straight nets were. The outline did not change, since the column comes out of the strip that holds the top's logic.

The strobes are left straight. A first placement also buffered them, and the lane-group check on its global route read 190.9 to 201.8 ps of strobe insertion at SS against the 200 ps limit. The BUFx2 into the channel's 8.9 fF strobe pin, and the slower edge that it gives the channel's tree, added 44 ps. The strobes are clocks, which the electrical check does not count among the ports to buffer.

Utilization is now taken over the top's own area, the core less the channels' outlines (13,535 um2). Up to run 08 it was taken over the strip east of the column (12,907 um2), which would leave the new column's area out while counting its cells. Over the column and the strip alone, which leaves out the rowless 2 um gaps between channels and the margins above and below the column, the final layout is at 54.4%.

Placement and global route
--------------------------

``make whirligig-groute`` at 2ef8b5b (8 threads). The floorplan check passes at placement with 51.4% (6,952 um2 over 13,535 um2). The placement's trial tree gave +10.1 ps of setup slack and no negative TNS. Global route ended with no overflow, and its tightest area is the mid-height gap (83% of what detailed routing can fill). The lane groups, flat timing and core_clk skew on the global-routed layout (estimated parasitics) all passed, so the column was built through to the final layout.

Whole sign-off
--------------

``signoff run signoff/LEVEL.toml -j 12 --record`` at commit c958444, the channel first (9 minutes), then the top (17 minutes). The channel's layout is byte for byte the one of run 08, and the top's rebuilds byte for byte from the flow of 2ef8b5b.

========== ============== ======== ======== ================ ======== ===== ============ ======
level      verdict        setup    hold     hold, shift      overflow DRC   cell area    IR
========== ============== ======== ======== ================ ======== ===== ============ ======
channel    SIGNOFF PASS   +4.6 ps  +3.5 ps  +7.7 ps (FF)     0        0     2,069.5 um2  0.51%
whirligig  SIGNOFF OPEN   +11.1 ps +5.1 ps  -58.7 ps (SS)    0        0     2,716.1 um2  1.22%
========== ============== ======== ======== ================ ======== ===== ============ ======

Both levels pass ``goals``, which now holds each outline to its frozen area (4,389.4 um2 and 31,778 um2). The mutants come to 30 of 30 and 17 of 20 in the channel and 29 of 30 and 19 of 20 at the top with the bench of run 05. The own checks pass, 7 of 7 (runs/excerpts/own_checks.txt). The core_clk arrivals at FF in the integration notes were first taken by running the clock report by hand at FF on these layouts. The own clock check now runs at FF as well and gives the same figures (134.5 ps earliest, 144.6 ps mean, 160.4 ps latest, 25.9 ps of skew).

Figures
-------

The final layout is run 09's. Run 08 is the layout without the column. Own checks are on sign-off's final netlists and extracted parasitics.

===================================================== ======================= =======================
figure                                                run 08                  run 09
===================================================== ======================= =======================
sign-off ``electrical`` at the top                    fail, port_buffers      13 of 13 pass
sign-off setup, worst at the top (func, SS)           +13.0 ps                +11.1 ps (tsv_tx_data)
sign-off hold, worst at the top (func, SS)            +10.2 ps                +5.1 ps (tsv_tx_data)
sign-off hold in ``shift`` (SS), receive lanes        -85.6 ps                -58.7 ps
flat transmit lanes, setup / hold (SS)                +14.6 / +13.5 ps        +12.4 / +7.2 ps
flat transmit lanes, setup / hold (FF)                +19.3 / +17.7 ps        +17.0 / +14.1 ps
flat host inputs, hold (FF)                           +17.2 ps                +29.9 ps
flat receive lanes, setup / hold (func, SS)           +200.3 / +145.3 ps      +169.3 / +172.2 ps
core_clk skew and latest insertion (SS)               52.7 / 258.9 ps         41.1 / 244.0 ps
strobe insertion (SS / FF)                            146.3-156.9 / 85.6-95.9 148.6-159.0 / 87.1-97.0
receive spread, worst group (SS / FF)                 17.7 / 8.2 ps           16.6 / 7.1 ps
transmit skew (SS)                                    -8.4 to -12.8 ps        -9.2 to -16.9 ps
top's placed cells                                    16,514                  18,621
utilization over the core less the channels           50.4%                   51.9%
static IR drop at the top                             1.22%                   1.22%
===================================================== ======================= =======================

The column took 2.2 ps of the transmit lanes' setup and 6.3 ps of their hold at SS, out of the 10 ps that the channel holds at its boundary for the top's port buffers. The receive lanes now arrive later than their strobes by the buffer's delay, which moved about 30 ps of their window from setup to hold (-31.0 and +26.9 ps at SS).

The ``port_buffers`` row is removed from signoff/pending.

The ``shift`` hold row
----------------------

The row stays. The same lane in sign-off's report and in flat timing of the same layout (``report_checks -from tsv_rx_data[522] -path_delay min`` in a session loaded as the flat timing check loads it, shift, SS):

.. code-block:: text

   sign-off, top timed with the channel's view
     0.0000   clock network delay (propagated)      <- mean arrival of rx_strb_7 at the top's registers: none
     0.0000 v input external delay
     0.0014 v tsv_rx_data[522] (in)
     0.0300 v input1067/Y (BUFx2_ASAP7_75t_R)
     0.0301 v u_channel_3/tsv_rx_data[78] (channel)     data arrival
     0.0201 ^ u_channel_3/tsv_rx_strb[1] (channel)      clock at the channel pin
     0.0080   clock uncertainty
     0.0607   library hold time                         <- the view's hold arc, pin to pin
     0.0888   data required time
    -0.0587   slack (VIOLATED)

   flat, channel read as its netlist
   134.4910 ^ u_channel_3/g_receive[1].u_receive_fifo.capture[39]$_DFF_P_/CLK   <- mean arrival of rx_strb_7's registers
   134.4910 v input external delay
   164.4763 v input1067/Y (BUFx2_ASAP7_75t_R)
   243.5685 v u_channel_3/g_receive[1].u_receive_fifo.capture[4]$_DFF_P_/D      data arrival
   155.0344 ^ u_channel_3/g_receive[1].u_receive_fifo.capture[4]$_DFF_P_/CLK    clock at the capture flop
     8.0000   clock uncertainty
     3.8126   library hold time
   166.8470   data required time
    76.7215   slack (MET)

The shift constraints start a receive lane's input at the mean clock arrival of its strobe's registers. Flat, that mean is 134.5 ps, the channel's strobe tree. At the top alone it is 0, because every register of ``rx_strb_7`` sits inside a channel and the sign-off command counts only the level's own registers, as its documentation says. The view's hold arc of 60.7 ps carries the same strobe tree on the capture side. The two slacks differ by 135.4 ps, which is the 134.5 ps of reference and 0.9 ps of rounding between the view's arc and the flat path. The lanes' hold in shift is therefore met by 76.7 ps at SS on this lane, and by at least 69.8 ps at SS and 25.8 ps at FF on every lane (flat timing check).
