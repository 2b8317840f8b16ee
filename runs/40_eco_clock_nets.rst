Run 40: the ECO stage lays the clock nets afresh and counts open nets
======================================================================

Run 40 is run 39's routed layout (``5_2_route.odb``, the same MD5 as run
39's) with the ECO stage on again. Only ``flow/eco.tcl``,
``flow/eco_check.tcl`` and the Makefile changed (commit 5365fef). It was
first made in a copy of run 39's build folder by ``make ECO=1 THREADS=6
eco`` (05:47 to 06:04 on 2026-12-23), then ``make THREADS=6 SIGNOFF_JOBS=4
signoff`` from the ECO's database (06:14 to 06:52). The release build is a
fresh clone with an empty build folder (see the README for its runs).

Cause
-----

Run 39 missed setup by 0.069 ns at one endpoint on its routed layout
(``u_corr.busy_reg`` to ``g_tx[1].u_tx.hold_reg/D``). The ECO stage met it,
but its layout had 41 clock nets open, which the sign-off's routing, lvs and
parasitics checks found and the ECO's own check did not look for
(``39_buffer_chains.rst``).

The ECO's layout of run 39 (``5_3_eco.odb`` of commit 26ad36c) was compared
with the routed layout it started from, by writing both as DEF and
comparing each net's routing, and by reading the guides of every clock net
from both databases:

* Of the nets whose names both layouts share, 82,311 have the same
  routing and 161 differ (726 more were renamed by the ECO and not
  compared). 60 of the 161 are clock nets with the tree's double-width rule
  (62 nets carry that rule); the 101 others are the ECO's changed nets and
  their neighbours.
* The guides of 60 of the 62 clock nets under that rule are the same in
  both databases; those of ``tap_tx1_clk`` and
  ``clknet_3_5_0_u_corr.gclk`` differ, and neither is open. The opens
  therefore do not come from the ECO's incremental global route.
* In the ECO's layout the clock net ``clknet_7_40__leaf_clk_regs`` has a
  new route: its tapered Metal2 segments at the pins became full segments,
  and pieces of its old route are gone, so that it no longer reaches
  ``clkbuf_sram_2/A``.
* ``report_parasitic_annotation`` on the ECO's own extraction found 41
  drivers whose nets are only partly annotated, each the driver of a clock
  net under the double-width rule (matched through the DEF); on the routed
  layout's extraction it found none.

The detailed router, started on a routed layout in a session of its own,
kept the routes of the other nets that it did not need to move, but routed
again the clock nets that it had read with their wires under the
double-width rule, and left 41 of them in pieces. The route stage lays the
same nets on the same guides from no wire, and leaves none open. Why the
router takes those wires up was not traced in its source.

Changes
-------

* ``flow/eco.tcl`` takes the wires off every net with a non-default rule
  (62 clock nets) after its incremental global route, so that the detailed
  route lays them afresh on their guides, as the route stage does.
* Its figures gain ``opens``: the number of partly annotated drivers that
  ``report_parasitic_annotation`` reports on the extraction, before the
  ECO and after it (``reports/eco_parasitics_before.rpt`` and
  ``eco_parasitics_after.rpt``). A layout whose count rises fails the check,
  and an input layout with an open net starts the stage.
* ``tests/cases/eco_open.figures`` holds the figures of run 39's ECO with
  its 41 open nets. ``make check-eco-bad`` runs the check on it and on
  ``eco_bad.figures``; both fail, the first naming ``opens`` alone.
* ``ECO ?= 1`` again.

Result
------

The ECO on run 39's routed layout (978 s) sized up 5 cells and swapped the
pins of 1 for setup, added 14 hold buffers, took the wires off the 62
clock nets, routed in detail (0 violations), repaired 1 antenna net and
routed again (0 violations, 0 antenna nets). Its check passed
(``build/im2c/reports/eco_figures.txt``):

=============================  ==========  ==========
figure (ECO's own timing)      before      after
=============================  ==========  ==========
setup WNS slow                 -0.182 ns   +0.014 ns
hold WNS slow                  +0.185 ns   +0.191 ns
hold WNS fast                  -0.012 ns   +0.034 ns
slew, capacitance, fanout      0, 0, 0     0, 0, 0
router and antenna violations  0, 0        0, 0
open nets                      0           0
=============================  ==========  ==========

``signoff run signoff/im2c.toml --only slack,antenna,parasitics,routing -j
6`` on the finished layout (06:05 to 06:11): routing, antenna and
parasitics passed; slack failed only for run 39's pending row, no longer
needed (setup +0.133 ns, hold +0.067 ns). With the row removed, ``make
THREADS=6 SIGNOFF_JOBS=4 signoff`` ran the full sign-off command on the
same layout: **SIGNOFF PASS**, 29 passed (frozen, rebuilt, levels, faults
and record not applicable without ``--release``), and make reported every
step passed at 06:52.

=====================================  ======================  ======================
figure                                 run 39 (no ECO)         run 40
=====================================  ======================  ======================
setup slack, sign-off                  -0.069 ns               +0.133 ns
hold slack, sign-off                   +0.045 ns               +0.067 ns
open nets, sign-off routing            0                       0
clock skew / insertion (check-clock)   0.52 / 2.73 ns          0.53 / 2.73 ns
hold buffers                           641 cells, 0.80%        655 cells, 0.82%
IR at 1.25 times, VDD / VSS            0.640% / 0.643%         0.642% / 0.644%
IR, sign-off                           0.472%                  0.473%
power virus (timer)                    156.96 mW               156.98 mW
highest BIST group below the virus     7.8%                    7.8%
=====================================  ======================  ======================

The release build is a fresh clone with an empty build folder. It ran
``make THREADS=8 route`` at commit 0a2c052 from 05:39 to 07:23, and
``make THREADS=8 SIGNOFF_JOBS=6 signoff`` at commit 5365fef, which changes
no input of those stages, from 07:23 to 08:09.
Its stages up to detailed routing made run 39's databases again
(``4_cts.odb``, ``5_1_antenna.odb`` and ``5_2_route.odb`` have the same
MD5 as run 39's), its ECO stage gave the figures above, and
``6_final.v`` and ``6_final.def`` are the same as in the copy. The sign-off
command gave **SIGNOFF PASS** with the same figures, and make reported every
step passed. ``signoff run signoff/im2c.toml --release -j 4`` on the same
build at commit c35ae4a (08:10 to 08:30) gave **SIGNOFF PASS**, 30 passed
with the record check (18 of 18 items); this build is release 1.0.

The gate-level BIST passed in all its runs (five groups, every signature as
the model, without delays and with the routed delays of both corners), and
the stuck cell of macro 5 failed group 2 alone. ``6_final.v`` has MD5
d459ec970d58 and ``6_final.def`` d1a71dc9b091.

What was not checked
--------------------

* Why the detailed router takes up the routed wires of the nets under the
  double-width rule was not traced; the ECO no longer hands it any.
* The 14 congested global-route cells of run 39 stay: the target of no
  overflow at global route is not met, while detailed routing ends with no
  violation.
* The setup margin of +0.133 ns rests on the ECO's sizing; the path of run
  39's miss still crosses rows A and B in one cycle.
