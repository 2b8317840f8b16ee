Run 30: wider middle channel, BIST stage at every path, repair margins
=======================================================================

Run 30 was built from an empty build folder in a fresh clone at commit
c0962de by ``make THREADS=8 SIGNOFF_JOBS=6 signoff`` (8 threads in every
stage). It answers the four causes that run 29 left open: the congested
middle channel with its Metal4 shorts at the SRAM edges, the half-cycle
BIST paths, the electrical misses on the extracted wires, and the clock
slew at one register of a transmit path's gated tree.

Changes from run 29
-------------------

==============================================  ==============================================
change                                          reason
==============================================  ==============================================
every receive path and the correlator take      the wrappers launch the BIST broadcast on the
the BIST broadcast's second stage beside their  falling edge, and from ``u_bist`` it crossed
macros (``rtl/rx_path.sv``,                     the die in half a cycle: setup -0.625 ns at
``rtl/correlator.sv``); ``u_bist`` keeps only   58 endpoints in run 29 (design review C11)
the first stage
middle channel 160 um wide (``MIDDLE_CHANNEL``, all 211 congested global-route cells of run 29
was 100); the west column and the east end give were in the channel and at its mouth, and the
30 um each                                      router led four nets over the SRAM edges
                                                beside it onto their Metal4 supply pins
repair at global route keeps 25% of slew and    the extracted wires of the longest nets
capacitance in hand (``GRT_REPAIR_MARGIN``)     carried a third more than the global routes:
                                                53 slew and 41 capacitance pins in run 29
antenna repair at global route keeps 30% of     with 10%, detailed routing's layer changes
the ratio in hand (``ANTENNA_MARGIN``, was 10)  left 25 nets over the rule
a register on a branch net of the tree, beside  ``g_tx[0].u_tx.u_hb.pair[5]_reg`` hung on a
buffers of the next level, gets a leaf buffer   level-3 net, 700 um from its driver: 179 ps of
of its own (``flow/cts.tcl``)                   clock slew at the typical corner (limit 150)
==============================================  ==============================================

Results
-------

=================================================  ==================  ==================
figure                                             run 29              run 30
=================================================  ==================  ==================
cells in synthesis                                 66,838              66,823
nets across rows A and B (limit 160)               104                 98
clock insertion / skew, flow estimate              2.596 / 0.436 ns    2.580 / 0.306 ns
registers given a leaf buffer                      none                9
global route, congested cells before repair        170                 0 (84 s)
setup / hold slow / hold fast at global route,     -0.578 / +0.086 /   -0.519 / +0.138 /
after repair                                       +0.044 ns           +0.050 ns
slew / capacitance pins after repair at global     not counted         0 / 0
route
global route with repair, time                     31 min              15 min
antenna violations at global route, repaired       69 to 0             147 to 0
detailed-router violations                         28                  3
antenna violations after detailed routing          25                  7
OpenRCX setup / hold slow / hold fast              -0.471 / +0.152 /   -0.419 / +0.175 /
                                                   +0.003 ns           -0.048 ns
design area, macros included                       2,005,816 um2       2,009,916 um2
=================================================  ==================  ==================

Global routing ended without overflow on every layer, so the run wrote no
congestion report and ``make congestion-map`` had nothing to draw. The
Metal4 usage fell from 14.8% to 13.7%, and the router's first pass took a
minute and a half instead of eleven.

The router's three violations are shorts with VSS: ``net21686`` on
Metal4 and Via4 at x 608.6 um, y 217.6 um, beside the correlator's
accumulator SRAM in row C, and ``net19000`` on Metal3 at x 950.9 um,
y 756.0 um in the T band. They also make the one LVS short.

Sign-off of the routed run
--------------------------

``make signoff`` ran the sign-off command (``-j 6``) side by side with the
gate-level BIST and the own checks. The command ended SIGNOFF FAIL with 23
checks passed: the pending rows were still run 29's, so the clocks row had
nothing left under it (the clock slew now passes), and the record check
found 12,156 excepted endpoints against 12,066 recorded. Open items:

====================================  =================  =================
check                                 run 29             run 30
====================================  =================  =================
setup, slow                           -0.625 ns, BIST    -0.744 ns
                                      half-cycle paths   (``g_rx[0].u_rx.u_lms.coef_rd_data[8]_reg``
                                                         to ``u_reg.unit_word[8]_reg``), 47 endpoints
