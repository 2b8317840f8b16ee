Run 39: setup repair's buffer chains removed, hold margin at global route, ECO stage
===================================================================================

Run 39 takes run 38's RTL, placement and clock tree (the stages up to the
clock tree are byte for byte run 38's: ``4_cts.odb`` has the same MD5) and
changes the global-route stage and the diode passes after detailed routing.
It was first built in a copy of run 38's build folder by ``make THREADS=8
gds`` at commit e2143c2 (global route from 02:22 on 2026-12-23, GDS at
03:28), then with the ECO stage (``make THREADS=6 ECO=1 gds`` on a copy of
that folder at commit 7573588, 03:42 to 04:01). The release build is a fresh
clone with an empty build folder (see the README for its runs).

Causes
------

Run 38 left three items open at the sign-off (runs/38_clock_balance.rst):

* Setup -0.176 ns through a chain of 47 ``sg13g2_buf_1`` between the
  write-address incrementer of ``g_rx[0].u_rx.u_history`` and
  ``wr_addr[2]_reg``, made by setup repair's rebuffering at global route.
  On run 38's global-route database, 7 chains of two or more buffers named
  ``rebuffer*`` feed each other one to one; 4 have three or more members
  (47, 31, 4 and 3), each within 37 by 27 um.
* Hold -0.008 ns at the fast corner on the scan path
  ``g_tx[1].u_tx.ref_data[11]_reg`` to ``g_rx[1].u_rx.u_lms.line[122]_reg/SCD``,
  where global route had read +0.047 ns after hold repair with its 0.05 ns
  margin.
* One antenna net, ``net21729`` (ratio 258 against 200 on Metal3), left
  after the two diode passes that follow detailed routing.

Changes
-------

``flow/grt.tcl`` and ``flow/repair_holds.tcl``:

* After setup repair, ``remove_buffer_chains`` finds the chains of buffers
  named ``rebuffer*``, each the only load of the one before it and within
  ``CHAIN_REACH_UM`` (50 um) of it, and in each chain of three or more keeps
  the first and the last buffer and removes those between.
* Setup repair's changes are legalized and routed incrementally before hold
  repair, so that hold repair times the new buffers on their global routes.
* Hold repair at global route aims at ``GRT_HOLD_MARGIN`` (0.1 ns) instead
  of the clock tree stage's 0.05 ns.
* The scan data inputs (``SCD``) are out of setup during repair. With the
  scan enable free at global route, they were timed at the core period, and
  at half of it into the wrappers' falling-edge flip-flops, which the
  sign-off's func mode (scan enable at 0) does not time; the sign-off times
  them in shift mode at 40 ns.
* The congestion count of each route reads that route's own report: the
  router writes none when it leaves no congestion, and the count had read
  the report of an earlier route.

``Makefile``: ``ANTENNA_DRT_PASSES`` 4 (was 2); passes stop once no
violation is left.

