Run 02: first placement of both levels
======================================

Commit b4c649f, ``make place`` with the channel at depth 8 and a lone inverter as the forwarding cell. Timing at SS with 5% derates, 10% on the SRAMs, 28/8 ps uncertainty, scan flops and clock gates in, ideal clocks.

========== ======== ========== ============= ======
level      WNS      TNS        utilization   SLVT
========== ======== ========== ============= ======
channel    -51.3 ps -7.29 ns   51.4%         3.8%
whirligig  -41.7 ps -23.5 ns   55.1%         4.1%
========== ======== ========== ============= ======

Only the transmit lanes failed, against the forwarded clock at the pins. Every other clock met: core_clk by 137 ps in the channel and 98 ps at the top, the strobes by about 146 ps, hclk by 1.8 ns. A typical failing path starts at the transmit flop's clock pin, passes the lane inverter that same-polarity synthesis puts after the flop's QN output, and ends at ``tsv_tx_data``. Its capture clock is core_clk through a single INVx2 to ``tsv_tx_fclk``, so the data trailed the clock by the flop's clock-to-output and the lane inverter, about 55 ps, against a window of 45 ps less 28 ps of uncertainty.

The fix is the matched delay that the plan calls for. The forwarding cell now has a BUFx2 after its inverter (commit d0b35a5), and the layout places the transmit flops and the forwarding cell next to the port buffers.

The top's hclk chain ended on the acknowledge synchronizer's first stage, which the crossing check rejects, and eight cells of the top lay more than 30 um from a tap. Both go to the next placement.
