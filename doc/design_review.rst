Design review
=============

The plan was reviewed twice by reading, against the requirements, for faults
in ordinary operation, at limits, in errors and at mode changes, and against
the budgets. Each finding below has its failing case, the fix now in the
specification and the bench run or flow stage that covers it. Runs are the
``+test=`` names of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A BIST group starts while the correlator and path 0 use its macros.
       BIST_EN rises with functional MEN high, march data reaches the
       capture registers and the path adapts on it.
     - high
     - A group stops its owning units first. MEN is low from before BIST_EN
       rises to after it falls, the held paths pass samples uncancelled and
       restart as after reset. A correlator start is refused during a group.
     - ``bist_tx``, ``bist_rx``; an assertion in every SRAM wrapper fails on
       any access in the cycle before, of or after a BIST_EN change
   * - DR2
     - The register-port reset clears the request and address flops while
       the core has already caught the request, so the core writes to an
       address no master sent.
     - high
     - Holding registers are loaded only with a request and have no reset.
       The port holds ``reg_ack`` low and ignores ``reg_req`` while either
       domain is in reset.
     - ``reset_reg``, ``reset_core``
   * - DR3
     - Histories, half-band windows and gain-state slots are read before
       they are written, so the netlist never matches the model.
     - high
     - Written-sample counts and SAVED bits, cleared by reset and BIST,
       substitute zero for anything not yet written.
     - every run from reset; gate-level runs start from random memory
       contents
   * - DR4
     - The power-virus stimulus squares to a constant envelope, which the
       half-bands pass as DC, and gain switches on every sample stop all
       adaptation.
     - high
     - Magnitude switched every 8 samples, leakage taps of both signs, gain
       switches at most one in four samples a path, highest-power candidate
       kept.
     - ``power_virus``; the generator checks that the reference streams
       toggle
   * - DR5
     - SRAM inputs need up to 1.05 ns of hold at the slow corner, about
       0.05 mm2 of delay cells on balanced clocks.
     - high
     - Every macro input is launched from a falling-edge register in its
       wrapper with no logic after it.
     - placement timing (hold on macro pins); sign-off hold in every mode
   * - DR6
     - The register bank, BIST and correlator overfill the west end of the
       M band.
     - high
     - Register bank and BIST generator in the R band's west end, band
       heights from per-unit cell counts at no more than 60% density.
     - floorplan stage, band density report
   * - DR7
     - A gain switch dropped the updates from e(n) and e(n+1), so a path
       switching every second sample never adapted.
     - medium
     - e(n) is applied, each tap-pair word is saved once final and the new
       word loaded in the next cycle. A switch costs one uncancelled
       sample and one dropped update.
     - ``gain_switch`` (a path switching every second sample adapts)
   * - DR8
     - 2^M full-scale products overflow a 32-bit accumulator.
     - medium
     - Each product is scaled by 2^-M with rounding before it is added, so
       a group's sum stays within 2^30 and the 32-bit word cannot
       overflow. A saturation flag would never be set and is left out.
     - ``correlator`` (full-scale inputs at the peak lag)
   * - DR9
     - One march range over macros of 256 and 64 words makes a good 64-word
       macro fail.
     - medium
     - Each macro has an address limit for its depth, with no access and no
       compare beyond it.
     - ``bist_rx`` (group 2 and 3 mix both depths)
   * - DR10
     - A receive sample arriving before its path is done shifts the tap line
       under the running update.
     - medium
     - Such a sample passes uncancelled, neither shifts nor adapts, and sets
       RX_OVERRUN.
     - ``overrun``
   * - DR11
     - The transmit side overfills a 100 um T band.
     - medium
     - T band of about 120 um, transmit path 1's buses through the middle
       channel.
     - floorplan stage, band density report
   * - DR12
     - The far T-band corners exceed the 3.0 ns insertion cap.
     - medium
     - A trunk of strong buffers about every 500 um on a double-width rule,
       no clock gate over 512 sinks.
     - clock-tree stage (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the receive stream running and a transmit path held by BIST,
       the read pointer advances with no writes and the delay slips for
       good, with no status bit.
     - high
     - The read pointer is loaded from the write pointer less D at the first
       reference, after BIST and after a change of D or the reference, and
       reloaded with SLIP set when the distance leaves D by more than two.
     - ``delay``, ``bist_tx``
   * - R2
     - A core reset alone after an acknowledged write, with ``reg_req``
       still high, makes the port repeat the write after the reset.
     - high
     - The acknowledge state lives in the ``reg_clk`` domain and is reset
       only by ``reg_rst_n``. An acknowledge stays high until ``reg_req``
       falls, and only an unacknowledged request waits for the core.
     - ``reset_core``
   * - R3
     - Coefficients wrap to the opposite sign under a steady error.
     - medium
     - Every coefficient saturates in the update.
     - ``coef_limits``
   * - R4
     - Counted from the clock port, the output delay of 3.65 ns leaves too
       little for a late-clocked ``rxout`` register.
     - medium
     - Port budgets count from the mean clock arrival, and the clock tree
       must keep the registers on port paths within 0.3 ns of it, so a
       late ``rxout`` register fails the tree stage, not the chip.
     - clock-tree stage (not run yet)
   * - R5
     - A BIST group that holds a history or the accumulators can start
       during a correlator run, which then reports a wrong result.
     - medium
     - A BIST start is refused while a correlator run uses a macro of the
       group, and accumulator reads return 0 with READ_ERROR while group 4
       runs.
     - ``bist_rx``
   * - R6
     - The correlator's lag has no defined origin, so a lag beyond the
       history aliases onto a false peak.
     - medium
     - Lags are delays from the same origin as D, and a lag base outside
       TAPS + 2 to 123 is refused.
     - ``correlator``

Review of the crossing change
-----------------------------

The change after run 26 (transmit register slice, second BIST stage in the
transmit paths, unit reset stages) was read against the requirements before
it was built, and then against the RTL with short simulations of the block
and of the register bank alone. Entries marked "not covered" have no run
that exercises them yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``rst_n`` rises just after an edge and samples arrive at the third
       and fourth edges after it. With a stage after the synchronizer the
       third-edge sample is dropped, where the earlier specification took
       it.
     - high
     - The release edge is moved in the specification, the interface, the
       integration notes, the model and the bench: units leave reset at the
       third edge and take their first sample at the fourth. A second flop
       per unit behind one shared first flop was not taken, because a
       metastable first flop could then release units on different edges.
     - ``reset_core`` takes samples and an access at the fourth edge; a
       sample at the third edge is not driven (not covered)
   * - C2
     - A request is held through a core reset while the core's synchronizer
       releases a cycle late. The port re-raises the request before the
       core leaves ``CORE_SETTLE``, which then never sees a low request,
       and ``reg_ack`` never rises. The margin at 20 ns was 10.8 ns before
       the change and 3.5 ns with it.
     - high
     - The port takes a request only after a synchronized ``core_ready``
       level from the core, which is set when the core leaves
       ``CORE_SETTLE``, so no ratio of the clocks can hang it.
     - ``make check-port`` (675 cases from 10 to 20 ns of ``reg_clk``);
       the earlier port hangs in 276 of them (``make check-port-bad``)
   * - C3
     - Hold and clear of the transmit groups are loaded in each path from
       the generator's next state, so ``u_corr.busy`` to
       ``g_tx[1].u_tx.hold_reg`` is a one-cycle path of about 5 mm through
       the start check.
     - medium
     - The four nets stay single-cycle paths from the generator's
       registers. They are timed like every other path, and the floorplan
       table says so.
     - sign-off setup at the slow corner: none of these paths is among
       the 6 failing endpoints of run 28
   * - C4
     - The half-cycle recovery from each unit stage to the falling-edge
       registers of its SRAM wrappers, and the one-cycle path from the
       synchronizer to the stage of ``g_tx[1]``.
     - medium
     - Both are timed. The first path now ends at a stage of its own in
       each wrapper (``u_fall_reset``, bypassed in test mode), which the
       unit's stage releases one rising edge earlier with a whole cycle
       for the tree. The falling-edge registers are released half a cycle
       after that stage, from a net inside the wrapper. They load their
       reset values at the falling edge that the later release skips,
       apart from ``ren_q`` of the single-port wrappers, which takes
       ``~wen`` there while ``men_q`` is low, so no macro pin that counts
       changes.
     - sign-off recovery and removal: run 29 met recovery at every
       corner (worst +0.352 ns at the slow corner). Run 30 missed it by
       0.592 ns at the slow corner from
       ``g_tx[0].u_tx.u_reset_stage.stage_reg`` to the falling-edge
       registers of ``g_tx[0].u_tx.u_mem_hb2`` (27 endpoints), before the
       wrapper stage. ``reset_core`` and the BIST runs after the change;
       the sign-off's recovery and removal checks pass at every corner on
       routed runs 33 and 34
   * - C5
     - A write and a read of one leakage tap meet in the new request
       pipeline.
     - low
     - None needed. Accesses are at least 19 core cycles apart (8 after a
       port reset cuts a read), and the pipeline ends 5 cycles after the
       access.
     - ``registers``; a port-reset variant with a new address right after
       the cut is not covered
   * - C6
     - A core reset, or a pulse shorter than a period, while a leakage or
       signature read is in the pipeline.
     - low
     - None needed. Every new register clears through its unit stage and
       the port repeats the access after the reset, so a read returns 0.
     - ``reset_core`` reads ID across a pulse; a leakage or signature read
       across one is not covered
   * - C7
     - A signature or ``BIST_STATUS`` read while its group runs, and right
       after ``DONE``.
     - low
     - The last compare updates the MISR 4 cycles and the FAIL copy 3
       cycles before ``DONE``, so a read after ``DONE`` is final. A read
       during the group returns an intermediate value, now stated in the
       interface.
     - ``bist_tx``; a read during a group and a forced compare error in a
       transmit wrapper are not covered
   * - C8
     - A BIST start beside a register access, a leakage write during a
       transmit group, a write to a read-only transmit MISR.
     - low
     - None needed. One access is outstanding at a time, the taps are not
       cleared by a group, and the slice writes only for leakage targets.
     - ``bist_tx``, ``registers``
   * - C9
     - A leakage write while samples flow mixes old and new taps in one
       FIR output, and the write now lands one cycle later.
     - low
     - The interface states that the order is free for that output.
     - not covered
   * - C10
     - ``TX_OVERRUN`` now reaches ``STATUS`` one cycle later, against a
       clear in the same window.
     - low
     - None needed. An event in the cycle of a clear still wins, so none is
       lost.
     - ``overrun``
   * - C11
     - The receive and correlator wrappers took the BIST broadcast's second
       stage from ``u_bist`` itself. Each wrapper launches it on the
       falling edge, so the path crossed the die in half a cycle and missed
       setup by 0.625 ns on routed run 29
       (``u_bist.bist_addr[7]_reg`` to
       ``g_rx[0].u_rx.u_mem_coef.bist_men_q_reg``, 58 endpoints).
     - high
     - Every receive path and the correlator register the first stage
       beside their macros, as the transmit paths already did. The
       generator keeps only the first stage, and no cycle changes at any
       macro.
     - ``bist_rx``, ``bist_tx`` and the sign-off's setup check on run 30
   * - C12
     - A receive path's coefficient word went to ``u_reg.unit_word``
       through a chain of priority assignments (gain, coefficient, then
       signature words), 13 gates spread over the die, and missed setup by
       0.744 ns on routed run 30
       (``g_rx[0].u_rx.u_lms.coef_rd_data[8]_reg`` to
       ``u_reg.unit_word[8]_reg``, 47 endpoints).
     - high
     - The unit sources are one-hot by address, so the word is an AND-OR
       of them, with an assertion in ``reg_bank`` that at most one is
       selected. No cycle changes at the port. The select is held from the
       taken read until the port has the word, so its paths into the
       AND-OR are timed over two cycles (``constraints/read_select.sdc``).
     - ``registers``, ``correlator``, ``bist_rx`` and the assertion, which
       the four-state check's third run (``tests/xcheck``, two selects
       forced) sees fail; ``tests/multicycle/run.sh`` for the two-cycle
       select, with a run that moves it mid-read and fails. On routed run
       33 the sign-off reads -0.742 ns at 11 select endpoints without the
       multicycle and -0.120 ns at 3 coefficient endpoints with it, so
       this finding stays open
   * - C13
     - One copy of the word address, ``u_reg.unit_addr``, fed the tap
       number of all four receive paths and the correlator's accumulator
       address. Its net reached the four paths through one buffer tree
       (a ``buf_4`` on 709 fF, ``buf_2`` stages on 270 and 249 fF, loads
       1,100 um away), and the coefficient read that it selects for the
       next edge missed setup by 0.419 ns on routed run 34
       (``u_reg.unit_addr`` to ``g_rx[1].u_rx.u_lms.coef_rd_data``, 22
       endpoints).
     - high
     - One tap-number copy per receive path, loaded only by an access
       whose path field names that path, and one accumulator-address
       copy, loaded only by an accumulator access. Each long net has one
       destination and a driver of its own. A path's write strobe and read
       word use only its copy, and the port serializes accesses, so no
       cycle changes at the port.
     - ``registers`` (coefficient writes and reads of every tap of all
       four paths), ``coef_limits``, ``correlator`` (accumulator reads);
       the sign-off's setup check on routed run 35 names no coefficient or
       accumulator endpoint
   * - C14
     - Two setup misses on routed run 35 came from one register feeding
       loads far apart. Each transmit path's reset stage fed the enable of
       its clock gates, which sit near the clock root, through the unit's
       reset tree and a passage across rows A and B (-0.258 ns at
       ``g_tx[1].u_tx.u_gate_back``). One BIST stage per unit fed the
       falling-edge registers of two macros up to 1,250 um apart in half a
       cycle (-0.088 ns at ``g_tx[0].u_tx.u_mem_hb1.bist_men_q_reg``).
     - high
     - The clock gates of each transmit path take their reset term from
       a stage of their own (``u_gate_reset``), released by the same core
       reset on the same edge as the unit's stage. Each SRAM wrapper takes
       the BIST broadcast's second stage itself, beside its macro, and
       the units pass the first stage on. No cycle changes at any macro
       pin or at the port.
     - ``reset_core``, ``bist_tx``, ``bist_rx``, ``correlator`` and the
       gate-level BIST runs; the sign-off's setup check on routed run 37

Locked limit against the plan
-----------------------------

The plan gives a minimum receive spacing of 17 cycles. The requirement that
all four paths finish within 16 cycles per receive sample, and the locked
goal on the sustained spacing, both ask for 16. The specification takes 16,
and at ``TAPS = 12`` the estimate is registered at cycle 16, in time for the
next sample's error.
