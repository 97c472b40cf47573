.. ============================================================================
.. power.rst : idle power split, register-file paths and Vt mix
.. ============================================================================

Idle power, register file and Vt mix on T7 and P14
==================================================

The idle-power, register-file and Vt checks were run on the routed tile of
run T7 and the routed top of run P14, each with its own extraction. P14 is
not signed off, since its ECO routing left 1,285 router violations, so its
figures are provisional. Idle is now taken from a bench run of its own, in
which the bench's ray loads are held off, so no packet enters the block and
the register port is quiet once the root pointer is written. The stack SRAM
is left out of the ratio, as the specification asks (section 14). Idle
standard-cell power is 28.19 mW, 9.5% of the 296.18 mW of the workload
capture, and the top's clock tree and its free-running registers draw nearly
all of it. With propagated clocks the worst read path of the register file
starts at the read slot register, not at an entry.

The split of standard-cell power at TT (0.70 V, 400 ns captures) is given
below in mW.

======================================  ========  ======
Part                                    Workload  Idle
======================================  ========  ======
top clock tree                          13.473    13.449
tile clock trees behind the root gates  52.697    0.000
root-gate enable fan-out                0.177     0.121
top registers, other                    13.541    13.121
top logic, other                        10.049    0.000
tiles, other                            205.090   0.000
leakage                                 1.148     1.501
standard cells                          296.177   28.191
stack SRAM (estimate, not in the sum)   3.099     3.088
======================================  ========  ======

The figures before and after the change of each check are compared below.

==========================  ========================================  ========================================
Figure                      Before                                    After
==========================  ========================================  ========================================
idle against full load      10.3%, SRAM included, P13 and T7          9.5% (10.5% with the SRAM, estimate)
register file area          1,263.3 um2 (synthesis)                   1,263.3 um2 synthesis, 1,779.5 um2 routed
worst read path, SS         +633 ps, entry to operand, ideal clocks   +142.8 ps, ``read_slot_q[1]`` to
                                                                      ``inverse[75]``, propagated clocks
SLVT share, tile/top/block  0.6%, 3.2%, 0.7% (T7, P13)                0.3%, 0.7%, 0.3% (T7, P14)
==========================  ========================================  ========================================

The earlier Vt shares counted the SLVT fill and decap cells (149 in the tile,
1,188 in the P14 top) as SLVT logic. The power figures rest on zero-delay
gate-level activity, so glitch power is not counted, and none of them was
taken at another corner.
