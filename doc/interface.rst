IM2 canceller interface
=======================

This page lists what you see at the ports and registers of ``im2c``. The
arithmetic behind the registers is defined in :doc:`specification`.

Ports
-----

Every port is synchronous to the clock in its row. Inputs are sampled on
the rising edge and outputs change just after it.

====================  =====  ======  =========  ==========================================
port                  dir    width   clock      function
====================  =====  ======  =========  ==========================================
``clk``               in     1                  core clock, 137 MHz
``rst_n``             in     1       async      core reset, active low
``tx0_valid``         in     1       clk        transmit sample of path 0
``tx0_i``, ``tx0_q``  in     14      clk        I and Q, two's complement
``tx1_*``             in             clk        the same for path 1
``rxinN_valid``       in     1       clk        receive sample of path N (0 to 3)
``rxinN_i``, ``_q``   in     16      clk        I and Q
``agcN_strobe``       in     1       clk        gain state change, read with rxinN_valid
``agcN_state``        in     3       clk        new LNA gain state
``rxoutN_valid``      out    1       clk        cancelled sample, 2 cycles after rxinN_valid
``rxoutN_i``, ``_q``  out    16      clk        I and Q
``reg_clk``           in     1                  register port clock, 50 MHz
``reg_rst_n``         in     1       async      register port reset, active low
``reg_req``           in     1       reg_clk    request, four-phase
``reg_we``            in     1       reg_clk    1 for a write
``reg_addr``          in     16      reg_clk    word address
``reg_wdata``         in     32      reg_clk    write data
``reg_ack``           out    1       reg_clk    acknowledge
``reg_rdata``         out    32      reg_clk    read data, valid while reg_ack is high
``test_mode``         in     1       static     test mode, 0 in operation
``scan_en``           in     1       static     scan shift enable, 0 in operation
``scan_in``           in     8       clk        scan chain inputs
``scan_out``          out    8       clk        scan chain outputs
====================  =====  ======  =========  ==========================================

Streams
-------

A sample is transferred in every cycle in which its valid is high. There is
no back-pressure. Transmit samples must be at least 4 cycles apart and
receive samples at least 16. Closer samples are handled as follows.

==================================  ===================================================
event                               outcome
==================================  ===================================================
transmit sample < 4 cycles after    dropped, ``STATUS.TX_OVERRUN[t]`` set
the last accepted one
receive sample < 16 cycles after    passed uncancelled 2 cycles later, no shift, no
the last accepted one               update, strobe ignored, ``STATUS.RX_OVERRUN[p]`` set
receive sample while the path's     passed uncancelled, no update, strobe ignored
BIST group runs
any sample during core reset        ignored, no ``rxout`` valid
==================================  ===================================================

``rxoutN_valid`` follows ``rxinN_valid`` by exactly 2 cycles in every case
outside reset. The reference completed by transmit input ``4i + 3`` is
written to the histories 32 cycles after that input is accepted.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the port
raises ``reg_ack`` (with ``reg_rdata`` for a read), the master lowers
``reg_req`` and the port lowers ``reg_ack``. The master must hold its
signals while ``reg_req`` is high. A transfer takes about 8 ``reg_clk``
cycles because of the two crossings.

A register write takes effect in one core cycle after it crosses, and a read
samples all 32 bits in one core cycle. Unmapped addresses read as 0 and
ignore writes. Fields not listed read as 0.

Register map
------------

===================  ====  ===========================================================
address              type  register
===================  ====  ===========================================================
0x0000               RO    ``ID``, 0x494D3243
0x0001               RO    ``PARAM``: [7:0] TAPS
0x0002               W1C   ``STATUS``
0x0100 + k           RW    ``LEAK_COEF[k]`` of transmit path 0, k = 0..7, [15:0]
0x0120 + k           RW    ``LEAK_COEF[k]`` of transmit path 1
0x0200 + 0x40p       RW    ``CFG`` of receive path p
0x0201 + 0x40p       RO    ``GAIN`` of receive path p
0x0210 + 0x40p + k   RW    ``COEF[k]`` of receive path p, k < TAPS: [15:0] wi, [31:16] wq
0x0300               RW    ``CORR_CTRL``
0x0301               W1C   ``CORR_STATUS``
0x0400 + i           RO    ``ACC[i]``, i = 0..255: lag B + i/2, I for even i, Q for odd
0x0500               RW    ``BIST_CTRL``
0x0501               W1C   ``BIST_STATUS``
0x0510 + m           RO    ``MISR[m]``, m = 0..12
===================  ====  ===========================================================

