Lubeck-IBC integration notes
============================

Lubeck-IBC sits between the parser and the inverse transform on its west edge,
the memory fabric and the reference fetch block on its east edge and the
in-loop filter on its north edge. Its correctness depends on the chip keeping
the rules below. Ports, budgets and the floorplan are given in
*Lubeck-IBC interface* and *Lubeck-IBC specification*.

Resets
------

A reset of either domain alone is allowed at any time. The neighbours of each
domain must be reset with it, so that no transfer is left half done across an
interface of the block.

================ =============================================================
reset            must also reset
================ =============================================================
``rst_n``        the parser, the inverse transform, the reference fetch block
                 and the stream consumers (the picture-stream port of the
                 memory fabric and the in-loop filter)
``reg_rst_n``    the AXI manager, or the interconnect port facing the block
================ =============================================================

A core reset empties the queues of the block. A fill request still in the
fetch block, or the rest of a unit's residual words in the inverse transform,
would otherwise be paired with the next picture. A register reset drops the AXI
handshakes, and with the manager reset too no transaction is outstanding on
either side.

Clocks
------

``reg_clk`` is ``clk`` divided by two, with its rising edges aligned with rising
edges of ``clk``. The skew between the ``clk`` and ``reg_clk`` ports must stay
within 100 ps in either direction. The timing of the block adds this skew to the
setup and hold uncertainty of the paths between the two clocks, so that
timing holds only within the limit. In scan shift both clocks run at 40 ns.

Memory ordering
---------------

The memory fabric must order each fill request after every ``pic_`` write
accepted before it. A fill answer then holds every sample that the block has
written to the rows it names. The block sends a request only after the CTUs it
touches have been accepted on ``pic_``, and relies on the fabric for the rest.

Residuals in 4:2:0
------------------

In 4:2:0 a transform unit of 4 by 4 luma samples has no chroma block of its
own. The inverse transform must hold the four 4 by 4 luma blocks of the 8 by 8
area until the shared chroma blocks are finished, and then send complete words
in walk order. The word layout is given in *Lubeck-IBC interface*, section Walk
order and residual words.

Power
-----

The block takes its supply on vertical TopMetal1 straps, which are its supply
pins. The chip must feed them from its own TopMetal2 straps where these cross,
at most 150 um apart along each TopMetal1 strap, because the IR analysis of the
block places its feed points at that spacing. The block keeps its static drop
within 3% of the supply on each rail from those points. The drop of the chip
grid adds to it and must fit in the chip's own share.

TopMetal2 over the block belongs to the chip. The block uses Metal1 to Metal5
for signals and Metal5 and TopMetal1 for its grid.

Test
----

Full scan runs on eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) with
``scan_en`` and ``scan_mode``. ``scan_mode`` must be low in functional
operation. The SRAM BIST ports are tied inactive inside the block, so a
memory test of the chip cannot reach the 16 macros through them.

Outlines
--------

The block is delivered in two outlines from one netlist. The base outline is
the first one signed off. In the reduced outline the in-loop filter takes the
north strip of the base, and every north pin moves straight down with its order
and x position, while the west, south and east pins stay where they are. The
reduced outline is the one that tapes out.

Hand-off views
--------------

Each outline is handed off as its routed database with the views below, which
the Makefile builds from that database.

================ ==============================================================
view             content
================ ==============================================================
database         routed OpenROAD database, with the pin definitions
GDS              layout of the routed block
LEF              abstract with the outline, the pin positions, the supply pins
                 on TopMetal1 and the obstructions on Metal1 to TopMetal1
Liberty          timing model of the block at the slow and the fast sign-off
                 corners
netlist          final Verilog netlist
SPEF             parasitics extracted from the final layout
SDC              constraints of the functional and the scan shift mode
                 (``flow/lubeck_ibc_func.sdc``, ``flow/lubeck_ibc_shift.sdc``)
================ ==============================================================
