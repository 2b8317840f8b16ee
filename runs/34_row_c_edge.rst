Run 34: row C on the global-route grid
=======================================

Run 34 was built from an empty build folder in a fresh clone by ``make
THREADS=8 route`` at commit 726bafd, from 02:43 on 2026-12-22 (detailed
routing done at 04:43), then in the same build folder by ``make THREADS=8
gds`` at commit 0334bdd (GDS at 04:48) and ``make THREADS=8 SIGNOFF_JOBS=6
signoff`` at commit 6d3ca71 (from 04:56). The commits between change no
input of the stages up to detailed routing (make reran none of them): they
add the read-select multicycle to the views' SDC and the ECO stage's rules,
which stays off (``ECO=0``), make the sign-off command of ``make signoff``
write its figures (``--record``), and bring the pending rows to run 34.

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

The ECO stage on the routed databases of runs 33 and 34
-------------------------------------------------------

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
VSS strap (x 554.88 um), which fits a cause in the global route's cells
rather than in the one net. In the first trial the resizer's answer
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

A third trial ran the same stage on run 34's routed database (4 threads,
the router at 4), beside ``make signoff``, from 04:57 to 06:30. Setup
repair upsized 17 cells on 46 endpoints (the unit address among them) and
hold repair added one buffer; 18 cells and 51 nets changed. The router's
passes ran over the whole layout three times (764 violations after the
first pass of the first route), since each route left antenna nets (9,
then 1) for a diode pass, and each route ended with no violation.

