Lubeck-IBC interface
====================

Lubeck-IBC has two clocks, eight streaming interfaces and one register port.
Every streaming interface uses a valid/ready handshake on ``clk``. A transfer
happens on a rising edge of ``clk`` where valid and ready are both high. Once a
sender raises valid it holds valid and its data unchanged until the transfer,
and valid never depends on ready. Every output of the block is driven by a
register and every data and valid input is captured in a register at the port.

Clocks and resets
-----------------

========== ===== ========================================================
port       dir   description
========== ===== ========================================================
clk        in    core clock, 118 MHz (8.47 ns)
reg_clk    in    register clock, ``clk`` divided by two outside the block,
                 rising edges aligned with rising edges of ``clk``
rst_n      in    core reset, active low, asynchronous to the block's view
reg_rst_n  in    register reset, active low
scan_en    in    scan shift enable
scan_mode  in    scan test mode, low in functional operation
scan_in    in    8 bits, scan chain inputs
scan_out   out   8 bits, scan chain outputs (low until scan is inserted)
========== ===== ========================================================

Both resets are sampled by a two-stage synchronizer in their own domain, so
that assertion and release both take effect on a clock edge. Logic enters
reset on the second rising edge of its clock after the reset input falls and
leaves it on the second rising edge after the reset input rises. Handshakes
completed in the two cycles between the reset input falling and the logic
entering reset are discarded by the reset. In ``scan_mode`` the synchronizers
are bypassed and the reset inputs act directly.

Commands (``cmd_``, west edge)
------------------------------

============ ===== =======================================
port         dir   description
============ ===== =======================================
cmd_valid    in    command valid
cmd_ready    out   command accepted
cmd_data     in    48 bits, one command
============ ===== =======================================

A picture is a raster of CTUs of 64 by 64 luma samples. Its width and height
are whole numbers of CTUs, set in ``PIC_SIZE``. The parser sends the coding
units of each CTU in decoding (z-scan) order, CTUs in raster order. Each coding
unit is one CU command, followed, for an IBC coding unit, by one PU command
per prediction unit.

CU command, ``cmd_data[47:46] = 0``:

========= ============ ==============================================================
bits      field        meaning
========= ============ ==============================================================
47:46     kind         0
15        last         1 for the last coding unit of its CTU
14        ibc          1 for an IBC coding unit, 0 for a direct coding unit
13        lossless     1 for a lossless coding unit (``cu_transquant_bypass``)
12        act          1 when the residual is in YCgCo space (4:4:4 only). The words
                       of a direct coding unit are converted too.
11:10     tu_depth     transform split depth
9:8       part         0: 2Nx2N, 1: 2NxN (upper and lower halves), 2: Nx2N (left and
                       right halves), 3: reserved. Ignored in a direct coding unit,
                       except 3.
7:6       size         coding unit size, 8 << size luma samples (8 to 64)
5:3       y            vertical position in the CTU, in units of 8 luma samples
2:0       x            horizontal position in the CTU, in units of 8 luma samples
others    reserved     must be 0, ignored
========= ============ ==============================================================

PU command, ``cmd_data[47:46] = 1``:

========= ============ ==============================================================
bits      field        meaning
========= ============ ==============================================================
47:46     kind         1
27:14     bv_y         vertical block vector, signed, in luma samples
13:0      bv_x         horizontal block vector, signed, in luma samples
others    reserved     must be 0, ignored
========= ============ ==============================================================

An IBC coding unit with ``part`` 0 takes one PU command, and with ``part`` 1 or 2
two, the first for the upper or left half. A direct coding unit takes none, its
prediction is zero and its residual words carry its samples, in YCgCo space
when ``act`` is set.

Transform units are squares of size ``min(32, cu_size >> tu_depth)``, but not
below 4. The coding unit is covered by its transform units in z-scan order.

Walk order and residual words (``res_``, west edge)
---------------------------------------------------

============ ===== =======================================
port         dir   description
============ ===== =======================================
res_valid    in    residual word valid
res_ready    out   residual word accepted
res_data     in    120 bits, one step of residuals
============ ===== =======================================

A step is four horizontally adjacent luma positions of one row, at an x that
is a multiple of 4. The block walks each coding unit by transform unit in
z-scan order, and each transform unit row by row from the top, each row in
steps from the left. Every step takes the vector of the prediction unit that
contains it. The inverse transform sends exactly one residual word for each
step, in this order. In 4:2:0 a transform unit of 4 by 4 luma samples has no
chroma block of its own. The inverse transform then holds the four luma blocks
of the 8 by 8 area until the shared chroma blocks are finished, so that every
word is complete when it is sent in walk order.

