Run 11: hand-off views and release 1.0
======================================

Both levels hand off their GDS, LEF, final netlist, SPEF at SS and FF, Liberty for ``func`` and ``shift`` at SS, TT and FF, and the SDC of both modes with every file that they source. The top's Liberty is written from its final database and extracted parasitics with each channel linked by the channel's own view of the same mode and corner, so the top's model carries the paths inside the channels. Every view is written in a session that loads one corner, from constraints without a driving cell on the ports. The channel's ``func`` views keep their names (``channel_ss.lib`` and so on), which the top and sign-off read. The ``shift`` views are named ``LEVEL_shift_CORNER.lib``, and the top's ``func`` views ``whirligig_CORNER.lib``.

Views
-----

The views below are those of the release run (see "Release run"), built by ``make views-compare`` in a clean clone of commit 0e41bc7 after ``make signoff``. ``build/views/manifest.tsv`` is the source of this table. A first build on the same layouts at commit c6a6763 gave the same files but for the GDS and SPEF, which carry their time of writing.

========= ====================== ===== ====== ========== ================================================================
level     view                   mode  corner bytes      SHA-256
========= ====================== ===== ====== ========== ================================================================
channel   channel.gds                         21,020,198 c43f5ff388a64f809323cb79953d9be811d006add7a00b301e5db53780972a07
channel   channel.lef                         110,691    cc4a6008210d6b2d5b241cf1913536201aa7049cff42f8989fb4c55867dc79e5
channel   channel.v                           4,576,443  6130f81d6a1fe7cc7411b79841021edb07e384fbba174db13c2b6dcf2f43f23b
channel   channel_ss.spef              SS     19,252,171 23eb0490bec2dd64a90025b5dc20a6454755e7bb9341daf3560231f3ab38505a
channel   channel_ff.spef              FF     19,252,171 23eb0490bec2dd64a90025b5dc20a6454755e7bb9341daf3560231f3ab38505a
channel   channel_ss.lib         func  SS     1,890,720  afe744c5a15b8f9d96e33114973eeb1f99628865985a0838714013a87e2eb659
channel   channel_tt.lib         func  TT     1,952,217  e1e30787ddc65a338a881a0018d2b63ccff4b17055a5445687d1bbc612efa67b
channel   channel_ff.lib         func  FF     1,952,596  217af5ba5cb66568d95466751d6ee2806fba0427a7b5bf9b281768e07817fa3d
channel   channel_shift_ss.lib   shift SS     1,890,689  e37e4ad7b997cb0669b5a0e22cb4e1a90a44edacffd4364a58513d74d2ebcf8a
channel   channel_shift_tt.lib   shift TT     1,952,184  6e546a6d93dc9322f327bee2d9b1d4937abb644696c34259ff082c843e6bc8f9
channel   channel_shift_ff.lib   shift FF     1,952,562  28d97585d9819dbd3584754c91e02154b5974332a3351e0c26cd7c3a94c2ccfc
channel   channel_func.sdc       func         907        e254f236c7cdd74eb11ba642caad020ad952ca57d69852f7deed356c8bc2b390
channel   channel_shift.sdc      shift        492        e90a644c93f3613fe8d3fd4e106ff45b8ec47f1e2d95804acf110bbb49248adf
channel   channel.sdc            both         1,045      f0ba8f288aa0c0a09948b094b52c45d8071bf49acba35ffcbe5c3ede7c51ca75
channel   common.sdc             both         3,946      edd06b9288ba5a882db1df89f4ad059bfe9b129ffab6599630e8323791c1c0cb
channel   sdc.tcl                both         9,803      bda790724a69ca6d08b3a3da5f189b084d7d5031bdba0fbec81ab4b3f1e0de6f
whirligig whirligig.gds                       56,180,322 833504144d8b2572f457d496a15ee07cec1bb87a7fc8700ed3bc61891943e2de
whirligig whirligig.lef                       381,882    7810184677d711c0698d406c0c8d7446bf419688051d313625816609471620f6
whirligig whirligig.v                         7,993,225  86cd09e0e670325772abdb903f1589b8a28a91a23c261e14193e428f0460cc78
whirligig whirligig_ss.spef            SS     32,326,384 6b3a686c008357d869d62b5cb1167f7d7afef2ff5b9fc9f62e43f13809e4e64d
whirligig whirligig_ff.spef            FF     32,326,384 6b3a686c008357d869d62b5cb1167f7d7afef2ff5b9fc9f62e43f13809e4e64d
whirligig whirligig_ss.lib       func  SS     6,692,610  1cd9699a2004605d3658f561f733ea5768bdfeb60d505fa8a8d8fe9867f23a44
whirligig whirligig_tt.lib       func  TT     6,511,133  ad5aa55d879f97a529359f3f20596d6fc63b2f431478e7d0d0c7ad0c0c6c17e3
whirligig whirligig_ff.lib       func  FF     6,575,827  56ef920bdd5e285795f3bc9237f096778a2f12de2391deb8b8c39fc091ebe118
whirligig whirligig_shift_ss.lib shift SS     6,692,615  f8098d69580c7d8411401654bc82d99c0fcb2d4f78d53faab0c594754b0dc206
whirligig whirligig_shift_tt.lib shift TT     6,511,138  4fd50309686c6a21b352fe1f85e8afae7dfaece33cad4b2766f76c296fbeac78
whirligig whirligig_shift_ff.lib shift FF     6,575,834  f346bca4333cbc4eb4771d47cf3f8a7573dd4e5d517cd2abdea7bce578cafdba
whirligig whirligig_func.sdc     func         739        44a02c10f4d270df601f32a4526db6d018168be5d8c623113fb5bf0b5c5ed856
whirligig whirligig_shift.sdc    shift        568        fcd7e01f2d674ddba630e440c7161d5ef169a5d33bb47e4adebb8fa738d9bc47
whirligig whirligig.sdc          both         1,941      d23ce1879c195a8e7cdfb6eac6910f1198be8c4b3a241e166203e81cd2a77b48
whirligig common.sdc             both         3,946      edd06b9288ba5a882db1df89f4ad059bfe9b129ffab6599630e8323791c1c0cb
whirligig sdc.tcl                both         9,803      bda790724a69ca6d08b3a3da5f189b084d7d5031bdba0fbec81ab4b3f1e0de6f
========= ====================== ===== ====== ========== ================================================================

