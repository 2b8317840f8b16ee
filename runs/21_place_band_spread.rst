Transmit paths in the T band, runs 21 to 24
===========================================

Run 17 left global routing blocked over macro rows A and B. A count of the
nets across the rows on its clock-tree database showed what used the
passages:

==========================================  =====  ==========================
nets across rows A and B (run 17)           count  passage in the net's box
==========================================  =====  ==========================
leakage coefficients (``leak_coef``)          226  149 channel, 51 east, 25 west
reference buses                                31  channel
BIST signatures and flags                      21  channel
other                                          81
==========================================  =====  ==========================

The coefficient nets made 984 of the 3,106 overflowed cells over the macros.

Leakage coefficients in the transmit paths (run 21)
---------------------------------------------------

The coefficients now live in the transmit paths, and the register bank
writes one tap with a strobe and reads one tap back (commit d3a1c69, see the
specification's RTL freeze section). On the detailed placement of run 21
the nets across the rows fell from 359 to 157.

Run 21 also showed that the second global placement of the T band had never
run. The placer skips an incremental run when every cell is placed::

  [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

so the transmit cells that global placement left below or over the rows
(29% of each path) were only pushed into the band by legalization, which
raised the wire length by 53% and missed setup by 7.8 ns at global
placement. A real second placement of the band could not be made:

===========================================  =================================
second placement of the band                 result
===========================================  =================================
other cells held, core below the band        GPL-0304, diverged at the start
blocked
other cells held, other half blocked         GPL-0301, utilization 291%
other cells held, nothing blocked            GPL-0301, utilization 291%
cells outside the band unplaced, nothing     ran, but the paths left the band
held, incremental                            again: -8.5 ns after legalization
===========================================  =================================

Spreading the paths over the band (runs 22 and 23)
--------------------------------------------------

``squeeze_into_band`` in ``flow/regions.tcl`` now lays each path's cells
over its half of the band in the order that global placement gave them.
Along the band a cell takes the place that its share of the path's cell area
gives. Across the band the cells are taken in 40 um slices, and each slice
keeps its vertical order, so the cells from below the rows come in at the
foot of the band. Run 22 spread only across the band, and the placer's pull
towards the middle channel left the middle of the band far denser than its
ends. On run 22's clock-tree database a 5-pass global route gave 6,377
congested cells, 1,833 of them horizontal in the T band. Run 23 also spreads
the cells along the band.

All three methods were tried from the same global placement (run 21's):

=================================  =============  =============  =============
method of run                      21, legalize   22, across     23, across
                                   only           the band       and along
=================================  =============  =============  =============
setup at global placement, slow    -7.802 ns      +0.100 ns      +0.052 ns
wire length added by legalization  53%            6%             3%
largest move                       778 um         276 um         276 um
5-pass global route, congested     not run        5,542          4,864
cells (global placement database)
of them horizontal                 not run        269            72
=================================  =============  =============  =============

Run 23's own global placement, on the netlist below, gave +0.149 ns.

After the clock tree, run 22 missed setup by 0.80 ns on the new coefficient
read: the address copy in the register bank reached the tap mux of transmit
path 1 and the tap came back to the read stage in one cycle, about 7 mm of
wire. The read tap is now registered in the transmit path (commit 13dee17).
Run 23 was built on that netlist, with the clock tree of run 20
(``20_cts_skew.rst``):

================================  ==================  ==================
after the clock tree, slow        run 17              run 23
================================  ==================  ==================
setup WNS, slow / fast            +0.018 / +1.887 ns  -0.094 / +1.944 ns
hold WNS, slow / fast             +0.203 / +0.050 ns  +0.182 / +0.050 ns
insertion / skew, own check       2.29 / 0.73 ns      2.34 / 0.60 ns
hold buffers                      356                 238
nets across rows A and B          354                 199
passage buffers                   523                 380
================================  ==================  ==================

The one setup miss of run 23 is a single endpoint (TNS -0.094 ns).

Global routing still overflows
------------------------------

A 50-pass global route of run 22's clock-tree database ended with 33,955
edges of overflow in 9,256 cells and took 38 minutes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          253273        166704           65.82%             2 / 19 / 8142
  Metal3          453783        343984           75.80%            36 /  2 / 8825
  Metal4          608599        182698           30.02%             3 / 32 / 12175
  Metal5          772632        371069           48.03%            19 /  3 / 4813

Two thirds of the 331 nets that overflowed over the macros in the 5-pass
route of run 22 do not cross the rows at all. They are nets of the T band
(half-band SRAM data, FIR products) that leave the band downwards over row A
because the band itself is full: 177 um of rows hold 0.35 mm2 of transmit
cells at about 50%, beside the 345 pins of each row A macro. The rest are
the BIST signatures, the coefficient read, the reference buses and the
passage nets, which fill the middle channel at its foot.

Rows A and B and the tie cells (run 24)
---------------------------------------

The GDS of run 17's unrouted database (``finish_gds_unrouted.rst``) showed
that the abutted tops of rows A and B break the kit's Metal2 spacing
(M2.b). Run 24 leaves one row (3.68 um) between them, gives every tie load
a tie cell of its own (215 of run 17's passage buffers carried a tie level
across the rows; ``repair_tie_fanout`` added 4,652 tie-high and 220 tie-low
cells), and sizes the T band for 40% transmit cells instead of 45%.

=================================  ==================  ==================
after the clock tree               run 23              run 24
=================================  ==================  ==================
setup at global placement, slow    +0.149 ns           +0.076 ns
setup WNS, slow / fast             -0.094 / +1.944 ns  +0.009 / +1.905 ns
hold WNS, slow / fast              +0.182 / +0.050 ns  +0.244 / +0.052 ns
insertion / skew, own check        2.34 / 0.60 ns      2.29 / 0.57 ns
hold buffers                       238                 303
passage buffers                    380                 428
T band cell density                about 50%           45.0%
5-pass global route, congested     not run             1,987
cells (clock-tree database)
=================================  ==================  ==================

Of run 24's 1,987 congested cells, 1,746 are vertical edges over the macros
between x = 1,250 and 2,750 um, on both sides of the middle channel. The
nets there are passage and repair buffer nets, BIST signatures, the
coefficient read, the reference buses and clock nets, which no longer fit
through the channel. Run 24 was taken through detailed routing with
``GRT_ALLOW_CONGESTION``, 10 congestion passes and five router iterations,
so that finishing, the GDS and the sign-off run on a routed layout. Its
figures are in the README and its misses in ``signoff/pending``.

Channel room (run 25)
---------------------

Run 25 repeats run 24 from global placement on, with one change in
``route_through_passages``: of the 141 nets that can cross only in the
middle channel, the 60 nearest it keep it, and the others get a passage
buffer in the west column or the east end (509 passage buffers in all).

=================================  ==================  ==================
after the clock tree               run 24              run 25
=================================  ==================  ==================
setup WNS, slow / fast             +0.009 / +1.905 ns  -0.004 / +1.749 ns
hold WNS, slow / fast              +0.244 / +0.052 ns  +0.246 / +0.050 ns
passage buffers                    428                 509
5-pass global route, congested     1,987               1,450
cells (clock-tree database)
=================================  ==================  ==================

The change is kept (commit e914db8). Run 25 was judged at global route and
not routed in detail; the routed figures in the README are run 24's.

Next
----

Run 24's global route left 1,561 congested cells after 10 passes, 1,313 of
them vertical edges over rows A and B between x = 1,250 and 2,750 um. About
75 nets cross there instead of in a passage: the BIST signatures and flags
of the transmit SRAMs (``bist_misr``, ``bist_fail``, ``bist_done``), one
path's coefficient read (``leak_rd_data``), repair buffer nets and a few
clock nets of the transmit taps. They all have the middle channel in their
box, so ``route_through_passages`` gives them no buffer, and the channel is
full at its foot. The next steps, in order:

* Read the BIST signatures of each transmit path through one 32-bit word,
  as the coefficient read now does, so that 32 nets cross in place of 128.
* Take the clock taps of the T band's leaf trees into the channel with the
  reference registers.
* Add the ECO stage on the routed database (timing and slew repair, then an
  incremental route) once the global route has no overflow.
* Balance the scan chains by length across the T band and the rest.
