Static IR drop at 1.25 times the power-virus power
==================================================

Run 42, register port and status flags
--------------------------------------

.. image:: ir_map.png

Run 42 keeps run 41's grid; only the RTL changed (``runs/42_port_status.rst``).
The own check ran inside ``make signoff`` on the fresh build of commit
ab788af, with the checks at commit b34c3cd (``make check-ir``, power timed
on the routed database after the ECO stage with its ``6_final.spef``, 414 s
with the netlist simulator built in 208 s of it). It passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   198.98 mW   7.69 mV, 0.641%     ``FILLER_19_1634/VDD`` at (805.0, 94.5) um
VSS   198.98 mW   7.32 mV, 0.610%     ``clkbuf_3_3_0_g_tx[0].u_tx.gclk/VSS`` at (441.4, 748.0) um
====  ==========  ==================  ==================================================

``runs/ir_map.png`` is copied from ``build/ir/ir_map.png`` of this run. The
sign-off's ``ir`` check in the same ``make signoff`` reads 5.52 mV (0.460%
of 1.2 V) at the power-virus power, against its bar of 1.6%.

Run 41, TopMetal1 straps half a pitch apart
-------------------------------------------

Run 41 moves each VSS strap on TopMetal1 from 6 um to 35 um after its VDD
strap (``runs/41_strap_spacing.rst``); every rail still meets a stack of its
own net every 70 um (``make check-stacks`` passes). On run 41 the own check
ran inside ``make signoff`` in the fresh clone at commit 6f8be33 (``make
check-ir``, power timed on the routed database after the ECO stage with its
``6_final.spef``, 339 s with the netlist simulator built in 167 s of it). It
passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   198.96 mW   7.53 mV, 0.627%     ``clkbuf_7_18__f_clk_regs/VDD`` at (524.4, 231.1) um
VSS   198.96 mW   7.48 mV, 0.623%     ``FILLER_40_2050/VSS`` at (1004.6, 173.9) um
====  ==========  ==================  ==================================================

Against run 40 (0.642% and 0.644%) both rails drop less, and the worst
terminals moved: run 40's were ``clkload196/VDD`` at (999.1, 169.6) um and
``FILLER_160_4553/VSS`` at (2206.1, 627.5) um. No hot spot was cleared by
hand in this run. ``runs/ir_map.png`` is copied from ``build/ir/ir_map.png``
of this run. The sign-off's ``ir`` check on the same layout (its release
run) reads 5.44 mV on VDD (0.453% of 1.2 V) at the power-virus power,
against its bar of 1.6% (run 40: 0.473%). Its map was ``runs/ir_map.png``
until run 42 replaced it.

Run 40, the ECO stage on run 39's routed layout
-----------------------------------------------

On run 40 the own check ran inside ``make signoff`` in the fresh clone at
commit 5365fef (``make check-ir``, power timed on the routed database after
the ECO stage with its ``6_final.spef``, 373 s with the netlist simulator
built in 185 s of it). It passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   199.36 mW   7.70 mV, 0.642%     ``clkload196/VDD`` at (999.1, 169.6) um
VSS   199.36 mW   7.72 mV, 0.644%     ``FILLER_160_4553/VSS`` at (2206.1, 627.5) um
====  ==========  ==================  ==================================================

The grid and the worst terminals are those of runs 38 and 39, and the power
set is 0.02 mW above run 39's. Its map was ``runs/ir_map.png`` until run 41 replaced it. The sign-off's ``ir`` check on the same layout reads 5.67 mV
on VSS (0.473% of 1.2 V) at the power-virus power, against its bar of 1.6%.

Run 39, setup repair's buffer chains removed
--------------------------------------------

On run 39 the own check ran inside ``make signoff`` at commit 3bdb33d
(``make check-ir``, power timed on the routed database with its
``6_final.spef``, on a machine shared with the sign-off command and the
gate-level BIST). It passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   199.34 mW   7.68 mV, 0.640%     ``clkload196/VDD`` at (999.1, 169.6) um
VSS   199.34 mW   7.72 mV, 0.643%     ``FILLER_160_4553/VSS`` at (2206.1, 627.5) um
====  ==========  ==================  ==================================================

