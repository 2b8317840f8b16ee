Sign-off run of run 24
======================

The full ``signoff run signoff/im2c.toml -j 6`` was made on run 24's routed
layout (flow of commit f58e6a7, checked out at commit 42ef2f9, with the
extra DRC rules) and ended in 2 hours 45 minutes::

  SIGNOFF OPEN im2c (not signed off): 21 passed; open: routing, antenna, drc,
  lvs, slack, clocks, electrical, sdc, record; not applicable: frozen, rebuilt,
  levels, faults

Every failed item was on the pending list of that commit, so nothing failed
outright. The DRC took 2 hours 23 minutes, most of it in two of the six
extra-rule parts, which run on one thread each.

===========  ======  ======  =======  ==================================================
check        status  items   time     what failed
===========  ======  ======  =======  ==================================================
lock         pass    2/2     0 s
design       pass    14/14   2 s
size         pass    2/2     29 s
bench        pass    16/16   41 s
placement    pass    3/3     106 s
coverage     pass    3/3     108 s      lines 99.9%, branches 99.7%
structure    pass    6/6     111 s
antenna      open    0/1     193 s    297 nets, worst ratio 443 on Metal3
grid         pass    7/7     206 s
equiv        pass    6/6     249 s
crossings    pass    10/10   270 s
parasitics   pass    3/3     501 s
electrical   open    9/28    503 s    1,972 slew and 495 capacitance pins, slow corner
corners      pass    15/15   507 s
slack        open    37/60   507 s    setup -7.27 ns, hold -2.51 / -1.17 ns, recovery
                                      -0.92 ns, output hold -0.058 ns
power        pass    4/4     798 s    158.8 mW over the bench workload
macros       pass    15/15   1068 s
exceptions   pass    3/3     1068 s
constrained  pass    26/26   1069 s
clocks       open    19/24   1069 s   port skew 0.551 ns, one clock pin slew of 263 ps
sdc          open    26/30   1070 s   scan ports with a zero budget in func and mbist
routing      open    4/12    1274 s   919 router markers, 101 shorts
rtl          pass    7/7     1318 s
gatesim      pass    24/24   1325 s
lvs          open    11/12   1339 s   one VDD-VSS short
ir           pass    2/2     1425 s   0.92% (11.0 mV)
mutants      pass    2/2     1625 s   100% of all and of control mutants
drc          open    3/8     8567 s   55 markers: M4.b 23, M4.e 13, M5.b 9, V4.b 8,
                                      M5.e 2; the extra rules gave none
goals        pass    6/6     0 s
record       open    0/1     0 s      runs/signoff.csv has no row yet
levels       n/a                      no hardened block
faults       n/a                      no fault listed
frozen       n/a                      nothing frozen
rebuilt      n/a                      no rebuilt view
===========  ======  ======  =======  ==================================================

The DRC markers all lie over rows A and B (x from 1,365 to 2,273 um), where
the router left its shorts to the SRAM supply pins. The wells, the front end
and the seam between rows A and B are clean. The record check needs one run
with ``--record``, whose row is then committed.
