Lubeck-IBC specification
========================

Lubeck-IBC is the intra-block-copy compensator of an HEVC screen-content
decoder. It forms the prediction of every IBC prediction unit, inverts the
adaptive colour transform on 4:4:4 residuals, adds prediction and residual and
clips the result. The block is one flat hardened macro in IHP SG13G2 with 16
SRAM macros, to be closed at 118 MHz at the slow corner. It serves 2560 by 1600
pictures at 60 Hz, 8 bits per sample, in 4:4:4 and 4:2:0.

Every coding block of a CTU passes through the block in decoding order. A
coding block that does not use IBC arrives as a direct command, and its
finished samples come through the residual port with a prediction of zero. The
window and the picture stream therefore hold every sample of the picture.
Ports, registers, the walk order, the word formats and the arithmetic are those
of *Lubeck-IBC interface*.

Data flow
---------

The parser sends commands (``cmd_``) that describe each coding unit with its
prediction units, their block vectors and its transform split. The command unit
decodes and checks them, queues the coding units with their CTU position and
walks every unit in the order in which the inverse transform finishes
residuals. One processing step is one four-pixel row of all three components.
At one step per cycle a 64 by 64 CTU takes 1,024 cycles, which is the peak
rate.

For each step the luma walker issues one fetch. Prediction samples come from
two buffers. The window holds the unfiltered current CTU and the CTU to its
left. The far buffer holds samples outside the window, which the reference
fetch block returns on request (``fillreq_``, ``fill_``) from the picture
already written to memory. A planner walks ahead of the luma walker over the
queued units and sends those requests. In 4:2:0 a separate chroma reader runs
ahead of luma and filters the chroma prediction in its own lane. The alignment
unit merges the groups read from both buffers and shifts them into place. The
reconstruction unit takes the matching residual word from the residual FIFO,
inverts the colour transform, adds the prediction and clips. Each result is
written back into the window and placed in the output buffer, which the picture
stream (``pic_``) and the in-loop filter port (``ilf_``) drain separately.

The 272-bit pass-through bus (``pt_in_``, ``pt_out_``) shares only the clock and
the floorplan with the rest of the design. It crosses the block from the south
edge to the north edge through two register stages.

Units
-----

The wrappers are the only modules that instantiate kit cells or macros.

================== ============================================================
module             function
================== ============================================================
``lubeck_ibc``     top level, port skids, reset synchronizers and unit
                   interconnect
``ibc_cmd``        command unit, made of the sub-units listed below
``ibc_window``     twelve window banks with the read capture and write
                   registers of each bank pair
``ibc_far``        four far macros as two pairs, the request log, the fill
                   write side, the read side, a read queue per stream and the
                   far group registers
``ibc_align``      merges window and far groups, picks four of eight samples
                   per component (five for 4:2:0 chroma), and holds the 4:2:0
                   chroma filter lane with its result queue
``ibc_res_fifo``   residual port register and flop FIFO of ``RES_FIFO_DEPTH``
                   residual words
``ibc_recon``      inverse colour transform, addition, clipping, window write
                   data and the output buffer that feeds ``pic_`` and ``ilf_``
``ibc_passthru``   two plain register stages of the pass-through bus
``ibc_regs``       AXI4-Lite slave on ``reg_clk``, holds ``PIC_SIZE`` and reads
                   status, flags and counters from ``clk`` flops
``ibc_skid``       two-entry skid register at the ``cmd_``, ``fill_``,
                   ``fillreq_``, ``pic_`` and ``ilf_`` ports, and the second
                   picture-stream stage (``u_pic_stage``)
``ibc_sram_2p``    wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
``ibc_sram_1p``    wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
``ibc_clock_gate`` wrapper of ``sg13g2_slgcp_1``
``ibc_reset_sync`` two-flop reset synchronizer with its scan bypass
================== ============================================================

The command unit ``u_cmd`` contains these instances:

============== ===================== ==========================================
instance       module                function
============== ===================== ==========================================
``u_status``   ``ibc_status``        START and CLEAR_ERRORS edge detection,
                                     picture configuration, status flags,
                                     counters and the fill guard position
``u_decode``   ``ibc_decode``        command decoder and reference checks
``u_queue``    ``ibc_unit_queue``    queue of 16 units with three readers
``u_plan``     ``ibc_plan``          far planner, fill requests and batches
``u_walk``     ``ibc_walk``          luma walker, issue stage and scoreboard
``u_chroma``   ``ibc_chroma_walk``   4:2:0 chroma reader
``u_geometry`` ``ibc_tu_geometry``   transform unit position in z-scan order,
                                     one inside each of the three readers
============== ===================== ==========================================

Command decoder
---------------

The command port has a two-entry skid of 30 bits. Bits 45 to 28 of a command
are reserved in both command kinds and are dropped at the port. ``cmd_ready``
is a single flop of the skid. Its ``in_open`` input takes the decoder's
accepting state for the next cycle, which is set by START and cleared when the
last unit of the picture is pushed, so no gate follows the flop. The decoder
takes one command from the skid in a cycle. A PU command then takes two more
cycles, one to form the reference area and one to check it, and every coding
unit takes one cycle to be pushed into the unit queue.

For each prediction unit the decoder forms its reference area as defined in
*Lubeck-IBC interface*, section Reference checks, and sets two flags besides
the error checks:

* far, when part of the area lies in the CTU row above or to the left of the
  window,
* near, when the area intersects the rectangle of the previous coding unit.

The decoder also works out the transform unit size from ``size`` and
``tu_depth``, so the readers need no arithmetic on it. A queue entry is 91 bits
wide and holds the coding unit geometry, its flags, both vectors, the error and
far and near flags of each prediction unit and the CTU position.

The unit queue has one writer and three readers, the planner, the chroma reader
and the luma walker. Each reader takes its current unit from its own head
register, and an entry is freed once all three have passed it. The planner and
the chroma reader skip units that they have no work for.

A head register is loaded a cycle ahead through a one-hot fetch select,
because the three readers are placed far apart and the 16-to-1 multiplexer
needs a cycle of its own. The select is kept in four copies, one for each
quarter of the entry, so a select line drives about 23 bits instead of 91. A
head is refilled only once it is empty, so the select never waits on a
reader's end-of-unit decision. A walked unit takes at least two cycles, which
hides the refill. A skipped unit costs two cycles instead of one, which the
planner and the chroma reader can afford because they run ahead of luma.

The luma walker and the chroma reader can each issue from a unit six cycles
after the cycle in which the decoder pushes it.

Walk order and source selection
-------------------------------

