Run 12: the receive window in scan shift, and release 1.1
=========================================================

Release 1.0 left the top SIGNOFF OPEN on one row of signoff/pending, the hold of the 592 receive lanes in ``shift`` (-58.7 ps at SS, run 09). The cause was the budget and not the layout. In ``shift`` every port, the receive lanes included, took the tester's budget of 4 ns each way with a minimum of 0 from the mean arrival of its clock's registers. The stack, not the tester, drives the receive lanes, and it keeps them valid 230 ps either side of its own strobe edge at the pins in every mode. The top holds no strobe register, so at the top that mean arrival was the strobe pin, and the capture flops, about 134 ps down each channel's strobe tree, missed hold there. Flat timing counted from the tree's mean arrival and passed them.

The specification's limits now give the receive lanes the same window in ``shift`` as in ``func``, input delay 230 ps and 9.770 ns against the strobe at the pins (10 ns period). Commit 2e6b284 sets it in the top's ``shift`` constraints, and the channel's ``shift`` constraints and its sign-off configuration take 220 ps and 9.780 ns against the strobe pin, 10 ps held for the top as in ``func``. Flat timing reads the top's constraints and follows. Nothing in the RTL or the layout changed.

Layout
------

The channel's and the top's constraints are inputs of every layout stage from placement on, so the flow ran those stages again. Both final DEFs came out byte for byte equal to those of release 1.0 (SHA-256 ``23774a72…`` for the channel and ``fe56b41b…`` for the top).

