Run 35: one address copy per destination
=========================================

Run 35 was built from an empty build folder in a fresh clone by ``make
THREADS=8 gds`` at commit cb9a43f, from 14:04 on 2026-12-22 (detailed
routing done at 14:59, GDS at 15:18), then in the same build folder by
``make THREADS=8 SIGNOFF_JOBS=6 signoff`` at commit 76c8ec7 (from 16:14).
The commits between change no input of a stage up to the GDS (make reran
none of them): they change how the clock check measures skew, the ECO
stage's rules (the stage stays off, ``ECO=0``), the pending rows and the
design review.

It answers run 34's one open timing class: setup -0.419 ns at 22
endpoints, all from ``u_reg.unit_addr`` into
``g_rx[1].u_rx.u_lms.coef_rd_data``.

Change from run 34
------------------

==============================================  ==============================================
change                                          reason
==============================================  ==============================================
``rtl/reg_bank.sv``: the one word-address copy  run 34's worst paths: the copy reached the four
``unit_addr`` becomes one tap-number copy per   receive paths and the correlator through one
receive path (``coef_tap[p]``, loaded only by   placement buffer tree, a ``buf_4`` on 709 fF and
an access whose path field is ``p``) and one    ``buf_2`` stages on 270 and 249 fF, loads
accumulator-address copy (``acc_rd_addr``,      1,100 um away, and the address feeds the next
loaded only by an accumulator access)           edge's coefficient read (design review C13)
``tests/clock/check_tree.tcl``: skew and        the report's spread ran from the early-derated
insertion are read with the SDC's 5% OCV        (0.95) shortest latency to the late-derated
derate set to 1, and the derated spread is      (1.05) longest, which adds a tenth of the
printed for information                         insertion delay to the skew; on run 35's tree
                                                estimate 0.61 ns with the derate against 0.38 ns
                                                without (0.368 ns in the tree's own report)
``flow/eco.tcl``, ``flow/eco_check.tcl``: the   see "The ECO stage on run 35" below
stage legalizes after every step, repairs
setup and hold to margins of 0.05 and 0.04 ns,
and its check fails a slack that turns
negative or a missed one that gets worse
==============================================  ==============================================

After synthesis the 16 tap-number flops and the 8 accumulator-address
flops stand apart in ``1_synth.v`` (``u_reg.coef_tap[0]_reg`` to
``[15]_reg``, ``u_reg.acc_rd_addr[0]_reg`` to ``[7]_reg``); none was merged.
Before the build, ``signoff run signoff/im2c.toml --only
lock,design,bench,mutants,coverage -j 6`` passed all five checks (mutants
2 of 2, coverage 3 of 3), and the model self-test (12), the four-state
check, the read-select multicycle check, ``make check-port``,
``check-port-bad`` and ``make check-taps`` passed on the changed RTL.

Results
-------

=================================================  ==================  ==================
figure                                             run 34              run 35
=================================================  ==================  ==================
cells in synthesis (``synth_stat.txt``)            66,416              66,737
clock insertion / skew, tree's own estimate        2.591 / 0.356 ns    2.597 / 0.368 ns
global route, congested cells after repair         0                   2 (overflow 1 on
                                                                       Metal3 and 1 on
                                                                       Metal5, x 1649 to
                                                                       1656 um, y 410 to
                                                                       439 um, beside
                                                                       ``g_rx[1]``'s
                                                                       coefficient store)
setup / hold slow / hold fast at global route,     -0.193 / +0.149 /   -0.055 / +0.175 /
after repair                                       +0.043 ns           +0.040 ns
detailed-router violations                         0 after pass 6      0 after pass 8
                                                   (39 min)            (825 s)
antenna violations after detailed routing          24, 1, 0            22, 2, 0 (38 and 2
                                                                       diodes)
OpenRCX setup / hold slow / hold fast (flow,       -0.434 / +0.099 /   +0.064 / +0.158 /
``constraints/func.sdc`` only)                     -0.031 ns           -0.024 ns
design area, macros included                       2,018,778 um2       2,025,985 um2
=================================================  ==================  ==================

The global route's two congested cells did not stop detailed routing,
which ended with no violation. The target of no overflow at global route
is missed by them.

Sign-off's slack check
----------------------

``signoff run signoff/im2c.toml --only slack -j 12`` on the routed build
(87 s): 58 of 60 items passed. Setup fails at the slow corner in func and
mbist at 2 endpoints (0.347 ns in all); hold, recovery and removal pass at
every corner, worst hold +0.018 ns (fast). No coefficient or accumulator
endpoint fails.

* -0.258 ns: ``g_tx[1].u_tx.u_reset_stage.stage_reg`` to the enable of the
  clock gate ``g_tx[1].u_tx.u_gate_back.u_cell``. The transmit path's reset
  leaves the T band through a passage across rows A and B; the passage's
  exit ``buf_2`` drives 483 fF with a 1.53 ns slew, and four ``buf_4``
  fanout stages follow to the gate's ``nand2b_2``. The clock gate's clock
  pin lies near the root of the tree, at a latency of 0.84 ns against the
  launch register's 2.38 ns, so the path has 1.54 ns less than a cycle.
* -0.088 ns: ``g_tx[0].u_tx.bist_en_reg`` into
  ``g_tx[0].u_tx.u_mem_hb1.bist_men_q_reg``, a half-cycle path to the
  wrapper's falling-edge register, through a ``nor3_1`` with a 0.89 ns
  slew and a ``buf_2`` on 185 fF.

Neither path was among the sign-off's failing ones on run 34.

The ECO stage on run 35
-----------------------

The stage ran twice on a copy of run 35's build folder (``make THREADS=8
ECO=1 gds`` at commits 5eacec0 and 3e063e8). A first attempt at commit
2c3aafc stopped before its route: setup repair alone had run, upsized 3
cells in place and left them overlapping their neighbours, since the stage
legalized only after design and hold repair (``DPL-0033``); commit 5eacec0
legalizes after every step that ran.

