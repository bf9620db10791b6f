Whirligig-ECC interface
=======================

This note gives what is seen at the ports and registers of Whirligig-ECC, fully enough to verify the block from it. The behaviour inside is in the specification. Every time is counted in core_clk cycles unless a clock is named.

Top-level ports
---------------

Channel C (0 to 3) owns lane groups N = 2C and 2C + 1. Bits of channel C and group g are ``host_wr_data[128C + 64g +: 64]``, ``host_rd_data[128C + 64g +: 64]``, ``tsv_tx_data[74N +: 74]``, ``tsv_rx_data[74N +: 74]``, ``tsv_tx_fclk[N]``, ``tsv_rx_strb[N]`` and ``host_rd_error[N]``.

============================ ===== ========= =========================================================
port                         dir   clock     use
============================ ===== ========= =========================================================
``host_wr_valid[3:0]``       in    core_clk  a write beat is offered, one bit per channel
``host_wr_ready[3:0]``       out   core_clk  the channel accepts the offered beat in this cycle
``host_wr_data[511:0]``      in    core_clk  128 bits per channel
``host_rd_valid[3:0]``       out   core_clk  the channel's read stream is running
``host_rd_data[511:0]``      out   core_clk  corrected read data, 128 bits per channel
``host_rd_error[7:0]``       out   core_clk  the lane group's half of the beat is uncorrectable
``tsv_tx_data[591:0]``       out   tx_fclk_N 74 transmit lanes per lane group
``tsv_tx_fclk[7:0]``         out   core_clk  forwarded clock, core_clk inverted
``tsv_rx_data[591:0]``       in    rx_strb_N 74 receive lanes per lane group
``tsv_rx_strb[7:0]``         in              receive strobe, one per lane group
``ahb_*``                    both  hclk      AHB-Lite slave, 16-bit address, 32-bit data
``irq``                      out   hclk      repair-queue interrupt
``core_clk``                 in              1.0625 GHz core clock
``core_rst_n``               in              core reset, active low, asynchronous assertion
``hclk``                     in              250 MHz AHB clock
``ahb_hresetn``              in              AHB reset, active low, asynchronous assertion
``scan_en``                  in              scan shift enable, 0 in functional mode
``scan_in[31:0]``            in    each own  chains 0 to 6 core_clk, 7 hclk, 8 + 6C + k channel C chain k
``scan_out[31:0]``           out   each own  chain outputs
============================ ===== ========= =========================================================

Host write port
---------------

A beat is accepted at a rising edge of core_clk at which both ``host_wr_valid[C]`` and ``host_wr_ready[C]`` are 1. ``host_wr_ready`` comes from a register. The data is sampled at the same edge. Beats of one channel are transmitted in the order accepted.

``host_wr_ready[C]`` is 1 only while transmit is enabled, the channel is out of reset and at most three beats are queued ahead. Under a steady offer of one beat per cycle it stays 1, so the port takes one beat per cycle.

Write latency is counted from the accepting edge (edge 0) to the edge that launches the beat's codewords from the transmit flops. It is 3 with nothing queued and 3 + n with n beats queued ahead, and at most 6 for every accepted beat.

Transmit lanes
--------------

Each 64-bit half is encoded into one (72,64) codeword (see SEC-DED code below), which the lane-repair shifter puts on the group's 74 lanes. The forwarded clock ``tsv_tx_fclk[N]`` is core_clk inverted, so its rising edge falls in the middle of each beat. In every cycle without a beat to send, an idle beat goes out: all 64 data bits 0, which is the all-zero codeword. Idle beats also go out during reset and while transmit is stopped.

Transmit repair map. Each group has two broken-lane slots A and B, each a 7-bit physical lane number. A value of 74 or more means the slot is unused. Let S be the set of lanes named by the used slots (one lane if both name the same). Physical lane p drives 0 if p is in S. Otherwise it drives codeword bit c = p - k(p), where k(p) is the number of lanes in S below p, or 0 if c is over 71.

Receive lanes
-------------

