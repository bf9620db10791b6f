Whirligig-ECC integration notes
===============================

Whirligig-ECC is a hard block of 167.18 x 190.08 um that serves four channels of the TSV link. The base die carries four of them, 16 channels in all. The block contains four hardened ``channel`` partitions in a column along its west edge and the ``whirligig`` logic with eight SRAMs to the east of them. Ports and registers are specified in the *Whirligig-ECC interface* note, and the design in the *Whirligig-ECC specification*.

Hand-off views
--------------

========== ==================================================================== ======================
view       contents                                                             corners and modes
========== ==================================================================== ======================
GDS        the whole block, channels and SRAMs merged                           
LEF        outline, pins, obstructions and the M9 supply pins
Liberty    timing abstract of the block's ports                                 SS and FF, each mode
netlist    Verilog of both levels, the channel as a module                      
SPEF       parasitics of each level                                             SS and FF
SDC        clocks, port budgets and exceptions                                  ``func`` and ``shift``
========== ==================================================================== ======================

The Makefile builds every view from a clean checkout. Figures that rest on the SRAMs' typical-only Liberty view are estimates.

Placement on the base die
-------------------------

Each block is placed with its west edge against the I/O column that serves its four channels, channel 0 at the south. The block is characterized in R0. A north-south flip (MX) reverses the pin order along the column, so the column's order must be reversed with it. Other orientations move the wide ports off the column's side and are not supported. The 2.5 um margin along the west edge holds the wires from the block's pins into the channels and must be kept clear of chip-level routing on M4 and M6. Routing over the block is blocked up to M7, and M8 and M9 carry the block's supply mesh.

Pin order and edges
-------------------

The wide ports sit on the west edge in the I/O column's order, from south to north. The order runs by channel, then by lane group, and each lane group's stretch holds, in this order:

#. its 74 transmit lanes, with ``tsv_tx_fclk[N]`` between lanes 36 and 37
#. its 74 receive lanes, with ``tsv_rx_strb[N]`` between lanes 36 and 37
#. its 64 bits of host write data
#. its 64 bits of host read data and ``host_rd_error[N]``

The channel's ``host_wr_valid``, ``host_wr_ready`` and ``host_rd_valid`` close its stretch, after lane group 1. A channel's stretch is 561 pins, alternating between M4 and M6 at 12.5 pins per um. The exact position of each pin is in the LEF.

AHB, ``irq``, the clocks and the resets are on the east edge at mid-height. The scan ports are on the north and south edges.

Clocks and resets
-----------------

The integrator supplies these clocks and resets.

=============== =================================================================================
signal          requirement
=============== =================================================================================
``core_clk``    1.0625 GHz from the base-die PLL, balanced with the host controller's clock
``tsv_rx_strb`` 1.0625 GHz strobe forwarded by the stack with each lane group, any phase
``hclk``        250 MHz AHB fabric clock, asynchronous to ``core_clk``
``core_rst_n``  active low, asserted asynchronously, minimum length as in the interface note
``ahb_hresetn`` active low, asserted asynchronously, minimum length as in the interface note
``scan_en``     0 in functional mode, 1 during scan shift
=============== =================================================================================

The minimum lengths are given in the *Whirligig-ECC interface* note, section "Resets". ``core_clk`` and ``hclk`` must run throughout their resets. A strobe may start after ``core_rst_n`` is released, and the channel then waits for it. In scan shift every clock pin, strobes included, carries a 100 MHz clock.

The host port budgets count from the mean ``core_clk`` arrival at the block's registers, which is about 550 ps after the ``core_clk`` pin. The chip's clock tree must deliver the host controller's clock at the same arrival, as it would for a register of its own. The Liberty abstract carries this latency on the ``core_clk`` pin.

Receive training
----------------

Training aligns the two lane groups of a channel after each start of its read stream. The stream starts by itself after reset, because ``RX_ENABLE`` and ``TX_ENABLE`` are set at reset.

