.. ============================================================================
.. interface.rst : Girasol-RTU ports, words and registers
.. ============================================================================

=========================
Girasol-RTU interface
=========================

1 Block ports
=============

``girasol_rtu`` has one compute clock, ``clk``, and one register-port clock,
``reg_clk``, asynchronous to it. Every input bit goes only into flip-flops and
every output is a flip-flop, on both sides of every valid/ready pair. Input and
output delays are counted from the mean clock arrival at the port registers.
The ports are listed below.

==================  ===  =====  =====  ========  ====================================
Port                Dir  Width  Edge   Delay     Use
==================  ===  =====  =====  ========  ====================================
``clk``             in   1      south  clock     compute clock, 0.909 ns
``rst_n``           in   1      south  async     ``clk`` domain reset, active low
``reg_clk``         in   1      south  clock     register clock, 4.0 ns
``reg_rst_n``       in   1      south  async     ``reg_clk`` domain reset, active low
``scan_en``         in   1      south  500 ps    scan shift enable
``test_mode``       in   1      south  500 ps    test mode
``scan_in``         in   17     south  500 ps    chains 0 to 15, chain 16 at 2.0 ns
``scan_out``        out  17     south  500 ps    chains 0 to 15, chain 16 at 2.0 ns
``nreq_valid``      out  1      west   410 ps    node request valid
``nreq_ready``      in   1      west   410 ps    node request ready
``nreq_addr``       out  32     west   410 ps    node pointer
``nreq_slot``       out  3      west   410 ps    packet slot
``node_valid``      in   1      west   410 ps    node response valid
``node_ready``      out  1      west   410 ps    node response ready
``node_data``       in   512    west   410 ps    node word
``node_slot``       in   3      west   410 ps    slot of the request answered
``leaf_valid``      out  1      east   364 ps    leaf valid
``leaf_ready``      in   1      east   364 ps    leaf ready
``leaf_data``       out  64     east   364 ps    leaf word
``upd_valid``       in   1      east   364 ps    update valid, no ready
``upd_data``        in   39     east   364 ps    update word
``ray_valid``       in   1      south  500 ps    ray beat valid
``ray_ready``       out  1      south  500 ps    ray beat ready
``ray_data``        in   256    south  500 ps    ray word
``ray_slot``        in   3      south  500 ps    slot, read on beat 0 only
``res_valid``       out  1      south  500 ps    result beat valid
``res_ready``       in   1      south  500 ps    result beat ready
``res_data``        out  64     south  500 ps    result word
``res_beat``        out  3      south  500 ps    beat k, 0 to 7
``res_slot``        out  3      south  500 ps    packet slot
``res_overflow``    out  1      south  500 ps    the packet's stack overflowed
``reg_req``         in   1      south  2.0 ns    register request
``reg_we``          in   1      south  2.0 ns    write when high
``reg_addr``        in   16     south  2.0 ns    byte address
``reg_wdata``       in   32     south  2.0 ns    write data
``reg_ack``         out  1      south  2.0 ns    acknowledge
``reg_rdata``       out  32     south  2.0 ns    read data
==================  ===  =====  =====  ========  ====================================

The delays are those of mode ``func``. The register port and chain 16 are
timed against ``reg_clk`` and every other data port against ``clk``.
``scan_en`` and ``test_mode`` are held at 0 in functional operation. In mode
``shift`` both clocks run at 5.0 ns, and every data port has 2.0 ns against its
clock.

2 Handshakes
============

2.1 Valid and ready
-------------------

A transfer takes place at a rising edge of ``clk`` where valid and ready are
both high. A sender that raises valid holds it and its data stable until the
transfer. Ready may rise and fall at any time, and the block's ready outputs
never depend on valid in the same cycle. These rules hold for the node request,
node response, leaf, ray and result ports, in both directions.

On the block's own valid/ready outputs (``nreq_``, ``leaf_`` and ``res_``) the
data also holds its last value while valid is low, so an idle port does not
toggle. Each of these ports ends in a port register with a one-word skid
entry, and its ready input drives only that stage.

