Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. The first run,
on the RTL as first written, passed both bars in 529 s on 3 cores with ten
survivors. The testbench then got cases aimed at each survivor, and the second
run (on the RTL with the first timing changes, 620 s) caught 28 of 31 and 14
of 21. The CI run on commit f804e7e, after the RTL timing changes, caught 29 of
30 and 14 of 20, which left the control draw exactly at its bar, and sign-off
run signoff-2 gave the same figures.

Runs mutants-h1a and mutants-h1b are ``signoff run signoff/lubeck_ibc.toml
--only mutants --out build/mutants_h1 -j 3`` on the frozen RTL, the first on
the bench of commit ce42029 (the register port check and the first three
cycle-count cases), the second on that of commit cf37baa, which adds
``span_errors_444``. The draw is the same as in
the CI run, so every survivor below was drawn again.

================ =========== ================ ============ ============
draw             bar         CI run, f804e7e  mutants-h1a  mutants-h1b
================ =========== ================ ============ ============
all modules      26 of 30    29               29           30
control logic    14 of 20    14               16           16
================ =========== ================ ============ ============

Run mutants-h1b took 532 s and run mutants-h1a 571 s. The results of
mutants-h1b are in ``build/mutants_h1/mutants/mutants.csv``::

    PASS  mutants      2 of 2 items passed, 532 s
        note: survivor 90 (control): rtl/ibc_chroma_walk.sv:471: u_cmd.u_chroma.flight_valid[4] stuck at 1 ...
        note: survivor 91 (control): rtl/ibc_align.sv:80: u_cmd.u_chroma.luma_issue stuck at 1 ...
        note: survivor 103 (control): rtl/ibc_far.sv:90: '{1'b0, tail_count} + {4'b0, log_count_q} <= 9'd255' stuck at 1 ...
        note: survivor 106 (control): rtl/ibc_chroma_walk.sv:474: the value after 'stay_flight = 1'b1;' stuck at 0 ...

Survivors of the CI run
-----------------------

====== ============================================= ============================= ====================
number mutant                                        test                          result (mutants-h1b)
====== ============================================= ============================= ====================
2      ibc_walk: row bit 1 stuck at 1 in the compare ``span_errors_444``           caught, walk
       with the step three cycles ahead
101    ibc_chroma_walk: row compare with the luma    ``span_columns_shared_420``   caught, walk
       step of the same cycle inverted               against ``_apart_420``
98     ibc_regs: wready while a B response waits     one write at a time           caught, reg_reset
90     ibc_chroma_walk: slot 4 valid stuck at 1 in   none found                    survives
       the compare of a waiting read
106    ibc_chroma_walk: a waiting read is never      none found                    survives
       compared with the steps in flight
91     ibc_align: f1_shift loads in every cycle      ``make                        survives, proved
                                                     prove-align-f1-shift``        equal at the outputs
103    ibc_far: request-log merge limit stuck at 1   none found                    survives
\-     ibc_chroma_walk: fresh_ok distance 1 stuck    none found                    not drawn
====== ============================================= ============================= ====================

Cycle counts
~~~~~~~~~~~~

With the picture and filter consumers always ready, every step reaches
``pic_`` a fixed number of cycles after its issue, so the cycles from the
first step of a picture to its last are those of the issue stage. The walk run
now measures them on cases without far groups, where the cycle model's fill
latency plays no part, and compares them with the model's count, which
``tb/gen_cases.py`` writes into each case's ``span.hex``. Random flow runs
print the count and do not hold it.

``span_chain_444`` (the chained 8x8 units of the hazard case with another
seed) and ``span_errors_444`` are held exactly. In ``span_errors_444`` the
last 16 units of the second CTU read their own rows, eight with vector
(0, -3) and 4x4 transform units and eight with (-4, -1), so every prediction
unit is in error and every read waits on the luma scoreboard. The samples of
such units are unspecified, but the specification keeps their reads under the
scoreboard, and the model, which treats them as window reads, gives 2,368
cycles, as the RTL takes. Mutant 2 drops bit 1 of the row only in the
compare with the step issued three cycles earlier, so a step that reads the
row written three steps before it goes early, and the picture takes 2,136
cycles. Run mutants-h1a had only ``span_chain_444``, which the mutant does
not change, and caught 29 of 30. In a legal picture the step issued three
cycles before a read of the unit before writes one of that unit's bottom rows,
where no legal reference area can start, and no legal case was found.

``span_columns_shared_420`` and ``span_columns_apart_420`` walk the same 16
units of 16x16 in the second CTU with the same steps and chroma reads. In the
shared picture each unit copies the block above the unit walked before it, so
the chroma reader reads the columns that luma is writing, and in the apart
picture each copies the left CTU. The model gives 2,048 cycles for both and
the RTL takes 2,063 for both. The bench holds their difference to the
model's, which is zero. Mutant 101 stalls a chroma read whenever luma writes
another row of its group in the same cycle, and the shared picture then takes
2,074 cycles.

The model and the RTL disagree in 4:2:0, so only the difference is held
there. Both column pictures take 15 cycles more than the model, one at the
start of each IBC unit after the first, where the first luma step waits for
its chroma result. The RTL takes 2,640 cycles against the model's 2,136 on
``walk_hazard_420`` and 1,027 against 1,024 on ``register_start_0``. The
specification asks for a chroma result issued at least three cycles before
the step that takes it, which the model leaves out, but adding that rule to a
copy of the model did not close the gap, because the model's reader also runs
further ahead at those unit starts. In 4:4:4 the model and the RTL agreed on
every case without far groups that was compared: ``walk_hazard_444``, the two
held cases and 105 scratch pictures of units in error.

Register port
~~~~~~~~~~~~~

*Lubeck-IBC interface*, section Where requests meet, states that the port
takes one write at a time and accepts no new address or data until the previous write's response
has been taken, so the order is not free and mutant 98 is a fault. The bench
now counts address and data handshakes against taken responses on every
``reg_clk`` edge and fails on an address or data beat accepted while a
response is still owed. The posted write of ``+test=reg_reset``, sent while
the response of the one before is held back, fails on the mutant with
``write data accepted before the previous write response was taken``.

f1_shift
~~~~~~~~

``f1_shift`` feeds ``f2_shift`` and, in 4:4:4, ``c2_offset``. Both are loaded
in every cycle, but a later stage loads from them only two cycles after a
luma issue, when both versions of ``f1_shift`` hold the same shift, or in
4:2:0, when ``c2_offset`` comes from the chroma read. The mutant can differ
only if ``chroma_420`` rises while a chroma read is in C2, and it changes
only at START, which acts while no picture is in progress.

``make prove-align-f1-shift`` (``tests/proofs/prove_align_f1_shift.sh``)
copies ``ibc_align``, applies the mutant to the copy and proves the two equal
at their outputs by k-induction with sby (depth 2). The miter holds
``scan_en`` low, assumes that ``chroma_420`` changes only while no chroma read
is in C1 or C2, and proves along with the outputs that every other register
of the two copies agrees. Each clock gate becomes the enable of its registers,
so the proof runs on one clock. The same script gives a copy in which
``f1_shift`` loads the shift with bit 0 inverted, and a bounded check of 8
cycles must fail on it. ``make prove-align-f1-shift`` with ``PROOF_DIR`` in a
scratch folder printed ``successful proof by k-induction`` after 246 s, and
the bad copy failed at step 2.

Survivors without a test
~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 90 and 106 change only how a chroma read that waits is compared with
the luma steps in flight. A probe in a scratch copy of the bench counted the
cycles in which a chroma read was held by the scoreboard and by nothing else,
and found none in the eleven bench runs. The compare matched in 16 cycles of
the 4:2:0 workload, each time on a read that the unit order held as well. The
reader starts a unit that references the unit before only once luma has
issued all of it, and it reads the reference area from the top, while the
last luma writes of that unit lie at its bottom.

Pictures of 4:2:0 units in error that read their own rows make reads wait,
and mutant 106, run from the sign-off's mutated netlist, then shortens them
(from 2,236 to 2,160 cycles from the first step to the last for 8x8 units with
4x4 transform units and vector (0, -4)). The model matched the RTL on only 14
of 96 such scratch pictures, none of which the mutant changes, so no count is
held. Mutant 90 changed none of the 96 pictures and no bench run.

The request-log limit (mutant 103) binds only when one entry reaches 256
groups, which one batch of a single plane can do (``walk_far_batch``). The RTL
then keeps the last request in an entry of its own, while the mutant joins it
and the 8-bit count wraps to 0. The beat counter of ``ibc_far`` wraps alike
and ends that entry after 256 beats, so both route every beat the same way,
and ``walk_far_batch`` passes on the mutant. The extra entry could show at the
ports only through the request timing of a log that is full at that moment,
which no case reached. Note that the specification's merge rule has no limit,
so the mutant follows its text.

The fresh_ok path at distance 1 (a chroma read of the next unit reaching an
empty issue stage while luma is still in the unit before) was never taken. The
same probe counted no such cycle in the eleven bench runs, the workload
included. A test would need the parser to hold back the next unit's commands,
and the mutant is not in the current draw.

These survivors stay as weaknesses of the test set. Mutant 91 alone is proved
equal at the outputs.
