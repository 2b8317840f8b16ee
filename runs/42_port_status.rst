Run 42: register port reset crossing and status flags at the end of a run
=========================================================================

Run 42 is a fresh build from an empty build folder at commit ab788af, the
layout of release 1.2. Its only changes against run 41 are in the RTL:
``rtl/reg_port.sv``, ``rtl/mbist.sv`` and ``rtl/correlator.sv``. The flow,
the constraints and their settings are those of run 41. The checks ran on
the same build at commit b34c3cd, which adds the tests, the documents and
the crossing entry of the resets to ab788af and changes no file that a
flow stage reads. The first ``make signoff`` on ab788af was stopped in its
checks once the GDS was written, so that they ran on the later commit.

Cause
-----

Three defects, found by reasoning over the RTL and shown in simulation.

* Register port. ``u_core_seen`` was cleared by ``rst_n`` and in turn
  cleared ``u_ready_sync`` asynchronously, so ``core_up`` fell at an
  arbitrary point of the ``reg_clk`` period. It was data to
  ``port_state``, ``req_level``, ``reg_ack``, the 32 ``reg_rdata`` flops
  and the enables of the 49 holding flops. With ``rst_n`` falling inside
  the window of a ``reg_clk`` edge, those flops could take different
  values of ``core_up``. The split-edge test below reproduces each outcome
  on the release 1.1 port: no acknowledge ever (port in ``PORT_PEND`` with
  the request level high, core in ``CORE_SETTLE``), an access replayed
  with the holding registers of the previous transfer, and an acknowledge
  with a stale read word.
* ``BIST_STATUS`` and ``CORR_STATUS``. The sticky ``DONE`` flag was set
  from a ``done`` register that rose at the edge at which ``busy`` fell, so
  the flag came one edge later. A read sampled in that cycle returned
  ``BUSY`` and ``DONE`` both low, and the other unit's start check used the
  same live ``busy``.

Fix
---

* The port's logic takes the core reset only through two-flop
  synchronizers that ``rst_n`` does not clear: ``u_alive_sync`` of
  ``u_core_seen``'s output, and ``u_ready_sync`` of ``core_ready``, both
  cleared by the port reset alone. ``core_seen_n`` stays low for at least
  two ``reg_clk`` edges however short the core reset, so the port sees
  every one, at the third edge after ``rst_n`` falls (the fourth when the
  fall meets the first edge).
* The request level has a reset of its own: ``u_core_hold``, a reset stage
  after ``u_core_seen``, clears it from the fall of ``rst_n`` until one edge
  after ``core_seen_n`` releases. By then ``u_alive_sync`` has shown the
  reset to the port's logic, so a request that the port takes in the edges
  before it sees the reset never reaches the core before the reset. Without
  that stage a request taken in those edges could reach a core that a short
  reset had already released, and be carried out twice.
* ``mbist.done`` and ``correlator.done`` flag the cycle before ``busy``
  falls, so the register bank sets ``DONE`` at the edge at which ``busy``
  falls. The start checks of both units keep the live ``busy``, which now
  falls at the same edge.

The reset crossing entry of ``signoff/im2c.toml`` names what ``rst_n``
reaches on ``reg_clk``.

Tests
-----

=====================================================  ================  =================
test                                                   release 1.1 RTL   run 42 RTL
=====================================================  ================  =================
``make check-split`` (1,200 cases)                     648 fail          all pass
``correlator``, ``bist_tx``, ``bist_rx`` status reads  each fails        each passes
``make check-port`` (675 cases)                        all pass          all pass
=====================================================  ================  =================

``make check-split`` drops ``rst_n`` 0.1 ns before a ``reg_clk`` edge on one
copy of the register bank and 0.1 ns after it on another, at each of the
first ten edges of a write and of a read, with pulses of 50 ns and 3 ns and
three ``clk`` phases. The port registers other than synchronizer first
stages must agree between the copies just after the edge. Each first stage
and each register group of the first copy is then given the second copy's
value in turn, and the transfer must complete, present only the master's
access to the core, and read back the write when it is acknowledged after
the fourth edge. On the release 1.1 port (``make check-split-bad``) the
failures by kind were::

    432 SPLIT FAIL: rst_n reaches port_state req_level at the edge
    108 SPLIT FAIL: rst_n reaches port_state req_level hold at the edge
     72 SPLIT FAIL: no acknowledge for N N, port state N, request level N, core state N
     54 SPLIT FAIL: rst_n reaches port_state reg_ack reg_rdata at the edge
     54 SPLIT FAIL: rst_n reaches port_state reg_ack at the edge
     12 SPLIT FAIL: access N N WORD while the master sent N N WORD
      6 SPLIT FAIL: ID reads WORD

