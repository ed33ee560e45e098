Lubeck-IBC design review
========================

The plan was reviewed against the requirements by reviewers who had no part in
it. Each row below is a concrete case. Rows DR1 to DR12 come from the review of
the first plan, rows S1 to S6 from a second review of the corrected plan, and
rows F1 to F5 from the review of the east-zone change that the first global
routes called for. Each of those is a fault, and its fix is part of
*Lubeck-IBC specification*, *Lubeck-IBC interface* or
*Lubeck-IBC integration notes*. Rows A1 to A11 come from an independent review
of the design as built, at the places where it departs from the plan and at the
cases that bind there. Rows B1 to B5 come from a review of the far buffer
change of commits c241246 and 31ce07a (packed 4:2:0 luma words, read queues
of 8 groups, fill beats first), by a reviewer who had only the requirements
and the plan. A row of severity none records a case that holds, with
the run that shows it.

Runs are those of the testbench (``+test=NAME``). The random-flow repeats run
``walk``, ``chroma420``, ``errors`` and ``core_reset`` again with every valid
and ready of the bench toggling at random (``+flow=random``). The tests named
in rows A1 to A11 are those of the review bench (``make review``). A row stays
open until the test or run that covers it exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 18 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR1
     - high
     - Ready inputs were registered at the port. When ``pic_ready`` drops for
       one cycle the output register overwrites a row not yet accepted or shows
       one row twice, and a row every two cycles costs 2,048 cycles a CTU. A
       registered ``s_axi_rready`` produces a second read response.
     - A ready input drives the load enables of a two-entry skid at its
       port (on ``pic_`` and ``ilf_`` also the end-of-CTU flops), never a
       flop of its own. ``s_axi_rready`` and ``s_axi_bready`` drive the
       response valid flops directly.
     - ``backpressure``, with every ready toggling at random on ``pic_``,
       ``ilf_``, ``fillreq_`` and the AXI R and B channels, and the four
       random-flow repeats
     - closed
   * - DR2
     - high
     - The walk ran in column strips over the whole prediction unit. A 64 by 64
       unit with four 32 by 32 transform units needs words of TU0 and TU2
       before TU1, so residuals landed on the wrong pixels.
     - Transform units in z-scan order, each in raster order of steps, every
       step with the vector of its prediction unit. The command stream carries
       the transform split.
     - ``walk`` (case ``walk_transform``) against the model, and its
       random-flow repeat
     - closed
   * - DR3
     - high
     - A 64 by 64 unit with vector (-64, -1) right after the 8 by 8 unit at
       (56, 56) of the previous CTU went far at once, and its fill returned old
       memory for rows still in the output buffer. A picture two CTUs wide
       fails the same way, because there the CTU above and to the right is
       the one just before.
     - A fill request waits while its row segment touches a CTU with steps not
       yet accepted on ``pic_``.
     - ``walk`` (cases ``walk_tail`` and ``walk_above_right``) against the
       model
     - closed
   * - DR4
     - high
     - A 16 by 16 unit with vector (-16, -8) after its neighbour reads rows
       above the CTU row, so the whole unit went far and waited about 150
       cycles for samples written three cycles before. In the first CTU of a
       row every unit went far for lack of a left CTU.
     - The source is chosen per group. Groups in the current CTU, or in the
       left CTU when it exists, come from the window.
     - ``walk`` (case ``walk_window``) and the cycle model
     - closed
   * - DR5
     - high
     - The throughput estimate left out the fill latency. With one tile per
       unit and two pairs, a CTU of 8 by 8 far units at a latency of 256 needs
       about 2,048 cycles.
     - Queued units share batches of up to 256 groups, requests go out at
       least the latency ahead, two batches are outstanding, and the cycle
       model counts the latency.
     - the cycle model, and ``workload`` with fill latencies of 64 to 256
       cycles (``FIGURE ctu_cycles 1337`` at commit a0753a3)
     - closed
   * - DR6
     - medium
     - In 4:2:0 with vector (-17, -3) the two chroma outputs of a step need five
       source samples, and F2 passed four. A unit crossing luma row 32 needs
       chroma rows in both halves, and F0 enabled one half.
     - Chroma channels pass five of eight samples, and chroma reads have their
       own row counter and half select.
     - ``chroma420`` (case ``chroma_vectors``), with that vector and a unit
       crossing row 32, and its random-flow repeat
     - closed
   * - DR7
     - medium
     - ``reg_clk`` rises on every second ``clk`` edge, so a one-cycle error
       pulse on the other edge is never seen and half of all events are lost.
       A register write strobe lasts two ``clk`` cycles and starts its action
       twice.
     - Events, flags and counters are kept in ``clk`` flops and read as
       levels. A register-started action crosses as a level and acts on its
       rising edge (see S2).
     - ``errors`` and its random-flow repeat, and ``reg_reset`` with START
       on each of three ``clk`` edges
     - closed
   * - DR8
     - high
     - A core reset alone, with a fill request outstanding or 20 of 64 residual
       words taken, left the fetch block and the inverse transform out of step
       with the block for good.
     - ``rst_n`` also resets the parser, the inverse transform, the fetch
       block and the stream consumers (integration requirement).
     - ``core_reset`` (cases ``reset_far`` and ``reset_unit``), in mid-unit
       with a fill outstanding and an access in the first cycle after
       release, and its random-flow repeat
     - closed
   * - DR9
     - medium
     - A core reset cleared the pass-through stages and lost beats of a bus
       that has no handshake and whose ends are not reset.
     - The pass-through stages have no reset.
     - ``core_reset``, with ``pt_in_`` driven through the reset and every
       beat checked on ``pt_out_``
     - closed
   * - DR10
     - medium
     - ``reg_rst_n`` falling just before the ``clk`` edge that loads the
       picture configuration gives a metastable mix of old and reset values,
       and a core reset can corrupt a counter that ``ibc_regs`` is reading.
     - Both resets are synchronized on assertion and release, and every flop
       of a domain is reset from its synchronizer (see S3).
     - ``reg_reset`` and ``core_reset`` with the reset on that edge (pass),
       and the crossings check of sign-off on a layout (not run)
     - open for the crossings check
   * - DR11
     - medium
     - The right column was 685.0 um wide, less than the 685.49 um bank, so a
       far pair at the edge of the east zone overlapped two banks.
     - Column edges are derived from the LEF width plus a 5 um halo.
     - ``scripts/check_floorplan.py`` in CI, and the macro checks of
       ``flow/check_place.tcl``
     - closed
   * - DR12
     - medium
     - The farthest bank enable was about 2 mm from an issue stage in the west
       zone, not the 1.4 mm stated. The path still closed.
     - The issue stage sits in the spine at the height of the Y pairs, about
       1.1 mm from every enable.
     - the placed timing report of the F0 enable paths
       (``make place-timing``)
     - open
   * - S1
     - high
     - A far unit of CTU 5 and a far unit of CTU 7 that references CTU 5 share
       one batch. The second request waits for CTU 5 to be accepted, and CTU 5
       cannot finish without that batch, so the block deadlocks.
     - A batch that already holds an earlier unit is closed before a request
       whose segment touches a CTU not yet fully accepted on ``pic_``, and a
       batch can be read as its beats arrive.
     - ``walk`` (case ``walk_far_tail``) with that sequence, and
       ``workload``
     - closed
   * - S2
     - high
     - With a register-started action passed as a toggle, a register reset
       returns the toggle to 0 and the core sees a change, so a reset of
       either domain alone starts a picture or clears the error flags.
     - START and CLEAR_ERRORS cross as a level high for one ``reg_clk`` cycle,
       and the core acts on its rising edge.
     - ``reg_reset`` and ``core_reset``, checking that no action starts
     - closed
   * - S3
     - medium
     - The crossing flops took the reset as a synchronous input while it was
       asserted asynchronously, so a reset falling near a clock edge could
       leave them metastable.
     - Both resets are synchronized on assertion and release, and every flop
       of a domain is reset from its synchronizer.
     - ``reg_reset`` and ``core_reset`` (pass), and the crossings check of
       sign-off on a layout (not run)
     - open for the crossings check
   * - S4
     - high
     - ``reg_rst_n`` alone drops the AXI handshakes of the block while the
       manager still waits for a response, which leaves it hung or out of step.
     - ``reg_rst_n`` also resets the AXI manager or the interconnect port
       facing the block (integration requirement).
     - *Lubeck-IBC integration notes*, section Resets, and ``reg_reset``
       with an access in the first cycle after release
     - closed
   * - S5
     - medium
     - Nothing limited the skew between the ``clk`` and ``reg_clk`` ports, so
       the chip could deliver a skew that breaks the paths between the two
       clocks, which are timed as related clocks.
     - The skew is held within 100 ps (integration requirement), and the
       timing of the block adds it to the setup and hold uncertainty of those
       paths.
     - *Lubeck-IBC integration notes*, section Clocks, and the inter-clock
       uncertainty of ``flow/lubeck_ibc_func.sdc`` and
       ``flow/lubeck_ibc_shift.sdc``
     - closed
   * - S6
     - high
     - In 4:2:0 an 8 by 8 unit split into 4 by 4 luma blocks has one shared
       chroma block, so the order and content of its residual words were
       undefined.
     - The inverse transform holds the four luma blocks until the chroma
       blocks finish (integration requirement), and *Lubeck-IBC interface*
       defines the word layout.
     - ``chroma420`` (case ``chroma_vectors``) and its random-flow repeat
     - closed
   * - F1
     - medium
     - The first evidence for the east corridor compared unlike databases:
       the old floorplan was routed after the clock tree with 3,106 hold
       buffers and an unbuffered ``scan_en``, the new one at placement.
     - Both floorplans are routed at placement with the same 20 extra
       iterations, and the new one again after the clock tree in the flow.
     - runs east-corridor and route-2
     - closed
   * - F2
     - low
     - 81 east pins face a far macro (``fill_data[26..49]``,
       ``fill_data[70..92]``, 15 ``fillreq_`` pins and 19 ``pic_`` pins), so
       none of their first cells can stand beside the pin. Placed timing still
       passes (fill inputs +1.24 ns, ``pic_ready`` +1.94 ns).
     - None needed while the port budgets pass. The pins stay where the
       integration notes put them, and the wires cross the macros on Metal5.
     - sign-off timing of the ports
     - open: run signoff-1 missed setup by 2.105 ns from ``fill_valid`` to
       the clock gate of the fill skid. The ECO moves the enable's last cell
       next to the gate, and run signoff-2 misses by 0.410 ns on the same
       enable from a far-buffer register
   * - F3
     - low
     - The high half of each fill beat enters level with the lower far channel,
       so 48 write bits climb up to 460 um through the corridor, beside the 20
       address and enable nets of the two pairs. About 70 nets meet about 660
       vertical tracks.
     - None needed, because the corridor has the capacity.
     - global route of route-5, which converged with no overflow
     - closed
   * - F4
     - low
     - The specification still described the centred far macros, the 40 um
       strip and the pair-by-pair stack.
     - *Lubeck-IBC specification*, section Floorplan, rewritten with the new
       derivation.
     - this review
     - closed
   * - F5
     - low
     - The gap blockage of the far stack is taken from the computed positions,
       while ``place_macro`` moves the far macros 0.42 um east, so the blockage
       misses a sliver that lies inside the halo.
     - None needed, because the sliver is inside the halo and takes no cell.
     - placement check
     - closed

   * - A1
     - none
     - An 8 by 8 unit whose upper half copies the last transform unit of the
       unit just before it would read a window word 5, 6 or 7 cycles after the
       step that writes it. At 7 the read would meet the write at the same
       edge. Cases review_chain_444 and review_chain_420 are built of such
       units.
     - None needed. The scoreboard held luma reads at distances 5, 6 and 7
       (18, 18 and 62 times) and 4:2:0 chroma reads at 7 (20 times), and
       issued each at 8, never sooner. No hold lacked a write in flight, and
       every step wrote its bank word exactly 7 cycles after its issue.
     - ``distance``, and ``make review-bad``, in which a copy of the RTL
       without the W2 entry in the compare issues a read at 7
     - closed
   * - A2
     - medium
     - Every window read enables both banks of its pair, while the scoreboard
       compares only the groups that the step uses. A step with a shift of 0
       therefore reads the word of the other bank at the edge that writes it,
       22 times on the Y banks and 22 on the Cb banks in review_chain_444 and
       3 times on the Cb banks in review_chain_420. The word is not used, but
       the macro has no conflict handling, and *Lubeck-IBC interface*, section
       Where requests meet, says that this cannot happen.
     - Enable each bank only when the step takes its word from the window,
       in the luma walker and in the chroma reader: the bank of the step's
       parity for its first group unless that group is far, the other bank
       for the next group when the step needs it and it is not far. Done in
       commit 069096a: ``collision`` then counts 0 same-edge reads on every
       bank in both cases, and ``distance``, ``stall``, ``residual``,
       ``output``, ``far``, ``pic_stage``, ``core_reset`` and ``reg_reset``
       pass with the same holds, distances and counts as before. The bench
       now requires the enables to equal the words used exactly. The enable
       gains one gate input after registered flags; run signoff-2 left at
       least 0.970 ns of setup slack on the enables before the change.
     - ``collision`` (``make review-collision``, also run by CI), which failed
       on the RTL before the change; ``stall``, which fails on that RTL under
       the exact enable check; and ``make review-bad``, in which a copy whose
       enables ignore the words used fails ``collision``
     - closed
   * - A3
     - none
     - A stall must reach the window read enables in the cycle it is decided,
       so that no read is lost or repeated. Cases review_chain_444,
       review_far_444 and review_far_420 ran with random valids, readies,
       stops and fill latencies, which held the issue 243 times on the
       scoreboard and 8,840 times on residual words, output buffer room, far
       groups and chroma results.
     - None needed. No read enable rose in a held cycle, the read cycles
       equalled the issued window steps (768, 1,103 and 1,103 in luma, 758 in
       chroma), and every word matched the model. The decision comes from
       registered flags through one gate, and run signoff-2 times the enables
       at the slow corner with at least 0.970 ns of setup slack (a Cr bank
       from the chroma reader) and 2.99 ns on the Y banks.
     - ``stall``, and ``make review-bad``, in which a copy whose enables
       ignore the stall fails
     - closed
   * - A4
     - none
     - ``rst_n`` alone in mid-picture of review_far_444, with 13 to 85 fill
       requests open and both output valids high, while the register port
       reads PIC_SIZE without a pause and the parser and the inverse transform
       offer the next picture from the first cycle after release. A START is
       also written so that its level spans the release.
     - None needed. Every core valid and ready was low from the second clk
       edge, no control output was unknown, PIC_SIZE was kept, and STATUS,
       CTU_COUNT and ERROR_COUNT read 0. Nothing was taken before START, and
       the next picture was right. A START acted once when ``rst_n`` rose up
       to one clk edge after the write address was taken, and was lost when it
       rose two edges later. A core reset just after a START started nothing more. The
       fill port is open in the first cycle after release with no request
       outstanding, so the reference fetch block must drop its answers with
       ``rst_n``, as *Lubeck-IBC integration notes*, section Resets, requires.
     - ``core_reset``, and ``make review-bad``, in which a copy without the
       reset of u_pic_stage fails
     - closed
   * - A5
     - none
     - ``reg_rst_n`` alone after 2,000 steps of review_far_420, with a STATUS
       read in flight, and a read of PIC_SIZE issued into the first cycle
       after release.
     - None needed. The read was cut, the AXI handshakes stayed low in reset,
       the first read returned PIC_SIZE 0, BUSY stayed set, and the picture
       finished with every word right. The AXI manager must be reset with
       ``reg_rst_n`` (row S4).
     - ``reg_reset``, and ``make review-bad``, in which a copy whose PIC_SIZE
       keeps its value fails
     - closed
   * - A6
     - medium
     - Run signoff-2 measured a static drop of 0.149% on VDD and 0.146% on
       VSS from feed points every 150 um. The drop of the chip grid adds to
       it, and the requirements share the 3% limit between the levels. No
       document states the shares, and the block's sign-off limit is the
       whole 3% (``ir_drop_pct`` of ``signoff/lubeck_ibc.limits.toml``), so
       neither level's check holds the sum.
     - State the shares of the block and of the chip grid in
       *Lubeck-IBC specification* and *Lubeck-IBC integration notes*, for
       example 1% and 2%, and tighten ``ir_drop_pct`` in
       ``signoff/lubeck_ibc.toml`` to the block's share. The present drop
       leaves 2.85% for the chip and meets any such split.
     - run signoff-2 (IR drop), and ``make review-ir`` on its voltage maps
     - closed in the documents: the specification and the integration notes
       give the block 1% and the chip grid 2%, and ``signoff/lubeck_ibc.toml``
       holds ``ir_drop_pct`` to 1% by a goal, since the locked limits set 3%
   * - A7
     - none
     - The residual word leaves the FIFO in F3, a stage earlier than planned.
       Case review_chain_444 ran with residual words offered in 35% of
       cycles, which held the issue 3,557 times on residual words.
     - None needed. All 2,048 steps found their word in F3, 323 of them the
       last word in the FIFO, so the check is exact and binds. A copy whose
       check allows one word fewer sends a step into F3 with the FIFO empty.
     - ``residual``, and ``make review-bad``
     - closed
   * - A8
     - none
     - The output buffer is written from the result register in W1, so a step
       counts against its room for one more stage. The picture stream was
       stopped for 300 cycles after 600 steps, then the in-loop filter port,
       then both at random.
     - None needed. The buffer held 8 entries for 588 cycles and never 9, and
       every word arrived once and in order. A copy whose room check leaves
       out the step in W1 overflows to 9 entries.
     - ``output``, and ``make review-bad``
     - closed
   * - A9
     - low
     - u_pic_stage adds two entries on the picture-stream side. In the run of
       row A8 the in-loop filter port led the picture stream by up to 12 steps
       and the picture stream led by up to 10, while *Lubeck-IBC interface*
       (picture stream and in-loop filter port) and *Lubeck-IBC specification*
       (Reconstruction and output buffer) allow either port to fall behind by
       the buffer's depth of 8.
     - State 12 and 10, the buffer with the port stages, in both documents.
       The stage itself is sound. With the picture stream stopped for 60
       cycles as the last step of each CTU leaves u_pic_stage, and with a CTU
       closed by a marker, no fill request read a CTU before its last step was
       accepted. The marker's wait on u_pic_stage is redundant, because the
       in-loop filter side holds the same step at least as long.
     - ``output`` (``FIGURE ilf_lead 12``, ``FIGURE pic_lead 10``) and
       ``pic_stage`` (cases review_above_right and review_marker), and
       ``make review-bad``, in which a copy that counts a CTU end as it leaves
       u_pic_stage sends a fill request too early
     - closed in the documents: the interface and the specification state
       12 and 10 and what each neighbour must allow
   * - A10
     - none
     - The far group registers are loaded in F1 beside the read queues, and a
       step whose first group is the second group of the step before takes it
       from them. Cases review_far_444 and review_far_420 ran with random
       flow, with rows from the CTU row above and rows that cross from two
       CTUs to the left into the window, at vectors that are not multiples of
       4.
     - None needed. No pop exceeded the read queue (273 and 393 of the 945
       pops took the last queued group), 320 and 358 steps took a kept group
       after a gap of a cycle or more, and every word matched the model. A
       copy whose far check leaves out the pop in F1 pops an empty queue.
     - ``far``, and ``make review-bad``
     - closed
   * - A11
     - low
     - Metal5 straps lie over the SRAMs only, so the standard-cell rails reach
       TopMetal1 only through the via stacks under its straps. In the voltage
       maps of run signoff-2 the worst drop is on those rails, 1.784 mV on VDD
       near the pass-through inputs at (102, 11), below the lowest feed point
       at y = 82 um, and 1.748 mV on VSS. No SRAM supply pin drops more than
       0.053 mV. *Lubeck-IBC specification*, section Power grid, and the run
       record *Power grid channels* still say that the drop has not been
       analysed.
     - None needed in the grid, which uses 0.149% of the 3%. The two documents
       take the figures of run signoff-2.
     - run signoff-2 (IR drop), and ``make review-ir`` on its voltage maps
     - closed: both documents give the figures of run signoff-2
   * - B1
     - medium
     - A 4:4:4 far CTU of one 64x64 unit at (-62, -64) behind a CTU of 64
       direct 8x8 units, fill latency 256. The 16-unit queue lets the planner
       lead by about 240 cycles, so the reads catch up with the fill, and with
       fill beats first they wait for the rest of the first batch. The CTU takes
       about 1,436 cycles, not the stated bound, and the specification said
       both that a step never waits for the rest of a batch and that a read
       waits at most for it.
     - None in the RTL: under the earlier rule, a beat yielding every other
       cycle to a held read, the same CTU took 2,332 cycles and every far CTU
       ran at half rate behind the fill. The specification states when the
       rate holds (the fill leads the reads) and the wait when it does not.
     - ``far_rate`` (case ``far_rate_catch_up``, 1,459 cycles against an
       allowance of the fill latency and one batch)
     - closed
   * - B2
     - medium
     - The odd luma group of a packed word is written into the high macros,
       which face the upper far channel, while ``fill_data[31:0]`` enters
       across the lower one, and the luma read queue takes the odd group from
       the high macros. 32 write bits and 32 read bits now cross between the
       channels through the corridor, where early global routes overflowed
       (runs route-0, route-1 and route-4).
     - None yet. The global routes at the RTL of 31ce07a stopped with an
       overflow of 1,863 (base) and 2,019 (reduced), every GCell over the
       far stack. The packed words alone routed with queues of 4 groups
       (probe-route-e1, no overflow), and the queues of 8 alone nearly did
       (probe-route-e2, 42), but each misses a throughput figure. Commit
       9b5cdb9 cuts each luma queue entry to its 32 luma bits, with 4:4:4
       chroma taken through the chroma queue (768 flops against 1,280), and
       its base global route converged with no overflow (probe-route-e3).
       make-signoff-6 routed both outlines at 9b5cdb9 with no overflow, but
       the reduced global route got there by sending far-buffer nets round
       the stack (1.0 pF on a queue data net, -8.7 ns once routed). Laying
       the queue flops out in their channels or in the corridor routed worse
       (probes probe-far-queue-1 to -4); lighter global-route layer
       adjustments on the reduced outline removed the detours
       (probe-route-adj-2, -0.003 ns estimated), and make-signoff-7 routed
       it at -1.378 ns before the ECO, with no net over 0.5 pF.
     - runs make-signoff-5, probe-route-xa, -xb, -e1, -e2 and -e3,
       make-signoff-6 (``runs/far_stack_route.rst``), the probes of
       ``runs/far_queue_place.rst`` and make-signoff-7
       (``runs/make_signoff_7.rst``)
     - closed for routing: both outlines route at 9b5cdb9 with no overflow,
       no detailed-route violation and no detour round the stack, and both
       signed off at the outline fixed at the freeze (make-signoff-8,
       ``runs/make_signoff_8.rst``)
   * - B3
     - high if built as first written
     - A batch closes on an odd luma count (the batch-closing rule after a
       request of 3 groups), so the last word's odd half holds a group of an
       earlier batch, or nothing since power-up. A read of both halves would
       push that stale group into the queue, and far groups are not on the
       scoreboard.
     - The read pointers and limits count groups, and a read returns two
       groups only when the odd one belongs to the batch and has been
       written. The specification says so (Fill and read).
     - far log bench (15 of 38 batches end on an odd luma count, 7 of them
       after an even one in the same pair), and ``make far-log-mutant``,
       whose copy that reads both halves whatever the limit fails
     - closed
   * - B4
     - medium
     - A request of the same batch and plane reaches the log in the cycle in
       which the newest entry's only beat arrives. If that entry counted as
       not being answered, the request would join an entry that retires on its
       old count.
     - A request joins the newest entry only while the log also holds an
       older one, since the oldest entry is the one being answered. The
       specification says so (Fill and read).
     - far log bench (every beat routed to its pair and plane, 11 entries
       split at the 255-group limit)
     - closed
   * - B5
     - low
     - The interface gives ``fillreq_count`` as 1 to 17, while the planner
       sends at most 9 groups a request.
     - None made in this change.
     - none
     - open

