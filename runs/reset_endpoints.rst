Unconstrained reset endpoints
=============================

The first CI run of the real RTL placed the design and then stopped in the
placement check:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_core_reset.first_stage$_DFF_P_/D
     u_reg_reset.first_stage$_DFF_P_/D
   FAIL timing: 2 unconstrained endpoints

Both reset synchronizers now sample the raw reset on the D pin of their first
stage, because they synchronize assertion as well as release. The SDC bounded
the reset ports with set_max_delay only, and OpenSTA starts no path at an
input that has no input delay, so the bound applied to nothing. The stand-in
netlist that the check was first tried on took the reset on a clear pin and
did not show this.

The functional SDC now gives both reset ports an input delay of 0 on their own
clock, which only gives the path a start, and keeps the 4 ns maximum delay
with the hold check cut. check_setup then reports no unconstrained endpoint,
and the path reads 0.11 ns against 3.64 ns required.

======================== ============ ============
figure                   before       after
======================== ============ ============
unconstrained endpoints  2            0
reset path (slow)        not timed    3.54 ns slack
======================== ============ ============