* The SS and FF parasitics of each level are the same file content, because the kit has one set of extraction rules.
* ``common.sdc`` sources ``sdc.tcl`` from the sign-off command's installed folder, so a copy is handed off beside it. Its path in ``common.sdc`` must be changed where that folder is not installed.
* The LEF, netlist, Liberty and SDC files come out byte for byte equal in every build of the same layout. The GDS and SPEF carry their time of writing (the GDS library dates and the SPEF ``*DATE`` line), so their SHA-256 changes with every build even where the DEF does not.
* The ``shift`` views differ from the ``func`` views in a few lines only, the minimum periods and a few arcs. A Liberty view carries the layout's arcs and not the port delays or clock periods by which the two modes differ.

The manifest fails on a missing or empty view, a file without its format's header, and a Liberty view whose library name, cell, clock pins (``core_clk``, every ``tsv_rx_strb`` and at the top ``hclk``, each with its clock tree delays) or arcs on every host, TSV, AHB or control, and scan port are missing. Ports that reach no cell (``ahb_htrans[0]``) are exempt. It failed, as it must, on each case of ``make cases-views``:

.. code-block:: text

   FAIL channel/channel.lef: empty
   FAIL whirligig/whirligig_ss.lib: 1 of 1192 tsv ports have no arc: tsv_rx_data[5]
   FAIL whirligig/whirligig_shift_ff.lib: missing

Abstract against flat timing
----------------------------

``make views-compare`` times the handed-off netlists and parasitics of both levels flat in ``func``, in the same way as the flat timing check, and reads the top's SS and FF views at the same points. Both sides are taken without a driving cell and without clock uncertainty, which the views leave to the integrator's constraints. A requirement is stated at the top's pins against the clock's edge at its own pin (setup positive before the edge, hold after it), and the window is their sum. The output figure is read at the 5 fF load of the modes' constraints. Figures are in ps, the difference is the view's less flat timing's.

