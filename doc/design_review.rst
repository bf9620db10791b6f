Whirligig-ECC design review
===========================

The plan was reviewed against the requirements before design work started (R1 to R12). The changes that followed were reviewed again in the same way (S1 to S6), as were the plans of release 1.2 (R13 and R14), release 1.3 (R15 to R17), release 1.4 (R18 to R22), release 2.0 (R23 to R26), the grade's closure and sign-off (R27 to R30) and release 2.1 (R31 to R35). R41 to R44 are faults of the RTL found after release 2.1, and R45 and R46 targets that the first layout of release 2.2 missed. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the testbench run or check that covers it. Testbench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The two lane groups of a channel start on their own synchronizers and reset releases, so ``host_rd_data[63:0]`` can carry beat k while ``[127:64]`` carries beat k - 1, with valid check bits and no error.
     - high
     - One start decision per channel. Receive training aligns the groups with a read offset of 0 or 1 per group, readable in ``STATUS``. Read latency budget 6.4 cycles. The start itself was corrected in S2.
     - ``+test=strobes``, ``+test=training``
   * - R2
     - The bridge's toggles are cleared by reset. After a core reset alone the held write is performed again. After an AHB reset alone an access to address 0 appears. A transfer started during a core reset completes OKAY with stale data.
     - high
     - While core_clk is in reset the core side answers ERROR. The toggles were replaced by a four-phase handshake in S1.
     - ``+test=resets``
   * - R3
     - A strobe that starts after the core reset, or stops during it, leaves its domain unreset. The read side sees a random write pointer and sends junk beats and events.
     - high
     - The strobe domain's reset state is synchronized into core_clk, and the read side, ``host_rd_valid`` and the events stay idle until it shows the domain released.
     - ``+test=strobes``, ``+test=resets``
   * - R4
     - After transmit is disabled and enabled again under full-rate traffic, the buffer stays full and each beat launches at depth + 2 cycles (10 at depth 8) against 6.
     - high
     - Superseded by S6. Transmit no longer stops with beats queued.
     - ``+test=txpause``
   * - R5
     - The outline was sized with DFFHQNx1 flops. The swap to SDFHx1 adds about 230 um2 per channel, which puts a channel at 55% and the top at 58%.
     - high
     - Flops are counted at the scan flop's size when the outline is sized.
     - utilization check of the floorplan in CI and on the final layout, per level
   * - R6
     - The counter RAM is busy in every slot under a stuck-lane storm, so a leak sweep in idle slots never runs and a healthy lane climbs to a false repair request.
     - medium
     - The leak is applied inside each update and AHB read from an epoch stored with the count. The refresh that keeps epochs from wrapping was moved to a reserved slot in S3.
     - ``+test=leak``
   * - R7
     - Two events per cycle against one log write per cycle keep only one event in two.
     - medium
     - One log entry holds both groups' events of one cycle and a 28-bit timestamp.
     - ``+test=storm``
   * - R8
     - A repair request refused by a full queue still marks its counter, so a lane that keeps failing never asks again.
     - medium
     - The counter is marked only when the queue accepts the request. Each event unit holds one pending request for its round-robin turn.
     - ``+test=queue``
   * - R9
     - The kit's SRAM models OR a write into the old word, and the RAMs start unknown, so the first update reads X and an unknown request reaches the queue and ``irq``.
     - medium
     - Replace-on-write models in the wrappers. After a core reset the event unit clears both RAMs in 256 cycles, with AHB held in wait states.
     - ``+test=errors``, ``+test=ahb``, four-state reset simulation
   * - R10
     - Host ports were worked with the clock edge at the port, so 550 ps of insertion leaves -200 ps on outputs and fails input hold.
     - high, not a fault of the limits
     - Host budgets count from the mean core_clk arrival at the registers, because the host controller is on the same balanced clock. The top's registers are balanced to the channels' flops.
     - flat timing of the host ports from the top's pins
   * - R11
     - A channel's east budgets were read as relative to the pin, which no placement can meet, and the west budgets left out the clock latency on the other side.
     - medium
     - Channel budgets also count from the mean clock arrival. East ports get half the period each way.
     - channel sign-off timing, flat timing of channel-to-top paths
   * - R12
     - The top's supply mesh on M8 and M9 was held to break the top's M7 routing limit.
     - medium, not adopted
     - The M7 limit binds signal and clock routing. The mesh reaches M9 because the bumps land there, and a drop fed from every M7 strap would show nothing.
     - sign-off routing check, static IR fed from the bump positions
   * - S1
     - An AHB reset alone can create register accesses, and a reset of both sides may leave the toggles unsettled.
     - high
     - Four-phase request and acknowledge. The AHB reset drives the request low. While core_clk is in reset the acknowledge follows the synchronized request with an ERROR response. A request starts only while the synchronized acknowledge is low. No reset creates an access, and both resets together end idle.
     - ``+test=resets``
   * - S2
     - If a channel's two strobes start at different times, the read stream cannot start with both halves of a beat together.
     - high
     - At the start each group's read pointer loads from its own synchronized write pointer at the newest visible entry. Training removes the remaining offset of at most one entry.
     - ``+test=strobes``
   * - S3
     - A persistent lane fault fills every counter slot and starves the refresh, so epochs wrap, old counts return and false repair requests follow.
     - medium
     - Every eighth slot is reserved for a refresh ahead of events. Each counter is rewritten within 4,096 cycles (4,098 when an AHB access takes the slot), while the epoch needs at least 65,536 cycles to wrap.
     - ``+test=leak``
   * - S4
     - A broken transmit lane corrupts one codeword position, which shows up on good receive lanes and uses up their spares.
     - high
     - The repair request carries the codeword position as well as the physical receive lane. The *Whirligig-ECC integration notes*, section "Lane repair", give the procedure that finds the failing direction before a spare is used.
     - ``+test=txfault``
   * - S5
     - An AHB reset during a read of the pop register loses a repair request for good.
     - medium
     - ``REPAIR_HEAD`` reads without removing. A ``REPAIR_POP`` write removes the head only when the written value equals it.
     - ``+test=resets``
   * - S6
     - Beats accepted around a transmit disable miss the 6-cycle write latency.
     - high
     - Clearing ``TX_ENABLE`` lowers ``host_wr_ready`` at once and launches every accepted beat before ``TX_STOPPED`` is set. Ready stays low until transmit is enabled again, so every accepted beat launches within 6 cycles.
     - ``+test=txpause``