recovery, slow                        +0.352 ns          -0.592 ns, ``g_tx[0].u_tx.u_reset_stage`` to
                                                         ``g_tx[0].u_tx.u_mem_hb2`` wrapper registers,
                                                         27 endpoints
hold, fast                            +0.069 ns          +0.0003 ns
slew / capacitance pins, slow         53 / 41            0 / 9 (``u_txreg.rd_word[0]_reg/Q``
                                                         341.3 fF)
router violations (sign-off count)    32, 7 shorts       4, 2 shorts
antenna nets                          25                 7
DRC (main rules)                      clean              clean
LVS                                   1 short            1 short (VSS with ``net19000`` and
                                                         ``net21686``)
clock slew, typical                   178.9 ps           passes
====================================  =================  =================

The BIST half-cycle paths are gone from the worst list. The setup miss that
replaces them is a register read from the first receive path's LMS into the
register bank, and the recovery miss is the first transmit path's reset
into its second half-band SRAM's wrapper registers, which the wrapper
clocks on the falling edge. The flow's own extraction read both 0.3 ns
better than the sign-off, whose corners scale the nominal extraction's
capacitance by 1.12 (slow) and 0.88 (fast).

With the pending rows brought to run 30 (commit 1e582c1), ``signoff run
signoff/im2c.toml --record -j 6`` on the same build ended **SIGNOFF OPEN**
with 24 checks passed and routing, antenna, lvs, slack and electrical open
(18:33 to 19:15 on 2026-12-21). After it, ``signoff run signoff/im2c.toml
--release -j 8`` ended **SIGNOFF FAIL** with 25 checks passed, the record
check among them, and failed the same five items (19:16 to 19:40).

The ECO stage on run 30
-----------------------

The ECO stage now times the routed database on the sign-off's corner
parasitics: the nominal extraction's capacitance times 1.12 for the slow
corner and 0.88 for the fast one (``flow/corner_rc.tcl``, commit 4ddc08f).
Before repair it read setup -0.827 ns and 9 capacitance pins, against the
sign-off's -0.744 ns and the same 9 pins, where the nominal extraction had
read -0.419 ns and 1 pin. It ran in a copy of run 30's build folder, with
make told to keep the stages before it (``make ECO=1 -o
build/im2c/4_cts.odb gds``), since commit c104e14 had changed the tree
script's text but not its estimates at the default setting.

