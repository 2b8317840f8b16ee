Run 37: stages beside their loads
=================================

Run 37 was built from an empty build folder in a fresh clone by ``make
THREADS=8 gds`` at commit e1bb6de, from 19:18 on 2026-12-22 (clock tree
done at 19:32, detailed routing at 20:36, GDS at 20:40).

It answers run 35's two setup misses, each a register that fed loads far
apart (design review C14):

* -0.258 ns from ``g_tx[1].u_tx.u_reset_stage.stage_reg`` to the enable of
  the clock gate ``g_tx[1].u_tx.u_gate_back.u_cell``. The gate's reset term
  came through the unit's reset tree and a passage across rows A and B,
  into a gate whose clock pin sits near the clock root.
* -0.088 ns from ``g_tx[0].u_tx.bist_en_reg`` to
  ``g_tx[0].u_tx.u_mem_hb1.bist_men_q_reg``, a half-cycle path from one
  BIST stage per unit to the falling-edge registers of two macros up to
  1,250 um apart.

Change from run 35
------------------

==============================================  ==============================================
change                                          reason
==============================================  ==============================================
``rtl/tx_path.sv``: the two clock gates take    the gate's enable has 1.54 ns less than a
their reset term from a stage of their own      cycle, since its clock pin is early; the new
(``u_gate_reset``), fed by the core reset like  stage has no load but the two gates and is
the unit's stage                                placed beside them
``rtl/sram_*.sv``, ``rtl/tx_path.sv``,          each half-cycle path into a wrapper's
``rtl/rx_path.sv``, ``rtl/correlator.sv``:      falling-edge registers now starts inside the
every SRAM wrapper takes the BIST broadcast's   wrapper, beside its macro
second stage itself; the units pass the first
stage on
==============================================  ==============================================

The new stage and the wrapper stages are separate module instances, so
synthesis keeps each (``g_tx[0].u_tx.u_gate_reset.stage_reg``, and
``bist_en_reg`` to ``bist_data_reg`` in each of the 13 wrappers). Before
the build, ``signoff run signoff/im2c.toml --only
lock,design,bench,mutants,coverage -j 6`` passed all five checks, and the
twelve testbench runs, the four-state check, the read-select multicycle
check and ``make check-port`` (675 cases) passed on the changed RTL.

Results
-------

=================================================  ==================  ==================
figure                                             run 35              run 37
=================================================  ==================  ==================
cells in synthesis (``synth_stat.txt``)            66,737              66,732
nets across rows A and B (``check-crossings``)     135                 92
channel users sent to the passages                 49 of 109           96 of 156
clock insertion / skew, tree's own estimate        2.597 / 0.368 ns    2.589 / 0.494 ns
global route, congested cells first / after        1 / 2               1 / 15
repair
setup / hold slow / hold fast at global route,     -0.055 / +0.175 /   -0.819 / +0.149 /
after repair                                       +0.040 ns           +0.047 ns
detailed-router violations                         0 after 8 passes    0
antenna violations after detailed routing          0                   0 (1 diode)
OpenRCX setup / hold slow / hold fast (flow,       +0.064 / +0.158 /   -0.118 / +0.119 /
``constraints/func.sdc`` only)                     -0.024 ns           +0.006 ns
design area, macros included                       2,025,985 um2       2,033,787 um2
``make check-clock``, skew / insertion             0.98 / 2.99 ns      0.74 / 2.72 ns
=================================================  ==================  ==================

Sign-off's slack check
----------------------

``signoff run signoff/im2c.toml --only slack -j 12`` on the routed build
(105 s): 58 of 60 items passed. Neither of run 35's paths fails. Setup
fails at the slow corner in func and mbist at 3 endpoints (0.273 ns in
all), worst -0.200 ns from ``g_rx[0].u_rx.u_history.wr_addr[1]_reg`` to
``wr_addr[2]_reg``. Hold passes at every corner, worst +0.037 ns.

The two registers share one leaf buffer's parent, 30 um apart. Between the
incrementer's ``xnor2_1`` and the ``o21ai_1`` in front of ``wr_addr[2]``,
setup repair at global route put a chain of 47 ``sg13g2_buf_1``
(``rebuffer34934`` to ``rebuffer34980``), all within 40 um, which adds
about 5.6 ns. Setup repair ended at +0.167 ns, and after hold repair the
slow corner read -0.819 ns at one endpoint. Which step built the chain, and
why, was not traced.

What was not checked
--------------------

* ``make signoff`` and the release run were not run on run 37; run 38
  followed at once.
* The 15 congested global-route cells were not examined.