The walk order is defined in *Lubeck-IBC interface*, section Walk order and
residual words. Transform units are taken in z-scan order and each one row by
row from the top. A row is one or two pieces, each walked in four-pixel steps.
A transform unit that covers a whole Nx2N coding unit has two pieces per row,
one in each prediction unit, and each piece takes the vector of its own
prediction unit. For the same reason the chroma reader splits a transform unit
that covers a whole 2NxN coding unit into two chroma blocks, top and bottom.
Every step takes the vector of the prediction unit that contains it.

The source is chosen for every group of a step. A group in the current CTU row
that lies in the current CTU, or in the CTU to its left when that CTU exists,
is read from the window and protected by the scoreboard. Every other group
comes from the far buffer. A far group therefore lies in the CTU row above or
at least two CTUs to the left. In 4:2:0 the choice is made for luma and chroma
groups separately. A step can take one group from each source, and the
alignment unit merges them.

The luma walker runs in four registered stages, position, unit, source and
candidate. The candidate stage has a spare entry behind it, so the stages
before it see a registered ready.

Pipeline
--------

A step issued in cycle t passes through the stages below.

===== ======= ================================================================
stage cycle   work
===== ======= ================================================================
F0    t       issue, read enables of the banks whose words the step takes
              from the window, and addresses at the SRAM pins
F1    t + 1   SRAM access (6.56 ns at the slow corner) into the capture
              register of each bank, far queue pop into the far group
              registers beside the far buffer
F2    t + 2   half, parity and source select, shift, four of eight samples
              per component (five for 4:2:0 chroma)
F3    t + 3   delay, and the residual word leaves the FIFO into a register
F4    t + 4   delay, inverse colour transform, and in 4:2:0 the chroma result
              is taken from the result queue into the prediction register.
              The prediction of a direct step is cleared on its way into that
              register.
F5    t + 5   addition and clipping into the result register
W1    t + 6   result register into the write registers beside each bank pair
              and into the output buffer entry
W2    t + 7   SRAM write at the end of the cycle
===== ======= ================================================================

The plan had the residual leave the FIFO in F4, in parallel with the chroma
filter. The FIFO output multiplexer and the two adder levels of the inverse
transform did not fit one stage, so the word is registered in F3. The chroma
filter no longer sits in F3 and F4, because the 4:2:0 chroma reader filters
ahead of luma in its own lane (see Chroma reader).

The placed timing runs led to further departures. The far group registers sit
in ``ibc_far`` beside the read queues, so the wire across the macro field to
the spine starts at a flop. A direct step has its prediction cleared in F4 and not
by a select in front of the F5 adder, because that select fanned out to every
adder input. The output buffer is written from the result register in W1,
because its entries spread out between the two output ports and the wire to
them does not fit behind the clip. The wide selects of F2, C2 and C4, the
output buffer read pointers and the pointers of the residual FIFO and the far
read queues are kept in one-hot registers, so no single flop drives every bit
of a wide multiplexer.

Two loops close through this pipeline, and neither can take another stage.

The stall loop is one cycle long. The issue decision in F0 gates the read
enables of the same cycle, and a stalled fetch is tried again in the next
cycle. F0 only combines three flops (see Issue and scoreboard). The enables
must meet the SRAM read-enable setup of 2.76 ns at the slow corner, which
leaves about 5.4 ns for the clock-to-output delay, two gates and a wire of up
to 1.1 mm with the issue stage placed as the floorplan gives. The read-enable
paths were not among the worst endpoints of the placed runs (see Verification
status), but they have not yet been timed with a built clock tree.

The write-to-read loop is three cycles long. A sample leaves the adder at the
end of cycle t + 5 and is written at the end of cycle t + 7, so a fetch issued
in cycle t + 8 reads it. That is three cycles after the adder, against the
specification's budget of seven.

Once a step is issued it never stops, so the read, capture and write timing of
every SRAM is fixed.

Issue and scoreboard
--------------------

The candidate step is issued when it is valid, ``resources_q`` is set, and
either it reads no window group or ``conflict_q`` is clear. Both flags are
exact. They are computed in the cycle before from registered state, in two
versions, one for a candidate that stays and one for a candidate that follows
an issue.

``resources_q`` requires all of the following for the next cycle:

* the residual FIFO entries hold a word for the candidate and for every step
  in F1 to F3, where a word counts only once it has left the port register,
* the output buffer entries in use, plus the steps in F1 to W1, plus one, are
  at most 8,
* the far read queue holds every far group that the candidate pops,
* in 4:2:0, a step that takes a chroma result finds one that was issued by
  the chroma reader at least three cycles earlier.

Backpressure therefore never reaches a pipeline enable through a
combinational path.

The scoreboard has 7 entries, one for each stage from F1 to W2. An entry holds
the CTU-relative row (0 to 63) and the window group ``{ctu_x[0], x[5:2]}`` of
the step that writes it. A luma read whose first group is G conflicts with an
entry of the same row and group G, or group G + 1 when its shift is not zero.
An entry leaves after W2, so a step that depends on it is issued in the cycle
after the write. A 4:2:0 chroma read compares the entries of even rows on the
row divided by 2 and the group divided by 2, which are its own row and group,
and also the luma step issued in the same cycle. Far groups are not compared,
because their CTUs are complete before any fill request for them is sent.

The key holds the group as well as the row. A key of the row alone would stall
every step of a unit with a vertical vector of 0 on the steps just ahead of it
in the same row. The cycle model put that at 1,693 and 2,142 cycles per CTU,
against the limit of 1,400.

The key carries no CTU tag beyond ``ctu_x[0]``. The CTU two to the left of the
current one is never read from the window, so a match with a step of another
CTU can only occur across the start of a CTU row. It then costs a short stall
and never a wrong read.

Window
------

The window has twelve ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks. A bank word is
four samples of one component. The bank index is (component, parity of the
four-pixel group, half). A bank holds 32 rows by 16 groups of a 128-column
window. Port A reads and port B writes. The current CTU and the CTU to its left
occupy alternate 64-column parts of the window, and as reconstruction proceeds
the current CTU overwrites the CTU two to its left, which is never read from
the window.

For a luma sample at picture column x and CTU-relative row y, and for a 4:2:0
chroma sample at chroma column u and CTU-relative chroma row v, the addressing
is:

================= ============================= ===================================
quantity          luma and 4:4:4 chroma         4:2:0 chroma
================= ============================= ===================================
group             g = (x mod 128) / 4           cg = (u mod 64) / 4
bank parity       ``g[0]``                      ``cg[0]``
half              ``y[5]``                      ``v[4]``
word address      ``{y[4:0], g[4:1]}``          ``{0, v[3:0], 0, cg[3:1]}``
================= ============================= ===================================