Smaller corrections were made with the first review. The read latency figure now counts the start rule, the gap at mid-height in the SRAM columns is about 18 um so that the core fits, and the mapping from codeword position to physical lane was moved out of the correction cycle.

Found in verification
---------------------

Verification found two more faults in the plan as built. Both changes were checked against the cases above, and neither moves a budget.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A strobe stopped from power-up leaves its domain as it powered up, so the read side can start on an old write pointer, and the FIFO's one-hot write select can disagree with the Gray pointer.
     - high
     - The write select is decoded from the pointer. A group counts as writing only once its synchronized pointer has advanced twice since release.
     - ``+test=strobes`` from random start states
   * - V2
     - In a storm on both groups of a channel, group 0 took every free place in the counter queue, so group 1's stuck lane was never counted and never asked for repair.
     - medium
     - The groups take the last free place in turn.
     - ``+test=leak``, which requires a request from every stuck lane

Found in sign-off
-----------------

The top's sign-off of release 1.0 ended open on one item. Its cause was a budget in the plan, not the layout or the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - In ``shift`` the receive lanes took the tester's budget for the ports that it drives, 4 ns each way with a minimum of 0 from the mean arrival of the strobe's registers. The stack drives these lanes, not the tester, and keeps its window around its own strobe at the pins in every mode. The top holds no strobe register, so its mean arrival was the strobe pin, and the channel's capture flops, 134 ps down the strobe tree, missed hold at the top by 58.7 ps at SS on all 592 lanes, while flat timing, which counted from that tree, passed them.
     - medium
     - The receive lanes are timed in ``shift`` as in ``func``: valid 230 ps either side of the strobe edge at the pins (input delay 230 ps and 9.770 ns at the top, 220 ps and 9.780 ns in a channel), so that both levels and flat timing count from one point. No RTL or layout change.
     - sign-off of both levels and ``make receive-hold`` (run 12)

Release 1.2
-----------

Release 1.2 recovers power by an ECO on the routed databases of release 1.1. Its plan was reviewed in the same way before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - A clock gate placed on the SRAM's 25 fF clock pin itself, as an ICGx1, was estimated at about 180 ps of delay and a 357 ps slew at SS, over the 320 ps limit on outputs. The ECO cannot repair that, because ICG cells are kept from repair and the resizer leaves clock nets alone. It would also take the all-level core_clk skew, which counts the SRAM pins, from 41 ps to about 200 ps.
     - high
     - Each gate stands beside its SRAM's own clock buffer, on the buffer's input side, so that the buffer still drives the pin. The gate takes its clock one level higher in the tree, from the input of the leaf buffer that fed the SRAM's buffer, which gives back its delay. The SRAM pins are now reached slightly earlier than before, and the all-level skew is 39.1 ps at SS.
     - sign-off ``electrical`` and ``slack`` of the ECO's top, the own core_clk skew check and ``make sram-timing`` (run 13)
   * - R14
     - The kit's SRAM views charge 1.345 pJ on every clock edge whether or not ``ce_in`` is high, about 2.86 mW a macro at 1.0625 GHz, 22.9 mW of the top's 79.86 mW on the workload. On the workload the log RAMs see no access after the clear and the counter RAMs two cycles in sixteen. The channel's ``shift`` hold padding (296 cells) switches with the receive data.
     - medium
     - Each SRAM wrapper gates its macro's clock with that cycle's ``ce_in``, and the padding that hold no longer needs is removed: all 296 cells of a channel and 16 of the top's 18. The SRAMs' internal power fell from 22.9 mW to 3.4 mW, the channel's power from 6.883 mW to 6.786 mW and the top's from 79.86 mW to 59.91 mW.
     - sign-off ``power`` and ``goals`` of both ECO configurations, ``make power-breakdown`` (run 13)

