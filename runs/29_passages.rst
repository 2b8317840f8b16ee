Run 29: passages kept after the tree, pins, reset trees and the test mode
=========================================================================

Run 29 is the first build of the flow from an empty build folder in a fresh
clone (``make THREADS=8 signoff``, 8 threads in every stage). The clone was
made at commit 45584b2 and built synthesis to detailed placement there. It
was updated to commit 31c1722 before the clock tree step, since the first
two attempts below showed nets crossing rows A and B over the macros after
the tree. Commit 31c1722 changed no file that synthesis or placement read,
so make rebuilt the flow from the clock tree step on.

Changes from run 28
-------------------

==============================================  ==============================================
change                                          reason
==============================================  ==============================================
west pins 0.8 um deep and 0.2 um tall, at       ``place_pin -pin_size`` is in x and y: the
0.84 um (``flow/floorplan.tcl``)                west pins stood 0.8 um tall and 0.2 um deep,
                                                ``place_pin`` spread them to 1.26 um, and the
                                                router left 10 Metal3 spacing violations and
                                                9 M3.b markers between them (run 28)
the middle channel's mouth under row B kept     run 28's global route left most of its 96
at 20% density, 40 um deep                      congested cells at the channel's foot
every unit's reset stage tree raised to         recovery -0.408 ns from ``u_reg``'s reset
``sg13g2_buf_4`` like the core reset's          stage (run 28), -1.29 ns from ``g_rx[0]``'s
                                                (run 27), through strings of ``sg13g2_buf_1``
a second ``repair_design`` with the fixed       a fixed cell that repair had sized got its
channel cells held, when their sizes were put   size back and its net was left unrepaired
back
the test mode free during every                 under its case analysis ``repair_design``
``repair_design``                               leaves the net alone: 2.9 ns of slew at the
                                                clock gates' SCE and the reset stages' select
                                                pins after the tree, 6.2 ns routed (run 28)
passage buffers join no group                   see below
buffers in front of a passage's top buffer      see below
join the transmit region beside it
ECO stage: the flow's wire estimates, repair    the stage estimated changed nets with the
while any antenna is left, antenna and router   LEF capacitance, and repaired antennas only
violations start it                             when it had added some (18 stayed in run 28)
==============================================  ==============================================

Nets across the rows after the tree
-----------------------------------

The first attempt (a clone of commit f436899) reached global routing with
410 congested cells, against 55 in run 28. The congestion map drew them as
vertical lines straight over rows A and B, one line for each net that
crossed the rows away from the passages: 36 nets after the tree, against 3
after placement. Two causes were found in the database after the tree:

* ``join_groups`` (``flow/regions.tcl``) added each passage buffer to the
  group of its loads. Legalization after the tree then moved both buffers of
  a passage into the T band, for example ``passage_txreq_target_2_`` from
  y = 480.1 um, below row B, to 638.8 um, and its net ran from ``u_reg``
  straight over the macros.
* A buffer that repair put in front of a passage's top buffer joined no
  group, because that load lay outside every group. Legalization kept it out
  of the T band and placed it below rows A and B, so its net crossed the rows
  twice, for example ``wire32915`` at (1317.6, 480.1) um on ``tx_word[0]``.

The second attempt (a fresh clone of commit 45584b2, with the first fix)
still had 27 such nets after the tree and was stopped at global routing.
Its clone, updated to commit 31c1722 with the second fix, is run 29, and
had 14 after the tree, most of them nets of the clock tree, which the
passages leave to the tree builder, and two of the transmit FIR nets that
crossed after placement already. Its
global route had 170 congested cells before repair, all in the middle
channel and at its mouth, none over the macros. The flow now prints this
count after placement, after the tree and after repair at global routing.

Results
-------

===============================================  ==================  ==================
figure                                           run 28              run 29
===============================================  ==================  ==================
cells in synthesis                               66,838              66,838
nets across rows A and B (limit 160)             112                 104
nets across the rows outside the passages,       not counted         3 / 14 / 11
after placement / the tree / repair at global
route
clock insertion / skew, flow estimate            2.57 / 0.310 ns     2.596 / 0.436 ns
global route, congested cells before repair      55                  170
setup / hold slow / hold fast at global route    -1.768 / -0.457 /   -4.519 / -0.436 /
before repair                                    -0.272 ns           -0.292 ns
same after repair                                -0.590 / -0.248 /   -0.578 / +0.086 /
                                                 -0.257 ns           +0.044 ns
global route, congested cells after repair       96                  211
global route with repair, time                   33 min              31 min
antenna violations at global route, repaired     165 to 0            69 to 0
detailed-router violations                       17                  28
antenna violations after detailed routing        18                  25
OpenRCX setup / hold slow / hold fast            -0.053 / +0.135 /   -0.471 / +0.152 /
                                                 -0.038 ns           +0.003 ns
OpenRCX setup TNS                                -0.053 ns           -2.131 ns
slew / capacitance violations, OpenRCX           23 / 9              22 / 16
design area, macros included                     1,995,773 um2       2,005,816 um2
===============================================  ==================  ==================

