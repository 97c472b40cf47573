.. ============================================================================
.. throughput.rst : sustained throughput, run B1 and the request loop
.. ============================================================================

==================================
Run B1: sustained ray-box tests
==================================

1 Measurement
=============

The bench's ``+test=workload`` run loads 48 packets of a 95-node scene, with
the node cache answering in 1 to 8 cycles and a fast triangle unit. It counts
64 ray-box tests for every accepted node over a window from one node
acceptance after the 8th packet end to one after the 40th, so the window
holds packet ends and loads. The specification's goal is at least 16.0.

2 Results
=========

The table gives each step. Lost cycles are summed over 32 simulator seeds.

==========================================================  ===========  ============  ===============
Design and bench                                            Figure       Lost cycles   Mean turnover
==========================================================  ===========  ============  ===============
PACKETS = 8, first RTL                                      15.98        123           50.9 cycles
Earlier end detection, drain pick, result bypass, root req  15.99        73            47.3 cycles
Window aligned to node acceptances (bench), printed to 4    15.9928      n/a           47.3 cycles
==========================================================  ===========  ============  ===============

The last line is 1,104 nodes in 4,418 cycles, which is two slipped cycles.

3 Cause
=======

No slot is lost at the node port, the request queue or the leaf-room check.
Every slip happens while two packets are in turnover at once, so that six
packets circulate. Six packets cover 24 cycles of request loop, and a node's
next request leaves in cycle 18, so a cache answer of 7 or 8 cycles slips the
next node slot by one or two cycles. Two packets that end 16 and 20 cycles
apart cause the two slips of the bench seed, and a shorter turnover cannot
separate them.

4 Request in cycle 16
=====================

A request in cycle 16 instead of 18 would let six circulating packets cover a
cache answer of 8 cycles. It was first tried in a cycle model of the request
loop (``model/loop_schedule.py``) and on the routed P14 database, and was not
adopted. The model replays the cache and triangle latencies that each bench
seed drew (``+verilator+seed+1`` to ``32``, ``+test=workload``) and matches every
node acceptance of the RTL on 30 of the 32 seeds. The other two differ only in
the order of leaf completions and match once those are replayed too. No RTL
with an earlier request was written or simulated. The lost cycles are listed
below, for the 32 bench seeds and for 1,000 random seeds of the same
distributions.

====================  ===========  =================  =====================
Request in cycle      Lost cycles  Seeds with a loss  Of 1,000 random seeds
====================  ===========  =================  =====================
18, RTL bench         79           30 of 32           n/a
18, model             78           30 of 32           893
17, model             30           18 of 32           576
16, model             2            1 of 32 (seed 31)  17
====================  ===========  =================  =====================

The 79 lost cycles of the present RTL differ from the 73 of section 2, which
were counted on earlier RTL and window. Every slip left at cycle 16 falls
while three packets are in turnover, so that five circulate and cover 20
cycles against 16 plus a 5 to 8 cycle answer. On seed 31 three packets end
within 19 cycles. A faster acceptance of result beat 0, back-to-back drains
and an earlier root request each leave 17 to 23 of the 1,000 random seeds
with a loss, because the shader core loads one packet about every 19 cycles.
Only a ninth slot with the cycle 16 request reached zero on all 1,000, and
both lie outside the limits of eight packets and the present latency.

Timing rules the change out as well. On P14 at SS (routed, with its SPEF)
child 3 takes 816.4 ps from ``quadrants[3].u_gather/lead_key[6]`` to
``u_scheduler/ahead[7]`` at the centre (256 um, slack +2.1 ps), and the
decision into ``request_pointer`` takes 440 to 533 ps more. The request
register to ``u_request_queue/u_port/out_data`` is another 490 to 740 ps over
130 to 145 um. Folding the decision and the centre-to-west path into one
cycle needs about 1,300 to 1,500 ps against the 818 ps available.

5 Open
======

The goal is listed in ``signoff/pending`` with its best figure (15.9928) and
this cause after three attempts: two shortened turnover, and the third moved
the request earlier in the model. Releasing a slot when its first result beat
is accepted, instead of its last, was tried in a scratch build and cut the
lost cycles from 73 to 52 without reaching zero, so it was not adopted. A
ninth slot with a request in cycle 16 is the one change that removed every
slip in the model, and it lies outside the specification's limits.
