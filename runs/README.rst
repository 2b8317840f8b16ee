Implementation runs
===================

Each run of the flow that decided something is listed below, failed ones
too, with a short record of its cause and fix. All timing is at the slow
corner (1.08 V, 125 C) in mode ``func``, with scan flops, instantiated clock
gates, 5% derates, 220 ps of setup uncertainty and ideal clocks. The netlist
is named by its standard-cell count, because the RTL changed between most
runs.

You rebuild any stage with ``make synth``, ``scan``, ``floorplan``,
``pdn``, ``place``, ``cts`` or ``grt``. ``make ci-flow`` stops after global placement, and
``make ci-floorplan`` holds that database to the floorplan and scan rules.

Runs
----

=====  ========  ==========================  =========  =========  ========  =========  =====  ===========
run    cells     stage reached               WNS (ns)   TNS (ns)   hold      overflow   DRC    area (um2)
=====  ========  ==========================  =========  =========  ========  =========  =====  ===========
01     110,573   floorplan, failed
02     108,680   power grid, failed
03     108,680   placement, failed
04a    108,680   global placement            -0.474     -17.590    +0.197    < 0.10     n/a
04b    108,680   detailed placement          -0.651     -17.897    +0.196    < 0.10     n/a
05     ~96,000   detailed placement          -1.908     -56.297    +0.197    < 0.10     n/a
06     93,450    detailed placement          -0.417     -9.818     +0.196    < 0.10     n/a
07     none      synthesis, failed
08     80,832    global placement (CI)       not timed                       < 0.10     n/a
09     74,437    detailed placement          -2.451     -98.876    +0.196    < 0.10     n/a    1,973,024
10     77,174    detailed placement          -0.640     -13.605    +0.196    < 0.10     n/a    1,992,380
11     74,973    detailed placement          -0.789     -16.061    +0.196    < 0.10     n/a    1,943,482
12     72,654    detailed placement          -0.342     -1.902     +0.196    < 0.10     n/a    1,924,524
13     76,206    clock tree                  -0.237     -0.237     +0.054    n/a        n/a    2,029,743
14c    77,174    clock tree                  -0.119     -1.377     +0.070    n/a        n/a    2,096,536
15     76,206    global route, failed        -0.237     -0.237     +0.054    1,154      n/a    2,029,743
16     76,206    global placement, failed
17     66,143    global route, failed        +0.018     0.000      +0.050    4,069      n/a    1,981,269
18     66,143    global route, failed        -0.459     -5.794     +0.050    8,537      n/a    not recorded
19     66,143    detailed placement          -14.215    not read   n/a       20,000     n/a    not recorded
20     66,143    clock tree                  +0.026     0.000      +0.050    n/a        n/a    1,982,067
21     66,121    global placement            -7.802     -635.206   n/a       n/a        n/a    1,852,893
22     66,121    clock tree                  -0.801     -6.072     +0.046    6,377      n/a    not recorded
23     66,377    clock tree                  -0.094     -0.094     +0.050    not run    n/a    not recorded
24     66,377    routed, GDS, sign-off       -6.295     -3099.418  -1.377    1,561      740    1,982,475
25     66,377    clock tree                  -0.004     -0.025     +0.050    1,450      n/a    not recorded
26     66,377    routed, GDS, sign-off       -5.274     -2658.414  -0.589    2,040      972    1,999,516
26b    66,377    global route                -0.616     not kept   +0.014    2,289      n/a    not recorded
27     66,446    routed, GDS, sign-off       -3.505     -2342.463  -0.037    53         4      1,953,344
28     66,838    routed, GDS, sign-off       -0.053     -0.053     -0.038    96         17     1,995,773
29a    66,838    global route, stopped       -4.500     -333.794   -0.301    410        n/a    not recorded
29b    66,838    clock tree, stopped         -4.389     -48.308    +0.050    n/a        n/a    not recorded
29     66,838    routed, GDS, sign-off       -0.471     -2.131     +0.003    211        28     2,005,816
30     66,823    routed, GDS, sign-off       -0.419     -9.797     -0.048    0          3      2,009,916
31     66,823    routed, GDS                 -0.450     -10.481    -0.001    0          2      2,014,064
32     66,823    routed, GDS                 -0.685     -15.296    -0.026    0          4      2,022,911
33     66,416    routed, GDS, sign-off       -0.198     -0.198     -0.016    0          8      2,026,482
34     66,416    routed, GDS, sign-off       -0.434     -1.167     -0.031    0          0      2,018,778
35     66,737    routed, GDS, sign-off       +0.064     0.000      -0.024    2          0      2,025,985
36a    66,737    global route, stopped       +0.077     not read   +0.044    49         n/a    not recorded
36b    66,737    routed, GDS                 -0.123     -0.123     -0.064    7          0      2,026,081
37     66,732    routed, GDS                 -0.118     -0.121     +0.006    15         0      2,033,787
38     66,732    routed, GDS, sign-off       -0.098     -0.139     -0.030    15         0      2,033,108
39a    66,732    global route, stopped       -0.076     -0.430     -0.351    7          n/a    not recorded
39     66,732    routed, GDS, sign-off       -0.060     -0.060     +0.018    14         0      2,035,880
40     66,732    routed, ECO, sign-off       +0.014     0.000      +0.034    14         0      2,036,158
41a    66,732    global route, stopped       -0.054     -0.054     +0.092    8          n/a    not recorded
41     66,732    routed, ECO, sign-off       +0.021     0.000      +0.050    0          0      2,030,962
42     66,830    routed, ECO, sign-off       +0.051     0.000      +0.042    0          0      2,035,481
=====  ========  ==========================  =========  =========  ========  =========  =====  ===========

