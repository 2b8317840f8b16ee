Integration notes
=================

``im2c`` is delivered as a hard block for the transceiver top. This page
lists what you need to place it, connect it and close timing and power
around it. The ports and registers are specified in :doc:`interface`, and
the behaviour in :doc:`specification`.

Views
-----

``make views`` writes every view from the final database, as described in
:doc:`views`. The hand-off set is:

==================  ================================================================
view                use
==================  ================================================================
GDS                 the block's layout, kit cells and SRAMs merged
LEF                 abstract for placement and routing at the top
Liberty             timing model at the slow, typical and fast corners
Verilog netlist     the final netlist, scan included, with and without supply pins
SPEF                extracted parasitics at each corner
SDC                 the constraints of each mode, on the routed block
==================  ================================================================

Each timing model is written in a session that loads its own corner only,
because a session with several corners loaded gives the fast view the slow
corner's clock-to-output and hides hold misses at the top.

Corners and limits of the views
-------------------------------

The timing models cover functional mode, and so memory BIST, which has the
same constraints, at three corners:

======  ===================  ===================  ============================
corner  standard cells       SRAMs                ``clk`` insertion, run 26
======  ===================  ===================  ============================
slow    1.08 V, 125 C        1.08 V, 125 C        2.19 to 3.46 ns
typ     1.20 V, 25 C         1.20 V, 25 C         1.47 to 2.54 ns
fast    1.32 V, -40 C        1.32 V, -55 C        1.05 to 1.99 ns
======  ===================  ===================  ============================

The table is run 26's, on estimated wires. On the routed and extracted
wires of run 42, ``make check-clock`` reads, at the slow corner without
the OCV derate, an insertion of 2.67 ns, within the 3.0 ns given under
Clocks and resets, and a skew of 0.47 ns over all sinks, within the
block's own limit of 0.6 ns.

All three are timed on the same parasitics, the flow's OpenRCX extraction,
because the extraction rules hold one process corner. The three SPEF files
are therefore equal. Sign-off extracts a slow and a fast RC corner of its
own, so the wire delays of the views lie between the two.

Note the following when you time the block through its model:

- The insertion delay of ``clk`` and ``reg_clk`` is in the model as clock
  tree arcs, which count only on a propagated clock. Balance your tree to
  it, since the port budgets count from the mean arrival inside the block.
- The model carries no on-chip variation derate. Apply your own to its
  arcs, as to any cell.
- Each output has one clock-to-output table, taken from the late path.
  The early arrival of the model at an output is up to 0.053 ns later than
  that of the routed block (run 26, slow corner), so hold on paths that
  start at the block's outputs is optimistic by that much. Keep at least
  that margin there.
- ``test_mode`` and ``scan_en`` are held low, so they have no arcs and scan
  shift is not modelled. Time shift mode on the netlist with its SPEF and
  ``im2c_shift.sdc``.
- The model holds no power data. Take power from the power-virus activity
  and the IR maps.
- If you time the block flat, on its netlist, keep the two multicycle paths
  of modes func and mbist: the register bank's read select into its
  unit-word register has two cycles (``constraints/read_select.sdc``,
  checked at every port read by ``tests/multicycle/run.sh``). The written
  ``im2c_func.sdc`` and ``im2c_mbist.sdc`` carry them, and ``make
  check-views`` times the project's SDC with that file beside it against
  the written one. Without them, 11 endpoints of ``u_reg.unit_word`` read
  about -0.74 ns at the slow corner (run 33).

The abstract is the same at every corner. It contains every signal pin
where the floorplan placed it (Metal2 on the north and south edges, Metal4
for ``clk`` and ``rst_n``, Metal3 on the west edge), the ten supply taps as
pins of 10 x 10 um on TopMetal2 (``VDD`` at y = 427.68 um and ``VSS`` at
y = 412.68 um), and obstructions on Metal1 to TopMetal2 grown from the
routed shapes. It leaves out the following:

- No keep-out surrounds the block. Give it your own placement halo.
- TopMetal2 is obstructed as one rectangle over the whole core, and the
  block's straps on TopMetal1 and TopMetal2 are obstructions, not pins. The
  taps are the only place where your grid can join the block's.
- The pins carry no antenna data, so a net across the block's edge can
  break the antenna rule in the GDS while ``check_antennas`` passes. Put an
  ``sg13g2_antennanp`` beside each input of the block and beside each gate
  that the block drives.

Placement
---------

The outline is a rectangle of aspect 5:1. Transmit pins are on the north
edge, receive pins on the south edge with ``clk`` and ``rst_n`` at its
middle, and the register port and test pins on the west edge. Put the
transmit front end north of the block and the receive chain south of it,
so that every stream crosses the block's edge once.

===========================  =====  ======  ========  =====================================
pins                         edge   layer   pitch     where
===========================  =====  ======  ========  =====================================
``tx0_*``, ``tx1_*``         north  Metal2  2.88 um   centred on each path's row-A macros
``rxinN_*``, ``agcN_*``,     south  Metal2  2.88 um   centred on history macro N
``rxoutN_*``
``clk``, ``rst_n``           south  Metal4  4.8 um    at the middle of the edge
register port                west   Metal3  0.84 um   beside the R band (y 17.6 to 88.2 um)
test pins                    west   Metal3  2.52 um   beside rows A and B
===========================  =====  ======  ========  =====================================

Each pin is 0.2 um wide along its edge and reaches 0.8 um into the block. The block uses Metal1
to Metal5 for signals, and TopMetal1 and TopMetal2 only for its grid.

Power
-----

``VDD`` and ``VSS`` enter at five taps each on TopMetal2, at
``x = (2i + 1) W / 10`` along the long axis. Connect the top's grid to all
ten. The block's static drop is held to 2% per rail at 1.25 times its
power-virus power, measured from those taps. On run 42 it is 0.641% on
``VDD`` and 0.610% on ``VSS`` at 198.98 mW (``make check-ir``). Your own grid's drop to the
taps adds to it, so leave the block's share out of the top's budget.

Clocks and resets
-----------------

``clk`` (137 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other,
and each may come from its own source. Both resets are asserted
asynchronously and released inside the block through two-flop
synchronizers, so you can drive them from any reset controller. The
register port sees a core reset at the third rising edge of ``reg_clk``
after ``rst_n`` falls (see the specification, Resets and clock domains). The
edges at which the core takes its first sample or request after ``rst_n``
rises, and the register port its first request after ``reg_rst_n`` rises,
are given in the interface, Requests that meet, row "access in the first
cycle after reset". The port takes a request only once the core is also out
of reset. The insertion delay of ``clk`` inside the block is up to 3.0 ns at
the slow corner. Port budgets count from the mean clock arrival at the block's
registers, so the clock to the neighbouring registers must arrive within
the same window.

Test
----

In production test drive ``test_mode`` high, which bypasses the reset
synchronizers and opens every clock gate, and ``scan_en`` high to shift.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``, at 25 MHz.
Hold both low in operation. The scan ports have 40% of their clock's period
as their budget in shift mode and 10% in operation and BIST, where the
chains that start on falling-edge registers leave a scan input half a
period. Memory BIST is started and read through the
register port, group by group, at full core speed.
