Power virus and memory BIST power
=================================

The power virus is the bench run ``power_virus``. It was compared with the
two other candidate patterns that the vector generator writes
(``power_virus_rx17`` and ``power_virus_flat``), and the power of each memory
BIST group was set against it, on the synthesized netlist of commit d3a1c69
(66,121 cells: 66,108 standard cells and the 13 SRAMs) and its
detailed-placement database ``3_5_place_dp.odb`` (the same netlist after scan
replacement, chain stitching and placement repair, before the clock tree),
with the script of commit 4f74762. The database is the one the flow made at
17:40 on 2026-12-20 with the placement of commit ad9a254, which spreads each
transmit path over its half of the T band by slices; the RTL did not change
after d3a1c69. The power virus is the highest of the candidates, and every
group stays below it, by 10.6% or more on both totals, so the rule of the
specification's Test structure section, that each group's simulated power
stays below the power-virus power, is met at this stage.

The comparison was run again on run 24 (netlist of commit 13dee17, 66,377
cells, whose leakage coefficient read is registered, and its detailed
placement with a row between macro rows A and B and a tie cell for each tie
load). The order and the margins hold:

================  ===================  ==================
window            total (counted*)     against the virus
================  ===================  ==================
power_virus       106.60 (109.10) mW
power_virus_rx17  103.66 (105.99) mW   -2.8%
power_virus_flat   98.18 (100.69) mW   -7.9%
bist_group0        91.88 (95.14) mW    -13.8%
bist_group1        91.66 (94.92) mW    -14.0%
bist_group2        93.56 (96.06) mW    -12.2%
bist_group3        94.18 (96.67) mW    -11.7%
bist_group4        95.17 (97.21) mW    -10.7%
================  ===================  ==================

The routed netlist of run 24 itself was not simulated for power: its timing
is not met, and the comparison stays on the placed database (see Estimates
and what was not checked). The sign-off command's own power check passed on
the routed layout of run 24.

You rerun the comparison with ``tests/power/run.sh``. It copies the netlist
and the database from ``build/im2c`` into ``build/power``
(``POWER_REFRESH=1`` takes new copies), builds the netlist simulator when its
sources change, measures every window of ``tests/power/windows.settings`` and
ends with ``N passed, M failed``. On this netlist the build took 460 s (four
threads) and the nine windows 245 s, four at a time; the candidates come from
``python3 model/gen_cases.py power_virus``.

How the power is measured
-------------------------

Each window is simulated on the netlist with Verilator 5.046, the kit's cell
models and the SRAM models with ``FUNCTIONAL``. A wrapper around the testbench
dumps a VCD of the DUT from a given core clock edge for a given number of
edges and then ends the run. Every window was reached with no bench error.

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
(see VCD codes). OpenROAD reads the placed database, the typical Liberty
(1.20 V, 25 C) of the cells and SRAMs, which is the corner that the sign-off
uses for power, and the mode's constraints (``func``, or ``mbist`` for the
BIST windows). Wires are estimated from the placement (``set_wire_rc`` with
Metal3 for signals and Metal4 for clocks). ``read_vcd`` annotates 213,115
pins. The 37,706 pins left are scan inputs, placement buffers and tie cells,
which the simulated netlist does not have, and they take propagated activity.
Every SRAM pin that sets its energy carries simulated activity, and every SRAM
clock runs at 137 MHz.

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

Power in mW, averaged over each window, on the netlist of commit d3a1c69 and
its detailed-placement database of commit ad9a254's placement::

  window             role         total internal switching  leakage    macro   macro*   total*
  power_virus        virus       106.02    87.43     18.58   0.0145    28.37    30.88   108.52
  power_virus_rx17   candidate   103.09    85.04     18.04   0.0145    26.80    29.13   105.42
  power_virus_flat   candidate    97.68    83.06     14.61   0.0145    27.28    29.79   100.19
  bist_group0        bist         91.71    77.87     13.83   0.0143    22.49    25.75    94.98
  bist_group1        bist         91.34    77.76     13.57   0.0143    22.52    25.79    94.60
  bist_group2        bist         93.23    80.29     12.92   0.0143    24.67    27.17    95.72
  bist_group3        bist         93.82    80.59     13.22   0.0143    24.70    27.19    96.32
  bist_group4        bist         94.81    78.78     16.01   0.0144    20.77    22.81    96.85
  idle               idle         43.03    41.19      1.83   0.0140     1.36     1.36    43.03

  PASS  power_virus_rx17     103.09 mW (  105.42*) against power_virus   106.02 mW (  108.52*), -2.8%
  PASS  power_virus_flat      97.68 mW (  100.19*) against power_virus   106.02 mW (  108.52*), -7.9%
  PASS  bist_group0           91.71 mW (   94.98*) against power_virus   106.02 mW (  108.52*), -13.5%
  PASS  bist_group1           91.34 mW (   94.60*) against power_virus   106.02 mW (  108.52*), -13.8%
  PASS  bist_group2           93.23 mW (   95.72*) against power_virus   106.02 mW (  108.52*), -12.1%
  PASS  bist_group3           93.82 mW (   96.32*) against power_virus   106.02 mW (  108.52*), -11.5%
  PASS  bist_group4           94.81 mW (   96.85*) against power_virus   106.02 mW (  108.52*), -10.6%
  7 passed, 0 failed