====== ==================================== ========================================= ===== ===== ===== =====
corner figure                               port                                      view  flat  ps    %
====== ==================================== ========================================= ===== ===== ===== =====
SS     setup requirement                    ``tsv_rx_data[0] against tsv_rx_strb[0]`` 35.6  35.6  +0.0  +0.13
SS     hold requirement                     ``tsv_rx_data[0] against tsv_rx_strb[0]`` 23.9  24.0  -0.1  -0.50
SS     setup requirement                    ``host_wr_data[0] against core_clk``      4.1   4.0   +0.1  +3.43
SS     hold requirement                     ``host_wr_data[0] against core_clk``      70.1  70.2  -0.1  -0.17
SS     clock to output, latest              ``host_rd_data[0] from core_clk, 5 fF``   422.2 444.1 -21.9 -4.93
SS     clock to output, earliest            ``host_rd_data[0] from core_clk, 5 fF``   396.0 377.4 +18.7 +4.94
SS     insertion, earliest                  ``core_clk``                              165.7 157.4 +8.3  +5.25
SS     insertion, mean                      ``core_clk``                              -     203.7 -     -
SS     insertion, latest                    ``core_clk``                              215.5 226.3 -10.8 -4.76
SS     clock to output, latest, no derate   ``host_rd_data[0] from core_clk, 5 fF``   422.2 423.0 -0.8  -0.18
SS     clock to output, earliest, no derate ``host_rd_data[0] from core_clk, 5 fF``   396.0 397.2 -1.2  -0.30
SS     insertion, earliest, no derate       ``core_clk``                              165.7 165.7 -0.0  -0.01
SS     insertion, mean, no derate           ``core_clk``                              -     194.0 -     -
SS     insertion, latest, no derate         ``core_clk``                              215.5 215.5 +0.0  +0.01
SS     window                               ``tsv_rx_data[0] against tsv_rx_strb[0]`` 59.5  59.6  -0.1  -0.12
SS     window                               ``host_wr_data[0] against core_clk``      74.2  74.2  +0.0  +0.03
FF     setup requirement                    ``tsv_rx_data[0] against tsv_rx_strb[0]`` 2.5   2.4   +0.1  +2.41
FF     hold requirement                     ``tsv_rx_data[0] against tsv_rx_strb[0]`` 32.6  32.6  -0.0  -0.13
FF     setup requirement                    ``host_wr_data[0] against core_clk``      -32.9 -33.0 +0.1  +0.38
FF     hold requirement                     ``host_wr_data[0] against core_clk``      79.5  79.6  -0.1  -0.11
FF     clock to output, latest              ``host_rd_data[0] from core_clk, 5 fF``   239.2 251.5 -12.2 -4.87
FF     clock to output, earliest            ``host_rd_data[0] from core_clk, 5 fF``   226.5 215.9 +10.6 +4.91
FF     insertion, earliest                  ``core_clk``                              114.9 109.2 +5.7  +5.24
FF     insertion, mean                      ``core_clk``                              -     137.3 -     -
FF     insertion, latest                    ``core_clk``                              145.8 153.1 -7.3  -4.78
FF     clock to output, latest, no derate   ``host_rd_data[0] from core_clk, 5 fF``   239.2 239.5 -0.3  -0.11
FF     clock to output, earliest, no derate ``host_rd_data[0] from core_clk, 5 fF``   226.5 227.2 -0.8  -0.33
FF     insertion, earliest, no derate       ``core_clk``                              114.9 115.0 -0.0  -0.03
FF     insertion, mean, no derate           ``core_clk``                              -     130.7 -     -
FF     insertion, latest, no derate         ``core_clk``                              145.8 145.8 -0.0  -0.02
FF     window                               ``tsv_rx_data[0] against tsv_rx_strb[0]`` 35.1  35.0  +0.0  +0.05
FF     window                               ``host_wr_data[0] against core_clk``      46.6  46.5  +0.0  +0.08
====== ==================================== ========================================= ===== ===== ===== =====

