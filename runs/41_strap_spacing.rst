Run 41: TopMetal1 straps half a pitch apart, global route without overflow
==========================================================================

Run 41 is a fresh build from an empty build folder at commit 6f8be33. Its
only changes against run 40 are in ``flow/pdn.tcl`` (the VDD and VSS straps
on TopMetal1), ``flow/grt.tcl`` and ``flow/congestion.tcl`` (how the global
route counts and clears its congestion) and the Makefile.

Cause
-----

Run 40's global route (run 39's, rebuilt) ended its first route with 1
congested cell and its repair with 14, each with an overflow of 1 on a
horizontal layer (8 units on Metal3 and 9 on Metal5 in the router's final
report). All 14 cells stand in two columns of 7.2 um global-route cells, at
x = 597.6 to 604.8 um and 1641.6 to 1656.0 um, between rows A and B
(``runs/im2c_congestion_run39.png``). Their horizontal capacity was 18 to 20
tracks.

The supply shapes in three such cells (x = 597.6 to 604.8 um, y = 273.6 to
295.2 um) were listed from run 40's ``5_1_grt.odb``:

* the VDD and the VSS strap on TopMetal1 (3.0 um wide each, 3.0 um apart)
  both fall into that cell column, and each has a Metal1 to TopMetal1 via
  stack on every rail of its net: three VDD and three VSS stacks, each a
  3.0 x 0.44 um via on Metal1 to Metal5 with a 2.75 x 0.62 um Metal5 pad;
* the cell columns on either side (x = 590.4 to 597.6 and 612.0 to
  619.2 um) hold only the Metal1 rails.

Each stack takes the horizontal Metal3 and Metal5 tracks at its rail, so a
column that holds both nets' stacks loses the tracks at every rail. The
straps stand every 70 um along the die; the two columns named are those
where the horizontal buses between rows A and B meet a strap pair.

Trials
------

All on run 40's repaired global-route database, each in a session of its
own at 6 or 8 threads; none of their databases was kept.

=============================================================  ===================
trial                                                          total overflow
=============================================================  ===================
full route, 10 passes, as the flow sets it                     5
the same with Metal5's adjustment 0.10 in place of 0.15        3 (3 cells, capacity 19)
grid taken up and made again with the straps 3 um apart        5
grid taken up and made again with the straps 32 um apart       0
full route, 10 passes, without timing (no Liberty read)        0
=============================================================  ===================

The last row shows that the overflow is marginal: without timing the router
has no clock nets and no critical nets and finds room for every net.

