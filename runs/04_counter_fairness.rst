Run 04: counter updates under a storm on both groups
====================================================

Commit acdd7ae, bench run ``+test=leak`` (about 70,000 cycles, one stuck lane per group raising an event every cycle, for longer than a full epoch wrap).

======================================== ================ ================
figure                                   before (881aaa2) after (acdd7ae)
======================================== ================ ================
repair requests from the 8 stuck lanes   4                8
healthy lanes with a request             0                0
======================================== ================ ================

The counter engine takes one update every two cycles, so under a storm its event queue is full and one place frees up per slot. Both groups offer an event in the next cycle, and group 0 was always queued first, so group 1's stuck lane was never counted. The bench had been written to expect requests from group 0 only, which hid it (``stuck lane 13 of group 1 filed no request`` once the check covered every lane). The groups now take the last free place in turn, and the leak run requires a request from every stuck lane.
