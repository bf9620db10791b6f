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