Every setup, hold and window figure agrees within 0.1 ps. Two setup requirements are flagged over 1% only because they are small, by 0.1 ps on 4.0 ps and on 2.4 ps. The clock-to-output and insertion figures differ by 4.8 to 5.3%, which is the 5% derate. The views' delay arcs (clock to output and the clock tree delays) are written without the derates, while their setup and hold arcs carry them. Against flat timing without derates the same figures agree within 0.33% (1.2 ps at most). An integrator must therefore give the views' delay arcs the usual derate (``set_timing_derate -cell_delay`` on the instance) and leave their checks as they are. The flat insertion here has no driving cell on ``core_clk``, and its latest register at SS (226.3 ps) is 17.7 ps before the 244.0 ps of the clock report, which drives the pin by a BUFx4 as the constraints do.

The same build on the layouts of run 08, before the port buffer column, was also timed with the channel's views at the top. The top's own constraints give the channel instances no derate, because the channel's views were taken to carry it in full. That holds for the checks but not for the delay arcs, so the top times the channel's outputs 5% short. With the top's netlist, the channel's SS view and the top's constraints in the timer, ``host_rd_data[0]`` arrives at 420.1 ps latest and 382.0 ps earliest, against 438.0 and 365.6 flat. With the ordinary 5% on the channel's delay arcs it arrives at 438.1 and 365.5, equal to flat. The transmit lanes then lose the credit for the clock path that data and forwarded clock share inside the channel. Their worst hold is 1.8 ps (``tsv_tx_data[333]``) and their worst setup 22.4 ps (``tsv_tx_data[401]``) without uncertainty, about 6 ps short of each once the 8 and 28 ps are counted, where flat timing passes them. The constraints keep no derate on the channel instances and now say why, and flat timing, which has neither fault, remains the check of the paths between the levels.


Release run
-----------

Release 1.0 is commit 0e41bc7. ``make signoff THREADS=12`` ran from a clean clone of it, with an empty build folder, in 22 minutes 34 seconds, and ``make views-compare THREADS=12`` after it in 1 minute 37 seconds.

* Both final DEFs came out byte for byte equal to those of run 09.
* The channel ended SIGNOFF PASS (27 checks pass) and the top SIGNOFF OPEN, open only on ``slack`` through the ``hold/shift`` row of signoff/pending (28 checks pass). The ``lock`` check had nothing to compare in a clone outside the project's workplace and is not applicable there. It passed in run 09.
* Every figure and item of the two reports equals run 09's (setup and hold of both levels, cell areas, power, IR, mutants and goals), except the bench's run time, which is measured.
* The own checks ended 7 passed, 0 failed, with every table equal to run 09's.
* The views passed the manifest (table above), and the comparison with flat timing gave the figures above.

``signoff run signoff/LEVEL.toml --release -j 8`` was then run once at each level on the release layouts, each with its own output folder. Every other check passed at both levels, ``record`` included, which holds the figures to those recorded in run 09.

========== ================== ===========================================================================
level      verdict            failed
========== ================== ===========================================================================
channel    SIGNOFF PASS       none
whirligig  SIGNOFF FAIL       ``slack``: the ``hold/shift`` row, which the release bars do not let stand open
========== ================== ===========================================================================

CI (``.ci/run``) from a fresh clone of 0e41bc7 with an empty HOME took 14 minutes 15 seconds and ended ``7 passed, 0 failed``.

Failed and unchecked
--------------------

* ``make views`` could not start from an empty build folder at first, because nothing made the final netlist and extracted parasitics by name. Both are written with the final database, and a rule now says so.
* The TT views and the ``shift`` views were not compared against flat timing. The channel's own views were compared with the channel timed alone only by hand, on ``tsv_rx_data[0]`` and ``host_wr_data[0]`` at SS, within 0.06 ps.
* The channel's LEF is checked by the top's sign-off. The top's LEF and both GDS files are checked here for their headers and names only.
* The SRAM figures inside the top's views rest on typical-only SRAM models and are estimates.