A first attempt at the cause's effect, commit 0e98740, left the grid alone
and routed the incremental routes after each repair without
``-allow_congestion``, so that the router reroutes the nets that cross
congested cells for up to 30 rounds. On run 40's clock tree
(a copy of run 40's build folder, global route only) it left 8 congested
cells after design repair, 7 after setup repair and 8 after hold repair,
each time ending with GRT-0232 (congestion too high) after its 30 rounds,
and the router dropped the double-width rule from 10 clock nets during its
rounds (GRT-0273). It was stopped after global routing. The same
mechanism on a trial route of 10 passes with 50 buffers resized rerouted to
no overflow from 5; on a route of only 2 passes it ended with 824
congested cells from 415.

That attempt also showed that the count of congested cells misread a
route that clears its overflow in later passes: the router writes its
congestion report file while it still has overflow and leaves it standing,
so the trial with the straps 32 um apart left a file with 14 cells while
its final report gave a total overflow of 0.

Changes
-------

* ``flow/pdn.tcl``: the TopMetal1 straps are 32 um apart (VDD at the offset
  of 20 um, VSS 35 um after it, both every 70 um), so that a global-route
  cell column holds the stacks of one net's rails.
* ``flow/congestion.tcl``: ``route_counting_overflow`` runs a global route
  and takes the total overflow from the router's final congestion report,
  and stops the stage when the output has none; ``flow/grt.tcl`` counts
  congested cells from the report file only when that overflow is not 0.
* ``flow/congestion.tcl``: ``end_incremental_clearing_congestion`` (from
  commit 0e98740) stays on after each repair (``GRT_CLEAR_CONGESTION := 1``):
  it reroutes the nets crossing congested cells when a repair leaves any.

Result
------

The fresh clone at commit 6f8be33 ran ``make THREADS=8 SIGNOFF_JOBS=6
signoff`` from an empty build folder, 09:47 to 11:30 on 2026-12-23. The
stages up to the clock tree gave the same timing as run 40's to the last
figure printed (``4_cts.log``: slow setup -0.216 ns, fast hold +0.034 ns);
the grid does not enter placement or the tree.

Global routing (868 s, against 2,870 s in run 40):

===========================================  ==================  ==================
step                                         run 40              run 41
===========================================  ==================  ==================
first route, total overflow                  1                   0
after design repair                          14 cells            0
after setup repair                           15 cells            0
after hold repair                            14 cells (17)       0
slow setup WNS after repair (global routes)  +0.089 ns           -0.200 ns
fast hold WNS after repair (global routes)   +0.067 ns           +0.097 ns
===========================================  ==================  ==================

No incremental route needed the clearing rounds (no ``CONGESTION LEFT``
line), and the router dropped the double-width rule from one clock net in
its first route (GRT-0273, ``clknet_7_39__leaf_clk_regs``; run 40: three).
``runs/im2c_congestion_run41.png`` (``make congestion-map``) shows the
macros and no congested cell. The antenna stage then repaired 141 nets of
the global routes (jumpers and diodes) in a session of its own, whose
incremental routes know no other net's usage; the overflow after it is not
measured.

Setup repair at global route stopped at -0.149 ns short of its 0.3 ns aim
(endpoint ``g_tx[0].u_tx.u_fir.product_high[23]_reg/D``); the worst path
after repair runs inside ``g_rx[3].u_rx.u_cancel`` from ``in_valid_reg`` to
``error_sign_i[0]_reg/D``, with two ``sg13g2_buf_1`` placement buffers of
fanout 8 taking 0.46 and 0.50 ns. Why run 41's global routes give this
path 0.29 ns less than run 40's was not traced.

Detailed routing ended with 0 violations and 0 antenna nets after its
diode passes. The ECO stage (1,126 s) sized up 17 cells, swapped the pins
of 1, added 7 hold buffers, took the wires off the 62 clock nets with the
double-width rule, inserted 3 diodes in two antenna passes and passed its
check:

=============================  ==========  ==========
figure (ECO's own timing)      before      after
=============================  ==========  ==========
setup WNS slow                 -0.523 ns   +0.021 ns
hold WNS slow                  +0.185 ns   +0.181 ns
hold WNS fast                  -0.039 ns   +0.050 ns
slew, capacitance, fanout      0, 0, 0     0, 0, 0
router and antenna violations  0, 0        0, 0
open nets                      0           0
=============================  ==========  ==========

The sign-off command gave **SIGNOFF PASS** (29 passed), and make reported
every own step passed. ``signoff run signoff/im2c.toml --release -j 4`` on
the same build at commit 5cb93d4, which records its figures in
``runs/signoff.csv``, gave **SIGNOFF PASS**, 30 passed with the record check
(18 of 18 items), 11:36 to 11:53.

=====================================  ======================  ======================
figure                                 run 40                  run 41
=====================================  ======================  ======================
global route, congested cells          1 first, 14 after       0 first, 0 after
setup slack, sign-off                  +0.133 ns               +0.087 ns
hold slack, sign-off                   +0.067 ns               +0.088 ns
clock skew / insertion (check-clock)   0.53 / 2.73 ns          0.46 / 2.83 ns
hold buffers                           655 cells, 0.82%        697 cells, 0.88%
IR at 1.25 times, VDD / VSS            0.642% / 0.644%         0.627% / 0.623%
IR, sign-off                           0.473%                  0.453%
power virus (timer)                    156.98 mW               156.66 mW
highest BIST group below the virus     7.8%                    7.7%
design area                            2,036,158 um2           2,030,962 um2
=====================================  ======================  ======================

``6_final.v`` has MD5 739be9117bcc and ``6_final.def`` b4c78bb9ac40. The
layout picture is ``runs/im2c_routed.png`` and the IR map
``runs/ir_map.png``, both of this run.

What was not checked
--------------------

* The overflow after the antenna stage's incremental routes, which run in
  a session whose router holds no other net's usage.
* Why setup at global route reads 0.29 ns worse than run 40's; the ECO's
  sizing meets it on the routed layout, and the setup margin at sign-off
  (+0.087 ns) is smaller than run 40's.
* The clearing rounds of ``flow/congestion.tcl`` did not run in this build;
  they were seen only in the attempt of commit 0e98740 and in the trial
  routes above, where they also dropped the double-width rule from clock
  nets.
