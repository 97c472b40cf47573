.. ============================================================================
.. specification.rst : Girasol-RTU design specification
.. ============================================================================

===========================
Girasol-RTU specification
===========================

1 Design
========

Girasol-RTU is the packet ray-box test array of a mobile GPU's ray traversal
unit. It tests a packet of 16 rays against the four children of one node of a
four-wide bounding-volume hierarchy every four cycles, which is one child and
sixteen ray-box tests per cycle at 1.1 GHz. The GPU carries six arrays, one for
each shader core.

The array is built from two levels. The tile, ``rtu_tile``, holds one ray of
every packet and evaluates one child's six planes per cycle. It is hardened once
and placed sixteen times. The top, ``girasol_rtu``, holds the node input, the
packet control, the stack SRAM, the leaf and update ports, the ray and result
ports and the register port.

A packet is loaded as 16 ray beats into a free slot, ray i into tile i. Its
traversal starts with a request of the root pointer. Each node returned by the
node cache is decoded at the top and broadcast to all tiles. Every tile moves
the node into its ray's frame, evaluates children 0 to 3 in consecutive cycles
and returns a hit bit and an entry distance for each child. The top forms each
child's active mask, orders the children by the distance of the packet's
leading ray, requests the nearest inner child, pushes the other inner children
on the packet's stack and sends leaves to the triangle unit. The triangle unit
returns t_max updates, which are written straight into the tiles, and one
completion for each leaf. A packet whose stack is empty and whose leaves are
all completed ends and drains its 16 t_max values on the result port.

The main figures of the design as built are listed below. Section 17 sets
them against the plan.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Kit                             ASAP7, OpenROAD-flow-scripts
Corners                         setup at SS 0.63 V 100 C, hold at FF 0.77 V 0 C,
                                power at TT
Compute clock ``clk``           0.909 ns (1.1 GHz)
Register clock ``reg_clk``      4.0 ns, asynchronous to ``clk``
Packets in flight               ``PACKETS`` = 8
Cells after synthesis           tile 48,974 (run T7), top 40,443 of its own
                                (run P13)
Stack SRAM                      one ``fakeram_256x64``, 32 entries per slot
Routing layers                  tile M1 to M5, top M1 to M7, M8 and M9 supply
Tile outline                    85.698 x 129.330 um
Block outline                   737.586 x 344.520 um, 84.24 um spine
==============================  ===============================================

The ports, word formats, register map and the outcome of every request that
meets another on one address or resource are given in the interface
specification.

2 Packets in flight
===================

``PACKETS`` is 8. The parameter keeps its default at every instantiation, and
the slot field of every port is 3 bits wide.

The count follows from the request loop. A node accepted in cycle 0 gives its
next request in cycle 18 (section 6). The node cache answers within 8 cycles,
and the response waits at most 2 cycles for the next four-cycle node slot.
One packet therefore returns every 18 + 8 + 2 = 28 cycles, which is exactly
seven node slots, so seven traversing packets fill every slot.

Packet turnover needs an eighth slot. A packet that ends in node slot 0 frees
its slot only after its last leaf completion and its drain (about cycle 46).
The next packet then loads its 16 rays (to about cycle 63), requests its root
(cycle 66) and takes its first node in cycle 84. With seven slots the node
slots at cycles 28 and 56 stay empty, and packets of 30 nodes reach about
15.0 tests per cycle. With eight slots one packet drains and loads while seven
traverse, and it takes the freed node slot. One spare slot covers a turnover
of about 84 cycles, which is enough while a packet ends less often than once
every 84 cycles (packets of more than about 21 nodes on average, since seven
packets of N nodes end every 4N cycles).

The requirements accept 5 to 8 slots after trial synthesis. Each slot costs
every tile one 256-bit register-file entry and one more input on 256 bits of
read multiplexers, about 550 cells or 2% of the tile (about 9,000 cells in the
block, an estimate), and the top one packet-table entry. The 256-word stack
SRAM holds eight regions of 32 words, so eight slots fill it. Fewer slots lose throughput
in proportion (five slots cover 20 of the 28 cycles, about 11.4 tests per
cycle). The count of 8 is a decision taken before the first tile synthesis and
is not swept. The trial synthesis sets the tile outline (section 11), not the
slot count.

3 Number formats and arithmetic
===============================

3.1 FP20
--------

FP20 is a 20-bit float with the FP32 exponent and a short fraction. Every FP20
value is exactly the FP32 value with 12 trailing zero fraction bits, so an FP20
operand is widened to FP32 by appending zeros. Its fields and special codes are
listed below.

=================  ============================================================
Field or code      Value
=================  ============================================================
bit 19             sign
bits 18:11         exponent, bias 127
bits 10:0          fraction
exponent 255       infinity (fraction 0) or NaN
``20'h00000``      +0, the only zero a result can be
``20'h7F800``      +infinity
``20'hFF800``      -infinity
``20'h7FC00``      canonical NaN
=================  ============================================================

3.2 Rounding
------------

Every FP32 or FP20 operand whose exponent field is 0 is read as +0, whatever
its sign and fraction. Results are rounded down (RD, toward minus infinity) or
up (RU, toward plus infinity) from the exact real value x by these steps:

1. A NaN x gives ``20'h7FC00``. An infinite x keeps its sign.
2. x = 0 or \|x\| < 2^-126 gives +0 in either direction and for either sign.
3. Otherwise the significand is rounded to 12 bits (1 hidden and 11 fraction
   bits) in the given direction. A rounded magnitude of 2^128 or more gives
   the infinity of the sign of x, in either direction.

Any NaN operand gives NaN. Infinities of the same sign subtracted, or of
opposite signs added, give NaN, and so does 0 times infinity. An infinity plus
or minus a finite value is that infinity, and an infinity times a nonzero
finite value is an infinity with the product's sign.

3.3 Tile arithmetic
-------------------

The tile computes its results bit-exactly as the reference model does. Its
inputs for each node are the node origin O[a] (FP32, a = x, y, z), the node
exponent E[a] (8-bit unsigned) and the child planes qlo[c][a] and qhi[c][a]
(8-bit unsigned, c = 0 to 3). The ray supplies its origin o[a], its inverse
direction v[a], t_min and t_max, all FP32.

1. Frame transform, once per node. diff[a] = O[a] - o[a] exactly, after the
   flush. dlo[a] = RD(diff[a]) and dhi[a] = RU(diff[a]).
2. Planes, for each child. s[a] = 2^(E[a] - 127) exactly, for E from 0 to 255.
   plo[c][a] = RD(dlo[a] + qlo[c][a] * s[a]) and
   phi[c][a] = RU(dhi[a] + qhi[c][a] * s[a]), with the sums exact before
   rounding. The term q * s is finite and never negative, and the NaN rules
   apply when dlo or dhi is infinite or NaN.
3. Distances, for each child and axis. Each is the exact product of an FP20
   plane and the full FP32 v[a] (24-bit significand), rounded once. For v[a]
   with sign 0 after the flush, tn[a] = RD(plo * v[a]) and
   tf[a] = RU(phi * v[a]). For v[a] with sign 1, tn[a] = RD(phi * v[a]) and
   tf[a] = RU(plo * v[a]).
