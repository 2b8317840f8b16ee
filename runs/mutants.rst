Surviving mutants of the control set
====================================

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a bench run fails or hangs. On
commit d3a1c69 three mutants of the control set survived. None of them is
equivalent: each changes what you see at the ports under a stimulus that the
specification allows, and each is now caught by an extended run. The RTL
and the draw are unchanged.

===========  =====================================  ===================================  ===========
mutant       place                                  change at the ports                  caught by
===========  =====================================  ===================================  ===========
95           ``halfband.sv`` line 222,              references after a core reset take   reset_core
             ``g_tx[1].u_tx.u_hb.first_count``,     stale SRAM samples into the first
             bit 1 of the increment stuck at 1      half-band windows
100          ``reg_port.sv`` line 162,              a write cut by a short core reset    reset_core
             ``u_reg.u_port.settle`` never reset    pulse is carried out twice
104          ``tx_path.sv`` line 93,                a transmit sample in the first       bist_tx
             ``g_tx[1].u_tx.guard`` loaded with 1   cycle after a BIST release is
             under hold                             dropped and sets ``TX_OVERRUN[1]``
===========  =====================================  ===================================  ===========

Mutant 95, half-band sample count
---------------------------------

The first-stage count of written samples reads 3, 6, 7, 10, 11, 14 and 15
after one to seven samples instead of 1 to 7, so window samples that were
never written are not forced to zero. After BIST the SRAM holds zeros,
because March C- ends on 0, and the simulated SRAM also starts at zero, so
nothing shows. After a core reset mid-traffic the SRAM still holds
the samples from before it, and the first references take them in. Before
this change no run looked at transmit path 1's references after a core reset,
because the reset also clears the coefficients.

``reset_core`` now fills both half-band rings with 300 samples, resets the
core a third time (cycle 14,752), writes the leakage taps again and sets
fixed coefficients on paths 0 and 1 with ``D = TAPS + 2`` and no adaptation,
so every reference after the reset reaches ``rxout``. The mutant fails 15
outputs of path 1:

::

    %Error: 129622.941 ns: cycle 17760: rxout1: expected fcf8 fa0b, got fcf7 fa0c
    %Error: 129747.024 ns: cycle 17777: rxout1: expected 0aa9 0c11, got 0ab3 0c09

Mutant 100, register port settle counter
----------------------------------------

After the first reset ``settle`` stays at 11, so after every later core
reset the port's core side is ready at the first edge instead of waiting
for ``settle[1]`` and a low request. The difference shows only if the
request synchronizer samples a request level that is still high at the
first edge after the release. The port drops that level at the first
reg_clk edge after ``rst_n`` falls, and the core's first edge comes two clk
periods after the next clk edge that follows the rise. A reset of one clk
period or more therefore never shows it, and the runs drive resets in whole
cycles. A pulse shorter than 5.4 ns that falls just after a reg_clk edge
does: the core takes the stale request, and the port requests again once
it sees the core up, so the write is carried out twice. The specification
sets no minimum width for ``rst_n``, so this pulse is legal.

The testbench write event ``WRP`` was added for this. On that commit it
dropped ``rst_n`` 0.5 ns after one of the first four reg_clk edges of the
transfer, picking the edge whose next clk edge was 2.0 to 4.6 ns away, and
raised it 0.6 ns before that clk edge. Four edges always include one in that
range, because the phase steps by 1.897 ns a reg_clk period. ``reset_core``
ends with a group 0 start given this way (a 1.694 ns pulse at cycle 19,255)
and reads ``BIST_STATUS``. The mutant took the start twice, and the second
was refused:

::

    %Error: 146125.100 ns: cycle 20020, reg_clk edge 7306: read of 0501: expected 00000002 (mask ffffffff), got 00000006

Mutant 104, transmit guard under hold
-------------------------------------

