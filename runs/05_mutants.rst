Run 05: mutants at both levels
==============================

``signoff run signoff/LEVEL.toml --only mutants -j 4``, bench of commit 7a2dbaf against the one of ba8164b, RTL of acdd7ae.

========== ================ ================ ================ ================
level      before, all      before, control  after, all       after, control
========== ================ ================ ================ ================
channel    24 of 30         15 of 20         30 of 30         16 of 20
whirligig  24 of 30         16 of 20         28 of 30         19 of 20
========== ================ ================ ================ ================

The bars are 26 of 30 and 14 of 20. The channel's survivors sat in the receive and transmit repair-map selects, which the errors run reached only with the reset maps and two slot sets, and in the training start. The bench now takes every channel through six map sets (slots at the ends, side by side, repeated, in either order, one unused), and adds training with a split pattern, a second offset and patterns two beats apart, strobes started in the other order, a core reset in mid-storm and an hclk reset during a read held by the RAM clear.

Survivors left, each with the reason that no port-level test reaches it:

* The first stage of a strobe reset synchronizer without its reset releases the domain one strobe edge early, which moves the start by at most one cycle at an unknown strobe phase.
* Three ``tx_stopped`` mutants differ only during the drain after ``TX_ENABLE`` falls (at most 7 cycles), while a ``STATUS`` read takes about 25 core cycles.
* ``queued_next`` in the write buffer never exceeds one beat, since the buffer drains every cycle.
* ``repair_entry`` loaded in idle cycles is read only once a request is offered, on the same edge that loads it.

No RTL fault was found.

Survivors at RTL freeze
-----------------------

The whole sign-off of run 08 left nine survivors, and the same ones come back at every run because the draw follows the RTL. We reran ``signoff run signoff/LEVEL.toml --only mutants -j 6`` on the RTL of 1108552 with the bench as this record leaves it.

========== ================ ================ ================ ================
level      run 08, all      run 08, control  after, all       after, control
========== ================ ================ ================ ================
channel    30 of 30         16 of 20         30 of 30         17 of 20
whirligig  27 of 30         18 of 20         29 of 30         19 of 20
========== ================ ================ ================ ================

The first stage of a strobe reset synchronizer without its reset (20 at the top, 92 in the channel) releases the domain one strobe edge early. The first stage of the core-side synchronizer of that reset stuck at 1 (18) lets the read side count a domain as released while it is still in reset. The reasoning above took the first two for invisible because the strobe phase is unknown. In the testbench it is not unknown, since the bench sets each strobe's phase. The interface note now gives the first beats after a core reset exactly (*Whirligig-ECC interface*, section "Host read port", first beats), and the testbench checks the start cycle after every core reset and each group's first beat at every start. A domain released early shifts the start only when its group is the later of the two, so ``+test=strobes`` now also starts a strobe of channel 0 late after a reset, and stops a strobe of channel 3 just before a reset with its write pointer at 5, which is what 18 needs. A simulator applies an asynchronous reset only on its falling edge, so a strobe that has not run in any reset since power-up can keep its synchronizer as it powered up. The start cycle is therefore not checked for the first start from power-up of such a strobe.

The log writer's queue write pointer without its reset (91) puts the entries after a core reset behind zero words whenever the pointer was not a multiple of 4 at the reset. The storm's core reset happened to land on one. ``+test=resets`` now logs one to three entries per channel before a core reset and checks the six logged after it.

Lines from ``mutants.csv`` and the runs:

::

   18,all,caught,"test=strobes,seed=1",rtl/synchronizer.sv:12: u_channel_3.g_receive[0].u_receive_reader.u_reset_sync.first_stage stuck at 1
   20,all,caught,"test=strobes,seed=1",rtl/reset_synchronizer.sv:10: u_channel_2.g_receive[1].u_strobe_reset.first_stage stuck at 1
   91,control,caught,"test=resets,seed=1","rtl/log_writer.sv:70: ... in the logic of u_event_unit_2.u_log_writer.write_pointer"
   92,control,caught,"test=strobes,seed=1",rtl/reset_synchronizer.sv:10: g_receive[1].u_strobe_reset.first_stage is never reset
   MISMATCH at 1339984 ps cycle 1424: channel 3 stream starts at cycle 1424 after a core reset, expected 1427
   MISMATCH at 1328692 ps cycle 1412: channel 0 stream starts at cycle 1412 after a core reset, expected 1413
   MISMATCH at 17776236 ps cycle 18891: channel 2 log entry 0 holds 000000000, expected 000020c87

Each new check was also seen to fail on a hand-made copy of the RTL file with the mutant in it, built with Verilator as the bench is, with that file replaced. The copies of ``reset_synchronizer.sv`` and ``synchronizer.sv`` failed ``+test=strobes +seed=1`` with the lines above, and the copy of ``log_writer.sv`` failed ``+test=resets`` and passed ``+test=storm``, as the sign-off's mutant did.

Survivors kept, because no sequence at the ports or registers tells them from the design:

* 98, 102 and 104 change ``tx_stopped`` only during the drain after ``TX_ENABLE`` falls. The write that clears ``TX_ENABLE`` reaches the core side, and ``TX_STOPPED`` in ``STATUS`` settles 9 core_clk cycles later. The bridge finishes that write before it starts the next access, through two crossings each way, at least four hclk periods (17 core_clk cycles). In the testbench runs the shortest gap between two accesses at the core side is 32 cycles. No port carries the bit, and the drain cannot be held, because the buffer sends a beat every cycle and ``host_wr_ready`` is low by then. Hand-made copies with 104 and with 11 passed every run.
* 11 forces the accepted beat into the look-ahead count of ``host_wr_ready``. The buffer reads in every cycle in which it holds a beat, so it never holds more than one, the count ahead of a new beat is at most 2 either way, and the limit of 3 is never reached.
* 93 loads the repair entry in every cycle without a pending request. The entry is read only while a request is offered or its mark is pending, and the edge that offers a request loads the same value either way. A hand-made copy passed every run.

The 12 runs take 16.7 s in Verilator one after the other, against 17.0 s before. The changed runs (``+test=strobes`` with both seeds, ``+test=resets``) also pass in the four-state simulator, and every run passes from all-ones and from three random start states in Verilator. The netlist runs of the sign-off were not run here. No run checks the start rule with the delays of the layout, where the interface note lets the start move by a cycle.