A step reads the even and the odd bank of one half, which gives two adjacent
groups, so any horizontal alignment of the vector is served in one cycle. In
4:4:4 the chroma banks are read with the luma address. In 4:2:0 the chroma
banks hold the 64 by 32 chroma window, are a quarter full, and are read by the
chroma reader. A 4:2:0 step on an even luma row writes two chroma samples per
component, half a word, and the bit mask selects the half by ``x[2]``.

Chroma reader
-------------

In 4:2:0 the chroma reader walks the same units as luma, one chroma block at a
time. For a block of Hc chroma rows it reads Hc + 3 source rows, starting one
row above the integer position of the first output row. For an even vertical
vector the first and the last two of these rows are dummies that take no SRAM
access and no far group. A read covers the two chroma outputs of a step. For an
odd horizontal vector it starts one chroma column left of the integer position,
and the alignment passes five of the eight samples.

The reader has its own issue stage with the scoreboard compare described
above, its own half select and addresses, and its own far read stream. Its
reads run through a filter lane:

===== ===========================================================================
stage work
===== ===========================================================================
C0    issue, chroma bank enables and addresses
C1    SRAM access, far chroma groups
C2    five of eight samples per component, pair sums
C3    horizontal filter at a quarter of the HEVC scale, 9 (s1 + s2) - (s0 + s3),
      or 16 s for an even horizontal vector
C4    a 24-entry delay line gives the reads n, 2n and 3n places back, one, two and
      three source rows up (n is the transform unit width divided by 4), which
      form the vertical tap sums P and Q
C5    9 P, or 16 P for an even vertical vector
C6    (9 P - Q + 128) >> 8, clip, into the 8-entry result queue
===== ===========================================================================

The luma step of an even row takes its two chroma results from the queue in F4.

The reader decides in cycle t - 1 whether its candidate read issues in cycle t,
from registered state, as the luma walker does. The room in the result queue
and the position of luma reach that decision late, which can only hold a read
back.

A producing read issues in cycle t only while fewer than 8 results are
reserved in the queue. The count includes every producing read issued up to
cycle t - 1, and a result leaves it only when luma took that result in F4 of
cycle t - 2 or earlier. A result taken in cycle t - 1 therefore still blocks
its entry for cycle t.

The reader may run ahead of luma into the next unit. It may issue a read of
unit m + 1 in cycle t if the luma front lies in m + 1 or later, or if it lies
in m and m + 1 is not near. The luma front is the unit of the first luma step
that had not been issued at the start of cycle t - 2. The luma walker registers
it and the reader registers its decision again, so the reader sees luma enter a
unit two cycles late. A near unit references the unit just before it, and the
scoreboard can protect those samples only once luma has issued the steps that
write them.

The reader passes over direct units, so its unit can lie 16 or more units
ahead of the luma front while the unit queue is full, and the difference of
the 5-bit unit pointers then wraps. The reader's unit and the front are
therefore compared by their ages, the number of units pushed into the queue
after each. An age is at most the 16 queue entries plus the units held in
the stages of a reader, which stays below 24. The testbench asserts that
bound (``make chroma-ages``).

Far buffer
----------

The far buffer has four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros. Two macros
side by side, low and high, form a pair of 256 words of 96 bits. In 4:4:4 a
word holds one group of all three components, which is one fill beat. In
4:2:0 a word holds one chroma group (Cb and Cr) or two luma groups, the even
group in the low macro and the odd group in the low 32 bits of the high
macro. Each luma beat is then written into its own macro alone, and one read
returns both groups of the word.

Planner
~~~~~~~

The planner walks ahead of the luma walker over the queued units that have the
far flag. For each luma row of a transform unit it emits one item per row
piece. In 4:2:0 it first emits, for each even luma row, the chroma source rows
that the row needs, and then the luma row. An item with far groups becomes one
fill request that covers only those groups. Those are a prefix of the
segment, at most 9 groups. A prediction unit in error makes no requests, and
all of its groups come from the window. Requests give the first group and the
row in plane coordinates.

Batches
~~~~~~~

Batch j is stored in pair j mod 2 and holds at most 256 groups. Luma groups
fill the pair from address 0 upward and chroma groups from address 255
downward, each in arrival order. This is walk order, because the fetch block
answers requests in order with groups in ascending x. Packed luma groups take
half as many words, so a batch always fits its pair.

A batch is closed:

* when the next request would not fit in it,
* before a request whose segment is not yet clear of the fill guard, if the
  batch already holds a request of an earlier unit (the batch-closing rule).

The batch-closing rule keeps every batch dependent only on CTUs that the units
of earlier batches complete. It is the fix for case S1 of *Lubeck-IBC design
review*, in which a far unit of CTU 5 and a far unit of CTU 7 that references
CTU 5 shared one batch. That batch could not be read before the request of
CTU 7 was sent, and that request waited for CTU 5.

The planner may run one batch ahead of the fill side, so requests of at most
two batches are outstanding. A request waiting on the fill guard stops the
planner until it is sent.

Fill guard
~~~~~~~~~~

A fill request is sent only when every CTU that its segment touches has had
every step accepted on ``pic_``. The status unit keeps the position of the
first CTU not yet fully accepted, and a request is clear when the CTU of its
last far group lies before that position in raster order. The look-ahead can
reach past a CTU boundary while the tail of an earlier CTU is still in the
output buffer, and memory holds a sample only after it has been accepted. The
memory fabric orders each fill request after every ``pic_`` write accepted
before it. This is an integration requirement, stated in
*Lubeck-IBC integration notes*.

The compare is registered. It is made on the request at the head of the
planner's output, and its result is not used in the first cycle after the head
loads, so a request is sent at the earliest in its second cycle at the head.
The position only grows during a picture, so a result one cycle old can only
hold a request back. The ends seen on ``pic_`` are also registered before they
reach the status unit, which delays the position by one more cycle.

Fill and read
~~~~~~~~~~~~~

Every request accepted on ``fillreq_`` enters a request log of 64 entries,
each with the batch parity, the plane and the number of groups. A request of
the same batch and plane as the newest entry joins that entry, unless the entry
is already being answered or would then count more than 255 groups, in which
case the request starts an entry of its own. The log routes each fill beat to
its pair and plane. The far buffer gives the planner room for another request
while the log, counting the requests on their way to it, holds fewer than 63
entries. A request joins the newest entry only while the log also holds an
older one, because the oldest entry is the one being answered.