Each group's lanes are sampled on the rising edge of ``tsv_rx_strb[N]``. Data must be valid from 230 ps before to 230 ps after the strobe edge at the pins, in functional mode and in scan shift alike, since the stack drives these lanes in both. The strobes run at the core_clk frequency at any phase, and the strobes of one channel need not be in phase with each other.

Receive repair map. It has the same two slots. Codeword bit c is taken from the c-th physical lane, counting from 0, that is not in S.

Host read port
--------------

``host_rd_valid[C]`` is 1 in every cycle in which the channel's read stream runs. Each such cycle delivers one beat on ``host_rd_data``, corrected, with ``host_rd_error[N]`` set when that half was uncorrectable. A half that was uncorrectable carries the received data bits unchanged. While ``host_rd_valid[C]`` is 0, ``host_rd_data`` and ``host_rd_error`` of the channel are 0.

The stream starts when all of these hold: the channel's receive is enabled, neither strobe domain is in reset, and each group's synchronized write pointer has been seen to advance twice since its domain was released. At the start each group's read pointer is loaded with its synchronized write pointer, so the next edge reads the newest entry when the strobe runs. If the strobe did not write that entry, as after it has stopped, the start delivers no beat, ``RX_RUNNING`` is 1 for two cycles, and the group raises a slip. Once started, both groups read one entry every cycle. The stream stops when receive is disabled, on a FIFO slip, on a training error or on a core reset. ``host_rd_valid`` is 0 from the second core_clk edge after the channel registers ``cfg_rx_enable`` low, from the edge after the one that raises a training-error event, and from the edge before the one that raises a slip event. After a slip or a training error the stream starts again only after receive is disabled and enabled again. ``RX_RUNNING``, as the channel drives it on ``event_rx_running``, rises two cycles before the first beat on ``host_rd_valid``. It falls one cycle before ``host_rd_valid`` does when receive is disabled or a training error stops the stream, and in the same cycle as ``host_rd_valid`` after a slip.

First beats. A channel leaves a core reset at the fourth core_clk rising edge after ``core_rst_n`` rises. Each group's strobe rising edges are numbered from then on: E1 is the first edge of ``tsv_rx_strb[N]`` after that core_clk edge, or the first edge of a strobe that starts later. The strobe domain leaves reset at E2. The FIFO's first entry holds the beat captured at E2, and each later edge adds the next beat. At a start with its strobe running, each group's first beat is its newest entry that the core side can see, which gives the group its shortest latency. In a simulation without delays, a group's first beat, delivered at core_clk edge D, is the one it captured between core_clk edges D - 5 and D - 4. After a core reset, with receive enabled, the stream starts on its own. Its first beat appears at the sixth core_clk edge after E4 of the group whose E4 comes later, and that group's first beat is the one it captured at E5.

These edge counts are exact in a simulation without delays, for strobe edges that do not fall on a core_clk edge, and the testbench checks them there. A two-state simulation applies the asynchronous reset of a strobe domain's synchronizer only when the reset falls, so from a random power-up state they hold only for a strobe that runs during the first reset. On silicon two things may vary. The release can reach a strobe domain up to one core_clk period after its core_clk edge, so E1 can be the second strobe edge after it. Where a group's strobe edges fall close to core_clk edges, its pointer synchronizer can also see any one write a core_clk edge late, which delays the start by a cycle or lets that group start one beat later. In every case the first entry holds the beat captured at E2, and no beat reaches the host from an entry that the core side has not seen written.

Read latency, from a strobe edge at the pins to the edge that puts the beat on ``host_rd_data``, is at most 5.4 cycles for a group with offset 0 and at most 6.4 with offset 1 for a strobe of steady phase, and at most 7 in all cases, phase noise included, unless extra strobe edges have raised the fill (*Whirligig-ECC specification*, section "Read path").

FIFO fill. For each group, fill is the synchronized write pointer less the read pointer, modulo 16, where the read pointer names the entry read at the next edge. It is judged in every cycle of a running stream, and at the start it is 1. A fill outside 0 to 4 is a slip: the channel raises a slip event for that group and stops the stream. A fill of 0 is not a slip, because strobe phase noise gives it with entries that were written in time. The write pointer can be up to three entries ahead of its synchronized copy, so a fill of 4 keeps the entry being read at least one write away from being overwritten.