==========================  ============  ============
figure (ECO's extraction)   before        after
==========================  ============  ============
setup, slow                 -0.827 ns     -0.670 ns
setup TNS, slow             -32.83 ns     -23.77 ns
hold, fast                  -0.031 ns     +0.002 ns
capacitance pins            9             11
router violations           3             13
antenna violations          7             0
cells / nets changed                      103 / 236
time                                      4,602 s
==========================  ============  ============

Repair took setup to -0.222 ns on its own estimates, but the rerouted nets
and the antenna diodes of three repair passes gave back most of it once
extracted, and each detailed route of the changed nets (19 to 23 minutes)
ended with more violations than the full route had left. The stage's check
rejected the layout (``ECO CHECK FAILED: worse after the ECO: hold_wns_slow
cap route``), so run 30 stands as routed.

Clock skew on the routed wires
------------------------------

``make check-clock`` reads 1.03 ns of skew on run 30's extracted wires. Its
figure takes the early arrivals with the 0.95 derate against the late ones
with 1.05 (``20_cts_skew.rst``). The late arrivals alone, without derates,
spread 0.735 ns on the extracted wires (2.100 to 2.835 ns) against 0.291 ns
on the tree's estimate. Grouped by place, the middle of the T band, fed from
the two taps, lies on its estimate (within 0.05 ns), and every other region
is later than estimated, by 0.07 to 0.15 ns in the middle of the die and by
0.22 to 0.40 ns at the west end (M, C and R bands below x = 1000 um). Run
29 showed the same pattern (0.809 ns against 0.415 ns).

A sum over the extracted SPEF and the routed DEF gives the clock nets' wire
capacitance within 10% of the estimate (0.164 fF/um against 0.184), but
their resistance 1.4 ohm/um on the double-width trunk and 2.6 ohm/um on the
branches, vias included, against the 0.52 ohm/um of Metal4 that the tree was
built with. The far ends of the longest trunk branches lose the most, which
matches the pattern. Commit c104e14 therefore gives the tree's estimates a
clock wire resistance of its own (``CTS_CLOCK_RES_SCALE``, 1 by default).

Run 31 tried that scale on run 30's detailed placement
(``make THREADS=8 CTS_CLOCK_RES_SCALE=3 gds`` at commit c104e14, 8
threads, from the tree on). It was judged on its routed wires and not
signed off:

=============================================  ==================  ==================
figure                                         run 30 (scale 1)    run 31 (scale 3)
=============================================  ==================  ==================
tree estimate, insertion / skew                2.580 / 0.306 ns    3.002 / 0.509 ns
late arrivals, routed, spread                  0.735 ns            0.877 ns
``make check-clock``, routed, skew / insertion 1.03 / 2.98 ns      1.15 / 3.07 ns
setup at global route after repair             -0.519 ns           -0.334 ns
router / antenna violations                    3 / 7               2 / 7
OpenRCX setup / hold fast                      -0.419 / -0.048 ns  -0.450 / -0.001 ns
=============================================  ==================  ==================

With the scale, every region but one came within 0.1 ns of its estimate,
and the middle of the T band came 0.25 ns earlier than estimated: the taps'
feed through the middle channel, on the wide-wire rule, has less resistance
than the rest of the tree. The builder also balanced the scaled tree less
well (0.509 ns on its own estimate). A single scale does not fit both kinds
of branch, so the default stays at 1. Balancing the taps against the
register tree on the global routes' parasitics, after global routing, is
the next thing to try.

Run 32: a setup margin at global route
--------------------------------------

Since the sign-off read setup 0.2 ns below the global route's estimate
after repair, run 32 repaired with ``GRT_SETUP_MARGIN=0.3`` and
``GRT_REPAIR_MARGIN=40`` on run 30's clock-tree database (``make THREADS=8
GRT_SETUP_MARGIN=0.3 GRT_REPAIR_MARGIN=40 -o build/im2c/4_cts.odb gds`` at
commit 55f9727, 8 threads). It was judged on the flow's extraction and a
sign-off run of the slack and electrical checks alone:

==============================================  ==================  ==================
figure                                          run 30              run 32
==============================================  ==================  ==================
setup / hold fast at global route after repair  -0.519 / +0.050 ns  -0.236 / +0.050 ns
global route with repair, time                  15 min              23 min
router / antenna violations                     3 / 7               4 / 12
OpenRCX setup, ``clk`` group                    -0.31 ns            +0.16 ns
OpenRCX recovery                                -0.419 ns           -0.685 ns
OpenRCX hold, fast                              -0.048 ns           -0.026 ns
design area                                     2,009,916 um2       2,022,911 um2
sign-off setup, slow                            -0.744 ns, 47       -0.185 ns, 3
                                                endpoints           endpoints
sign-off recovery, slow                         -0.592 ns, 27       -0.882 ns, 28
                                                endpoints           endpoints
sign-off capacitance pins, slow                 9                   0
==============================================  ==================  ==================

The sign-off's slack and electrical checks ran on run 32 alone
(``signoff run signoff/im2c.toml --only slack,electrical -j 8``): every
capacitance pin passes, hold passes at every corner, and setup misses at
three endpoints only. The margin did not reach the recovery of the first
transmit path's wrapper registers, which got worse, and the router left
more antenna violations. Run 32 was not
finished into views and is not the current layout.

What was not checked
--------------------

* Runs 31 and 32 and the rejected ECO layout were not finished into views.
  No sign-off command ran on run 31 or the ECO layout, and only its slack
  and electrical checks on run 32.
* The router's two shorts of run 30 were not traced to a cause beyond their
  place; the ECO stage's reroute did not clear them.
* Run 30's recovery miss is the wrappers' half-cycle reset recovery, which
  design review C4 names as harmless when missed. No multicycle exception
  was written for it, since that needs its own proof or assertion first.
* The late-arrival figures above come from a short script outside the flow,
  run on the routed databases with the flow's wire settings, and are not
  part of any check.