The guard counter holds 1 instead of 0 while BIST group 1 runs, so a sample
in the first cycle after the release is dropped and sets ``TX_OVERRUN[1]``,
where the path must take it as the first sample after a restart. A sample
in any later cycle is taken as usual. The register crossing decides that
cycle and the model knows it only within about 70 cycles, so a single grid
of 4 meets it in one case of four.

``bist_tx`` now runs groups 1 and 0 four more times each over a transmit
grid of 4 that moves one cycle per start, and reads ``STATUS`` after each
release. The testbench clocks (7.299 ns and 20 ns) return to the same phase
every 20,000 core cycles, so starts issued that far apart from an idle port
cross with the same delay, and one of the four grids puts a sample on the
first cycle after the release. No receive sample uses those references, and
the model rejects one that would (``across_release``). The mutant fails the
third start of group 1, and the same change on ``g_tx[0]`` fails the fourth
of group 0:

::

    %Error: 359945.100 ns: cycle 49314, reg_clk edge 17997: read of 0002: expected 00000000 (mask ffffffff), got 00002000

Results
-------

=================================  ================  ====================
figure                             commit d3a1c69    commit ad9b799
=================================  ================  ====================
control mutants caught             17 of 20          20 of 20
all mutants caught                 not rerun         30 of 30
line coverage                      not rerun         99.85% (1363 of 1365)
branch coverage                    not rerun         99.66% (585 of 587)
bench runs, 12 together            3.3 s             4.0 s
``reset_core`` length (cycles)     11,592            20,265
``bist_tx`` length (cycles)        7,957             79,447
=================================  ================  ====================

The bench times are from ``tests/run_bench.sh``. The mutant counts and
coverage are from ``signoff run signoff/im2c.toml --only
bench,mutants,coverage -j 2`` on commit ad9b799, which passed all three
checks (bench 138 s, coverage 140 s, mutants 590 s):

::

    PASS  mutants      2 of 2 items passed, 590 s
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)

Mutants 95, 100 and 104 are caught by ``test=reset_core``,
``test=reset_core`` and ``test=bist_tx``. What coverage leaves out is
the compare-fail branch of ``bist_checker.sv`` (lines 42 and 43) and the
test-mode bypass of ``reset_sync.sv`` (line 24).

Each mutant was also applied by hand to a copy of the RTL outside the
repository, limited to its own instance, and run against the new vectors:
95 fails ``reset_core``, 100 fails ``reset_core`` and 104 fails ``bist_tx``,
while the real RTL passes all 12 runs.

What went unchecked
-------------------

The sweep of ``bist_tx`` relies on the exact clock periods of the testbench,
and the pulse of ``WRP`` on the ratio of the two periods (see Mutant 100
after the unit reset stages). A change of either period keeps both runs
passing but can stop them from reaching the cycle that catches the mutants,
so rerun the mutation check after such a change. The gate-level simulation
of the new runs was not done, because there is no final netlist yet.

Mutant 100 after the unit reset stages
--------------------------------------

Commit 090cd7b added a reset stage to every core unit, so the core side of
the register port now leaves reset at the third ``clk`` edge after ``rst_n``
rises, and made the port wait for a synchronized ``core_ready`` level from
the core before it takes or repeats a request (specification, section
Resets and clock domains, and design review, finding C2). Mutant 100 then
survived the sign-off mutation check at ``reg_port.sv`` line 175, and an
earlier version of this section listed it as equivalent.

The double write of the original stimulus can no longer happen. The mutant
takes a stale request only if ``req_level`` is still high at the fourth
``clk`` edge after ``rst_n`` rises. The port drops the level at the first
``reg_clk`` edge after ``rst_n`` falls, at most 20 ns later, and the fourth
``clk`` edge comes at least 3 x 7.299 = 21.9 ns after the rise, whatever the
pulse width.

