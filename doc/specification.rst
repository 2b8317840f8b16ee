IM2 canceller specification
===========================

The IM2 canceller removes the second-order intermodulation that transmit
leakage leaves in the four receive paths of a 2T4R FDD transceiver for 5 MHz
LTE. Each transmit path squares its envelope, shapes it with a programmable
model of the duplexer leakage and decimates it by four to the receive rate.
Each receive path takes one of the two references at a programmed coarse
delay, filters it with a sign-error LMS FIR with complex coefficients and
subtracts the estimate from its sample. A background correlator finds the
leakage delay, and a memory BIST tests the 13 SRAMs in groups.

The block is the level ``im2c``. It runs on the core clock ``clk`` at
137 MHz (7.299 ns). The register port runs on ``reg_clk`` at 50 MHz,
asynchronous to ``clk``. Ports and registers are listed in
:doc:`interface`. This page defines what the block computes, exactly enough
that the reference model in ``model/`` and the RTL agree bit for bit.

Number formats
--------------

Samples and coefficients are two's complement. ``sat16(v)`` clips ``v`` to
-32768 to 32767 and ``sat32(v)`` clips to -2^31 to 2^31-1. ``a >> s`` is an
arithmetic shift right (rounding towards minus infinity).
``rnd15(v) = (v + 2^14) >> 15`` rounds a Q15 product sum half up.

The sizing parameter ``TAPS`` is the LMS length per receive path, from 8 to
12. It is 8 in this design. The first synthesis put the block well above its
estimate of 32,000 cells at every length (about 55,000 cells at 8 and
58,000 at 10, unit by unit after the area rework of the first pass), so the
length that comes nearest the estimate is the shortest one.

Transmit path
-------------

Each transmit path ``t`` (0 and 1) accepts a sample ``(i, q)`` (14 bits each)
on every cycle in which ``txT_valid`` is high, provided the previous
accepted sample was at least 4 cycles earlier. A sample closer than that is
dropped and sets ``TX_OVERRUN[t]`` in ``STATUS``.

Envelope
~~~~~~~~

For accepted sample ``j``::

    p(j) = i*i + q*q                      (0 .. 2^27)
    env(j) = min((p(j) + 2^11) >> 12, 32767)

Leakage FIR
~~~~~~~~~~~

Eight signed 16-bit coefficients ``h[0..7]`` (registers ``LEAK_COEF``)
shape the envelope::

    f(j) = sat16(rnd15(sum_{k=0..7} h[k] * env(j-k)))

with ``env(j) = 0`` for every ``j`` before the first sample after reset or
after the path's BIST group.

Half-band decimators
~~~~~~~~~~~~~~~~~~~~

Two fixed symmetric half-band filters decimate by two each. The first
(11 taps) runs at 30.72 MS/s on ``f``, the second (19 taps) at 15.36 MS/s on
the first one's output ``g``. An output is produced after every second input,
counted from 0 after reset or BIST, so output ``m`` is complete with input
``2m + 1``::

    g(m)   = sat16(rnd15(sum_{k=0..10} c1[k] * f(2m+1-k)))
    ref(i) = sat16(rnd15(sum_{k=0..18} c2[k] * g(2i+1-k)))

Inputs before the first one after reset or BIST count as zero. The
coefficients are:

=====  ==============================================================
 c1    185, 0, -1773, 0, 9780, 16384, 9780, 0, -1773, 0, 185
 c2    43, 0, -300, 0, 992, 0, -2697, 0, 10154, 16384, 10154, 0, -2697,
       0, 992, 0, -300, 0, 43
=====  ==============================================================

Each set sums to 32768, so DC passes with unit gain. The first filter is
within 0.1 dB up to 3.84 MHz and attenuates by 39 dB from 11.52 MHz. The
second is within 0.021 dB up to 2.25 MHz and attenuates by at least
52.5 dB from 5.43 MHz.

Each stage keeps its window in a single-port 64 x 64 SRAM, four 16-bit
samples a word, written as a ring of 256 samples through the bit mask. A
written-sample count, cleared by reset and by the path's BIST group, makes a
window sample that was never written read as zero.