4. Slab. The child is a miss when any tn or tf is NaN, or when t_min or t_max
   is NaN. Otherwise near = max(tn[x], tn[y], tn[z], t_min) and
   far = min(tf[x], tf[y], tf[z], t_max), compared as real values with FP20
   widened exactly to FP32, and hit = (near <= far). The entry distance is
   dist = max(tn[x], tn[y], tn[z]) as FP20, without t_min. It has no defined
   value when hit is 0.

3.4 Why the rounding is conservative
------------------------------------

A box test must never miss a ray that meets the exact box, while a false hit
only costs work. The rounding keeps every computed slab interval around the
exact one.

* The frame offset is rounded twice. The lower planes take dlo <= diff and the
  upper planes take dhi >= diff, so the lower face only moves down and the
  upper face only moves up. A single rounded offset would move one face of
  every child inward by up to one FP20 step.
* The plane sums round the same way, so plo is at most and phi at least the
  exact plane.
* For v >= 0 the near plane is the lower one. plo * v is at most the exact
  product, and RD keeps it so. phi * v is at least the exact product, and RU
  keeps it so. For v < 0 the roles swap, so phi * v is the smaller product
  and is rounded down, and plo * v the larger and is rounded up. Every tn is
  therefore at most and every tf at least its exact value.
* The inverse direction enters the product with its full 24-bit significand.
  Rounding v to FP20 first, in either fixed direction, would move some near
  distance up or some far distance down, and can turn a hit into a miss.
* A rounded magnitude of 2^128 or more lies beyond every finite FP32 t_min and
  t_max, so sending it to the infinity of its sign cannot change a comparison
  with a finite bound.
* The flush is the one step that is not outward. It moves a value by less than
  2^-126 toward zero. With t_min >= 0 it cannot lose a hit whose exact far
  distance is that small, because every near distance is then also flushed or
  negative.

A NaN from 0 times infinity (a ray parallel to an axis and starting on a plane
of a box) is a miss, as every NaN is.

4 Node format
=============

A node is 64 bytes on the 512-bit node port. It holds the node origin (three
FP32 values), one 8-bit exponent for each axis, and for each of four children
six 8-bit planes, a 32-bit pointer and an 8-bit info field. A plane q of axis a
stands at O[a] + q * 2^(E[a] - 127) in world space. The info field gives the
child type in bits 1:0 (0 and 3 empty, 1 inner, 2 leaf) and the primitive
count in bits 7:2. An inner child's pointer is a node index and a leaf's
pointer is a primitive address. The bit positions are given with the node word
in the interface specification.

The top sends the origin, exponents and planes to the tiles (312 bits) and
keeps the pointers and info fields in its packet control.

5 Traversal
===========

5.1 Child order
---------------

Slot s holds one packet, and ray i of that packet lives in tile i,
register-file entry s. A packet starts with a request of the pointer in the
``ROOT`` register with the mask ``16'hFFFF``.

For a node of slot s with incoming mask M (never zero), the leading ray lr is
the lowest set bit of M. Child c is active for the rays in
active[c] = hit[c] & M when its type is inner or leaf, and for none otherwise.
Its sort key is dist[c][lr] when the leading ray hits child c, and a miss key
after every distance, infinite ones included, when it does not. Keys compare as
real values (no -0 occurs, and a distance of +infinity sorts before the miss
key). The children with a nonzero active mask are sorted by (key, c) in
ascending order.

Leaves go to the leaf queue in sorted order, each with its pointer, count,
active mask and slot. The next request is the first inner child I0 in sorted
order, with mask active[I0]. The other inner children In to I1 are pushed in
that order, farthest first, so I1 is on top. A node with no active inner child
pops the stack and requests the entry on top. When the stack is empty the
packet has no more nodes.

5.2 Stack
---------

Each slot has exactly 32 stack entries. One is the top-of-stack register,
which serves a pop without an SRAM read, and 31 are SRAM words at addresses
s * 32 + 0 to s * 32 + 30. A push to a full stack is discarded. It sets the
packet's overflow flag, which leaves with its results (``res_overflow``), and
``STICKY[0]``. The packet then continues with the entries it holds, so some
subtrees are not visited, as the model does.

The SRAM has one port. A node needs at most three pushes or one refill of the
top-of-stack register. Pushes fall in cycles 17 to 19 after acceptance, and
nodes of the array are four cycles apart, so the accesses of successive nodes
never collide.

5.3 Leaves and completions
--------------------------

The top counts the outstanding leaves of each slot. A leaf counts from the
cycle it enters the leaf queue until its completion arrives. A completion is an
update word whose t_max field is exactly ``32'hFFFFFFFF``, a NaN that is never
a hit distance. Every other word writes t_max, ``32'h80000000`` (-0) included.
The triangle unit sends exactly one completion per accepted leaf, after all of
that leaf's updates. It sends an update only when the value is smaller than
the last one it sent for that slot and ray, or than the loaded t_max, so the
tile writes t_max without a compare.

An update or completion for a slot that is not traversing, and a completion
for a slot whose outstanding count is zero, are dropped and counted. A node
response for a slot with no outstanding request is dropped and counted too.

5.4 Packet end
--------------

A packet ends when it has no more nodes and its outstanding-leaf count is zero,
at once or when the last completion arrives. It then drains eight result beats.
Beat k carries the final t_max of rays 2k and 2k+1, with the slot and the
overflow flag. The slot becomes free when beat 7 is accepted. The final t_max
is the loaded value or the last update, and it does not depend on when updates
reach the tiles, because updates only decrease and every box test is
conservative.

6 Pipeline and latency
======================

The node pipeline is listed below. Cycle 0 is the node handshake. Where a stage
meets a pin, the cycle is the one in which the value is at that pin.

======  =====================================================================
Cycle   Stage
======  =====================================================================
0       node handshake, west input register
1       centre register, field decode, slot and leading-ray lookup
2       quadrant broadcast registers, tile read-index registers (``rd_slot``
        at the tile pins in cycle 2)
3       node at the tile pins, tile input registers, register-file read into
        the operand registers
4-5     frame transform (FP32 subtract, RD and RU to FP20)
6-7     plane add, child 0
8-9     multiply, child 0
10      slab compare and min/max, tile output register, child 0
11-13   children 1 to 3, one cycle apart (child c at the tile pins in cycle
        11 + c)
14-15   gather of child 3 to the quadrant and centre registers
16      child order, push, pop and leaf decision
17      request register at the centre, first push
18      west output register, ``nreq_valid`` high when ``nreq_ready`` is high
        and no request is queued ahead
19      last push
======  =====================================================================

The next request or stack push of a node comes at most 20 cycles after its
acceptance when nothing contends. The planned loop reaches the request in
cycle 18, which leaves two cycles of margin. The slot index travels one cycle
ahead of the node data, so the register-file read runs in cycle 3 beside the
tile input register.

7 Tile
======