Release 1.3
-----------

Release 1.3 adds spare cells to the routed databases of release 1.2 by a second ECO, so that a later functional fix needs metal and via masks only. Its plan was reviewed in the same way, including the metal-only fix that will use the spares.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The plan allowed the spare flops' clock pins onto the nearest leaf nets if sign-off reported them unclocked. A clocked SDFHx1 with constant inputs still draws at least 0.89 uW at TT (0.64 uW inside the cell and 0.25 uW on its clock pin). Twenty of them add about 18 uW to a channel, where the 6.80 mW goal leaves 14 uW above release 1.2, and the top would miss 60.0 mW by a similar margin. A constraint naming the spares in the shared ``func`` and ``shift`` files would instead match nothing in releases 1.1 and 1.2, fail their ``sdc`` check and force release 1.1 to be rebuilt.
     - medium
     - Every spare flop's clock pin is tied low with its other inputs, and the timer takes it as a constant. No constraint names the spares, so releases 1.1 and 1.2 keep their constraint files. Should release 1.3 need a constraint for them, it goes into a file that only release 1.3's configurations read.
     - sign-off ``constrained``, ``clocks`` and the power goal of ``channel_spares`` and ``whirligig_spares``, and releases 1.1 and 1.2 still SIGNOFF PASS with their layouts unchanged (run 14)
   * - R16
     - A regular-VT XOR2x1 spare reached over 25 um takes about 90 ps at SS, 69 ps in the cell and about 18 ps more on the old driver for the added wire. A fix in the SEC-DED logic needs 8 to 24 XOR2 in a channel, against 10 in the plan. The channel closed release 1.2 with 4.5 ps of worst setup slack at SS, and the plan gave no slack for the stages that such a fix enters, so the fix could be neither wired nor shown to meet timing.
     - medium
     - Each channel cluster also holds two SLVT XOR2x1 and one SLVT NAND2x1, which gives a channel 30 XOR2, 20 of them SLVT. The *Whirligig-ECC integration notes*, section "Spare cells", give each spare kind's delay at SS over 25 um beside the worst setup slack of the stages that a fix is most likely to enter.
     - ``make spares-map`` (cells by kind and cluster) with its bad-input case ``tests/cases/spare_map_slvt_missing.sed``, and the delay table of run 14
   * - R17
     - A spare flop later wired to the nearest leaf net can land behind a clock gate (the write buffer and FIFO entries in a channel, the SRAMs at the top). It is then clocked only while that gate is enabled, and equivalence of the later fix fails on that register.
     - low
     - A rule for the later metal-only fix, stated in the *Whirligig-ECC integration notes*, section "Spare cells". A spare flop takes its clock from a leaf net driven by a clock buffer of its domain's tree, never from a net after a clock gate, and any enable that it needs is built from spare gates.
     - ``equiv`` and the flat clock report of that later fix. Release 1.4 uses no spare flop, so the rule is still untested (run 15).

Release 1.4
-----------

