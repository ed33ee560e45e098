Lubeck-IBC specification
========================

Lubeck-IBC is the intra-block-copy compensator of an HEVC screen-content
decoder. It forms the prediction of every IBC prediction unit, inverts the
adaptive colour transform on 4:4:4 residuals, adds prediction and residual and
clips the result. The block is one flat hardened macro in IHP SG13G2 with about
30,000 standard cells and 16 SRAM macros, closed at 118 MHz at the slow corner.
It serves 2560 by 1600 pictures at 60 Hz, 8 bits per sample, in 4:4:4 and 4:2:0.

Every coding block of a CTU passes through the block in decoding order. A
coding block that does not use IBC arrives as a direct command, and its
finished samples come through the residual port with a prediction of zero and
no colour transform. The window and the picture stream therefore hold every
sample of the picture. Ports, registers, the walk order, the word formats and
the arithmetic are those of *Lubeck-IBC interface*.

Data flow
---------

The parser sends commands (``cmd_``) that describe each coding unit with its
prediction units, their block vectors and its transform split. The command unit
queues them, tracks the CTU position and walks every coding unit in the order
in which the inverse transform finishes residuals. One processing step is one
four-pixel row of all three components. At one step per cycle a 64 by 64 CTU
takes 1,024 cycles, which is the peak rate.

For each step the command unit issues one fetch. Prediction samples come from
two buffers. The window holds the unfiltered current CTU and the CTU to its
left. The far buffer holds samples outside the window, which the reference
fetch block returns on request (``fillreq_``, ``fill_``) from the picture
already written to memory. The alignment unit merges the groups read from both
buffers, shifts them into place and, in 4:2:0, runs the chroma interpolation
filter. The reconstruction unit takes the matching residual word from the
residual FIFO, inverts the colour transform, adds the prediction and clips.
Each result is written back into the window and placed in the output buffer,
which the picture stream (``pic_``) and the in-loop filter port (``ilf_``)
drain separately.

The 272-bit pass-through bus (``pt_in_``, ``pt_out_``) shares only the clock and
the floorplan with the rest of the design. It crosses the block from the south
edge to the north edge through two register stages.

Units
-----

The wrappers are the only modules that instantiate kit cells or macros.

================== ============================================================
module             function
================== ============================================================
``lubeck_ibc``     top level, port registers and unit interconnect
``ibc_cmd``        accepts commands, tracks the CTU position, walks the
                   transform units, chooses the source of every group, holds
                   the in-flight scoreboard, forms far batches, issues fill
                   requests and checks references
``ibc_window``     twelve window banks with the read capture and write
                   registers of each bank pair
``ibc_far``        four far macros as two pairs, with the fill write side and
                   the read capture
``ibc_align``      merges window and far groups, picks four of eight samples
                   per component (five for 4:2:0 chroma) and runs the chroma
                   filter horizontally and vertically in 4:2:0
``ibc_res_fifo``   flop FIFO of ``RES_FIFO_DEPTH`` residual words
``ibc_recon``      inverse colour transform, addition, clipping, window write
                   data and the output buffer that feeds ``pic_`` and ``ilf_``
``ibc_passthru``   two plain register stages of the pass-through bus
``ibc_regs``       AXI4-Lite slave on ``reg_clk``, holds ``PIC_SIZE`` and reads
                   status, flags and counters from ``clk`` flops
``ibc_skid``       two-entry skid register behind every output whose ready is
                   an input
``ibc_sram_2p``    wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
``ibc_sram_1p``    wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
``ibc_clock_gate`` wrapper of ``sg13g2_slgcp_1``
``ibc_reset_sync`` two-flop reset synchronizer with its scan bypass
================== ============================================================

``RES_FIFO_DEPTH`` is the sizing parameter of the block. It is 12, and any
depth from 8 to 16 meets the specification.

Pipeline
--------

A row issued in cycle n passes through the stages below. A row is one step of
all three components.