Reset values are 0 unless given. ``LEAK_COEF`` and ``COEF`` read back the
signed value sign-extended in its field only (no extension into other bits).

``STATUS`` (sticky, write 1 to clear)

=======  ===============  =========================================================
bits     name             set when
=======  ===============  =========================================================
3:0      RX_OVERRUN[p]    a receive sample arrived before its path was done
7:4      SLIP[p]          the read pointer was reloaded while valid
11:8     UNDERRUN[p]      an LMS reference read found its word not yet written
13:12    TX_OVERRUN[t]    a transmit sample arrived less than 4 cycles after the last
=======  ===============  =========================================================

``RX_OVERRUN``, ``SLIP`` and ``UNDERRUN`` are set at edge 2 of their sample,
``TX_OVERRUN`` three edges after the dropped sample is sampled.

``CFG`` of receive path p

=======  ===========  ============================================================
bits     name         function
=======  ===========  ============================================================
0        REF_SEL      0: transmit path 0, 1: transmit path 1
1        ADAPT        1: coefficients adapt
7:4      MU           step shift, 0 to 15
15:8     D            coarse delay in samples, TAPS + 2 to 250; reset value 16
=======  ===========  ============================================================

A write that changes ``D`` or ``REF_SEL`` makes the next reference read
reload the read pointer.

``GAIN`` of receive path p: [2:0] current gain state, [15:8] ``SAVED`` bits
of the eight slots. In a switch, ``GAIN`` takes the new state, and ``SAVED``
of the old state is set, at edge 1 of the sample whose strobe starts the
switch.

``CORR_CTRL``: [0] START (write 1 to start, reads 0), [5:4] path P,
[11:8] M, [23:16] lag base B. The fields read back as last written. A run
uses the fields written with its ``START``. A write during a run changes
only the fields read back.

``CORR_STATUS`` (bits 1 to 4 sticky, write 1 to clear)

=======  ===========  ===========================================================
bit      name         meaning
=======  ===========  ===========================================================
0        BUSY         a run is in progress
1        DONE         a run has ended
2        (reserved)   reads 0
3        REFUSED      a start was refused
4        READ_ERROR   an ``ACC`` read was not served
=======  ===========  ===========================================================

``BIST_CTRL``: [0] START (write 1, reads 0), [6:4] GROUP.

``BIST_STATUS`` (bits 1 and 2 sticky, write 1 to clear)

=======  ===========  ===========================================================
bits     name         meaning
=======  ===========  ===========================================================
0        BUSY         a group is running
1        DONE         a group has ended
2        REFUSED      a start was refused
28:16    FAIL[m]      compare flag of macro m, cleared when its group starts
=======  ===========  ===========================================================

Requests that meet
------------------

=======================================  =============================================
case                                     outcome
=======================================  =============================================
``COEF[k]`` write while path adapts      the write wins; an update of that tap in the
                                         same cycle is lost
``CFG`` write between samples            ``D``, ``ADAPT`` and ``MU`` apply from the
                                         next sample's interval. ``REF_SEL`` selects
                                         the references written to the history from
                                         the cycle the write takes effect.
``COEF[k]`` or ``GAIN`` read while the   0
path's BIST group runs
``ACC`` read during a correlator run     0, ``CORR_STATUS.READ_ERROR`` set
``ACC`` read while group 4 runs          0, ``CORR_STATUS.READ_ERROR`` set
correlator start during a BIST group     refused, whatever the group holds
BIST start during a correlator run       refused, whatever macros the run uses
BIST start while a group runs            refused
write 1 to clear meeting an event of     the bit stays set
the same bit (``STATUS``,
``CORR_STATUS``, ``BIST_STATUS``)
gain strobe during a switch              applied after it, in the next interval
gain strobe naming the current state     ignored
``MISR[m]`` or ``BIST_STATUS`` read      the value of a cycle or two before the
while group of m runs                    read, which is final only once ``DONE``
                                         is set
``LEAK_COEF`` write while samples flow   one FIR output can use old and new taps;
                                         the order is free
core reset during a register transfer    see :doc:`specification`, resets
access in the first cycle after reset    taken (the fourth rising edge of ``clk``
                                         after ``rst_n`` rises, the fifth of
                                         ``reg_clk`` after ``reg_rst_n`` rises;
                                         one edge later when the rise meets the
                                         first edge)
=======================================  =============================================
