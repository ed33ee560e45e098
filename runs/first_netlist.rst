First netlist and placement
===========================

The first run of the real RTL (a snapshot of the core RTL taken about ten
minutes before it was committed as a2e5cbe, so not identical to it, at
RES_FIFO_DEPTH 12) went through synthesis,
floorplan and placement with the committed flow, on 8 threads in 11 minutes.
The synthesized netlist had 53,674 cells, 10,451 of them buffers, so 43,223
logic cells, with 11,868 flip-flops and 181 clock gates. The same RTL at
RES_FIFO_DEPTH 8 gave 52,399 cells and 10,400 buffers, so 41,999 logic cells.

================ ============ ============ ==============
RES_FIFO_DEPTH   cells        buffers      logic cells
================ ============ ============ ==============
12               53,674       10,451       43,223
8                52,399       10,400       41,999
================ ============ ============ ==============

Depth 8 is nearest the planned 30,000 cells within the 8 to 16 that the
specification allows, so it is the default from here on. The planned figure
counted fewer flip-flops than the design needs: the command queue, the
scoreboard, the chroma delay line, the far read queues and the output buffer
hold about 4,000 of the 11,868.

Placed timing was read twice at the slow corner with ideal clocks, once as
the flow leaves it after repair_design and once after repair_timing on the
placed database (the judgement used for the RTL iterations).

.. code-block:: text

   after placement:       worst slack max -5.637   tns max -2344.231
   after repair_timing:   worst slack max -1.290   tns max -27.924

   res_valid (in)  ->  u_cmd.u_walk.resources_q          -1.29
   u_cmd.u_chroma.tu_y  ->  u_cmd.u_chroma.read_dummy    -0.87
   u_recon output buffer  ->  u_pic_skid.out_data        -0.83
   u_cmd.u_status.ctu_count, accepted_y                  -0.75

Before repair, the worst path ran from the far read queue select through a
4:1 mux and about 1 mm of wire into the alignment unit's far registers
(-5.6 ns), and the reset tree of 11,800 flops was built of buf_1 chains
(recovery -1.0 ns). The paths that stayed after repair are structural: an
input that is not registered at the port before it reaches the issue logic,
selects of 32 and more loads, and an output mux that shares a cycle with the
wire to the east edge. They went back to the RTL (see the runs table). The
reset tree is left to the clock tree stage.

The layout picture of this run showed the pass-through stages placed together
in the north-west corner, so regions now hold the first stage in the south
half and the second in the north half of the west zone.