===== ======= ================================================================
stage cycle   work
===== ======= ================================================================
F0    n       bank addresses, in-flight compare, read and memory enables of
              two banks per component, far read address
F1    n + 1   SRAM access (6.56 ns at the slow corner) into capture registers
              beside the DOUT pins
F2    n + 2   half and source select, shift, four of eight samples per
              component (five for 4:2:0 chroma)
F3    n + 3   chroma horizontal filter, or delay
F4    n + 4   chroma vertical filter, or delay, while the residual word leaves
              the FIFO and is inverse transformed
F5    n + 5   addition, clipping, result register
W1    n + 6   result in the write registers beside each bank pair and in the
              output buffer
W2    n + 7   SRAM write at the end of the cycle
===== ======= ================================================================

Two loops close through this pipeline, and neither can take another stage.

The stall loop is one cycle long. The in-flight compare in F0 gates the read and
memory enables of the same cycle, and a stalled fetch is compared again in the
next cycle. The compare inputs come from registers, so about 3 ns of the
8.22 ns left after the setup uncertainty remain as margin with the issue stage
placed as the floorplan gives.

The write-to-read loop is three cycles long. A sample leaves the adder at the
end of cycle n + 5 and is written at the end of cycle n + 7, so a fetch issued
in cycle n + 8 reads it. That is three cycles after the adder, against the
specification's budget of seven.

Once a row is issued it never stops (see Backpressure). The read, capture and
write timing of every SRAM is therefore fixed.

Window
------

The window has twelve ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks. A bank word is
four samples of one component. The bank index is (component, parity of the
four-pixel group, half), where the upper half holds CTU rows 0 to 31 and the
lower half rows 32 to 63. A bank holds 32 rows by 16 groups of a 128-column
window. Port A reads and port B writes.

The window wraps at the CTU boundary. For a luma sample at picture position
(x, y) the addressing is:

===================== =========================================
quantity              value
===================== =========================================
window group g        (x mod 128) / 4, 0 to 31
parity                g mod 2
bank column           g / 2, 0 to 15
half                  (y mod 64) / 32
bank row              y mod 32
address               16 x bank row + bank column
===================== =========================================

The current CTU and the CTU to its left therefore occupy alternate 64-column
parts of the window. As reconstruction proceeds, the current CTU overwrites
the CTU two to its left, which is never read from the window. In 4:4:4 all
three components use the luma address.

In 4:2:0 the chroma banks hold the 64 by 32 chroma window and are a quarter
full. The chroma sample at (u, v) uses group (u mod 64) / 4, half
(v mod 32) / 16 and bank row v mod 16, with the same parity, column and address
rules. A step writes two chroma samples per component, which is half a word, so
chroma writes use the bit mask.

A step reads two adjacent groups, one from each parity bank, of one row in
every component. Any horizontal alignment of the vector is then served in one
cycle. In 4:2:0 the two chroma outputs of a step with a half-sample vector need
five source samples, and the alignment unit passes five of the eight. The four
source rows of a filtered chroma row can lie in both halves, so chroma reads
run on their own row counter and half select, ahead of luma. The chroma banks
offer twice the read rate that 4:2:0 chroma needs, which pays for the extra
rows.

Far buffer
----------

The far buffer has four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros. Two macros
side by side form a pair that holds 256 groups of 96 bits, which is one group
of all three components and one fill beat. One pair is filled while the other
is read. The macros are single-port, so no pair is written and read in the same
cycle.

The command unit gathers the far groups of queued units into batches of at most
256 groups, stored in walk order. A batch ends at a row segment boundary, so a
unit with more far groups than one pair holds spans several batches. For every
reference row segment of a batch the command unit sends one fill request into
the pair that is not being read. The beats are written at consecutive
addresses in arrival order. This is walk order, because the fetch block answers
requests in order with groups in ascending x. In 4:2:0 luma and chroma segments
are separate requests (``fillreq_chroma``) into the same pair.