2.2 Node ports
--------------

The block has at most one outstanding node request for each slot, so
``node_slot`` names the request answered. A request is outstanding from the
cycle after its transfer on the ``nreq`` port until its response is accepted.
Responses may come in any order of slots. ``node_ready`` falls for 3 cycles
after each transfer, a dropped response included, which gives one node every 4
cycles. It is also low while the leaf queue lacks room for every leaf of the
nodes in flight, and during a ``clk`` reset.

2.3 Leaf and update ports
-------------------------

The block sends one leaf word for every leaf child with a nonzero active mask.
The update port has no ready. Every cycle with ``upd_valid`` high carries one
update word, and the block takes it.

The triangle unit sends exactly one completion for each accepted leaf, after
all of that leaf's updates. It sends an update for a ray only when the value is
smaller than the last it sent for that slot and ray, or than the loaded t_max.

2.4 Ray and result ports
------------------------

A packet is loaded as 16 beats in order, beat b carrying ray b for tile b.
``ray_slot`` is read on beat 0 only, and beats may have gaps between them.
After beat 15 the packet traverses, starting with a request of ``ROOT``.

A packet drains as 8 result beats in order, ``res_beat`` counting 0 to 7. Beats
of different packets are never interleaved. The slot becomes free when beat 7
is accepted, and the shader core may load it again only after that.

3 Word formats
==============

3.1 Node word
-------------

``node_data`` carries one node in the layout below (c = 0 to 3 is the child,
k the plane).

=========================  ====================================================
Bits                       Field
=========================  ====================================================
[31:0], [63:32], [95:64]   origin x, y, z (FP32)
[103:96], [111:104],       exponent x, y, z (8 bits, scale 2^(E - 127))
[119:112]
[127:120]                  reserved, ignored
[128 + 48c + 8k +: 8]      child c plane k (k = 0, 1, 2 lower x, y, z,
                           k = 3, 4, 5 upper x, y, z)
[320 + 32c +: 32]          child c pointer (node index of an inner child,
                           primitive address of a leaf)
[448 + 8c +: 8]            child c info: [1:0] type (0 empty, 1 inner, 2 leaf,
                           3 empty), [7:2] primitive count
[511:480]                  reserved, ignored
=========================  ====================================================

3.2 Leaf word
-------------