The tile is the register file, the frame transform, the slab unit with its FP20
adders and multipliers, and the edge registers. Every input is registered at
the tile edge and every output is a flip-flop, so the top sees only
clock-to-output and setup arcs.

The register file holds ``PACKETS`` entries of 256 bits in the ray word layout
(origin, inverse direction, t_min, t_max). It is built from flip-flops and
multiplexers. Each entry has two clock gates, one for the 224 bits that only a
load writes and one for t_max, which a load or an update writes, so no entry
needs a hold multiplexer. Both enables are decoded from the tile's edge
registers. Its ports are listed below.

=====  ==================================  ==================
Port   Fields                              Use
=====  ==================================  ==================
R0     origin                              frame transform
R1     inverse direction, t_min, t_max     slab compare
R2     t_max                               result drain
W0     whole ray                           ray load
W1     t_max                               update
=====  ==================================  ==================

A read delivers its operand from a register in the cycle after its registered
index. A write made in the read cycle is bypassed into it, so the read sees the
new value. A load on W0 and an update on W1 of one entry in one cycle write the
load. The read multiplexers sit in a cycle of their own, away from the plane
multipliers.

The tile's stages are cycles 3 to 13 of section 6. With T = 3 as the cycle in
which the node is at the tile pins, child c is at the output pins in cycle
T+8+c. The tile's port timing is given in the interface specification.

8 Top
=====

The top's units and their places in the spine are listed below.

============================  ==========  =====================================
Unit                          Place       Function
============================  ==========  =====================================
node input and decoder        west        node port, field decode, broadcast
                                          source
broadcast and gather          spine       repeater registers, one set for
repeaters                                 each quadrant
packet table and scheduler    centre      slot states, outstanding requests
                                          and leaves, packet ends
child order and stack         centre      child sort, push, pop, top-of-stack
controller, ``stack_ram``                 registers, node requests
leaf queue and update router  east        leaf port, update port, completion
                                          counting
ray loader and result drain   south       ray beats to W0, R2 reads to result
                                          beats
register interface            south       ``reg_clk`` half, ``clk`` half,
                                          registers
clock root and reset          spine       root clock gates, reset
synchronizers                 centre      synchronizers, tile resets
============================  ==========  =====================================

A quadrant is the four tiles of one half row, and its repeater registers sit in
the spine at the middle of those tiles. ``node_ready`` is high only when the
leaf queue has room for every leaf of the nodes in flight, so a leaf never has
to be dropped. SRAMs, clock gates and synchronizers are instantiated through
their wrappers.

9 Clocks and resets
===================

9.1 Clocks
----------

In mode ``func``, ``clk`` runs at 0.909 ns and is rooted at the spine centre,
and ``reg_clk`` runs at 4.0 ns, asynchronous to ``clk``, for the small
register-port domain near the south pins. In mode ``shift`` both run at
5.0 ns. Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode.
Both clocks enter at the south edge as pins, and no divided clock crosses the
block boundary.

9.2 Root clock gates
--------------------

Sixteen root clock gates drive one tile each. Each gate stands in the spine
in front of its tile's clock pin, so the gated net is a few microns long and
the tree reaches the gates rather than the tiles. A gate's enable is a flop
near the root. It is high while any node is in that tile's
pipeline, while a load, update or drain for the tile is in flight and for 16
cycles after the last such event, and during reset. Each event is known at
least one cycle before it reaches the tile, so the flop is set in time. In an
idle array only the top's clock tree and registers are clocked.

9.3 Insertion delay
-------------------

The top's tree drives each tile clock pin early by the tile's insertion delay,
which the tile's timing model carries, so the tile's flops and the top's
quadrant registers see the clock at about the same time. Balancing only to the
tile pins would leave a hold requirement of about 95 ps at FF on each tile
input.

The plan gave the tile's tree a budget of 180 ps at SS, which suits a tree of
about three buffer levels. The routed tile of run T7 carries 198.8 to 272.3 ps
in its SS timing view (the min and max of its clock tree paths), and its
registers see the clock 223.1 to 284.7 ps after the pin. Its ungated branch is
five buffer levels deep below two balancing buffers, at about 30 ps a level at
SS, so the budget is not met. Because the top's tree balances to the figure in
the view, the excess costs a longer top tree (section 9.4). The spread between
the min and max paths is folded into each pin's arc of the view. It is the
likely cause, not yet traced path by path, of the flat-timing setup miss into
the tiles (section 17).

9.4 Clock trunk
---------------

``clk`` is distributed by a drawn trunk rather than by the tree builder
alone. A binary trunk of BUFx24 along the spine centre, fed from a BUFx12 at
the ``clk`` pin and with wires of up to 100 um between stages (200 um up to
run P16), ends in one tap
for each of the eight tile columns. Each tap drives the root gates of its
column's two tiles and, where the column holds top registers, a chain of BUFx4
to the column's register net. The root gates are ICGx4, because an ICGx1 gave
a 140 ps slew into the tile's 8.7 fF clock pin. The tree builder builds only
the column register trees and the ``reg_clk`` tree. Up to run P17 columns 6
and 7 held no top registers; from run P18 on each column holds the clock-enable
and reset flops of its two tiles (see below), so all eight have a chain.

A register and the tiles of its column share the trunk down to the tap, where
the derates of the two sides part. Each chain is lengthened or shortened by
whole buffers until its column's registers arrive at the tile pins' mean
arrival plus the tile's insertion delay taken late, which is 1.05 times the
midpoint of the view's min and max clock tree paths. At the tree stage the
chains hold 5 to 8 buffers of about 27 ps at SS and are tuned against the
tile's early view (253.3 ps). The ECO stage tunes them again on the routed
extraction against the routed view (235.5 ps). In runs P13 and P14 it then
hung each port register more than 20 ps from the port registers' mean on the
nearest column leaf within 40 um that arrives at least 10 ps nearer the mean;
from run P15 on, port registers stay on their leaves after routing.
From run P14 on, the clock driver of a register pin with more than 55 ps of
slew at SS is upsized after the chains, and a net with a pin still over 60 ps
gets a BUFx8 at the centroid of its slow pins. From run P17 on, that buffer
is a sibling of the leaf's own buffer, fed from the same net, so that the
registers it takes keep about the leaf's arrival. From run P18 on, slow pins
more than 30 um apart in y are split at their middle and each half gets a
sibling of its own, because one sibling for pins on both edges of the spine
left 81.8 ps at TT.

Each tile's clock-enable flop (``enable[i]``) and reset flop
(``tile_rst[i]``), with the inverter that each drives, are placed 3 and 5 rows
into the spine beside the tile's root gate before the tree is built (from run
P18). The enable path into the gate has the cycle less the gate's lead over
the top's registers (about 340 ps at SS), and the reset reaches the tile's
reset pin, whose setup counts the tile's insertion delay; in run P17 both
flops sat near the middle of the spine, up to 330 um from their gates, and
missed setup by 44.7 and 105.3 ps.

