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

The router's shorts
-------------------

Global routing had no overflow (133 s before repair). The router went from
23,562 violations after its first pass to 96 after the fourth and 4 after
the seventh, and stayed at 4 through pass 20 (39 minutes). One pass of the
diode repair on the detailed routes cleared all 17 antenna nets that the
router's layer choices had made; the incremental route after it (20
minutes) ended with 8 violations, all on one net.

That net, ``_09444_``, joins two cells of ``g_rx[0].u_rx.u_lms`` on either
side of the correlator's accumulator SRAM in row C (driver at y 257 um,
load at y 68 um; the macro spans y 83.16 to 220.13 um). Its shorts are all
in the top 2.7 um of that macro, on its VDD and VSS straps and on the new
Metal4 obstruction, where a Via4 lands from a Metal5 wire that runs along
the inside of the macro's pin edge. The obstruction changed the net and the
strap, not the pattern, so it does not reach the cause.

The global route shows the cause. Its cells are 7.2 um square from the core
origin, and the row from y 216.0 to 223.2 um straddles the macro's top edge
at 220.13 um. In that row the global router counts Metal4 on the 3.07 um
strip above the edge and sends the net's guides through it on Metal5 with
Metal4 drops (at x 655, 727, 734 and 799 um for this net), and the detailed
router cannot fit the drop into the strip beside the macro's pins. Run 30's
short of ``net21686`` lay on the same edge, 2.4 um inside. The four
history SRAMs of row C share that edge, and no short fell on them in runs
30 and 33.

Results
-------

=================================================  ==================  ==================
figure                                             run 30              run 33
=================================================  ==================  ==================
cells in synthesis                                 66,823              66,416
nets across rows A and B (limit 160)               98                  148
clock insertion / skew, flow estimate              2.580 / 0.306 ns    2.602 / 0.285 ns
global route, congested cells before repair        0                   0 (133 s)
setup / hold slow / hold fast at global route,     -0.519 / +0.138 /   -0.017 / +0.163 /
after repair                                       +0.050 ns           +0.041 ns
slew / capacitance pins after repair at global     0 / 0               0 / 0
route
global route with repair, time                     15 min              30 min
antenna violations at global route, repaired       147 to 0            122 to 0
detailed-router violations                         3                   8 on one net (4 with the
                                                                       obstructions, 4 with VDD
                                                                       and VSS)
antenna violations after detailed routing          7                   17, then 0 after one
                                                                       diode pass
OpenRCX setup / hold slow / hold fast              -0.419 / +0.175 /   -0.198 / +0.046 /
                                                   -0.048 ns           -0.016 ns
design area, macros included                       2,009,916 um2       2,026,482 um2
hold buffers (``make check-clock``)                0.70%, 551 cells    0.84%, 668 cells
``make check-clock``, routed, skew / insertion     1.03 / 2.98 ns      1.09 / 3.15 ns
=================================================  ==================  ==================

The crossings rose from 98 to 148 nets, within the limit of 160. The count
was not broken down by net for this record.

Sign-off of the routed run
--------------------------

``make signoff`` ran the sign-off command (``-j 6``) side by side with the
gate-level BIST and the own checks, from 23:34 on 2026-12-21 to 01:04 on
2026-12-22, on a machine shared with the trial route below and a second
sign-off run. The command ended SIGNOFF FAIL with 24 checks passed, on the
pending rows of run 30: the antenna and electrical rows had nothing left
under them, and the record check found 12,182 excepted endpoints against
run 30's 12,156. Its setup miss was -0.742 ns at 11 endpoints, every one
from ``u_reg.read_select`` into the AND-OR of ``u_reg.unit_word``. The own
checks passed except ``check-clock``; the gate-level BIST passed 6 of 6 and
its stuck-cell run 3 of 3.

====================================  =================  =================
check                                 run 30             run 33
====================================  =================  =================
setup, slow                           -0.744 ns, 47      -0.742 ns, 11
                                      endpoints          endpoints (select
                                                         paths); -0.120 ns,
                                                         3 endpoints with
                                                         the read-select
                                                         multicycle
recovery, slow                        -0.592 ns          passes
hold, fast                            +0.0003 ns         passes
slew / capacitance pins, slow         0 / 9              0 / 0
router violations (sign-off count)    4, 2 shorts        3 markers, 1 short
antenna nets                          7                  0
DRC (main rules)                      clean              clean
LVS                                   1 short            1 short (VDD with
                                                         ``_09444_``)
====================================  =================  =================

The read select is loaded when a read is taken and held until the port has
taken the word, so its paths into the unit word have two cycles. Commit
6c011fe (after the build) times them so in the sign-off's modes func and
mbist (``constraints/read_select.sdc``), and ``tests/multicycle/run.sh``
reads every unit word through the port and checks at each read that the
select stood for the three edges before it; the same run with the select
moved mid-read fails. With it, ``signoff run --only
slack,exceptions,sdc,constrained`` on run 33 gave setup -0.120 ns at 3
endpoints (``g_rx[0].u_rx.u_lms.coef_rd_data[22]_reg`` to
``u_reg.unit_word[22]_reg``), the coefficient words themselves across the
die, and passed exceptions, sdc and constrained. The flow does not read
that file, so its own figures still time the select paths in one cycle.

With the pending rows brought to run 33 (commit 3482291), ``signoff run
signoff/im2c.toml --record -j 6`` ran on the same build from a clone of
commit 6c011fe with run 33's build folder, from 00:25 to 01:21 on
2026-12-22, and ended **SIGNOFF OPEN** with 26 checks passed and routing,
lvs and slack open. Its 16 figures went to ``runs/signoff.csv``.

After it, ``signoff run signoff/im2c.toml --release -j 8`` from the same
clone at commit 3482291 ended **SIGNOFF FAIL** with 27 checks passed, the
record check among them, and failed routing, lvs and slack (01:21 to 01:53).
Antenna and electrical, open in run 30, now pass.

Next steps
----------

* The short at the accumulator SRAM's edge. A trial on run 33's antenna
  database (outside the flow, 6 threads, from 01:11 on 2026-12-22) put the
  Metal4 obstruction over each whole macro and extended it up and down to
  the next 7.2 um cell boundary, routed globally again (no overflow) and
  in detail. It was worse: 553 violations after the fourth pass against
  run 33's 96, and 168 after the seventh against 4, of them 167 Metal5
  shorts, not traced. It was stopped there and is not adopted. The next
  try should read those Metal5 shorts first, or keep the guides of nets
  that cross a macro row off its edge rows by a rule of the global router
  rather than by blocking Metal4.
* The coefficient read into ``u_reg.unit_word`` (-0.120 ns at 3
  endpoints): a register stage on the way, or the AND of each source in
  the unit that owns it, so that only the OR crosses the die.
* The own clock rule (1.09 ns skew, 3.15 ns insertion): the tree is built
  on wire estimates with a third to a fifth of the extracted clock-wire
  resistance.
* Write the read-select multicycle into the views' SDC of func and mbist.

What was not checked
--------------------

* The 148 nets across rows A and B were not broken down by net, so the
  rise from 98 is not explained.
* The diode trial on run 30 and the obstruction trial on run 33 ran
  outside the flow, on scratch copies, and are described from their logs;
  the second was stopped after seven of its twenty passes.
* The flow's own timing (``6_finish.log``) does not read
  ``constraints/read_select.sdc``, so its -0.198 ns is the select path's
  one-cycle figure.