The read side follows the fill within the batch being filled, so a batch can
be read before all of its beats have arrived. A pair takes the beats of its
next batch only after the batch before it has been read completely. The
macros are single-port, and the fill and the read side share the port of the
pair being filled. A fill beat always goes first, so the fill never falls
behind for a read, and a read of that pair waits while its beats keep
arriving, at most for the rest of the batch. The ready that the far buffer
gives the fill skid does not wait on the read decision, which settles late in
the cycle. The read limits of both pairs are registered, so a group can be
read from the cycle after its beat is written. The read side moves to the
next batch in the cycle of the last read of a full pair, and the fill takes
the first beat of the next batch in the cycle that closes the batch before
it, so a change of batch costs neither side a cycle.

The read pointers and limits count groups. A packed luma read returns two
groups only when the odd group of the word belongs to the batch and has been
written, and otherwise the even group alone. The next read then takes the odd
group of the same word. Even and odd are the group's place in the batch in
arrival order, not the parity of its x position, and a half left over from an
earlier batch is never read.

Luma and chroma reads alternate when both streams have groups left. Each
stream has a read queue of 8 groups. A luma entry holds the 32 luma bits of
its group, all from the low macros. In 4:4:4 the chroma components of each
luma group go to the chroma queue, which then takes an entry with every luma
group and pops with luma. A queue entry is free again five cycles
after its read is chosen (the read, the queue write, the walker's registered
check, the pop in F1 and the count), so a stream reads only while its queued
and in-flight groups leave room: luma at most 6 before a read, which may bring
two groups, and chroma at most 7. In raster order the second group of a step
is kept for the next step, so a far row of w pixels costs at most w/4 + 1
reads, one a cycle, and the far path runs at w/(w + 4) of the peak rate once
the fill leads the reads. A 4:4:4 CTU whose rows all come from the far buffer
then takes 1,024 (w + 4)/w cycles and a few more where its unit starts. In
4:2:0 the luma reads are halved by the packed words, and the chroma reads share
the port.

The reads catch up with the fill when the planner cannot lead them by the fill
latency, for example at a far CTU behind a CTU of small units, whose 16 queue
entries cover only about 240 cycles of steps. The first reads then wait for
the fill latency and for the rest of the first batch, and after that the fill
leads by a batch.

Reconstruction and output buffer
--------------------------------

The inverse colour transform runs in two adder levels in F4, as YCgCo-R for a
lossless coding unit and as plain YCgCo otherwise, in 4:4:4 only. In 4:2:0 the
chroma fields that carry no sample are forced to zero.

Residual words are captured in a port register and enter the FIFO entries in
the next cycle, so ``res_valid`` does not reach the issue logic in the cycle
it arrives. ``res_ready`` is a single flop. It counts a word in the port
register against the depth, so the entries always have room for it, and it
follows the BUSY state of the next cycle, so no word is taken outside a
picture.

The output buffer holds 8 entries of 119 bits, the 96 result bits, the step
position and the CTU-end and picture-end marks. It is written from the result
register in W1. It has one write pointer and two read pointers, one feeding
the ``pic_`` side and one feeding the ``ilf_`` skid, and each read pointer has
a one-hot copy that drives its read multiplexer. On the ``pic_`` side a second
skid (``u_pic_stage``) lies between the buffer and ``u_pic_skid``, because the
port is at the east edge, far from the buffer in the spine. A step can wait
in the buffer and in the two entries of each skid on its way, so ``ilf_`` can
lead ``pic_`` by 8 + 2 + 2 = 12 steps and ``pic_`` can lead ``ilf_`` by
8 + 2 = 10 steps. A port that stops fills the buffer, which then holds the
issue.

The status unit counts a CTU in ``CTU_COUNT`` once both ports have taken its
last step, and sets DONE and clears BUSY once both ports have taken the last
step of the picture. The ends seen on ``pic_`` and ``ilf_`` are registered
first, so ``CTU_COUNT``, DONE and BUSY change on the rising edge of ``clk``
that follows the edge on which the later port takes that step. ``res_ready``
falls with BUSY.

Sizes
-----

============================ ================ ==================================
structure                    entries          width
============================ ================ ==================================
residual port register       1                120 bits, counted against the
                                              FIFO depth
residual FIFO                8                120 bits
unit queue                   16               91 bits
unit queue head registers    1 per reader     85 bits plan, 80 bits chroma,
                                              89 bits walk
unit queue fetch selects     4 per reader     16 bits one-hot
scoreboard                   7                row and group
output buffer                8                119 bits
chroma result queue          8                two results of two components
chroma delay line            24               horizontal sums of one read
far read queue               8 per stream     32 bits luma, 64 bits chroma
far group registers          A and B per      32 bits luma, 64 bits chroma
                             stream
request log                  64               batch parity, plane, count
port skids                   2                width of the port
``u_pic_stage``              2                119 bits, in front of
                                              ``u_pic_skid``
============================ ================ ==================================

``RES_FIFO_DEPTH`` is the sizing parameter of the block, and the specification
allows any depth from 8 to 16. The first synthesis counted 43,223 logic cells
without buffers at a depth of 12 and 41,999 at a depth of 8. The depth is set
to 8, which is the allowed depth closest to the estimate of 30,000 cells. At
that depth synthesis gives 40,610 logic cells without buffers. The throughput
figures below were measured at a depth of 8.

Throughput
----------

The sustained workload is a run of at least 64 CTUs in each format, 4:4:4 and
4:2:0, that crosses CTU row starts.

================================= ==========================================
property                          value
================================= ==========================================
direct blocks                     25% of the area
IBC with a window reference       55% of the area
IBC with a far reference          20% of the area
prediction unit sizes             8 x 8 to 64 x 64 and their rectangular
                                  halves
dependent units                   a tenth of the IBC units reference the unit
                                  just before them
fill latency                      64 to 256 cycles, one beat a cycle
outputs                           always ready
================================= ==========================================

A window or direct step takes one cycle. Far steps run at the rate of section
Fill and read. In 4:2:0 the chroma reader reads Hc + 3 source
rows for a block of Hc chroma rows, and its far groups take the same port as
the luma groups, so the far steps of small units cost the most. The cycle
model (``model/cycle_model.py``) estimates the plan with one group a read and
counts fill stalls. It does not model the packed 4:2:0 luma words.

The testbench's workload run (``+test=workload``) measures the RTL on eight
pictures of 8 by 8 CTUs. The first two are drawn by the project's workload
generator with its own shares (coding tree splits of 0.70, 0.60 and 0.50 at
64, 32 and 16, partitions 2Nx2N, 2NxN and Nx2N at 0.6, 0.2 and 0.2, a vector
component odd at 0.30 in 4:2:0). Three 4:2:0 pictures split at 0.75, 0.60 and
0.50, take the partitions at 0.4, 0.3 and 0.3, make half of the vector
components odd and draw ``tu_depth`` evenly from 0 to 3 (dense). Three more
4:2:0 pictures use the generator's shares with other seeds. For each picture
the run counts the cycles from the acceptance of the first command to the
acceptance of the last step on both output ports, divided by the number of
CTUs. A picture over 1,400 fails the run, and ``FIGURE ctu_cycles N`` gives
the largest. The same run writes the switching activity for the power and IR
analysis.

