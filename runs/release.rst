Release 1.0
===========

Release 1.0 is commit aba48d4. Its RTL is that of a0753a3 and its flow that
of 68301bc, and both outlines were signed off from 23b724f, whose RTL, flow,
constraints and sign-off configuration aba48d4 keeps unchanged.

Release bars
------------

Runs release-reduced-1 and release-base-1 are ``signoff run
signoff/lubeck_ibc.toml -D variant=VARIANT --release`` from the checkout of
aba48d4, on the final databases that ``make`` built at the flow of 68301bc
(reduced-fix-15, SHA-1 4ff670909cf9..., and eco-fix-13, SHA-1
4e564ad46c64...), the ones that signoff-reduced-3 and signoff-9 signed off.
The reduced run used seven cores and took 37 minutes, the base run four
cores and 66 minutes, beside the ``make signoff`` run below. Neither was
recorded. The kit's extra DRC rules are left out at a release of over 10,000
cells, as they are in every run of this project.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 2142 s
   PASS  lvs          11 of 11 items passed, 2192 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=1337 ... power_mw=92.01 period_ns=8.47 setup_slack_ns=0.10655 hold_slack_ns=0.034255 ...
   SIGNOFF PASS lubeck_ibc-reduced: 31 passed; not applicable: rebuilt, levels, faults

   PASS  lvs          11 of 11 items passed, 2498 s
   PASS  mutants      2 of 2 items passed, 3232 s
   PASS  drc          3 of 3 items passed, 3945 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=1337 ... power_mw=88.752 period_ns=8.47 setup_slack_ns=0.092134 hold_slack_ns=0.002141 ...
   SIGNOFF PASS lubeck_ibc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both reports give ``"release": true`` and nothing not run. The figures equal
those of signoff-reduced-3 and signoff-9, and the record check, which the
recorded runs left out, passes on both. Nothing in ``signoff/pending`` names
a sign-off check. Its two rows, clock_tree and review_collision, are the
project's own and stay open (see below).