On the counted totals the groups are 10.8% (group 4) to 12.8% (group 1)
below the power virus, and the closest candidate, ``power_virus_rx17``, 2.9%.
The power virus draws 106.02 mW at the typical corner, above the estimate of
about 100 mW in the specification's Power grid and IR drop section. The SRAMs
take 28.37 mW of it (30.88 mW counted) and the logic 77.65 mW.

The SRAM figures of every window are the same as on the netlist of commit
2c765e0 to the last digit: the SRAM traffic follows the register writes and
samples, which did not change. The logic of the power virus draws about what
it drew there (77.65 against 77.91 mW) with 10,293 fewer standard cells, and
it depends on the placement: on the database that the flow made at 16:40
from the same netlist with d3a1c69's own placement (a second global placement
of the T band), every window drew more, up to 4.2 mW (the power virus,
110.22 mW), nearly all of it switching power, and every check passed there
too, the groups by 10.7% or more on both totals. The difference was not
broken down by unit.

VCD codes
---------

Verilator draws its VCD identifier codes from every printable character. The
dumps of this netlist hold 126,820 codes, 1,349 of which begin with ``#``,
all of wire variables. ``read_vcd`` skips the value of a real variable and
reads its code as a word of its own: a code that begins with ``#`` stops it
with ``stoll`` (so it stopped on ``#?-`` on the netlist of commit 71e5c15),
and one that begins with a value character (0, 1, x, z, u, b) is taken for a
value change of another code, with no warning. Here two of the 15 real
variables have such codes, ``U>-`` (the bench's clock period, which set the
DUT net ``corr_ref[41]`` to ``U`` once at the start of the window) and
``U$`` (an SRAM model's timing variable, whose code ``$`` is a bench signal
outside the DUT scope).

``tests/power/vcd_codes.py`` therefore gives every code that begins with one
of ``# $ 0 1 x X z Z u U b B`` (16,189 here) a run of ``~`` in front, one
longer than any code, in the header and in every value change, and parses
every line: a line it cannot parse fails the window. ``tests/ir/run.sh``
calls the same helper in place of its own ``sed`` rename. On this netlist the
power virus read without the rename gives the same figures to the last digit,
since the one misread value falls at the window's start. The two cases of
``make check-vcd-codes`` show what the rename mends::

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
virus. The script fails on it, as it must (commit 4f74762, netlist of commit
d3a1c69, placement of ad9a254)::

  FAIL  power_virus          106.02 mW (  108.52*) against power_virus_flat    97.68 mW (  100.19*), +8.5%
  FAIL  power_virus_rx17     103.09 mW (  105.42*) against power_virus_flat    97.68 mW (  100.19*), +5.5%
  0 passed, 2 failed

Estimates and what was not checked
----------------------------------

Every figure here is an estimate:

- The database has no clock tree. Flop clock pins on ``clk`` switch at the
  full 137 MHz as an ideal clock and the tree's buffers are missing. The
  gated clock nets are single nets with their simulated activity. The tree
  will add power to every window, nearly the same in each.
- Wires are estimated from the placement, not extracted.
- Cells and SRAMs are taken at the typical corner only. The slow corner was
  not run.
- The simulated netlist is the one before scan replacement. The timer gives
  the scan inputs propagated activity with ``scan_en`` low.
- Each figure is the mean over its window. Peak power by cycle was not
  computed.

Not checked: the final routed netlist and database, which the flow does not
make yet; the sign-off's own power check on them; IR drop at 1.25 times the
power-virus power on this netlist (``runs/ir_drop.rst`` is on commit
71e5c15); and any pattern beyond the three candidates. The whole bench was not
rerun on this netlist beyond the windows (each reached its last edge with no
bench error). The bench and ``bist_tx`` of the main line after commit d3a1c69
(commits b5d356e, 3c36d67 and ad9b799) were not simulated here. Its
``bist_tx`` keeps every event up to edge 7,862 and adds runs after them, so
the windows of groups 0 and 1 (edges 3,112 to 5,812) should not move.
