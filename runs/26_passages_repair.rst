Run 26: crossings of rows A and B, repair at global route
=========================================================

Run 26 was made with the flow of commit 29923c4, from the same netlist as
run 24.

Run 25's global route still crossed the macro rows where no track exists. A
5-pass route of its clock-tree database left 1,450 congested cells, 933 of
them vertical edges of zero capacity over rows A and B, used by 63 nets:

====================================  =====  ====================================
nets over the rows (run 25)           count  why they cross there
====================================  =====  ====================================
clock nets of the transmit taps and   17     buffers legalized below row B
the SRAM clock buffers
repair buffer nets from the tree      20     added after the passages were set
step
BIST signatures, coefficient read,    26     the middle channel in their box, and
reference and other signals                  the channel full
====================================  =====  ====================================

Buffers in front of a transmit SRAM
-----------------------------------

``join_groups`` counted an SRAM pin as a load outside every group. The
buffer that drives a transmit SRAM's clock pins (``clkbuf_sram_8`` to
``_11``), and the tap tree's buffers above it, therefore stayed outside the
transmit regions, and legalization put them below row B (y = 485 to 489 um)
although the SRAM's pins face the T band. Their nets then crossed both rows::

  clknet_sram_8                 CLOCK  drv 898,485  sg13g2_buf_16  loads 2: 899,602 899,602
  clknet_4_3__leaf_tap_tx0_...  CLOCK  drv 859,489  sg13g2_buf_16  loads 7: 898,485 864,765 ...

A transmit SRAM now counts as its path's group (``group_of`` in
``flow/regions.tcl``), so these buffers are legalized in the T band beside
the pins. In the 5-pass route of the next clock-tree database, 5 clock nets
crossed the rows instead of 17.

Passage buffers at both ends
----------------------------

With the clock nets gone, the same 5-pass route gave 2,104 congested cells,
worse than run 25: 33 BIST signatures, 15 coefficient-read bits and 17
passage nets now crossed over the macros. A passage buffer sat halfway up
rows A and B, in the west column or the east end. A net from the T band to
it had the macros in its box, and the router took the short way down over
row A and then along the row between rows A and B. Each passage net now has
two buffers, one above and one below the rows (952 buffers for 476 nets), so
that neither wire beyond the passage has the macros in its box.

A trial that made every net with the middle channel in its box compete for
the channel, and left out the nets driven from the channel, gave 1,979
congested cells: the reference buses then took the channel without being
counted, and 30 BIST signatures went over the macros beside it. It was
dropped.

Scan and the scan ports
-----------------------

The seven ``clk`` chains are balanced by length: the units below the rows
are taken west to east and then the T band's east to west, and each chain
holds 1,264 or 1,265 flops (run 24: 1,507 in the two T band chains, 1,168 in
the others). The one chain that holds both crosses at the east end. The
shift simulation passes all 8 chains.

The sign-off command wants a budget above zero on every clocked port, and
the scan ports had none in func and mbist. A budget of 40% of the period
failed there by 0.87 ns after the clock tree, because the chains start on
falling-edge registers and a scan input has half a period. The scan ports
now have a tenth of the period in func and mbist, and 40% in shift.

Repair at global route
----------------------

An ECO stage on run 24's routed database (repair on extracted parasitics,
then an incremental route) did not get through legalization, so it was not
kept:

- the incremental global route stopped during rebuffering (GRT-0703);
- the resizer stopped on do-not-touch loads (RSZ-3006, RSZ-3009);
- legalization with the unchanged cells locked found no place (DPL-0017);
- with the cells within 10 um freed, it left overlaps from resized flops of
  the middle channel (DPL-0033).

Before it stopped, repair in place took setup at the slow corner from
-6.30 to -1.65 ns and the slew and capacitance pins from 1,445 and 403 to
536 and 171, with no rerouting.

Repair now runs at global route instead (``GRT_REPAIR``): design repair,
then setup and hold, each followed by legalization and an incremental
route. The passage buffers are freed for sizing during repair, and the nets
of the middle channel's fixed cells are held, since the resizer stops on a
do-not-touch load and a larger fixed cell runs past the channel's rows (both
in ``flow/repair_holds.tcl``, also used by the clock-tree step).

