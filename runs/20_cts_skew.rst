Clock skew after the tree
=========================

Run 20 rebuilt the clock tree on run 17's detailed placement (66,143 cells
in synthesis), so that only ``flow/cts.tcl`` changed. The same database
with the flow of commit d3a1c69 gave run 17's figures again exactly, and
is the "before" column below. All figures are at the slow corner with
placement-estimated wires.

Two skew figures
----------------

``tests/clock/check_tree.tcl`` reads ``report_clock_latency``. Its minimum
is the early arrival, with the 0.95 derate and the smaller slews, and its
maximum is the late arrival with the 1.05 derate. The check takes the
widest of the four edge sections, the falling clock edge included. The
tree report (``cts_tree.rpt``) gives the late arrival of the active edge
only. In run 17 the earliest sink was the same in both::

  1.57         network latency u_corr.product[16]_reg/CLK      early
  Tree built ... gated 2537 sinks latency 1.787 to 2.293 ns   late

so the check's 0.73 ns is the tree's 0.51 ns of late spread plus about
0.22 ns of derate. At 2.2 ns of insertion the derate alone costs close to
0.25 ns, and the late spread must stay under about 0.35 ns.

Cause
-----

A count of the late latency by the root of each branch showed that the
ungated tree was already tight (1.883 to 2.121 ns) and that the spread
came from the branches below the two taps and the ten clock gates:

==================================  ======  ====================  =========
branch                              sinks   late latency (ns)     mean (ns)
==================================  ======  ====================  =========
ungated tree                        4,286   1.883 to 2.121        2.052
``tap_tx0_clk``, ``tap_tx1_clk``    594     1.803 to 1.984        1.93
``u_corr`` gate                     319     1.787 to 1.973        1.933
transmit gates (``u_gate``)         708     2.091 to 2.148        2.12
transmit gates (``u_gate_back``)    442     2.064 to 2.293        2.19
==================================  ======  ====================  =========

The script balanced the taps and the gates once, before the SRAM buffers
were added and before legalization moved the tree's buffers out of the
macro rows (to y = 518 um below row B). That move changed the delay below
each root by up to 0.15 ns. The taps came out 0.12 ns early and the
transmit gates up to 0.15 ns late. The tree builder also hangs some
clusters directly on the level above the leaves, which clocked them one
buffer (0.15 ns) early, ``u_corr.product[16]_reg`` among them.

Fix
---

``flow/cts.tcl`` now hangs the taps first and then the gates on the
register tree, and does it again after legalization. Each root goes to
the tree point whose latency, plus 0.05 ns per mm of feed, brings the mean
of its flops to the mean of the ungated flops outside the taps. A root
stays where it is when that is best, and no root can hang below another
one of the same pass. Every clock net whose flops are still more than
0.1 ns early gets one buffer in front of them. Run 20 buffered 61 nets,
46 of them in the taps' branches. The moves are written to
``cts_moves.rpt``, for example::

  placed g_tx[0].u_tx.u_gate_back.u_cell  flops 2.209 ns, root at 1.149 ns,
         wanted 0.993 ns, moved to clknet_1_0_4_clk_regs at 1.007 ns, 720 um

The tree report after repair::

  Tree repaired, clk at the slow corner: 8847 sinks, insertion 2.189 ns, skew 0.243 ns
    flop       4862 sinks  latency 1.946 to 2.094 ns, mean 2.030 ns
    gated      2537 sinks  latency 1.960 to 2.154 ns, mean 2.074 ns
    inverted   1430 sinks  latency 2.030 to 2.189 ns, mean 2.109 ns
    sram         18 sinks  latency 1.951 to 2.064 ns, mean 2.015 ns

Results
-------

=====================================  ================  ================
run 17's detailed placement            run 17            run 20
=====================================  ================  ================
clk insertion (own check)              2.29 ns           2.19 ns
clk skew (own check)                   0.73 ns, fail     0.43 ns, pass
setup WNS, slow / fast                 +0.018 / +1.887   +0.026 / +1.888
hold WNS, slow / fast                  +0.203 / +0.050   +0.220 / +0.050
hold buffers                           356               236
early clock nets buffered              none              61
cts run time, 4 threads                7 min 00 s        9 min 43 s
=====================================  ================  ================

The figures of run 20 are from commit 40ce2d6. The check gives 0.43 ns in
the rise-to-rise and the fall-to-fall sections and 0.39 ns in the two
inverted ones. The run time grew by the extra timing updates between the
passes.

An intermediate version with a quadratic estimate of the feed (commit
e76fc70) left the taps early and buffered 111 nets (0.53 ns). A last try
put a buffer in front of every root whose flops were still more than
0.1 ns early after the second pass. No root was, so it added nothing and
was not kept.

You repeat the check on a database with
``CHECK_DB=<database> openroad -no_init -exit tests/clock/check_tree.tcl``.

Not checked
-----------

The netlist is run 17's, older than the transmit-path leakage
coefficients of commit d3a1c69. The tree was not routed, so the skew with
extracted parasitics is not known. The two ``u_gate`` transmit gates now
hang on the taps' branches, but the two ``u_gate_back`` gates are still fed
from the M band across rows A and B (439 and 720 um), as in run 17, and
the global route of these feeds was not run. The fast corner's skew is not
judged by the check and was not looked at.
