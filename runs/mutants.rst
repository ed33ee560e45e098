Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. The first run,
on the RTL as first written, passed both bars in 529 s on 3 cores with ten
survivors. The testbench then got cases aimed at each survivor, and the second
run (on the RTL with the first timing changes, 620 s) caught 28 of 31 and 14
of 21.

============================================= ===================== ==========
survivor                                      new test              verdict
============================================= ===================== ==========
ibc_regs: clear pulse decode inverted         errors (writes to     caught
                                              other registers with
                                              byte 0 enabled)
ibc_walk: scoreboard group bit stuck          walk_hazard_444       caught
ibc_walk: scoreboard row bit 1 stuck at 1     walk_hazard_444       survives
ibc_chroma_walk: chroma scoreboard compares   walk_hazard_420       survive
(three mutants)
ibc_chroma_walk: fresh_ok distance 1 stuck    walk_hazard_420       survives
ibc_align: f1_shift loads every cycle         none found            survives
ibc_regs: wready while a B response waits     posted writes with    survives
                                              bready low
ibc_far: request-log merge limit stuck at 1   walk_far_batch        survives
============================================= ===================== ==========

The remaining survivors were studied with probes outside the repository, and
none was seen to change a port value that the specification defines:

* A missed match on luma row r with bit 1 clear always comes with a false
  match on row r with bit 1 set at the same group, which lies in the same
  transform unit, is written later and is still in flight. The step stalls
  for the wrong reason and then issues correctly. Only a unit that reads its
  own rows, which is a reference error, could show the miss.
* The chroma reader starts a unit at least three cycles after the last luma
  issue of the unit before, and its first row is a dummy or a filter row, so
  its closest read came 8 cycles after the write in every case tried. The
  chroma compares never had to stall, and fresh_ok only costs a cycle.
* f1_shift is used only while f1_valid is set, which follows an issue, and
  both versions load then.
* Accepting W while a B response waits is legal AXI4-Lite. The early beat is
  held until its address arrives, so values and responses do not change.
* A request-log entry holds at most 256 groups of one batch and plane, and
  the two-batch limit keeps batch j and j+2 apart, so the merge limit never
  binds.

The CI run on commit f804e7e, after the RTL timing changes, caught 29 of 30
and 14 of 20, with the seven survivors above other than fresh_ok, which was
not drawn. The control draw sits exactly at its bar of 14.

These are weaknesses of the test set, not proofs. A cycle-count bound on a
directed case would catch the throughput-only mutants. Mutant results are in
the sign-off run's mutants/mutants.csv.
