Run 34: row C on the global-route grid
=======================================

Run 34 was built from an empty build folder in a fresh clone by ``make
THREADS=8 route`` at commit 726bafd, from 02:43 on 2026-12-22, and then by
``make THREADS=8 SIGNOFF_JOBS=6 signoff`` at commit @SIGNOFF_COMMIT@ from the
same build folder. The commits between change no input of the stages up to
detailed routing (make reran none of them): they add the read-select
multicycle to the views' SDC and the ECO stage, which stays off
(``ECO=0``), and make the sign-off command of ``make signoff`` write its
figures (``--record``).

It answers the one router short that run 33 left: ``_09444_`` on a supply
strap of the correlator's accumulator SRAM, 2.7 um inside row C's pin edge.

Change from run 33
------------------

==============================================  ==============================================
change                                          reason
==============================================  ==============================================
row C is lowered, a row height (3.78 um) at a   run 33's record traced the short to the global
time, until its pin edge lies at most 1.0 um    router's 7.2 um cells: the cell row from y 216.0
above a global-route cell boundary              to 223.2 um straddled the edge at 220.13 um, the
(``GRT_CELL_UM``, ``ROW_C_EDGE_UM``,            guides ran Metal5 along it with Metal4 drops, and
``flow/floorplan.tcl``). Row C moves down one   the detailed router put the drops inside the
row to y 79.38 um: its top edge lies at         macro, on its straps. Run 30's short lay on the
216.35 um (0.35 um above a boundary) and its    same edge. Rows A and B stay where they were.
bottom edge at 79.38 um (0.18 um above one)
==============================================  ==============================================

Run 33's stages up to the clock tree were built a second time from a fresh
clone of commit 765c4bd at the same thread count, alongside: its clock-tree
database had the same checksum as run 33's, and its global routing the same
figures, so a build repeats exactly at 8 threads. That second build was
stopped in detailed routing.

The ECO stage on run 33's routed database
-----------------------------------------

Two trials ran the ECO stage (``flow/eco.tcl``, 4 threads, the router at 8)
on a scratch copy of run 33's routed database, outside make. Both read
the read-select multicycle and took ``_09444_`` off for a fresh global and
detailed route.

=================================  ===================  ===================
figure (ECO's own timing)          first trial          second trial
=================================  ===================  ===================
repair                             design: 8 buffers    design and hold only
                                   on 4 fanout nets;    where they miss: 3
                                   setup: 3 cells       cells upsized, 2
                                   upsized; hold: 25    hold buffers (no
                                   buffers (0.05 ns     margin)
                                   margin)
setup slow, before / after         -0.214 / -0.222 ns   -0.214 / -0.018 ns
hold fast, before / after          +0.022 / -0.006 ns   +0.022 / -0.059 ns
router violations, before / after  8 / 4                8 / 4
verdict of the ECO's check         rejected             rejected
time                               37 min               42 min
=================================  ===================  ===================

The refreshed route of ``_09444_`` took the same path and shorted the next
VSS strap (x 554.88 um), which showed that the cause lay in the global
route's cells, not in the one net. In the first trial the resizer's answer
to four fanout violations, which the own count does not find (nets under
case analysis), was a chain of ``buf_1`` and ``buf_2`` that missed setup by
0.22 ns on the register port's read. In the second, each incremental
detailed route ran the router's passes over the whole layout again (466
violations after the first), and a diode pass and a second route
followed; the fast-corner hold of a scan path
(``g_tx[0].u_tx.u_mem_hb1.dout[7]_reg`` into ``u_fir.ring_low[30]_reg``,
SCD) fell to -0.059 ns. The stage now repairs only what misses, keeps no
hold margin beyond the SDC's, and hands the routed database on when its
check fails; it stays off in the flow.

Results
-------

@RESULTS@