The registers that a south input port drives through buffers alone are
placed at the spine's south edge above their pins (from run P17), so that each
such input crosses its tile in one straight wire of about 130 um. At the tree
stage they take 30 ps more hold margin than the SDC's 8 ps, because the hold
of those paths read about 30 ps worse at global route than on placement
estimates (run P14).

Every top register, the port registers among them, must arrive within 30 ps
of the registers' mean at SS and FF. The routed top of run P13 has all 9,398
``clk`` registers at 583.8 to 633.4 ps at SS and 373.0 to 405.8 ps at FF, with
the clock pins of tiles 0 and 15 at 362.8 and 368.9 ps at SS.

9.5 Resets
----------

``rst_n`` and ``reg_rst_n`` are asynchronous pins. Each passes through a
two-flop reset synchronizer in its own domain and is applied synchronously,
because the ASAP7 scan flops have no reset pin. Control flops (valids, states,
counters) are reset, datapath flops are not. Each tile's ``rst`` comes from a
top flop.

A reset of ``clk`` alone drops all packets, frees all slots and clears the
counters, ``STICKY`` and ``ROOT``. Every compute-side valid and ready output
stays low until the internal reset ends, so no port accepts a transfer while
the logic behind it is in reset.

A register access not yet acknowledged at the fall of ``rst_n`` waits for the
end of the reset. A request that the ``clk`` half sees during its reset is
flagged as interrupted and is not performed. The flag crosses to ``reg_clk``
through a two-flop synchronizer, and the port then drops the request and
raises it again once the flag and the acknowledge have cleared, so the access
is performed once, after the reset. The ``reg_ack`` flop samples the ``rst_n``
pin, the ``clk`` reset and the flag directly, without a synchronizer, and rises
only at an edge where all three are inactive. The pin covers the first three
``clk`` cycles of a pulse and the reset and the flag cover the rest, so no
``reg_ack`` rises after a fall of ``rst_n`` that met the access, at any legal
pulse width and ``reg_clk`` period. A blocked edge only delays ``reg_ack``, and
the flop has a full ``reg_clk`` period to settle before it is read.

A read already acknowledged keeps ``reg_ack`` and its data. The ``clk`` half's
request synchronizer has no reset, and its acknowledge and read-data registers
clear only while its synchronized request is low, so a ``clk`` reset cannot cut
short a read in progress, and the port ignores the flag once ``reg_ack`` is
high.

A reset of ``reg_clk`` alone clears the ``reg_clk`` half of the register
interface (``reg_ack`` low) and leaves the array running. The port takes
``reg_we``, ``reg_addr`` and ``reg_wdata`` with the edge that first samples
``reg_req`` and holds them until the request ends, so pins that a requester
changes as it resets are never performed.

The node cache, the triangle unit and the shader core share ``rst_n`` and
restart with it. The register requester shares ``reg_rst_n``.

10 Test
=======

Scan is full, with 17 chains. Chain i (0 to 15) enters tile i at
``scan_in[i]``, so that the tile's scan input keeps the port that drives it in
the RTL, and leaves the tile through a share of the top's ``clk`` flops, the
nearest first, to ``scan_out[i]``. Chain 16 holds the ``reg_clk`` flops. No
chain ends on the first stage of a synchronizer.
Each tile has one chain with its own scan ports. ``scan_en`` opens every clock
gate through its test enable. ``test_mode`` holds every synchronized reset
inactive, which bypasses the reset synchronizers. Both pins are held at 0 in
functional operation. The scan flops and chains are inserted by the flow after
synthesis, so the RTL ties ``scan_out`` to 0.

11 Floorplan
============

11.1 Tile outline
-----------------

The tile's core area is its cell area with scan flops over 0.58, and its
height is 1.5 times its width. The outline hook counts every DFFHQNx1 of the
synthesized netlist at the area of its scan twin SDFHx1, because the flops are
swapped only after the floorplan, and it rounds the width to the site grid and
the height to the row grid. The derivation is listed below with the figures of
run T7, which synthesized the frozen RTL (its synthesis report and its
floorplan log, ``FLW-0931``). Every tile run since T2 has used this outline.

================================  =============================================
Item                              Value
================================  =============================================
cells after synthesis             48,974, of which 4,976 DFFHQNx1
cell area after synthesis         6,026.5 um2, flops 4,976 x 0.2916 = 1,451.0
                                  um2
scan flops                        4,976 x 0.3645 um2 (SDFHx1) = 1,813.8 um2
cell area with scan flops         6,026.5 + 362.8 = 6,389.3 um2
core area at 58%                  6,389.3 / 0.58 = 11,016 um2
core width                        sqrt(11,016 / 1.5) = 85.70 um, rounded to
                                  1,587 sites of 0.054 um = 85.698 um
core height                       1.5 x 85.698 = 128.55 um, rounded to 476 rows
                                  of 0.27 um = 128.520 um
die height                        0.27 + 128.520 + 0.54 = 129.330 um
utilization at the outline        6,389.3 / 11,013.9 um2 = 58.0%
================================  =============================================

The row below the core keeps the lowest rail and its vias inside the die, and
the 0.54 um strip above it holds the pins clear of the grid. The die of
85.698 x 129.330 um, 11,083 um2, is within the tile's die-area goal of
11,100 um2. The routed tile's cells and taps fill 62% of the core (run T7).

11.2 Block
----------

Two rows of eight tiles are mirrored about a horizontal spine. The south row is
placed in R0 and the north row in MX, so that every tile's pin edge faces the
spine. The spine holds the top's cells and the stack SRAM (16.7 x 42.0 um) at
its centre, with the SRAM's M4 pin edge facing the stack controller. The SRAM's
pins are 24 nm squares reached only along M4, so the SRAM is placed on the M4
track grid (at 368.928, 151.440 um, runs P12 to P14) rather than on the row
grid. The broadcast runs along the spine on M4 and M6 and crosses the SRAM on
M6.

The channels between tiles hold no cells, and no bus needs them, because every
tile pin faces the spine. Their width is only a gap between the tile
abstracts, planned at 6 to 10 um. The 7.0 um asked for is rounded up so that
the tile pitch is a multiple of 0.432 um, the common grid of the sites and of
the M3 and M5 tracks, and every tile origin lies on it. The tile pitch is
therefore 215 x 0.432 = 92.880 um and the channel 7.182 um. The tiles' power
grid halo spans the channel, so no spine strap ends inside it.

The spine height is set by the horizontal tracks at its busiest cut, west of
the SRAM. There the two west quadrant buses run east to their last tile column
beside the gather, the ray load and the packet control. A quadrant bus carries
the node (313 bits), the ray load (263), the update (39) and the read and
drain requests (11), 626 bits from the quadrant's repeaters to its four tiles.
The derivation below counts the nets with pins on both sides of the cut
x = 280 um inside the spine, on the placed top of run P13 (the placement that
P14 reuses). A net that crosses the cut takes at least one track there, so the
count is a floor. The capacity is the count of the tracks of each horizontal
layer inside the 84.24 um spine that no supply wire covers at the cut, less
the layer's global-routing adjustment.