A stopped strobe therefore shows as a slip in the cycle after the edge that reads the first entry it did not write. The beat read at that edge is dropped in both halves. It is not delivered and raises no decode event, and the slip event takes its place. Every beat that reaches the host comes from an entry that the core side has seen written, at the latest at the edge that read it. The fill fields of ``STATUS`` and ``event_rx_fill`` show the fill one cycle after the cycle in which it was judged.

Receive training. While ``RX_TRAIN`` is set and the stream runs, each group compares its corrected 64-bit data with the training pattern ``64'hC3A5_5A3C_0FF0_96E1``. Offsets are cleared at each start. The first match in either group starts a window. If the other group matches in the same cycle, the groups are aligned and nothing changes. If it matches in the next cycle, the group that matched first gets offset 1 and from then on reads one entry later, which repeats one of its beats once. Either outcome sets ``TRAINED``. If the other group does not match in the next cycle, or a group that already has offset 1 would need another, a training-error event is raised in the field of the group that matched first and the stream stops. If the stream stops inside a training window, whether the window raises a training error is free. ``TRAINED`` clears at each start of the stream and when ``RX_TRAIN`` is set again. After ``TRAINED`` is set, further matches are ignored until ``RX_TRAIN`` is cleared and set again.

SEC-DED code
------------

A codeword has 72 bits: ``cw[63:0]`` is the data and ``cw[71:64]`` the check bits. Position c of the codeword has an 8-bit column h(c). For a check bit, h(64 + j) is ``1 << j``. For the data bits, h(0) to h(55) are the 56 byte values with three bits set, in increasing order, and h(56) to h(63) are the first eight byte values with five bits set, in increasing order:

====== ====================================
c      h(c), hexadecimal
====== ====================================
0-7    07 0B 0D 0E 13 15 16 19
8-15   1A 1C 23 25 26 29 2A 2C
16-23  31 32 34 38 43 45 46 49
24-31  4A 4C 51 52 54 58 61 62
32-39  64 68 70 83 85 86 89 8A
40-47  8C 91 92 94 98 A1 A2 A4
48-55  A8 B0 C1 C2 C4 C8 D0 E0
56-63  1F 2F 37 3B 3D 3E 4F 57
====== ====================================

Check bit j is the XOR of the data bits whose column has bit j set. The syndrome is the XOR of h(c) over every received bit c that is 1. A zero syndrome is no error. A syndrome equal to h(c) flips bit c and is a corrected error at position c. Any other syndrome is uncorrectable.

Events
------

Each lane group can raise one event per cycle. A training error takes that cycle ahead of a decode event of the same group, which is then not raised. A slip takes the cycle of the dropped beat, so it displaces no decode event. An event has a type, a syndrome, a codeword position and a physical receive lane.

====== =============== ====================================================================
type   name            fields
====== =============== ====================================================================
0      corrected       syndrome, position c, physical lane from the receive map
1      uncorrectable   syndrome, position and lane 0
2      FIFO slip       syndrome field holds the fill, position and lane 0
3      training error  all fields 0
====== =============== ====================================================================

Corrected and uncorrectable events are raised only for beats that the stream delivers (``host_rd_valid`` 1). Idle beats from the stack are decoded like data.

Channel partition ports
-----------------------

A channel has the top's west-edge names at one channel's width. Its east edge carries these signals, each registered on both sides:

========================= ===== =====================================================================
port                      dir   use
========================= ===== =====================================================================
``core_clk``              in    core clock
``core_rst_n``            in    core reset from the top's synchronizer, a synchronous input
``cfg_tx_enable``         in    ``TX_ENABLE``
``cfg_rx_enable``         in    ``RX_ENABLE``
``cfg_rx_train``          in    ``RX_TRAIN``
``cfg_tx_map[27:0]``      in    ``TX_MAP``, group 0 slot A in [6:0], slot B [13:7], group 1 A [20:14], B [27:21]
``cfg_rx_map[27:0]``      in    ``RX_MAP``, same layout
``event_valid[1:0]``      out   an event of group g in this cycle
``event_type[3:0]``       out   2 bits per group
``event_syndrome[15:0]``  out   8 bits per group
``event_position[13:0]``  out   7 bits per group
``event_lane[13:0]``      out   7 bits per group
``event_tx_stopped``      out   ``TX_STOPPED``
``event_rx_running``      out   ``RX_RUNNING``
``event_rx_trained``      out   ``TRAINED``
``event_rx_offset[1:0]``  out   read offset per group
``event_rx_fill[7:0]``    out   fill per group, 4 bits each
``scan_en``               in    scan shift enable
``scan_in[5:0]``          in    chains 0 to 3 core_clk, 4 on strobe 0, 5 on strobe 1
``scan_out[5:0]``         out   chain outputs
========================= ===== =====================================================================

Register map
------------

Every access is a 32-bit word (``HSIZE`` 2) at an address that is a multiple of 4. Any other size or alignment, an unmapped address, and every transfer while the core domain is in reset are answered with an ERROR response and have no effect. Writes to read-only registers are ignored and answered OKAY. Reserved bits read 0. A register access takes several hclk cycles of wait states, because it crosses into core_clk and back.

Global registers:

====== ================= ===== ========== ========================================================
offset name              type  reset      fields
====== ================= ===== ========== ========================================================
0x000  ``ID``            RO    0x57EC0001 block identifier
0x004  ``IRQ_ENABLE``    RW    0          [0] queue not empty, [1] queue overflow
0x008  ``IRQ_STATUS``    RO    0          [0] queue not empty, [1] overflow flag (sticky)
0x00C  ``LEAK_INTERVAL`` RW    0x0FF      [11:0] L, the epoch advances every 16 x (L + 1) cycles
0x010  ``TIMESTAMP``     RO    0          cycles since core reset ended
0x014  ``REPAIR_HEAD``   RO    0          [31] valid, [16:15] channel, [14] group, [13:7] lane, [6:0] position
0x018  ``REPAIR_POP``    WO    0          write the head's value to remove it, reads 0
0x01C  ``REPAIR_STATUS`` RW1C  0          [4:0] entries, [8] overflow flag (write 1 clears it, not the count), [31:16] refused pushes
====== ================= ===== ========== ========================================================

Per-channel registers at 0x100 + 0x100 x C:

====== ================= ===== ========== ========================================================
offset name              type  reset      fields
====== ================= ===== ========== ========================================================
0x00   ``CONTROL``       RW    0x3        [0] ``TX_ENABLE``, [1] ``RX_ENABLE``, [2] ``RX_TRAIN``
0x04   ``STATUS``        RO    0          [0] ``TX_STOPPED``, [1] ``RX_RUNNING``, [2] ``TRAINED``, [3] offset 0, [4] offset 1, [11:8] fill 0, [15:12] fill 1, [16] RAM clear busy
0x08   ``TX_MAP``        RW    0x0FFFFFFF as ``cfg_tx_map``, every slot 127 (unused)
0x0C   ``RX_MAP``        RW    0x0FFFFFFF as ``cfg_rx_map``
0x10   ``THRESHOLD``     RW    100        [15:0] count that files a repair request; 0 files none
0x14   ``LOG_DROPS``     RW    0          [15:0] events lost to the log, saturating; any write clears
0x18   ``COUNT_DROPS``   RW    0          [15:0] events lost to the counters, saturating; any write clears
0x1C   ``LOG_POINTER``   RO    0          [7:0] index of the next log entry to be written
====== ================= ===== ========== ========================================================

RAM windows:

=================================== ====================================================
address                             contents
=================================== ====================================================
0x4000 + 0x400 x C + 4 x i          counter i of channel C (i = 0 to 255), RW
0x8000 + 0x800 x C + 8 x i          bits [31:0] of log entry i of channel C, RO
0x8000 + 0x800 x C + 8 x i + 4      bits [63:32] of log entry i, RO
=================================== ====================================================

Transmit control
----------------