Residual sample ``k`` (0 to 3, left to right) of component ``c`` is the signed
10-bit field ``res_data[40*c + 10*k +: 10]``. Component 0 is Y (G in 4:4:4 RGB
coding, or the Y of YCgCo when ``act`` is set), component 1 is Cb (B, or Cg)
and component 2 is Cr (R, or Co).

In 4:2:0 a step at luma position (x, y) with y even carries the two chroma
residuals of chroma row y/2 at chroma columns x/2 and x/2 + 1 in samples 0 and
1 of components 1 and 2. Samples 2 and 3 of the chroma components, and every
chroma sample of a step on an odd row, are ignored.

Reconstruction
--------------

For each sample the block forms a prediction, adds the residual and clips the
sum to 0 to 255. The prediction of a direct coding unit is 0.

The prediction of an IBC step is read from the picture as reconstructed before
the in-loop filter. For the luma sample at (x, y) with vector (bv_x, bv_y) it is
the sample at (x + bv_x, y + bv_y). In 4:4:4 every component is predicted the
same way. In 4:2:0 the chroma sample at chroma position (u, v) uses the
integer part ``(u + (bv_x >> 1), v + (bv_y >> 1))`` and, where ``bv_x`` or
``bv_y`` is odd, the HEVC chroma interpolation filter at the half-sample
position, with taps -4, 36, 36, -4 on source positions -1 to +2 around the
integer part:

=================== ============================================================
odd components      prediction
=================== ============================================================
none                the source sample
bv_x only           ``clip((h + 32) >> 6)``, h the horizontal sum of the row
bv_y only           ``clip((g + 32) >> 6)``, g the vertical sum of the column
both                ``clip((((sum of the vertical taps over h of rows -1 to +2) >> 6) + 32) >> 6)``
=================== ============================================================

Shifts are arithmetic and ``clip`` limits to 0 to 255.

When ``act`` is set in 4:4:4, the residuals (rY, rCg, rCo) of each position are
converted before the addition. For a lossy coding unit::

    t  = rY - rCg
    rG = rY + rCg
    rB = t - rCo
    rR = t + rCo

and for a lossless one (YCgCo-R)::

    t  = rY - (rCg >> 1)
    rG = t + rCg
    rB = t - (rCo >> 1)
    rR = rB + rCo

The results (rG, rB, rR) are added to components 0, 1 and 2. In 4:2:0 ``act`` is
ignored.

Reference checks
----------------

The reference area of a prediction unit is its rectangle moved by its vector.
In 4:2:0, when ``bv_x`` is odd the area grows by 2 luma columns on the left and
2 on the right, and when ``bv_y`` is odd by 2 rows on top and 2 below, for the
filter taps. The area is in error when:

* any part lies outside the picture (``ERR_OUTSIDE``), or
* it touches a CTU after the current one in raster order, or, in the current
  CTU, its top-left or bottom-right 8 by 8 block is not before the current
  coding unit in z-scan order (``ERR_NOT_READY``).

A prediction unit gets at most one error flag. ``ERR_NOT_READY`` is not checked
when the area already lies partly outside the picture, so ``ERR_OUTSIDE`` takes
precedence.

A prediction unit in error sets its flag in ``STATUS`` and counts once in
``ERROR_COUNT`` before the first step of its coding unit leaves the block, and
is processed with a prediction taken from whatever the buffers hold. Its output
samples are unspecified, their number and positions are not. A CU command with
``part`` 3 or a coding unit that does not fit in the CTU sets ``ERR_COMMAND``
and is dropped with its PU commands, which up to the next CU command do not set
it again. A command of kind 2 or 3 sets ``ERR_COMMAND`` and is dropped alone,
and a coding unit that waits for PU commands goes on waiting. A CU command that
arrives while PU commands of the previous coding unit are still expected also
sets ``ERR_COMMAND``. The previous coding unit is then dropped, and the CU
command starts a new one. When the dropped unit was the last of the picture,
the CU command is kept for the next picture. A prediction unit checked before
its coding unit is dropped keeps its flag and its count. A dropped coding
unit takes no residual words and sends no step on ``pic_`` or ``ilf_``, so the
inverse transform must send no words for it. When it has ``last`` set, it still
ends its CTU. The block never stalls on an error.

Picture stream (``pic_``, east edge) and in-loop filter port (``ilf_``, north edge)
-----------------------------------------------------------------------------------

============ ===== =============================================
port         dir   description
============ ===== =============================================
pic_valid    out   reconstructed step valid
pic_ready    in    accepted by the memory fabric
pic_data     out   96 bits, reconstructed samples of one step
pic_x        out   10 bits, x / 4 of the step in the picture
pic_y        out   11 bits, luma row of the step in the picture
ilf_valid    out   reconstructed step valid
ilf_ready    in    accepted by the in-loop filter
ilf_data     out   96 bits, as ``pic_data``
ilf_x        out   10 bits, as ``pic_x``
ilf_y        out   11 bits, as ``pic_y``
============ ===== =============================================

