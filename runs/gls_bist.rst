Memory BIST on the routed netlist
=================================

Run 42
------

Inside ``make signoff`` on the fresh build of run 42 (commit ab788af, checks
at commit b34c3cd), ``make check-gls`` and ``make check-gls-bad`` ran side
by side on the routed netlist after the ECO stage (``6_final.v``, MD5
f89e84656ebf). Both passed: ``check-gls`` 6 of 6 steps in 2,428 s and
``check-gls-bad`` 3 of 3 in 2,354 s, beside the sign-off command and the own
checks. Every group passes without delays and with the routed delays of the
slow and fast corners at the 7.299 ns clock, and every signature matches the
model. With one cell of macro 5 held stuck, group 2 alone fails
(``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag set). The
zero-delay ``bist_tx`` and ``bist_rx`` runs now carry the status reads across
70 more group ends and took 8 s each; their judge counts the groups whose
signatures the vectors read (2 and 3).

Run 41
------

Inside ``make signoff`` of run 41 in the fresh clone at commit 6f8be33,
``make check-gls`` and ``make check-gls-bad`` ran side by side on the
routed netlist after the ECO stage (``6_final.v``, MD5 739be9117bcc). Both
passed: ``check-gls`` 6 of 6 steps in 1,416 s and ``check-gls-bad`` 3 of 3
in 1,342 s, beside the sign-off command and the own checks. Every group
passes without delays and with the routed delays of the slow and fast
corners at the 7.299 ns clock, and every signature matches the model. With
one cell of macro 5 held stuck, group 2 alone fails (``MISR[5]``
0x346B7C5D against 0x0514F28B, its ``FAIL`` flag set).

Run 40
------

Inside ``make signoff`` of run 40 in the fresh clone at commit 5365fef,
``make check-gls`` and ``make check-gls-bad`` ran side by side on the
routed netlist after the ECO stage (``6_final.v``, MD5 d459ec970d58). Both
passed: ``check-gls`` 6 of 6 steps in 1,721 s and ``check-gls-bad`` 3 of 3
in 1,695 s, beside the sign-off command and the own checks. Every group
passes without delays and with the routed delays of the slow and fast
corners at the 7.299 ns clock, and every signature matches the model. With
one cell of macro 5 held stuck, group 2 alone fails (``MISR[5]``
0x346B7C5D against 0x0514F28B, its ``FAIL`` flag set).

Run 39
------

Inside ``make signoff`` of run 39 (commit 3bdb33d), ``make check-gls`` and
``make check-gls-bad`` ran side by side on the routed netlist
(``6_final.v`` written at 04:39 on 2026-12-23 by the finishing stage of commit 3bdb33d
from the routed database of commit e2143c2, MD5 303cb8359cb9), with the scripts of commit 3bdb33d. Both passed:
``check-gls`` 6 of 6 steps in 1,794 s and ``check-gls-bad`` 3 of 3 in
1,795 s, on a machine shared with the sign-off command, the own checks and
the release run. Every group passes without delays and with the routed
delays of the slow and fast corners at the 7.299 ns clock, and every
signature matches the model. With one cell of macro 5 held stuck, group 2
alone fails (``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag
set).

Run 38
------

Inside ``make signoff`` of run 38, ``make check-gls`` and ``make
check-gls-bad`` ran side by side on the routed netlist (``6_final.v``
written at 23:10 on 2026-12-22 by the flow of commit 24ff96a, MD5
cd3b8dfdc347), with the scripts of the same commit. Both passed:
``check-gls`` 6 of 6 steps in 2,549 s and ``check-gls-bad`` 3 of 3 in
2,493 s, on a machine shared with the sign-off command, the own checks, a
second build and an ECO trial. Every group passes without delays and with
the routed delays of the slow and fast corners at the 7.299 ns clock, and
every signature matches the model, with the BIST broadcast's second stage
now inside each wrapper. With one cell of macro 5 held stuck, group 2
alone fails (``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag
set).

Run 35
------

Inside ``make signoff`` of run 35, ``make check-gls`` and ``make
check-gls-bad`` ran side by side on the routed netlist (``6_final.v``
written at 14:59 on 2026-12-22 by the flow of commit cb9a43f, MD5
f191f49ac1b6), with the scripts of commit 76c8ec7. Both passed:
``check-gls`` 6 of 6 steps in 1,630 s and ``check-gls-bad`` 3 of 3 in
1,585 s, on a machine shared with the sign-off command and the own checks.
Every group passes without delays and with the routed delays of the slow
and fast corners at the 7.299 ns clock, and every signature matches the
model. With one cell of macro 5 held stuck, group 2 alone fails
(``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag set).