The mutant still changes ``reg_ack``. Without the settle cycles the core sets
``core_ready`` at the fifth ``clk`` edge after the release instead of the
seventh. The port samples the level from the third ``reg_clk`` edge after the
release, once its own copy of the core reset has cleared. When the seventh
``clk`` edge comes after that third ``reg_clk`` edge, the real port sees the
level one edge later than the mutant, and a write held through the reset is
raised again and acknowledged one edge later. The old ``WRP`` pulse released
``rst_n`` 0.6 ns before a ``clk`` edge, 16.0 to 18.6 ns before the next
``reg_clk`` edge. The seventh ``clk`` edge then always comes before the third
``reg_clk`` edge, so both versions acknowledged on the same edge, and no run
checked that edge anyway.

``WRP`` now drops ``rst_n`` 16 ns after the first ``reg_clk`` edge that
samples the request and releases it 1 ns before the next edge, a pulse of
3 ns. The core may hold the request in its synchronizer by then, but cannot
have finished the write. The seventh ``clk`` edge falls 43.8 to 51.1 ns after
the release, between the third (41 ns) and the fourth (61 ns) ``reg_clk``
edge, at every phase of ``clk``. The testbench counts the edges of both clocks
from the release, predicts the edge of ``reg_ack`` and fails the run on any
other edge. Counted in edges of each clock after the release, the sequence
is:

==================================  ===========  ========  ==========
event                               clock        real RTL  mutant 100
==================================  ===========  ========  ==========
``core_ready`` set                  ``clk``      7         5
``core_ready`` sampled by the port  ``reg_clk``  4         3
request raised again                ``reg_clk``  6         5
write finished                      ``clk``      4 later   4 later
``reg_ack`` rises                   ``reg_clk``  10        9
==================================  ===========  ========  ==========

The ``BIST_STATUS`` read after the write still checks that the group 0 start
is taken once. The mutant fails ``reset_core`` at the acknowledge:

::

    %Error: 140733.100 ns: cycle 19281, reg_clk edge 7036: write cut by the core reset acknowledged at reg_clk edge 9 after the release, expected 10

The runs below are on commit c0962de with the testbench change.
``signoff run signoff/im2c.toml --only lock,design,bench -j 4`` passed all
12 runs (``bench`` 16 of 16 items), and ``--only coverage`` gave the same
figures as before the change (lines 99.86%, 1467 of 1469, branches 99.52%,
624 of 627). ``--only mutants -j 4`` passed, with mutant 100 caught by
``test=reset_core``, where the run before the change caught 19 of the 20
control mutants:

::

    PASS  mutants      2 of 2 items passed, 281 s
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)

The mutant was also applied by hand to a copy of the RTL, and ``reset_core``
was run with the first ``reg_clk`` edge moved over 60 offsets from 0.05 to
19.6 ns and from four random starts. The real RTL acknowledged on the tenth
edge and passed every time, and the mutant acknowledged on the ninth and
failed every time. The gate-level simulation and the other sign-off checks
were not run for this change. The vector files are unchanged.

Three mutants that passed commit 0b17170
----------------------------------------

Three one-line changes passed every run of commit 0b17170 (the 12 runs of
``tests/run_bench.sh``, applied to a copy of the RTL outside the
repository, each to every instance of its module). None is equivalent. The
RTL is unchanged, and two runs are extended so that each fails:

===========================  ==================================  ===========================================  ===========
change                       what it does                        why no run saw it                            caught by
===========================  ==================================  ===========================================  ===========
``ref_history.sv`` line      sets ``SLIP[p]`` in every cycle     the only ``STATUS`` read of ``bist_rx`` was  bist_rx
133: ``slip <= 1'b1`` under  that the path's BIST group holds    after the last group, where the slips of
hold                         it                                  every path are set anyway
``ref_history.sv`` line      the group leaves ``rptr_valid``     as above                                     bist_rx
132: ``rptr_valid <= 1'b0``  set, so the first history read
removed under hold           after the release sets ``SLIP[p]``
``halfband.sv`` line 542:    a half-band output that clips low   the only run whose half-band filters clip    coef_limits
``out_data = 16'h8001``      is -32767 instead of -32768, in     low, the third burst of ``coef_limits``,
                             both stages                         also clips the LMS estimates
