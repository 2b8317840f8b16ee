Power virus and memory BIST power
=================================

Run 42
------

Inside ``make signoff`` on the fresh build of run 42 (commit ab788af, checks
at commit b34c3cd), ``make check-power`` passed all 7 checks on the routed
database after the ECO stage, with its extracted ``6_final.spef``, in 183 s.
The power virus draws 156.67 mW by the timer at the typical corner
(159.18 mW with the SRAMs counted toggle by toggle).

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  153.38 mW (155.71*)   -2.1%
``power_virus_flat``  146.29 mW (148.80*)   -6.6%
BIST group 0          139.08 mW (142.34*)   -11.2%
BIST group 1          138.52 mW (141.78*)   -11.6%
BIST group 2          141.51 mW (144.01*)   -9.7%
BIST group 3          142.46 mW (144.96*)   -9.1%
BIST group 4          144.81 mW (146.85*)   -7.6%
====================  ====================  ==========

Run 41
------

Inside ``make signoff`` of run 41 in the fresh clone at commit 6f8be33,
``make check-power`` passed all 7 checks on the routed database after the
ECO stage, with its extracted ``6_final.spef``, in 168 s. The power virus
draws 156.66 mW by the timer at the typical corner (159.16 mW with the
SRAMs counted toggle by toggle).

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  153.33 mW (155.66*)   -2.1%
``power_virus_flat``  146.10 mW (148.62*)   -6.7%
BIST group 0          138.72 mW (141.98*)   -11.4%
BIST group 1          138.19 mW (141.45*)   -11.8%
BIST group 2          140.80 mW (143.30*)   -10.1%
BIST group 3          142.15 mW (144.65*)   -9.3%
BIST group 4          144.59 mW (146.63*)   -7.7%
====================  ====================  ==========

Run 40
------

Inside ``make signoff`` of run 40 in the fresh clone at commit 5365fef,
``make check-power`` passed all 7 checks on the routed database after the
ECO stage, with its extracted ``6_final.spef``, in 235 s. The power virus
draws 156.98 mW by the timer at the typical corner (159.49 mW with the
SRAMs counted toggle by toggle).

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  153.66 mW (155.99*)   -2.1%
``power_virus_flat``  146.41 mW (148.92*)   -6.7%
BIST group 0          138.84 mW (142.10*)   -11.6%
BIST group 1          138.29 mW (141.56*)   -11.9%
BIST group 2          140.96 mW (143.46*)   -10.2%
BIST group 3          142.33 mW (144.83*)   -9.3%
BIST group 4          144.78 mW (146.82*)   -7.8%
====================  ====================  ==========

Run 39
------