One antenna pass at global route (``ANTENNA_ITERATIONS = 1``) found 330
violations, inserted 430 diodes and 143 jumpers, and then rerouted 895 nets
through the congestion for over 40 minutes without ending. It was stopped,
and the run was repeated from global route without it.

Results
-------

=================================  ==================  ==================
                                   run 24              run 26
=================================  ==================  ==================
passage buffers                    428                 954
scan chains (clk), flops           1,167 to 1,507      1,264 or 1,265
setup WNS after the tree, slow     +0.009 ns           +0.001 ns
hold WNS after the tree, slow /    +0.244 / +0.052 ns  +0.155 / +0.012 ns
fast
congested cells after 10 passes    1,561               1,946
setup / hold WNS at global route,  not repaired        -1.158 / -0.450 ns
before repair (slow / fast hold)
setup / hold WNS after repair at   not repaired        -0.704 / -0.378 ns
global route
congested cells after repair       1,561               2,040
router violations after 6 passes   740                 972 (814 shorts,
                                                       728 of them to a
                                                       supply)
antenna violations                 297                 301
routed setup WNS / TNS, slow       -6.295 / -3,099 ns  -5.274 / -2,658 ns
(OpenRCX)
routed hold WNS / TNS, slow        -2.279 / -229 ns    -0.583 / -1.7 ns
routed hold WNS / TNS, fast        -1.377 / -180 ns    -0.589 / -6.6 ns
slew / capacitance pins, slow      1,445 / 403         1,441 / 434
clk skew / insertion (own check)   0.57 / 2.29 ns      0.55 / 2.28 ns
hold buffers (own check)           0.40%               1.32% (1,029 cells)
=================================  ==================  ==================

The routed setup misses are the reads that cross the rows through a
passage: the coefficient read (``g_tx[0].u_tx.leak_rd_data[1]_reg`` to
``u_reg.read_stage[1]_reg``, -5.27 ns) and the BIST signatures
(``u_mem_hb2.u_check.misr[8]_reg`` to ``u_reg.read_stage[8]_reg``,
-4.97 ns). Repair at global route cut the routed hold misses to a few
endpoints.

The sign-off run of run 26 (28 minutes, without the extra DRC rules)
passed 23 checks and left routing, antenna, drc, lvs, slack, clocks and
electrical open, each on the pending list::

  fail setup/func/slow_1p08V_125C: -6.4346 ns (at least 0),
    g_tx[0].u_tx.leak_rd_data[1]_reg/Q to u_reg.read_stage[1]_reg/D;
    2622 of 19681 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.47157 ns (at least 0),
    u_bist.phase[2]_reg/Q to g_tx[0].u_tx.ref_data[12]_reg/SCD;
    16 of 19676 endpoints miss
  fail port_skew/func/slow_1p08V_125C/clk: 0.54915 ns (at most 0.5)
  fail shorts: 116 shorts
  drc: M4.b 70, M4.e 33, M5.b 14, M2.b 2, M5.e 1, V4.b 1

Run 26 still overflows. Its 10-pass route left 1,515 zero-capacity edges
over the rows, used by 85 nets. The ones read (BIST signatures and passage
nets) have all their pins on one side of the rows: the T band's horizontal
tracks towards the west column and the east end are full (363 congested
horizontal cells there), and the router detours below the rows and back.
The passages move the crossings, but the T band cannot carry the number of
nets that cross.

The hold misses left at global route are the scan inputs of the reference
registers in the middle channel (``g_tx[0].u_tx.ref_data[12]_reg/SCD``),
whose nets repair may not buffer.

Next
----

* Cut the number of nets that cross: read the BIST signatures of each
  transmit path through one 32-bit word, so that 32 nets cross in place of
  128, and give the register reads from the transmit paths a pipeline
  stage, since they miss setup by 5 ns across the passages.
* Let repair buffer the nets of the channel's fixed cells, and put back
  their sizes afterwards instead.
* Add the ECO stage once the global route has no overflow.