The look-ahead sends the requests of a batch at least the fill latency before
its pair is needed. At most two batches are outstanding, the one being read and
the one being filled. A pair is read only after its batch is closed and every
beat of it has arrived, and a fetch row with far groups is not issued before
that.

The far path reads one group a cycle. In raster order the second group of a
step is kept for the next step, so a far row of w pixels costs at most w/4 + 1
reads and the far path runs at w/(w + 4) of the peak rate.

Walk order and source selection
-------------------------------

The walk order is defined in *Lubeck-IBC interface*, section Walk order and
residual words. Transform units are taken in z-scan order and each one row by
row in four-pixel steps, and each step takes the vector of the prediction unit
that contains it.

The source is chosen for every group of a step. A group in the current CTU row
that lies in the current CTU, or in the CTU to its left when that CTU exists,
is read from the window and protected by the in-flight compare. Every other
group comes from the far buffer. A far group therefore lies in the CTU row
above or at least two CTUs to the left. In 4:2:0 the choice is made for luma
and chroma groups separately. A step can take one group from each source, and
the alignment unit merges them.

In-flight compare
-----------------

The scoreboard holds the window address of the group that each row writes, for
every row issued and not yet past its write edge. That is at most eight
entries. In 4:2:0 an entry also holds the chroma address when its row is even.
A fetch is stalled in F0 while any window group that it reads, luma or chroma,
has the address of an entry in the same plane. Far groups are not compared,
because their CTUs are complete before any fill request for them is sent.

The compare carries no CTU tag. The CTU two to the left of the current one is
never read from the window, so a match with a row of another CTU can only occur
across the start of a CTU row. It then costs a short stall and never a wrong
read.

Fill guard and batches
----------------------

A fill request is sent only when every CTU that its row segment touches has
had every step accepted on ``pic_``. The look-ahead can reach past a CTU
boundary while the tail of an earlier CTU is still in the output buffer, and
memory holds a sample only after it has been accepted. The memory fabric orders
each fill request after every ``pic_`` write accepted before it. This is an
integration requirement, stated in *Lubeck-IBC integration notes*.

A batch is closed before the first unit whose far reference touches a CTU not
yet fully accepted on ``pic_``. A closed batch can be read, so that unit starts
the next batch. Without this rule a far unit of CTU 5 and a far unit of CTU 7
that references CTU 5 can share one batch. The request of the second unit then
waits for CTU 5 to be accepted, CTU 5 waits for its own far unit, and that unit
waits for the batch to be complete, so the block deadlocks. With the rule, a
batch depends only on CTUs that the batches before it complete.

A batch is also closed when its next row segment would not fit in the pair, and
when the issue reaches its first row while it is still open. The walk then
never waits for a batch that could still grow.

Backpressure
------------

A fetch row is issued only while all of the following hold:

* the residual FIFO holds a word for it and for every row already in flight,
* the output buffer has room for it and for every row in flight,
* every far group that it needs has arrived,
* the in-flight compare finds no match.

Backpressure therefore never reaches a pipeline enable through a combinational
path. The output buffer holds eight rows, six for the rows between issue and
the buffer and two for its drain, so a row can be issued every cycle while both
ports are ready. Either port can fall behind the other by up to the depth of the
buffer, and a port that stops fills the buffer and then holds the issue.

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

Far rows run at about 80% of the peak rate and 4:2:0 chroma lead rows cost
about 5%. With 20 cycles a CTU of fixed overhead, the estimate is
1,024 x (0.25 + 0.55 x 1.05 + 0.20 x 1.25) + 20, about 1,120 cycles a CTU,
against the specification's limit of 1,400. The estimate leaves out fill
stalls.