======================== ======= ================
picture                  seed    cycles per CTU
======================== ======= ================
4:4:4                    1       1,117
4:2:0                    2       1,220
4:2:0 dense              5       1,315
4:2:0 dense              6       1,316
4:2:0 dense              7       1,312
4:2:0                    8       1,192
4:2:0                    9       1,175
4:2:0                    10      1,225
======================== ======= ================

The worst picture leaves 6.0% of margin. The far-rate run (``+test=far_rate``)
walks six 4:4:4 pictures of 6 by 2 CTUs whose far CTUs are one 64 by 64 IBC
unit of far rows. It holds each to 1,024 (w + 4)/w cycles per CTU plus an
allowance of 4 for the unit starts, and the case whose reads catch up with
the fill to a further 256 for the fill latency and 256 for the first batch.

========================== ========== ====== ============ ========
case                       vector     rows   cycles/CTU   bound
========================== ========== ====== ============ ========
``far_rate_above``         (0, -64)   32     1,024        1,156
``far_rate_above_shift``   (3, -64)   32     1,152        1,156
``far_rate_left``          (-128, 0)  32     1,024        1,156
``far_rate_left_shift``    (-130, 0)  32     1,153        1,156
``far_rate_above_rows_16`` (5, -64)   16     1,282        1,284
``far_rate_catch_up``      (-62, -64) 32     1,459        1,668
========================== ========== ====== ============ ========

Errors
------

The reference checks, the error flags and the handling of bad commands are
defined in *Lubeck-IBC interface*, section Reference checks. The decoder checks
a prediction unit in the cycle after it forms its reference area. A PU command
that arrives while no coding unit waits for one is dropped, and sets
``ERR_COMMAND`` unless the last CU command of the picture was dropped.

A prediction unit in error is walked like any other, but every group is read
from the window at the address that the wrap gives. It sends no fill request
and takes no part in a batch, so neither the fill guard nor the batch rule can
hold it. The scoreboard still applies and delays it by at most seven cycles.
The block therefore never stalls on an error. Such a read can reach a window
word that has not been written since reset, which gives unknown data in
simulation. The output of such a unit is unspecified.

A dropped coding unit, and one abandoned because a CU command came while its
PU commands were expected, is not queued and has no steps. If the inverse
transform sends residual words for it all the same, they are paired with the
following steps, and the residual stream stays out of step until the next core
reset. When such a unit has ``last`` set, a marker unit takes its place in the
queue and closes the CTU. The luma walker waits until the pipeline, the output
buffer and the port skids are empty, and then reports the end of the CTU, and
of the picture if it was the last, as if both ports had taken its last step.
``CTU_COUNT``, BUSY and DONE then change later than for a CTU that ends on a
step, after a delay that is not fixed.

The decoder stops accepting commands once the last unit of the picture has
been queued, and ``cmd_ready`` falls. The command skid may by then hold up to
two commands sent after the end of the picture. They wait there for the next
START.

Clocks
------

================ ========== ========== =========================================
clock            func       shift      source
================ ========== ========== =========================================
``clk``          8.47 ns    40 ns      core clock
``reg_clk``      16.94 ns   40 ns      ``clk`` divided by two outside the block,
                                       rising edges aligned with ``clk``
================ ========== ========== =========================================

The two clocks are separate ports with a fixed phase, so they are timed
together as related clocks and no synchronizer lies between them. A path
between the two is timed over one ``clk`` period. The integration allows up to
100 ps of skew between the two clock ports, and the block adds it to the
uncertainty of these paths.

================================= =========== ==========
paths                             setup       hold
================================= =========== ==========
within ``clk`` or ``reg_clk``     0.25 ns     0.05 ns
between ``clk`` and ``reg_clk``   0.35 ns     0.15 ns
================================= =========== ==========

Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the
slow and the fast corner.

The clock tree has one root on ``clk``, entering on the south edge below the
spine, and one on ``reg_clk``, entering on the west edge beside the register
port. The tree builder makes separate trees for the clock gates and the
registers of ``clk`` and joins them at the port, so a buffer at the port is
added after the tree as its single root. The two clocks are related and
timed as synchronous, but each tree is balanced alone, and the ``reg_clk``
sinks came out about 2.3 ns earlier than the ``clk`` registers at the slow
corner. Delay cells (``sg13g2_dlygate4sd3_1``) at the ``reg_clk`` root are
added one at a time until the mean arrivals of the two clocks are within
0.25 ns at the slow or the fast corner, four in the current layout. The 28 SRAM clock pins (two on each window bank, one on each far macro)
are leaves of the ``clk`` tree, balanced with the flops and not gated. The
memory enable already idles a macro. After the 6.56 ns access only
8.47 - 0.25 - 6.56 = 1.66 ns remain for the DOUT wire and the capture setup,
about 1 ns after OCV, so a late SRAM clock cannot be absorbed. The tree is
built with clusters of 8 sinks and buffers at most 300 um apart, which keeps
about ten buffers between the port and the far corners of the 3.1 mm core.
The builder stops dividing a branch at eight sinks, however far apart they
lie, so after the tree is built the clock pins of every tree net longer than
250 um are grouped within 150 um, and each group away from the driver gets a
buffer of its own. Nets above the fanout limit are split the same way. Port budgets
are measured from the mean arrival of the built tree, so the constraints are
read again after the tree is built and timing is repaired against them.

The project's clock tree check (``make check-clock``) holds each clock to one
root buffer, every tree net to at most 8 loads (antenna diodes aside), and at
the slow corner the mean insertion delay to at most 2.5 ns, the skew over all
register and SRAM clock pins to at most 0.5 ns and each SRAM clock pin to
within 0.30 ns of the register mean.

Clock gating uses ``sg13g2_slgcp_1`` behind ``ibc_clock_gate`` for every
register group that has an enable. The pass-through stages have no enable and
are not gated.

Domain crossings
~~~~~~~~~~~~~~~~

The two domains exchange only levels. Events, error flags and counters are
kept in ``clk`` flops and read directly by ``ibc_regs``, because a one-cycle
pulse would be missed by every second ``clk`` edge. ``PIC_SIZE`` is held in
``reg_clk`` flops and sampled by the core at START.

START and CLEAR_ERRORS pass as a level that is high for one ``reg_clk`` cycle,
and the ``clk`` domain acts on its rising edge, which a history flop detects.
The level spans two ``clk`` edges, and the edge detection makes it act once. A
reset of either domain alone starts no action, because the level only falls in
a register-domain reset and stays low through a core reset.