Inside ``make signoff`` of run 39 (commit 3bdb33d), ``make check-power``
passed all 7 checks on the routed database (the same netlist of 66,732
cells in the flow's synthesis) with its extracted ``6_final.spef`` in
177 s. The power virus draws 156.96 mW by the timer at the typical corner
(159.47 mW with the SRAMs counted toggle by toggle).

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  153.64 mW (155.97*)   -2.1%
``power_virus_flat``  146.39 mW (148.90*)   -6.7%
BIST group 0          138.82 mW (142.08*)   -11.6%
BIST group 1          138.29 mW (141.55*)   -11.9%
BIST group 2          140.95 mW (143.45*)   -10.2%
BIST group 3          142.32 mW (144.81*)   -9.3%
BIST group 4          144.76 mW (146.80*)   -7.8%
====================  ====================  ==========

Run 38
------

Inside ``make signoff`` of run 38 (commit 24ff96a), ``make check-power``
passed all 7 checks on the routed database (netlist of 66,732 cells in the
flow's synthesis) with its extracted ``6_final.spef`` in 237 s. The power
virus draws 156.84 mW by the timer at the typical corner (159.34 mW with
the SRAMs counted toggle by toggle). The BIST groups now clock the stage
registers in all 13 wrappers (design review C14).

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  153.51 mW (155.84*)   -2.1%
``power_virus_flat``  146.28 mW (148.79*)   -6.7%
BIST group 0          138.76 mW (142.02*)   -11.5%
BIST group 1          138.19 mW (141.45*)   -11.9%
BIST group 2          140.84 mW (143.34*)   -10.2%
BIST group 3          142.21 mW (144.70*)   -9.3%
BIST group 4          144.65 mW (146.70*)   -7.8%
====================  ====================  ==========

Run 35
------

Inside ``make signoff`` of run 35 (commit 76c8ec7), ``make check-power``
passed all 7 checks on the routed database (netlist of 66,737 cells in the
flow's synthesis) with its extracted ``6_final.spef`` in 203 s. The power
virus draws 155.63 mW by the timer at the typical corner (158.13 mW with
the SRAMs counted toggle by toggle).

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  152.32 mW (154.65*)   -2.1%
``power_virus_flat``  145.15 mW (147.66*)   -6.7%
BIST group 0          137.45 mW (140.71*)   -11.7%
BIST group 1          137.04 mW (140.30*)   -11.9%
BIST group 2          139.85 mW (142.35*)   -10.1%
BIST group 3          140.92 mW (143.41*)   -9.5%
BIST group 4          143.23 mW (145.27*)   -8.0%
====================  ====================  ==========

Run 34
------

Inside ``make signoff`` of run 34 (commit 6d3ca71), ``make check-power``
passed all 7 checks on the routed database (netlist of 66,416 cells in the
flow's synthesis) with its extracted ``6_final.spef`` in 408 s. The power
virus draws 156.18 mW by the timer at the typical corner (158.68 mW with
the SRAMs counted toggle by toggle). Run 33's comparison (156.64 mW, every
group at least 8.0% below) was recorded in the README only.

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  152.88 mW (155.21*)   -2.1%
``power_virus_flat``  145.71 mW (148.22*)   -6.7%
BIST group 0          137.93 mW (141.19*)   -11.7%
BIST group 1          137.76 mW (141.02*)   -11.8%
BIST group 2          140.63 mW (143.13*)   -10.0%
BIST group 3          141.59 mW (144.09*)   -9.3%
BIST group 4          143.86 mW (145.90*)   -7.9%
====================  ====================  ==========

Run 30
------

Inside ``make signoff`` of run 30 (commit c0962de), ``make check-power``
passed all 7 checks on the routed database (netlist of 66,823 cells) with
its extracted ``6_final.spef`` in 614 s. The power virus draws 154.96 mW by
the timer at the typical corner (157.47 mW with the SRAMs counted toggle by
toggle):

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  151.71 mW (154.03*)   -2.1%
``power_virus_flat``  144.63 mW (147.14*)   -6.7%
BIST group 0          136.71 mW (139.97*)   -11.8%
BIST group 1          136.74 mW (140.00*)   -11.8%
BIST group 2          139.30 mW (141.80*)   -10.1%
BIST group 3          140.20 mW (142.70*)   -9.5%
BIST group 4          142.54 mW (144.58*)   -8.0%
====================  ====================  ==========

Run 29
------

On run 29's routed database (netlist of 66,838 cells) with its extracted
``6_final.spef``, ``make check-power`` (commit da895fe, 485 s with the
simulator built) passed all 7 checks. Inside ``make signoff`` the same
comparison had failed the two candidate windows, because a fresh clone has
no candidate vectors; the target now writes them from the model first
(``model/gen_cases.py --out build/model power_virus``). The power virus
draws 154.46 mW by the timer at the typical corner (156.96 mW with the
SRAMs counted toggle by toggle):

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  151.19 mW (153.52*)   -2.1%
``power_virus_flat``  144.45 mW (146.96*)   -6.5%
BIST group 0          136.35 mW (139.61*)   -11.7%
BIST group 1          136.65 mW (139.91*)   -11.5%
BIST group 2          139.15 mW (141.64*)   -9.9%
BIST group 3          139.88 mW (142.38*)   -9.4%
BIST group 4          142.29 mW (144.33*)   -7.9%
====================  ====================  ==========

Run 28
------

On run 28's routed database (netlist of commit 5ae1f94, 66,838 cells) with
its extracted ``6_final.spef``, ``POWER_FLOW=build/im2c28
tests/power/run.sh`` (commit 8ac6b3d, 449 s with the simulator built) passed
all 7 checks. The power virus draws 153.55 mW by the timer at the typical
corner (156.05 mW with the SRAMs counted toggle by toggle). The figures
marked * below are the counted totals:

====================  ====================  ==========
window                power (counted)       against it
====================  ====================  ==========
``power_virus_rx17``  150.28 mW (152.61*)   -2.1%
``power_virus_flat``  143.61 mW (146.12*)   -6.5%
BIST group 0          135.33 mW (138.60*)   -11.9%
BIST group 1          135.38 mW (138.64*)   -11.8%
BIST group 2          138.10 mW (140.59*)   -10.1%
BIST group 3          138.91 mW (141.40*)   -9.5%
BIST group 4          141.26 mW (143.31*)   -8.0%
====================  ====================  ==========

The power virus is 20 mW below run 26's. Run 28's clock leaves are sized to
their loads, but the split of the difference by cell class was not
compared.

Run 26
------

The power virus is the bench run ``power_virus``. It is compared with the two
other candidate patterns that the vector generator writes
(``power_virus_rx17`` and ``power_virus_flat``), and the power of each memory
BIST group is set against it. On run 26's routed database (``6_final.odb``,
flow of commit 29923c4, netlist of commit 13dee17 with 66,377 cells) with its
extracted ``6_final.spef``, the power virus is the highest of the candidates
and every group stays below it, by 6.8% or more on the timer's total and
7.0% or more on the counted total. The rule of the specification's Test
structure section, that each group's simulated power stays below the
power-virus power, is met on the routed layout. The script is that of
commit 8c66603.

================  ===================  ====================
window            total (counted*)     against the virus
================  ===================  ====================
power_virus       173.54 (176.04) mW
power_virus_rx17  170.18 (172.50) mW   -1.9% (-2.0%)
power_virus_flat  163.35 (165.86) mW   -5.9% (-5.8%)
bist_group0       155.23 (158.49) mW   -10.5% (-10.0%)
bist_group1       154.66 (157.92) mW   -10.9% (-10.3%)
bist_group2       158.18 (160.68) mW   -8.8% (-8.7%)
bist_group3       159.05 (161.54) mW   -8.3% (-8.2%)
bist_group4       161.66 (163.71) mW   -6.8% (-7.0%)
idle               90.73 (90.73) mW
================  ===================  ====================

Every window with traffic draws 63 to 67 mW more than on run 24's detailed
placement of the same netlist (see Earlier figures), which had no clock tree
and estimated wires. The clock tree adds nearly the same power to each
window, so the margins shrink in proportion. Group 4 (the correlator's
accumulator) is now the closest group at 6.8%, and ``power_virus_rx17`` the
closest candidate at 1.9%.

You rerun the comparison with ``tests/power/run.sh``. It copies the netlist,
the routed database and its SPEF from ``build/im2c`` (or ``POWER_FLOW``) into
``build/power`` (``POWER_REFRESH=1`` takes new copies), and takes the
detailed placement with estimated wires when the flow has not routed yet.
``tests/power/build_sim.sh`` builds the netlist simulator when its sources
change, which the IR drop check shares. The script measures every window of
``tests/power/windows.settings`` and ends with ``N passed, M failed``. On
run 26 the simulator took 526 s to build (four threads) and the nine windows
534 s, four at a time. The candidates come from
``python3 model/gen_cases.py power_virus``.

How the power is measured
-------------------------

Each window is simulated on the synthesized netlist with Verilator 5.046,
the kit's cell models and the SRAM models with ``FUNCTIONAL``. A wrapper
around the testbench dumps a VCD of the DUT from a given core clock edge for
a given number of edges and then ends the run. Every window was reached with
no bench error.

================  ================  ================  ==================================
window            bench run         core edges        activity
================  ================  ================  ==================================
power_virus       power_virus       9,400 to 11,400   the power workload
power_virus_rx17  power_virus_rx17  9,400 to 11,400   receive every 17 cycles
power_virus_flat  power_virus_flat  9,400 to 11,400   transmit magnitude not switched
bist_group0       bist_tx           3,112 to 3,612    group 0 with traffic
bist_group1       bist_tx           5,312 to 5,812    group 1 with traffic
bist_group2       bist_rx           10,393 to 12,393  group 2 with traffic
bist_group3       bist_rx           6,958 to 8,958    group 3 with traffic
bist_group4       bist_rx           13,828 to 15,828  group 4 with traffic
idle              power_virus       700 to 1,500      configured, no samples or accesses
================  ================  ================  ==================================

A BIST window starts 100 edges after its group's start is issued and ends
before the march does, so groups 0 and 1 give 500 of their 640 operations.
The OpenROAD script confirms that the group's macros hold ``BIST_EN`` high and
run the march over the whole window.

Verilator ignores specify blocks, and it evaluates the kit's sequential
primitive ``ihp_dff_r`` in the active region, where a zero-delay two-flop pipe
collapses into one. The script therefore simulates a derived copy of the cell
models, with each ``delayed_`` net driven from its own pin and ``ihp_dff_r``
replaced by an edge-triggered module (``tests/power/ihp_dff_r_edge.v``). The
kit's files are not changed.

Before OpenROAD reads it, every dump goes through ``tests/power/vcd_codes.py``
(see VCD codes). OpenROAD reads the routed database with its SPEF, the
typical Liberty (1.20 V, 25 C) of the cells and SRAMs, which is the corner
that the sign-off uses for power, and the mode's constraints (``func``, or
``mbist`` for the BIST windows). When the flow folder has no routed database
and SPEF, the script takes the detailed placement and estimates the wires
from it (``set_wire_rc`` with Metal3 for signals and Metal4 for clocks). On
run 26 ``read_vcd`` annotates 213,780 pins. The 47,808 pins left are 22,756
scan inputs and tie outputs and 25,052 pins of cells that placement, the
clock tree and hold repair added, which the simulated netlist does not have,
and they take propagated activity. A window fails when any other pin is left,
or when no instance is read from the simulated netlist. Every SRAM pin that
sets its energy carries simulated activity, and every SRAM clock runs at
137 MHz.

The timer weighs each state-dependent SRAM energy (for example the clock's
``when "A_MEN & A_WEN & !A_REN"``) by the product of the pin duties, as if the
pins were independent. The wrappers drive ``REN`` as the inverse of ``WEN``,
so that product misses part of every access. The script therefore also replays
the VCD and charges each toggle of a macro pin with the Liberty energy of the
state at that edge (column macro*), and total* is the timer's total with
macro* in place of the timer's macro figure. A check passes only when it holds
for both totals.

Results
-------

Power in mW, averaged over each window, on run 26's routed database and
SPEF::

  window             role         total internal switching  leakage    macro   macro*   total*
  power_virus        virus       173.54   123.31     50.21   0.0181    28.37    30.88   176.04
  power_virus_rx17   candidate   170.18   120.75     49.40   0.0181    26.80    29.13   172.50
  power_virus_flat   candidate   163.35   118.91     44.42   0.0180    27.28    29.79   165.86
  bist_group0        bist        155.23   112.20     43.01   0.0179    22.49    25.75   158.49
  bist_group1        bist        154.66   112.04     42.60   0.0179    22.52    25.79   157.92
  bist_group2        bist        158.18   115.68     42.48   0.0179    24.67    27.17   160.68
  bist_group3        bist        159.05   115.97     43.06   0.0179    24.70    27.19   161.54
  bist_group4        bist        161.66   114.71     46.93   0.0180    20.77    22.81   163.71
  idle               idle         90.73    68.33     22.38   0.0176     1.36     1.36    90.73

  PASS  power_virus_rx17     170.18 mW (  172.50*) against power_virus   173.54 mW (  176.04*), -1.9%
  PASS  power_virus_flat     163.35 mW (  165.86*) against power_virus   173.54 mW (  176.04*), -5.9%
  PASS  bist_group0          155.23 mW (  158.49*) against power_virus   173.54 mW (  176.04*), -10.5%
  PASS  bist_group1          154.66 mW (  157.92*) against power_virus   173.54 mW (  176.04*), -10.9%
  PASS  bist_group2          158.18 mW (  160.68*) against power_virus   173.54 mW (  176.04*), -8.8%
  PASS  bist_group3          159.05 mW (  161.54*) against power_virus   173.54 mW (  176.04*), -8.3%
  PASS  bist_group4          161.66 mW (  163.71*) against power_virus   173.54 mW (  176.04*), -6.8%
  7 passed, 0 failed

The SRAM figures of every window are the same as on the placed databases to
the last digit, since the SRAM activity is simulated and the macro power does
not depend on the wires. The logic of the power virus draws 145.17 mW by the
timer, against 77.65 mW on the detailed placement of commit d3a1c69.

The sign-off's ``power`` check reads 158.87 mW on run 26 over the whole
``power_virus`` run (143,166 ns), 8.5% below this window's 173.54 mW. Its
figure includes the configuration at the start of the run, which draws about
the idle window's 90.73 mW, and it annotates every pin (260,906), the cells
added after synthesis included. How much each accounts for was not
measured.

Earlier figures
---------------

On the detailed placement (no clock tree, wires estimated from the
placement), in mW by the timer with the counted total in parentheses:

================  ===========================  ===========================
window            d3a1c69, placement ad9a254   run 24 netlist and placement
================  ===========================  ===========================
power_virus       106.02 (108.52)              106.60 (109.10)
power_virus_rx17  103.09 (105.42)              103.66 (105.99)
power_virus_flat   97.68 (100.19)               98.18 (100.69)
bist_group0        91.71 (94.98)                91.88 (95.14)
bist_group1        91.34 (94.60)                91.66 (94.92)
bist_group2        93.23 (95.72)                93.56 (96.06)
bist_group3        93.82 (96.32)                94.18 (96.67)
bist_group4        94.81 (96.85)                95.17 (97.21)
idle               43.03 (43.03)                not recorded
================  ===========================  ===========================

On both the groups stayed 10.6% or more below the power virus. The logic of
the power virus depends on the placement: on the database that the flow made
at 16:40 from the netlist of d3a1c69 with its own placement, every window
drew up to 4.2 mW more, and every check passed there too.

VCD codes
---------

Verilator draws its VCD identifier codes from every printable character. The
dumps of the netlist of commit d3a1c69 held 126,820 codes, 1,349 of which
began with ``#``, all of wire variables. ``read_vcd`` skips the value of a
real variable and reads its code as a word of its own: a code that begins
with ``#`` stops it with ``stoll`` (so it stopped on ``#?-`` on the netlist
of commit 71e5c15), and one that begins with a value character (0, 1, x, z,
u, b) is taken for a value change of another code, with no warning. There two
of the 15 real variables had such codes, ``U>-`` (the bench's clock period,
which set the DUT net ``corr_ref[41]`` to ``U`` once at the start of the
window) and ``U$`` (an SRAM model's timing variable, whose code ``$`` is a
bench signal outside the DUT scope).