The cycle model (``model/cycle_model.py``) runs the same workload with the fill
latency and counts the fill stalls that the estimate leaves out. The far
batching is changed if the model misses the limit. The testbench's workload run
(``+test=workload``) measures the RTL. For each format it counts the cycles from
the acceptance of the first command of the picture to the acceptance of the
last step on both output ports, divided by the number of CTUs, and prints
``FIGURE ctu_cycles N`` with the larger of the two means. The same run writes
the switching activity for the power and IR analysis.

Errors
------

The reference checks and the error flags are defined in *Lubeck-IBC interface*,
section Reference checks. The command unit checks each prediction unit when it
accepts the PU command.

A prediction unit in error is walked like any other, but every group is read
from the window at the address that the wrap gives. It sends no fill request
and takes no part in a batch, so neither the fill guard nor the batch rule can
hold it. The in-flight compare still applies and delays it by at most seven
cycles. The block therefore never stalls on an error.

A command dropped with ``ERR_COMMAND`` consumes no residual words. The residual
words that the inverse transform sends for the dropped coding unit are then
paired with the following steps, and the residual stream stays out of step
until the next core reset.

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
port. The 28 SRAM clock pins (two on each window bank, one on each far macro)
are leaves of the ``clk`` tree, balanced with the flops and not gated. The
memory enable already idles a macro. After the 6.56 ns access only
8.47 - 0.25 - 6.56 = 1.66 ns remain for the DOUT wire and the capture setup,
about 1 ns after OCV, so a late SRAM clock cannot be absorbed.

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
and the ``clk`` domain acts on its rising edge. The level spans two ``clk``
edges, and the edge detection makes it act once. A reset of either domain
alone starts no action, because the level only falls in a register-domain reset
and stays low through a core reset.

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

A ready input drives only the load enable of the two-entry skid register of its
port, which leaves about 4 ns for that path after a 4.2 ns input delay. A
flopped ready would either drop or repeat a beat. On the register port ``s_axi_rready``
and ``s_axi_bready`` drive the response valid flops directly.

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
``rst_n``        empties every queue, the pipeline, the scoreboard and the
                 batches, clears the picture state, the status flags and the
                 counters, and drops every valid and ready of the core
                 interfaces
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
longest chain is at most 10% longer than the shortest. The chains are stitched
after placement, in placement order. The ``reg_clk`` flops are placed at the
head of their chains, so a chain changes domain at most once, from ``reg_clk``
to ``clk``, and does so through a lockup latch.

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
Metal1             horizontal     follow-pins on the standard-cell rows
Metal5             horizontal     straps across the core, over every SRAM,
                                  joined to its Metal4 supply pins
TopMetal1          vertical       straps, which are the supply pins of the block
TopMetal2          none           the chip's, not used by the block
================== ============== ==============================================

The chip feeds the TopMetal1 straps where its own TopMetal2 straps cross them.
The IR analysis places a feed point every 150 um along each TopMetal1 strap.
Static drop from those points stays within 3% of the supply on each rail, and
the drop of the chip grid above them is counted in the chip's share. Signals
use Metal1 to Metal5.

Floorplan
---------

The floorplan follows the data flow. Fetch and write wiring converges on the
alignment and reconstruction logic, so that logic sits in a spine between two
columns of window banks. The 272-bit pass-through bus runs in a macro-free zone
on the west side, away from the spine. Coordinates are in micrometres from the
lower left corner of the core.

Core size
~~~~~~~~~

The core is sized from the first synthesis at 47% utilization and a ratio of
1.4, counting standard cells and macros over the core.