================================  =============================================
Item                              Value
================================  =============================================
nets across the cut               2,433 (quadrant buses 1,165, gather and
                                  results 225, buffered segments 477, other
                                  spine logic 566)
M2, 36 nm                         1,878 tracks clear of the rails, adjustment
                                  0.5, 939 usable
M4, 48 nm                         1,754 tracks, adjustment 0.2, 1,403 usable
M6, 64 nm                         1,088 tracks clear of the straps, adjustment
                                  0.2, 870 usable
usable tracks                     3,212, or 38.1 per um of spine
spine at full use                 2,433 / 38.1 = 64 um
60.2 um spine                     about 2,300 usable tracks at the same
                                  density, fewer in run P5, whose full-width
                                  via stacks blocked M6 under the M8 straps
overflow of the 60.2 um spine     up to 394 tracks at this cut, 222 east of the
                                  SRAM (run P5)
84.24 um spine                    3,212 usable tracks, 76% used at this cut
================================  =============================================

The 24 um added to P5's spine are worth about 915 usable tracks, more than
twice its overflow at this cut. The 84.0 um asked for is rounded up to 312
rows of 0.27 um, 84.240 um. East of the SRAM (x = 440 um) 1,871 nets cross,
58% of the usable tracks. Every global route of the 84.24 um spine with the
flow's settings has ended with no overflow (runs P8 and P10 to P14).

The block outline follows from the tile, the channel and the spine, as listed
below. The 0.5 um margins asked for are rounded up to the same grids, and the
core is inset by one row at the south and north edges.

================================  =============================================
Item                              Value
================================  =============================================
width                             0.864 + 8 x 85.698 + 7 x 7.182 + 0.864
                                  = 737.586 um
height                            0.81 + 129.330 + 84.240 + 129.330 + 0.81
                                  = 344.520 um, with 0.81 = 0.27 + 0.54
die area                          254,113 um2
================================  =============================================

The die area is within the block's die-area goal of 254,200 um2.

11.3 Tile pins
--------------

Every tile pin is on the spine-facing edge, which is the tile's north edge in
R0. Pins use every second track of the vertical layers M3 (pitch 36 nm) and M5
(pitch 48 nm) from 1 um inside each corner, and M5 slots keep 0.1 um clear of
the supply straps. The 85.7 um edge offers 1,163 slots on M3 and 704 on M5.
The 677 signal pins are spread evenly over the 1,867 slots in the order in
which the tile pipeline uses them, node fields west of the clock and results
east of it. The pins of the routed tile's abstract (run T7) are listed below.

=======  =======  ========  ========  =========================================
Edge     Layer    Inputs    Outputs   Slots
=======  =======  ========  ========  =========================================
north    M3       383       36        1,163
north    M5       238       20        704 (872 less those beside the straps)
=======  =======  ========  ========  =========================================

The supply pins are the 29 M5 straps of each of VDD and VSS. The abstract
carries the M1 and M2 rails as pin shapes too.

11.4 Block pins
---------------