The grid and the worst terminals are those of run 38. ``runs/ir_map.png`` is
copied from ``build/ir/ir_map.png`` of this run. The sign-off's ``ir``
check on the same layout reads 5.67 mV on VSS (0.472% of 1.2 V) at the
power-virus power, against its bar of 1.6%.

Run 38, the clock tree balanced on the global routes
----------------------------------------------------

On run 38 the own check ran inside ``make signoff`` at commit 24ff96a
(``make check-ir``, power timed on the routed database with its
``6_final.spef``, 792 s with the netlist simulator built in 436 s of it, on
a machine shared with the sign-off command, the gate-level BIST and an ECO
trial). It passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   199.18 mW   7.67 mV, 0.639%     ``clkload196/VDD`` at (999.1, 169.6) um
VSS   199.18 mW   7.71 mV, 0.643%     ``FILLER_160_4553/VSS`` at (2206.1, 627.5) um
====  ==========  ==================  ==================================================

The grid is the one of run 28. ``runs/ir_map.png`` is copied from
``build/ir/ir_map.png`` of this run. The sign-off's ``ir`` check on the
same layout reads 0.472% (5.67 mV) at the power-virus power, against its
bar of 1.6%. ``make check-ir-bad`` failed at 12.5 times, as it must
(6.393% and 6.428%).

Run 35, the fresh build
-----------------------

.. image:: ir_map.png

On run 35 the own check ran inside ``make signoff`` at commit 76c8ec7
(``make check-ir``, power timed on the routed database with its
``6_final.spef``, 399 s with the netlist simulator built in 197 s of it,
on a machine shared with the sign-off command and the gate-level BIST). It
passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   197.67 mW   7.61 mV, 0.634%     ``FILLER_120_2063/VDD`` at (1010.6, 480.1) um
VSS   197.67 mW   7.81 mV, 0.651%     ``FILLER_200_1536/VSS`` at (757.7, 778.7) um
====  ==========  ==================  ==================================================

The grid is the one of run 28. The VDD point lies in the M band below row
B, the VSS point in the T band over row A near its west end. ``make
check-ir-bad`` ran after it and wrote its maps to ``build/ir/bad``, so
``runs/ir_map.png`` (copied from ``build/ir/ir_map.png``, which
``tests/ir/ir_map.py`` writes) and the views hold the map at 1.25 times.
The sign-off's ``ir`` check on the same layout reads 0.466% on VDD and
0.467% on VSS at the power-virus power, against its bar of 1.6%.

Run 34, the fresh build
-----------------------

On run 34 the own check ran inside ``make signoff`` at commit 6d3ca71
(``make check-ir``, power timed on the routed database with its
``6_final.spef``, on a machine shared with the sign-off command and the
gate-level BIST). It passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   198.36 mW   7.42 mV, 0.619%     ``clkbuf_3_2_0_g_tx[0].u_tx.gclk_back/VDD`` at
                                      (739.4, 737.6) um
VSS   198.36 mW   7.59 mV, 0.632%     ``FILLER_187_1450/VSS`` at (716.6, 733.3) um
====  ==========  ==================  ==================================================

Both worst points lie in the T band over row A, near its west end. The
grid is the one of run 28. Row C moved down by one row (3.78 um), and the
figures stayed within 0.01 points of run 33's.