The reference ``ref(i)`` is written to the history of every receive path
that selects transmit path ``t``. The write is registered at edge
``c + 32``, where ``c`` is the edge that accepted input ``j = 4i + 3``, so
the latency from transmit input to history is a fixed 32 cycles.

Receive path
------------

Cycle numbering
~~~~~~~~~~~~~~~

For each receive path ``p`` (0 to 3), cycle 0 of a sample is the rising edge
of ``clk`` that samples ``rxinP_valid`` high. Cycle ``k`` is the ``k``-th
edge after it. All four paths are normally sampled on the same cycle, but
each path has its own logic and state.

A sample is accepted when it is the first after reset or BIST, or when it
arrives at least 16 cycles after the previous accepted sample of the path.
A sample that arrives earlier passes with no estimate subtracted
(``rxout = rxin``), does not shift the tap line, does not adapt, is not seen
by the correlator, ignores its gain strobe and sets ``RX_OVERRUN[p]``.
The minimum spacing of accepted samples is therefore 16 cycles, and the
nominal spacing at 7.68 MS/s is 17.84 cycles.

Accepted samples are numbered ``n = 0, 1, ...`` from reset or the end of the
path's BIST group. The interval of sample ``n`` runs from its cycle 0 to the
cycle 0 of sample ``n + 1``.

Cancellation
~~~~~~~~~~~~

For each accepted sample ``n`` with input ``x(n) = (xi, xq)``::

    e(n) = (sat16(xi - yi(n)), sat16(xq - yq(n)))

``rxoutP_valid`` is high exactly 2 cycles after ``rxinP_valid``, with
``e(n)`` on ``rxoutP_i`` and ``rxoutP_q``. The latency is the same for early
and for uncancelled samples.

Reference history
~~~~~~~~~~~~~~~~~

Each path has a two-port 256 x 16 history. Port A writes the reference of the
selected transmit path (``CFG.REF_SEL``) at write pointer ``wptr``, which
then advances by one. A written-sample count ``wcount`` (saturating at 256)
is cleared by reset and by the path's BIST group. A history word at address
``a`` counts as written when ``(wptr - 1 - a) mod 256 < wcount``; a read of
a word not written returns zero and sets ``UNDERRUN[p]``.

Once per accepted sample, at edge 1 of its interval, the path registers
the history read address ``a(n)``, and the word read there is kept in a
prefetch register. At cycle 0 of sample ``n + 1`` the prefetch register
enters the tap line, so the word read in interval ``n`` is the reference
``r(n + 2)``. The read pointer ``rptr`` is kept as follows. ``wptr`` and
``wcount`` count the writes registered at earlier edges, and a write
registered at edge 1 itself counts only from the next read::

    dist = (wptr - rptr) mod 256
    if not rptr_valid or |dist - D| > 2:
        a(n) = (wptr - D) mod 256
        if rptr_valid: set SLIP[p]
    else:
        a(n) = rptr
    rptr = a(n) + 1 ;  rptr_valid = 1

``rptr_valid`` is cleared by reset, by the path's BIST group and by a
register write to ``CFG`` that changes ``D`` or ``REF_SEL``. The coarse delay
``D`` must lie from ``TAPS + 2`` to 250. Because the pointer is reloaded
whenever the distance leaves ``D`` by more than two, a gap in either stream
(a transmit BIST group, or receive starting before transmit) costs one
reload and no lasting slip of the delay.

The tap line has ``TAPS + 1`` entries ``t[0..TAPS]``. At cycle 0 of each
accepted sample it shifts, ``t[0]`` taking the prefetch register, so that
after the shift of sample ``n``, ``t[k] = r(n + 1 - k)``. Reset and BIST
clear the tap line and the prefetch register, so ``r(0) = r(1) = 0``.

LMS filter and update
~~~~~~~~~~~~~~~~~~~~~

Each path holds ``TAPS`` complex coefficients ``w[k] = (wi[k], wq[k])``,
16 bits each, in flip-flops. In interval ``n``, in this order:

1. Estimate for the next sample, from the coefficients as they stand::

       yi(n+1) = sat16(rnd15(sum_{k<TAPS} wi[k] * t[k]))
       yq(n+1) = sat16(rnd15(sum_{k<TAPS} wq[k] * t[k]))

