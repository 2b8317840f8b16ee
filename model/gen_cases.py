#!/usr/bin/env python3
# IM2 canceller vector generator

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import im2c_model  # noqa: E402
from im2c_model import (  # noqa: E402
    ADDR_ACC, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_CORR_CTRL, ADDR_CORR_STATUS,
    ADDR_ID, ADDR_LEAK, ADDR_MISR, ADDR_PARAM, ADDR_STATUS, BIST_END_NOMINAL, BIST_END_SLACK,
    CLK_NS, CORR_END_NOMINAL, GROUP_MACROS, REG_CLK_NS, REG_EFFECT, REG_END, REG_START_SLACK,
    TAPS, Im2cModel, addr_cfg, addr_coef, addr_gain, group_range, march_operations)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CANDIDATES = os.path.join(ROOT, "build", "model", "candidates")

FIRST_ACCESS = 13
RX_NOMINAL = 137.0 / 7.68
TX_NOMINAL = 137.0 / 30.72

# Core cycles after which the testbench clocks are back in the same phase
PHASE_REPEAT = (math.lcm(round(CLK_NS * 1000), round(REG_CLK_NS * 1000))
                // round(CLK_NS * 1000))


# Register words

def cfg_word(ref_sel=0, adapt=0, mu=0, delay=16):
    return ref_sel | adapt << 1 | mu << 4 | delay << 8


def corr_word(path, m, base, start=True):
    return int(start) | path << 4 | m << 8 | base << 16


def bist_word(group, start=True):
    return int(start) | group << 4


def coef_word(wi, wq):
    return (wi & 0xFFFF) | (wq & 0xFFFF) << 16


# Timing helpers

def access_span(count):
    """Cycles after the issue cycle by which count transfers from an idle port surely end."""
    return REG_START_SLACK + REG_END[2] * count


def quiet(cycle, count=1):
    """Window that the streams a write affects must keep clear of."""
    effect_hi = cycle + REG_START_SLACK + REG_END[2] * (count - 1) + REG_EFFECT[2]
    return (cycle + REG_EFFECT[0] - 140, effect_hi + 110)


def bist_quiet(cycle, group):
    """Windows around the start and the end of a group started from an idle port."""
    ops = march_operations(group_range(group))
    start_lo = cycle + REG_EFFECT[0]
    start_hi = cycle + REG_START_SLACK + REG_EFFECT[2]
    return [(start_lo - 140, start_hi + 115),
            (start_lo + ops - 140, start_hi + ops + BIST_END_SLACK + 110)]


def bist_end(cycle, group):
    ops = march_operations(group_range(group))
    return cycle + REG_START_SLACK + REG_EFFECT[2] + ops + BIST_END_SLACK


def outside(cycles, windows):
    return [c for c in cycles if not any(a <= c <= b for a, b in windows)]


def spaced(start, stop, pattern):
    cycles = []
    c, k = start, 0
    while c < stop:
        cycles.append(c)
        c += pattern[k % len(pattern)]
        k += 1
    return cycles


def paced(start, stop, period):
    """Cycles at a fractional period, as a sample stream sampled by the core clock."""
    cycles = []
    k = 0
    while True:
        c = start + int(k * period)
        if c >= stop:
            return cycles
        cycles.append(c)
        k += 1


def port_release(cycle, reg_cycles):
    """First core cycle after a port reset from which a new transfer can be taken."""
    return cycle + int(np.ceil((reg_cycles + 3) * REG_CLK_NS / CLK_NS)) + 1


# Status reads across the end of a run

STATUS_READS = 3


def clock_slip(cycles):
    """Shift in ns of the reg_clk edges against the core clock edges over a span of cycles."""
    period = round(REG_CLK_NS * 1000)
    slip = cycles * round(CLK_NS * 1000) % period
    return (slip - period if slip > period // 2 else slip) / 1000.0


# Core cycles over which reg_clk slips by no more than 1 ps against the core clock
PHASE_LOCK = min(range(1, PHASE_REPEAT), key=lambda n: abs(clock_slip(n)))


def bist_status_sweep(m, group, starts, steps, spacing, lead):
    """Start a group again and again from an idle port, each time with back-to-back
    BIST_STATUS reads from lead cycles before its nominal end.

    The start and the reads both cross on reg_clk edges, so against one group's end
    a read can only land on some cycles; a group of another length lands on others.
    The reads move one cycle later against the start over steps starts, and reg_clk
    slips against the core clock from one start to the next, so that the reads meet
    every phase of the two clocks."""
    ops = march_operations(group_range(group))
    origin = m.thread_idle() + 150
    for k in range(starts):
        begin = origin + spacing * k
        if begin < m.thread_idle():
            raise ValueError("%s: group %d starts %d cycles apart overlap"
                             % (m.name, group, spacing))
        m.write(begin, ADDR_BIST_CTRL, bist_word(group),
                note="group %d with BIST_STATUS reads across its end, start %d" % (group, k))
        first = begin + REG_START_SLACK + REG_EFFECT[1] + ops + BIST_END_NOMINAL - lead + k % steps
        for _ in range(STATUS_READS):
            m.read(first, ADDR_BIST_STATUS, mask=0)
        m.poll(first, ADDR_BIST_STATUS, 0, 1, 2000)
        m.read(first, ADDR_BIST_STATUS)
        m.write(first, ADDR_BIST_STATUS, 0x2)
    print("  %s: group %d started %d times, %d cycles apart, reg_clk slipping %.3f ns a start"
          % (m.name, group, starts, spacing, clock_slip(spacing)))


def corr_status_sweep(m, rng, runs, spacing, lead):
    """Correlator runs on path 0 with M = 4, each with back-to-back CORR_STATUS reads
    from lead cycles before the nominal end of the first run. The receive samples, and
    so the end, move one cycle later against the start and the reads from one run to
    the next."""
    samples = 16 * 16
    m.write(m.thread_idle(), ADDR_CORR_STATUS, 0x1E)
    origin = m.thread_idle() + 150
    for k in range(runs):
        begin = origin + spacing * k
        if begin < m.thread_idle():
            raise ValueError("%s: correlator runs %d cycles apart overlap" % (m.name, spacing))
        m.write(begin, ADDR_CORR_CTRL, corr_word(0, 4, max(10, TAPS + 2)),
                note="run on path 0 with CORR_STATUS reads across its end, step %d" % k)
        first_rx = begin + access_span(1) + 150
        for cyc in spaced(first_rx + k, first_rx + k + 16 * samples, (16,)):
            m.rx(cyc, 0, *rng.integers(-4000, 4000, 2).tolist())
        first = first_rx + 16 * (samples - 1) + CORR_END_NOMINAL - lead
        for _ in range(STATUS_READS):
            m.read(first, ADDR_CORR_STATUS, mask=0)
        m.poll(first, ADDR_CORR_STATUS, 0, 1, 2000)
        m.read(first, ADDR_CORR_STATUS)
        m.write(first, ADDR_CORR_STATUS, 0x2)


# Sample sources

def clip16(v):
    return int(max(-32768, min(32767, v)))


def full_scale(j, offset=0, switched=True):
    """Full-scale transmit sample of alternating sign, magnitude switched every 8 samples."""
    if switched and ((j + offset) // 8) % 2:
        return 0, 0
    return (8191, -8192) if j % 2 == 0 else (-8192, 8191)


def rx_sample(leak, noise):
    value = (leak or 0) + complex(noise[0], noise[1])
    return clip16(value.real), clip16(value.imag)


def gaussian_tx(rng, count, rms):
    i = np.clip(np.round(rng.normal(0, rms, count)), -8192, 8191).astype(int)
    q = np.clip(np.round(rng.normal(0, rms, count)), -8192, 8191).astype(int)
    return list(zip(i.tolist(), q.tolist()))


# Two-pass receive inputs
#
# The reference r(n) that tap 0 uses for sample n does not depend on the receive
# data, so a first pass with any receive data gives r(n) for every accepted sample
# and the second pass builds the receive data from it.

class Leakage:

    def __init__(self, trace):
        self.index = {p: {row["cycle"]: row["n"] for row in trace[p]} for p in trace}
        self.ref = {p: [row["r"] for row in trace[p]] for p in trace}

    def r(self, p, n):
        return self.ref[p][n] if 0 <= n < len(self.ref[p]) else 0

    def sample(self, p, cycle, channel, gain=1.0):
        """Channel output for the sample at cycle, or None if it is not accepted."""
        n = self.index[p].get(cycle)
        if n is None:
            return None
        value = sum(complex(*tap) * self.r(p, n - k) for k, tap in enumerate(channel))
        return value * gain / 32768.0


def two_pass(build, name):
    first = build(name, None)
    first.finish()
    leakage = Leakage(first.trace)
    second = build(name, leakage)
    second.finish()
    return second, leakage


# Output

def write_case(model, name, summary, folder=None):
    folder = folder or CASES
    os.makedirs(folder, exist_ok=True)
    lines = ["# Generated by model/gen_cases.py from the reference model; do not edit."]
    lines += ["# " + text for text in summary]
    lines += model.render()
    path = os.path.join(folder, name + ".vec")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {}
    for line in lines:
        fields = line.split()
        if len(fields) > 1 and fields[0] != "#":
            counts[fields[1]] = counts.get(fields[1], 0) + 1
    size = os.path.getsize(path)
    print("wrote %s: %d cycles, %d bytes, %s"
          % (os.path.relpath(path, ROOT), model.end_cycle, size,
             " ".join("%s=%d" % item for item in sorted(counts.items()))))
    return path


def residual(outputs, first, last):
    """Mean power of the input and output of accepted samples in a range of samples."""
    rows = outputs[first:last]
    before = np.mean([float(r[1]) ** 2 + float(r[2]) ** 2 for r in rows])
    after = np.mean([float(r[3]) ** 2 + float(r[4]) ** 2 for r in rows])
    return before, after


# Power virus

def power_virus(name, rx_spacing=16, tx_pattern=(4,), switched=True, seed=11):
    m = Im2cModel(name=name)
    rng = np.random.default_rng(seed)

    # Configure leakage taps of both signs, four adapting paths and the correlator
    h0 = [24000, -12000, 16000, -8000, 9000, -5000, 3000, -1500]
    h1 = [-20000, 14000, -11000, 9000, -6000, 4000, -2500, 1000]
    for t, h in enumerate((h0, h1)):
        for k in range(8):
            m.write(FIRST_ACCESS, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p, mu in enumerate((6, 7, 8, 6)):
        m.write(FIRST_ACCESS, addr_cfg(p), cfg_word(p % 2, 1, mu, 20 + 4 * p))
    # Keep the lag base at TAPS + 2 or above, so that the run starts at every tap count
    m.write(FIRST_ACCESS, ADDR_CORR_CTRL, corr_word(0, 6, max(12, TAPS + 2)))
    start = m.thread_idle() + 120

    # Drive both transmit paths and all four receive paths
    stop = 19300
    for j, c in enumerate(spaced(start, stop, tx_pattern)):
        m.tx(c, 0, *full_scale(j, 0, switched))
        m.tx(c, 1, *full_scale(j, 4, switched))
    states = [0, 0, 0, 0]
    last = start
    for n, c in enumerate(spaced(start + 2, stop, (rx_spacing,))):
        for p in range(4):
            i, q = rng.integers(-32768, 32768, 2).tolist()
            strobe = int(n >= 4 and n % 4 == p)
            if strobe:
                states[p] = (states[p] + 1) % 8
            m.rx(c, p, i, q, strobe, states[p])
        last = c

    # Read the status after the traffic
    m.read(last + 130, ADDR_CORR_STATUS)
    m.read(last + 130, ADDR_STATUS)
    m.finish()
    return m


def case_power_virus():
    m = power_virus("power_virus")
    summary = ["Power workload: both transmit paths at full scale every 4 cycles, the",
               "magnitude switched every 8 samples, four paths adapting with staggered",
               "gain switches, receive every 16 cycles, correlator on path 0 with M = 6."]
    write_case(m, "power_virus", summary)
    assert m.end_cycle <= 20000

    # Candidate patterns are kept out of the repository
    for label, kwargs in (("power_virus_rx17", {"rx_spacing": 17, "tx_pattern": (4, 4, 4, 5)}),
                          ("power_virus_flat", {"switched": False})):
        cand = power_virus(label, **kwargs)
        write_case(cand, label, ["Candidate power pattern %s." % label], CANDIDATES)


# Register map

def case_registers():
    m = Im2cModel(name="registers")
    c = FIRST_ACCESS

    # Read identification and reset values
    for addr in (ADDR_ID, ADDR_PARAM, ADDR_STATUS, ADDR_CORR_STATUS, ADDR_BIST_STATUS,
                 ADDR_CORR_CTRL, ADDR_BIST_CTRL):
        m.read(c, addr)
    for t in range(2):
        for k in range(8):
            m.read(c, ADDR_LEAK[t] + k)
    for p in range(4):
        m.read(c, addr_cfg(p))
        m.read(c, addr_gain(p))
        for k in range(TAPS):
            m.read(c, addr_coef(p, k))
    for macro in range(13):
        m.read(c, ADDR_MISR + macro)

    # Configure traffic that sets one status bit of each kind
    h = [20000, 6000, -3000, 1000, 0, 0, 0, 0]
    for t in range(2):
        for k in range(4):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p, ref_sel in enumerate((0, 0, 0, 1)):
        m.write(c, addr_cfg(p), cfg_word(ref_sel, 1, 8, 16))
    start = m.thread_idle() + 150
    rng = np.random.default_rng(21)
    tx_start = start + 400
    tx_cycles = spaced(tx_start, tx_start + 3200, (4,))
    for j, cyc in enumerate(tx_cycles):
        for t in range(2):
            m.tx(cyc, t, *gaussian_tx(rng, 1, 2000)[0])
    # TX_OVERRUN[1] from a transmit sample 2 cycles after an accepted one
    m.tx(tx_cycles[100] + 2, 1, 1000, 1000)

    # UNDERRUN[0] and SLIP[0]: path 0 starts before transmit
    # RX_OVERRUN[1]: one early sample on path 1
    # SLIP[2]: a gap of ten samples on path 2
    rx_cycles = spaced(start, tx_start + 3200, (16,))
    late = tx_start + 500
    for n, cyc in enumerate(rx_cycles):
        for p in range(4):
            if p and cyc < late:
                continue
            if p == 2 and 150 <= n < 160:
                continue
            i, q = rng.integers(-3000, 3000, 2).tolist()
            m.rx(cyc, p, i, q)
        if n == 120:
            m.rx(cyc + 8, 1, 1234, -1234)
    last = rx_cycles[-1]

    # Read STATUS and clear it in two steps
    c = last + 150
    m.read(c, ADDR_STATUS)
    m.write(c, ADDR_STATUS, 0x0050)
    m.read(c, ADDR_STATUS)
    m.write(c, ADDR_STATUS, 0xFFFFFFFF)
    m.read(c, ADDR_STATUS)

    # Write and read back every RW register
    for t in range(2):
        for k in range(8):
            value = (0x8001 + 0x1111 * k + 0x0404 * t) & 0xFFFF
            m.write(c, ADDR_LEAK[t] + k, 0xA5A50000 | value)
            m.read(c, ADDR_LEAK[t] + k)
    for p in range(4):
        for value in (0xFFFFFAFF, cfg_word(1, 0, 9, TAPS + 2), 0x5A5A0000 | cfg_word(0, 1, 3, 100)):
            m.write(c, addr_cfg(p), value)
            m.read(c, addr_cfg(p))
    for p in range(4):
        for k in range(TAPS):
            m.write(c, addr_coef(p, k), coef_word(0x8000 + 0x0123 * (p * TAPS + k),
                                                  0x7FFF - 0x0321 * (p * TAPS + k)))
        for k in range(TAPS):
            m.read(c, addr_coef(p, k))
    for value in (0xFFFFFFFE, corr_word(3, 12, 123, False), 0):
        m.write(c, ADDR_CORR_CTRL, value)
        m.read(c, ADDR_CORR_CTRL)
    for value in (0xFFFFFFFE, bist_word(4, False), 0):
        m.write(c, ADDR_BIST_CTRL, value)
        m.read(c, ADDR_BIST_CTRL)

    # Write read-only registers and check nothing moved
    for addr in (ADDR_ID, ADDR_PARAM, addr_gain(1), ADDR_MISR + 3):
        m.write(c, addr, 0xFFFFFFFF)
        m.read(c, addr)

    # Unmapped addresses read 0 and ignore writes
    unmapped = (0x0003, 0x00FF, 0x0108, 0x011F, 0x0128, 0x0202, 0x020F,
                addr_coef(0, TAPS), addr_coef(3, 15), 0x0302, 0x03FF, 0x0502,
                0x050F, ADDR_MISR + 13, 0x0600, 0x1000, 0x8000, 0xFFFF)
    for addr in unmapped:
        m.write(c, addr, 0xFFFFFFFF)
        m.read(c, addr)
    m.read(c, addr_coef(0, TAPS - 1))
    m.read(c, addr_coef(3, TAPS - 1))
    m.read(c, ADDR_LEAK[0] + 7)
    m.read(c, ADDR_LEAK[1] + 7)

    # Set and clear the REFUSED bits
    m.write(c, ADDR_CORR_CTRL, corr_word(0, 3, 20))
    m.read(c, ADDR_CORR_STATUS)
    m.write(c, ADDR_CORR_STATUS, 0xFFFFFFFF)
    m.read(c, ADDR_CORR_STATUS)
    m.write(c, ADDR_BIST_CTRL, bist_word(7))
    m.read(c, ADDR_BIST_STATUS)
    m.write(c, ADDR_BIST_STATUS, 0xFFFFFFFF)
    m.read(c, ADDR_BIST_STATUS)
    m.finish()
    summary = ["ID, PARAM, reset values, write and read-back of every RW register,",
               "read-only and unmapped addresses, and W1C of STATUS bits set by traffic."]
    write_case(m, "registers", summary)


# Core reset

def traffic(m, rng, start, stop, paths, strobes=None, tx_skip=()):
    for cyc in paced(start, stop, TX_NOMINAL):
        if not any(a <= cyc <= b for a, b in tx_skip):
            m.tx(cyc, 0, *gaussian_tx(rng, 1, 2500)[0])
            m.tx(cyc, 1, *gaussian_tx(rng, 1, 2500)[0])
    cycles = []
    for n, cyc in enumerate(spaced(start + 3, stop, (17,))):
        for p in paths:
            i, q = rng.integers(-4000, 4000, 2).tolist()
            strobe, state = (strobes or {}).get((p, n), (0, 0))
            m.rx(cyc, p, i, q, strobe, state)
        cycles.append(cyc)
    return cycles


# Core cycles from the issue of a read to a core reset that falls after the port has
# taken the request and before the acknowledge has crossed back
RESET_IN_WAIT = 14


def case_reset_core():
    # The testbench holds each request 10 reg_clk cycles after the acknowledge in
    # this run, so that the reset can fall while reg_ack is high
    m = Im2cModel(name="reset_core", hold_reg_cycles=10)
    rng = np.random.default_rng(31)
    c = FIRST_ACCESS

    # Configure everything away from its reset value
    for t, h in enumerate(([15000, -7000, 3000, 0, 0, 0, 0, 900],
                           [-15000, -9000, 4000, 0, 500, 0, 0, -400])):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p, ref_sel in enumerate((0, 1, 1, 0)):
        m.write(c, addr_cfg(p), cfg_word(ref_sel, 1, 7, 20 + p))
    m.write(c, ADDR_BIST_CTRL, bist_word(3, False))
    m.write(c, ADDR_CORR_CTRL, corr_word(1, 4, 30))
    start = m.thread_idle() + 150

    # Run traffic into the reset, with gain switches on paths 0 and 2
    length = 20
    reset_at = start + 2403
    after = reset_at + length + 3
    cycles = traffic(m, rng, start, reset_at + 700, (0, 1, 2),
                     strobes={(0, 40): (1, 5), (2, 60): (1, 2), (2, 90): (1, 6)},
                     tx_skip=[(after - 4, after + 4)])
    assert not any(reset_at - 2 <= cyc < reset_at for cyc in cycles)
    path3 = [cyc for cyc in cycles if cyc < reset_at - 400]
    for cyc in path3:
        m.rx(cyc, 3, *rng.integers(-4000, 4000, 2).tolist())

    # Issue a write of the reset value so that it is acknowledged when the reset starts
    m.write(reset_at - 30, addr_cfg(3), cfg_word(0, 0, 0, 16),
            note="write of the CFG reset value in flight across the core reset")
    m.core_reset(reset_at, length)

    # First cycle after the reset: a receive and a transmit sample and an access
    m.rx(after, 3, 1111, -2222)
    m.tx(after, 0, 4000, -3000)
    m.read(after, addr_cfg(3), note="access in the first cycle after the core reset")
    m.read(after, addr_cfg(0))
    for cyc in [x for x in cycles if x > after][2:]:
        if cyc > after + 400:
            m.rx(cyc, 3, *rng.integers(-4000, 4000, 2).tolist())
    stop = reset_at + 700

    # Every register is back at its reset value
    c = stop + 150
    for t in range(2):
        for k in range(8):
            m.read(c, ADDR_LEAK[t] + k)
    for p in range(4):
        m.read(c, addr_cfg(p))
        m.read(c, addr_gain(p))
        for k in range(TAPS):
            m.read(c, addr_coef(p, k))
    for addr in (ADDR_CORR_CTRL, ADDR_CORR_STATUS, ADDR_BIST_CTRL, ADDR_BIST_STATUS,
                 ADDR_STATUS):
        m.read(c, addr)

    # A second core reset falls while a read waits for its acknowledge: the request
    # waits through the reset and is carried out after it
    wait = m.thread_idle() + 150
    m.read(wait, ADDR_ID, note="read waiting for its acknowledge across a core reset")
    m.core_reset(wait + RESET_IN_WAIT, length)

    # Fill both half-band rings with nonzero samples, then reset the core again. The
    # SRAMs keep those samples, so the first references after the reset show whether
    # the windows start empty.
    h = [14000, 8000, -6000, 3000, -1500, 700, 0, 0]
    fill = m.thread_idle() + 150
    for t in range(2):
        for k in range(8):
            m.write(fill, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    fill = m.thread_idle() + 150
    stale_at = fill + 4 * 300 + 150
    for cyc in spaced(fill, stale_at - 150, (4,)):
        m.tx(cyc, 0, *gaussian_tx(rng, 1, 3000)[0])
        m.tx(cyc, 1, *gaussian_tx(rng, 1, 3000)[0])
    m.core_reset(stale_at, length)

    # Restart with fixed coefficients on one path for each transmit path
    c = stale_at + length + 150
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    weights = [(24000, -20000), (-16000, 12000), (9000, 15000), (-5000, -7000)]
    for p in range(2):
        m.write(c, addr_cfg(p), cfg_word(p, 0, 0, TAPS + 2))
        for k, (wi, wq) in enumerate(weights):
            m.write(c, addr_coef(p, k), coef_word(wi, wq))
    restart = m.thread_idle() + 150
    traffic(m, rng, restart, restart + 1500, (0, 1))

    # Cut a BIST start with a core reset pulse shorter than a clk period while the port
    # holds the request. The port raises the request again once the core has settled,
    # and the core must carry it out once, so BIST_STATUS shows no refused second start.
    pulse = max(m.thread_idle(), restart + 1500) + 200
    m.write(pulse, ADDR_BIST_CTRL, bist_word(0), core_pulse=True,
            note="group 0 start cut by a core reset pulse")
    m.poll(pulse, ADDR_BIST_STATUS, 0, 1, 2000)
    m.read(pulse, ADDR_BIST_STATUS, note="one start only, no refusal")
    m.finish()
    summary = ["Core reset alone for %d cycles at cycle %d in mid-traffic, with a correlator"
               % (length, reset_at),
               "run and a register write in flight, then samples and an access at cycle %d."
               % after,
               "A second core reset at cycle %d falls while a read waits for its acknowledge."
               % (wait + RESET_IN_WAIT),
               "A third at cycle %d leaves stale samples in the half-band SRAMs, and the" % stale_at,
               "references after it are filtered by fixed coefficients on paths 0 and 1.",
               "A core reset pulse shorter than a clk period at cycle %d cuts a BIST start" % pulse,
               "that the register port holds."]
    write_case(m, "reset_core", summary)


# Register-port reset

# Core cycles from the issue of a read to a port reset that falls after the core has
# taken the request and before it completes the read
CUT_AFTER_TAKE = 8


def case_reset_reg():
    m = Im2cModel(name="reset_reg")
    rng = np.random.default_rng(41)
    c = FIRST_ACCESS
    h = [12000, 9000, -5000, 2500, -1200, 600, 0, 0]
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p in range(4):
        m.write(c, addr_cfg(p), cfg_word(p >> 1, 1, 6, 18))
    start = m.thread_idle() + 150
    stop = start + 3000
    traffic(m, rng, start, stop, range(4),
                  strobes={(1, 50): (1, 3), (3, 70): (1, 1)})

    # Cut a write of an unchanged value with a port reset, then access at once
    cut = start + 1500
    reg_cycles = 4
    m.write(cut, ADDR_LEAK[0] + 3, h[3] & 0xFFFF,
            note="write of an unchanged value cut by the register-port reset")
    m.port_reset(cut + 6, reg_cycles)
    first = port_release(cut + 6, reg_cycles)
    m.read(first, ADDR_LEAK[0] + 3, note="access right after the register-port reset")
    for p in range(4):
        m.read(first, addr_cfg(p))

    # Configuration is kept
    c = stop + 150
    for t in range(2):
        for k in range(8):
            m.read(c, ADDR_LEAK[t] + k)
    for p in range(4):
        m.read(c, addr_cfg(p))
        m.read(c, addr_gain(p))
        for k in range(TAPS):
            m.read(c, addr_coef(p, k))
    m.read(c, ADDR_STATUS)

    # A second port reset cuts a read that the core has taken and not yet completed. The
    # core abandons it, gives no acknowledge, and the port takes the request again after
    # the reset.
    again = m.thread_idle() + 150
    m.port_reset(again + CUT_AFTER_TAKE, reg_cycles)
    m.read(again, ADDR_ID, note="read taken by the core and cut by the register-port reset")
    m.finish()
    summary = ["Register-port reset alone for %d reg_clk cycles at cycle %d, in mid-traffic"
               % (reg_cycles, cut + 6),
               "and in mid-handshake. The core keeps running with its configuration. A",
               "second port reset at cycle %d cuts a read that the core has taken."
               % (again + CUT_AFTER_TAKE)]
    write_case(m, "reset_reg", summary)


# Gain switch

GAIN_OF_STATE = (1.0, 0.7, 0.5, 0.35, 1.4, 0.25, 2.0, 0.8)


def gain_switch_build(name, leakage):
    m = Im2cModel(name=name)
    rng = np.random.default_rng(51)
    c = FIRST_ACCESS
    h = [16000, 8000, -4000, 2000, -1000, 0, 0, 0]
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p in range(4):
        m.write(c, addr_cfg(p), cfg_word(p & 1, 1, 6, 16))
    start = m.thread_idle() + 150
    count = 240
    stop = start + 17 * count + 100
    tx = gaussian_tx(rng, int((stop - start) / TX_NOMINAL) + 2, 2500)
    for j, cyc in enumerate(paced(start, stop, TX_NOMINAL)):
        m.tx(cyc, 0, *tx[j])
        m.tx(cyc, 1, tx[j][1], tx[j][0])

    # Path 0: to a state never saved, back, and again
    # Path 1: strobes naming the current state
    # Path 2: a strobe on the sample right after a switch
    # Path 3: a switch on every second sample
    strobes = {0: {60: 3, 120: 0, 180: 3},
               1: {50: 0, 100: 5, 140: 5},
               2: {70: 1, 71: 2, 130: 1},
               3: {n: (n // 2) % 2 for n in range(40, 200, 2)}}
    channel = {0: [(0, 0), (0, 0), (5000, 2500), (-2000, 1200), (900, -600)],
               1: [(0, 0), (0, 0), (0, 0), (-4000, 3000), (1500, 500)],
               2: [(0, 0), (6000, -1000), (-2500, -2500), (800, 0)],
               3: [(0, 0), (0, 0), (4500, 4500), (-1500, 0), (0, 700)]}
    rx_cycles = paced(start + 300, stop, RX_NOMINAL)[:count]
    state = [0, 0, 0, 0]
    for n, cyc in enumerate(rx_cycles):
        for p in range(4):
            noise = rng.normal(0, 40, 2)
            leak = leakage.sample(p, cyc, channel[p], GAIN_OF_STATE[state[p]]) if leakage else None
            i, q = rx_sample(leak, noise)
            target = strobes[p].get(n)
            m.rx(cyc, p, i, q, int(target is not None), target or 0)
            if target is not None:
                state[p] = target

    # Read back GAIN and COEF
    c = rx_cycles[-1] + 150
    for p in range(4):
        m.read(c, addr_gain(p))
        for k in range(TAPS):
            m.read(c, addr_coef(p, k))
    return m


def case_gain_switch():
    m, _ = two_pass(gain_switch_build, "gain_switch")
    for p in range(4):
        before, after = residual(m.outputs[p], 0, 40)
        late = residual(m.outputs[p], 200, 240)[1]
        print("  gain_switch path %d: input %.0f, output %.0f at the start, %.0f at the end"
              % (p, before, after, late))
    summary = ["Gain switches: a state never saved, a strobe naming the current state, a",
               "strobe during a switch and a switch on every second sample. The leakage",
               "gain follows the LNA state."]
    write_case(m, "gain_switch", summary)


# Overrun

def case_overrun():
    m = Im2cModel(name="overrun")
    rng = np.random.default_rng(61)
    c = FIRST_ACCESS
    h = [20000, -6000, 2000, 0, 0, 0, 0, 0]
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    m.write(c, addr_cfg(0), cfg_word(0, 1, 5, 16))
    m.write(c, addr_cfg(1), cfg_word(1, 1, 5, 16))
    start = m.thread_idle() + 150

    # Transmit path 0 at spacing 4 with runs at 3; transmit path 1 at 4
    tx0 = spaced(start, start + 1200, (4,)) + spaced(start + 1200, start + 1500, (4, 4, 3))
    tx0 += spaced(start + 1500, start + 1700, (3,)) + spaced(start + 1700, start + 4200, (4,))
    for cyc in tx0:
        m.tx(cyc, 0, *gaussian_tx(rng, 1, 3000)[0])
    for cyc in spaced(start, start + 4200, (4,)):
        m.tx(cyc, 1, *gaussian_tx(rng, 1, 3000)[0])

    # Path 0 at 16 with early samples at 15, one of them with a strobe
    # Path 1 at 15 for a while, so every second sample is early
    base = start + 500
    rx0 = []
    cyc = base
    for n in range(200):
        rx0.append((cyc, 0))
        if n % 10 == 5:
            rx0.append((cyc + 15, 1 if n == 45 else 0))
        cyc += 16
    for cyc, strobe in rx0:
        m.rx(cyc, 0, *rng.integers(-6000, 6000, 2).tolist(), strobe, 4 if strobe else 0)
    rx1 = spaced(base, base + 1000, (16,)) + spaced(base + 1000, base + 1600, (15,))
    rx1 += spaced(base + 1600, base + 3200, (16,))
    for cyc in rx1:
        m.rx(cyc, 1, *rng.integers(-6000, 6000, 2).tolist())

    # Read and clear STATUS
    c = max(rx0[-1][0], rx1[-1]) + 150
    m.read(c, ADDR_STATUS)
    m.write(c, ADDR_STATUS, 0xFFFFFFFF)
    m.read(c, ADDR_STATUS)
    m.read(c, addr_gain(0))
    m.finish()
    summary = ["Receive samples at spacing 15 and 16 and transmit samples at spacing 3",
               "and 4: early receive samples pass uncancelled, close transmit samples drop."]
    write_case(m, "overrun", summary)


# Coarse delay

def delay_build(name, leakage):
    m = Im2cModel(name=name)
    rng = np.random.default_rng(71)
    c = FIRST_ACCESS
    h = [14000, 9000, -4000, 2000, -1000, 500, 0, 0]
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    delays = (TAPS + 2, 250, 40, 20)
    for p, d in enumerate(delays):
        m.write(c, addr_cfg(p), cfg_word(p >> 1, 1, 6, d))
    start = m.thread_idle() + 150
    stop = start + 7600

    # Receive starts before transmit, transmit path 0 has a gap
    gap = (start + 3400, start + 3800)
    change = start + 5200
    change_quiet = quiet(change, 2)
    tx_cycles = [cyc for cyc in spaced(start + 600, stop, (4,))]
    tx0 = gaussian_tx(rng, len(tx_cycles), 2500)
    tx1 = gaussian_tx(rng, len(tx_cycles), 2500)
    for j, cyc in enumerate(tx_cycles):
        if not (gap[0] <= cyc <= gap[1]) and not (change_quiet[0] - 40 <= cyc <= change_quiet[1]):
            m.tx(cyc, 0, *tx0[j])
        if not (change_quiet[0] - 40 <= cyc <= change_quiet[1]):
            m.tx(cyc, 1, *tx1[j])
    # Offset the receive stream so that each history read falls on the edge of a
    # history write, which the read must not yet count
    channel = [(0, 0), (0, 0), (6000, -3000), (-2000, 1500), (800, 0)]
    rx_cycles = outside(spaced(start + 3, stop, (16,)), [change_quiet])
    for cyc in rx_cycles:
        for p in range(4):
            noise = rng.normal(0, 30, 2)
            leak = leakage.sample(p, cyc, channel) if leakage else None
            m.rx(cyc, p, *rx_sample(leak, noise))

    # Change D of path 2 and REF_SEL of path 3 in a gap of every stream
    m.write(change, addr_cfg(2), cfg_word(1, 1, 6, 100),
            note="D of path 2 from 40 to 100")
    m.write(change, addr_cfg(3), cfg_word(0, 1, 6, 20),
            note="path 3 to transmit path 0")
    c = rx_cycles[-1] + 150
    m.read(c, ADDR_STATUS)
    for p in range(4):
        m.read(c, addr_cfg(p))
    return m


def case_delay():
    m, _ = two_pass(delay_build, "delay")
    for p in range(4):
        count = len(m.outputs[p])
        before, after = residual(m.outputs[p], count - 60, count)
        print("  delay path %d: input %.0f, output %.0f over the last 60 samples" % (p, before, after))
    summary = ["Coarse delays D = %d and 250, receive before transmit, a transmit gap," % (TAPS + 2),
               "and CFG writes that change D and REF_SEL."]
    write_case(m, "delay", summary)


# Coefficient limits

def case_coef_limits():
    m = Im2cModel(name="coef_limits")
    c = FIRST_ACCESS

    # Steady positive reference on transmit path 0 and negative on path 1
    for k in range(2):
        m.write(c, ADDR_LEAK[0] + k, 16384)
        m.write(c, ADDR_LEAK[1] + k, -16384 & 0xFFFF)
    for p, (ref_sel, mu) in enumerate(((0, 0), (0, 1), (1, 0), (1, 2))):
        m.write(c, addr_cfg(p), cfg_word(ref_sel, 1, mu, 16))
    inputs = ((32767, -32768), (-32768, 32767), (32767, 32767), (-32768, -32768))
    start = m.thread_idle() + 150

    # Two bursts of traffic with read-back between and after
    for burst in range(2):
        stop = start + 3000
        for cyc in spaced(start, stop, (4,)):
            m.tx(cyc, 0, 3000, 0)
            m.tx(cyc, 1, 0, 3000)
        for cyc in spaced(start + 600, stop, (16,)):
            for p in range(4):
                m.rx(cyc, p, *inputs[p])
        c = stop + 150
        for p in range(4):
            for k in range(TAPS):
                m.read(c, addr_coef(p, k))
        start = c + access_span(4 * TAPS) + 150

    # A third burst at full scale. A third leakage tap makes each FIR clip, high on path 0
    # and low on path 1, and two transmit samples of zero in every sixteen dip the
    # clipped output, so that the first half-band filter clips too. With the coefficients at
    # their limits, the estimates clip high and low.
    m.write(start, ADDR_LEAK[0] + 2, 16384)
    m.write(start, ADDR_LEAK[1] + 2, -16384 & 0xFFFF)
    start = m.thread_idle() + 150
    stop = start + 3000
    for j, cyc in enumerate(spaced(start, stop, (4,))):
        sample = (0, 0) if j % 16 >= 14 else (-8192, -8192)
        m.tx(cyc, 0, *sample)
        m.tx(cyc, 1, *sample)
    for cyc in spaced(start + 600, stop, (16,)):
        for p in range(4):
            m.rx(cyc, p, *inputs[p])
    c = stop + 150
    for p in range(4):
        for k in range(TAPS):
            m.read(c, addr_coef(p, k))

    # A fourth burst passes the references to rxout without clipping the estimates:
    # adaptation is off, each receive path has one fixed tap of (32767, 16384) and a
    # receive input of zero. Pulses of ten full-scale transmit samples in every 32 make
    # both half-band filters clip, high on transmit path 0 and low on path 1, so a clipped
    # reference that is one step off changes the output word. In the third burst the
    # estimates clip as well, and such a step does not reach rxout.
    start = c + access_span(4 * TAPS) + 150
    for p, (ref_sel, tap) in enumerate(((0, 0), (1, 1), (1, 5), (0, 7))):
        m.write(start, addr_cfg(p), cfg_word(ref_sel, 0, 0, 16))
        for k in range(TAPS):
            m.write(start, addr_coef(p, k), coef_word(32767, 16384) if k == tap else 0)
    start = m.thread_idle() + 150
    stop = start + 3000
    for j, cyc in enumerate(spaced(start, stop, (4,))):
        sample = (-8192, -8192) if j % 32 < 10 else (0, 0)
        m.tx(cyc, 0, *sample)
        m.tx(cyc, 1, *sample)
    for cyc in spaced(start + 600, stop, (16,)):
        for p in range(4):
            m.rx(cyc, p, 0, 0)
    m.finish()
    summary = ["Coefficients driven to +32767 and -32768 by steady references and full-scale",
               "DC inputs, read back after two bursts. A third burst at full scale makes the",
               "leakage FIRs, the first half-band filter and the LMS estimates clip both ways.",
               "A fourth, of full-scale pulses with fixed taps and no adaptation, makes both",
               "half-band filters clip both ways and passes the references to rxout unclipped."]
    write_case(m, "coef_limits", summary)


# Correlator

CORR_LAG = 45
CORR_BASE = 12
CORR_M = 4

# Runs with CORR_STATUS reads across the end. They lie whole multiples of PHASE_LOCK
# apart, so that their reads cross with the same delay and only the end moves.
CORR_SWEEP_RUNS = 14
CORR_SWEEP_SPACING = 2 * PHASE_LOCK


def correlator_build(name, leakage):
    m = Im2cModel(name=name)
    rng = np.random.default_rng(81)
    c = FIRST_ACCESS
    h = [16000, -16000, 8000, -8000, 0, 0, 0, 0]
    for k in range(8):
        m.write(c, ADDR_LEAK[0] + k, h[k] & 0xFFFF)
    m.write(c, addr_cfg(0), cfg_word(0, 0, 0, 16))

    # Refused starts while idle
    for label, fields in (("M = 3", (0, 3, 20)), ("M = 13", (0, 13, 20)),
                          ("B = %d" % (TAPS + 1), (0, 4, TAPS + 1)), ("B = 124", (0, 4, 124))):
        m.write(c, ADDR_CORR_CTRL, corr_word(*fields), note="start refused, " + label)
        m.read(c, ADDR_CORR_STATUS)
        m.write(c, ADDR_CORR_STATUS, 1 << 3)
        m.read(c, ADDR_CORR_STATUS)

    # Start a run on path 0 before its receive samples
    begin = m.thread_idle()
    m.write(begin, ADDR_CORR_CTRL, corr_word(0, CORR_M, CORR_BASE))
    start = begin + access_span(1) + 150
    samples = 16 * (1 << CORR_M)
    rx_cycles = spaced(start + 200, start + 200 + 16 * (samples + 4), (16,))
    tx_cycles = spaced(start - 150, rx_cycles[-1] + 64, (4,))
    for j, cyc in enumerate(tx_cycles):
        m.tx(cyc, 0, *gaussian_tx(rng, 1, 2800)[0])
    scale = 3.0
    for cyc in rx_cycles:
        noise = rng.normal(0, 300, 2)
        value = 0
        if leakage is not None:
            n = leakage.index[0][cyc]
            value = scale * leakage.r(0, n - (CORR_LAG - 16))
        m.rx(cyc, 0, clip16(value + noise[0]), clip16(-0.5 * value + noise[1]))

    # Refused start and ACC read while busy
    mid = rx_cycles[samples // 2]
    m.write(mid, ADDR_CORR_CTRL, corr_word(0, CORR_M, CORR_BASE), note="start refused, busy")
    m.read(mid, ADDR_CORR_STATUS)
    m.read(mid, ADDR_ACC + 2 * (CORR_LAG - CORR_BASE), note="ACC read during the run")
    m.read(mid, ADDR_CORR_STATUS)
    m.write(mid, ADDR_CORR_STATUS, 0x18)
    m.read(mid, ADDR_CORR_STATUS)

    # Wait for DONE and read every accumulator
    done = rx_cycles[samples - 1] + 30
    m.poll(done, ADDR_CORR_STATUS, 0, 1, 2000, note="wait for the run to end")
    m.read(done, ADDR_CORR_STATUS)
    for i in range(256):
        m.read(done, ADDR_ACC + i)
    m.write(done, ADDR_CORR_STATUS, 0x2)
    m.read(done, ADDR_CORR_STATUS)

    # Run again at full scale, where a group's sum comes closest to 2^30
    c = m.thread_idle() + 150
    m.write(c, ADDR_LEAK[1], 32767)
    m.write(c, addr_cfg(2), cfg_word(1, 0, 0, 16))
    fill = m.thread_idle() + 150
    full_rx = spaced(fill + 4400, fill + 4400 + 16 * (16 * 16 + 4), (16,))
    for cyc in spaced(fill, full_rx[-1] + 64, (4,)):
        m.tx(cyc, 1, -8192, -8192)
    begin = full_rx[0] - 150 - access_span(1)
    m.write(begin, ADDR_CORR_CTRL, corr_word(2, 4, CORR_BASE), note="full-scale run")
    for cyc in full_rx:
        m.rx(cyc, 2, 32767, -32768)
    done = full_rx[16 * 16 - 1] + 30
    m.poll(done, ADDR_CORR_STATUS, 0, 1, 2000, note="wait for the full-scale run")
    for i in range(256):
        m.read(done, ADDR_ACC + i)

    # Run on path 3 over a random reference and random input, with both words of one
    # lag of every group read back
    fill = m.thread_idle() + 150
    path3_rx = spaced(fill + 600, fill + 600 + 16 * (16 * 16 + 4), (16,))
    for cyc in spaced(fill, path3_rx[-1] + 64, (4,)):
        m.tx(cyc, 0, *gaussian_tx(rng, 1, 2800)[0])
    begin = path3_rx[0] - 150 - access_span(1)
    m.write(begin, ADDR_CORR_CTRL, corr_word(3, 4, CORR_BASE), note="run on path 3")
    for cyc in path3_rx:
        m.rx(cyc, 3, *rng.integers(-20000, 20000, 2).tolist())
    done = path3_rx[16 * 16 - 1] + 30
    m.poll(done, ADDR_CORR_STATUS, 0, 1, 2000, note="wait for the run on path 3")
    for g in range(16):
        m.read(done, ADDR_ACC + 16 * g + (g % 8) * 2)
        m.read(done, ADDR_ACC + 16 * g + (g % 8) * 2 + 1)
    corr_status_sweep(m, rng, CORR_SWEEP_RUNS, CORR_SWEEP_SPACING, 29)
    return m


def case_correlator():
    m, _ = two_pass(correlator_build, "correlator")
    assert len(m.corr_log) == 3 + CORR_SWEEP_RUNS
    full = m.corr_log[1]["acc"]
    largest = max(abs(v) for v in full)
    print("  correlator: full-scale run, largest |ACC| = %d (2^30 = %d)" % (largest, 1 << 30))
    assert largest > 0.99 * (1 << 30)
    acc = m.corr_log[0]["acc"]
    power = [acc[2 * k] ** 2 + acc[2 * k + 1] ** 2 for k in range(128)]
    peak = int(np.argmax(power))
    print("  correlator: peak at lag %d (expected %d), ACC[%d] = %d"
          % (CORR_BASE + peak, CORR_LAG, 2 * peak, acc[2 * peak]))
    assert CORR_BASE + peak == CORR_LAG
    print("  correlator: %d runs with CORR_STATUS reads across the end, %d cycles apart,"
          " reg_clk slipping %.3f ns a run"
          % (CORR_SWEEP_RUNS, CORR_SWEEP_SPACING, clock_slip(CORR_SWEEP_SPACING)))
    summary = ["Correlator run on path 0 with M = %d and B = %d over leakage at lag %d,"
               % (CORR_M, CORR_BASE, CORR_LAG),
               "refused starts, ACC read while busy, and read-back of all 256 words,",
               "then a run on path 2 at full scale, where a group's sum comes closest to 2^30,",
               "and a run on path 3 over random data with a lag of every group read back.",
               "Then %d runs on path 0 with CORR_STATUS read back to back across the end,"
               % CORR_SWEEP_RUNS,
               "the end one cycle later against the reads in each run."]
    write_case(m, "correlator", summary)


# BIST of the transmit groups

def case_bist_tx():
    m = Im2cModel(name="bist_tx")
    rng = np.random.default_rng(91)
    c = FIRST_ACCESS
    h = [15000, 7000, -3000, 1000, 0, 0, 0, 0]
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p in range(4):
        m.write(c, addr_cfg(p), cfg_word(p & 1, 1, 6, 20))
    start = m.thread_idle() + 150

    # Plan both groups on an idle port
    group0 = start + 1500
    group1 = group0 + 2200
    stop = group1 + 2500
    quiet_tx = {0: bist_quiet(group0, 0), 1: bist_quiet(group1, 1)}
    tx_cycles = spaced(start, stop, (4,))
    for t in range(2):
        samples = gaussian_tx(rng, len(tx_cycles), 2500)
        for j, cyc in enumerate(outside(tx_cycles, quiet_tx[t])):
            m.tx(cyc, t, *samples[j])
    for cyc in spaced(start + 300, stop, (16,)):
        for p in range(4):
            m.rx(cyc, p, *rng.integers(-3000, 3000, 2).tolist())

    for group, begin in ((0, group0), (1, group1)):
        m.write(begin, ADDR_BIST_CTRL, bist_word(group))
        m.read(begin, ADDR_BIST_STATUS)
        m.poll(begin, ADDR_BIST_STATUS, 0, 1, 2000, note="wait for group %d" % group)
        m.read(begin, ADDR_BIST_STATUS)
        for macro in range(13):
            m.read(begin, ADDR_MISR + macro)
        m.write(begin, ADDR_BIST_STATUS, 0x2)
        m.read(begin, ADDR_BIST_STATUS)
    c = stop + 150
    m.read(c, ADDR_STATUS)
    m.write(c, ADDR_STATUS, 0xFFFFFFFF)

    # Sweep a transmit grid over the release of each group, four starts per group. The
    # first cycle after a release must take a sample. Its place against the grid is set
    # by the register crossing, which repeats exactly when the starts lie a whole phase
    # period of the two clocks apart, so the grid moves one cycle per start and one of
    # the four starts puts a sample on that cycle.
    sweep = m.thread_idle() + 150
    span = march_operations(group_range(1)) + BIST_END_SLACK + 300
    for k in range(4):
        for group in (1, 0):
            begin = sweep + PHASE_REPEAT * k + PHASE_REPEAT // 2 * (1 - group)
            for cyc in spaced(begin + 300 + k, begin + span, (4,)):
                m.tx(cyc, group, *gaussian_tx(rng, 1, 2500)[0], across_release=True)
            m.write(begin, ADDR_BIST_CTRL, bist_word(group),
                    note="group %d over a transmit grid at offset %d" % (group, k))
            m.poll(begin, ADDR_BIST_STATUS, 0, 1, 2000)
            m.write(begin, ADDR_BIST_STATUS, 0x2)
            m.read(begin + span + 150, ADDR_STATUS, note="no transmit overrun at the release")
            m.write(begin + span + 150, ADDR_STATUS, 0xFFFFFFFF)

    # Status reads across the end of group 0, the middle read of each three on the end
    # halfway through the steps
    sweep_starts = 40
    bist_status_sweep(m, 0, sweep_starts, 8, 1233, 52)
    m.finish()
    for entry in m.bist_log[:-sweep_starts]:
        print("  bist_tx group %d: %s" % (entry["group"], " ".join(
            "MISR[%d]=%08x" % item for item in entry["misr"].items())))
    summary = ["BIST groups 0 and 1 with traffic running. The held transmit path drops its",
               "samples, and the histories that select it reload afterwards. Each group then",
               "runs four times over a transmit grid stepped by one cycle, so that one",
               "sample falls on the first cycle after the release. Group 0 then runs %d"
               % sweep_starts,
               "times more with BIST_STATUS read back to back across its end."]
    write_case(m, "bist_tx", summary)


# BIST of the receive groups

def case_bist_rx():
    m = Im2cModel(name="bist_rx")
    rng = np.random.default_rng(101)
    c = FIRST_ACCESS
    h = [15000, 7000, -3000, 1000, 0, 0, 0, 0]
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p in range(4):
        m.write(c, addr_cfg(p), cfg_word(p & 1, 1, 6, 20))
    start = m.thread_idle() + 150

    # Plan the correlator run and the groups. No group runs beside the correlator.
    corr_start = start + 400
    samples = 16 * (1 << 4)
    refuse_corr = corr_start + 500
    corr_end = corr_start + 250 + 16 * samples
    group3 = corr_end + 600
    group2 = bist_end(group3, 3) + 800
    group4 = bist_end(group2, 2) + 800
    stop = bist_end(group4, 4) + 600

    quiet_rx = {0: [quiet(corr_start)] + bist_quiet(group2, 2),
                1: bist_quiet(group2, 2),
                2: bist_quiet(group3, 3),
                3: bist_quiet(group3, 3)}
    quiet_tx = bist_quiet(group2, 2)[1:] + bist_quiet(group3, 3)[1:]
    tx_cycles = outside(spaced(start, stop, (4,)), [(a - 40, b) for a, b in quiet_tx])
    for cyc in tx_cycles:
        for t in range(2):
            m.tx(cyc, t, *gaussian_tx(rng, 1, 2500)[0])
    for cyc in spaced(start + 100, stop, (16,)):
        for p in range(4):
            if not any(a <= cyc <= b for a, b in quiet_rx[p]):
                m.rx(cyc, p, *rng.integers(-3000, 3000, 2).tolist())

    # Correlator on path 0, then a start of every group refused by it, including
    # those whose macros the run does not use
    m.write(corr_start, ADDR_CORR_CTRL, corr_word(0, 4, 12))
    for group in range(5):
        m.write(refuse_corr, ADDR_BIST_CTRL, bist_word(group),
                note="group %d refused while the correlator runs on path 0" % group)
        m.read(refuse_corr, ADDR_BIST_STATUS)
        m.write(refuse_corr, ADDR_BIST_STATUS, 1 << 2)
    m.poll(refuse_corr, ADDR_CORR_STATUS, 0, 1, 6000, note="wait for the correlator run")
    m.read(refuse_corr, ADDR_CORR_STATUS)
    m.write(refuse_corr, ADDR_CORR_STATUS, 0x1E)

    # STATUS is cleared before each receive group and read once the paths it held have
    # taken samples again. A held path sets no status bit, and its group clears the read
    # pointer's valid flag, so the first history read after the release sets no SLIP
    # (specification, Reference history). The other two paths lose their references
    # while both transmit paths are quiet around the group and do slip.
    m.write(group3 - 300, ADDR_STATUS, 0xFFFF)

    # Group 3, with a correlator start on a path that it does not hold refused
    m.write(group3, ADDR_BIST_CTRL, bist_word(3))
    busy3 = group3 + 300
    m.write(busy3, ADDR_CORR_CTRL, corr_word(0, 4, 12), note="correlator refused, group 3 runs")
    m.read(busy3, ADDR_CORR_STATUS)
    m.read(busy3, ADDR_BIST_STATUS)
    m.poll(busy3, ADDR_BIST_STATUS, 0, 1, 4000, note="wait for group 3")
    m.read(busy3, ADDR_BIST_STATUS)
    for macro in GROUP_MACROS[3]:
        m.read(busy3, ADDR_MISR + macro)
    m.write(busy3, ADDR_BIST_STATUS, 0x2)
    m.write(busy3, ADDR_CORR_STATUS, 0x1E)
    after3 = bist_end(group3, 3) + 550
    m.read(after3, ADDR_STATUS, note="STATUS after group 3 and the restart of paths 2 and 3")
    m.write(after3, ADDR_STATUS, 0xFFFF)

    # Group 2, with correlator and BIST starts refused while it runs
    m.write(group2, ADDR_BIST_CTRL, bist_word(2))
    m.write(group2 + 300, ADDR_CORR_CTRL, corr_word(1, 4, 12), note="correlator refused, path 1 held")
    busy2 = group2 + 300
    m.read(busy2, ADDR_CORR_STATUS)
    m.write(busy2, ADDR_BIST_CTRL, bist_word(4), note="group 4 refused, group 2 runs")
    m.read(busy2, ADDR_BIST_STATUS)
    m.poll(busy2, ADDR_BIST_STATUS, 0, 1, 4000, note="wait for group 2")
    m.read(busy2, ADDR_BIST_STATUS)
    for macro in GROUP_MACROS[2]:
        m.read(busy2, ADDR_MISR + macro)
    m.write(busy2, ADDR_BIST_STATUS, 0x6)
    m.write(busy2, ADDR_CORR_STATUS, 0x1E)
    after2 = bist_end(group2, 2) + 550
    m.read(after2, ADDR_STATUS, note="STATUS after group 2 and the restart of paths 0 and 1")
    m.write(after2, ADDR_STATUS, 0xFFFF)

    # Group 4, with a correlator start refused and an ACC read not served
    m.write(group4, ADDR_BIST_CTRL, bist_word(4))
    busy4 = group4 + 300
    m.write(busy4, ADDR_CORR_CTRL, corr_word(3, 4, 12), note="correlator refused, group 4")
    m.read(busy4, ADDR_ACC + 7, note="ACC read while group 4 runs")
    m.read(busy4, ADDR_CORR_STATUS)
    m.poll(busy4, ADDR_BIST_STATUS, 0, 1, 4000, note="wait for group 4")
    m.read(busy4, ADDR_BIST_STATUS)
    m.read(busy4, ADDR_MISR + 12)
    m.read(busy4, ADDR_ACC + 7, note="March C- leaves every accumulator word at 0")
    m.write(busy4, ADDR_BIST_STATUS, 0x2)
    m.write(busy4, ADDR_BIST_CTRL, bist_word(5), note="group 5 refused")
    m.read(busy4, ADDR_BIST_STATUS)
    m.read(busy4, ADDR_BIST_CTRL)
    for macro in range(13):
        m.read(busy4, ADDR_MISR + macro)
    m.read(stop + 150, ADDR_STATUS)

    # Status reads across the end of group 4, which reach the cycles that group 0 in
    # bist_tx cannot
    sweep_starts = 30
    bist_status_sweep(m, 4, sweep_starts, 6, 3173, 52)
    m.finish()
    for entry in m.bist_log[:-sweep_starts]:
        print("  bist_rx group %d: %s" % (entry["group"], " ".join(
            "MISR[%d]=%08x" % item for item in entry["misr"].items())))
    summary = ["BIST groups 2, 3 and 4 with traffic running, the correlator and BIST",
               "refusing each other in both orders whatever macros they use, and group 5",
               "refused. Group 4 then runs %d times with BIST_STATUS read back to back"
               % sweep_starts,
               "across its end."]
    write_case(m, "bist_rx", summary)


# Cancellation

CANCEL_DELAY = 20
CANCEL_MU = 5
CANCEL_COUNT = 640
CANCEL_CHANNELS = {0: [(0, 0), (0, 0), (7000, 3500), (-2600, 1800), (1200, -900)],
                   1: [(0, 0), (0, 0), (0, 0), (-5200, -2400), (2100, 1500), (-600, 0)],
                   2: [(0, 0), (4800, -5200), (-1800, 900), (700, 400)],
                   3: [(0, 0), (0, 0), (0, 0), (0, 0), (6200, 2000), (-2400, -1100)]}


def cancel_build(name, leakage):
    m = Im2cModel(name=name)
    rng = np.random.default_rng(111)
    c = FIRST_ACCESS
    h = [14000, 9000, -4000, 2000, -1000, 500, -250, 100]
    for t in range(2):
        for k in range(8):
            m.write(c, ADDR_LEAK[t] + k, h[k] & 0xFFFF)
    for p in range(4):
        m.write(c, addr_cfg(p), cfg_word(p >> 1, 1, CANCEL_MU, CANCEL_DELAY))
    start = m.thread_idle() + 150
    count = CANCEL_COUNT
    stop = start + 300 + int(count * RX_NOMINAL) + 40
    tx_cycles = paced(start, stop, TX_NOMINAL)
    tx = [gaussian_tx(rng, len(tx_cycles), 2500), gaussian_tx(rng, len(tx_cycles), 2000)]
    for j, cyc in enumerate(tx_cycles):
        m.tx(cyc, 0, *tx[0][j])
        m.tx(cyc, 1, *tx[1][j])
    for cyc in paced(start + 300, stop, RX_NOMINAL)[:count]:
        for p in range(4):
            noise = rng.normal(0, 25, 2)
            leak = leakage.sample(p, cyc, CANCEL_CHANNELS[p]) if leakage else None
            m.rx(cyc, p, *rx_sample(leak, noise))
    return m


def case_cancel():
    m, _ = two_pass(cancel_build, "cancel")
    floor = 2 * 25.0 ** 2
    for p in range(4):
        before, _ = residual(m.outputs[p], 0, 100)
        _, after = residual(m.outputs[p], CANCEL_COUNT - 100, CANCEL_COUNT)
        print("  cancel path %d: residual power %.0f before, %.0f after adaptation (%.1f dB),"
              " random signal %.0f" % (p, before, after, 10 * np.log10(before / after), floor))
    summary = ["Leakage of the selected reference through a short complex channel at",
               "coarse delay %d plus a small random signal; every path adapts and the"
               % CANCEL_DELAY,
               "residual falls."]
    write_case(m, "cancel", summary)


CASE_LIST = (case_power_virus, case_registers, case_reset_core, case_reset_reg,
             case_gain_switch, case_overrun, case_delay, case_coef_limits,
             case_correlator, case_bist_tx, case_bist_rx, case_cancel)


def main(args):
    global TAPS, CASES, CANDIDATES
    parser = argparse.ArgumentParser(description="Write the testbench vector files from the model.")
    parser.add_argument("names", nargs="*", help="runs to write, every run when none is named")
    parser.add_argument("--taps", type=int, default=TAPS, help="LMS taps, 8 to 12")
    parser.add_argument("--out", help="folder for the vector files instead of tests/cases")
    options = parser.parse_args(args)

    # Keep tests/cases at the default tap count
    if options.taps != TAPS:
        if not 8 <= options.taps <= 12:
            parser.error("--taps must lie from 8 to 12")
        if not options.out:
            parser.error("--taps %d needs --out, because tests/cases holds the vectors of TAPS = %d"
                         % (options.taps, TAPS))
        TAPS = options.taps
        im2c_model.TAPS = options.taps
    if options.out:
        CASES = os.path.abspath(options.out)
        CANDIDATES = os.path.join(CASES, "candidates")

    for case in CASE_LIST:
        label = case.__name__[5:]
        if options.names and label not in options.names:
            continue
        print("generating %s at TAPS = %d" % (label, TAPS))
        case()


if __name__ == "__main__":
    main(sys.argv[1:])
