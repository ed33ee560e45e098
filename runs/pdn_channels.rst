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

Static IR drop has not been run on this grid yet.