Run 34
------

Inside ``make signoff`` of run 34, ``make check-gls`` and ``make
check-gls-bad`` ran side by side on the routed netlist (``6_final.v``
written at 04:43 on 2026-12-22 by the flow of commit 0334bdd, MD5
6bf2a42f1199), with the scripts of commit 6d3ca71. Both passed:
``check-gls`` 6 of 6 steps in 3,573 s and ``check-gls-bad`` 3 of 3 in
3,517 s, on a machine shared with the sign-off command, the own checks and
an ECO trial. Every group passes without delays and with the routed delays
of the slow and fast corners at the 7.299 ns clock, and every signature
matches the model. With one cell of macro 5 held stuck, group 2 alone fails
(``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag set).

Run 33
------

Inside ``make signoff`` of run 33, ``make check-gls`` and ``make
check-gls-bad`` ran side by side on the routed netlist (``6_final.v``
written at 23:30 on 2026-12-21 by the flow of commit 0c62e63, MD5
0fef28fbf2b4), with the scripts of that commit. Both passed:
``check-gls`` 6 of 6 steps in 5,404 s and ``check-gls-bad`` 3 of 3 in
5,446 s, on a machine shared with the sign-off command, the own checks and
two other runs. Every group passes without delays and with the routed
delays of the slow and fast corners at the 7.299 ns clock, and every
signature matches the model. With one cell of macro 5 held stuck, group 2
alone fails (``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag
set).

Run 30
------

Inside ``make signoff`` of run 30, ``make check-gls`` and ``make
check-gls-bad`` ran side by side on the routed netlist (``6_final.v``
written at 17:18 on 2026-12-21 by the flow of commit c0962de, MD5
3a502f4bda9f), with the scripts of that commit. Both passed:
``check-gls`` 6 of 6 steps in 4,585 s and ``check-gls-bad`` 3 of 3 in
4,455 s, longer than in run 29 because four flow runs shared the machine.
Every group passes without delays and with the routed delays of the slow
and fast corners at the 7.299 ns clock, and every signature matches the
model. With one cell of macro 5 held stuck, group 2 alone fails
(``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag set).

Run 29
------

Inside ``make signoff`` of run 29, ``make check-gls`` and ``make
check-gls-bad`` (the latter in ``build/gls_bad``) ran side by side on the
routed netlist (``6_final.v`` written at 13:52 on 2026-12-21 by the flow of
commit 7fe3a50, MD5 ca553ccd08b3), with the scripts of that commit. Both
passed: ``check-gls`` 6 of 6 steps in 3,550 s, ``check-gls-bad`` 3 of 3 in
3,601 s. Every group passes without delays, with the routed delays of the
fast corner and, unlike run 26, with those of the slow corner at the
7.299 ns clock (3,417 s). Every signature matches the model, as in the table
of run 26 below. With one cell of macro 5 held stuck, group 2 alone fails
(``MISR[5]`` 0x346B7C5D against 0x0514F28B, its ``FAIL`` flag set) in the
zero-delay and fast-corner steps. Why the slow-corner input setup misses of
run 26's transmit SRAMs are gone was not traced.

Run 26
------

The five BIST groups were simulated on the routed netlist of run 26
(``6_final.v`` written at 02:37 on 2026-12-21 by the flow of commit 29923c4,
MD5 5b7614a56c62, 78,872 instances with the 13 SRAMs and 8,942 scan flops)
with the kit's standard-cell and SRAM Verilog models. Every group's flags and
signatures were read back through the register port and compared with the
model. The script is ``tests/gls/run.sh`` (``make check-gls`` and
``make check-gls-bad`` with ``FINAL`` naming the flow folder). It only reads
the flow folder. Each step below was run on its own with the script as
committed from 051475e to b78ac67, over which its simulation commands did not
change, except for the clk period that ``slow-16`` adds. The verdicts are
those of ``tests/gls/groups.py`` of the commit of this record on their logs.
The steps of ``make check-gls-bad`` (``break`` and ``zero-break``) were run
again together at commit b78ac67 into a folder of their own and passed in
3,660 s, with the same signatures. ``make check-gls`` was run as a whole at
commit 69a246c and ended in 3,112 s with the same verdicts and signatures::

  gls: took 3112 s, logs in build/gls
  5 passed, 1 failed