One risk was raised without a failing case. Each 80 um pair channel carries the
pins of two banks, and the notes of the kit record stacked SRAMs failing
global routing with 40 um channels that held no cells. The channels are open to
placement. The first global routes overflowed over the far stack, not at the
mouths of the bank channels, which kept their 80 um (runs route-1 and
east-corridor).

The RTL and the flow depart from the reviewed plan where *Lubeck-IBC
specification* says so. Rows A7 to A11 review the residual word in F3, the
output buffer written in W1, u_pic_stage, the far group registers and the power
grid without Metal5 straps over the standard cells. The chroma filter lane and
the far batches read as they fill ran in the ``distance``, ``stall`` and
``far`` tests but have had no review of their own.

The review bench (``tb/review_tb.sv``) runs the RTL under Icarus with the kit's
SRAM models and compares every output word with the model. At every clk edge it
also checks that no window read is issued within 7 cycles of the step that
writes a word it uses, that a bank read enable rises only in the cycle of an
issue and exactly for the words the step takes from the window, that each
issued step writes its word 7 cycles later, that no step reaches F3 without a
residual word, that the output buffer never holds more than 8 entries and that
no far pop exceeds its queue. The kit's model returns the old word on a read at
the edge of a write, so a same-edge read does not show as wrong data and is
counted instead. ``make review-bad`` runs one test on each of nine copies of
the RTL with one fault each, and every copy must fail it. The cases are
generated by ``scripts/review_cases.py`` with the reference model.
