Timing-driven global placement
==============================

The RTL iterations for placed timing were judged with timing-driven global
placement off, as the flow had it from the stand-in runs. The worst paths that
stayed after repair_timing were long wires across the macro field: far buffer
to alignment, output buffer to the east edge, and selects with wide fanout.
The placer did not know which nets were critical and spread those cones over
the spine and the channels.

The same RTL (the working tree during the RTL iterations, between the fourth
and fifth placed iteration, RES_FIFO_DEPTH 8) was placed twice with the
committed floorplan, once with GPL_TIMING_DRIVEN off and once on, and judged
by repair_timing on the placed database at the slow corner with ideal clocks.

.. code-block:: text

   off, after placement:       worst slack max -2.972   tns max -431.155
   off, after repair_timing:   worst slack max -0.394   tns max -1.671
   on,  after placement:       worst slack max 0.280    tns max 0.000
   on,  after repair_timing:   worst slack max 0.280    tns max 0.000

================================ ============== ==============
figure                           off            on
================================ ============== ==============
WNS after placement (ns)         -2.97          +0.28
TNS after placement (ns)         -431.2         0.0
WNS after repair_timing (ns)     -0.39          +0.28
worst recovery slack (ns)        not read       +2.59
routability congestion estimate  1.128          1.114
================================ ============== ==============

The worst endpoints with the placer timing-driven are the scan outputs and the
far buffer's chroma registers, at +0.28 to +0.7 ns. Timing-driven placement
is now on. The concern that kept it off, a failure once scan flops were in the
netlist, did not appear: scan replacement and stitching ran as before. The
run took 14 minutes on 6 threads, against 11 with it off.

Not checked here: hold (ideal clocks), timing after the clock tree, and
global routing, which overflowed on an older netlist (runs/first_route.rst).