Every step leaves once on each port, in walk order. Sample ``k`` of component
``c`` is ``pic_data[32*c + 8*k +: 8]``. In 4:2:0 the chroma samples follow the
residual word's layout: samples 0 and 1 of components 1 and 2 on even rows, and
zero in every other chroma field. The two ports drain one output buffer
separately, so one can run ahead of the other. ``ilf_`` can lead ``pic_`` by
up to 12 steps, and ``pic_`` can lead ``ilf_`` by up to 10. The review bench
reached both bounds with each port stopped in turn (``make review``, test
``output``, ``FIGURE ilf_lead 12`` and ``FIGURE pic_lead 10``). A port that is
that far ahead has no step to offer until the other port takes one. Neither
the memory fabric nor the in-loop filter may make its ready wait for the other
port.

Far fill (``fill_`` and ``fillreq_``, east edge)
------------------------------------------------

================ ===== ==========================================================
port             dir   description
================ ===== ==========================================================
fillreq_valid    out   fill request valid
fillreq_ready    in    request accepted by the reference fetch block
fillreq_chroma   out   1: chroma plane of a 4:2:0 picture, 0: luma, or all three
                       components in 4:4:4
fillreq_x        out   10 bits, first group, x / 4 in the plane
fillreq_y        out   11 bits, row in the plane
fillreq_count    out   5 bits, number of groups, 1 to 17
fill_valid       in    fill beat valid
fill_ready       out   fill beat accepted
fill_data        in    96 bits, one group
================ ===== ==========================================================

A group is four horizontally adjacent samples. The reference fetch block
answers each request with ``fillreq_count`` beats, groups in ascending x,
requests in the order they were accepted. A beat carries the group in the same
layout as ``pic_data``: all three components in 4:4:4, the luma group in
component 0 for a luma request in 4:2:0, and the Cb and Cr groups of the chroma
plane in components 1 and 2 for a chroma request. Fields that a request does not
use are ignored.

The samples come from the picture as accepted on ``pic_``. The block raises a
fill request only when every row segment it names lies in CTUs whose every
step has been accepted on ``pic_``. The memory fabric must order each fill
request after every ``pic_`` transfer accepted before it.

Pass-through bus (``pt_in_`` south edge, ``pt_out_`` north edge)
----------------------------------------------------------------

============ ===== ================================
port         dir   description
============ ===== ================================
pt_in_data   in    256 bits
pt_in_ctrl   in    16 bits
pt_out_data  out   256 bits
pt_out_ctrl  out   16 bits
============ ===== ================================

The bus has no handshake. Every ``clk`` cycle the block passes the input to the
output two cycles later. The stages have no reset and no enable, so the bus
keeps flowing through a core reset.

Register port (``s_axi_``, west edge, ``reg_clk``)
--------------------------------------------------

AXI4-Lite slave with 12 address bits and 32 data bits: ``s_axi_awaddr``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid`` and ``s_axi_rready``. Every
response is OKAY. The two low address bits are ignored, so each register
answers at all four byte addresses of its word. Reads of unmapped addresses
return 0 and writes to them are ignored. A write takes effect for the bytes
that ``s_axi_wstrb`` enables.

======= ============ ===== ======== ==========================================
address name         type  reset    fields
======= ============ ===== ======== ==========================================
0x000   ID           RO    see text ``0x1BC0_0100``
0x004   PIC_SIZE     RW    0        [5:0] width in CTUs, [12:8] height in CTUs,
                                    [16] chroma format (0: 4:4:4, 1: 4:2:0),
                                    other bits read 0
0x008   CONTROL      WO    0        [0] START, [1] CLEAR_ERRORS; reads 0
0x00C   STATUS       RO    0        [0] BUSY, [1] DONE, [4] ERR_OUTSIDE,
                                    [5] ERR_NOT_READY, [6] ERR_COMMAND
0x010   CTU_COUNT    RO    0        [10:0] CTUs finished in the picture
0x014   ERROR_COUNT  RO    0        [15:0] prediction units in error, saturating
======= ============ ===== ======== ==========================================

Writing 1 to START samples ``PIC_SIZE`` and starts a picture: BUSY rises, DONE
falls and ``CTU_COUNT`` returns to 0. ``cmd_ready`` and ``res_ready`` stay low
while no picture is in progress, so commands and residual words wait for
START. While a picture is in progress, the residual port may also take words
that follow its last word, and the next picture uses them. The picture ends
when the last step of its last CTU has been accepted on both ``pic_`` and
``ilf_``: BUSY falls and DONE rises. START while BUSY is ignored. CLEAR_ERRORS
clears the three error flags and ``ERROR_COUNT``. A width or height of 0, or
over 40 and 25, is taken as 1 and sets ``ERR_COMMAND``.

