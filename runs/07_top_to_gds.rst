Run 07: the top to GDS through the channel's views
==================================================

Commit e6d6557, ``make THREADS=8 whirligig-gds``, then ``signoff run signoff/whirligig.toml --only slack,electrical,clocks,routing,ir,placement,macros,grid``.

* The first tree put a buffer on every strobe net between the west pin and the channel (slew 127 to 141 ps at the channel pin). Only core_clk and hclk get a tree now, and the west nets are kept from repair and the tree builder.
* SRAM clock pins hung on register leaves made 86 register clock pins slow (82.5 ps at TT against 60). Each SRAM now has a sibling buffer of its nearest register leaf.
* Routing failed 4 M4 spacing markers where two stacked SRAMs abut. The stacked pairs now stand 1 um apart.
* IR drop read 2.03% on VDD and 2.32% on VSS at the north-east counter RAM with the M8 and M9 mesh at a 21.6 um pitch, and passes at 10.8 um.
* Hold of ``host_wr_data`` into channel 2 failed by 3.9 ps at FF. The channel now pads its host write inputs for 15 ps of skew between the levels.

Balance at SS on placement parasitics: channel core_clk pins 81 to 94 ps after the top's pin (budget 300 ps), top registers at 242 to 270 ps, the channels' own flops at about 230 to 250 ps by their models.

Open after this run:

* ``output_setup`` and ``output_hold`` on ``tsv_tx_data`` at SS, about -10 ps each. The channel's views carry its own clock tree in both the data arc (about 211 ps) and the forwarded-clock arc (about 210 ps), and the 5% derate applies to both in full with no credit for the common path. The channel alone keeps +4 to +9 ps.
* ``hold/shift`` on ``tsv_rx_data``, -60 to -72 ps at every corner. The top has no strobe register, so its shift budget counts from the strobe at the channel's pin, while the channel's own counts from the mean arrival at its capture flops, about 140 ps later. Padding the lanes against the pin put 300 ps of delay cells on some lanes and broke functional setup (-85.7 ps), so it was dropped.
* ``electrical`` port buffers on the 2,236 west ports, which meet the channel pins directly by design.
* Utilization of the top strip, 55.3% at placement against 54%.
