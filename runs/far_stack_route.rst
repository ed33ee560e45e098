Far stack routing at the RTL of 31ce07a
=======================================

Run make-signoff-5 is ``make signoff`` in a clone of a478635 (RTL of
31ce07a: packed 4:2:0 luma words, far read queues of 8 groups, fill beats
first, no cycle lost at a change of batch), with an empty build folder.
Synthesis gave 42,011 logic cells without buffers (39,520 at 069096a).
Placement and the clock tree ran, and global routing of both outlines
stopped after its 30 extra iterations:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

========= =============== ==================
layer     base overflow   reduced overflow
========= =============== ==================
Metal2    563             543
Metal3    264             230
Metal4    884             1,136
Metal5    152             110
total     1,863           2,019
========= =============== ==================

Every overflowing GCell of the base lies over the far stack, x 2,500 to
3,110 um and y 529 to 1,226 um (``runs/far_stack_congestion.png``, base
left and reduced right, overflow in yellow to red). The far macros block
Metal1 to Metal4 over their whole 596 um width, and the stack stands against
the east core edge, so a net from the lower far channel to the upper one
must go round the west end of the stack. The nets named most often in the
congestion report are the gated clocks of the far read queue entries (789
mentions), the fill beat bits ``beat_data[31:0]`` (546) and the queue
entries themselves (530).

The packed words put such nets where the plan had none. *Lubeck-IBC
specification*, Bank pairs, keeps each half of the fill beat and of the read
select in its own channel, with only the address, enable and write of each
pair crossing. A packed odd luma group is written from ``fill_data[31:0]``,
which enters at the lower channel, into the high macros, which face the
upper one, and is read from them into the low bits of a queue entry: 32
write and 32 read nets cross. The queues of 8 groups also put 1,280 flops
and 16 gated clocks into the two channels, against 640 and 8 before.

Two probes ran the base from synthesis to global routing in scratch copies,
at eight threads:

================ ====================================================== ===========
run              RTL                                                    overflow
================ ====================================================== ===========
make-signoff-5   31ce07a                                                1,863
probe-route-xa   31ce07a, each queue entry's low and high bits behind   2,069
                 clock gates of their own, chroma queue of 6
probe-route-xb   as probe-route-xa, with packing off (luma_packed 0)    440
probe-route-e1   31ce07a with queues of 4 groups and room rules for     0
                 them (routing only: the far rate then misses)
probe-route-e2   31ce07a with packing off                               42
probe-route-e3   9b5cdb9: luma entries of 32 bits, 4:4:4 chroma through 0
                 the chroma queue
================ ====================================================== ===========

The packed words alone route: with the queues at 4 groups, as before
c241246, global routing converged with no overflow in 6 minutes
(probe-route-e1). The queues of 8 alone nearly do (42, probe-route-e2). It is
the two together, the larger queues filling the channels that the packed nets
must also leave, that overflow, and splitting each entry's clock gate by
channel made it worse (2,069 against 1,863).
Without packing the design does not meet the throughput: in 28 scratch 4:2:0
draws of the workload's definition (24 with splits of 0.75, 0.6 and 0.5,
partitions 0.4, 0.3 and 0.3 and half of the vector components odd, and 4 with
the generator's defaults), 31ce07a with packing off reads up to 1,404 cycles
per CTU, and 31ce07a up to 1,327. The read priority between the streams did
not change that: on the RTL of probe-route-xb, the emptier stream first, luma
first and chroma first read 1,408, 1,415 and 1,408 on the worst draw.

No detailed routing, ECO or sign-off ran at this RTL, and no database of it
exists. Release 1.1's databases stay the tape-out layout. Commit 9b5cdb9 takes the first of the ways below: a luma entry kept all 96
bits of its word only because in 4:4:4 the chroma components came from the
luma head. They now go to the chroma queue, which in 4:4:4 takes an entry
with every luma group and pops with luma, so the queues hold 768 flops and
no luma queue clock crosses the stack. Its base global route converged with
no overflow in 6 minutes (probe-route-e3), with the same throughput figures.
Run make-signoff-6 builds both outlines at it (section below).

The ways considered: queues that hold fewer flops in the far channels, or the
packed read kept in entry bits that already lie in the upper channel and
selected at the far group registers, whose 4:4:4 chroma inputs already come
from there. The queues cannot simply shrink: with 4 groups and a room check
that also subtracts the F1 pop, 4:4:4 far rows of 32 at an offset read 1,280
cycles per CTU (80%), and the dense 4:2:0 draws up to 1,393 (scratch run).
Narrow luma entries, with 4:4:4 chroma taken through the chroma queue, keep
8 luma entries at 32 bits; that is the one built.

make-signoff-6
--------------

Run make-signoff-6 is ``make signoff`` in a clone of 9b5cdb9 with an empty
build folder, started at 19:59. Synthesis gave 40,610 logic cells without
buffers. Both outlines routed:

============================== ============== ==============
step                           base           reduced
============================== ============== ==============
global route overflow          0              0
global route time              8 min          14 min
detailed route violations      0              0
detailed route wire (um)       6,733,093      6,764,652
detailed route time            36 min         38 min
============================== ============== ==============

The ECO stage then read the routed layouts (its own readings, with the SDC
read again on the extracted wires since 7203256):

.. code-block:: text

   base     eco: slow setup -2.501 ns, hold -0.374 ns
   base     eco: as routed port skew slow +0.583 ns at u_fillreq_skid.out_valid$_DFF_PN0_, 10 of 1209 port registers beyond 0.5 ns
   reduced  eco: slow setup -8.733 ns, hold -2.750 ns
   reduced  eco: as routed port skew slow +3.317 ns at u_fill_skid.spare_data[50]$_DFF_P_, 221 of 1209 port registers beyond 0.5 ns

The base reading lies within what earlier ECOs repaired (-3.545 ns in run
eco-corners). The reduced one does not: after its tree stage the reduced
outline read -0.111 ns on five endpoints, and a port skew of 3.3 ns at the
fill skid's spare entries points at their clock after routing, or at the
port budgets' reference register now picked on the extracted wires. Neither
was examined.

The run was ended at 22:20 so that this work could land within the session.
The base outline was then in its last-fix stage: after the ECO and its
antenna and fill stage it read setup -1.035 ns at slow, hold +0.081, +0.051
and -0.023 ns at slow, typical and fast, and port skew 0.585 ns at
``u_fill_skid.out_valid``, and its first clock pass had moved two port
register leaves and the clock buffers of three window banks (the SRAM rule
of 7203256, which now also reads the setup slack from the macro, 0.67 to
0.88 ns there). The reduced outline was still in its ECO stage. No final
database, GDS or sign-off run came from make-signoff-6.
