Run 38: the clock tree balanced on the global routes
=====================================================

Run 38 takes run 37's RTL and adds a step to the global-route stage that
balances the clock tree on the global routes' parasitics
(``flow/clock_balance.tcl``, ``CLOCK_BALANCE=1``). It was built in a fresh
clone with an empty build folder by ``make THREADS=8 gds``: the stages up to
the clock tree at commit ba575d7 (from 21:23 on 2026-12-22), then global
routing and everything after it at commit 24ff96a (from 22:02, GDS at
23:12), after the first global route had stopped its repair on EST-0104.
The two commits differ only in ``flow/grt.tcl``, so make reran global
routing and the stages after it. The RTL and every stage up to the clock
tree are those of run 37, and the tree's own figures are the same.

Cause
-----

On run 35 the tree's own estimate, on placement wires, spread the sinks
over 0.368 ns, while the extracted wires spread them over 0.98 ns. The
global routes of the same layout, timed with ``estimate_parasitics
-global_routing``, spread them over 0.91 ns, and every sink's latency came
within 0.19 ns of its extracted one (0.08 ns earlier on the median). The
late sinks lay under two subtrees: the gated back end of ``g_tx[1]``
(2.64 to 2.90 ns on the global routes), whose buffers reach across rows A
and B, and the bottom-left corner of the receive side, where one trunk
branch runs 350 um around a macro and its wire carries 294 fF. The early
ones were the ``g_tx[0]`` tap's tree. Balancing on placement wires cannot
see either.

Change
------

