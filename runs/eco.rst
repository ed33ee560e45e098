ECO of the routed design
========================

Run signoff-1 found setup, hold, slew and capacitance misses that the flow
had never seen, because timing was last repaired after the clock tree with
placement estimates, and routing took some wires around the macros. The eco
stage (``flow/eco.tcl``) now sits between routing and the final report and
repairs the routed design against its own extracted wires.

The stage routes the design globally again, so that the resizer can estimate
the nets it changes, and reads the routed wires through the kit's extraction
rules (``extract_parasitics``, ``read_spef``). On route-6, the layout of the
cts-leaves tree, that gave before any change:

.. code-block:: text

   eco: before repair
   worst slack max -1.649
   worst slack min -0.828
   tns max -8.693

Clock gate enables
------------------

The worst setup path ran from ``fill_valid`` through a NAND and a buffer to
an ``o21ai_1`` placed 450 um north of the fill skid's clock gate, beside the
logic of its other two inputs, and back down to the gate's enable (1.1 mm of
wire, 2.95 ns of slew, -1.72 ns on run eco-0, the first attempt on the
cts-100 layout). The resizer alone brought it to -0.33 ns and could go no
further. A clock gate's clock arrives about 0.6 ns before its registers'
(2.53 ns against the 3.1 ns mean at the slow corner), and its enable must
also meet the gate's setup of up to 0.66 ns, so the enable of a gate has the
least time of any path. The stage now moves the last cell of every enable
that misses by more than the margin next to its gate, when it lies over
100 um away. On route-6 that moved the enable cells of both fill skid gates
(``_69811_`` and ``_69802_``). The path through ``fill_valid`` then had
+0.376 ns before any repair, and the worst path into the gate started at a
register of the far buffer.

Repair
------

``repair_design`` with 10% slew and capacitance margins, ``repair_timing``
for setup with a 0.05 ns margin and for hold with 0.08 ns, and then a delay
cell (``sg13g2_dlygate4sd1_1``) before each endpoint that the hold repair left
short, where the setup slack is at least 1.5 ns. On route-6:

.. code-block:: text

   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0035] Found 18 fanout violations.
   [INFO RSZ-0036] Found 38 capacitance violations.
   [INFO RSZ-0038] Inserted 68 buffers in 93 nets.
   setup    final -0.118 ns at u_far.read_address[2]/D (2 endpoints), RSZ-0062
   hold     -0.828 ns at the start, final -0.199 ns at u_align.c4_current[44]/SCD, RSZ-0064
   eco: 6 delay cells on endpoints that the hold repair left
   eco: 2906 nets to route again

Only new, resized and moved cells are legalized. The others keep their
places.

Routing
-------

The first design of the stage cleared the wires of the changed nets only
and routed them again incrementally. On both the cts-100 layout (run eco-0)
and route-6 (run eco-1a) the detailed router stopped in its first iteration
with DRT-1010 on wires that it read back from the routed database, some on
nets that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1514.1) end=(14.4, 1514.52), layer Metal3 on net s_axi_rdata[2]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.88, 2210.88) end=(51.84, 1645.98), layer Metal4 on net pt_out_ctrl[3]

A check after incremental global routing found no repaired net with a wire
again, so the wires come from the routed database itself. The stage now
clears every signal wire (``ECO_FULL_ROUTE``, which the eco stage sets) and
the detailed router routes the whole design from the global route (run eco-1).

Result
------

Run eco-1 took 80 minutes on 7 threads, most of it in detailed routing of
the whole design (0 violations) and two rounds of antenna repair (48, then 2,
then 0 nets). The stage's own report on the extracted result, with the slow
and the fast corner in one session:

.. code-block:: text

   eco: after repair
   worst slack max -0.091
   worst slack min -0.060
   tns max -0.263
   place19385/A          2.51    2.72   -0.21 (VIOLATED)    (3 loads of _54392_)
   place23947/X          0.30    0.34   -0.04 (VIOLATED)    (capacitance, 3 drivers)
   u_window.u_bank_cb_even_lower.sram/A_DOUT[13]  0.06  0.08  -0.01 (VIOLATED)  (6 SRAM outputs)

======================== ============= ============
figure                   before repair after eco-1
======================== ============= ============
setup WNS (slow)         -1.649 ns     -0.091 ns
setup TNS                -8.693 ns     -0.263 ns
hold WNS                 -0.828 ns     -0.060 ns
slew violations          46            4
capacitance violations   38            10
======================== ============= ============

The remaining misses are small, and a second round of the stage would cost
another full detailed route. They stand as they are in the sign-off run of
this layout (run signoff-2).

The stage extracted its parasitics before writing ``6_1_fill.odb``, and
extraction drops the detailed router's minimum-area patches from the wires.
The routing check of run signoff-2 found 18,847 minimum-area markers on
Metal2 to Metal4 for that reason. The script now writes the database before it
extracts. That order has not yet been run.