That holds because the flow's ``shift`` hold padding keeps the budget that the layout was built with. The padding step reads the ``shift`` constraints and then sets the receive lanes back to the tester's budget for its own use, as flow/shift_hold.tcl says. With the new budget the same step finds nothing to pad on the receive lanes. That was tried on copies of the clock-tree stage: the channel then found 25 endpoints within the hold margin and none short of 0, and inserted no cell where the layout has 296 (+1.4% of the channel's cell area), and the top found no endpoint where the layout has 18 buffers and 24 resized cells. The padding is therefore margin that the receive lanes no longer need. Taking it out is a layout change, left to a later release, and the review table lists it.

Receive lanes' hold in ``shift``
--------------------------------

``make receive-hold`` times the receive lanes' hold in ``shift`` at the channel alone, at the top with the channel's timing view (as the sign-off command reads it, with the channel instances and SRAMs left out of the mean arrival), and flat. It reports the worst lane and the lane of run 09, ``tsv_rx_data[522]`` (``tsv_rx_data[78]`` of ``u_channel_3``). Before is the constraints of release 1.0 (``git archive 0e41bc7 constraints``, ``RECEIVE_SDC`` set to that folder), timed on the sign-off netlists and parasitics of the release 1.0 run. After is the constraints of release 1.1, timed in its release run (see "Release run"). The layouts are the same. In ps (runs/excerpts/receive_hold.txt):

======== ====== ======================== ======================== ===================== =====================
level    corner worst lane, before       worst lane, after        lane 522, before      lane 522, after
======== ====== ======================== ======================== ===================== =====================
channel  SS     ``[13]`` +42.7           ``[77]`` +135.3          ``[78]`` +49.2        ``[78]`` +136.9
channel  FF     ``[7]`` +13.6            ``[77]`` +154.1          ``[78]`` +17.7        ``[78]`` +155.2
top      SS     ``[522]`` -58.7          ``[522]`` +171.3         -58.7                 +171.3
top      FF     ``[542]`` -55.1          ``[542]`` +174.9         -54.5                 +175.5
flat     SS     ``[13]`` +69.8           ``[522]`` +172.2         +76.7                 +172.2
flat     FF     ``[451]`` +25.8          ``[542]`` +176.1         +30.4                 +176.7
======== ====== ======================== ======================== ===================== =====================

Before, the three counted from three points: the top from the strobe pin, the channel from its own strobe tree's mean arrival and flat timing from the same tree seen from the top, and the top read 135 ps less than flat timing on the same lane. After, all three count from the strobe pin. The top and flat timing then agree within 0.9 ps at SS and 1.2 ps at FF, the rounding between the channel's hold arc and the flat path. The channel reads about 35 ps less than the top: its window starts 10 ps earlier, and at the top the lane passes a BUFx2 of the port buffer column (28.6 ps) that the strobe does not.

The top's path of lane 522 in ``shift`` at SS, after (``report_checks -from tsv_rx_data[522] -path_delay min``). Before, the same path started at 0.0 in place of 230.0 and ended at -58.7 ps (run 09 quotes it).

.. code-block:: text

     0.0    0.0   clock rx_strb_7 (rise edge)
     0.0    0.0   clock network delay (propagated)
   230.0  230.0 v input external delay
     1.4  231.4 v tsv_rx_data[522] (in)
    28.7  260.0 v input1067/Y (BUFx2_ASAP7_75t_R)
     0.1  260.1 v u_channel_3/tsv_rx_data[78] (channel)
          260.1   data arrival time
    20.1   20.1 ^ tsv_rx_strb[7] (in)
     0.0   20.1 ^ u_channel_3/tsv_rx_strb[1] (channel)
     8.0   28.1   clock uncertainty
    60.7   88.8   library hold time
          88.8   data required time
         171.3   slack (MET)

The same lane flat, after. Before, the input started at the 134.5 ps mean arrival of the strobe's registers and the slack was +76.7 ps. ``hold2541`` and ``hold2542`` are the channel's ``shift`` padding kept from release 1.0 (60.3 ps of the path).

.. code-block:: text

     0.0    0.0   clock rx_strb_7 (rise edge)
     0.0    0.0   clock network delay (propagated)
   230.0  230.0 v input external delay
     1.4  231.4 v tsv_rx_data[522] (in)
    28.6  260.0 v input1067/Y (BUFx2_ASAP7_75t_R)
    18.2  278.4 v u_channel_3/input313/Y (BUFx2_ASAP7_75t_SL)
    25.0  303.7 v u_channel_3/hold2541/Y (BUFx2_ASAP7_75t_R)
    35.3  339.0 v u_channel_3/hold2542/Y (BUFx4_ASAP7_75t_R)
     0.1  339.1 v u_channel_3/g_receive[1].u_receive_fifo.capture[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
          339.1   data arrival time
   155.0  155.0 ^ u_channel_3/g_receive[1].u_receive_fifo.capture[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  163.0   clock uncertainty
     3.8  166.8   library hold time
         166.8   data required time
         172.2   slack (MET)

Sign-off
--------

``signoff run signoff/LEVEL.toml -j 12 --record`` in the working tree at commit e0ab215, the channel first (6 minutes), then the top (12 minutes), with the ``hold/shift`` row still in signoff/pending:

* channel: SIGNOFF PASS, 27 checks pass, every figure equal to run 09's. Hold in ``shift`` is +31.0 ps at SS and +7.7 ps at FF (scan and configuration paths, not the receive lanes).
* whirligig: SIGNOFF PASS, 29 checks pass. The ``slack`` check noted that nothing fails under the pending row, which was then removed (commit fc5e5f5), leaving signoff/pending empty. The top's worst hold is now +5.1 ps in ``func`` at SS (``tsv_tx_data[547]``, as in run 09), and in ``shift`` +29.1 ps at SS and +9.9 ps at FF, on the top's own scan and AHB paths. ``runs/signoff.csv`` records the new ``hold_slack_ns``.

The own checks on the same layouts ended ``6 passed, 0 failed, 1 not applicable`` (clock-path slew, which nothing limits). Flat timing's ``tsv receive`` rows in ``shift`` read +170.3 ps of setup and +172.2 ps of hold at SS, +198.6 and +176.1 ps at FF. Every other table equals run 09's.

Views
-----

``make views-compare`` on the same layouts rebuilt the channel's and the top's ``shift`` views from the new constraints. The ``shift`` Liberty files came out byte for byte equal to those of release 1.0 (run 11), since a Liberty view carries the layout's arcs and not the port delays. The ``shift`` SDC files changed (``channel_shift.sdc`` 638 bytes, ``a7ab64fe…``; ``whirligig_shift.sdc`` 719 bytes, ``e3a6e4ca…``).

``make views-compare`` now also sets the top's ``shift`` views beside flat timing in ``shift`` (commit 6fc94a0). In ``shift``, as in ``func``, every setup, hold and window figure agrees within 0.1 ps at SS and FF: the hold requirement of ``tsv_rx_data[0]`` against its strobe is 23.9 ps in the view and 24.0 ps flat at SS, 32.6 and 32.6 ps at FF. The delay arcs differ by 4.8 to 5.3%, the 5% derate that they are written without, as run 11 explains. The ``func`` comparison equals run 11's.

Release run
-----------

Release 1.1 is commit cdeda3d. ``make signoff THREADS=12`` ran from a clean clone of it inside the project's workplace, so that ``lock`` compares the limits with the locked ones, with an empty build folder. It took 26 minutes 13 seconds.

* Both final DEFs came out byte for byte equal to those of release 1.0 and run 09.
* The channel ended SIGNOFF PASS (28 checks pass, ``lock`` and ``record`` included) and the top SIGNOFF PASS (30 checks pass). ``record`` held every figure to runs/signoff.csv. runs/excerpts/ holds both reports' verdict lines.
* The own checks ended ``6 passed, 0 failed, 1 not applicable``, every table equal to those above.

``signoff run signoff/LEVEL.toml --release -j 12`` then ran once at each level in the same clone, each with its own output folder: the channel SIGNOFF PASS (28 checks pass, 6 minutes 19 seconds), the top SIGNOFF PASS (30 checks pass, 13 minutes 4 seconds).

``make views-compare THREADS=8`` and ``make receive-hold`` after them took 3 minutes 39 seconds. The manifest passed, every view but the GDS and SPEF (which carry their time of writing) was byte for byte the one built in the working tree, and the comparison was the same as above (runs/excerpts/views_compare.txt). The receive-lane figures are those of the table above.

CI (``.ci/run``) from a fresh clone of 8be8367, release 1.1 with this record, with an empty HOME took 15 minutes 12 seconds and ended ``7 passed, 0 failed``.


Failed and unchecked
--------------------

* The layout keeps the ``shift`` hold padding built for the old budget (296 hold buffers in each channel and 18 at the top), which the receive lanes no longer need.
* ``make receive-hold`` is a record and not a check: it has no limit and no bad-input case. Its top-level figures equal the sign-off command's on the one figure they share (-58.7 ps at SS before).