================================= =================================== ==========================
quantity                          derivation                          value
================================= =================================== ==========================
window bank                       LEF size 685.49 x 219.77            0.1507 mm2
far macro                         LEF size 596.48 x 118.78            0.0708 mm2
macro area                        12 banks and 4 far macros           2.091 mm2
standard cells                    first synthesis                     0.65 mm2 (plan's estimate)
core area                         (macros + cells) / 0.47             5.83 mm2 (plan's estimate)
core width W                      square root of 1.4 x core area      2,870 um (plan's estimate)
core height H                     W / 1.4                             2,050 um (plan's estimate)
================================= =================================== ==========================

The plan's estimate rounds the width and height up, which gives 46.6%. The
flow snaps both to whole rows (3.78 um) and sites (0.48 um).

Zones
~~~~~

============= ===================== ============================================
zone          x                     contents
============= ===================== ============================================
west          0 to 429.72           command unit front end, residual FIFO,
                                    registers, pass-through channel
left column   429.72 to 1,125.21    the six upper-half banks
spine         1,125.21 to 1,524.94  issue stage, alignment, reconstruction,
                                    output buffer
right column  1,524.94 to 2,220.43  the six lower-half banks
east          2,220.43 to W         far pairs, fill and picture-stream logic
============= ===================== ============================================

A column is the LEF width of a bank plus a 5 um halo on each side, 695.49 um.
The west zone, the spine and the east zone share the rest of the core width in
the ratio 430 : 400 : 650, so every edge moves with the width that synthesis
sets. The figures above are for the plan's estimate of 2,870 um. The east zone
must hold a far macro with its halos, 606.48 um, so the core must be at least
2,771.89 um wide. At 47% and 1.4 that holds while the standard cells take at
least 0.49 mm2.

Bank pairs
~~~~~~~~~~

A pair is the even and the odd bank of one component and half, facing an 80 um
channel. The signal pins of both macros lie on their south edge in R0, so the
upper bank (odd) is placed in R0 and the lower bank (even) in MX. Both sets of
pins then face the channel, which holds the capture registers, the write
registers and the shift. The channel's spine end feeds the spine at the height
of its component. After the halos 70 um of the channel is placeable, and it is
held to 50% cell density because a full channel overflows global routing at its
mouth. The 20 um gaps between pairs hold no cells.

Each column holds three pairs stacked from y = 60, Cr at the bottom, Y in the
middle and Cb on top, 20 um apart back to back.

================= ===================== ======================================
pair              y                     channel
================= ===================== ======================================
Cr                60 to 579.54          279.77 to 359.77
Y                 599.54 to 1,119.08    819.31 to 899.31
Cb                1,139.08 to 1,658.62  1,358.85 to 1,438.85
================= ===================== ======================================

A pair is 2 x 219.77 + 80 = 519.54 um high, and the field of three pairs with
two gaps is 1,598.62 um. Every macro position is snapped up to the row and site
grid, which moves it by less than one row (3.78 um). Macros are placed by query
from these rules, in R0 and MX only.

The far pairs are stacked the same way in the east zone, centred on the Y
channel at y = 859.31. A far pair is 2 x 118.78 + 80 = 317.56 um high and the
stack of two is 655.12 um, from y = 531.75 to 1,186.87. The far macros are
centred in the east zone, which leaves 26.54 um on each side at the plan's
estimate. Fill beats enter the pair channels from the east edge, and the far
read data leave them toward the Y channel of the right column.

The issue stage sits in the spine at the height of the Y pairs. The enable pins
of a bank lie near the middle of its length, about 343 um from its west end,
so the farthest enable pins (the Cr and Cb pairs) are about 548 um across and
540 um up or down from the spine centre, about 1.1 mm in all.

North strip
~~~~~~~~~~~

The top 12% of the core height holds no macro. At the plan's estimate that is
246 um, from y = 1,804 to 2,050. The field ends at about 1,660, so about 144 um
are left between the field and the north edge of the reduced outline. The pair
channels are widened if the first global route shows overflow at their mouths.
That space lets each of the three channels of a column grow by up to 48 um
without moving the field into the strip.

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
The 272 pass-through pins of each end fit in 300 um at a pitch of 1.1 um.

The pass-through bus runs north in the west zone with one register stage in
each half, the first beside the south pins and the second beside the north
pins. This keeps the spine free for the fetch and write wiring.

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