The testbench checks every read of the two status registers: after one that
showed ``BUSY``, a read with ``BUSY`` low must show ``DONE``. ``bist_tx``
reads ``BIST_STATUS`` across 40 ends of group 0, ``bist_rx`` across 30 ends
of group 4, and ``correlator`` reads ``CORR_STATUS`` across 14 run ends, so
that reads are sampled in each core cycle from three before to three after
the edge at which ``busy`` falls. On the release 1.1 ``mbist.sv`` and
``correlator.sv`` each of the three runs fails at every read sampled in the
cycle after that edge, for example::

    bist_tx: cycle 83952: read of 0501 sampled in cycle 83935 returned 00000000, BUSY low without DONE after a read showed BUSY

The placing of those reads was measured once with a probe in a copy of the
bench outside the repository: busy falls 654 cycles after the bench's start
edge in all 40 group-0 starts and 2,574 in all 30 group-4 starts, and the
bench's computed sample cycle matched the probe's in all 1,061 status reads.

Figures
-------

==============================================  ==================  ==================
figure                                          run 41              run 42
==============================================  ==================  ==================
cells in synthesis (sign-off's count)           66,719              66,830
slow setup WNS after the tree and its repair    -0.216 ns           -4.346 ns
slow setup WNS after repair at global route     -0.200 ns           -0.127 ns
global route, total overflow                    0                   0
ECO, setup slow before and after                -0.523, +0.021 ns   -0.352, +0.051 ns
ECO, hold fast before and after                 -0.039, +0.050 ns   -0.001, +0.042 ns
sign-off setup, hold                            +0.087, +0.088 ns   +0.134, +0.072 ns
nets across rows A and B (limit 160)            92                  147
clk skew, insertion (slow, routed)              0.46, 2.83 ns       0.47, 2.67 ns
hold buffers                                    697, 0.88%          680, 0.85%
IR drop VDD, VSS at 1.25 x                      0.627%, 0.623%      0.641%, 0.610%
power virus (timer)                             156.66 mW           156.67 mW
design area (finish)                            2,030,962 um2       2,035,481 um2
==============================================  ==================  ==================

The ECO stage resized 15 cells and swapped one pin pair for setup, added 9
hold buffers, and after its route 6 diodes for 3 antenna violations: 21
cells added or changed and 47 nets routed again (``ECO record`` in
``5_3_eco.log``).

Weaknesses
----------

* After the tree, the setup repair reached -0.275 ns, and the joining of
  276 cells to their transmit regions, the passage buffers and the
  legalization after it left -4.346 ns. Every path among the worst was
  ``u_txreg.index_q[0]_reg`` to ``read_word`` of both transmit paths,
  through single-strength placement buffers and two passages. The repair
  at global route recovered it (-0.127 ns), so it was not traced further.
  The CTS stage does not repair setup after that legalization.
* The nets across rows A and B rose from 92 to 147 against a limit of 160.
  Why this placement sends more nets across the rows was not traced.
* The bench's status reads rest on its own estimate of the read's sample
  cycle (7 ``clk`` edges after the first edge that sees the request),
  which was compared with the design once, outside the repository.
* A core reset that asserts within three ``reg_clk`` edges after the core
  finished an access can still let the port acknowledge that access, whose
  effect the reset then clears. The specification states this window.

Sign-off
--------

``make THREADS=8 SIGNOFF_JOBS=6 signoff`` on the build at commit b34c3cd,
01:28 to 02:09 on 2026-12-24, gave SIGNOFF PASS (29 passed) with every own
step passed, and wrote ``runs/signoff.csv``. ``signoff run
signoff/im2c.toml --release -j 4`` on the same build at commit fde514d,
which adds those figures, this record and the pictures, gave SIGNOFF PASS
(30 passed, record 18 of 18), 02:15 to 02:37: setup +0.134 ns, hold
+0.072 ns, ``ir`` 0.460% at the power-virus power.
