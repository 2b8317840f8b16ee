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
(``/var/cache`` copy of its build, global route only) it left 8 congested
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