The failed item is ``slow`` at 7.299 ns.

The netlist passes every group without delays and with the routed delays of
the fast corner, and every signature matches the model. With the slow-corner
delays at the 7.299 ns clock, groups 0 and 1 fail, because the inputs of
three transmit half-band SRAMs miss setup (see Slow corner). A cell of
macro 5 held stuck fails group 2 and nothing else.

Results
-------

==========  =========  ======  ========  =============================  =====  =====  =====  =====  =====
step        simulator  delays  clk (ns)  runs                           grp 0  grp 1  grp 2  grp 3  grp 4
==========  =========  ======  ========  =============================  =====  =====  =====  =====  =====
zero        Verilator  none    7.299     bist_tx, bist_rx, bist_groups  pass   pass   pass   pass   pass
fast        Icarus     fast    7.299     bist_groups                    pass   pass   pass   pass   pass
slow        Icarus     slow    7.299     bist_groups                    FAIL   FAIL   pass   pass   pass
slow-16     Icarus     slow    16.0      bist_groups                    pass   pass   pass   pass   pass
zero-break  Verilator  none    7.299     bist_rx, bist_groups           -      -      FAIL   pass   pass
break       Icarus     fast    7.299     bist_groups                    pass   pass   FAIL   pass   pass
==========  =========  ======  ========  =============================  =====  =====  =====  =====  =====

``bist_tx`` runs groups 0 and 1 and ``bist_rx`` groups 2 to 4, with traffic
on every path, and the bench also compares every receive output with the
model (1,476 and 3,669 outputs, all matching). ``bist_groups`` is a short run
written by ``tests/gls/bist_case.py`` from the model into ``build/gls/cases``.
It runs every group in turn from an idle port with no traffic (13,476 cycles,
48 register accesses), reads ``BIST_STATUS`` and the group's ``MISR``
registers after each group, and all 13 signatures again at the end. In the
zero-delay steps the main testbench plays it, and with delays the small
testbench ``tests/gls/bist_tb.sv``, which Icarus can compile, plays its
register accesses in the same way. A group passes when every read of its
signatures and of its ``FAIL`` flags matches the model. Groups 0 and 1 do not
run in the two break steps.

Signatures read in the zero and fast steps, equal to the model's:

=====  ============================  ==========
group  macros                        MISR
=====  ============================  ==========
0      0, 1 (64 x 64, transmit 0)    0x0514F28B
1      2, 3 (64 x 64, transmit 1)    0x0514F28B
2      4, 5 (64 x 64, coefficients)  0x0514F28B
2      8, 9 (256 x 16, history)      0x01AE6667
3      6, 7 (64 x 64, coefficients)  0x0514F28B
3      10, 11 (256 x 16, history)    0x01AE6667
4      12 (256 x 32, accumulators)   0x0C49622D
=====  ============================  ==========

Run times on the shared machine: the zero-delay simulator builds in 381 s
(four threads) and plays ``bist_tx``, ``bist_rx`` and ``bist_groups`` in 6, 2
and 2 s. An Icarus step takes about an hour, 45 minutes of it annotating the
148,000 cell entries and about 12 minutes simulating ``bist_groups``
(3,507 s for ``slow``, 3,485 s for ``fast``). The Icarus steps run side by
side.

Delays
------

The delays come from ``write_sdf`` of OpenROAD on ``6_final.odb`` with
``6_final.spef``, in the two corners of the flow: slow (1.08 V, 125 C) and
fast (1.32 V, -40 C, SRAMs at -55 C), both on the one OpenRCX extraction, as
the flow times them (``tests/gls/write_sdf.tcl``). Three steps turn them into
something Icarus annotates:

* Every escaped name of the flat netlist (``g_rx[0].u_rx.u_mem_coef.u_sram``)
  is made plain (``g_rx_0__u_rx_u_mem_coef_u_sram``) in the netlist and the
  SDF, because Icarus takes every dot of an SDF path for a hierarchy step
  (``tests/gls/plain_names.py``, 79,977 names, none meeting another).