Release 1.4 fixes the marked-bit race of the counter engine in the RTL and, by a metal-only ECO on release 1.3's spares, in release 1.3's top. Its plan was reviewed in the same way before the RTL was written. The sweep named below is the phase of the ``ahb`` run that ``+write_sweep`` turns on.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - An event in slot k is written and checked for a crossing at edge 2k+4, and the mark is slot k+4 at the earliest. A write issued in slot k+1 (before the event's read data is registered) or k+2 (while the repair state is still idle) escapes a fix keyed on the repair state or the repair entry and still ends as the written count with the marked bit set. A fix that cancels the mark and returns the state to idle lets a same-lane event issued at k+2 file a second request.
     - high
     - A compare-free rule: a waiting AHB write takes no slot while an event or mark is in the first two pipeline stages or the engine holds a request, and the raw waiting term still stops new events.
     - the sweep in all four units over offsets k+1 to three slots past the latest mark, with same-lane events at k+1 and k+2, a refresh, four units at once and a full queue: fails on release 1.3's RTL and its layout netlist, passes on the fixed RTL, its synthesis and the layout's netlist (sign-off ``bench`` and ``gatesim``), and the ``[[fault]]`` that takes the hold out fails ``bench`` (run 15)
   * - R19
     - The mark advances only when no access waits, and ``pop`` is blocked by the same term. If the held write also blocked the mark, each would wait for the other, ``HREADYOUT`` would stay low and every later event would be dropped. Gating only the slot choice would issue a mark in every free slot without the state moving.
     - high
     - The mark advances on the gated term and events stay blocked by the raw one, so a held write goes after refresh and mark. The specification and the register contract give the bound, 18 core cycles from request to issue and 22 to the answer, against 2 and 6 before, and change the priority lines.
     - the sweep's bound on every access (18 reached in every unit with four units crossing and a refresh), the ``ahb`` run, mutants at the top on the fixed RTL (run 15)
   * - R20
     - An address compare needs about six clusters an engine, is five or more spares deep and starts on registers tens of microns away. The plan also quoted the event arithmetic's 31.6 ps as the constraint, while no run gave the slack of the endpoints that the fix drives.
     - high
     - The compare-free hold, 6 to 8 spares in the cluster nearest each engine. The endpoints' slack was read from release 1.3's sign-off before the RTL was written (worst 104.6 ps of setup, unit 0's event count). Decodes come from the flops' outputs. The gated term drives two to five gate inputs in the layout's netlist, so the AND2x2 drives it without the BUFx2.
     - the change list, sign-off ``slack`` and ``electrical`` on ``whirligig_metal``, the paths through the used spares and the timing table against release 1.3 (run 15)
   * - R21
     - A cancel made by gating the RAM enables leaves the marked word in the write register, and forwarding hands it to a same-lane event in the next slot, which writes it back marked. The enables also feed release 1.2's SRAM clock gates and the SRAM pins.
     - medium
     - The fix touches neither the RAM enables nor the leak and threshold arithmetic, and adds no register.
     - ``equiv`` against the fixed RTL's synthesis, the sweep's same-lane cases, sign-off ``slack`` (run 15)
   * - R22
     - The bench has the twelve runs that ``function`` allows, so a thirteenth fails ``design``, and an ``[[extra_bench]]`` does not count at a release, so the fault would not be caught there.
     - low
     - The sweep is a phase of the ``ahb`` run. It reads nothing inside the design, since ``design`` refuses a bench that does, and finds the slots from the SRAM models' access counts.
     - ``signoff run --release`` on ``whirligig_metal`` with its ``faults`` check (run 15)

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade: release 1.4's RTL built anew at 0.833 ns in release 1.4's outlines, pins and floorplan, as configurations ``channel_1200`` and ``whirligig_1200``. Its plan was reviewed in the same way before the testbench was locked and the layout started.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - Values that follow the period are typed for 0.941 ns in files that releases 1.1 to 1.4 share: the channel's east and scan port budgets, the top's scan port budgets in ``func``, the channel's receive far edge and the design files' periods. Kept, they move 54 ps of every east path to the top and halve the channel's receive setup; derived inside the shared files, they change release 1.4's handed-off constraints. Included common parts cannot be loosened by another file.
     - medium
     - The grade has its own ``func`` constraints (``constraints/grade_1200/``), common configuration parts and design files, in which every such value is derived from the period. Shared files keep their typed values.
     - ``signoff run --early`` on both grade configurations (``lock``, ``sdc``, ``constrained``, ``exceptions``), ``make release-inputs-check`` with 57 release stages unchanged (run 16); the grade's whole sign-off and the release run are part 2
   * - R24
     - A new build through the flow's ``shift`` hold step, which resets the receive lanes to release 1.1's tester budget, puts back the 296 padding cells a channel that release 1.2 removed, leaving less area headroom than the plan quoted.
     - medium
     - The grade's ``shift`` hold step pads against the ``shift`` constraints as they stand, through the grade's own script in its flow folder, so release 1.1 is untouched. Area headroom is stated from the grade's trials.
     - the trials' padding count (0 cells at both levels) and utilization (channel 50.23% in trial 1, 49.69% in trial 2 against 50%; top 52.32% and 52.15% against 54%) in run 16; ``goals`` and the own design figures are part 2
   * - R25
     - The clusters kept for a metal-only fix of the grade cost 92.7 ps (channel) and 105.3 ps (top) over 25 um at 0.941 ns, more than the slack that the plan expected the grade's thin stages to keep.
     - low
     - The promise is narrowed to paths with at least a spare's delay of slack. The grade's record gives the spare delay table at 0.833 ns beside its closed stage slacks.
     - part 2's record; release 1.3's 26 clusters are on their sites in both trials (run 16)
   * - R26
     - The write sweep's start search ties the hclk phase, the refresh slot and the issue edge together in a way that holds at 0.941 ns only, so the bench at 0.833 ns finds no start for two writes and could never pass once locked.
     - medium
     - The sweep keeps a list of every case, offset and value and runs them on up to four slot grids, moved by a core reset, the last searching a full turn of the hclk phase. Each counter that waits to cross again does so before each move. Two further checks that counted epochs from the AHB transfers (``leak`` and the ``ahb`` run's epoch field) now time the counter accesses at their RAM reads.
     - ``make bench-periods``: release 1.4's RTL passes all twelve runs at 0.80, 0.833, 0.941 and 1.00 ns, release 1.3's fails the sweep with 165 errors at 0.833 and 0.941 ns (run 16)

Release 2.0 closure and sign-off
--------------------------------

The plan for routing, closing and signing off the 1.2 GHz grade was reviewed in the same way after the grade's two trials (run 16), before either level was routed. Each row's cover runs on the grade's routed layouts, and run 17 records the results.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - The grade's RTL keeps release 1.2's clock gate inside each SRAM wrapper, but the grade had no top tree script of its own and ran release 1.1's. That script takes every SRAM clock pin off its net and feeds it through a new buffer from the nearest core_clk leaf. Every gate then drives nothing and every SRAM is clocked on every edge, about 3.2 mW a macro at 1.2 GHz, which puts the block near 90 mW against its 70.0 mW goal and gives the macros a clock that the RTL does not have. Trial 2 still timed the unconnected gates' enables (166.3 ps of setup slack at global route), so no figure showed the fault.
     - high
     - The grade's own top tree script keeps each gate ahead of its SRAM's own buffer and clocks it one level above the leaf, as in release 1.2, so that the gate never drives the macro pin (R13). The tree stage fails when an SRAM's clock pin is not reached from its gate through its own buffer. The SRAM pins' timing, the counter engines' hold cell, skew and power are read again after the tree.
     - the SRAM clock check in the top's tree stage of the grade, which fails when the stage runs release 1.1's tree script (``make cases-sram-clock``), and sign-off ``equiv``, ``clocks``, ``slack`` and the power goal on ``whirligig_1200``: all pass, 68.54 mW against 70.0 (run 17)
   * - R28
     - The plan put post-route repair after the matched delay. Post-route repair routes the level again in full, which reworks neighbouring nets and can move a transmit lane by up to about 1.5 ps against the window's 4.6 ps. It also repairs hold only to 0 ps, where the channel keeps 10 ps because flat timing reads hold inside a channel 4 to 6 ps worse than the channel's own sign-off.
     - medium
     - In the grade's channel, post-route repair runs first, with the channel's 10 ps hold margin and the kit's delay cells, and the matched delay is the last change to the routing. The transmit window is read at SS and FF on the final extraction, before the views are written.
     - sign-off ``slack`` of the transmit ports on ``channel_1200`` (+5.5 ps setup, +5.3 ps hold at SS), the lane-group table at SS and FF on the routed channel (transmit skew -13.6 to -5.5 ps) and flat hold of the transmit lanes at FF (+18.8 ps), all passing (``make grade-checks``, run 17)
   * - R29
     - The views step copies the release's ``func`` constraints, with a core_clk period of 941 ps, and writes the top's ``func`` timing views with them. The grade's own constraint files source their shared parts by a relative path that does not resolve from the views folder, and the comparison of the top's abstract against flat timing falls back to the release's constraints. Pointed at the grade's layouts, the step would hand off a 1.2 GHz part constrained for 1.0625 GHz and still pass.
     - medium
     - A hand-off views target of the grade writes a self-contained ``func`` SDC for each level from the grade's constraints and builds the top's timing views and the comparison from them. It fails unless core_clk in each handed-off SDC has a period of 0.833 ns.
     - the grade's hand-off views target (``make grade-handoff-views``), which passes with core_clk at 833 ps in both handed-off files and fails with 941 ps when given the release's constraints (``make cases-grade-checks``, run 17)
   * - R30
     - The reset simulation's testbench fixes a 0.94 ns core clock and takes release 1.1's RTL by default, so a reset check at the grade's period would in fact simulate release 1.1 at 0.94 ns.
     - low
     - The reset simulation takes the grade's RTL from the grade's design file and the core period as a parameter.
     - the reset simulation in ``make grade-checks``, with the grade's RTL from its design files at 833.0 ps on RTL and on both netlists, which passes and whose period the clock-period check confirms (run 17)

Release 2.1
-----------

The plan for balancing the grade's SRAM clocks by an ECO on release 2.0's routed top was reviewed before the ECO was written. Run 18 records the results.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R31
     - The plan blamed the place of the gate and own buffer at the leaf and moved them beside the SRAM. Release 1.2 also placed them at the leaf and still reached the pins at 226 to 237 ps. The difference is the gate's clock net: release 1.2 took the input of the buffer that drives the leaf, the grade takes the leaf's input, so gate and buffer stand in for one leaf, about 40 ps at SS and 19 ps at FF late. Beside the pin cannot be built for three counter RAMs, and for the log RAMs it would put the leaf-to-pin wire on the ungated clock.
     - high
     - Each gate takes its clock from the input of the buffer that drives its leaf, checked by the timer's arrival; gate and buffer stay at the leaf, resized only where the timer asks; the upper net's new load is given with its slew and its other sinks' arrival.
     - the clock path report of releases 1.2, 2.0 and 2.1 (one stage deeper in 2.0 at all eight SRAMs, as deep as the leaf in 2.1), the ECO's SRAM clock check, two own buffers resized, the upper nets' loads and arrivals, the own clock report with every SRAM pin inside the flip-flops' range at SS and FF and skew 31.9 ps, sign-off ``clocks`` and ``slack`` on ``whirligig_1200_clocks`` (run 18)
   * - R32
     - The power goal was release 2.0's own figure, 68.54 mW, so any rise fails ``goals``. The removed delay cells save a few microwatts, while each gate's longer ungated clock wire costs about 0.12 uW per micron.
     - medium
     - The goal is 68.60 mW, with that estimate as its reason, well under the grade's 70.0 mW.
     - sign-off ``power`` and ``goals`` on ``whirligig_1200_clocks``: 68.534 mW (run 18)
   * - R33
     - "Every SRAM pin inside the top registers' arrival range" cannot fail: the own clock report counts the eight SRAM pins among the top's 3,639 registers, so release 2.0 passes it with 286.9 ps as the latest.
     - low
     - The range is taken over the top's flip-flops alone.
     - the own clock report with ``SRAM_RANGE=1``, which passes on release 2.1 and fails on release 2.0 with all eight pins outside at both corners (``make cases-clocks-checks``, run 18)
   * - R34
     - The 800-cell target assumed that the chains come from the clock's lateness alone. On the worst pin a chain costs about 130 ps at SS against about 40 ps of lateness, so part of each chain serves the SRAM's own hold and stays.
     - low
     - The target becomes at most 1,000 hold cells at the top, with the count on SRAM pins before and after.
     - the own hold-cell count: 350 at the top and 193 on SRAM pins, against 1,509 and 906 in release 2.0, which fails the limit (``make clocks-checks``, ``make cases-clocks-checks``, run 18)
   * - R35
     - "Port timing within 2 ps" of release 2.0's views cannot hold for the top's scan ports, whose arcs follow the register clock that the gates' new loads move, and which are idle in ``func``.
     - low
     - The bound covers the ``func`` arcs of the host, AHB and TSV ports; the scan ports' arcs are given.
     - the comparison of release 2.1's top views against release 2.0's, every bounded arc within 0.5 ps or 1% and the scan ports given (``make clocks-views-against``; ``make cases-clocks-views-against`` shows it failing on a host arc moved by 3 ps), after the delay cells on port paths were kept (run 18)

RTL repair of releases 1.4 and 2.1
----------------------------------

Four faults were found in the RTL of release 1.4, which the 1.2 GHz grade also builds. Each is repaired in the RTL. The repaired RTL needs a new layout of the channel and the top in both grades, and each row is also covered by the sign-off of those layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R41
     - A strobe that stops under a running stream leaves the fill at 0, which is not a slip, when the first entry that it did not write is read, and the slip shows only after a second such entry. Two beats captured eight writes earlier then reach the host as valid and error-free, and their corrected errors are counted twice. A strobe that gives four edges after a core reset and stops delivers its group's first beat from an entry not written since the reset.
     - high
     - The slip is judged on the live fill in every cycle, one cycle earlier, and the beat then in C1 is dropped in C2 (zero data, no error flag, no decode event), with the slip event in its place. No stage or cycle of latency is added.
     - ``+test=strobes`` (a strobe stopped under a stream and after a core reset), sign-off of the new layouts
   * - R42
     - Every beat of group 0 carries an error at position 45, and ``RX_MAP`` moves its slot A from 127 to 3. The last beat read with the old map is corrected on lane 45, but its event names lane 46, because the event stage took the unshifter's current shifts instead of the beat's.
     - low
     - C1 decodes the shifts from the registered map, and each beat carries that map through C2 to C3.
     - ``+test=errors`` (a receive map change under errors), sign-off of the new layouts
   * - R43
     - With ``TX_ENABLE`` at 1 throughout, ``TX_STOPPED`` is 1 in the first cycle after every core reset, because the channel's copy of the transmit enable was reset to 0. A ``STATUS`` read served right after the release returns ``TX_STOPPED`` with ``TX_ENABLE`` set.
     - low
     - The channel's transmit enable register follows ``cfg_tx_enable`` through a core reset too.
     - ``+test=resets`` (``TX_STOPPED`` through a core reset), sign-off of the new layouts
   * - R44
     - A second hclk reset during an access abandoned by a first one clears the held address, direction and write data at the edge that drops the request, while the core side can still capture them for one or two core edges. A mix of the master's bits and zeros can then be captured. A counter address that selects nothing hangs the bridge until a core reset, and a ``THRESHOLD`` write can be performed as a ``CONTROL`` write.
     - low
     - The held address, direction and write data are left out of the hclk reset, because only the request qualifies them. The control registers answer every access that reaches them, one that selects no register with zero and no write.
     - ``+test=ahb`` (hclk resets in the RAM clear), ``make bridge-capture`` (the captured address forced to a word that selects nothing), sign-off of the new layouts

Release 2.2's layout
--------------------

The first layout of release 2.2 (run 19) missed two of the targets that the project set it. Both were mended in the flow, which both parts share, and both parts were laid out again (run 20).

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R45
     - With each SRAM's gate on the input of the buffer that drives its leaf, as in release 2.1, the SRAM clock pins of a new layout fall a few ps either side of the top's flip-flops' range. Release 2.1 sized the own buffers by ECO, a step that the new flow lacked: five pins came before the earliest flip-flop, by up to 0.8 ps at SS and 3.2 ps at FF.
     - low
     - A stage on release 2.2's routed top, ahead of the post-route repair, gives each SRAM pin that is less than 1 ps inside the range at SS or FF the own-buffer size and threshold that keeps it 1 ps inside with the least change at SS, or else the most room (specification, section "Clock trees").
     - the own clock report with ``SRAM_RANGE=1`` in ``make grade-checks`` (``make cases-clocks-checks`` shows it failing on an own buffer made 100 ps slower), sign-off's setup and hold on every SRAM pin
   * - R46
     - The spare clusters keep release 1.3's sites, chosen for release 1.3's placement. A new placement put 9 registers of the control registers' channel maps 25.2 to 28.2 um from every cluster's centre, against 25 um, and release 1.5's top came within 0.2 um of the limit.
     - low
     - The spare stage moves any register placed more than 23 um from every cluster's centre straight toward its nearest cluster, to 23 um, before legalization (specification, section "Spare cells").
     - ``make spare-map`` and ``make spare-map SPARE_PART=_1200`` on the final layouts (``make cases-spare-map`` shows the map failing on registers out of reach when a cluster is taken out)

Open weaknesses
---------------

Weaknesses that remain open, with no fix planned:

* Four mutants survive because no sequence at the ports or registers tells them from the design. Run 05 records each one. A fifth, the repair entry loaded in every cycle without a pending request, is caught since run 14 by the queue phase in which every lane group crosses on the same two beats.

  * ``TX_STOPPED`` set before the last codeword has gone, or toggling during the drain (three mutants). They differ only in the drain, which ends within 9 core_clk cycles of the write that clears ``TX_ENABLE``. The bridge finishes that write before it starts the next access, which takes at least four hclk periods (17 core_clk cycles), and no port carries the bit. The drain cannot be held longer, because the buffer sends a beat in every cycle and ``host_wr_ready`` is already low.
  * The look-ahead limit of ``host_wr_ready`` with the accepted beat always counted. The buffer drains one beat per cycle, so it never holds more than one beat, and the limit of three queued beats is never reached with or without the accepted one. That part of the ready logic serves no function at depth 4.
* The channel's transmit window has 4.6 ps of setup and 3.5 ps of hold at SS. Run 10 breaks it down, and no part of it has its cause in the layout beyond 2.9 ps of clock wire between lanes. Release 1.5's channel has 2.6 ps and 0.7 ps, release 2.2's 3.7 ps and 4.2 ps (run 19).
* The timing views' delay arcs are written without the 5% derate, and the views carry no credit for the clock path that a forwarded clock shares with its lanes. The top's sign-off reads the channel's views as given, so its slack on paths out of a channel is about 5% of the channel's arc short of the truth. Flat timing of the whole block, which derates every cell once, is the check of those paths (run 11).
* Release 1.1 keeps the ``shift`` hold padding that the receive lanes' old budget asked for, 296 hold buffers in each channel and 18 at the top. Release 1.2 removes all of the channel's and 16 of the top's. Two top cells stay on ``wd_in[36]`` of the third event unit's log RAM, which would keep only 7.7 ps of hold at FF in both modes without them, under the flow's 10 ps margin (run 13).
* The SRAM models judge their accesses against the specification's slots by time. The log reads' minimum gap of 8 ns assumes the specification's 4.0 ns hclk, the counter RAM's two-cycle grid is read from "reads and writes alternating", and the counter RAMs' access counts are predicted only in the workload window (run 14).
* Power at the top rests on the SRAMs' typical-only views and on the specification's fixed 3 mW and 2 mW per SRAM, so the figures of releases 1.1 to 1.3 are estimates.
* The delay table of the spare cells assumes a typical driver of the level. A small inverter driving a 25 um branch to a spare loses about three times as much, and a fix must buffer it first (run 14).
* The start rule for the first beats is checked only in simulation without delays. No run checks it with the delays of the layout.
* Release 1.4's metal fix changes thirteen masks, M1 to M7 and V1 to V6. The router routes every net that gains or loses a pin again whole, and the long branches of the write flag and two other long nets climb to M7. A fix that kept their wiring would change seven (run 15).
* After a metal ECO the router's own second pass patches some 1,500 nets all over the top. Release 1.4's flow gives those nets their old wiring back and checks the result with the router's own checker, keeping the 9 nets that the route moved beside its markers (run 15). The flow depends on that checker finding every conflict that the second pass would have mended, and sign-off's ``drc`` is the final check.
* The write sweep finds the slots from the SRAM models' access counts, so it depends on those models, and it avoids leak-epoch boundaries inside a case (run 15).
* The table of paths through the used spares (``make metal-paths``) is a record with no limit and no bad-input case.
* The testbench times counter accesses at their RAM reads, found from the SRAM models' access counts, so the ``leak`` and ``ahb`` runs need the counter RAMs free of event traffic during those accesses (they fail, not pass, otherwise), and an access that takes a refresh slot widens its window by one epoch. The ``leak`` run's check that it is shorter than an epoch wrap still counts from the transfers (run 16).
* At 0.833 and 1.00 ns the write sweep moves the slot grid with up to three further core resets, each with the same settle and calibration as its start (run 16).
* The 1.2 GHz grade leaves its channel 0.12% of utilization and 1.4% of power, so a base-layer ECO of the channel must first take area back, and at 0.833 ns a metal-only fix reaches no stage of the channel and, at the top, only the AHB slave and the register bridge (run 17).
* In release 2.0 each SRAM reaches its gated clock about 60 ps after the mean of the registers at SS. That sets the top's core_clk skew (73.6 ps of 100) and takes 1,509 hold cells at the top, most of them in chains on the SRAMs' pins (run 17). Release 2.1 closes it (run 18).
* Release 2.1 takes delay cells out chain by chain. Two chains in series on one path would each count the whole path's slack, and no check proves that no endpoint loses more than its margin that way. Sign-off, flat timing and the own checks read every endpoint's hold on the result (run 18).
* Release 2.1 keeps 40 delay cells on port paths that the hold margin alone would let go, so that the top's port arcs stay release 2.0's (run 18).
* In release 2.1 the gates' clock nets carry four gates each, which makes the top's flip-flops below them about 7 ps later at SS and moves the worst flat hold at FF to a path from a channel into event unit 1, at 9.1 ps (run 18).
* The grade holds its receive lanes from hold repair by the ports' names, so the flow would not pad a lane that needed hold. The own flat check and sign-off read their hold, +126.5 ps at SS (run 17).
* The grade's handed-off ``func`` SDC is written by the timer, so it keeps no comments, and the written reasons of the exceptions stay in the source constraints. The writer drops the top's 1.0 derates on the channel instances, and the script appends them (run 17).
* Sign-off's DRC reads a sample of windows (36 of 50 in a channel, 68 of 340 at the top), and the grade's first channel route broke a rule in one of them (run 17).
* Up to three extra strobe edges (two with offset 1) raise the fill without a slip. Each adds one cycle to the group's later beats, so the read latency can reach 8.4 cycles with no event.
* ``TX_STOPPED`` is observed through ``STATUS``, first served four cycles after a core reset ends, because the testbench may not name the design's inside. For the same reason the capture of an address that selects nothing is forced in a run of its own (``make bridge-capture``), outside the sign-off bench (run 19).
* The spare stage moved 13 registers of release 1.5's top, and the tree built on that placement makes every register of the top 8 to 28 ps later at SS than in run 19 (mean +19 ps), which raises core_clk skew at SS from 44.4 to 58.7 ps against 100 ps. The cause inside the tree builder was not traced (run 20).
* Release 2.2's top holds 880 hold cells against the 1,000 allowed, 218 more than in run 19. 118 of them sit on SRAM pins, where the SRAM clock stage made three log RAMs' clocks 6.5 to 7.5 ps later at SS (run 20).
* Release 2.2's SRAM clock pins lie inside the top's flip-flops' range by as little as 0.2 ps: the counter RAM of event unit 3 arrives at 239.6 ps at SS against the latest flip-flop's 239.8 ps, and no size or threshold of its own buffer gives it the stage's 1 ps margin (run 20).
* Global placement runs timing-driven before the flow's list of barred cells is set, so 1,300 to 1,400 of the weakest cells (``xp33``) enter each channel and 2,800 to 3,000 the top, as they did in every release. Sign-off judges their slew and load, and one on the ``scan_en`` tree failed it until the post-route repair saw that tree (run 19).
