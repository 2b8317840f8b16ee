Finishing, GDS and sign-off decks before routing
================================================

The stages after detailed routing had never run on im2c. They were run on
the clock-tree database of run 17 (``4_cts.odb``, 66,143 cells in
synthesis, placed and not routed) at commit 69cfa98, so that finishing and
the GDS work when routing ends and the time of a sign-off run is known.
Extraction stops on an unrouted database by design, so final timing was not
reached.

You repeat it by copying the database to ``build/im2c/4_cts.odb`` and
calling ``flow/finish.tcl`` and ``flow/gds.py`` with the environment that
``make -n finish gds`` prints, with ``INPUT_DB`` set to the copy. Finishing
then ends with::

  [WARNING RCX-0107] Nothing is extracted out of 78241 nets!
  Error: finish.tcl, 59 extraction wrote no parasitics, so the database is not routed

after it has written ``6_final.odb``, ``6_final.def`` and ``6_final.v``.
Note that ``make finish`` deletes the database again on that error.

Unpowered passage buffers
-------------------------

The first run stopped before writing anything::

  [INFO DPL-0001] Placed 131318 filler instances.
  [WARNING ODB-0383] passage__02620_ is marked do not touch and will be skipped in global connections.
  Error: finish.tcl, 33 1046 supply pins are not connected

``route_through_passages`` in ``flow/regions.tcl`` marks its buffers
do-not-touch, so that repair leaves them alone, and ``global_connect``
skips every such cell. The 523 passage buffers were therefore never
connected to VDD and VSS. ``flow/finish.tcl`` now lifts the mark around
``global_connect`` and sets it again afterwards.

Old parasitics
--------------

The routing check after extraction only asked whether the SPEF file
exists. A SPEF left by an earlier run would have passed it on an unrouted
database. The file is now deleted before extraction, and a run with an old
SPEF in place failed as it must.

=============================  ======================  =====================
finishing on run 17's tree     before                  after
=============================  ======================  =====================
supply pins left open          1,046                   0
outputs written                none                    odb, DEF, Verilog
stale SPEF                     passes the check        deleted, check fails
=============================  ======================  =====================

GDS
---

``flow/gds.py`` needed no change. It reads the DEF with the kit's layer map,
the technology and cell LEFs and the GDS of the cells and the three SRAMs,
and writes the top cell ``im2c``. Every placed cell has a layout, and the
SRAMs come with their full hierarchy. Shared sub-cells of the three SRAM
files are kept apart under suffixed names (``RSC_IHPSG13_INVX4$2``). The
pins carry labels on datatype 25, with ``VDD`` and ``VSS`` on the ten
TopMetal2 taps. Routing constructs that the unrouted DEF lacks were read
from a small DEF of their own with the same options: the kit's vias (whose
LEF spells the keyword ``Via``), wires of the trunk rule at 0.4 um and the
router's ``RECT`` patches all came through.

Run times
---------

=============================  ==========  ============  =============================
step                           wall time   peak memory   result
=============================  ==========  ============  =============================
fill, supply, DEF and Verilog  16 s        0.83 GB       131,318 fill cells, 0 open pins
GDS                            6.5 s       0.29 GB       21.1 MB
signoff ``--only drc -j 4``    > 128 min   3.1 GB/part   6,189 markers, stopped
signoff ``--only lvs -j 2``    603 s       1.64 GB       78,145 opens, nothing else
=============================  ==========  ============  =============================

The machine was shared with other jobs during both sign-off runs.

Sign-off decks
--------------

Both checks read only the database and the GDS of ``[files]``. A copy of
``signoff/im2c.toml`` served, since its paths are the flow's, and the
synthesized netlist that it also names was not present and not read.

The DRC run held the GDS to the database and then ran the kit's rules in
parts, four at a time. Because the design has more than 10,000 cells and the
run was no release, the extra rules ran too, in six single-threaded parts.
They set the run time.