STATUS, CTU_COUNT and ERROR_COUNT are kept in the core domain and read
directly. The core acts on each START and CLEAR_ERRORS write once.

Where requests meet
-------------------

* A fill request and a ``pic_`` write to the same samples: the block does not
  request samples before they are accepted on ``pic_``, and the fabric orders
  the request after those writes.
* Window read and write of a word that the fetch uses: a fetch that touches a
  window word still in flight is stalled until that word's write has taken
  place, and reads the word in a later cycle. A 4:2:0 step writes half a
  chroma word, and a read of either half waits alike. A prediction therefore
  always uses the samples as reconstructed.
* Window read and write of a word that the fetch does not use, at one edge:
  this cannot happen, because such a word is not read. Each bank of a pair is
  read only for a word that the step takes from the window: the word of the
  step's first group, in the bank of its parity, unless that group comes from
  the far buffer, and the word of the next group, in the other bank, when the
  step needs it and it does not come from the far buffer. These are the words
  that the stall compares, in the luma walker and in the chroma reader alike.
  The datasheet of the macro states that its two ports include no conflict
  handling; the review test ``collision`` (``make review-collision``) counts
  every read and write of one word at one edge and fails on any.
* Each window bank has one writer, the reconstruction, and one reader, the
  luma fetch, or in 4:2:0 the chroma fetch for the chroma banks.
* A fill beat and a far read of the same far macro pair in one cycle: the beat
  is written first, and the read waits.
* A far read of a group before its fill beat has arrived cannot happen: a
  group is read at the earliest in the cycle after its beat is written. The
  beats of a batch are written into a pair only once the pair's previous batch
  has been read completely. Until then they wait in the ``fill_`` skid, and
  ``fill_ready`` falls once it is full.
* ``pic_`` and ``ilf_`` take each output buffer entry separately, in any
  order. An entry is freed once both have taken it.
* A register write in mid-picture changes ``PIC_SIZE`` for the next picture
  only.
* START while BUSY is still set in the ``clk`` cycle in which START arrives is
  ignored, even when the picture ends in that cycle. The manager must read
  BUSY low, or DONE high, before it writes START.
* START and CLEAR_ERRORS in one write: both act.
* START and CLEAR_ERRORS act on the ``clk`` edge after the ``reg_clk`` edge at
  which ``s_axi_bvalid`` of their write rises, so a read whose address is
  accepted after that edge sees their effect.
* START uses ``PIC_SIZE`` as left by the writes accepted before it.
* CLEAR_ERRORS in mid-picture clears the flags and ``ERROR_COUNT`` at once.
  An error found in the same ``clk`` cycle is kept: its flag stays set and, for
  a prediction unit in error, ``ERROR_COUNT`` reads 1. Later errors of the
  picture set their flags and count again.
* Two writes to one register: the port takes one write at a time and accepts
  no new address or data until the previous write's response has been taken.
  The writes act in the order accepted, and the later one wins in the bytes
  that both enable.
* A read and a write of one register: the read and write channels are
  independent, so their order is free. A read whose address is accepted on or
  before the ``reg_clk`` edge at which the write's ``s_axi_bvalid`` rises
  returns the old value, and one accepted later returns the new value. A
  manager that needs the new value waits for the write response.
* A read of ``STATUS``, ``CTU_COUNT`` or ``ERROR_COUNT`` while the core
  changes it returns the value of the ``clk`` flops just before the ``reg_clk``
  edge that accepts the read address. Two registers read in two transactions
  are two separate samples.
* ``reg_rst_n`` alone: ``PIC_SIZE`` returns to 0 and the AXI handshakes drop.
  The picture in progress is not affected and no core action is started. The
  AXI manager must be reset with ``reg_rst_n`` (see the integration notes).
* ``rst_n`` alone: every queue, the pipeline, the picture state, the status
  flags and the counters are cleared, and every valid and ready of the core
  interfaces falls. The registers keep their values. The pass-through bus keeps
  flowing. The neighbours on the core interfaces are reset with ``rst_n``.
* A START whose ``s_axi_bvalid`` rises while ``rst_n`` is low is lost, and one
  whose ``s_axi_bvalid`` rises a ``clk`` cycle or more after ``rst_n`` rises
  acts. Between the two it may or may not act, and it never acts twice.
* ``rst_n`` and ``reg_rst_n`` low together: each domain is reset as by its own
  reset alone, and the two may be released in either order.
