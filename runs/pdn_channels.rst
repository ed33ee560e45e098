Power grid channels
===================

The first floorplan of the stand-in netlist (real ports and macros, rough
logic) stopped in the power grid step:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 56.4800) - (361.9200, 72.0400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The core grid then had Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps. pdngen joins each layer to the next one up, and horizontal
Metal5 straps run parallel to the horizontal rails, so no rail ever met a
strap and every rail was left as an unconnected channel.

The rails now reach TopMetal1 through via stacks where the straps cross them,
and Metal5 straps are laid only over the SRAMs, where they cross the upright
Metal4 supply pins. check_power_grid then found every shape of VDD and VSS
connected.

============================ ============== ==============
figure                       before         after
============================ ============== ==============
grid step                    PDN-0179       passes
VDD and VSS                  not built      all shapes connected
supply layers                M1, M5, TM1    M1, M5 (SRAMs), TM1
============================ ============== ==============

Run signoff-2 analysed the static drop on this grid at the 88.91 mW of the
workload. The worst drop is 1.784 mV (0.149%) on VDD and 1.748 mV (0.146%) on
VSS, both on the standard-cell rails at the south edge, below the lowest feed
points. These rails reach TopMetal1 only through the via stacks under its
straps. The SRAM supply pins, under their own Metal5 straps, drop at most
0.053 mV. ``make review-ir`` reads these figures from the voltage maps of the
run (*Lubeck-IBC design review*, row A11):

.. code-block:: text

   VDD cell: worst 1.784 mV (0.149%) at hold28474 Metal1 (102.0, 11.0)
   VDD sram: worst 0.053 mV (0.004%) at u_far.u_far_p1_low.sram Metal1 (2780.3, 770.9)
   VSS cell: worst 1.748 mV (0.146%) at FILLER_1_264 Metal1 (134.9, 15.1)
   VSS sram: worst 0.046 mV (0.004%) at u_far.u_far_p0_low.sram Metal1 (2780.3, 588.8)