Clearing ``TX_ENABLE`` lowers ``host_wr_ready`` of the channel. Every beat already accepted is still launched, in order and within 6 cycles of its acceptance. Once the last one has launched, ``TX_STOPPED`` is set and idle beats go out. ``host_wr_ready`` stays 0 until ``TX_ENABLE`` is set again, which clears ``TX_STOPPED``. Software changes ``TX_MAP`` only while ``TX_STOPPED`` is 1. A ``TX_MAP`` write at another time takes effect at a beat boundary within 4 cycles of the write reaching the core domain, and beats around it can be received with errors.

An ``RX_MAP`` write takes effect at a beat boundary within 4 cycles of the write reaching the core domain. Beats decoded around the change can show errors, which are reported as events.

Event log
---------

The log of channel C is a ring of 256 entries of 64 bits. In every cycle in which either group of the channel raises an event, one entry is written at ``LOG_POINTER``, which then advances by one modulo 256.

====== ============================================================
bits   field
====== ============================================================
63:36  bits [27:0] of ``TIMESTAMP`` in the cycle the event unit registered the event
35:18  group 1 event
17:0   group 0 event
====== ============================================================

An 18-bit event field is [17] valid, [16:15] type, [14:7] syndrome, [6:0] lane. A group with no event in that cycle has an all-zero field. The timestamp of a decode event is a fixed number of cycles, at most 12, after the edge that delivered its beat on ``host_rd_data``. A strobe that stops under a running stream gives a slip event with a fill of 15 in its own group's field.

The log writer keeps a queue of 4 entries. An entry that finds the queue full is dropped and ``LOG_DROPS`` is incremented once, whether the entry held one event or two. An AHB read of the log window takes one RAM cycle from the writer. In a storm of one entry per cycle the queue absorbs two AHB log reads, and each further read drops one entry.

Lane counters
-------------

Counter i of channel C belongs to group i[7] and lane i[6:0], so entries 0 to 73 and 128 to 201 are in use. A counter word holds:

====== ==========================================
bits   field
====== ==========================================
15:0   count, saturating at 0xFFFF
27:16  epoch of the last write
28     marked: a repair request was accepted
====== ==========================================

The epoch E is a 12-bit counter that advances every 16 x (``LEAK_INTERVAL`` + 1) cycles and restarts at 0 on a core reset. After a ``LEAK_INTERVAL`` write, the epoch in progress ends within 16 x (L + 1) cycles with the new L. Every corrected event on lane i of group g updates counter {g, i}: the stored count, less the epochs elapsed since its write ((E - epoch) mod 4096) and not below 0, plus 1. The word is written back with the new count and the current epoch, so each elapsed epoch removes one count. An AHB read of a counter returns the leaked count, the current epoch and the marked bit, without changing the word. An AHB write stores the written count and marked bit with the current epoch.

The counter engine does one read-modify-write every two cycles. Every eighth slot is a refresh, which rewrites the next counter in address order with its leaked count, the current epoch and the marked bit unchanged, so that every counter is rewritten about every 4,096 cycles (an AHB access can delay a refresh by one slot), long before its epoch can wrap. AHB reads of the counter window take the next slot ahead of a refresh, and a refresh goes ahead of events. An AHB write takes the next slot in which no event update is in flight and no repair request is pending, after the mark of that request, so a write is final: the counter holds the written word until the next event or refresh updates it. A counter write waits at most 18 core cycles for its slot (22 cycles from the request to the answer), against 2 for a read. Corrected events wait for a slot in a queue of 8 entries. Each corrected event that finds the queue full is dropped and counted in ``COUNT_DROPS``, so it can grow by 2 in one cycle. An AHB access and an event update of the same counter take effect in slot order, each on the other's result.

An update whose new count is at least ``THRESHOLD`` (non-zero), on a counter whose marked bit is 0, files a repair request with the group, lane and codeword position of that event. Each event unit holds one pending request. The counter is marked only when the queue accepts the request. While a request is pending, another crossing in the same event unit files nothing and leaves its counter unmarked, so that lane asks again at its next update.

