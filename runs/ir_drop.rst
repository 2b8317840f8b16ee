Static IR drop at 1.25 times the power-virus power
==================================================

Both rails stay under the limit of 2% of 1.20 V at 1.25 times the
power-virus power. The analysis ran on ``build/im2c/6_final.odb`` of run 24,
the first routed layout (flow of commit f58e6a7, netlist of
commit 13dee17), with the activity of the ``power_virus`` bench run on that
netlist.

====  ==========  ==========  ==========  ==================================================
rail  power set   worst drop  of 1.20 V   worst instance terminal
====  ==========  ==========  ==========  ==================================================
VDD   196.50 mW   11.20 mV    0.933%      ``FILLER_55_882/VDD`` at (444.5, 230.6) um
VSS   196.50 mW   7.40 mV     0.617%      ``FILLER_24_2051/VSS`` at (1004.9, 113.4) um
====  ==========  ==========  ==========  ==================================================

At ten times that power (``tests/cases/ir_bad.settings``) the same database
drops 9.333% on VDD and 6.168% on VSS, and the check fails as it must. The
earlier figure, on the clock-tree database of commit 71e5c15 before routing,
was 1.242% on VDD and 0.900% on VSS at 195.23 mW.

.. image:: ir_map.png

You rerun it with ``tests/ir/run.sh`` (the latest database under
``build/im2c``, or the one you name) or ``make check-ir``. ``--record`` copies
the map into ``runs/ir_map.png``. The script needs the netlist simulator of
``tests/power/run.sh`` and ends with ``N passed, M failed``, one check a rail.
A run took 263 s, and a second run on the same database and VCD about 110 s.

How the load is set
-------------------

The power-virus window (core edges 9,400 to 11,400 of ``power_virus``) is
dumped with the power comparison's simulator and read into OpenROAD at the
typical corner, with wires estimated from the placement. Each instance's
power is written out, multiplied by 1.25 and given to PDNSim with
``set_pdnsim_inst_power``. The SRAMs take the power counted toggle by toggle
from the same VCD (30.88 mW against the timer's 28.37 mW), for the reason
given in ``power_virus.rst``.

The solver runs in a second OpenROAD session that reads no Liberty, because
``analyze_power_grid`` adds a power set for an instance to the timer's own
power of any cell with a Liberty model. In a trial on the earlier detailed
placement with default activity, setting every cell to its own timed power
doubled the VDD drop from 17.4 mV to 34.7 mV, while the reported total
stayed at 262 mW. Without Liberty the
solver's total equals the power set (195 mW reported against 195.23 mW),
and the script fails a rail when the two differ by more than 1%.

Cells that placement repair and the clock tree add keep open supply pins
until finishing runs ``global_connect`` (21,234 pins on this database). The
script applies the stored connection rules in memory before solving. On the
earlier detailed placement the first try without it left 6,964 buffers
without load, and the total check caught it.

Supply taps
-----------

The script finds the die width (4271.40 um) and, for each rail, the
TopMetal2 strap nearest the centre line, and puts five taps on it at
``x = (2i + 1) W / 10``. Every tap lies on one of the database's own supply
pins. In the form of the sign-off's ``[power]`` table::

  sources.VDD = [["TopMetal2", 427.14, 427.68], ["TopMetal2", 1281.42, 427.68], ["TopMetal2", 2135.70, 427.68], ["TopMetal2", 2989.98, 427.68], ["TopMetal2", 3844.26, 427.68]]
  sources.VSS = [["TopMetal2", 427.14, 412.68], ["TopMetal2", 1281.42, 412.68], ["TopMetal2", 2135.70, 412.68], ["TopMetal2", 2989.98, 412.68], ["TopMetal2", 3844.26, 412.68]]

These match ``signoff/im2c.toml`` at commit 71e5c15.

Where the drop comes from
-------------------------

The clock tree draws a large share of the load. Its 1,634 ``sg13g2_buf_16``
cells take 45.0 mW of the 153.7 mW power-virus power, against 108.3 mW for
the whole design before the tree. Both worst terminals belong to the tree.

Both hot spots lie on Metal1 rails at the edge of a macro row, which are fed
along the rail over several hundred micrometres:

- The VDD rail at y = 245.7 um, the first row above the correlator
  macro's halo, has Metal1 to TopMetal1 via stacks at 32 of the 63
  TopMetal1 strap crossings, and none from x = 46 um to 816 um. The rail
  above it (y = 253.2 um) has all 63 and drops 6.3 mV.
- The VSS rails from y = 672.6 um to 687.7 um along the top of the
  transmit macro row have stacks only at x = 13 to 460 um, 2140 um and
  3820 to 4170 um.

The next worst terminals also sit beside macro rows, at 10.7 mV on VDD
(3782, 684) um at the east end of the transmit macro row and at 9.1 mV on
VSS (995, 537) um below the receive coefficient macros. The solver's average
over all grid nodes is 5.4 mV on both rails. The limit holds, so
``flow/pdn.tcl`` is left as it is. If more margin is needed, the missing
stacks on the macro-row edges are the place to start. Two variants of the
grid script were tried on the floorplan of commit 71e5c15, a Metal1 to
Metal5 connection in the SRAM grid and the SRAM grid without
``-grid_over_boundary``. Neither added a stack on those rails, so their
cause is still open.

Before and after
----------------

==========================================  ==========  ==================  ==================
database                                    power set   VDD                 VSS
==========================================  ==========  ==================  ==================
``3_5_place_dp.odb`` before commit 71e5c15   138.51 mW   7.14 mV, 0.595%     6.64 mV, 0.553%
``4_cts.odb`` at commit 71e5c15              195.23 mW   14.90 mV, 1.242%    10.80 mV, 0.900%
==========================================  ==========  ==================  ==================

The first database is the netlist before commit 71e5c15 with ideal clocks.
Its worst terminals sat in the transmit logic near (3146, 735) um.

A bad input
-----------

``tests/cases/ir_bad.settings`` sets the scale to 12.5, ten times the
target. The script fails on it, as it must (``make check-ir-bad``)::

  FAIL  VDD: worst drop 149.00 mV, 12.417% of 1.20 V (at most 2.0%), 1950.00 mW solved of 1952.25 mW set
  FAIL  VSS: worst drop 108.00 mV, 9.000% of 1.20 V (at most 2.0%), 1950.00 mW solved of 1952.25 mW set
  0 passed, 2 failed

The drop is exactly ten times that of the normal run, as a static analysis
must give.

A VCD the reader refused
------------------------

On this netlist Verilator gave the bench's real-valued ``reg_drive_ns`` the
code ``#?-``, and ``read_vcd`` stopped with ``stoll``, because it takes a
code that begins with ``#`` after a value for a time step. The script
renames such codes before it reads the dump. ``tests/power/run.sh`` reads the
same kind of dump without this step, so its ``power_virus`` window is
expected to stop the same way on this netlist. It was not rerun here.

What was not checked
--------------------

- The database is not routed. Wires are estimated from the placement for
  the power, and the grid has no signal routing around it.
- Grid resistances are the kit's technology LEF values (20 ohm a cut for
  Via1 to Via4, 4.0 ohm for TopVia1, 2.2 ohm for TopVia2).
- Only the typical corner and the static drop were analysed. Dynamic drop
  and electromigration were not.
- The sign-off's own ``ir`` check, at 1.6% of the power-virus power, was not
  run.