``tests/power/vcd_codes.py`` therefore gives every code that begins with one
of ``# $ 0 1 x X z Z u U b B`` (16,189 there, 16,220 on run 26's netlist) a
run of ``~`` in front, one longer than any code, in the header and in every
value change, and parses every line: a line it cannot parse fails the
window. ``tests/ir/run.sh`` calls the same helper. On the netlist of commit
d3a1c69 the power virus read without the rename gives the same figures to
the last digit, since the one misread value falls at the window's start.
The two cases of ``make check-vcd-codes`` show what the rename mends::

  == VCD codes: each case must fail read_vcd as written and pass once renamed
  vcd_codes as written: Error: vcd_case.tcl, 14 stoll
  vcd codes: 6 codes, 87 value changes, 4 codes renamed (3 begin with #, 1 of real variables)
  vcd_codes renamed: VCD CASE PASSED
  vcd_codes_value as written: VCD CASE u_and/A: vcd, 11.00 transitions, duty 0.75, expected vcd, 10, 0.50
  vcd codes: 6 codes, 87 value changes, 2 codes renamed (0 begin with #, 1 of real variables)
  vcd_codes_value renamed: VCD CASE PASSED
  a variable line without $end: vcd codes: build/vcd_codes/vcd_codes_bad.vcd: line 7: cannot parse the variable:   $var real 64 #? level
  every case failed as written and passed renamed, as it must

Before the fix
--------------

Timer totals in mW on three netlists: commit 4466983 (76,193 cells), before
the BIST fixes; commit 2c765e0 (76,401 cells), after them; and commit d3a1c69
(66,108 cells, placement of ad9a254), above:

================  =======  =======  =======
window            4466983  2c765e0  d3a1c69
================  =======  =======  =======
power_virus       106.46   106.28   106.02
power_virus_rx17  103.39   103.21   103.09
power_virus_flat   95.48    95.25    97.68
bist_group0       100.54    89.98    91.71
bist_group1       100.16    89.60    91.34
bist_group2       101.28    91.37    93.23
bist_group3       115.33    92.00    93.82
bist_group4       106.69    93.14    94.81
idle               41.25    40.97    43.03
================  =======  =======  =======

On commit 4466983 group 3 drew 8.3% more than the power virus and group 4
0.2% more. The BIST address, data and write strobe reached every wrapper,
which registered them whether or not its macro was under test, so the BIST
pins of the macros outside the group toggled through the march (9.6 mW in
group 3, 12.5 mW in group 4, counted). And group 3 ran beside a correlator
run, with the correlator's accumulator macro (8.8 mW) and logic. Commit
5c859dd has each wrapper take the BIST broadcast only while its own group's
enable is high, and commit 2c765e0 refuses a group start while a correlator
run is busy and the other way round; ``bist_rx`` checks both refusals, and
the windows of groups 2, 3 and 4 moved with the new order of its runs.

A bad input
-----------

``tests/cases/power_bad.settings`` names ``power_virus_flat`` as the power
virus. The script fails on it, as it must (commit 8c66603, run 26's routed
database)::

  FAIL  power_virus          173.54 mW (  176.04*) against power_virus_flat   163.35 mW (  165.86*), +6.2%
  FAIL  power_virus_rx17     170.18 mW (  172.50*) against power_virus_flat   163.35 mW (  165.86*), +4.2%
  0 passed, 2 failed

With ``tests/cases/sim_bad.v`` as the simulated netlist, the power virus
window fails on the same database::

  Simulated netlist: 0 instances
  no instances in tests/cases/sim_bad.v
  POWER WINDOW FAILED: 1 problems

What was not checked
--------------------

- Cells and SRAMs are taken at the typical corner only. The slow corner was
  not run.
- The simulated netlist is the synthesized one, without scan replacement,
  the clock tree or hold repair. The cells that those steps add take
  propagated activity, and the scan inputs are held with ``scan_en`` low.
  The simulation has no cell delays, so glitch power is left out.
- Each figure is the mean over its window. Peak power by cycle was not
  computed.
- Run 26's routing is dirty (116 shorts and a global route that still
  overflows), so the extracted wires will change with the next route.
- Only the three candidates were compared. The whole bench was not rerun on
  this netlist beyond the windows, each of which reached its last edge with
  no bench error.