A first attempt at commit 861e914 also routed every net globally again
after repair, with 30 congestion passes (a full route of run 38's repaired
database had ended with no congested cell). It moved the balanced clock
tree's wires: fast-corner hold fell from +0.052 to -0.351 ns (TNS -31 ns)
and 7 cells stayed congested, and its first route, with 30 passes, left 2
congested cells where 10 had left 1. The attempt was stopped before
detailed routing; that final route is off (``GRT_FINAL_ROUTE`` 0) and the
router has 10 passes again. In the same attempt hold repair stopped at
+0.052 ns against its 0.1 ns margin ("Unable to repair all hold checks
within margin"), and setup read -0.782 ns after it on a scan path into a
falling-edge flip-flop, which led to the scan data change above.

Results
-------

=================================================  ==================  ==================
figure                                             run 38              run 39
=================================================  ==================  ==================
buffers removed from chains at global route        none                77 (4 chains,
                                                                       longest 47)
setup / hold slow / hold fast at global route,     -0.819 / +0.169 /   +0.089 / +0.216 /
after repair                                       +0.047 ns           +0.067 ns
global route, congested cells first / after        1 / 15              1 / 14
repair
antenna violations after detailed routing, then    14, 2, 1            17, 2, 1, 0
after each diode pass
detailed-router violations                         0                   0
OpenRCX setup / hold fast (flow)                   -0.098 / -0.030 ns  -0.060 / +0.018 ns
sign-off ``--only slack,antenna``: setup           -0.176 ns, 1        -0.069 ns, 1
                                                   endpoint            endpoint
sign-off ``--only slack,antenna``: hold            -0.008 ns (fast)    +0.045 ns
sign-off ``antenna``                               1 net               no net
=================================================  ==================  ==================

Hold repair at global route still stopped short of its margin, at +0.067 ns
on ``g_tx[1].u_tx.ref_data[0]_reg`` to
``g_rx[1].u_rx.u_lms.line[103]_reg/SCD``: the reference register stands
fixed in the middle channel and drives the scan input of its neighbour
directly (0.002 ns of wire). Its buffers were inserted and taken back
pass after pass; the cause was not examined further.

The setup miss left is a path of the design: ``u_corr.busy_reg`` through the
BIST controller's next-state logic (``u_bist.cell$191``, an ``o21ai_1``
driving 85 fF with a 1.29 ns slew) into ``g_tx[1].u_tx.hold_reg/D``, across
rows A and B through a passage in the same cycle (tx_path takes the hold
from the controller's next state by design). Global route read it above
+0.089 ns; the extracted passage wires took 0.16 ns more.

The ECO stage
-------------

``flow/eco.tcl`` now leaves the scan data inputs out of setup as the global
route stage does. On run 39's routed database (OpenRCX extraction, the
ECO's own margins of 0.05 ns for setup and 0.04 ns for hold) it sized up 5
cells and swapped the pins of 1 for setup, added 14 hold buffers, ran a
detailed route over the whole design's 739,178 guides (0 violations),
repaired 3 antenna nets with 6 diodes and routed again (0 violations, 0
antenna nets), 995 s in all. Its check passed (``build/im2c/reports/eco_figures.txt``):

=============================  ==========  ==========
figure (ECO's own timing)      before      after
=============================  ==========  ==========
setup WNS slow                 -0.182 ns   +0.150 ns
hold WNS slow                  +0.185 ns   +0.110 ns
hold WNS fast                  -0.012 ns   -0.003 ns
slew, capacitance, fanout      0, 0, 0     0, 0, 0
router and antenna violations  0, 0        0, 0
=============================  ==========  ==========

The ECO's timing reads the fast-corner hold lower than the sign-off does
(-0.012 ns against +0.045 ns on the same routed layout), so its hold repair
works on paths that the sign-off already passes.

``signoff run signoff/im2c.toml --only slack,antenna -j 6`` on the layout
after the ECO (04:07 to 04:10): setup +0.267 ns and hold +0.018 ns (shift
mode, fast corner) in every mode and corner, antenna passed. With ``ECO``
made 1 by default, ``make THREADS=8 SIGNOFF_JOBS=6 signoff`` in the fresh
clone (ECO stage 03:50 to about 04:07, same figures as above) ran the full
sign-off command on that layout: **SIGNOFF FAIL**, 25 passed, failed:
routing, lvs, parasitics and slack (the last only for its pending row,
no longer needed). The routing and lvs checks found 41 nets open and the
parasitics check the same 41 nets without full parasitics, among them
``tap_tx0_clk_out``, ``clknet_7_40__leaf_clk_regs`` (a leaf wire that no
longer reaches ``clkbuf_sram_2/A``) and ``clknet_3_5_0_g_tx[0].u_tx.gclk_back``;
every net that the log names is a clock net with the tree's double-width
rule, and the routing check also named 102 Metal2 to Metal5 minimum-area
markers on such nets. The routed layout that the ECO started from passed
the parasitics check (``--only parasitics``, 3 of 3). The ECO's own
check counts router and antenna violations but not opens, so it passed this
layout. The cause in the ECO's route was not found; ``ECO`` is 0 again and
run 39 is signed without it, with the setup miss of 0.069 ns listed in
``signoff/pending``.

Sign-off runs of the layout without the ECO
-------------------------------------------

In the fresh clone at commit 3bdb33d, ``make THREADS=8 SIGNOFF_JOBS=6
signoff`` finished the routed database again (04:39 to 04:41) and ran the
sign-off command from 04:41 to 04:56: **SIGNOFF OPEN**, 28 passed, open:
slack (setup -0.069 ns at the one endpoint above, listed in
``signoff/pending``; hold +0.045 ns). make reported every step passed at
05:10: the gate-level BIST (6 of 6, and 3 of 3 with the stuck cell), the
clock rule (skew 0.52 ns, insertion 2.73 ns, hold buffers 0.80%), IR
(0.640% and 0.643% at 199.34 mW), power (7 of 7), crossings (92), scan,
stacks and the views with their checks. ``signoff run signoff/im2c.toml
--release -j 4`` on the same build, 05:01 to 05:22: **SIGNOFF FAIL**, 29
passed with the record check (18 of 18 items), failed: slack. Release 1.0
is not made.

What was not checked
--------------------

* The 14 congested global-route cells were not examined beyond the map
  (``runs/im2c_congestion_run39.png``).
* Why hold repair at global route takes its buffers back on
  ``g_rx[1].u_rx.u_lms.line[103]_reg/SCD`` was not examined.
* The cause of the ECO stage's open clock nets was not found: its detailed
  route runs over all 739,178 guides of the database, as the diode passes of
  the route stage do, and those leave no open net.
* The setup path left open was not changed in the RTL: registering the
  hold before the passage would add a cycle between the BIST controller and
  the transmit paths, which the specification and the bench would have to
  take up.