Pins follow the data flow. The node request and node data ports enter the west
end of the spine on M4 and M6, and the leaf and update ports leave its east
end on the same layers. Each end offers every second track from 1 um inside
the spine's edges. The ray, result and register ports, the clocks, resets and
test pins are on the middle half of the south edge on M7 and reach the spine
over the south tiles, which use no metal above M5. Over the tiles the via
stacks from the M8 mesh to the tiles' M5 straps land on M7, so once the grid is
built the south pins are placed again on the slots whose M7 track no grid
shape crosses from the die edge to 16 um into the spine (2,100 of the 2,882
slots on P23's floorplan, ``flow/scripts/top_pdn_pins.tcl``). In run P23,
before that step, the pin of ``ray_data[200]`` sat on a track with 24 such
landings, and its wire left M7 for 131 um of M3 in the channel beside the tile.

Global routing resolves its overflow in the spine's first rows above the south
tiles, where the tile pin drops cross, and in doing so it moves south port
nets into the channels between the tiles. In run P26, 98 south port nets had
over 20 um of wire on M2 to M5, and ``ray_data[168]``, whose pin and buffer lie
in one gcell column, ran 243 um through a channel with 659 ps of slew at SS.
After global routing, and again before each ECO and fix routing, every south
port net whose guides leave the span of its pins, or run on M2 to M5 below the
spine, is given a guide straight up M7 and M6 from its pin to its loads' row,
three gcells wide, and a box on every layer from there to its loads
(``flow/scripts/top_port_guides.tcl``). On P26's global routes this replaced
the guides of 161 of the 455 south port nets other than the clocks.

The pins of run P14's final database are listed below.

=======  =======  ========  ========  =======  ================================
Edge     Layer    Inputs    Outputs   Slots    Ports
=======  =======  ========  ========  =======  ================================
west     M4       295       22        857      ``node_*``, ``nreq_*``
west     M6       222       15        643
east     M4       20        39        857      ``leaf_*``, ``upd_*``
east     M6       21        26        643
south    M7       334       123       2,882    ``ray_*``, ``res_*``, ``reg_*``,
                                               clocks, resets, scan and test
=======  =======  ========  ========  =======  ================================

The block has 1,117 signal pins, 892 inputs and 225 outputs. Its supply pins
are its M9 straps, 34 shapes of VDD and 35 of VSS.

12 Power grid
=============

The grid of each level is listed below. The tile's M5 straps are its supply
pins. The top's M6 straps cover only the spine band, and its M8 and M9 mesh
covers the whole block, with via stacks down to the tiles' M5 straps and to
the spine's M5 straps. The stack SRAM's M4 supply pins meet the spine's M5
straps.

=======  =======  ===============================  ============================
Level    Layer    Shapes                           Width, spacing, pitch (um)
=======  =======  ===============================  ============================
tile     M1, M2   followpin rails                  0.018, pitch 0.54
tile     M5       straps, supply pins              0.12, 0.072, 2.976
top      M1, M2   followpin rails in the spine     0.018, pitch 0.54
top      M5       straps in the spine              0.12, 0.072, 2.976
top      M6       straps in the spine band         0.288, 0.096, 4.32
top      M8       mesh                             1.6, 0.4, 5.4 (10.8 to P24)
top      M9       mesh, supply pins                1.6, 0.4, 21.6
=======  =======  ===============================  ============================

M6 and M8 run the same way, so the spine straps reach the mesh through M5 via
stacks where M5 crosses M8. The M5 to M8 stacks have two rows of cuts, because
a stack as wide as the 1.6 um M8 strap blocks every M6 track beneath the
strap. Their V6 and V7 cuts are placed on an 80 nm pitch, 48 nm apart, because
the kit asks for 45 nm between them.

The SoC's redistribution layer feeds the M9 straps through bumps 50 um apart
along each strap (integration notes, section 5). Sign-off takes the whole M9
pin shapes as ideal sources rather than the bump points, so the strap's own
drop between bumps is not in its figure.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. A tile may drop 1% inside itself, and the top 2% from the M9
feed points to the tile pins and the spine cells. The stack SRAM counts 4 mW.
This figure is an estimate, because the SRAM's only model is at the typical
corner, so every IR-drop figure of the top is an estimate too. Sign-off's
static analysis at 0.7 V reads the figures below.

=======  =======  ======================  ======================  =============
Level    Limit    VDD                     VSS                     Run
=======  =======  ======================  ======================  =============
tile     1%       0.11% (0.74 mV)         0.08% (0.56 mV)         T7
top      2%       1.51% (10.6 mV)         1.30% (9.1 mV)          P13
top      2%       2.11% (14.8 mV)         1.99% (14.0 mV)         P24
sum      3%       2.22%                   2.07%                   T7, P24
=======  =======  ======================  ======================  =============

P13 counted each tile at 11.23 mW, the power of the top's bench; from P18 on
sign-off counts each tile with the 17.25 mW of the tile bench's ``traffic``
run, and P24's top fails its 2% on VDD at ``tiles[15]``. The analysis joins
each tile's current to the middle of its M5 straps, so the drop is mostly
the straps' run to the nearest stacks of the mesh, 3.7 and 7.1 um away with
M8 at 10.8 um a net. From commit f4937a3 M8 runs at 5.4 um a net: with the
tiles' current alone on P23's floorplan (OpenROAD's analysis, the M9 straps
as sources) the drop at the tiles read 2.05% at 10.8 um and 1.26% at
5.4 um. The routed figure at 5.4 um does not exist yet.

On P13 the top's worst VDD drop was at a quadrant broadcast cell at the
spine's north edge, and its worst VSS drop at tile 15.

13 Timing budgets
=================

13.1 Block ports
----------------

The block's port budgets are listed below as input and output delays. They are
counted from the mean clock arrival at the port registers, so the clock tree's
latency does not use up a budget. The port registers of each clock must arrive
within 30 ps of their mean at every corner.

===========================================  =======================  ==========
Ports                                        Partner                  Delay
===========================================  =======================  ==========
``nreq_*``, ``node_*``                       node cache               410 ps
``leaf_*``, ``upd_*``                        triangle unit            364 ps
``ray_*``, ``res_*``                         shader core              500 ps
``reg_*``                                    register requester       2.0 ns
===========================================  =======================  ==========

The register port is timed against ``reg_clk``. A south output register lies
at least 130 um from its pin, across the south tile row, and has the 382 ps
that the result budget leaves in a cycle. The routed top meets every output
budget at SS (run P13).

13.2 Tile ports
---------------

The tile's budgets come from the top's path between a quadrant register and a
tile pin. A cycle leaves 909 - 27 = 882 ps. The top's route from a quadrant
register in the spine to the farthest of its four tiles crosses about two tile
pitches, and it takes 450 ps of that. The tile keeps 432 ps from its pin to its
input register, which is ample for a flop near the edge. Outputs split the same
way. At FF the top's path is at least the quadrant register's clock-to-output
and one buffer, 30 ps, which covers the residual skew between the early tile
clock pin and the quadrant registers. The tile's inputs therefore have delays
of 450 ps (maximum) and 30 ps (minimum), and its outputs 450 ps and 0 ps. In
mode ``shift`` every tile pin has 2.0 ns of the 5.0 ns period, with the same
minimum delays.

13.3 Threshold voltage mix
--------------------------

SLVT cells may be at most 25% of the cells of each level and of the block, for
the phone's leakage budget. LVT is unrestricted.

14 Idle power
=============

Standard-cell idle power must be at most 15% of full-load power. Idle means
clocks running, no packets in flight and the register port quiet, because the
GPU clock stays on for shading. Full load uses the activity of the sustained
workload run. Both figures are taken at TT on the final netlists with their
parasitics. The SRAM is left out of both, so the ratio does not rest on its
typical-only model. The root clock gates (section 9.2) are the main means of
meeting the target.

15 Verification plan
====================

The reference model in ``model/`` implements sections 3 to 5 bit-exactly and
generates the cases in ``tests/cases/``. Its self-test, ``model/test_model.py``,
checks the rounding rules and the worked cases of the design review against
exact arithmetic.

The self-checking testbench drives the block through models of the node cache,
the triangle unit, the shader core and the register requester. Results and
leaves are compared with the reference model, and register values with this
specification. The leaves and
requests of a slot match the model exactly when no update of that slot arrives
during its traversal, and the final t_max always matches. A bench assertion
holds every node's acceptance-to-request latency to 20 cycles. Its tests are
listed below. Tests that share a case run in one simulation, each after a
reset.

=================  =============================================================
Run                Traffic and checks
=================  =============================================================
``exact``          generated cases, bit-exact results, leaves and requests
``workload``       sustained traffic, throughput figure, activity for power
``backpressure``   random ready and valid gaps on every valid/ready port,
                   ``nreq_ready`` low for 32 cycles at a time, beat 0 offered
                   for a busy slot while every slot is taken, which must wait
                   until the slot is free
``leaf_full``      a tree of four inner children with four leaves each
                   (pointers with bits 30:16 set), first with ``leaf_ready``
                   high, where a waiting node response is taken four cycles
                   after the previous one, then with ``leaf_ready`` low for 160
                   cycles at a time and open for 1 to 12, where the leaf queue
                   fills and ``node_ready`` stays low, every leaf in the
                   model's order
``arith``          rounding boundaries, flush, NaN and infinity, both direction
                   signs, the face-shaving and inverse-direction cases, t_max on
                   an entry or t_min on an exit distance and one FP32 step
                   beyond it, plane sums that carry exactly into the next
                   binade, x limit rays whose origin lies across the node
                   origin with a 13-bit significand (an offset one bit beyond
                   FP20 that must be rounded outward), each ray also run in
                   every tile
``overflow``       a 12-level tree with three inner pushes per level, overflow
                   flag, ``STICKY[0]`` and results
``updates``        triangle-unit latencies up to several hundred cycles, stale
                   updates to free and loading slots, a -0 update, final t_max
``reset_clk``      ``rst_n`` alone in mid-traffic and at each offset of a
                   register read, a node and a ray beat in the first cycle
                   after the reset
``reset_reg``      ``reg_rst_n`` alone in mid-traffic, a register access in the
                   first cycle after the reset
``reset_access``   ``rst_n`` low for 6 cycles from each of the 48 cycles after
                   ``reg_req`` rises, for a ``ROOT`` write and for a
                   ``UPD_DROPS`` read holding 7, the written ``ROOT`` and the
                   count 0 where ``reg_ack`` was still low at the fall, the
                   reset ``ROOT`` and the kept count where it was already high,
                   at ``reg_clk`` 4.0 and 5.161 ns
``reset_request``  ``reg_rst_n`` low from each 0.4 ns of the first three
                   ``reg_clk`` cycles of an ``ID`` read while the requester's
                   pins change to a ``ROOT`` write, every register unchanged,
                   at ``reg_clk`` 4.0 and 5.161 ns
``regmap``         every register, reset values and access rules
``reset_bypass``   ``rst_n`` and ``reg_rst_n`` low for 20 cycles with
                   ``test_mode`` high on an idle block, ``ROOT`` keeping its
                   value
``node_drop``      node responses for slots without a request, ``NODE_DROPS``
                   and ``STICKY[2]``
``drain_order``    slots 7 and 0 to 3 with a one-leaf root, slot 7 ending two
                   cycles after slot 0 and during its drain while slots 0 to 3
                   keep ending and loading, ``res_ready`` on 30% of cycles,
                   every drain in end order and none past two drains of one
                   other slot
``drain_ties``     a packet that ends on its only node against one that ends on
                   a held completion 12 to 17 cycles later, in slots 2 and 6,
                   same-cycle ends drained in ascending slot order
``late_update``    an update in the cycle after a packet's last completion and
                   updates 3 and 6 cycles after it, dropped and counted in
                   ``UPD_DROPS`` and ``STICKY[1]``, an update in the cycle
                   before it written
``early_node``     a node response for a slot whose ``ROOT`` request waits with
                   ``nreq_ready`` low, dropped and counted in ``NODE_DROPS`` and
                   ``STICKY[2]``, then one request of ``ROOT`` and the traversal
                   from it
=================  =============================================================

The ``workload`` run prints ``FIGURE tests_per_cycle``, the ray-box tests
(16 for each child evaluated) divided by the cycles of a steady-state window of
at least 2,000 cycles. The window includes packet ends and loads, and the node
cache answers within 8 cycles. The goal is 16. Mutants run from the first
landing whose testbench passes, and coverage from RTL freeze.

The tile has a bench of its own at its pins (``tb/rtu_tile_tb.sv``), which is
its main bench at sign-off, with the block's bench as its extra bench. Its
cases come from ``model/gen_tile_cases.py`` (``tests/cases/tile/``), checked
against the same reference model:

================  =============================================================
Run               Traffic and checks
================  =============================================================
``corners``       nodes and rays aimed at an FP corner class on each axis
                  (special exponents, NaN patterns, flushed operands), with
                  few resets
``traffic``       a node on 70% of cycles with ray loads, updates and drains,
                  and a reset every 400 cycles; activity for the tile's power
``directed``      nodes that aim one axis at a corner of the frame transform
                  or the plane add and leave the other two neutral, so that a
                  one-step error reaches the hit distance
``resets``        resets every 40 cycles in traffic
================  =============================================================

Each run checks ``hit_valid``, the child results and the drain against the
model in every cycle, and the valid timing at the tile's pins. ``scan_out``
is not judged: the chain is inserted after synthesis, so the port is 0 in the
RTL and follows the chain's last flop in a netlist. At a release only the
main bench counts, and the block leaves the tile's ``hit_valid`` unconnected,
so the tile's mutants are judged on its own bench.

``signoff run --only bench,mutants,coverage`` catches 29 of the top's 30
mutants and 17 of its 20 control mutants at commit 15742fe, and every one
of the tile's 30 (one proved equivalent, one set aside) and 19 of its 20
control mutants at commit 53966ba. The five that survive change nothing
that the ports show, so no bench run can catch them. They are listed as
known weaknesses of the benches:

======  ===========================  ==========================================
Draw    Mutant (``signoff``)         Why the ports cannot show it
======  ===========================  ==========================================
top 10  ``any_nan`` in               The multiplier gives a NaN entry distance
        ``tile_slab.sv`` loses the   only as 7FC00, which already compares
        x and y entry NaN terms      above every t_max that is not a NaN, so
                                     the hit is 0 either way
tile    ``any_nan`` in               The same redundancy, on the other operand
99      ``tile_slab.sv`` loses one   of the NaN test
        exponent compare
top 92  ``decision_slot`` loads      The slot is read only with
        in every cycle               ``decision_valid``, in the cycle after
                                     ``stage[16]``, when it holds the same
                                     value either way
top     ``refill_valid`` in          The extra refill writes the stack top at
104     ``ctl_stack.sv`` also at     depth 0, which nothing reads, and the next
        depth 1 to 0                 push overwrites it
top     ``enable[7]`` of the tile    A tile clock that never stops costs
105     clock gates held at 1        power only, and no port changes
======  ===========================  ==========================================

A second draw of the top (``--seed 2``) catches 27 of 30 and 18 of 20 control
mutants at commit 15742fe. Its survivors are also known weaknesses:

======  ===========================  ==========================================
Draw    Mutant (``signoff``)         Why the ports cannot show it
======  ===========================  ==========================================
9       tile 7, register-file entry  The entry captures on the falling edge,
        1, limit clock gate on the   half a cycle early, and is read only on
        inverted clock               rising edges, where the write bypass gives
                                     that read the new value already
17      ``tile_hold`` reload 15      Every load, update and drain is done in
        becomes 11                   its tile within a few cycles, well inside
                                     11, and node work has its own hold, so
                                     only the tile clock stops sooner
22      ``tile_event`` drain term    The tile clocks never stop, which costs
        held at 1                    power only
98      tile 10 ``update_valid_q``   The flop follows the update valid, which
        loses its reset              is 0 through reset while the tile clock
                                     runs
103     ``ctl_registers`` access     They are read only while ``access_valid``
        registers load in every      is high, when they hold the values loaded
        cycle                        at ``start`` either way
======  ===========================  ==========================================

Two hand mutants of the register-port repair of run P30 pass every bench
run. Without the interrupted term of ``start`` the ``clk`` half can perform a
cut access once more after the reset, before the port drops it. Every
register access then repeats with the same outcome while the requester waits,
so the ports cannot show it. Without the ``clk`` reset term of the ``reg_ack``
sample the pin and the flag still overlap in a zero-delay simulation. The term
covers the flag's clock-to-output delay after a pulse of exactly three cycles
that falls just after a ``clk`` edge.

15.1 RTL freeze
---------------

The RTL of both levels is frozen at commit 6f7ed99. The benches reach 100%
of lines and branches at both levels from the main benches alone. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and it is recorded with that reason in the table below. Three changes
have been made to the top since the freeze: a synthesis attribute that
leaves the function as it was (run P18), the repair of three packet control
defects (run P28) and the repair of two register-port defects at a reset
(run P30). The tile's RTL last changed before the freeze,
when the FP units were rebalanced for the slow corner, so runs T3 and T7
synthesize the same tile netlist of 48,974 cells.

One known point is left in the frozen RTL: the tile's ``hit_valid`` output is
not read by the top, so mutants in its logic can only be caught by the
tile-pin bench.

Later changes lie in the flow and the constraints. Those that alter the
netlist's ports and chains or the timing constraints are listed below with
their reasons.

=====  ========================================================================
Run    Change after the freeze and its reason
=====  ========================================================================
T7     The tile's ``scan_out`` is driven through a port buffer of its own,
       because the stitch had left the pin driven by the last scan flop.
P13    Chain i enters tile i before the top's flops, so that the tile's
       ``scan_in`` keeps the port that drives it in the RTL.
P14    The shift-mode SDC bounds ``rst_n`` and ``reg_rst_n`` to the shift
       period without a hold check, because both are held inactive while
       shifting.
P18    ``ctl_tile_clocks``: the block that holds the sixteen tile reset and
       clock-enable flops carries ``(* keep *)``. Synthesis had merged the
       sixteen equal ``tile_rst`` flops into one, which drove every tile's
       reset pin across the die, and sign-off of run P17 read -105.3 ps of
       setup at SS on it (``tile_rst[15]`` into tile 8). The sixteen flops
       and their function are those of the RTL at the freeze; only the
       merge is barred. Synthesis of the module alone gives 32 plain flops
       with the attribute and 17 without it.
P28    Three defects of the top's packet control, each shown by a bench run
       of section 15 that fails on the earlier RTL. ``ctl_result_drain``
       picks the slot that ended first (same-cycle ends in ascending slot
       order) through an 8 x 8 end-order record, because the lowest-slot
       pick let lower slots that kept ending overtake a waiting packet
       without bound while the result port was slow. ``ctl_update_router``
       treats a slot as draining from the cycle in which it ends, because an
       update one cycle after the last completion was written into the
       results and not counted in ``UPD_DROPS``. ``ctl_packet_table`` marks
       a node request outstanding at its transfer on the ``nreq`` port
       (registered one cycle in ``ctl_request_queue``) instead of when it is
       formed, because a response for a request that still waited at the
       port was traversed.
P30    Two defects of the register port at a reset, each shown by a bench run
       of section 15 that fails on the earlier RTL. ``ctl_registers`` flags
       a request met by a ``clk`` reset and performs it only after the port
       has dropped it and raised it again, and ``ctl_reg_port`` holds
       ``reg_ack`` low at any edge where ``rst_n``, the ``clk`` reset or the
       flag is active, because an access performed before a ``clk`` reset and
       acknowledged after it kept its pre-reset effect and data
       (``reset_access``). ``ctl_reg_port`` takes the request fields with the
       edge that first samples ``reg_req``, because the edge after a fall of
       ``reg_rst_n`` still raised the request with the pins that a resetting
       requester had changed, and performed them (``reset_request``).
=====  ========================================================================

16 Sign-off plan
================

Sign-off is the installed ``signoff`` command, run with
``signoff/rtu_tile.toml`` for the tile and then ``signoff/girasol_rtu.toml``
for the top. The tile is tested by its own bench at its pins and, where it
stands, by the top's testbench (section 15). The
project's own scripts cover what the command does not measure.

===========================================  ==================================
Target                                       Checked by
===========================================  ==================================
function, equivalence, crossings, timing,    ``signoff`` at each level
layout, IR drop, DRC and LVS
scan shift through every chain               scan shift simulation
no unknown control output after reset        four-state reset simulation
                                             (Icarus)
timing across both levels                    flat timing script (each level's
                                             netlist and parasitics)
tile utilization, aspect and channels        ``scripts/check_floorplan.tcl``
SLVT share                                   Vt mix script
idle power                                   idle power script
register-file area and worst read-path       hierarchy report script at SS
slack
===========================================  ==================================

CI runs ``signoff run --only lock,design,bench`` on every landing, mutants
once the testbench passes, the flow of the tile through global placement,
``signoff run --early`` on every level and the floorplan check. A full
``make signoff`` rebuilds both levels from a clean checkout and runs the
command and the scripts. A target not yet met stands in ``signoff/pending``
with its figure.

17 Planned and measured figures
===============================

The planned figures of this document are set against the latest measured ones
below, each with the run that made it. Timing is at SS (0.63 V, 100 C) with
5% OCV derates and 27 ps setup uncertainty, as sign-off reads it on the routed
databases, and hold is the worst of the corners. Run P13 is the latest top
with a whole sign-off run. Run P14 restarts it at the tree stage, and its ECO
routing left 1,285 router violations, so its figures come from sign-off's
slack, clocks and electrical checks alone and are provisional. Run P17's top
was judged by sign-off's slack check (setup -105.3 ps, hold -4.8 ps,
``runs/top_p15.rst``). The ECO routing of runs P18 and P19 did not reach a
routed top without violations (``runs/top_p18.rst``, ``runs/top_p19.rst``), so the top's
figures below are not newer than P17; the tile's were measured again in P18
and P19 with the same result.