Port timing
~~~~~~~~~~~

Every output is driven from a register at the block edge, and every data and
valid input is captured there. Each budget applies to every port of its
interface in both directions, so a ready output gets the same output delay as
its data gets input delay. The minimum input delay is 0 ns.

============================ ============== ====== ==========================
interface                    prefix         edge   external delay
============================ ============== ====== ==========================
commands                     ``cmd_``       west   3.4 ns
residuals                    ``res_``       west   3.8 ns
register port (``reg_clk``)  ``s_axi_``     west   6.78 ns (40% of 16.94 ns)
far fill                     ``fill_``      east   4.6 ns
fill requests                ``fillreq_``   east   4.2 ns
picture stream               ``pic_``       east   4.2 ns
in-loop filter               ``ilf_``       north  3.4 ns
pass-through input           ``pt_in_``     south  4.2 ns
pass-through output          ``pt_out_``    north  4.2 ns
============================ ============== ====== ==========================

A ready input drives only the two-entry skid register of its port and, on
``pic_`` and ``ilf_``, the flops that record a CTU or picture end. That leaves
about 4 ns for the path after a 4.2 ns input delay. A flopped ready would
either drop or repeat a beat. On the register port ``s_axi_rready`` and
``s_axi_bready`` drive the response valid flops directly.

In functional mode the scan ports carry no traffic. They are given half the
core period so that no endpoint of the stitched chains is left unconstrained.
``rst_n`` and ``reg_rst_n`` reach only the first stage of their synchronizers.
That wire is bounded to 4.0 ns, and no hold check applies to it because no
clock launches the resets.

Resets
------

Both resets are synchronized by two flops in their own domain
(``ibc_reset_sync``), on assertion and on release. Every flop of a domain is
reset from its synchronizer, so it changes only just after its own clock edge.
A path that crosses between the domains stays a timed synchronous path through
a reset, and recovery and removal are timed like any other path. In
``scan_mode`` the synchronizers are bypassed.

A reset of either domain alone is allowed at any time.

================ ===============================================================
reset            effect
================ ===============================================================
``rst_n``        empties every queue, the pipeline, the scoreboard, the request
                 log and the batches, clears the picture state, the status
                 flags and the counters, and drops every valid and ready of
                 the core interfaces
``reg_rst_n``    returns ``PIC_SIZE`` to its reset value and drops the AXI
                 handshakes
================ ===============================================================

The registers keep their values through ``rst_n``. ``reg_rst_n`` alone leaves
the picture in progress alone, because the core samples its configuration only
at START. The pass-through stages have no reset, so the bus keeps flowing
through a core reset. SRAM contents are not reset. The scoreboard and the batch
state are, so no stale word is used as a valid reference.

The parser, the inverse transform, the reference fetch block and the stream
consumers are reset with ``rst_n``, and the AXI manager with ``reg_rst_n``.
These are integration requirements.

Test modes
----------

The block has two modes, functional (``func``) and scan shift (``shift``). Every
flop is on one of eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). The
flops become scan flops at the floorplan, before the power grid is built, and
the chains are stitched after global placement. The core is cut into eight
vertical strips, the flops are ordered strip by strip and by height, in
alternate directions, and the list is cut into eight chains of equal length.
The ``reg_clk`` flops come first in that order, so a chain changes domain at
most once, from ``reg_clk`` to ``clk``, and does so through a lockup latch. A
chain never ends on a reset synchronizer flop. The RTL ties each ``scan_out``
low, and the stitching replaces the tie with a buffer from the last flop of the
chain.

The reduced outline keeps the base's chains. Its flow reads the chains of the
base's placed database in order (``scripts/scan_order.py``) and stitches the
same flops in the same order before its one global placement, so that every
scan input comes from the same cell as in the base.

In ``scan_mode`` the reset synchronizers are bypassed and the reset inputs act
directly. The clock gates take their test enable from ``scan_en``, so every
gate is open during shift. The SRAM BIST ports are tied inactive and the
``*_DLY`` pins high in the wrappers.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and
``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``.

================== ============== ==============================================
layer              direction      use
================== ============== ==============================================
Metal1             horizontal     follow-pins on the standard-cell rows, 0.44 um
Metal5             horizontal     straps over every SRAM only, 1.8 um wide at a
                                  pitch of 20 um, joined to its Metal4 supply
                                  pins
TopMetal1          vertical       straps 4.0 um wide at a pitch of 75.6 um,
                                  which are the supply pins of the block
TopMetal2          none           the chip's, not used by the block
================== ============== ==============================================

The Metal1 rails reach the TopMetal1 straps through via stacks where the straps
cross them. This departs from the plan, which had horizontal Metal5 straps
across the whole core between the rails and TopMetal1. The grid generator
joins each layer only to the next layer of the grid, and horizontal Metal5
straps run parallel to the horizontal rails without crossing them. Every rail
was left unconnected and the grid step stopped (PDN-0179). Metal5 is therefore
used only over the SRAMs, whose Metal4 supply pins run upright under it, and
it joins them to TopMetal1.

The chip feeds the TopMetal1 straps where its own TopMetal2 straps cross them.
The IR analysis places a feed point every 150 um along each TopMetal1 strap.
The target of 3% static drop on each rail counts from the chip's pads to the
cells, because the drops of the chip's grid and of the block add. The block
takes 1% of the supply, from the feed points to its cells, and the chip's grid
takes 2%, from the pads to the feed points. The block's sign-off holds its
drop to 1% (a goal on ``ir_drop_pct`` in ``signoff/lubeck_ibc.toml``).

Run signoff-2 measured a static drop of 0.149% on VDD and 0.146% on VSS. The
worst drop lies on the standard-cell rails at the south edge, near the
pass-through inputs and about 70 um below the lowest feed points, with
1.784 mV on VDD and 1.748 mV on VSS. The rails carry it because they reach
TopMetal1 only through the via stacks under its straps. No SRAM supply pin
drops more than 0.053 mV. These figures come from the voltage maps of the run
(``make review-ir``, *Lubeck-IBC design review*, row A11). Signals use Metal1
to Metal5.

Floorplan
---------

The floorplan follows the data flow. Fetch and write wiring converges on the
alignment and reconstruction logic, so that logic sits in a spine between two
columns of window banks. The 272-bit pass-through bus runs in a macro-free zone
on the west side, away from the spine. Coordinates are in micrometres from the
lower left corner of the core.

Core size
~~~~~~~~~

