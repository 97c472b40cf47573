.. ============================================================================
.. design_review.rst : findings against the plan and their fixes
.. ============================================================================

===========================
Girasol-RTU design review
===========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Findings R1 to R10 come from that review and R11 to R15 from a
second reading of the plan. Each finding is listed below with its failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Bench runs are named as in the
specification's verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Node origin x = -1000.125 with scale 8 (E = 130) puts a child's upper
       x plane at q = 125, world x = -0.125. The offset -999.925 rounds to
       -1000.0 in FP20, so for a ray at x = -0.2 with direction
       (0.001, -1, 0) and t_min = 0.001 the plane moves to the ray's origin,
       far becomes 0 and the child is missed, though its floor triangle is
       hit at t = 50.
     - high
     - Each difference is rounded twice, down for lower and up for upper
       planes, and plane sums and products are rounded outward.
     - ``arith`` (both faces, both direction signs), ``exact``,
       ``model/test_model.py``
   * - R2
     - A slot's last leaf is accepted at T and its update for ray 5
       (t = 12.5) returns at T+110. A fixed drain delay of 32 cycles has
       freed the slot by then, and a packet loaded into it takes
       t_max = 12.5 and culls its true hits.
     - high
     - One completion per accepted leaf, after its updates. A packet ends
       only when its outstanding-leaf count is zero. Updates for slots that
       are not traversing are dropped and counted.
     - ``updates`` (latencies up to several hundred cycles, stale updates to
       free and loading slots)
   * - R3
     - The loop of 18 + 8 + 2 = 28 cycles is exactly seven node slots. A
       packet end leaves the node slots at 28 and 56 empty, so packets of
       30 nodes reach about 15.0 tests per cycle.
     - high
     - ``PACKETS`` = 8 (R14). The throughput window includes packet ends.
       The sustained run still reads 15.9928, because with two packets in
       turnover six circulate and cover 24 cycles. A request in cycle 16 was
       judged in a cycle model of the loop and not adopted: it still loses
       cycles on one of 32 seeds and does not fit one cycle on the routed top
       (``runs/throughput.rst``). The goal stays open.
     - ``workload``, ``FIGURE tests_per_cycle``, ``model/loop_schedule.py``,
       ``model/test_loop_schedule.py``
   * - R4
     - A 12-level path with three inner pushes per level holds 33 entries
       after 11 levels, and the next push wraps onto the slot's own bottom
       entry or into the next slot's region.
     - high
     - Exactly 32 entries including the top-of-stack register. A push to a
       full stack is discarded and sets the packet's overflow flag and
       ``STICKY[0]``.
     - ``overflow``
   * - R5
     - After a ``clk`` reset alone, a node held by the cache for slot 2 is
       accepted for an empty or newly loaded slot, and old updates land in a
       new packet of slot 0.
     - high
     - The node cache and triangle unit share ``rst_n``. A node response for
       a slot without an outstanding request is dropped and counted.
     - ``reset_clk`` (node and ray beat in the first cycle after reset),
       ``node_drop``
   * - R6
     - A ``clk`` reset between the acknowledge of a read and its capture on
       ``reg_clk`` clears the acknowledge and read data, so ``reg_rdata``
       mixes old and reset bits or the read runs twice.
     - medium
     - The ``clk`` half's request synchronizer has no reset, and its
       acknowledge and read-data registers clear only while the synchronized
       request is low, so a read acknowledged at the port keeps ``reg_ack``
       and its data. A request met by a ``clk`` reset before ``reg_ack``
       rises is flagged, dropped by the port and performed once after the
       reset, and ``reg_ack`` samples ``rst_n``, the ``clk`` reset and the
       flag directly, so it never rises on a pre-reset access.
     - ``regmap`` (``rst_n`` at each offset of a held read),
       ``reset_access`` (``rst_n`` at each cycle from ``reg_req`` to well
       after ``reg_ack``, for a write and a read)
   * - R7
     - A tile of about 4,300 flops has about 175 ps of insertion delay at SS
       and 95 ps at FF. Balanced to the tile pins, each of about 9,900 tile
       inputs needs about 110 ps of hold at FF against about 60 ps of path.
     - high
     - A tile insertion-delay budget of 180 ps at SS. The top drives each
       tile clock pin early by the delay in the tile's timing model.
     - sign-off timing and clocks at both corners on the routed top, flat
       timing script. The routed tile carries 199 to 272 ps at SS (run T7),
       over the budget. The top's trunk drives each column's tiles and the
       column's registers from one tap, and each column's delay chain is
       tuned to the tile's insertion delay (specification 9.4, run P9), and
       tuned again in the ECO stage on the routed extraction against the
       routed tile's view (run P13).
   * - R8
     - A read index registered in cycle 3 puts the origin operand in its
       register at the end of cycle 4 and ``nreq_valid`` in cycle 19,
       leaving no margin in the 20-cycle bound.
     - medium
     - The slot index travels one cycle ahead of the node, so the read runs
       in cycle 3.
     - bench latency assertion on every node, ``workload``
   * - R9
     - A tile of 58 x 87 um at 58% holds 2,927 um2. About 4,300 scan flops
       take 1,567 um2, leaving 0.066 um2 per other cell against about 0.09
       for FP adders and multipliers.
     - medium
     - The outline is sized from the first synthesis with scan flops, about
       63 x 95 um and a block of about 585 x 255 um until then.
     - ``scripts/check_floorplan.py``
   * - R10
     - Counted from the ``clk`` pin (about 330 ps of tree latency), a spine
       register 90 um from the south pins misses the 500 ps output budget by
       about 133 ps.
     - none
     - Not adopted as stated. Budgets are counted from the mean clock arrival
       at the port registers, where the path needs about 160 of 382 ps. Port
       registers must arrive within 30 ps of their mean.
     - sign-off clocks check on the routed top. With the stock tree the
       port registers lay 15 ps before to 101 ps after their mean (run P7);
       with the column trunk every top register lies within 30 ps of the
       mean at SS and FF after the tree (run P9). Routed, P12 spread to 438
       registers beyond 30 ps at SS; P13, with the chains tuned again and 19
       port registers moved to nearer-arriving leaves in the ECO stage, has
       every register within 30 ps at SS (583.8 to 633.4 ps) and FF
       (``flow/scripts/report_clock.tcl``), and the sign-off clocks check
       passes its port-register window at every corner (one clock pin's
       slew at TT stays open). P13's port hold misses (-27.6 ps) came from
       budgets that the ECO read before its chain step; the ECO now reads
       them after it (run P14, not yet routed to the end).
   * - R11
     - An FP32 inverse x = 1 + 2^-11 - 2^-23 truncated to FP20 becomes 1.0,
       so the far x distance at the plane 1.5 is 1.5, below the near y
       distance 1.5 + 2^-11 at inverse y 1.0, and a ray that meets the box
       misses it.
     - high
     - The plane is multiplied by the full 24-bit inverse significand and
       only the product is rounded, outward.
     - ``arith``
   * - R12
     - With two leaves of one slot outstanding, a farther hit returned after
       a nearer one overwrote the nearer t_max.
     - high
     - The triangle unit sends only values smaller than the last it sent for
       that slot and ray. The tile writes t_max directly.
     - ``updates`` (the bench's triangle model keeps the rule, final t_max
       checked), integration notes
   * - R13
     - Under a sign-bit completion code, a hit distance of -0
       (``32'h80000000``) was taken as a completion, so the packet could end
       early and drop its later updates.
     - high
     - A completion is exactly ``32'hFFFFFFFF``. Every other word,
       ``32'h80000000`` included, is an update.
     - ``updates`` (sends a -0 update)
   * - R14
     - Seven slots cannot sustain 16 tests per cycle when packet turnover
       falls inside the measurement window.
     - high
     - ``PACKETS`` = 8, set before the first tile synthesis. Eight slots
       still slip a node slot when two packets are in turnover and the
       cache answers in 7 or 8 cycles, so the goal stays open.
     - ``workload``, ``FIGURE tests_per_cycle`` (15.993, below the goal of
       16.0; see the run record on throughput)
   * - R15
     - A ``clk`` reset during a ray load lets the shader core continue with
       the later beats, which the block takes as a new packet built from
       mixed rays.
     - high
     - The shader core shares ``rst_n``, abandons packets in progress and
       restarts at beat 0. The ray loader restarts at beat 0.
     - ``reset_clk``