=====================  ===============  ==============================  ========
Figure                 Planned          Measured                        Run
=====================  ===============  ==============================  ========
tile cells             about 25,000     48,974 after synthesis, 52,806  T7
                                        routed
top cells of its own   about 15,000     40,443 after synthesis, 51,615  P13
                                        routed
block cells            about 415,000    896,511 routed (16 x 52,806 +   T7, P13
                                        51,615)
tile outline           about 63 x 95    85.698 x 129.330 um, 58.0% at   T7
                       um               the outline, 62% routed
block outline          about 585 x 255  737.586 x 344.520 um            P13, P14
                       um
spine                  about 60 um      84.24 um                        P6 to
                                                                        P14
channels               6 to 10 um       7.182 um                        P1 to
                                                                        P14
global-route overflow  0                tile 0, top 0                   T7, P13,
                                                                        P14
setup, tile            WNS >= 0         +15.5 ps                        T7, P18,
                                                                        P19
hold, tile             >= 0             +4.6 ps                         T7, P18,
                                                                        P19
setup, top             WNS >= 0         -9.5 ps on one port input       P13, P14,
                                        (P13), -85.1 ps on 73 port      P17
                                        inputs (P14), -105.3 ps on 63
                                        endpoints (P17)
hold, top              >= 0             -27.6 ps on port inputs and     P13, P14
                                        -29.4 ps on ``rst_n`` in shift
                                        mode (P13), -7.5 ps at FF on
                                        port inputs (P14)