Runs 02 to 04 are counted from the floorplan's instance count, and run 05
from a synthesis of the same script minutes earlier. Hold is the worst hold
slack before the clock tree, and from run 13 on the fast corner's after it.
Overflow is the global placer's final overflow (below its target of 0.10)
up to run 12, and the global router's for run 15 (1,154 edges after 10
congestion passes) and runs 17, 18, 22 and 25 (congested cells after 5 passes,
with the clock's non-default rule taken off). Runs 18 and 19 are recorded
with run 17, run 19's overflow on its detailed placement. Run 24 is the
first routed in detail: its timing is from the extracted layout, its
overflow the congested cells after 10 global-route passes, and its DRC
count the detailed router's violations after five passes. Runs 21 to 24 are
recorded in ``21_place_band_spread.rst``, run 25 with them. Run 26 is routed
like run 24, but its overflow is counted after the repair at global route
and its detailed router ran as many passes as run 24's. Run 26b is run 26's
clock tree and global route made again with leaves sized to their loads,
timing at its global route after repair (``26_clock_leaves.rst``). From run
27 on, the netlist has the transmit register slice and the unit reset
stages, antenna repair is a stage of its own, and overflow is counted after
the repair at global route. Run 29 is the first build from an empty build
folder in a fresh clone. Runs 29a and 29b were its first two attempts:
29a's overflow is counted before repair, and 29b was stopped after the
tree (``29_passages.rst``). Run 30, also a fresh build, is the first with
no overflow at global routing, run 31 is its placement with another
clock wire estimate for the tree, and run 32 its tree with a setup margin
at global route. Run 33, a fresh build, has the wrapper reset stages and the
one-hot unit read; its router violations are counted after its diode pass.
Run 34, a fresh build, has row C lowered onto the global-route grid; its
timing, like run 33's, is the flow's own OpenRCX timing without the
read-select multicycle. Run 39a was run 39's first attempt, stopped after
its global route, whose timing and overflow are read after its full global
route following repair; run 39's timing is the flow's OpenRCX timing without
the ECO stage (``39_buffer_chains.rst``). Run 40 is run 39's routed layout
with the ECO stage, its timing the ECO's own after its route
(``40_eco_clock_nets.rst``). Run 41, a fresh build, has the TopMetal1
straps half a pitch apart; run 41a was the clearing of congestion by
rerouting alone, on run 40's tree, stopped after its global route, timing
at its global route after repair. Both are recorded in
``41_strap_spacing.rst``, run 41's timing the ECO's own after its route.
Run 42, a fresh build, has the register port's reset crossing and the
status flags mended (``42_port_status.rst``), its timing the ECO's own
after its route.
Area is the design area, macros
included (730,262 um2 of it), where it was recorded.

Records
-------

Each record is named after its run: ``01_floorplan_units.rst``,
``02_pdn_reserved_band.rst``, ``03_place_open_scan_pins.rst``,
``04_place_density.rst``, ``05_synth_arithmetic.rst`` (with run 06 as its
plain-script reference), ``07_synth_memory.rst``,
``08_ci_global_placement.rst``, ``10_place_full_netlist.rst`` (runs 09
to 11), ``12_place_pipelined_fir.rst``, ``13_cts_final_rtl.rst``,
``14_cts_tree_structure.rst``, ``15_route_macro_rows.rst``,
``16_place_tx_region.rst``, ``17_place_tx_regions.rst`` and
``20_cts_skew.rst`` (run 20 on run 17's detailed placement) and
``21_place_band_spread.rst`` (runs 21 to 25), ``26_passages_repair.rst``,
``26_clock_leaves.rst`` (run 26b), ``27_crossings.rst``, ``27_eco.rst``
(the ECO stage tried on run 27), ``28_wire_estimates.rst`` and
``29_passages.rst`` (runs 29a, 29b and 29, with the ECO stage on run 29),
``30_channel.rst`` (run 30, its ECO stage, and runs 31 and 32),
``33_wrapper_reset.rst`` (run 33), ``34_row_c_edge.rst`` (run 34, with
the ECO stage on runs 33 and 34) and ``35_unit_address.rst`` (run 35, with
the ECO stage on it, and the passage trials 36a and 36b),
``37_local_stages.rst`` (run 37), ``38_clock_balance.rst`` (run 38),
``39_buffer_chains.rst`` (run 39, with its ECO stage that left clock nets
open), ``40_eco_clock_nets.rst`` (run 40, the ECO stage on run 39's
routed layout, the layout of release 1.0), ``41_strap_spacing.rst``
(runs 41a and 41, the layout of release 1.1) and ``42_port_status.rst``
(run 42, the layout of release 1.2).
The full sign-off run of run 24 is summed up in ``signoff_run24.rst``. The power
comparison is in ``power_virus.rst``, and the static IR drop with its map
(``ir_map.png``) in ``ir_drop.rst``. The testbench runs extended for the
surviving mutants of the sign-off's mutation check, and for four one-line
changes that passed every run of commit 0b17170, are described in
``mutants.rst``. Finishing, the GDS and the sign-off decks on run 17's
unrouted clock-tree database are in ``finish_gds_unrouted.rst``. The memory
BIST on the routed netlists of runs 26, 29 and 30, without delays and with
the routed delays of both corners, is in ``gls_bist.rst``, and the testbench at 10 and 12 taps in
``taps_10_12.rst``.

Placement picture
-----------------

``im2c_placed.png`` shows the placement density of the last run (run 39, whose
placement is run 38's),
with the power grid hidden. Rows A and B are the upper macro row, row C the
lower. ``im2c_routed.png`` shows its routed layout without supplies and fill
cells (``make picture``).

.. image:: im2c_placed.png