=================================  ==================
figure (ECO's own timing)          before / after
=================================  ==================
setup slow                         -0.544 / -0.094 ns
setup TNS slow                     -8.154 / -0.313 ns
hold slow                          +0.051 / +0.017 ns
hold fast                          -0.045 / -0.040 ns
hold TNS fast                      -0.090 / -0.103 ns
router / antenna violations        0 / 0, 0 / 0
verdict of the ECO's check         rejected
time                               93 min
=================================  ==================

The check rejects any slack figure that falls by more than a picosecond.
Here the slow-corner hold fell but still met, and the fast-corner hold
total fell by 13 ps. The ECO's worst fast-corner hold path, before and
after, is a functional one inside ``g_tx[0].u_tx.u_hb``
(``second_ptr[0]`` to ``second_lane[2]``, -0.04 ns), while the sign-off
passed hold on the same routed layout at +0.034 ns. The two timings of
one layout differ there by about 0.08 ns; the difference was not traced.
The layout was not adopted. To see what the sign-off makes of it, it was
finished (``flow/finish.tcl``, ``flow/gds.py``) in a scratch build folder
and ``signoff run signoff/im2c.toml --only slack -j 12`` ran on that (178
s, from a clone whose build folder was the scratch one): setup passed at
every corner (+0.058 ns at the slow corner), and hold failed at the fast
corner in all three modes by 0.024 ns at 2 endpoints, on the same path
(``g_tx[0].u_tx.u_hb.second_ptr[0]`` to ``second_lane[2]``); recovery and
removal passed (57 of 60 items). The check's rejection was right, and the
one hold path is what stands between this ECO and a met slack check.

A second round of the stage on that layout (8 threads, hold margin 0.03 ns
given on make's command line, from 06:47) upsized 3 cells and added 20
hold buffers (23 cells, 52 nets), took no wire off (the changed nets had
none left to take), and stopped in detailed routing after three passes and
about 35 minutes with ``DRT-0206`` (checkConnectivity error), whose report
names the clock net ``clknet_4_15__leaf_tap_tx1_clk_regs``. It was not
traced, and that round has no result.

Results
-------

=================================================  ==================  ==================
figure                                             run 33              run 34
=================================================  ==================  ==================
cells in synthesis                                 66,416              66,416
nets across rows A and B (limit 160)               148                 132
clock insertion / skew, flow estimate              2.602 / 0.285 ns    2.591 / 0.356 ns
global route, congested cells before repair        0 (133 s)           0 (133 s)
setup / hold slow / hold fast at global route,     -0.017 / +0.163 /   -0.193 / +0.149 /
after repair                                       +0.041 ns           +0.043 ns
slew / capacitance pins after repair at global     0 / 0               0 / 0
route
global route with repair, time                     30 min              23 min
antenna violations at global route, repaired       122 to 0            135 to 0
detailed-router violations                         4 after pass 7 to   0 after pass 6
                                                   20                  (39 min)
antenna violations after detailed routing          17, then 0 after    24, then 1 after
                                                   one diode pass      the first diode
                                                   (8 router           pass (84 diodes)
                                                   violations on one   and 0 after the
                                                   net)                second (1 diode);
                                                                       0 router
                                                                       violations after
                                                                       each
OpenRCX setup / hold slow / hold fast              -0.198 / +0.046 /   -0.434 / +0.099 /
                                                   -0.016 ns           -0.031 ns
design area, macros included                       2,026,482 um2       2,018,778 um2
hold buffers (``make check-clock``)                0.84%, 668 cells    0.59%, 463 cells
``make check-clock``, routed, skew / insertion     1.09 / 3.15 ns      0.99 / 2.94 ns
=================================================  ==================  ==================

The flow's own timing at global route and after extraction times the
read-select paths in one cycle (the flow reads ``constraints/func.sdc``
only), so its worst paths are those; the sign-off times them over two.
The worst path at global route was ``g_rx[0].u_rx.u_cancel.error_sign_q[0]``.

The crossings fell from 148 to 132; by driver, the largest groups are the
transmit paths' reference buses (``g_tx[*].u_tx.cell*``) and the transmit
register slice's read word (``u_txreg.rd_word[*]``), as in run 33
(``make check-crossings`` prints the table).

Setup in the sign-off
---------------------

``signoff run signoff/im2c.toml --only slack -j 12`` on run 34 (194 s,
before ``make signoff``) failed setup at the slow corner in func and mbist
by 0.419 ns at 22 of 20,192 endpoints, 4.358 ns in all; recovery, removal
and hold passed at every corner (58 of 60 items). Every failing endpoint
starts at ``u_reg.unit_addr``, the copy of the word address that the
register bank sends to the four receive paths and the correlator, and ends
at ``g_rx[1].u_rx.u_lms.coef_rd_data``. The address goes through a buffer
tree that timing-driven placement built: ``place23199`` (``buf_4``, at x
2087 um) drives 709 fF, with loads from x 595 to 3231 um; behind it
``place23197`` (``buf_2``, x 1689 um) drives 270 fF, with loads in
``g_rx[0]`` 1,100 um away, and ``place23196`` (``buf_2``) 249 fF. Those
three stages take 2.8 ns of the 7.3 ns cycle, and they are still
``buf_4`` and ``buf_2`` after the repairs at the tree and at global route. The address is loaded with the read select at the edge
that takes the access, and the coefficient word that it picks is captured
at the next edge (``coef_rd_data``) and gathered into ``u_reg.unit_word``
at the one after, which the read-select multicycle already uses; so this
path has one cycle. In run 33 the address paths passed and the
coefficient word into ``u_reg.unit_word`` missed by 0.120 ns: lowering row C
moved the placement around them.

Sign-off of the routed run
--------------------------

``make signoff`` ran the sign-off command (``-j 6``, ``--record``) side by
side with the gate-level BIST and the own checks from 04:56 to 05:56 on
2026-12-22, on a machine shared with the ECO trial below. The pending rows
had been brought to run 34 before it (commit 6d3ca71): routing and lvs
taken out, since the router ended clean, and slack set from the run of
``--only slack`` above.

====================================  =================  =================
check                                 run 33             run 34
====================================  =================  =================
setup, slow (sign-off, with the       -0.120 ns, 3       -0.419 ns, 22
read-select multicycle)               endpoints          endpoints
recovery, removal, hold               pass               pass (hold +0.034
                                                         ns)
slew / capacitance pins, slow         0 / 0              0 / 0
router violations (sign-off count)    3 markers, 1       0
                                      short
antenna nets                          0                  0
DRC (main rules)                      clean              clean
LVS                                   1 short (VDD with  clean
                                      ``_09444_``)
crossings (sign-off)                  pass               pass
IR (sign-off)                         pass               pass
====================================  =================  =================

The command ended **SIGNOFF OPEN** with 28 checks passed and slack open;
its 16 figures went to ``runs/signoff.csv``. The own checks passed except
``check-clock`` (skew 0.99 ns); the gate-level BIST passed 6 of 6 and its
stuck-cell run 3 of 3 (``gls_bist.rst``); power and IR are in
``power_virus.rst`` and ``ir_drop.rst``. ``signoff run signoff/im2c.toml
--release -j 8`` ran from the same clone (05:54 to 06:19, started once the
record run had written its figures, while the gate-level BIST ended) and ended
**SIGNOFF FAIL** with 29 checks passed, the record check among them, and
slack failed.

Next steps
----------

* The unit address: one register copy of ``unit_addr`` for each receive
  path and one for the correlator, each loaded at the same edge from the
  port's address, so that each copy drives its own path locally and the
  long wires end at flops with a whole cycle; or a buffer tree laid out by
  the flow for this net. The read latency does not change.
* The ECO stage: on run 34 it took the sign-off's setup from -0.419 to
  +0.058 ns with 18 cells and left the router clean, and broke hold at the
  fast corner by 0.024 ns at 2 endpoints. A hold repair with margin on the
  ECO's layout (a second round), or hold repair in the same round ahead of
  the route, then ``ECO=1`` in the flow, is the shortest way to a met slack
  check. Its own timing reads fast-corner hold about 0.06 ns below the
  sign-off's on the routed layout, which a margin there would cover.
* The own clock rule (skew 0.99 ns): ``g_tx[1].u_tx.u_hb`` alone spreads by
  0.83 ns, and the middle channel's ``ref_data`` registers arrive late.

What was not checked
--------------------

* The ECO trials ran outside make on scratch copies and are described
  from their logs. None of their layouts went through the sign-off.
* Lowering row C was judged only by this run. The bottom edge of row C and
  the edges of rows A and B were not moved; rows A and B lie 1.18 and
  1.62 um from a boundary on their pin edges.