tile insertion delay   180 ps at SS     198.8 to 272.3 ps in the view,  T7
                                        registers 223.1 to 284.7 ps
port registers         within 30 ps of  every register within 30 ps at  P13, P14
                       the mean         SS and FF (P13), one port
                                        register 46.4 ps from the mean
                                        in the clocks check (P14)
flat timing            setup and hold   setup -23.9 ps into the tiles   P13, T7
                       >= 0             (2 endpoints), hold +2.5 ps
static IR drop         1% tile, 2% top  0.11% tile, 1.51% top           T7, P13
                                        (estimate)
stack SRAM power       4 mW (estimate)  not measured                    none
idle power             <= 15% of full   10.3% (estimate)                T7, P13
                       load
SLVT share             <= 25%           tile 0.6%, top 3.2%, block      T7, P13
                                        0.7%
throughput             >= 16 tests a    15.993                          B1
                       cycle
node to next request   <= 20 cycles     18 cycles on every node         B1
=====================  ===============  ==============================  ========

The setup miss of P14 runs through two hold cells that its ECO stage placed
on the port inputs, and its port register beyond the window is one that the
clock-pin slew step moved onto a buffer of its own. Both are recorded with
their causes in the run records.

The stack SRAM has a view at the typical corner only. Its cell delays take a
10% derate either way at SS and FF, so the slack of the stack paths is an
estimate. So are the SRAM's 4 mW and every power or IR-drop figure of the top
that includes it, planned or measured.