2. Sign-error update from ``e(n)``, if ``CFG.ADAPT`` is set, the update is
   not dropped (see gain switch) and the path is not held by BIST::

       step[k] = t[k+1] >> MU
       wi[k]   = sat16(wi[k] + sgn(ei(n)) * step[k])
       wq[k]   = sat16(wq[k] + sgn(eq(n)) * step[k])

   where ``sgn`` is -1, 0 or +1. ``t[k+1]`` held ``r(n - k)``, the reference
   of tap ``k`` for sample ``n``, so ``e(n)`` adapts the coefficients that
   filter sample ``n + 2``. Each coefficient stops at its limit rather than
   wrapping.

Before the first interval the estimate is zero: ``y(0) = 0``.

Schedule: the filter reads tap ``k`` in cycle ``1 + k`` through one 16 x 16
multiplier a rail, and the sum for ``y(n+1)`` is registered by cycle
``TAPS + 4`` at the latest (cycle ``TAPS + 2`` in this design, with rounding
and saturation formed on the way into the subtractor). The update of tap
``k`` is written in cycle ``3 + k``, two cycles behind the read of the same
tap. At ``TAPS = 12`` the sum is therefore ready by cycle 16, in time for the
earliest next sample, whose error is formed in the cycle after its cycle 0.
The coefficients and the tap line rotate past fixed read points once a tap,
so the filter, the update and the coefficient store each find their tap
without a wide multiplexer.

A register write to ``COEF[k]`` replaces ``w[k]`` in the cycle it reaches the
core. The write wins; an update of that tap in the same cycle is lost.

Gain switch
~~~~~~~~~~~

``agcP_strobe`` and ``agcP_state`` are read only with an accepted sample. A
strobe on sample ``n`` names the LNA gain state ``s'`` that applies from
sample ``n + 1``. If ``s'`` equals the current state ``s`` the strobe is
ignored. Otherwise, in interval ``n``:

1. The update from ``e(n)`` is applied as usual.
2. The coefficients are saved to slot ``s`` of the path's coefficient store,
   and ``SAVED[s]`` is set.