The core is held at the outline fixed at the RTL freeze: 6,408 sites by 581
rows, 3,075.84 by 2,196.18 um, in a base die of 3,091.20 by 2,211.30 um
(6,835,571 um2, within the die goal of 6,840,000 um2). That outline was sized
from the netlist of the freeze at 47% utilization and a ratio of 1.4,
counting standard cells and macros over the core. The table gives the
estimate from the first synthesis. The current netlist fills 47.31% of the
core (1,104,667 um2 of cells as placed and 2,091,201 um2 of macros), and the
floorplan check holds the utilization within one point of 47%.

================================= =================================== ==================
quantity                          derivation                          value
================================= =================================== ==================
window bank                       LEF size 685.49 x 219.77            0.1507 mm2
far macro                         LEF size 596.48 x 118.78            0.0708 mm2
macro area                        12 banks and 4 far macros           2.091 mm2
standard cells                    first synthesis, with buffers       0.934 mm2
core area A                       (macros + cells) / 0.47             6.44 mm2
core width W                      square root of 1.4 x A              3,001 um
core height H                     A / W                               2,143 um
================================= =================================== ==================

The first synthesis reports 3,050,955 um2 at a depth of 12, of which
2,117,354 um2 are the macros by their Liberty area, which leaves 933,601 um2 of
standard cells. The floorplan script counts the macros by their LEF outline and
the netlist as it will be placed. It leaves out the synthesis buffers, which
are removed after the floorplan, counts each tie cell once per load, and counts
every flop at the area of its scan version. The flow snaps the width to whole
sites (0.48 um) and the height to whole rows (3.78 um).

Zones
~~~~~

============= ===================== ============================================
zone          x at W = 3,075.84 um  contents
============= ===================== ============================================
west          0 to 475.8            command unit front end, residual FIFO,
                                    registers, pass-through channel
left column   475.8 to 1,171.3      the six upper-half banks
spine         1,171.3 to 1,613.9    issue stage, alignment, reconstruction,
                                    output buffer
right column  1,613.9 to 2,309.4    the six lower-half banks
east          2,309.4 to W          corridor for the far, fill and
                                    picture-stream logic, then the far macros
============= ===================== ============================================

A column is the LEF width of a bank plus a 5 um halo on each side, 695.49 um.
The east zone is the LEF width of a far macro with its halos plus a 160 um
corridor on its west side, 766.48 um. The west zone and the spine share the
rest of the core width as 430 : 400, so every edge moves with the width that
synthesis sets. The table gives the edges at the core width of the final
netlist. The flow stops when less than 600 um are left for the west zone and
the spine, so the core must be at least 2,757.46 um wide.

The far macros stand against the east edge of the core, and the corridor holds
the fill input, the far reader, the read queues and the picture-stream logic.
The corridor is also the only way north and south past the far stack. With the
far macros centred in the zone and a 40 um strip for the logic, the stack and
the right column left 20 to 25 um on each side, and the first two global routes
did not converge (runs route-0 and route-1).

Bank pairs
~~~~~~~~~~

A pair is the even and the odd bank of one component and half, facing an 80 um
channel. The signal pins of both macros lie on their south edge in R0, so the
upper bank (odd) is placed in R0 and the lower bank (even) in MX. Both sets of
pins then face the channel, which holds the capture registers, the write
registers and the shift. The channel's spine end feeds the spine at the height
of its component. The channels are open to placement without a density limit,
because the detailed placer treats a partial blockage as a full one and then
cannot legalize the cells that global placement put there. The gaps between
pairs are fully blocked.

Each column holds three pairs stacked from y = 60, Cr at the bottom, Y in the
middle and Cb on top, 20 um apart back to back. Every macro position is snapped
up to the row grid, which gives the positions below for any core size.

================= ===================== ======================================
pair              y                     channel
================= ===================== ======================================
Cr                60.48 to 582.65       280.25 to 362.88
Y                 604.80 to 1,126.97    824.57 to 907.20
Cb                1,149.12 to 1,671.29  1,368.89 to 1,451.52
================= ===================== ======================================

After snapping the channels are 82.63 um and the gaps 22.15 um. Macros are
placed by query from these rules, in R0 and MX only.

The far macros pair up by half. The low macros of both pairs face the lower
channel (p0 in MX, p1 in R0), and the high macros face the upper channel, 20 um
above. Both macros of a channel take the same half of the fill beat and feed
the same half of the read select, so those wires cross the channel and never
the stack. The nets that run from one channel to the other, through the
corridor, are the address, enable and write of each pair and the odd group of
a packed 4:2:0 luma word, which is written from ``fill_data[31:0]`` into the
high macros and read from them into the luma read queue, 32 write and 32 read
nets. The luma queue entries hold their 32 luma bits, 768 flops in the
queues. The far channels are 100 um wide,
and the stack is centred on the middle of the Y pairs. After snapping it runs
from y = 521.85 to 1,218.76 um, with channels of 100.25 um and a gap of
21.29 um. A far macro is
118.78 um tall, so a mirrored one placed on a row would have its pins 0.08 to
0.34 um past a Metal3 track, out of reach of the router's grid. The mirrored
far macros are therefore raised 0.21 um off the row grid, which centres their
pins on a track. Fill beats reach the corridor over the far macros on Metal5,
and the far read data leave the corridor westward across the right column.

The issue stage sits in the spine at the height of the Y pairs. The enable pins
of a bank lie near the middle of its length, about 343 um from its west end,
so the farthest enable pins (the Cr and Cb pairs) are about 580 um across and
545 um up or down from the spine centre, about 1.1 mm in all.

North strip
~~~~~~~~~~~

The top 12% of the core height holds no macro. At the estimate of H that is
257 um, from y = 1,886 to 2,143. The macro field ends at 1,671.29. The flow
stops if the field with its last 20 um gap reaches into the strip, so the core
must be at least 1,922 um high. At the estimate each of the three channels of
a column can still widen by about 60 um if the first global route shows
overflow at their mouths.

Pins
~~~~

West and east pins lie below the north edge of the reduced outline, so they do
not move when it is cut. North and south pins are placed on Metal2 and Metal4,
west and east pins on Metal3 and Metal5.

======= ================================================= ======================
edge    ports, from south to north or from west to east   position
======= ================================================= ======================
west    ``scan_in``, ``scan_en``, ``scan_mode``,          y below 0.88 H
        ``rst_n``, ``res_``, ``cmd_``, ``reg_rst_n``,
        ``reg_clk``, ``s_axi_``, ``scan_out``
east    ``fill_``, ``fillreq_``, ``pic_``                 y below 0.88 H
south   ``pt_in_``                                        x = 40 to 340
south   ``clk``                                           middle of the spine
north   ``pt_out_``                                       x = 40 to 340
north   ``ilf_``                                          x = 450 to 1,050
======= ================================================= ======================

