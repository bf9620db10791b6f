Run 03: the receive start from random start states
==================================================

The bench's strobes run was repeated from random start states in both simulators, on the RTL of commit 7a2dbaf and on that of 881aaa2, which holds the fix.

=================================== ============== ==============
case                                before         after
=================================== ============== ==============
strobes, 8 random starts (seed 3)   3 fail         0 fail
strobes, 12 random starts (seed 3)  not run        0 fail
all twelve runs, 3 random starts    not run        36 of 36 pass
=================================== ============== ==============

The failing starts had a strobe held low from power-up. Its reset synchronizer was never clocked, and a simulation that starts a flop at 0 gives its asynchronous clear no falling edge, so the strobe domain kept its power-up state. The read side saw a domain that looked released with a non-zero pointer and started on old entries (``MISMATCH ... channel 2 starts delivering junk at cycle 44``). A second failure showed the halves of channel 1 three beats apart, because the FIFO's one-hot write select had started out of step with its Gray pointer.

Silicon clears the synchronizer on the level of its reset, but the gate simulations of the sign-off start from random states too, and the read side should never depend on a domain having been reset. Two changes followed. The entry select is decoded from the write pointer, so the entry written always matches the pointer the read side sees. A group counts as writing only once its synchronized pointer has been seen to advance twice since release, so an old pointer never starts the stream. The steady-state latency is unchanged.