The congested cells before repair are all in the middle channel and at its
mouth (``runs/im2c_congestion_run29.png`` after repair; the first attempt's map,
with its lines over the macros, is ``runs/im2c_congestion_run29a.png`` and
run 28's is ``runs/im2c_congestion_run28.png``). The 20% density at the
channel's mouth did not clear the channel: after repair it holds 211
congested cells against run 28's 96. The mouth block and the passages'
share of the channel were not judged apart.

The router left 28 violations, every one a Metal4 short or spacing
violation of four signal nets with the VDD and VSS pins of the SRAMs beside
the middle channel (x 2020 to 2052 um over A1 and B1, and x 2221 um over
B2) and one at the correlator's macro: ``net25957`` (a scan-enable fanout
from below row B to the channel's top), ``net23293``, ``stage_addr[6]`` and
``u_corr.u_mem_acc.wr_din_q[26]``. The SRAMs' abstracts leave Metal4 open
between their supply rails, so the router led these nets over the macros'
edges when the channel was full, and touched the rails there.

The ECO stage
-------------

The ECO stage (``make eco``) ran on the routed database at commit 31c1722
and was stopped in its second antenna pass. On the extracted layout it
measured setup -0.471 ns (slow), hold +0.003 ns (fast), 22 slew, 16
capacitance, 28 router and 25 antenna violations. Repair changed 24 cells
and 52 nets (3 buffers and 4 resized cells for setup, 7 hold buffers), and
left setup at -0.184 ns on the estimates of the changed nets. The worst
paths left are BIST address bits into SRAM wrappers that capture on the
inverted clock, half a cycle after launch
(``u_bist.bist_addr[7]_reg`` to ``u_corr.u_mem_acc.bist_addr_q[7]_reg``,
``g_rx[1].u_rx.u_mem_hist.bist_addr_q[7]_reg``). Its first route ended with
30 router violations (921 s), and the first antenna pass took the antennas
from 30 to 4 but the router violations to 57 (870 s), nearly all the same
Metal4 shorts of the same four nets. The stage's check allows no count to
rise, so it would have rejected the layout. Finishing now takes the routed
database unless ``ECO=1`` (commit 7fe3a50), and run 29 was finished from
``5_2_route.odb`` as run 28 was.

Sign-off and own checks
-----------------------

``make THREADS=8 SIGNOFF_JOBS=6 signoff`` ran the sign-off command, the
gate-level BIST and the own checks side by side (63 minutes with finishing
and the GDS). After the pending rows were brought to run 29, the full run
with ``--record`` ended **SIGNOFF OPEN** (23 checks passed) and the run with
``--release`` **SIGNOFF FAIL** on the same open items and a record check
that read run 28's figures; the README lists both.

====================================  =================  =================
check                                 run 28             run 29
====================================  =================  =================
setup, slow (sign-off)                -0.303 ns          -0.625 ns (58 endpoints)
recovery, slow (sign-off)             -0.408 ns          +0.352 ns
hold, fast (sign-off)                 +0.015 ns          +0.069 ns
slew / capacitance pins, slow         48 / 28            53 / 41
router violations (sign-off count)    15, 2 shorts       32, 7 shorts
antenna nets                          18                 25
DRC (main rules)                      9 M3.b             clean
LVS                                   1 short            1 short
clock slew, typical                   119 ps             178.9 ps (2 pins)
port-register skew, slow              0.267 ns           0.342 ns
own clock rule, routed: skew /        1.05 / 3.04 ns     1.07 / 3.07 ns
insertion
hold buffers                          0.68%              0.80%
IR at 1.25 times, VDD / VSS           0.632 / 0.674%     0.642 / 0.640%
gate-level BIST                       run 26: slow       all steps pass
                                      corner fails
                                      groups 0 and 1
====================================  =================  =================

The setup misses are BIST address and control bits from ``u_bist`` into
the SRAM wrappers' registers that capture on the inverted clock, half a
cycle after launch. In run 28 the worst ones were the receive path's LMS
product and the correlator, which now pass. The capacitance misses start at
``u_reg.txreq_target[4]_reg`` and ``place22346`` and the worst slew at
``u_corr.cell$2334``; they were not traced further.

What was not checked
--------------------

* The ECO stage's layout was not finished, extracted or signed off; its
  figures above are from its log up to its second antenna pass.
* The 20% density at the channel's mouth and the passage fixes changed the
  placement together, and their effects on the channel's congestion were
  not separated.
* The routed clock skew was read per sink once, on the routed database and
  ``5_2_route.spef``: the earliest active edges are in the T band (1.82 ns,
  ``g_tx[0].u_tx.u_mem_hb1.din_q[38]_reg``) and the latest at the SRAM
  wrappers of the correlator and the first history macro in row C (2.94 ns).
  The cause of the spread was not traced.
* Whether any hold or clear path of the transmit groups (design review C3)
  is among the 58 failing setup endpoints was not listed.
