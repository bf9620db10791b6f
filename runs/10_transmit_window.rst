Run 10: the channel's transmit window
=====================================

The channel's output setup and hold on ``tsv_tx_data`` are its thinnest figures, +4.6 ps and +3.5 ps at SS. This record breaks the window down from the sign-off reports of the channel (``timing/func/SS/setup.rpt`` and ``hold.rpt`` in the channel's sign-off folder, run 09). The channel's layout is the one of run 08, rebuilt byte for byte.

Data and forwarded clock leave on the same core_clk edge. The transmit flops and the forwarding inverter share one leaf buffer per lane group (``transmit_clock_01684`` for group 0), which is the common point, so clock reconvergence pessimism removes the derates on everything before it. The channel is timed against a data-to-clock offset of +/-35 ps at its pins, which is the top's +/-45 ps less the 10 ps held for the top's port buffers.

Worst setup (lane 69, late data against early clock) and worst hold (lane 37, early data against late clock) after the common point, at SS:

================================ =============== ==============
path after the leaf              setup (lane 69) hold (lane 37)
================================ =============== ==============
leaf to flop clock pin           4.5 ps          1.6 ps
flop clock to QN (SDFHx4 SLVT)   50.6 ps fall    44.9 ps rise
lane inverter and wire           20.0 ps rise    13.9 ps fall
data, total                      75.1 ps         60.3 ps
forwarding inverter (INVx5)      25.8 ps         31.0 ps
matched delay (BUFx2 LVT), wire  47.0 ps         52.8 ps
forwarded clock, total           72.8 ps         83.8 ps
data less clock                  +2.3 ps         -23.5 ps
================================ =============== ==============

.. code-block:: text

   setup: 0.1816 v tsv_tx_fclk[0] (out); -0.0280 clock uncertainty; 0.0211 clock reconvergence pessimism;
          0.0350 output external delay; 0.2097 data required; 0.2051 data arrival; 0.0046 slack (MET)
   hold:  0.2137 v tsv_tx_fclk[0] (out); 0.0080 clock uncertainty; -0.0211 clock reconvergence pessimism;
          -0.0350 output external delay; 0.1656 data required; 0.1691 data arrival; 0.0035 slack (MET)

The offset of data less clock must stay between -27 ps (35 ps less the 8 ps hold uncertainty) and +7 ps (35 ps less the 28 ps setup uncertainty). The 70 ps that the +/-35 ps allow are spent as follows:

=========================================================== ========
item                                                        ps
=========================================================== ========
setup and hold uncertainty (28 + 8)                         36.0
on-chip variation after the common point, 5% each way       14.6
lane-to-lane spread and rise against fall of the data path  8.0
slew of the late against the early clock at the leaf        3.2
slack left, setup and hold (4.6 + 3.5)                      8.2
=========================================================== ========

The derate share is 3.6 ps and 3.8 ps on the data and clock of the setup path and 3.2 ps and 4.0 ps on those of the hold path, each taken as the difference from the underated delay. Underated, the two data paths differ by 8.0 ps: 0.9 ps in the flop's QN, 4.2 ps in the lane inverter, whose rising output is the slower, and 3.2 ps in wires. Of the wires, 2.9 ps is the clock wire from the leaf to the flops. By that wire delay lane 37's flop is among the nearest to the leaf and lane 69's among the farthest, across the group's 12 um of pins.

What would widen it:

* The 28 ps of setup uncertainty is the clock's full margin for jitter and skew. Data and forwarded clock are launched by the same edge through one leaf, so period jitter does not separate them. A smaller uncertainty on these outputs would be a change of the specification's timing budget, not of the layout, and is not made here.
* Less delay after the common point lowers the derate share. The data path is already the shortest that the library gives (SDFHx4 SLVT and INVx2 SLVT, 64 ps to 75 ps at SS), and the forwarded clock must match it.
* A lane cell with equal rise and fall delays would recover up to 4 ps. The kit has none closer than the INVx2 now used.
* The 2.9 ps of clock wire between the nearest and the farthest flop is the one cause inside the layout. Balancing it needs a second buffer level below the common point, whose own delay of about 20 ps at SS would add about 2 ps of derate to each check, as much as the balance would return. The leaf was therefore kept.

The 10 ps held at the channel's boundary is the integrator's room for the top's own cells between the channel pins and the block's pins. With the port buffer column of run 09, flat timing of the whole block gives the transmit lanes a setup slack of 12.4 ps and a hold slack of 7.2 ps at SS at the block's pins against the +/-45 ps budget, so the column used 2.2 ps of the 10 ps on the setup side and 6.3 ps on the hold side. At FF it used 2.3 ps and 3.6 ps.

At TT and FF the channel's transmit window has 8.7 / 6.3 ps and 9.3 / 7.8 ps of setup and hold (run 09).