``leaf_data`` is laid out as follows.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[31:0]     leaf pointer
[47:32]    ray mask (the child's active mask)
[50:48]    slot
[56:51]    primitive count
[63:57]    zero
=========  ====================================================================

3.3 Update word
---------------

``upd_data`` is laid out as follows.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[31:0]     new t_max (FP32), or ``32'hFFFFFFFF`` for a leaf completion
[35:32]    ray, ignored in a completion
[38:36]    slot
=========  ====================================================================

Only ``32'hFFFFFFFF`` is a completion. Every other value, ``32'h80000000``
(-0) included, is written as the ray's t_max.

3.4 Ray word
------------

``ray_data`` holds eight FP32 values: origin x, y, z in [31:0], [63:32] and
[95:64], inverse direction x, y, z in [127:96], [159:128] and [191:160], t_min
in [223:192] and t_max in [255:224].

3.5 Result word
---------------

Beat k carries t_max of ray 2k in ``res_data[31:0]`` and of ray 2k+1 in
``res_data[63:32]``. ``res_overflow`` is the same on all eight beats of a
packet.

4 Registers
===========

4.1 Register map
----------------

The registers live in the ``clk`` domain at 16-bit byte addresses, listed
below. The address is decoded in full. An unmapped address reads 0 and ignores
writes, and every access is acknowledged. Bits not named read 0.

==========  ==============  ==============  ============  =====================================
Address     Name            Access          Reset         Contents
==========  ==============  ==============  ============  =====================================
``0x0000``  ``ID``          RO              0x52545531    "RTU1"
``0x0004``  ``ROOT``        RW              0             root node pointer
``0x0008``  ``STATUS``      RO              0             [7:0] slot busy (loading, traversing
                                                          or draining)
``0x000C``  ``STICKY``      RW1C            0             [0] stack overflow, [1] update
                                                          dropped, [2] node response dropped
``0x0010``  ``UPD_DROPS``   RO, write       0             [15:0] dropped update words,
                            clears                        saturating
``0x0014``  ``NODE_DROPS``  RO, write       0             [15:0] dropped node responses,
                            clears                        saturating
``0x0018``  ``PACKETS``     RO, write       0             packets completed, 32-bit wrap
                            clears
``0x001C``  ``NODES``       RO, write       0             node responses accepted for
                            clears                        traversal, 32-bit wrap
==========  ==============  ==============  ============  =====================================

A write of any value to a counter clears it. A write to ``STICKY`` clears the
bits written as 1. ``PACKETS`` counts a packet when its beat 7 is accepted.
``NODES`` leaves out dropped responses.

An access that the block performs from the second ``clk`` cycle after the
update or transfer that causes an event shows that event in ``UPD_DROPS``,
``STICKY[1]``, ``NODE_DROPS``, ``STICKY[2]``, ``NODES``, ``PACKETS`` and
``STATUS`` (ray beat 0 and result beat 7), and one performed from the cycle
after a push that overflows, cycle 20 after the acceptance of its node at the
latest, shows the overflow in ``STICKY[0]``.

4.2 Register port protocol
--------------------------

The register port is a four-phase request and acknowledge on ``reg_clk``:

1. With ``reg_ack`` low, the requester sets ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and raises ``reg_req``. It holds them stable while
   ``reg_req`` is high.
2. The block performs the access once in the ``clk`` domain and raises
   ``reg_ack``. After a read, ``reg_rdata`` holds the value while ``reg_ack``
   is high. After a write it has no defined value.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may start once ``reg_ack``
   is low.

The protocol has no timing bound, and each side waits for the other's phase.
The register port is specified for ``reg_clk`` at any period of 4.0 ns or
longer against ``clk`` at 0.909 ns, asynchronous, in any phase. ``reg_clk``
may stop while the register port is idle, with ``reg_req`` and ``reg_ack``
low.

5 Requests that meet
====================

The outcome where requests meet on one address or resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A load (W0) and an update (W1) of one tile entry in one cycle
     - The load is written.
   * - A write and a read of one tile entry in the read cycle
     - The read sees the write (bypass).
   * - Two updates to one ray
     - The last write wins. The triangle unit sends only decreasing values.
   * - An update and a completion for one slot
     - They take effect in arrival order. Every update that arrives before the
       slot's last completion is in its results.
   * - An update or completion for a slot that is free, loading or draining,
       or a completion for a slot with no outstanding leaf
     - Dropped and counted in ``UPD_DROPS``, and ``STICKY[1]`` is set. An
       update therefore never reaches a slot that is being loaded.
   * - An update and the node tests of its slot
     - An update that arrives before the cycle in which a node of its slot is
       accepted is used by every test of that node, and one that arrives in
       that cycle or later by none of them. The results do not depend on it,
       while the leaves and requests of that packet may.
   * - A node response for a slot without an outstanding request
     - Dropped and counted in ``NODE_DROPS``, and ``STICKY[2]`` is set.
   * - Node responses of different slots
     - The order is free.
   * - Leaves of different slots
     - Leaves leave in decision order, and the leaves of one node in its
       child order.
   * - Packets that wait to drain, or end in the same cycle
     - Packets drain one at a time in the order in which they end, and packets
       that end in the same cycle in ascending slot order. A packet that ends
       during another's drain waits for it.
   * - A beat 0 for a busy slot
     - It waits, with ``ray_ready`` low, until the slot is free.
   * - A register write and a hardware event on one counter in the same
       ``clk`` cycle
     - The write clears the counter, and the event of that cycle is lost.
   * - A ``STICKY`` write of 1 and a new event on that bit in the same cycle
     - The event wins and the bit stays set.
   * - A ``ROOT`` write and a packet's root request
     - A packet uses ``ROOT`` as it is when its root request is formed. For a
       packet whose load ends within a few cycles of the write, the order is
       free, so ``ROOT`` is written while ``STATUS`` reads 0.

6 Resets
========

Each clock domain has its own reset, and a reset of one domain alone has the
outcome below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Packets and slots
     - All packets dropped, all slots free
     - Unchanged, the array keeps running
   * - Ports
     - ``nreq_valid``, ``node_ready``, ``leaf_valid``, ``ray_ready`` and
       ``res_valid`` low until the internal reset ends
     - ``reg_ack`` low
   * - Registers
     - Counters, ``STICKY`` and ``ROOT`` reset
     - Unchanged
   * - Register access in progress
     - An access not yet acknowledged waits for the end of the reset. A read
       already acknowledged keeps ``reg_ack`` and its data.
     - An access not yet acknowledged may or may not take effect, and never
       more than once

The node cache, the triangle unit and the shader core share ``rst_n``. They
drop their state and restart with it, and the shader core restarts loading at
beat 0. The register requester shares ``reg_rst_n`` and restarts with
``reg_req`` low. An update that arrives during a ``clk`` reset is ignored.

7 Tile ports
============

``rtu_tile`` has every pin on its spine-facing edge, its north edge in R0.
Every input is registered at the tile edge and every output is a flip-flop.
The ports are listed below, with the delays of mode ``func`` (maximum and
minimum) counted from the mean clock arrival at the tile's port registers.

================  ===  =====  ==============  =================================
Port              Dir  Width  Delay           Use
================  ===  =====  ==============  =================================
``clk``           in   1      clock           gated at the top's root
``rst``           in   1      450 / 30 ps     synchronous reset, active high,
                                              clears valids
``scan_en``       in   1      450 / 30 ps     clock gate test enable
``scan_in``       in   1      450 / 30 ps     scan chain input
``scan_out``      out  1      450 / 0 ps      scan chain output
``rd_valid``      in   1      450 / 30 ps     read index valid
``rd_slot``       in   3      450 / 30 ps     read index, one cycle ahead of the
                                              node
``node_valid``    in   1      450 / 30 ps     node valid
``node_origin``   in   96     450 / 30 ps     ``node_data[95:0]``
``node_exp``      in   24     450 / 30 ps     ``node_data[119:96]``
``node_planes``   in   192    450 / 30 ps     ``node_data[319:128]``
``ld_valid``      in   1      450 / 30 ps     W0 valid
``ld_slot``       in   3      450 / 30 ps     W0 entry
``ld_ray``        in   256    450 / 30 ps     W0 data, ray word layout
``up_valid``      in   1      450 / 30 ps     W1 valid
``up_slot``       in   3      450 / 30 ps     W1 entry
``up_tmax``       in   32     450 / 30 ps     W1 data, t_max
``dr_valid``      in   1      450 / 30 ps     R2 read request
``dr_slot``       in   3      450 / 30 ps     R2 entry
``hit_valid``     out  1      450 / 0 ps      child result valid
``hit``           out  1      450 / 0 ps      hit bit
``hit_dist``      out  20     450 / 0 ps      entry distance, FP20
``dr_out_valid``  out  1      450 / 0 ps      R2 result valid
``dr_tmax``       out  32     450 / 0 ps      R2 result, t_max
================  ===  =====  ==============  =================================

In mode ``shift`` every pin has 2.0 ns of the 5.0 ns period, with the same
minimum delays.

The tile's cycle rules are these, counted in cycles of the values at its pins:

* ``rd_slot`` is at the pins in cycle T-1 and ``node_valid`` with the node
  fields in cycle T. Nodes arrive at most once every 4 cycles.
* ``hit_valid``, ``hit`` and ``hit_dist`` of child c are at the pins in cycle
  T+8+c, for c = 0 to 3.
* A load or update at the pins in cycle L is written at the end of cycle L+1.
* ``dr_slot`` at the pins in cycle D gives ``dr_tmax`` at the pins in cycle
  D+2.
* The node reads (R0 and R1) read in cycle T and the drain read (R2) in cycle
  D+1.

Where a tile's reads and writes meet on one entry, section 5 gives the outcome.