#. After ``core_rst_n`` is released, wait until ``STATUS`` bit 16 (RAM clear busy) reads 0 in every channel. Then program ``THRESHOLD``, ``LEAK_INTERVAL`` and ``IRQ_ENABLE``.
#. Wait until ``RX_RUNNING`` is 1.
#. Through the host port, write one beat with the training pattern in both halves, with beats that differ from the pattern before and after it.
#. Set ``RX_TRAIN`` and read that beat back once.
#. Wait until ``TRAINED`` is 1, read the offsets from ``STATUS`` and clear ``RX_TRAIN``.
#. If ``RX_RUNNING`` falls instead, or a training-error event is logged, clear and set ``RX_ENABLE`` and repeat from step 2.

The pattern beat must be alone, because two groups matching in consecutive beats of a run of pattern beats would look aligned. A group with offset 1 adds one cycle of read latency, which the host controller must allow for. Training is repeated after any restart of the stream, such as after a slip.

Lane repair
-----------

A repair request names the channel, the lane group, the physical receive lane p and the codeword position c of the failing bit. Errors found on the receive side can come from either direction. A broken transmit lane corrupts position c in the stored data, and the error then appears on whatever receive lane carries c. Software must therefore find the failing direction before it spends a spare.

Each map change in this block must be matched by the same change in the stack, which sends and receives on the same physical lanes. The stack's repair interface is outside this block.

#. On ``irq``, read ``REPAIR_HEAD``. Write the value read to ``REPAIR_POP`` to remove it.
#. Note ``LOG_POINTER``. Put lane p into a free slot of the group's receive map (``RX_MAP``), with the matching change in the stack.
#. Write fresh test data to a scratch region through the channel and read it back. Fresh data is needed, because data already stored through a broken transmit lane keeps its error.
#. Read the log entries written since the noted pointer. A corrected event at position c has the syndrome h(c) from the SEC-DED table of the interface note. Ignore the few entries logged while the map changed.
#. If corrected events at position c continue on another receive lane, the fault follows the codeword position and lies on the transmit side. Restore the receive map slot to 127. Clear ``TX_ENABLE``, wait for ``TX_STOPPED``, put the physical transmit lane that carries c into a free slot of ``TX_MAP`` (see the interface note, section "Transmit lanes"), make the matching change in the stack and set ``TX_ENABLE`` again.
#. If the errors at position c stop, receive lane p was at fault, and the receive map change is kept.
#. Write 0 to the counter of lane p, which clears its count and its marked bit.

A group has two slots per direction. When the direction that failed has no free slot left, the group cannot be repaired further, and the fault is reported to the system instead.

Scan
----

The block has 28 scan chains, numbered at the ports as given in the *Whirligig-ECC interface* note, section "Top-level ports". Each chain stays in one clock domain and holds at most 700 flops. Shift runs at 100 MHz with ``scan_en`` at 1, and the shift budget is 4 ns each way at the ports. The chains need no lockup latches inside the block. A chip-level chain that joins a block chain to one in another clock domain needs a lockup latch.

Power
-----

The block's supply pins are the straps of its M9 mesh. Sign-off feeds that mesh at M9 points on the bump grid, so the chip's bumps must land on those straps. The block's static IR budget of 3% per rail is counted from those points (see the *Whirligig-ECC specification*, section "Power grid"). The drop in the bumps and the package is outside it and belongs to the chip's budget.

Timing abstract
---------------

The Liberty abstract is built from extracted timing of the routed block at SS (0.63 V, 100 C) with 5% OCV and at FF (0.77 V, 25 C), for ``func`` and for ``shift``. The TSV ports are timed against their strobe and forwarded clock pins. The block meets the receive window and the transmit skew at its pins, and the path from its pins to the TSVs belongs to the chip. The receive spread and transmit skew of each lane group are reported at SS and FF with the sign-off results. The AHB and ``irq`` ports have 1.8 ns each way against ``hclk``. Timing through the SRAMs carries a 10% derate for their typical-only view, so paths through them are estimates.