``make check-ir-bad`` ran next, at ten times the target, and wrote its
solution and maps into the same folder, ``build/ir``, which the views take.
The map in ``runs/ir_map.png`` until this run, titled run 33's, was that
tenfold map (6.22% and 6.23%), and so were the IR maps of the views of
runs 30 and 33. On run 34 the own check was run again by hand after the
failing case, before the views were written (same figures, 214 s, the
power taken from the check's cache), and ``runs/ir_map.png`` and the views
hold the map at 1.25 times. ``tests/ir/run.sh`` now writes the solution
and maps of a run to ``IR_SOLVE_OUT`` when it is given, and ``make
check-ir-bad`` gives ``build/ir/bad``.

Run 33, the fresh build
-----------------------

On run 33 the own check ran inside ``make signoff`` at commit 0c62e63
(``make check-ir``, power timed on the routed database with its
``6_final.spef``, 1,359 s with the netlist simulator built in 665 s of it,
on a machine shared with the sign-off command and the gate-level BIST). It
passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   198.94 mW   7.47 mV, 0.622%     ``FILLER_186_1926/VDD`` at (945.1, 729.5) um
VSS   198.94 mW   7.48 mV, 0.623%     ``FILLER_56_1278/VSS`` at (633.8, 234.4) um
====  ==========  ==================  ==================================================

The grid is the one of run 28. The map committed as run 33's was the
tenfold map of the failing case (see run 34). The VDD point lies in the T band over row A, as in run 30; the VSS point
lies in the M band above row C. The maps were not compared point by point
with run 30's.

Run 30, the fresh build
-----------------------

On run 30 the own check ran inside ``make signoff`` at commit c0962de
(``make check-ir``, power timed on the routed database with its
``6_final.spef``). It passes both rails, and the sign-off's ``ir`` check
passed on the same layout:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   196.84 mW   7.18 mV, 0.599%     ``clkbuf_3_1_0_g_tx[0].u_tx.gclk_back/VDD`` at (716.9, 729.0) um
VSS   196.84 mW   7.24 mV, 0.603%     ``FILLER_188_1574/VSS`` at (777.6, 733.3) um
====  ==========  ==================  ==================================================

The grid is the one of run 28; run 30's map was ``runs/ir_map.png`` until
run 33. Both worst points lie in the T band over A0, where the first transmit
path's gated tree and half-band logic sit. The maps were not compared point
by point with run 29's.

Run 29, the fresh build
-----------------------

.. image:: ir_map.png

On run 29 the own check ran inside ``make signoff`` (``make check-ir``,
commit 7fe3a50's scripts, power timed on the routed database with its
``6_final.spef``, 744 s with the netlist simulator built in 371 s of it). It
passes both rails, and the sign-off's ``ir`` check passed on the same
layout:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   196.21 mW   7.70 mV, 0.642%     ``FILLER_159_983/VDD`` at (492.2, 623.7) um
VSS   196.21 mW   7.68 mV, 0.640%     ``FILLER_192_1545/VSS`` at (762.0, 748.4) um
====  ==========  ==================  ==================================================

The grid is the one of run 28. Run 29's map was replaced by run 30's.
The worst VDD point lies at the west end of row A's halo, beside the west
column, and the worst VSS point in the T band over A0. The VSS figure fell
from 0.674% to 0.640% with the power 1.14 mW higher; the two worst points
of run 28 (the correlator's macro foot) are no longer the worst. The maps
were not compared point by point.

Run 28, routed with the new grid
--------------------------------

Run 28 is the first layout routed with the grid of d432c3a. The own check
(``tests/ir/run.sh build/im2c28/6_final.odb``, commit 8ac6b3d, power timed
on the routed database with its ``6_final.spef``, 871 s with the simulator
built) passes both rails:

====  ==========  ==================  ==================================================
rail  power set   worst drop          worst terminal
====  ==========  ==================  ==================================================
VDD   195.07 mW   7.58 mV, 0.632%     ``FILLER_193_1726/VDD`` at (848.9, 752.2) um
VSS   195.07 mW   8.09 mV, 0.674%     ``clkbuf_leaf_36_u_corr.gclk/VSS`` at (999.2, 82.8) um
====  ==========  ==================  ==================================================


The rail at y = 230.58 um no longer appears among the worst points. The
VSS worst point lies at the foot of the correlator's macro, between K and
the first history macro, where the short rows meet the row C halo.

Run 26
------

The grid of runs 24 and 26 left one VDD rail unfed over every row C macro,
and on run 26 that rail failed the limit of 2% of 1.20 V at 1.25 times the
power-virus power. Commit d432c3a feeds it. Run 26 cannot be rerouted in
time, so the new grid was measured on a copy of run 26's routed database
(``6_final.odb``, flow of commit 29923c4) whose grid was stripped and built
again with ``flow/pdn.tcl`` of d432c3a. The routed cells, their SPEF and the
activity are the same in both columns. Every figure below is the own check
of commit 3c3d9c4 (power timed on the routed database with run 26's
``6_final.spef``):

====  ==========  ==============================  ==============================
rail  power set   run 26 as routed                run 26, grid of d432c3a
====  ==========  ==============================  ==============================
VDD   220.06 mW   24.14 mV, 2.012%, fails         8.41 mV, 0.701%
VSS   220.06 mW   9.88 mV, 0.823%                 9.88 mV, 0.823%
====  ==========  ==============================  ==============================

.. image:: ir_map_run26_before.png

.. image:: ir_map_run26_grid.png

The first map is run 26 as routed, the second the same database with the
new grid. On the second database the sign-off's ``grid`` check passed (7 of
7 items), and its ``ir`` check, at the power-virus power itself, reads::

  pass drop/VSS: 0.60233 % (at most 1.6), 7.23 mV at clkbuf_7_7_0_clk_regs (999.12, 181.829)
  pass drop/VDD: 0.50308 % (at most 1.6), 6.04 mV at hold27464 (1210.28, 828.135)

==========================  ===============  ===============  ===============
sign-off ``ir``, 1 times    run 24           run 26           run 26, d432c3a
==========================  ===============  ===============  ===============
VDD                         11.04 mV, 0.92%  17.94 mV, 1.49%  6.04 mV, 0.50%
VSS                         6.04 mV, 0.50%   7.23 mV, 0.60%   7.23 mV, 0.60%
==========================  ===============  ===============  ===============

The last column comes from ``signoff run signoff/im2c.toml --only grid`` and
``--only ir`` with the rebuilt database as ``build/im2c/6_final.odb`` and run
26's netlists and SPEF beside it.

Running the check
-----------------

You run it with ``tests/ir/run.sh`` (the latest database under
``build/im2c``, or the one you name) or ``make check-ir``. The script takes
the ``1_synth.v`` beside the database and builds the netlist simulator from
it with ``tests/power/build_sim.sh`` when the simulator is missing or was
built from other sources, which takes about 9 minutes on four threads. It
times a routed database with the SPEF of the same name, and falls back to
wires estimated from the placement when there is none (``IR_SPEF=none``
forces this). ``--record`` copies the map into ``runs/ir_map.png`` and
``--record-as NAME`` into ``runs/NAME.png``. The script ends with
``N passed, M failed``, one check a rail. On run 26 a run took 472 s with
the dump and about 300 s with the dump in place, most of it in the power
step.

``make check-stacks`` reads the power grid database and fails a rail that
runs more than 140 um (two TopMetal1 strap pitches) without a Metal1 to
TopMetal1 stack.

How the load is set
-------------------

The power-virus window (core edges 9,400 to 11,400 of ``power_virus``) is
dumped from the synthesized netlist and read into OpenROAD at the typical
corner. Each instance's power is written out, multiplied by 1.25 and given to
PDNSim with ``set_pdnsim_inst_power``. The SRAMs take the power counted
toggle by toggle from the same VCD (30.88 mW against the timer's 28.37 mW),
for the reason given in the power-virus record. Scan inputs, tie outputs and
the cells that placement, the clock tree and hold repair added are not in the
simulation and take propagated activity (47,808 pins on run 26, against
213,780 annotated).

The solver runs in a second OpenROAD session that reads no Liberty, because
``analyze_power_grid`` adds a power set for an instance to the timer's own
power of any cell with a Liberty model. The script applies the stored
``global_connect`` rules before solving and fails a rail when the solver's
total differs from the power set by more than 1%.

Supply enters at five taps a rail on the TopMetal2 strap nearest the centre
line, at ``x = (2i + 1) W / 10``, the same points as the ``[power]`` table of
``signoff/im2c.toml``::

  sources.VDD = [["TopMetal2", 427.14, 427.68], ["TopMetal2", 1281.42, 427.68], ["TopMetal2", 2135.70, 427.68], ["TopMetal2", 2989.98, 427.68], ["TopMetal2", 3844.26, 427.68]]
  sources.VSS = [["TopMetal2", 427.14, 412.68], ["TopMetal2", 1281.42, 412.68], ["TopMetal2", 2135.70, 412.68], ["TopMetal2", 2989.98, 412.68], ["TopMetal2", 3844.26, 412.68]]

The rail without stacks
-----------------------

Row C's macros end at y = 220.13 um, and their halo at 230.13 um. The first
row above it has its VDD rail at y = 230.58 um. ``pdngen`` leaves out every
core-grid via that would touch the halo of a macro grid, and the TopVia1 of a
stack is 1.26 um tall, so it reaches down to 229.95 um. Every stack of that
rail over the span of a row C macro was dropped without a warning, 31 of 63.
No other rail lost a stack. The Metal5 band above row C plays no part, since
it holds no strap near the rail and the stacks' Metal5 landings are allowed
in it.

Commit d432c3a gives the SRAM grid a halo 1 um short of the placement halo.
The rail then has all 63 stacks, and the 20 rails in the gap between the
first two history macros get their westmost stack at full width. No other
shape changes. The stack check on both power grid databases::

  run 26 (2_3_pdn.odb, flow of commit 29923c4)
    VDD rail at y 230.58 um: no stack from x 46.2 to 816.2 um
    ... 7 more stretches of the same rail, over each history macro
  FAIL  VDD: 247 rails, 6052 stacks, longest stretch 770.0 um at y 230.58 um from x 46.2 um, 8 over 140 um
  PASS  VSS: 253 rails, 6146 stacks, longest stretch 70.0 um at y 226.80 um from x 4100.2 um, 0 over 140 um

  flow/pdn.tcl of d432c3a on run 26's floorplan
  PASS  VDD: 247 rails, 6083 stacks, longest stretch 70.0 um at y 223.02 um from x 4106.2 um, 0 over 140 um
  PASS  VSS: 253 rails, 6146 stacks, longest stretch 70.0 um at y 226.80 um from x 4100.2 um, 0 over 140 um

The grid rebuilt on the routed copy is the same, shape for shape, as the one
built on the floorplan. Run 26's own grid is likewise the same as that of
its power grid stage and of run 24.

The new stacks place Metal5 landings on the Metal5 tracks from y = 229.74 to
231.42 um under 31 TopMetal1 straps. In run 26's routing, 38 signal nets run
on those tracks there and will be routed around them in the next run. None
of them is a reference bus. ``ref_data`` and ``corr_ref`` use Metal5 tracks
from 231.84 um up in the band, and once at 229.32 um.

Drop at each hot spot, from the same two runs:

=============================================  ==========================  ==================
place                                          run 26 as routed            grid of d432c3a
=============================================  ==========================  ==================
VDD rail y 230.58 um, x 46 to 816 um           24.14 mV, 2.012%            7.87 mV, 0.656%
VSS rails y 672.6 to 687.7 um, over row A      8.30 mV, 0.692%             8.30 mV, 0.692%
VSS rows x 793 to 1005 um, between K and H0    9.88 mV, 0.823%             9.88 mV, 0.823%
=============================================  ==========================  ==================

The worst VDD terminal moves from ``clkbuf_leaf_1_u_corr.gclk`` at
(428.4, 231.1) um to ``hold27464`` at (1210.3, 828.1) um, at the top edge of
the T band. The VSS rails over row A have all 63 stacks on this grid, so the
drop there comes from their distance to the taps. The worst VSS terminal
sits at the east end of the short rows between the correlator macro and the
first history macro, whose last stack is 55 um from the rail end. Both stay
well inside the limit, so the grid was left as it is there.

Why sign-off's figure rose from run 24 to run 26
------------------------------------------------

The sign-off's ``ir`` check read 0.92% on run 24 and 1.49% on run 26, both
at the power-virus power::

  run 24  drop/VDD  0.91983 % (at most 1.6), 11 mV at clkbuf_sram_12 (437.52, 231.087)
  run 26  drop/VDD  1.4948 % (at most 1.6), 17.9 mV at clkbuf_leaf_1_u_corr.gclk (428.4, 231.087)

Both worst points lie on the unfed VDD rail at y = 230.58 um over the
correlator macro. The supply points are the same, since the ``[power]``
table has not changed since commit 71e5c15. The grid is the same, shape for
shape. The total power is the same within 0.05 mW. What changed is the load
on the unfed 770 um of that rail, taken from the sign-off's own instance
power (``power/instances.tsv`` of each run):

===================================  ==========  ==========
sign-off figures                     run 24      run 26
===================================  ==========  ==========
total power                          158.82 mW   158.87 mW
load on the rail, x 46 to 816 um     0.293 mW    0.421 mW
of which clock buffers              0.265 mW    0.353 mW
worst VDD drop                       11.04 mV    17.94 mV
===================================  ==========  ==========

Run 26's clock tree put five ``sg13g2_buf_16`` of the ``clk_regs`` tree
(``clkbuf_7_9_0``, ``clkbuf_7_10_0``, ``clkbuf_7_11_0``, ``clkbuf_leaf_5``
and ``clkbuf_5_2_0``, 0.05 to 0.08 mW each) between x = 360 and 566 um, near
the middle of the unfed stretch, where run 24 had four spread from 375 to
715 um. The rail carries that current along Metal1 to the stacks at its ends,
so its drop grows with the load and with the load's distance from the ends.
With the grid of d432c3a the sign-off reads 6.04 mV (0.50%) on VDD, and
VSS stays at 7.23 mV (0.60%).

Why the own check read a fifth below the sign-off on run 24
-----------------------------------------------------------

The own check read 11.20 mV (0.933%) at 1.25 times on run 24, where the
sign-off's 11.04 mV at the power-virus power scales to 13.80 mV. The own grid
step was given the sign-off's instance power of each run, unscaled, and
gave the sign-off's figures exactly, at the same terminals: 11.038 mV and
6.038 mV on run 24, 17.938 mV and 7.228 mV on run 26. The supply points, the
grid and its resistances therefore agree, and the whole gap lies in the power
of each instance.

The earlier figure timed the routed database with wires estimated from the
placement (Metal3 for signals, Metal4 for clocks). That estimate missed much
of the routed clock tree's capacitance. The totals stayed close, but the
clock buffers (``clkbuf_*`` and every ``sg13g2_buf_16``) drew less, and
most of all those on the unfed rail:

==============================  ===========  ============  ==========
run 24, power at 1 times        own, estim.  own, SPEF     sign-off
==============================  ===========  ============  ==========
total (timer)                   154.69 mW    173.11 mW     158.82 mW
clock buffers                   46.72 mW     57.88 mW      54.84 mW
load on the rail, x 46 to 816   0.202 mW     0.311 mW      0.293 mW
``clkbuf_7_0__f_clk_regs``      0.039 mW     0.073 mW      0.071 mW
VDD drop at 1.25 times          11.20 mV     14.90 mV      13.80 mV
==============================  ===========  ============  ==========

With run 24's SPEF the own check reads 14.90 mV (1.242%), 8% above the
sign-off. On run 26 it reads 24.14 mV against the sign-off's 22.42 mV scaled,
also 8% above. That 8% follows the totals (173.54 against 158.87 mW on
run 26). The own check times a 2,000-edge window inside the workload and
gives the cells added after synthesis propagated activity, while the
sign-off's figure covers the whole ``power_virus`` run (143,166 ns), the
configuration at its start included, and annotates every pin. Which of these
makes the 8% was not measured.

A bad input
-----------

``tests/cases/ir_bad.settings`` sets the scale to 12.5, ten times the
target, and ``tests/cases/sim_bad.v`` is a netlist without ports that the
simulator build must refuse. ``make check-ir-bad`` runs both and needs both
to fail. On the database with the grid of d432c3a, commit 3c3d9c4::

  FAIL  VDD: worst drop 84.11 mV, 7.010% of 1.20 V (at most 2.0%), 2200.00 mW solved of 2200.57 mW set
  FAIL  VSS: worst drop 98.80 mV, 8.234% of 1.20 V (at most 2.0%), 2200.00 mW solved of 2200.57 mW set
  0 passed, 2 failed

  ir: simulator: building tests/cases/sim_bad.v in build/power/sim, about 15 minutes
  %Error-PINNOTFOUND: tb/im2c_tb.sv:79:6: Pin not found: 'clk'
  ir: no netlist simulator in build/power/sim, see build/power/sim/build.log
  0 passed, 2 failed

``tests/cases/stacks_bad.settings`` allows 60 um, less than the strap pitch,
and ``make check-stacks-bad`` needs the stack check to fail on it. On the
grid of d432c3a it reports 4,680 stretches on VDD and 4,701 on VSS.

What was not checked
--------------------

- Run 26 was not rerouted with the new grid. The rebuilt grid sits under
  run 26's routing, which it overlaps at the 38 nets named above, and it was
  not checked for DRC. The full run must show the routing and the drop.
- The sign-off's ``ir`` check ran on the rebuilt grid under run 26's
  routing, not on a layout routed with it.
- Only the typical corner and the static drop were analysed. Dynamic drop
  and electromigration were not.
- Grid resistances are the kit's technology LEF values, in both checks.
