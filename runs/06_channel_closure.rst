Run 06: channel clock tree, transmit window and first whole sign-off
====================================================================

Commit e6d6557 (flow of the second round), ``make THREADS=8 channel-gds channel-views``, then ``signoff run signoff/channel.toml``.

Each lane group's 74 transmit flops and its forwarding inverter hang on one BUFx16f leaf. The forwarding inverter, its matched delay and the lane inverters are sized by a script in one-corner sessions, FF first and then SS, which chooses. Sizing on global routes left the window a few ps off once the lanes were routed, so the same script runs twice more as an ECO on the routed, extracted layout.

======================================== ============================ ============================
step                                     group 0 setup / hold at SS   group 1 setup / hold at SS
======================================== ============================ ============================
global route                             -10.2 / +10.3 ps             -6.6 / +14.9 ps
first routed layout                      -10.2 / +19.2 ps             -5.3 / +13.6 ps
after the second ECO round               +2.5 / +4.9 ps               +3.3 / +2.8 ps
======================================== ============================ ============================

The first ECO round mispredicted by up to 7 ps, because routing the resized lanes again moves them. The second converged.

Shift-mode hold on 134 receive capture flops failed by up to 19.6 ps in sign-off (input ``-min 0`` against the mean strobe arrival). A session of its own pads them, and later functional repair had stripped the padding until the cells were protected.

The first whole sign-off of the channel passed 25 checks and failed two: ``mutants`` (24 of 30 caught, see run 05) and ``record`` (no row in runs/signoff.csv yet). Lines from its report:

.. code-block:: text

   PASS  gatesim, size, equiv, rtl, structure, crossings, placement, grid, routing
   PASS  power 7.09 mW, ir 0.57 %, drc 0 violations, lvs, corners, parasitics
   PASS  clocks, electrical, sdc, constrained (14,142 endpoints), exceptions (7)
   slack  setup 5.4 ps, hold 0.34 ps worst (func, SS), both on the transmit window

Not yet met: the utilization target. The channel stood at 52.5% at placement and 54.1% routed against 50%, because the outline was sized on the synthesized cells at 50% and buffers, taps, the tree and repair came on top.