=================================  ===================  ===================
figure (ECO's own timing)          at 5eacec0           at 3e063e8
=================================  ===================  ===================
repair                             setup: 3 cells       setup to 0.05 ns: 4
                                   upsized, 4 pin       cells upsized, 4 pin
                                   swaps; no hold       swaps; hold to 0.04
                                   repair               ns: 11 buffers
setup slow, before / after         -0.310 / -0.024 ns   -0.310 / -0.024 ns
hold slow, before / after          +0.107 / +0.088 ns   +0.107 / +0.088 ns
hold fast, before / after          +0.006 / -0.028 ns   +0.006 / -0.028 ns
router / antenna violations after  0 / 0                0 / 0
verdict of the ECO's check         rejected             rejected
time                               868 s                858 s
=================================  ===================  ===================

In both, the worst fast-corner hold path after the route is
``u_txreg.rd_word[30]_reg`` to ``u_reg.tx_word_seen[30]_reg``, a direct
connection whose data net the ECO did not change; on the routed
database's own extraction (fast corner) the path has +0.040 ns. Its clock
arrivals moved: the
launch register's by -0.105 ns and the capture register's by -0.038 ns.
A comparison of the total capacitance of every net in the routed
database's extraction (``5_2_route.spef``) and in the ECO's
(``5_3_eco.spef``) finds 1,898 nets that differ by more than 1%, 127 of
them clock nets, for example ``clknet_7_54__leaf_clk_regs`` at 116 against
62 fF and ``tap_tx0_clk_out`` at 144 against 94 fF. A fresh extraction of
the rejected layout by ``flow/extract.tcl`` gives the ECO's figures, so
the layout itself changed. The ECO changed 17 cells and 45 nets, so its
detailed routes and diode passes moved the wires of far more nets than it
changed, as in run 34's trials, where each incremental route ran the
router's passes over the whole layout. Whether the changed clock nets
kept all their connections was not checked; the cause was not traced
further. The stage stays off.

The clock tree on the extracted wires
-------------------------------------

``make check-clock`` on run 35 (without the derate, routed parasitics):
``clk`` insertion 2.99 ns and skew 0.98 ns (1.23 ns with the derate), so
the skew rule is not met. Of the 9,148 ``clk`` sinks, the late arrival of
the active edge lies between 2.06 and 2.99 ns, with 1% below 2.09 ns and
1% above 2.79 ns, median 2.38 ns. The tree's own estimate spread was
0.368 ns.

* Earliest: the ``g_tx[0]`` tap's tree in the T band (x 500 to 2,100 um),
  2.06 to 2.12 ns, among them the half-band SRAM wrappers of ``g_tx[0]``.
* Latest: eight leaves of ``g_rx[0].u_rx.u_lms`` along the die's bottom
  edge (x 130 to 490 um, y 22 to 60 um), 2.79 to 2.99 ns. On the path to
  ``acc_i[17]`` the trunk stage ``clkbuf_5_0_1_clk_regs`` (``buf_16``,
  155 fF) takes 0.368 ns and the leaf ``clkbuf_leaf_656_clk_regs``
  (``buf_4``, 46 fF, 8 sinks) 0.379 ns, against 0.149 and 0.144 ns for
  the corresponding stages of ``g_rx[1]``.
* Also late: ``g_tx[1]``'s gated back end (``gclk_back``, the half-band
  ``u_hb`` and the middle channel's ``ref_data``), 2.65 to 2.81 ns; the
  correlator's accumulator SRAM wrapper, 2.72 to 2.84 ns; the register
  bank's read stage, 2.76 ns.

Moving the earliest tap later by about 0.15 ns and the bottom-edge leaves
earlier by about 0.2 ns would bring the spread near 0.6 ns. The tree is
balanced on wire estimates; balancing it on the global routes' or the
extracted parasitics was not tried in this run.

Sign-off runs
-------------

``make THREADS=8 SIGNOFF_JOBS=6 signoff`` at commit 76c8ec7, 16:14 to
16:41: the sign-off command (``-j 6``, ``--record``, until 16:31) gave
**SIGNOFF OPEN**, 28 passed, open: slack; the gate-level BIST passed 6 of 6
steps and its stuck-cell run 3 of 3; the own checks named one failed step,
``check-clock`` (skew 0.98 ns). The other own checks passed: floorplan
rules, crossings (135 nets, limit 160), scan (8 chains), stacks, IR (VDD
0.634%, VSS 0.651% at 197.67 mW), power (7 of 7), the port across a core
reset (675 cases), the views and their checks, the four-state check and
the read-select multicycle check, each with its failing case.

``signoff run signoff/im2c.toml --release -j 8`` on the same build, 16:42
to 16:55: **SIGNOFF FAIL**, 29 passed with the record check (18 of 18
items against ``runs/signoff.csv``), failed: slack.

Trials after run 35: the middle channel's own nets (runs 36a and 36b)
---------------------------------------------------------------------

Run 35's reset path to ``g_tx[1].u_tx.u_gate_back`` has its cause in the
passages (``route_through_passages``, ``flow/regions.tcl``). The transmit
reset reaches the T band from a tap fixed in the middle channel
(``tap_tx1_g_tx_1__u_tx_rst_n``, x 2107 um, y 567 um). Nets that can cross
only in the channel are ranked by the distance of their box's centre from
the channel, and those beyond its room of 60 go to the west column or the
east end. Of run 35's 109 channel users, 49 went elsewhere, 22 of them
driven from cells inside the channel (15 of those fixed there: the two
taps of each transmit path's reset and scan enable and 11 reference
registers), each taken up to 2 mm from its driver and back. Two variants of
``flow/regions.tcl`` were built from empty build folders in fresh clones
(``make THREADS=8 gds``), judged and not adopted; the flow stays as run 35
built it.

==============================================  ==================  ==================
figure                                          36a                 36b
==============================================  ==================  ==================
change                                          nets driven from    nets driven from
                                                the channel take    the channel are
                                                no passage at all   ranked first among
                                                                    its users; room 82
nets across rows A and B (limit 160)            183: **fails**      156
global route, congested cells, first / after    0 / 49 (over rows   0 / 7 (x 1642 to
repair                                          A and B at x 2900   1656 um, y 281 to
                                                to 3000 um)         446 um, run 35's
                                                                    spot)
setup / hold fast at global route after repair  +0.077 / +0.044 ns  -0.119 / +0.034 ns
detailed routing                                stopped             0 violations after
                                                                    4 passes (847 s);
                                                                    0 antenna
                                                                    violations after
                                                                    two diode passes
OpenRCX setup / hold slow / hold fast           not reached         -0.123 / +0.182 /
                                                                    -0.064 ns
sign-off ``--only slack`` (slow setup)          not reached         -0.324 ns at 6
                                                                    endpoints
==============================================  ==================  ==================

36a left the channel-driven nets without passage buffers. Its congested
cells after repair lay over rows A and B at x 2900 to 3000 um, away from
every passage; the routes there were not examined. The own crossing count,
which leaves a net out only when all its pins lie in one passage, rose
above its limit.
It was stopped in detailed routing. In 36b the transmit reset crossed in
the channel and its path no longer failed, but the sign-off's setup check
named other endpoints: ``u_corr.busy_reg`` to ``u_corr.run_m[3]_reg``
(-0.324 ns), ``u_reg.corr_base[6]_reg`` to ``u_corr.count[10]``,
``collecting`` and ``count[11]`` (-0.214 to -0.128 ns), and again
``g_tx[0].u_tx.bist_en_reg`` to ``u_mem_hb1.bist_men_q_reg`` (-0.117 ns).
Those paths were not traced. With the worst slack and the number of
failing endpoints both worse than run 35's, 36b was not taken through the
full sign-off.

What was not checked
--------------------

* The ECO layouts were not finished and not taken through the sign-off.
* The two congested global-route cells (``im2c_congestion_run35.png``,
  ``make congestion-map``) were not examined beyond the router's report.
* The late leaves' nets were not examined on the routed layout (layers,
  vias or detours).
