Run 01: trial synthesis and the write buffer depth
==================================================

Commit 7a2dbaf, synthesis of ``channel`` alone at SS (RVT only, ideal clocks, 941 ps with 5% derate and 28 ps uncertainty), once for each accepted write buffer depth.

============ ======== ======= ====================
depth        cells    flops   worst C2 path slack
============ ======== ======= ====================
4            10,294   3,355   not reported
8            11,218   3,875   +48 ps
12           12,065   4,395   not reported
============ ======== ======= ====================

A channel comes out at about half the 21,000 cells of the plan at every depth. The plan's figure assumed more logic per flop than the RTL needs: the decoders share nibble terms between positions, and the FIFO and buffer entries are written through clock gates instead of enable muxes. Nothing is padded to close the gap.

The depth was set to 4. Transmit is drained before it stops, and ``host_wr_ready`` admits a beat only with at most three queued ahead, so the buffer never holds more than four beats. Entries beyond the fourth would never be written, and the requirement that every cell serves the function rules them out, even though depth 12 comes nearer the estimate.

The top came to 14,889 cells in its first look (channel as a black box, eight SRAMs included), against 14,000 planned. Its worst path ran from the leak epoch through the counter engine's subtraction to its write word, which met the clock by 1 ps on the layout estimate and led to no change yet.

Not checked in this run: SLVT, LVT and scan were not in the libraries, and the top's SRAMs had no 10% derate.
