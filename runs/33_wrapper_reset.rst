Run 33: wrapper reset stages, one-hot unit read, routing passes
===============================================================

Run 33 was built from an empty build folder in a fresh clone by ``make
THREADS=8 SIGNOFF_JOBS=6 signoff`` (8 threads in every stage). Synthesis to
the clock tree ran at commit 4d7a8ce. Before global routing started, make was
stopped, the clone was brought to commit 0c62e63, which adds the Metal4
obstructions inside the SRAMs (``flow/grt.tcl``, ``flow/route.tcl``,
``MACRO_M4_INSET``), and make went on from global routing. The commits
between change no input of the stages before it (make reran none of them),
so the build is the one that commit 0c62e63 gives.

It answers the five items that run 30 left open in the sign-off: the
recovery of the wrappers' falling-edge registers, the register read from a
receive path into the register bank, the capacitance pins, the router's two
shorts and the antennas after detailed routing.

Changes from run 30
-------------------

==============================================  ==============================================
change                                          reason
==============================================  ==============================================
each SRAM wrapper releases its falling-edge     from the unit's stage, the release had half a
registers from a stage of its own               cycle across the unit's reset tree, through a
(``u_fall_reset``, a ``reset_stage`` bypassed   passage: recovery -0.592 ns at 27 endpoints in
in test mode), one rising edge after the        run 30 (design review C4)
unit's stage
the register bank gathers the unit words as a   the chain of priority assignments put 13 gates
one-hot AND-OR, with an assertion that at most  on the coefficient read, spread over the die:
one source is selected                          setup -0.744 ns at 47 endpoints in run 30
                                                (design review C12)
repair at global route aims 0.3 ns above zero   run 32 took the sign-off's setup to -0.185 ns
and keeps 40% of slew and capacitance in hand   and cleared every capacitance pin with these
(``GRT_SETUP_MARGIN``, ``GRT_REPAIR_MARGIN``;   settings on run 30's tree
were 0 and 25)
detailed routing runs up to 20 passes           run 30 stopped at its limit of 5 passes with 3
(``ROUTE_END_ITER``, was 5)                     shorts left (46, 7 and 3 after passes 3 to 5)
diode repair on the detailed routes, then an    the router's own layer changes left 7 antenna
incremental detailed route, up to twice         nets that the global routes did not have
(``ANTENNA_DRT_PASSES``)
Metal4 obstructions inside every SRAM, but for  the one Metal4 signal wire inside a macro in
a 0.5 um band along its edges, from global      run 30 was the short of ``net21686`` with a
routing to the end of detailed routing          VSS strap of ``u_corr.u_mem_acc``, 2.4 um
                                                inside its pin edge
==============================================  ==============================================

A trial of the diode repair on run 30's routed database (4 threads, 30
router passes, outside the flow) inserted 8 diodes for the 7 nets. The
incremental route then went through the router's passes from the start
(420 violations after the first, 11 after the fourth, 2 after the eighth;
22 minutes) and left 4 antenna nets and the short of ``net21686``, now at
x 460.2 um on another VSS strap of the same SRAM, 2.7 um inside its edge.
That short is why the obstructions were added.
