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

Runs mutants-h2 and mutants-h3 are the same command with ``--out
build/mut_1`` and ``--out build/mut_2``, the first on
commit dd33e01 (the chroma reader of the cycle model and ``span_errors_420``),
the second on commit a931e26, which adds the pair ``span_halves_4_420`` and
``span_halves_6_420``. The draw is again the same.

================ =========== ================ ============ ============ ============ ============
draw             bar         CI run, f804e7e  mutants-h1a  mutants-h1b  mutants-h2   mutants-h3
================ =========== ================ ============ ============ ============ ============
all modules      26 of 30    29               29           30           30           30
control logic    14 of 20    14               16           16           17           18
================ =========== ================ ============ ============ ============ ============

Run mutants-h1b took 532 s and run mutants-h1a 571 s. The results of
mutants-h1b are in ``build/mutants_h1/mutants/mutants.csv``::

    PASS  mutants      2 of 2 items passed, 532 s
        note: survivor 90 (control): rtl/ibc_chroma_walk.sv:471: u_cmd.u_chroma.flight_valid[4] stuck at 1 ...
        note: survivor 91 (control): rtl/ibc_align.sv:80: u_cmd.u_chroma.luma_issue stuck at 1 ...
        note: survivor 103 (control): rtl/ibc_far.sv:90: '{1'b0, tail_count} + {4'b0, log_count_q} <= 9'd255' stuck at 1 ...
        note: survivor 106 (control): rtl/ibc_chroma_walk.sv:474: the value after 'stay_flight = 1'b1;' stuck at 0 ...

Run mutants-h2 took 506 s and left 90, 91 and 103. Run mutants-h3 took 503 s,
and its results are in ``build/mut_2/mutants/mutants.csv``::

    PASS  mutants      2 of 2 items passed, 503 s
        note: survivor 91 (control): rtl/ibc_align.sv:80: u_cmd.u_chroma.luma_issue stuck at 1 ...
        note: survivor 103 (control): rtl/ibc_far.sv:90: '{1'b0, tail_count} + {4'b0, log_count_q} <= 9'd255' stuck at 1 ...

Mutant 106 fails ``+test=walk`` with ``span_errors_420: 2159 cycles from the
first step to the last, expected 2379`` and mutant 90 with
``span_halves_6_420 against span_halves_4_420: 2595 cycles from the first
step to the last, expected 2641``.

Survivors of the CI run
-----------------------

====== ============================================= ============================= ====================
number mutant                                        test                          result (mutants-h3)
====== ============================================= ============================= ====================
2      ibc_walk: row bit 1 stuck at 1 in the compare ``span_errors_444``           caught, walk
       with the step three cycles ahead
101    ibc_chroma_walk: row compare with the luma    ``span_columns_shared_420``   caught, walk
       step of the same cycle inverted               against ``_apart_420``
98     ibc_regs: wready while a B response waits     one write at a time           caught, reg_reset
90     ibc_chroma_walk: slot 4 valid stuck at 1 in   ``span_halves_4_420``         caught, walk
       the compare of a waiting read                 against ``_6_420``
106    ibc_chroma_walk: a waiting read is never      ``span_errors_420``           caught, walk
       compared with the steps in flight
91     ibc_align: f1_shift loads in every cycle      ``make                        survives, proved
                                                     prove-align-f1-shift``        equal at the outputs
103    ibc_far: request-log merge limit stuck at 1   ``make far-log`` (unit bench  caught by the unit
                                                     of ``ibc_far``)               bench, survives the
                                                                                   top-level bench
\-     ibc_chroma_walk: fresh_ok distance 1 stuck    ``span_held_420``             caught, walk, in a
       at 0                                                                        scratch build (not
                                                                                   drawn)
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
picture each copies the left CTU. The model and the RTL give 2,063 cycles for
both, and the bench holds each (see Cycle model in 4:2:0). Mutant 101 stalls a chroma read whenever luma writes
another row of its group in the same cycle, and the shared picture then takes
2,074 cycles.

In ``span_errors_420`` the same 16 units are 4:2:0, eight with vector
(0, -4) and eight with (0, -5), all with 4x4 transform units. The lead rows of
the chroma reader then read chroma rows that luma has just written, and a
scratch probe counted 279 cycles in which a chroma read was held by the
scoreboard alone. The model gives 2,379 cycles, as the RTL takes. Mutant 106
lets such a read go after its first cycle of waiting, and the picture takes
2,159 cycles.

``span_halves_4_420`` and ``span_halves_6_420`` are 16 2NxN units of 8x8 in
error. The upper half has vector (-4, 0), so the second step of each row waits
for the first, and the lower half has (0, -4) or (0, -6), so the reader's lead
rows of the lower half read the chroma rows that the upper half writes. Both
take 2,595 cycles, as the model gives, and the bench holds each.
Mutant 90 compares a waiting chroma read with slot 4 even when no step is in
it. That slot then still holds the waiting second step of the row, which
writes the word the read wants, so the read waits until that step has been
written as well. The first picture then takes 2,641 cycles and the second
2,595.

Cycle model in 4:2:0
~~~~~~~~~~~~~~~~~~~~

The chroma reader of the cycle model was written from the plan and departed
from the specification in four ways. It gave a block with an even vertical
vector no lead or dummy rows, where *Lubeck-IBC specification*, section Chroma
reader, reads Hc + 3 source rows for every block. It let the reader run two
rows ahead, where the specification bounds it by the room in the 8-entry
result queue. It let luma take a result issued in the cycle before, where
section Issue and scoreboard asks for three cycles. And it let the reader
take only the lead rows of the next block, where the specification lets it
start the next coding unit unless that unit is near. The model now follows
both sections, and it reads every group of a prediction unit in error from
the window, as section Errors states. Every case that ``tb/gen_cases.py``
wrote before is written again unchanged, and the 4:2:0 workload of the model
rises from 1,216 to 1,264 cycles a CTU.

The RTL then still took more cycles than the model in most 4:2:0 pictures of
units with block vectors, about one a unit. Its reader decides in the cycle
before, as the luma walker does, but from a copy of the luma front that is
itself registered and from the count of reserved results, so it sees luma
enter the next unit two cycles late and a result taken one cycle late. Both
only hold a read back. A scratch copy of the model with these two delays
matched the RTL on 784 scratch pictures of 4:2:0 units in error, 550 of them
drawn at random, where the model without them matched 5 of the 550.

Section Chroma reader now states both delays, and the model follows them. It
gives the reader the luma front of two cycles before, and the entry of a
result takes a new read two cycles after the F4 that takes the result, where
it took one a cycle after. ``make ci-model`` passes its 33 tests, and
the model's 4:2:0 workload rises from 1,264 to 1,272 cycles a CTU, against
1,337 for the RTL. The 4:4:4 workload stays at 1,069.

``tb/gen_cases.py`` now writes a new ``span.hex`` for the column pair and the
halves pair, and every other file it writes is unchanged. The table gives the
model before and after the change and the RTL for every 4:2:0 picture of the
bench without far groups. The RTL figures of the pictures that the bench does
not hold were printed by a scratch copy of the bench.

=========================== ============ =========== =======
picture                     model before model after RTL
=========================== ============ =========== =======
``register_start_0`` to 2   1,024        1,027       1,027
``errors_size``             1,024        1,024       1,024
``walk_hazard_420``         2,596        2,640       2,640
``span_errors_420``         2,379        2,379       2,379
``span_columns_shared_420`` 2,048        2,063       2,063
``span_columns_apart_420``  2,048        2,063       2,063
``span_halves_4_420``       2,577        2,595       2,595
``span_halves_6_420``       2,577        2,595       2,595
=========================== ============ =========== =======

The model now matches the RTL on all of them, so the walk run holds both
pairs exactly, as it holds ``span_errors_420``, and no longer as the
difference of two pictures. ``signoff run signoff/lubeck_ibc.toml
--only bench`` passed 15 of 15 items in 68 s with ``bench_ctu_cycles`` 1,337.
In scratch builds of that bench on mutated RTL, mutant 90 fails with
``span_halves_4_420: 2641 cycles from the first step to the last, expected
2595`` and mutant 101 with 2,074 against 2,063 on ``span_columns_shared_420``
and 2,367 against 2,379 on ``span_errors_420``. Run mutants-h4, ``signoff run
--only lock,design,bench,mutants,coverage`` with the changed bench, caught 30
of 30 and 18 of 20 (survivors 91 and 103, as before) in 517 s. ``review_chain_420``, a case of the review bench, now gives
2,648 cycles in the model instead of 2,631, and no bench holds its count.

In 4:4:4 the model and the RTL agreed on every case without far groups that
was compared: ``walk_hazard_444``, the two held cases and 105 scratch pictures
of units in error.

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

Tests in units in error
~~~~~~~~~~~~~~~~~~~~~~~

Mutants 90 and 106 change only how a chroma read that waits is compared with
the luma steps in flight, and no legal picture was found in which that shows.
A probe in a scratch copy of the bench counted no cycle in which a chroma read
was held by the scoreboard and by nothing else in the eleven bench runs. The
reader starts a unit that references the unit before only once luma has
issued all of it, and it reads the reference area from the top, while the
last luma writes of that unit lie at its bottom. Both tests therefore use
units in error, whose samples are unspecified, and hold the cycle count.

Request-log limit
~~~~~~~~~~~~~~~~~

The request-log limit (mutant 103) binds only when one entry reaches 256
groups, which one batch of a single plane can do (``walk_far_batch``). The RTL
then keeps the last request in an entry of its own, while the mutant joins it
and the 8-bit count wraps to 0. The beat counter of ``ibc_far`` compares in
8 bits alike and ends that entry after 256 beats, so both route every beat the
same way, and ``walk_far_batch`` passes on the mutant. The extra entry shows
only in the log's room, and no top-level picture fills the log while one entry
passes 255 groups: in 4:2:0 the planner sends chroma and luma requests in
turn, so the log reached 63 entries (``workload_420``, ``backpressure_420``,
``reset_far_420``) but no entry came near 255 groups, and in 4:4:4 the limit
bound 9 times in ``workload_444`` and 7 in ``walk_far_batch`` with at most 4
entries in the log.

*Lubeck-IBC specification*, section Fill and read, now states both rules that
the RTL follows: a request that would take the newest entry past 255 groups
starts an entry of its own, and the far buffer gives room for another request
while the log, counting the requests on their way, holds fewer than 63
entries. ``tb/far_log_tb.sv`` is a self-checking bench of ``ibc_far`` alone
(``make far-log``, in CI). It tags every fill beat and checks that each lands
in its own batch, pair and plane and comes out in order on its read stream,
that the read queues follow arrivals and pops, and that ``log_room`` falls at
exactly 63 entries of its model of the joining rule and is high below. Its
cases push a luma entry and a chroma entry past 255 groups while the log is
nearly full, a 4:4:4 entry past 255, requests that meet the last beat of the
entry they could join, and 30 random 4:2:0 batches (764 requests, 6,443
beats, 11 entries started at the limit, 1.9 s). ``make far-log-mutant`` runs
it on a copy of the RTL with the limit stuck at 1 and passes only if the bench
fails on one of its own checks. The first is::

    ERROR far_log luma limit, cycle 411: request past 255 groups in batch 1:
    log_room is 1 with 63 entries in the log, and it fell at 63 entries before

Only the room check catches the mutant, for the reason above. By hand, copies
that join across planes, across batches, or into the entry being answered
failed the bench too. The bench takes the read side's port timing from
``ibc_walk`` and a fill latency of at least two cycles, neither of which the
specification states, and it sees only the batch parity that the log keeps.
The sign-off command's mutant draw runs the top-level bench alone, so it
still counts mutant 103 as a survivor.

fresh_ok at distance 1
~~~~~~~~~~~~~~~~~~~~~~

The chroma reader takes a read of the next unit through ``fresh_ok`` when its
issue stage is empty, luma is still in the unit before and the next unit is
not near. The issue stage is empty only when the unit queue holds nothing past
the reader's unit. The decoder pushes a unit within eight cycles of its CU
command, and luma takes at least 16 cycles for any unit, so with the parser
always valid the queue runs dry only at the start of a picture. The probe of
the eleven bench runs found no such cycle.

The parser of the testbench can now hold commands back. A case may carry
``holds.hex`` with one line per command, the number of ``pic_`` words that
must have been taken before the command is sent. The valid/ready handshake of
*Lubeck-IBC interface* lets the parser keep ``cmd_valid`` low for any number
of cycles, and the held ``cmd_valid`` never depends on ``cmd_ready``.

``span_held_420`` is a direct CTU followed by 16 units of 16x16. The CU
command of each unit is held until luma is 26 steps from the end of the unit
before. The even units copy the left CTU with vector (-64, 0), and the odd
units copy the unit just before with (-16, 0), which makes them near. A scratch
probe in a copy of ``ibc_chroma_walk`` counted 8 cycles in the walk run in
which a read of a unit that is not near reached the empty issue stage at
distance 1 with ``fresh_ok`` set, and each of these reads issued in the next
cycle. In 8 more cycles the first read of a near unit arrived the same way and
waited 9 cycles, until the reader saw luma in its unit. With random flow
(seed 2) the case took the path 7 times. No other case of the eleven runs took
it, and ``backpressure_420`` had one arrival of a near unit. Holds from 19 to
33 steps before the end of the unit before all take the path, so 26 lies in
the middle.

The cycle model had no command timing, because it took the unit queue to be
always ahead of both readers. It now reads the holds. The step whose word
releases a held command reaches ``pic_`` in the ninth cycle after its F0 (W1,
``u_pic_stage``, ``u_pic_skid``), the bench raises ``cmd_valid`` after that
edge, and the port register adds a cycle, so the decoder takes the command 11
cycles after that F0. The decoder then spends one cycle on the CU command and
three on each PU command and pushes the unit in the next cycle, as section
Command decoder of *Lubeck-IBC specification* states. Either reader can issue
from the unit six cycles after the push. For the luma walker these are the
head register and its four stages. The specification had not stated the
chroma reader's stages ahead of C0. Its section Command decoder now gives six
cycles for both readers, which is what the RTL takes, and the model follows
it. A unit that follows no held command is queued in
time as before, so every other file that ``tb/gen_cases.py`` writes is
unchanged, and the model's workload stays at 1,069 and 1,272 cycles a CTU.

The model matched the RTL on 40 scratch 4:2:0 pictures with units of 8x8,
16x16 and 32x32 in all three partitions, split and unsplit, held between 4 and
48 steps before the end of the unit before. It also matched on the picture of
``span_held_420`` with 13 holds between 16 and 36 steps, and with all units
copying the left CTU on 7 holds between 12 and 40 steps. ``test_held_command``
in ``tests/test_model.py`` keeps four 4:4:4 pictures of one held 64x64 unit,
which the RTL also took in the cycles that the model gives.

Scratch copies of the RTL each changed the line of ``fresh_ok`` alone, and
were built with the sign-off command's own Verilator line and the changed
bench. Each ran all eleven bench runs.

=================================== ================== ======================
RTL                                 ``span_held_420``  runs that fail
=================================== ================== ======================
as frozen                           2,256              none
distance 1 term stuck at 0          2,264              walk
near ignored                        2,248              walk
distance 1 term stuck at 1          2,248              walk, workload
=================================== ================== ======================

The first mutant fails with ``span_held_420: 2264 cycles from the first step
to the last, expected 2256``. Each of the 8 reads of a unit that is not near
waits one cycle, because the next cycle's ``stay_ok`` accepts it. When only
near is ignored, each near unit's first read goes at once, but the reads after
it still wait for luma through ``issue_ok``, so each near unit gains one cycle.
No data word differs in either. With the whole term stuck at 1, any unit is
accepted into an empty issue stage. The walk run then also fails on both
halves pictures (2,594 cycles against 2,595), and ``workload_420`` fails on
its data (``pic word 53248 at x 64 y 384``). The first two mutants fail no
other check of the eleven runs.

``python3 tb/gen_cases.py`` wrote the new case and left every other file
unchanged. ``make ci-model`` passed its 38 tests. ``signoff run
signoff/lubeck_ibc.toml --only bench`` passed 15 of 15 items in 33 s with
``bench_ctu_cycles`` 1,337. The mutant is not in the sign-off draw, so the
bars are unchanged. Run mutants-h5, ``signoff run signoff/lubeck_ibc.toml
--only lock,design,bench,mutants,coverage -j 2`` on this bench, passed all
five checks: bench 15 of 15, coverage 3 of 3, and the draw 30 of 30 and 18
of 20 (survivors 91 and 103, as before) in 478 s.

Mutant 91 alone is proved equal at the outputs.