==========================  ============  ==========  ==============
part                        threads       wall time   markers
==========================  ============  ==========  ==============
wells (nwell, nbulay)       1             329 s       1,032 NW.b1
front end, tiled            2             624 s       0
back end, tiled             2             567 s       5,157 M2.b
extra 0                     1             > 7,400 s   stopped
extra 1                     1             847 s       0
extra 2                     1             1,837 s     0
extra 3                     1             1,601 s     0
extra 4                     1             4,452 s     0
extra 5                     1             754 s       0
==========================  ============  ==========  ==============

Without the extra rules a run should take about 20 minutes. Export and
comparison took 4, and the wells and front-end parts run side by side, with
the back end starting when the wells end. With the extra rules the run
takes more than two hours. Part 0 (the front-end rules of the extra set)
had not ended after 2 hours 4 minutes, and the run was stopped there, 128
minutes after it started. ``[decks] extra_rules =
false`` leaves them out, as a release of this size does.

Every marker so far lies on the seam of rows A and B, where each transmit SRAM
of row A (mirrored) stands on the coefficient SRAM of row B with no gap::

  NW.b1  polygon (3560.94,582.2;3560.94,620.04;3562.6,620.04;3562.6,582.2)
  M2.b   edge-pair (2950.845,601.095;2951.045,601.095)|(2951.045,601.145;2950.845,601.145)

The macro's Metal2 ends 25 nm inside its top edge, so two abutted tops
leave 0.05 um of the 0.21 um that M2.b needs, and its NWell columns reach
the edge. A GDS of two such macros gave the same M2.b markers in the kit's
deck when abutted and none with 1.8 um between them. The NW.b1 markers did
not appear when the kit's nwell table was run on the flow's GDS directly,
so only the M2.b finding is confirmed. M2.b alone needs 0.16 um more
between the rows. A gap of 1.8 um also keeps the NWell columns of the two
macros at the NW.b1 spacing, and one row (3.78 um) keeps row A on the row
grid. The gap goes where ``flow/floorplan.tcl`` sets ``y_a``. It changes the
frozen floorplan and was not made here.

The LVS run found the GDS equal to the database (``gds/wires``,
``gds/cells`` and ``gds/macros`` passed), no shorts and no port faults,
and compared 208,842 instances, 78,487 nets and 445 ports. The 78,145 opens
are the unrouted nets. It ran with two threads, because the DRC run still
held the other two, and Magic's extraction is a single process.

Flow against the closing notes
------------------------------

The sign-off's closing notes for ihp-sg13g2 were compared with
``flow/grt.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` and the stages
that feed them.

======================================  =========================================================
note                                    flow
======================================  =========================================================
antenna cells at SRAM inputs            not placed, and not needed for the kit's SRAMs (below)
A_DLY and B_DLY tied to 1               done in the RTL, each pin driven by a ``sg13g2_tiehi``
tracks on the cells' grid               done in ``flow/floorplan.tcl``, 0.48 by 0.42 um, Metal1 to Metal5
fill cells without decap                done, ``sg13g2_fill_1`` to ``_8``, placed after routing
layer adjustments                       done, 0.65 on Metal2, 0.5 on Metal3, 0.15 above
database and DEF before extraction      done
antenna repair after detailed routing   missing, ``flow/route.tcl`` only reports the count
======================================  =========================================================

The note on antenna cells concerns abstracts that carry no antenna values.
The kit's SRAM LEFs do carry them. Every input pin of the three macros
(278, 180 and 308 pins) has an ``ANTENNAGATEAREA``, so
``repair_antennas`` in ``flow/grt.tcl`` already sees the SRAM inputs, and no
cells were added.

The tie cells of the four transmit SRAMs in row A sit on the other side of
the rows, and their nets reach ``A_DLY`` through a passage buffer. The same holds for
many constant nets, so 215 of the 523 passage buffers carry a tie-high
level across the rows. A tie cell beside its loads would free that room.

Detailed routing only counts the antenna violations that remain. The
sign-off's antenna check allows none, so a count above zero needs another
round of ``repair_antennas`` and routing before finishing.