After each core reset, the event unit clears both RAMs in 256 cycles (counters and log entries all 0). Meanwhile ``STATUS`` bit 16 is set, every log entry is dropped and counted in ``LOG_DROPS``, every corrected event is dropped and counted in ``COUNT_DROPS``, and AHB accesses to the RAM windows are held in wait states until the clear ends.

Repair queue
------------

The queue holds 16 requests in arrival order. In each cycle at most one event unit, chosen round robin among those with a pending request, offers its request. It is accepted if the queue holds fewer than 16 entries at the start of the cycle. A refused request sets the overflow flag, increments the refused count (saturating at 0xFFFF) and is cleared from its event unit, so its counter stays unmarked.

``REPAIR_HEAD`` returns the oldest request with bit 31 set, or 0 when the queue is empty. A read never changes the queue. A write to ``REPAIR_POP`` removes the oldest request only if the written value equals ``REPAIR_HEAD``, so a write that arrives twice, or after a reset of hclk alone, removes nothing extra. A push and a pop in the same cycle both take effect.

Software locates the failing direction before it spends a spare. The request names a physical receive lane and a codeword position. If moving the receive map around that lane moves the error to another receive lane at the same codeword position, the fault is on the transmit side at that position, and the transmit map is changed instead. After a repair, software writes the counter to clear its count and marked bit.

Interrupt
---------

``irq`` is 1 while (``IRQ_ENABLE[0]`` and the queue is not empty) or (``IRQ_ENABLE[1]`` and the overflow flag is set). It is computed in core_clk and reaches ``irq`` through a two-flop synchronizer and a register on hclk, so it follows the core state 2 to 4 hclk cycles later.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the block.

================= ==================== =====================================================================
reset             minimum length       effect of this reset alone
================= ==================== =====================================================================
``core_rst_n``    32 core_clk cycles   Every core_clk and strobe register is reset, with the registers, RAM clear, queue and timestamp, except the channel's copy of ``TX_ENABLE``, which follows the register so that ``TX_STOPPED`` stays 0 while ``TX_ENABLE`` is 1. ``host_wr_ready`` and ``host_rd_valid`` are 0, idle beats go out, and every AHB transfer gets ERROR. Every output reaches its reset value within 16 core_clk cycles of the pin falling. An AHB access whose response has not been returned yet ends with ERROR and is not repeated. One already answered keeps its response.
``ahb_hresetn``   4 hclk cycles        The AHB slave and the hclk side of the bridge are reset. ``HREADYOUT`` is 1. An access in flight is abandoned. The core side carries it out as issued or not at all, and one carried out stays done. No other access is created. The first access after the reset waits until the core side has finished with the old one.
================= ==================== =====================================================================

A reset ends when its domain's synchronizer releases, at the second rising edge of the domain's clock after the pin rises. An AHB transfer must not start before the third hclk rising edge after ``ahb_hresetn`` rises, which holds for a master on the same reset. One offered earlier is ignored and gets a zero-wait OKAY with read data 0, because ``HREADYOUT`` stays 1 in reset.

A strobe that is stopped during ``core_rst_n`` or starts after it leaves its domain in reset until it has run for two edges after the reset ends, and the stream does not start until then. An access in the first cycle after either reset ends is served normally, after the wait states of the crossing.

Where requests meet
-------------------

============================================ ========================================================================
case                                         outcome
============================================ ========================================================================
AHB access and event update, same counter    slot order, each sees the other's result, the access first when both wait
AHB write and a mark, same counter           the mark first, the written word stays
AHB access during the RAM clear              wait states until the clear ends, then served
AHB log read and a log write, same cycle     AHB first, the log entry waits in the writer's queue
repair push and pop, same cycle              both take effect
push to a full queue and a pop, same cycle   the push is refused
two events on one lane in one cycle          impossible, one event per group per cycle
events of both groups, same cycle            one log entry, two updates queued group 0 first, or in turn if one place is left
TX_MAP write while transmit runs             takes effect at a beat boundary, beats around it may be corrupted
RX_MAP write while the stream runs           takes effect within 4 cycles, errors around it are reported
============================================ ========================================================================