3. The coefficients are loaded from slot ``s'``, or set to zero if
   ``SAVED[s']`` is clear, and ``s'`` becomes the current state.
4. The estimate ``y(n+1)`` is replaced by zero, so sample ``n + 1`` passes
   uncancelled, and the update from ``e(n + 1)`` is dropped.

A strobe on sample ``n + 1``, while this switch is still in progress, is
applied after it, in interval ``n + 1``, by steps 2 to 4, and the update
from ``e(n + 1)`` stays dropped (the coefficients saved to slot ``s'`` are
then the ones just loaded). Reset and BIST set the
current state to 0 and clear every ``SAVED`` bit.

The coefficient store is a single-port 64 x 64 SRAM: slot ``s`` word ``j``
(address ``8s + j``) holds taps ``2j`` (bits 31:0) and ``2j + 1``
(bits 63:32), each with ``wi`` in the low half. Word ``j`` is written in
cycle ``5 + 2j``, once both its taps are final, and the new state's word
``j`` is read in cycle ``6 + 2j``. Its data reaches the coefficients two
cycles later, ahead of the filter's read of those taps for sample ``n + 2``.

Correlator
----------

The correlator cross-correlates the raw input ``x(n)`` of one receive path
with that path's reference history over 128 lags, as 16 groups of 8. A lag
is a delay in samples from the same origin as ``D``: lag ``L = D`` reads the
reference ``r(n)`` that tap 0 used for sample ``n``.

A run is started by writing ``CORR_CTRL`` with ``START``, the path ``P``, the
length exponent ``M`` (4 to 12) and the lag base ``B`` (``TAPS + 2`` to
123). A start is refused, and ``CORR_STATUS.REFUSED`` set, while a run is
busy, while ``M`` or ``B`` is out of range, or while any BIST group runs.

Group ``g`` (0 to 15) covers lags ``B + 8g`` to ``B + 8g + 7`` and lasts
``2^M`` accepted samples of path ``P``, starting with the first accepted
sample whose cycle 0 follows the start. For each such sample ``n`` and each
``j`` from 0 to 7, with ``L = B + 8g + j``::

    r_L   = history word at (a(n) - 2 + D - L) mod 256, registered at edge 2 + j
    c     = x(n) * r_L                                  (I and Q)
    acc[2(8g+j)]   = acc + ((ci + 2^(M-1)) >> M)
    acc[2(8g+j)+1] = acc + ((cq + 2^(M-1)) >> M)

On the first sample of a group the accumulator word is written with the
scaled product alone. Unwritten history words read as zero, as for the LMS
read, but set no ``UNDERRUN`` bit. A product is at most 2^30 in size, so a
scaled product is at most 2^(30-M) and a group's sum of ``2^M`` of them at
most 2^30. The 32-bit word therefore never overflows, and no saturation is
needed. After group 15 the run ends: ``BUSY`` clears and ``DONE`` is set.

Each accumulator word takes one read-modify-write of the two-port 256 x 32
SRAM (port B reads, port A writes), 16 a sample. Register reads of ``ACC``
are served only while no run is busy and no BIST group holds the SRAM;
otherwise they return 0 and set ``CORR_STATUS.READ_ERROR``.

Memory BIST
-----------

Groups
~~~~~~

=====  ==============================================  ==================
group  macros (index)                                  units stopped
=====  ==============================================  ==================
0      tx0 half-band 1 (0), tx0 half-band 2 (1)          transmit path 0
1      tx1 half-band 1 (2), tx1 half-band 2 (3)          transmit path 1
2      coef 0 (4), coef 1 (5), history 0 (8),          receive paths 0, 1
       history 1 (9)
3      coef 2 (6), coef 3 (7), history 2 (10),         receive paths 2, 3
       history 3 (11)
4      correlation accumulators (12)                   correlator
=====  ==============================================  ==================

A group is started by writing ``BIST_CTRL`` with ``START`` and ``GROUP``. The
start is refused, and ``BIST_STATUS.REFUSED`` set, while another group runs,
for a group number over 4, or while a correlator run is busy, whatever
macros the run uses. A group and a correlator run never overlap, because the
run's power would add to the group's (see Test structure).

Sequence
~~~~~~~~

1. The owning units stop. Their functional memory enables are low from the
   cycle after the start reaches the core.
2. Three cycles later ``BIST_EN`` of the group's macros rises, and the first
   operation follows two cycles after that, so no access falls in the cycle
   before, of or after the change.
3. One shared generator runs March C- over the group's deepest range ``R``
   (64 or 256), one operation a cycle::

       up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

   where 0 is an all-zero word and 1 an all-one word. A macro shallower than
   ``R`` takes no access and makes no compare at an address at or above its
   depth. Two-port macros are written on port A and read on port B.
4. Three cycles after the last operation ``BIST_EN`` falls, and three cycles
   later the owning units restart as after reset: coefficients, tap lines,
   histories, gain-state slots, half-band windows and FIR delay lines are
   empty, and sample numbering restarts at 0. Configuration registers and
   ``STATUS`` keep their values. ``BUSY`` falls and ``DONE`` is set in the same cycle.

A group takes ``10 R + 11`` cycles from the edge at which the start takes
effect to ``DONE``: 651 cycles (4.8 us) for groups 0 and 1 and 2,571 cycles
(18.8 us) for groups 2 to 4.

While a group runs, the stopped receive paths pass samples with no estimate
and no update and ignore gain strobes, and a stopped transmit path drops its
samples and writes no reference.

Signatures
~~~~~~~~~~

Each macro has a sticky compare flag, set when a read returns anything but
the expected word, and a 32-bit MISR, both cleared when its group starts.
Every compared read updates the MISR with its word, a 16-bit word
zero-extended and a 64-bit word as two 32-bit steps in the same cycle, low
half first::

    misr = ((misr << 1) mod 2^32) ^ (msb(misr) ? 0x00400007 : 0) ^ half

The polynomial is x^32 + x^22 + x^2 + x + 1. Two steps are used for the wide
word because the XOR of the halves of an all-one word is zero, which would
leave a fault-free 64-bit signature equal to its cleared value. The expected
signature of a fault-free macro follows from the march alone and is computed
by the model.

Resets and clock domains
------------------------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer in their own domain. The register-port reset is
released at the second rising edge of ``reg_clk`` after ``reg_rst_n`` rises. The
core reset passes one more register stage in each unit after its
synchronizer (the transmit paths, the transmit register slice, the receive
paths, the correlator, the BIST generator and the register bank's core
side), so every core unit is released at the third rising edge of ``clk``
after ``rst_n`` rises, and the first edge that can accept a sample or a
request is the fourth. The stages are a pipeline after one synchronizer,
so all units leave reset on the same edge. The clock gates of each transmit
path take their reset term from a stage of their own beside them, fed by the
same synchronizer, so they leave reset on that edge too. Inside each SRAM wrapper the
falling-edge input registers are released by a further stage, one rising
edge after their unit, from beside them. At the falling edge that this
skips, the unit's requests are still at their reset values, so the macro
stays idle either way. In ``test_mode`` every stage is bypassed with the
synchronizers.

Core reset alone (``rst_n``)
    Every core register returns to its reset value: datapaths, coefficients,
    histories' counts, configuration registers, status and the correlator.
    A running BIST group ends with ``BIST_EN`` and every enable low from the
    assertion on, so no access falls in the cycle of the change. Samples
    during the reset are ignored and no ``rxout`` valid is given. The
    register port keeps its state: a request already acknowledged stays
    acknowledged until ``reg_req`` falls, and a request not yet acknowledged
    waits and is carried out after the core reset ends. A core reset does
    not clear the ``ACC`` words. After power-up they are undefined until a
    run or group 4 writes them.

Register-port reset alone (``reg_rst_n``)
    The port's handshake state returns to idle with ``reg_ack`` low. The core
    keeps running with its configuration. A request caught by the core
    before the reset is carried out or not (the order is free); its
    acknowledge is not given. A request still high when the port leaves
    reset is taken as a new one, so a write caught before the reset can be
    carried out twice.

The register port sees a core reset through a two-flop synchronizer on
``reg_clk``, however short the reset, at the third rising edge of
``reg_clk`` after ``rst_n`` falls (the fourth when the fall meets the first
edge). Before and after a core reset in this section mean before and after
that edge. The core may finish an access just before ``rst_n`` falls and
its acknowledge reach the port before that edge, and the reset then clears
what the access wrote. The request level to the core is held low from the
fall of ``rst_n`` until the port has seen the reset, so a request that the
port takes in those edges reaches the core only after the reset.

The port takes no new request while it is in reset, or from the edge at
which it sees a core reset until the core has settled, and it never raises
``reg_ack`` for a request that the core has not finished. The request,
address, data and direction holding registers are loaded only when a
request is taken and have no reset, so a reset in the middle of a handshake
never presents an address that no master sent.

Test modes
----------

``test_mode`` bypasses the reset synchronizers and enables every clock gate
through its test input. ``scan_en`` selects the shift path of the scan
chains. Both are low in functional operation. The scan ports ``scan_in`` and
``scan_out`` (8 chains) are declared in the RTL, with ``scan_out`` tied low
until the chains are inserted.

Memories
--------

=========================  ===============================  =====  ===============  ============================
role                       kit macro                        count  size (um)        use
=========================  ===============================  =====  ===============  ============================
reference history          RM_IHPSG13_2P_256x16_c2_bm_bist  4      419.95 x 136.97  A writes once a sample, B
                                                                                    reads up to 9 times a sample
half-band delay line       RM_IHPSG13_1P_64x64_c2_bm_bist   4      784.48 x 64.36   four samples a word
coefficient store          RM_IHPSG13_1P_64x64_c2_bm_bist   4      784.48 x 64.36   8 states x 8 tap-pair words
correlation accumulators   RM_IHPSG13_2P_256x32_c2_bm_bist  1      702.83 x 136.97  one read-modify-write a cycle
=========================  ===============================  =====  ===============  ============================

The 13 macros take 0.730 mm2. Each sits behind a wrapper that ties
``A_DLY`` and ``B_DLY`` high, launches every functional and BIST input from a
register clocked on the falling edge of ``clk``, and captures the read word
in a register at the pins with no logic in between. A request made by a unit
register at edge ``E`` reaches the macro at edge ``E + 1`` and its read word
is in the capture register at edge ``E + 2``. The wrapper also holds the
macro's address limit, compare flag and MISR. The kit forbids an access in
the cycle before and after ``BIST_EN`` changes, and an assertion in every
wrapper checks that rule in simulation. A wrapper takes the BIST broadcast
(address, data, write strobe) only while its own group's enable is high, so
the BIST pins of every other macro hold still; the kit charges each toggle of
a BIST pin even with ``BIST_MEN`` low. A second assertion checks that no BIST
pin moves while ``BIST_EN`` is low.

Timing margins at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The numbers below are from the kit's Liberty at 1.08 V and 125 C with 5%
derate and 0.22 ns setup uncertainty, before wire and skew.

=============================  ============================================  ==========
path                           budget                                        margin
=============================  ============================================  ==========
SRAM read to capture register  7.299 - 1.05 x 5.57 (256 x 32) - 0.22 - 0.15  1.08 ns
falling-edge launch to SRAM    3.650 - 1.05 x 0.35 - 0.97 - 0.22             2.09 ns
SRAM input hold                3.650 + 0.30 - 1.38 (largest hold in table)   2.57 ns
=============================  ============================================  ==========

Launching on the falling edge trades half a period of setup, which the
inputs do not need, for half a period of hold, which they do. The read
path binds, so every read word goes straight into the capture register.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the
clock insertion delay cancels out of every port budget, provided the
registers on port paths lie within 0.3 ns of the mean arrival.

=================  ===========  ========================================
ports              delay        time left in the block
=================  ===========  ========================================
transmit inputs    2.9 ns in    7.299 - 2.9 - 0.22 = 4.18 ns
receive and agc    3.3 ns in    7.299 - 3.3 - 0.22 = 3.78 ns
receive outputs    3.65 ns out  7.299 - 3.65 - 0.22 = 3.43 ns
register port      8 ns in/out  20 - 8 - 0.22 = 11.78 ns
=================  ===========  ========================================

Every input is registered at once and every output comes straight from a
register.

Floorplan
---------

The block is a rectangle of aspect 5:1, fixed at RTL freeze. Starting
utilization, standard cells after scan replacement plus macros over the core
area, is 53%. The frozen netlist has 1.084 mm2 of cells after scan
replacement and 0.730 mm2 of macros, so the core is 4230.72 x 808.92 um
(3.42 mm2, 53.0%) and the die 4271.40 x 854.28 um with a 20 um margin.

The macros lie in rows across the long axis, each row's pins facing the
logic band that uses it, south to north (heights of run 24, commit 8e9390d):

==========  ========  =====================================================
band        height    contents
==========  ========  =====================================================
R band      60 um     register bank and BIST generator at the west end,
                      rx_cancel 0 to 3 under their paths, clk and rst_n at
                      the middle
row C       137 um    K (accumulators) at the west, H0, H1, a middle gap,
                      H2, H3; mirrored so the pins face up
M band      283 um    correlator over K, then LMS paths 0 to 3
row B       64 um     coefficient stores B0 to B3, pins down
gap         4 um      one row, since the abutted macro tops break the
                      kit's Metal2 and NWell spacing
row A       64 um     half-band lines A0 (tx0 stage 1), A1 (tx0 stage 2),
                      A2 (tx1 stage 2), A3 (tx1 stage 1); pins up
T band      196 um    transmit path 0 at the west, path 1 at the east
==========  ========  =====================================================

A west column of 456 um, free of row A and B macros, carries the register
request and read word of the transmit register slice and the BIST broadcast
from the R band to the T band. A middle channel
of 160 um between A1/B1 and A2/B2 carries the clock trunk and the two
reference buses down to the M band. Macros have halos of 10 um. The M and R
bands are sized from the per-unit cell areas at no more than 60% local
density. The T band is sized so that the transmit cells fill 40% of it,
because each transmit path must stay above rows A and B: the macros leave
Metal2 to Metal4 without a vertical track, and a path spread over both sides
of the rows cannot be routed. Each path is held in its half of the T band by
an inclusive placement region, and the buffers, tie cells and clock cells
that serve only that path join it.

Rows A and B leave no vertical track on Metal1 to Metal4, so every net
between the T band and the bands below passes through the west column, the
middle channel or the east end, and runs along the T band to get there. At
most 160 nets may cross the rows, counted on the detailed placement by
``make check-crossings``. These are the two reference buses (in the middle
channel), the request and read word of the transmit register slice, the
first stage of the BIST broadcast with the transmit groups' hold and clear,
the four transmit compare flags and two overrun strobes, scan, the resets
and the clock. Each is registered near both ends of its passage, so that no
path crosses the rows in one cycle, except the transmit hold and clear.
Those are loaded in each path from the BIST generator's next state, so that
they keep their timing at the path, and are timed as one-cycle paths.
Every SRAM wrapper registers the BIST first stage beside its own macro,
because the wrapper launches the broadcast on the falling edge, half a cycle
after the register that feeds it:

===========================  ====  ==========================================
signal                       nets  registered at
===========================  ====  ==========================================
slice request                23    register bank, slice
slice read word              32    slice, register bank
BIST first stage             13    BIST generator, each SRAM wrapper
transmit hold and clear      4     each transmit path only
transmit flags and overruns  6     wrappers and path, register bank
reference buses              34    transmit path, history
===========================  ====  ==========================================

The transmit register slice (``u_txreg``, at the west end of the T band)
holds the target of the last leakage or transmit signature access. Each
transmit path registers a 32-bit read word for that target every cycle
(the leakage tap, zero-extended, or the signature of its half-band 1 or 2
SRAM), the slice registers the addressed path's word, and the register bank
registers it again on arrival. A read is thus sampled at the same edge as
every other register read, six cycles after the access. A leakage write
reaches its tap two cycles after the access, one cycle later than a write
straight from the register bank.

Pins: transmit streams on the north edge (tx0 in the west half, tx1 in the
east half), receive streams in and out and the gain strobes on the south
edge under their paths, ``clk`` and ``rst_n`` at the middle of the south
edge, and the register port and test pins on the west edge. Signals use
Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power only.

Clocking
--------

``clk`` enters at the middle of the south edge, rises through the row C
middle gap to a balanced trunk along the M band (double width and spacing,
Metal4 and Metal5), with taps into each path, up the middle channel and the
west column to the T band, and down to the R band. Strong buffers of the
``sg13g2_buf_16`` class sit about every 500 um, about 0.85 ns to the far
ends. Leaf trees have clusters of 8 at most, the kit's fanout limit, and no
clock gate drives more than 512 sinks. Each leaf buffer takes the smallest
size that keeps the slew at its sinks within 0.12 ns at the slow corner, so
the 16x buffers stay on the trunk. The budget at the slow corner is
3.0 ns of insertion and 0.6 ns of skew over all core-clock sinks, SRAM clock
pins included. The tree is built and balanced on placement estimates, and
balanced again on the global routes, whose latencies came within 0.19 ns of
the extracted ones on run 35: a late subtree is moved to an earlier branch
of its own tap or gate on the same side of rows A and B, and an early one
gets buffers in front of it. ``reg_clk`` has a small tree at the west end.

Clock gates (``sg13g2_slgcp_1``) sit on each coefficient bank, transmit
path, the correlator and the BIST generator. The falling-edge registers in
the SRAM wrappers are clocked through one inverter a wrapper.

Power grid and IR drop
----------------------

Metal1 follow-pins, TopMetal1 straps across the short axis and wide
TopMetal2 straps along the long axis, with a core ring on both. Metal5
straps run over every macro row to pick up the macros' Metal4 supply pins.
Supply enters at five taps per rail on TopMetal2, at ``x = (2i + 1) W / 10``
on the rail's strap nearest the centre line. Those shapes are the block's
supply pins and the sources of the IR analysis.

The limit is 2% per rail at 1.25 times the power-virus power. Static drop
scales with current, so the limit at the power-virus power itself is
2 / 1.25 = 1.6%, 19.2 mV at 1.2 V. The estimated power-virus power at the
typical corner is about 100 mW (SRAMs up to 55 mW, logic about 45 mW), or
about 104 mA per rail at 1.25 times. Hot spots are expected midway between
taps over the LMS arrays and the half-band datapaths, and are cleared by
local strap changes that keep clear of the Metal5 tracks reserved for the
reference buses in the M band. The IR limit stands for this level alone. At
the transceiver top its drop adds to the top's own, so the top's budget must
allow for it.

Test structure
--------------

Full scan with 8 chains: 7 on ``clk``, balanced by length, and one on
``reg_clk``, so no chain crosses a clock. Chains are stitched by location,
end on no synchronizer, and start with the falling-edge wrapper registers.
In ``test_mode`` the reset synchronizers are bypassed and every clock gate
is enabled through its test input. The scan ports have 40% of their clock's
period as their budget in ``shift`` and 10% in ``func`` and ``mbist``,
because a chain that starts on a falling-edge register leaves its scan input
half a period.

Memory BIST follows the shared-generator structure of "Cost/Quality
Trade-off in Synthesis for BIST" (section 5): one March C- generator, a
pipelined broadcast and per-macro signature checking. Macros are tested in
the groups of the BIST section above, in the spirit of the power-constrained
scheduling of "Test Strategies for Low Power Devices" (section 3.3), so that
each group's simulated power stays below the power-virus power. Two rules
keep it there: the macros outside the running group see no BIST pin toggle
(see Memories), and no group runs beside a correlator run. The comparison is
``tests/power/run.sh``, recorded in ``runs/power_virus.rst``.

RTL freeze
----------

The RTL is frozen at commit 3f4c063. Its synthesized netlist has 66,156
cells and 1.685 mm2, of which 0.730 mm2 are the 13 macros, and 1.084 mm2 of
standard cells after scan replacement. At 53% starting utilization and 5:1
this gives the die of 4271.40 x 854.28 um given under Floorplan. Any later
change to the RTL needs a reason from a report, a review or a failing test,
and is recorded with it in ``runs/``.

One change has been made since. The leakage coefficients were moved from
the register bank into the transmit paths (commit d3a1c69), because the
global route of run 17 carried 226 coefficient nets across rows A and B and
they made a third of its overflow over the macros. The register bank now
writes one tap with a strobe one cycle after the access and reads one tap
back through its copy of the address, so 56 nets cross the rows in place of
256. The tap that is read is registered in the transmit path (commit
13dee17), because the read crossed the die twice in one cycle and missed
setup by 0.80 ns in run 22. The register map is unchanged and the twelve
testbench runs pass. The netlist has 66,377 cells, and the outline stays as
frozen.

A second change followed run 26, whose global route overflowed with 476
nets across rows A and B (the 128 transmit signature bits, both leakage
read words and the leakage write bus among them) and whose routed reads
missed setup by up to 6.4 ns, from ``g_tx[0].u_tx.leak_rd_data[1]_reg`` and
``u_mem_hb2.u_check.misr[8]_reg`` to ``u_reg.read_stage``. Recovery missed by
1.05 ns from the core reset synchronizer to the correlator, because the
released reset crossed the die in one cycle. The transmit register slice,
the second BIST stage in each transmit path and the unit reset stages were
added (see Floorplan and Resets and clock domains). Run 27 then missed setup
by 3.5 ns from the receive paths' coefficient words through the read
multiplexer to ``u_reg.read_stage``, so the register bank now registers the
words of the receive paths, their SRAMs and the accumulator macro once
before its read multiplexer, still within the six cycles of a read. Ports and the register
map are unchanged. Reads take as many cycles as before, a leakage write
reaches its tap one cycle later, and the core is released one edge later.
The findings of the design review of this change are in
``doc/design_review.rst``. The top level now also passes ``TAPS`` to the correlator,
which had kept its default of 8 and so accepted a lag base from 10 at every
tap count (the ``correlator`` run at 10 taps failed on it). The netlist at
``TAPS = 8`` is the same.

After run 35 the second BIST stage moved from each unit into each SRAM
wrapper, and the transmit clock gates got their own reset stage (design
review finding C14). No cycle changes at any macro pin or at the port.

Modes
-----

========  ===============================================================
mode      conditions
========  ===============================================================
func      test_mode = 0, scan_en = 0, clk 7.299 ns, reg_clk 20 ns
shift     test_mode = 1, scan_en = 1, both clocks 40 ns
mbist     as func, with a BIST group running at core speed
========  ===============================================================