* The 181,582 wire delays are written into the netlist as assigns in front
  of the load pins, because Icarus read only 4.3 MB of the 56 MB SDF in
  9 minutes, all of it INTERCONNECT entries, and cannot put a wire delay on a
  net that reaches a port. The largest is 3.245 ns (slow) and 2.675 ns
  (fast). The 173 wires to output ports are left out (largest 1.916 ns),
  since the testbench samples the outputs half a reg_clk period after the
  edge (``tests/gls/wire_delays.py``).
* Each cell arc keeps one IOPATH spanning its COND entries, and each SRAM one
  per bus spanning its bits, since Icarus annotates neither. Icarus then
  takes the slowest state of an arc with ``-Tmax`` (slow) and the fastest
  with ``-Tmin`` (fast).

The annotation gave no message in any step. Icarus does not model timing
checks, so a setup or hold miss shows only where it changes a value that is
read back. The wrappers' assertions on ``BIST_EN`` are in the RTL only and
are not in the netlist.

Slow corner
-----------

At the slow corner and 7.299 ns, group 0 sets the ``FAIL`` flags of macros 0
and 1 while it runs, one read of ``BIST_STATUS`` returns
``000X0001``, and the signatures read are ``0xD1B4CF94`` and unknown for
macros 0 and 1, and ``0x00000000`` and ``0x38BB29DD`` for macros 2 and 3.
Groups 2 to 4 pass. The timer agrees: the worst setup slack at each SRAM's
inputs and at its capture registers, at the slow corner in mode ``mbist``
with the routed parasitics (``tests/gls/bist_paths.tcl``), is negative only
at the inputs of three transmit SRAMs::

  g_tx[0].u_tx.u_mem_hb1.u_sram  input  worst setup slack  -1.641 ns at .../A_BIST_DIN[7]
  g_tx[0].u_tx.u_mem_hb2.u_sram  input  worst setup slack   0.292 ns at .../A_BIST_DIN[0]
  g_tx[1].u_tx.u_mem_hb1.u_sram  input  worst setup slack  -1.416 ns at .../A_ADDR[3]
  g_tx[1].u_tx.u_mem_hb2.u_sram  input  worst setup slack  -1.050 ns at .../A_BIST_DIN[0]

Every receive and correlator SRAM has 0.77 ns or more, in and out. These
inputs are launched on the falling edge, so they have half a period. A write
that misses leaves the macro's word unknown in the model, which the march
then reads. Macro 1 fails too, although the timer leaves its inputs
0.292 ns. Its cause was not traced. The spanned arcs give every simulated
cell the delay of its slowest state, which on a path of this length can take
more than that.

With the same slow-corner delays and a clk period of 16 ns (step
``slow-16``, 3,486 s), every group passes and every signature matches the
model, so the failures at 7.299 ns come from timing and not from the
function of the netlist.

These pins are endpoints of the routed setup misses of run 26
(``im2c:slack`` in ``signoff/pending``), timed here on the flow's OpenRCX
extraction, and they are not repaired here.

Stuck cell
----------

With ``BREAK_MACRO_5`` defined, ``tests/gls/macro_fault.svh`` holds bit 3 of
word 37 of macro 5 (the coefficient store of receive path 1) at 0 in the
kit's behavioural SRAM, from the testbench, every half nanosecond. Receive
path 1 uses words 0 to 3 of each gain state only, so only the march reads
it. Group 2 then sets ``FAIL`` of macro 5 and reads ``MISR[5] = 0x346B7C5D``,
which is the signature that the model's march gives with that bit held at 0.
Macros 4, 8 and 9 of the same group and every other group keep the
fault-free signature::

  FAIL  group 2: MISR[4] 0514f28b as the model, MISR[5] 346b7c5d/346b7c5d against
        0514f28b/0514f28b, FAIL[5] set, MISR[8] 01ae6667 as the model, ...
  groups [2] failed and the others passed, as they must

The ``zero-break`` step shows this in ``bist_rx`` and ``bist_groups`` without
delays, and the ``break`` step in ``bist_groups`` with the fast-corner delays
(3,328 s), each with the same signature.

Not checked
-----------

* Timing checks, recovery and removal are not simulated (Icarus has none).
  The timer covers them in the sign-off.
* The delays of the wires to output ports, and the delay differences between
  the states of a cell arc, which are spanned rather than followed.
* The slow corner with traffic. ``bist_tx`` and ``bist_rx`` ran without
  delays only, because Icarus cannot compile the main testbench (queues of
  structures).
* The typical corner, and any netlist after run 26.