After the first global route, and before repair, the stage reads the
``clk`` tree as buffers and clock gates with the span of the sinks below
each (flip-flops, the wrappers' clock inverters and the SRAM clock pins),
takes the median latency, and sets a window of 0.4 ns centred 0.08 ns above
it. Each topmost subtree that reaches past the late edge and can move back
in whole is hung on a branch net of a ``buf_8`` or ``buf_16`` of its own
tap or gate group, within 500 um and on the same side of rows A and B; a
subtree that cannot hands the search to its children. Each topmost subtree
that reaches past the early edge gets ``buf_4`` buffers in front of it. The
changes are legalized and rerouted incrementally, and the step repeats up
to three times; a pass that does not narrow the spread is taken back. The
parasitics are then estimated from placement and from the global routes
again, since repair stopped on EST-0104 ("inconsistent parasitics state")
when it followed the step's incremental routes directly (the first
attempt of this run, and a test on run 35's database).

Passes on run 38 (``build/im2c/reports/clock_balance.rpt``, latencies with
the 5% derate, global routes):

=====  =========================  ========  ========  =======================================
pass   sinks                      spread    median    moves
=====  =========================  ========  ========  =======================================
0      2.173 to 3.057 ns          0.884 ns  2.627 ns  8 subtrees hung earlier, 3 buffers in
                                                      front of the tap trees' root
1      2.460 to 2.994 ns          0.534 ns  2.689 ns  1 hung earlier, 2 fed
2      2.519 to 2.954 ns          0.435 ns  2.703 ns  2 fed
3      2.551 to 3.043 ns          0.492 ns  2.779 ns  none; pass 2's moves taken back
=====  =========================  ========  ========  =======================================

The tree leaves the step as pass 2 measured it.

Results
-------

=================================================  ==================  ==================
figure                                             run 37              run 38
=================================================  ==================  ==================
``make check-clock``, skew / insertion (routed     0.74 / 2.72 ns      **0.50 / 2.72 ns**
parasitics, no derate)                                                 (passes)
hold buffers                                       528 (0.66%)         453 (0.57%)
global route, congested cells first / after        1 / 15              1 / 15
repair
setup / hold slow / hold fast at global route,     -0.819 / +0.149 /   -0.819 / +0.169 /
after repair                                       +0.047 ns           +0.047 ns
detailed-router violations                         0                   0 after 4 passes
antenna violations after detailed routing          0                   1 (2 diodes)
OpenRCX setup / hold slow / hold fast (flow)       -0.118 / +0.119 /   -0.098 / +0.106 /
                                                   +0.006 ns           -0.030 ns
design area, macros included                       2,033,787 um2       2,033,108 um2
sign-off ``--only slack``: setup                   -0.200 ns, 3        -0.176 ns, 1
                                                   endpoints           endpoint
sign-off ``--only slack``: hold                    +0.037 ns           -0.008 ns, 1
                                                                       endpoint (fast)
=================================================  ==================  ==================

The setup miss is run 37's: the 47 ``sg13g2_buf_1`` that setup repair at
global route put between the incrementer of
``g_rx[0].u_rx.u_history.wr_addr`` and ``wr_addr[2]_reg`` (the slow corner
read -0.819 ns at global route after hold repair in both runs). The hold
miss, 8 ps in func, shift and mbist at the fast corner, is a scan path from
the middle channel's fixed ``g_tx[1].u_tx.ref_data[11]_reg`` straight into
``g_rx[1].u_rx.u_lms.line[122]_reg/SCD``. The balance hung part of
``g_tx[1]``'s gated tree 0.247 ns earlier, which moved the launch clock of
the reference registers earlier against the receive path's clock.

Sign-off runs
-------------

``signoff run signoff/im2c.toml --only slack -j 12`` on the routed build
(133 s): 55 of 60 items passed, with the setup and hold misses above.

``make THREADS=8 SIGNOFF_JOBS=6 signoff`` at commit 24ff96a, 23:16 to 23:59:
the sign-off command (``-j 6``, ``--record``) gave **SIGNOFF FAIL**, 27
passed, failed: antenna, open: slack. The antenna check names one net,
``net21729`` on Metal3 into ``u_corr.u_mem_acc.bist_addr[5]_reg/D`` (ratio
258.15 against 200), which the flow's second diode pass had also left
(``Antenna violations after pass 2: 1``). The own checks passed: floorplan
rules, crossings (92), scan (8 chains), the clock rule (skew 0.50 ns,
insertion 2.72 ns), stacks, IR (VDD 0.639%, VSS 0.643% at 199.18 mW),
power (7 of 7), the port across a core reset (675 cases), the views and
their checks, the four-state and read-select multicycle checks, the
gate-level BIST (6 of 6 steps) and its stuck-cell run (3 of 3), each with
its failing case. make named one failed step, the sign-off command. Sign-off figures of the run: clock slew 85 ps, port-register
skew 0.218 ns, DRC and LVS clean, IR 0.472% at the power-virus power.

In the second fresh clone (below), at commit d1f0410, which adds the
antenna row to ``signoff/pending`` and changes no input of a stage, ``make
THREADS=8 SIGNOFF_JOBS=6 signoff`` ran the sign-off command from 23:49 to
00:10: **SIGNOFF OPEN**, 27 passed, open: antenna and slack, with the same
figures (its ``--record`` left ``runs/signoff.csv`` unchanged), and make
reported every step passed by 00:24, the gate-level BIST, the views and the
own checks included. ``signoff
run signoff/im2c.toml --release -j 4`` on the same build, 23:59 to 00:25:
**SIGNOFF FAIL**, 28 passed with the record check (18 of 18 items), failed:
antenna and slack.

A second fresh clone at commit 24ff96a, built from an empty folder by
``make THREADS=8 gds`` from 22:02 to 23:48, gave the same ``6_final.v``
and ``6_final.def`` (MD5 cd3b8dfdc347 and 833883c646e7) as run 38.

The ECO stage on run 38
-----------------------

``make THREADS=6 ECO=1 gds`` on a copy of run 38's build folder (1,679 s
for the stage): setup repair stopped at once on RSZ-0074 ("Failed to build
tree from global routes") at the drivers of the 47-buffer chain, hold
repair added 53 buffers, and the ECO's route and diode pass cleared the
antenna violation. Its own timing read setup -0.278 ns before and -0.256 ns
after, and fast-corner hold -0.051 ns before and -0.061 ns after, so its
check rejected it, as on run 35.

What was not checked
--------------------

* The 15 congested global-route cells were not examined beyond the map.
* The balance step's wire figure (0.2 ns per mm) and reach (500 um) were
  set from run 35's global routes and not tuned further.