===========================  ==================================  ===========================================  ===========

``bist_rx`` now clears ``STATUS`` 300 cycles before groups 3 and 2, and
reads it 550 cycles after each group's latest end, once the held paths have
taken samples again. The specification (Reference history) has a path's
BIST group clear ``rptr_valid``, so the held paths show only ``UNDERRUN``
from their restart. The other two paths show ``SLIP``, because both
transmit paths are quiet around the group. The expected words are
``0x00000c30`` after group 3 and ``0x000003c0`` after group 2. Both ``SLIP``
mutants set the held paths' bits in both reads:

::

    %Error: 73505.100 ns: cycle 10071, reg_clk edge 3675: read of 0002: expected 00000c30 (mask ffffffff), got 00000cf0
    %Error: 98585.100 ns: cycle 13507, reg_clk edge 4929: read of 0002: expected 000003c0 (mask ffffffff), got 000003f0

``coef_limits`` has a fourth burst with adaptation off, one fixed tap of
(32767, 16384) on each receive path (path 0 tap 0 on transmit path 0,
path 1 tap 1 and path 2 tap 5 on transmit path 1, path 3 tap 7 on transmit
path 0) and receive inputs of zero, so each reference reaches ``rxout``
through an estimate that does not clip. Pulses of ten full-scale transmit
samples in every 32 make both half-band stages clip, high on transmit path 0
and low on transmit path 1 (26 clipped outputs of the second stage each way
in the model). A reference of -32768 gives the output (0x7fff, 0x4000) and
one of -32767 gives (0x7ffe, 0x3fff). The run grows from 17,025 to 22,641
cycles. The half-band mutant fails 30 outputs of paths 1, 2 and 3 (path 3
still holds references of transmit path 1 from the earlier bursts at the
start); the first two are:

::

    %Error: 147746.358 ns: cycle 20243: rxout2: expected 7fff 4000, got 7ffe 3fff
    %Error: 147863.142 ns: cycle 20259: rxout2: expected 7a1e 3d0f, got 7a1d 3d0f

With the new vectors, the real RTL passes all 12 runs and each mutant
fails only the run named above. The ten other vector files are unchanged,
which ``python3 model/gen_cases.py --out`` to an empty folder and a byte
compare showed. The same change on the high clip, ``out_data = 16'h7ffe``
at line 540, also passed all 12 runs of commit 0b17170, and fails
``coef_limits`` with the new vectors:

::

    %Error: 147746.358 ns: cycle 20243: rxout1: expected 8002 c000, got 8003 c001

No other line was tried. Whether the sign-off mutation check draws any of
these four changes was not looked at.

On commit 7e592e8, ``signoff run signoff/im2c.toml --only
lock,design,bench,mutants,coverage -j 4`` passed all five checks (bench 16
of 16 items, 27 s; coverage 29 s; mutants 193 s):

::

    PASS  mutants      2 of 2 items passed, 193 s
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)
    lines 99.864 % (at least 90), 1468 of 1470 covered
    branches 99.523 % (at least 90), 626 of 629 covered

The lines left out are the compare-fail branch of ``bist_checker.sv``
(lines 42 and 43); the branches are that one and the test-mode bypasses of
``reset_sync.sv`` (line 24) and ``reset_stage.sv`` (line 21).

The gate-level simulation of the new vectors ran on a fresh build of commit
0b17170, whose flow inputs are those of run 42 (``make THREADS=8
SIGNOFF_JOBS=6 signoff`` from 21:52 on 2026-12-24, GDS at 23:33, checks on
the earlier vectors ending in **SIGNOFF PASS**, 29 passed, with all 16
recorded figures equal to run 42's in ``runs/signoff.csv``).
``signoff run signoff/im2c.toml --only gatesim -D build=<that build> -j 4``
from a clone of commit 6196f7e passed 24 of 24 items (202 s): all 12 runs
on the synthesized and the final netlist, each from three random starts and
from all ones.