The west edge carries 299 pins and the east edge 246, a few micrometres apart.
On the east edge the far macros stand against the core edge, where a port
would have no room for its first cell. Each half of the fill beat enters at
the height of the far channel whose macros take it: ``fill_valid``,
``fill_ready`` and ``fill_data[47:0]`` across the lower channel (y = 648 to
734 um) and ``fill_data[95:48]`` across the upper one (y = 1,007 to
1,093 um). The ``fillreq_`` ports lie above the stack from 67% to 70% of the
reduced height and the ``pic_`` ports from 72% to 97%. With the fill ports
below the stack, the fill data climbed over the low far macros and global
routing overflowed there (run route-4).
The 272 pass-through pins of each end fit in 300 um at a pitch of 1.1 um.

The pass-through bus runs straight north in the west zone, which keeps the
spine free for the fetch and write wiring. Its two register stages cut it into
three wires of about equal length, about 714 um each at the estimate of H.
``flow/passthru_regions.tcl`` lays out the 272 flops of each stage in rows over
the pins (x = 40 to 340), the first stage at a third and the second at two
thirds of the core height, and locks them before global placement. The rows
start about 60 um below that height, and every other row and two sites
between flops are left free for ties and buffers. Fences around the two
stages were tried first and made the global placer diverge (GPL-0305).

Outline change
--------------

The reduced variant (``reduced``) gives the north strip to the in-loop filter.
Its core is the base core less the strip, and its utilization rises from 47% to
0.47 / 0.88, about 53%. The netlist is the base netlist, unchanged. The macros
keep their positions and orientations, and the standard cells are placed and
routed again.

Every west, south and east pin keeps its layer and position. Every north pin
keeps its order, layer and x position and moves straight down by the strip
height to the new north edge. A pin comparison of the reduced database against
the base database must show exactly that for every pin. The reduced outline is
the one that tapes out, and it is signed off under the same limits as the base.

The global routes of both outlines after the clock tree derate Metal2 to
Metal5 by 0.45, 0.40, 0.10 and 0.10 (``flow/reduced_global_route.tcl`` and
``flow/base_global_route.tcl``); the ECO stages' incremental routes keep the
0.65, 0.50, 0.15 and 0.15 of ``flow/global_route.tcl``. With the heavier
figures after the clock tree, the reduced route sent far-buffer nets round
the far stack and the base route at the outline fixed at the freeze did not
converge (``runs/far_queue_place.rst``, ``runs/make_signoff_8.rst``).

Antenna diodes at the macros
----------------------------

The flow's antenna repair and sign-off's antenna check count the metal that a
net adds to a macro input against the gate area in the macro's LEF, but not
the macro's own wiring, which takes up to 41% of the limit of 200 on an SRAM
input, and not the macro's output drivers. Every SRAM input that a logic
cell drives therefore carries an ``sg13g2_antennanp`` diode beside the pin,
and every cell input that an SRAM output drives carries one beside its cell
(``flow/macro_diodes.tcl``). The diodes are placed before global routing, so
that the router joins them to the pins in the lowest metal, and again after
each ECO edit for the nets that a new buffer makes. Inputs tied by a tie
cell carry none: the tie cell's output diffusion joins the net in Metal1.

The layout is judged by the kit's antenna rule deck, changed so that a
driver or diode counts only from the metal that joins it, on the final GDS
with the macros' own metal (``make antenna-strict``), which ``make signoff``
runs on both outlines beside the sign-off.

Verification status
-------------------

The RTL was frozen at the state of commit a0753a3. A change of the RTL after
the freeze needs a reason from a report, a review or a failing test, recorded
with the change, and CI runs coverage along with the testbench and the
mutants. Three changes were made:

* Commit 069096a, for the design review's row A2: each window bank is read
  only for a word that the step takes from the window (section Pipeline,
  F0). ``make review-collision`` finds no read and write of one word at one
  edge.
* Commits c241246, 31ce07a and 9b5cdb9, for two figures that the RTL before
  them missed: far rows ran at 80% of the peak rate, because a read queue of
  4 groups could not cover its own five-cycle loop, and 4:2:0 workload draws
  with many small units and odd vectors exceeded 1,400 cycles per CTU on the
  far buffer's port. The far-rate run and the dense 4:2:0 workload pictures
  of section Throughput fail on the RTL before these changes and pass on it.
* Commit fc321fa, for a 4:2:0 IBC unit whose chroma was read before the
  units it references were reconstructed, when the chroma reader stood 16
  units ahead of the luma front: units are now ordered by their ages
  (section Chroma reader). The testbench's chroma420 test runs two cases of
  this kind with residual words in bursts (``chroma_ahead_units`` and
  ``chroma_ahead_ctu``). It fails on the RTL before the change, at
  ``chroma_ahead_units`` in both of sign-off's runs of the test, and passes
  on it. ``make chroma-ages`` builds the testbench with the bound of the
  ages asserted.

The outline stays the one fixed at the freeze (section Core size).

The last release is Release 1.2 (RTL of 9b5cdb9, flow of bdf374c), built
in run make-signoff-8 and recorded in ``runs/release.rst``. Its layouts
carry the chroma reader fault mended in fc321fa, have no antenna diodes at
the SRAM pins, and the reduced one has an SRAM input net over the antenna
limit in the GDS (section Antenna diodes at the macros). Run build-order-1
built both outlines at the RTL of fc321fa with the flow of 6a701c6
(``runs/chroma_order.rst``); the release bars were not run on its
databases.

================================== ======================== ========================
check                              base (signoff-16)        reduced
                                                            (signoff-reduced-12)
================================== ======================== ========================
testbench                          pass, worst workload     pass, the same
                                   picture 1,316 cycles
                                   per CTU
order ages, ``make chroma-ages``   below 24 (at most 17)    the same RTL
gate-level runs                    pass on the synthesized  pass
                                   and the final netlist
coverage                           99.4% of lines, 99.0%    the same
                                   of branches
mutants                            30 of 30, 18 of 20       the same
equivalence, structure, crossings  pass                     pass
frozen logic, ports, pin order     -                        pass
setup at slow                      +0.145 ns                +0.032 ns
hold at fast                       +0.014 ns                +0.031 ns
port registers near the mean       0.343 ns                 0.424 ns
IR drop                            0.116%                   0.174%
LVS, DRC                           pass                     pass
routing check                      pass                     pass
antennas in the GDS, strict deck   no ratio over 220, none  no marker
                                   on an SRAM net
die                                6,835,571 um2            6,017,639 um2
================================== ======================== ========================

The project's own clock tree targets are missed on both outlines (insertion
delay, skew and SRAM clock offset; ``signoff/pending``, row clock_tree).
