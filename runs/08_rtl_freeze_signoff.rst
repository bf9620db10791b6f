Run 08: RTL freeze and the whole sign-off of both levels
========================================================

The RTL is frozen at commit 1108552. The last change before it moved the read side one cycle sooner: the bench's read latency, from a strobe edge at the pins to the edge that drives ``host_rd_data``, was 5.77 cycles with offset 0 and 6.95 with offset 1 in RTL simulation, which left no room under the required 7 for the clock trees. The read pointer had loaded the synchronized write pointer less one at the start. It now loads the pointer itself, and the same runs give 4.77 and 5.95 cycles. The bench holds RTL latency to 6.0 cycles since then, and fails the previous RTL with 6.70 and 6.80. Later RTL changes need a reason from a report, a review or a failing test.

Both levels were rebuilt from synthesis (``make channel-gds channel-views whirligig-gds``, 8 threads) and signed off whole with ``--record``, the channel first. The flow of commit d4f7992 rebuilds both final DEFs byte for byte.

========== ============== ======== ======== ================ ======== ===== ============ ======
level      verdict        setup    hold     hold, shift      overflow DRC   cell area    IR
========== ============== ======== ======== ================ ======== ===== ============ ======
channel    SIGNOFF PASS   +4.6 ps  +3.5 ps  +7.7 ps (FF)     0        0     2,069.5 um2  0.51%
whirligig  SIGNOFF OPEN   +13.0 ps +10.2 ps -85.6 ps (SS)    0        0     2,564.3 um2  1.22%
========== ============== ======== ======== ================ ======== ===== ============ ======

The channel's worst setup and hold are both on the transmit window against the forwarded clock. Every other channel path has 98 ps of setup at SS. The top's setup and hold are its worst in ``func`` over SS, TT and FF.

The top is open on two items, and both stand in signoff/pending with a reason that starts with 'tool:':

.. code-block:: text

   fail hold/shift/SS: -0.085638 ns (at least 0), tsv_rx_data[77] to u_channel_0/tsv_rx_data[77];
        592 of 9327 endpoints miss
   fail port_buffers: 2236 ports meet logic with no buffer or pad between: host_rd_data[0], ...

* In ``shift`` the top counts the receive lanes' budget from the mean arrival of its own rx_strb registers, and it has none, since every capture flop sits inside a channel behind its timing view. The channel's own run, counting from its capture flops, passes, and flat timing of the whole block passes the same lanes with 42.9 ps of hold at SS and 13.7 ps at FF (own checks below). Padding the lanes against the pin was tried in run 07 and broke functional setup by 85.7 ps.
* The west ports run straight to the channel pins 2.5 um away by design, where the channel's port buffers drive and receive them. The channel's electrical check passes its port buffers.

Other figures from the two runs: power 6.88 mW per channel and 78.7 mW at the top at TT on the workload (71.5 mW of it the SRAMs' stated power), mutants 30 of 30 and 16 of 20 in the channel, 27 of 30 and 18 of 20 at the top, coverage 100% of lines and branches in the channel, SLVT share below 9%. Short excerpts of both reports are in runs/excerpts/.

The project's own checks (``make own-checks``, all seven pass; the full tables are in runs/excerpts/own_checks.txt):

=================================== ============================================== ==================
check                               figure                                         limit
=================================== ============================================== ==================
flat timing, func                   setup +14.6 ps, hold +9.7 ps (SS and FF)       0
flat timing, shift                  receive lanes hold +42.9 ps SS, +13.7 ps FF    0
core_clk skew and insertion         52.7 ps and 258.9 ps, 11,671 registers         100 and 595 ps
strobe insertion                    146.3 to 156.9 ps SS, 85.6 to 95.9 ps FF       200 ps
receive spread                      7.7 to 17.7 ps SS, 4.7 to 8.2 ps FF            50 ps
transmit skew                       -8.4 to -12.8 ps SS, -9.0 to -13.3 ps FF       45 ps
utilization                         channel 48.7%, top 52.9%                       50% and 54%
SLVT share                          channel 6.9%, top 2.6%                         35%
channel spacing                     2.06 um                                        12 um
reset simulation                    no unknown output, RTL and both netlists       none
scan shift                          6 channel and 32 top chains shift              every chain
=================================== ============================================== ==================

The transmit skew is data ahead of its forwarded clock in every group: the matched delay was centred on the channel's window, which also carries 28 ps of setup uncertainty.

``make signoff THREADS=8`` was then run from a clean clone of commit 899f5d5 with an empty build folder. It took 32 minutes, rebuilt both final DEFs byte for byte equal to those above, and ended with the channel at SIGNOFF PASS (28 checks, ``record`` included), the top at SIGNOFF OPEN on the same two rows (28 checks pass, ``levels`` and ``record`` included) and the own checks at 7 passed, 0 failed. ``make ci`` from a fresh clone with an empty HOME (commit 4467545) took 14 minutes 21 seconds and ended ``7 passed, 0 failed``.

Not checked: the scan chains were simulated in shift through every chain, but no ATPG was run. The SRAM figures rest on typical-only views and are estimates.
