RTL iterations for placed timing
================================

The first placement of the real RTL missed the clock by 5.6 ns before timing
repair and by 1.29 ns after it (runs/first_netlist.rst). The paths that stayed
after repair were fixed in the RTL, one placed run at a time, until the worst
setup slack after repair was within 5% of the 8.47 ns period (-0.42 ns). Each
row is a placement of the committed flow of its time with timing-driven
placement off, judged at the slow corner with ideal clocks after
repair_timing on the placed database. Cells are synthesis cells less buffers.

=== ===== ================= ================= ============================================ ======
run RTL   before repair     after repair      worst endpoints after repair                 cells
=== ===== ================= ================= ============================================ ======
0   first -5.64 / -2344     -1.29 / -27.9     u_walk.resources_q, u_chroma.read_dummy,     43,223
                                              u_pic_skid.out_data
1   A-G   -5.30 / -5069     -0.74 / -74.7     u_align.c5_q and c3, u_pic_stage, guard      40,240
2   H-K   -7.38 / -3208     -0.65 / -7.5      u_queue.plan_entry, chroma_entry             39,237
3   L, M  -5.72 / -1100     -1.13 / -8.0      u_recon.write_data (12 endpoints)            39,623
4   N, O  -3.41 / -956      -0.80 / -12.7     u_far.fill_chroma, u_queue.chroma_select     39,522
5   P, Q  -4.67 / -769      -0.75 / -7.6      u_queue.walk_select, u_far.read_luma         39,580
6   R, S  -4.50 / -683      -0.21 / -0.84     u_far.chroma_b_group, far read queue         39,664
7   T     -2.78 / -1277     -0.28 / -3.2      u_walk.conflict_q, u_align.c3_b              39,520
=== ===== ================= ================= ============================================ ======

Run 0 is the snapshot of first_netlist.rst at RES_FIFO_DEPTH 12; the rest are
at 8. The changes:

* A. The residual port register now sits in front of the FIFO entries, so
  res_valid no longer reaches the issue resources in the same cycle.
* B. cmd_ready and res_ready are single flops, loaded from the next-cycle
  accepting and BUSY state through a new in_open input of ibc_skid.
* C. The ends seen on pic_ and ilf_ are registered before the status unit
  and the fill guard.
* D. The chroma walker's prediction-unit select is a register computed for
  the next position.
* E. The far group registers and their load control moved from ibc_align into
  ibc_far, so the wire across the macro field starts at a flop.
* F. A second skid, u_pic_stage, separates the output buffer's read mux from
  the wire to the east edge.
* G to K. One-hot selects, registered a stage early, for the chroma lane, the
  output buffer read pointers and the unit queue heads. The fill guard became
  a registered compare of the request at the head, with one settle cycle,
  which can only hold a request back.
* L. The output buffer is written from the W1 result register instead of the
  F5 clip, and the walk counts F5 in its room check.
* M. Each unit queue select is kept in four copies, one per quarter of the
  entry, because it had 91 loads.
* N. The prediction of a direct step is cleared in ibc_align at F4, which
  takes a wide fanout out of the F5 adder.
* O, T. One-hot read selects in the residual FIFO and the far read queues.
* P. A fill beat goes first on the far buffer's shared port, except in the
  cycle after it held a read back.
* Q, R, S. The plan, chroma and walk heads refill only once empty, and the far
  read limits are registered.

The testbench passes after the last change, with 1,201 (4:4:4) and 1,337
(4:2:0) cycles per CTU against 1,191 and 1,334 before. The stall loop and the
write-to-read loop kept their stages. Results moved by 0.5 to 1 ns from one
placement to the next, since each RTL change also moved the placement, and
the judge ran only three repair passes. Not judged here: hold, the fast
corner, the clock tree and routing. With timing-driven placement on
(runs/timing_driven_placement.rst) the same kind of netlist met the clock
before any repair.
