# IM2 canceller reference model

import heapq
import math

TAPS = 8

CLK_NS = 7.299
REG_CLK_NS = 20.0

C1 = (185, 0, -1773, 0, 9780, 16384, 9780, 0, -1773, 0, 185)
C2 = (43, 0, -300, 0, 992, 0, -2697, 0, 10154, 16384, 10154, 0, -2697,
      0, 992, 0, -300, 0, 43)

ID_VALUE = 0x494D3243

ADDR_ID = 0x0000
ADDR_PARAM = 0x0001
ADDR_STATUS = 0x0002
ADDR_LEAK = (0x0100, 0x0120)
ADDR_CORR_CTRL = 0x0300
ADDR_CORR_STATUS = 0x0301
ADDR_ACC = 0x0400
ADDR_BIST_CTRL = 0x0500
ADDR_BIST_STATUS = 0x0501
ADDR_MISR = 0x0510


def addr_cfg(p):
    return 0x0200 + 0x40 * p


def addr_gain(p):
    return 0x0201 + 0x40 * p


def addr_coef(p, k):
    return 0x0210 + 0x40 * p + k


# STATUS bit positions
def bit_rx_overrun(p):
    return p


def bit_slip(p):
    return 4 + p


def bit_underrun(p):
    return 8 + p


def bit_tx_overrun(t):
    return 12 + t


CORR_BUSY, CORR_DONE, CORR_SAT, CORR_REFUSED, CORR_READ_ERROR = range(5)
BIST_BUSY, BIST_DONE, BIST_REFUSED = range(3)
BIST_FAIL_SHIFT = 16

# BIST groups: macros, units held and march range
GROUP_MACROS = {0: (0, 1), 1: (2, 3), 2: (4, 5, 8, 9), 3: (6, 7, 10, 11), 4: (12,)}
GROUP_UNITS = {0: ("tx0",), 1: ("tx1",), 2: ("rx0", "rx1"), 3: ("rx2", "rx3"), 4: ("corr",)}
MACRO_SHAPE = {m: (64, 64) for m in range(8)}
MACRO_SHAPE.update({m: (256, 16) for m in range(8, 12)})
MACRO_SHAPE[12] = (256, 32)


def group_range(group):
    return max(MACRO_SHAPE[m][0] for m in GROUP_MACROS[group])


# Register transfer timing in core cycles, counted from the first reg_clk edge
# after the issue cycle. The low and high bounds are deliberately wide; the
# nominal values only fix an order of events inside those bounds.
REG_START_SLACK = 3
REG_EFFECT = (2, 10, 32)
REG_END = (12, 24, 64)
POLL_PERIOD = 24

# Timing bounds of a BIST group around its nominal schedule
BIST_HOLD_DELAY = 1
BIST_END_NOMINAL = 12
BIST_END_SLACK = 40

CORR_END_NOMINAL = 20
CORR_END_SLACK = 40

MARGIN = 100

# Core cycles from the start of a transfer to the end of a core reset pulse inside it:
# the take within 2 reg_clk edges, the pulse within 4 more and the synchronizer's 2 edges
PULSE_SPAN = 20


# Arithmetic

def sat16(v):
    return max(-32768, min(32767, v))


def sat32(v):
    return max(-(1 << 31), min((1 << 31) - 1, v))


def rnd15(v):
    return (v + (1 << 14)) >> 15


def sgn(v):
    return (v > 0) - (v < 0)


def envelope(i, q):
    p = i * i + q * q
    return min((p + (1 << 11)) >> 12, 32767)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def misr_step(misr, folded):
    feedback = 0x00400007 if misr & 0x80000000 else 0
    return ((misr << 1) & 0xFFFFFFFF) ^ feedback ^ folded


def misr_update(misr, word, width):
    if width == 64:
        misr = misr_step(misr, word & 0xFFFFFFFF)
        return misr_step(misr, (word >> 32) & 0xFFFFFFFF)
    return misr_step(misr, word & 0xFFFFFFFF)


def march_reads(span):
    """Expected read data (0 or 1) of March C- in address order, with addresses."""
    up = range(span)
    down = range(span - 1, -1, -1)
    elements = ((up, ()), (up, (0,)), (up, (1,)), (down, (0,)), (down, (1,)), (up, (0,)))
    for order, reads in elements:
        for address in order:
            for bit in reads:
                yield address, bit


def march_misr(depth, width, span):
    ones = (1 << width) - 1
    misr = 0
    for address, bit in march_reads(span):
        if address < depth:
            misr = misr_update(misr, ones if bit else 0, width)
    return misr


def march_operations(span):
    return span * 10


# Transmit path

class TxPath:

    def __init__(self):
        self.epoch = 0
        self.clear()

    def clear(self):
        self.env = [0] * 8
        self.f = [0] * 11
        self.g = [0] * 19
        self.count = 0
        self.last = None
        self.epoch += 1

    def accept(self, i, q, h):
        self.env = [envelope(i, q)] + self.env[:7]
        f = sat16(rnd15(sum(h[k] * self.env[k] for k in range(8))))
        self.f = [f] + self.f[:10]
        j = self.count
        self.count += 1
        if j % 2 == 0:
            return None
        g = sat16(rnd15(sum(C1[k] * self.f[k] for k in range(11))))
        self.g = [g] + self.g[:18]
        if (j // 2) % 2 == 0:
            return None
        return sat16(rnd15(sum(C2[k] * self.g[k] for k in range(19))))


# Receive path

class RxPath:

    def __init__(self, taps):
        self.taps_count = taps
        self.epoch = 0
        self.store = [([0] * taps, [0] * taps) for _ in range(8)]
        self.clear()

    def clear(self):
        taps = self.taps_count
        self.hist = [0] * 256
        self.wptr = 0
        self.wcount = 0
        self.rptr = 0
        self.rptr_valid = False
        self.address = 0
        self.line = [0] * (taps + 1)
        self.prefetch = 0
        self.wi = [0] * taps
        self.wq = [0] * taps
        self.y = (0, 0)
        self.state = 0
        self.saved = [False] * 8
        self.last = None
        self.count = 0
        self.drop_update = False
        self.epoch += 1

    def written(self, address):
        return (self.wptr - 1 - address) % 256 < self.wcount

    def write(self, value):
        self.hist[self.wptr] = value
        self.wptr = (self.wptr + 1) % 256
        self.wcount = min(self.wcount + 1, 256)


class RxConfig:

    def __init__(self):
        self.ref_sel = 0
        self.adapt = 0
        self.mu = 0
        self.delay = 16

    def value(self):
        return self.ref_sel | (self.adapt << 1) | (self.mu << 4) | (self.delay << 8)


# Correlator

class Correlator:

    def __init__(self):
        self.acc = [0] * 256
        self.epoch = 0
        self.clear()

    def clear(self):
        self.busy = False
        self.on = False
        self.path = 0
        self.m = 4
        self.base = 0
        self.group = 0
        self.count = 0
        self.epoch += 1


# Register transfers

class Access:

    def __init__(self, kind, cycle, addr, data=0, mask=0xFFFFFFFF, timeout=0, note=None):
        self.kind = kind
        self.cycle = cycle
        self.addr = addr
        self.data = data
        self.mask = mask
        self.timeout = timeout
        self.note = note
        self.expect = None
        self.keys = []
        self.observed = set()
        self.start = None
        self.effect = None
        self.end = None
        self.reset_safe = False
        self.port_reset_safe = False
        self.core_pulse = False


class Im2cModel:

    def __init__(self, taps=None, name="run", hold_reg_cycles=0):
        self.taps = TAPS if taps is None else taps
        self.name = name

        # A master that holds its request after the acknowledge stretches every transfer
        self.stretch = math.ceil(hold_reg_cycles * REG_CLK_NS / CLK_NS)
        self.queue = []
        self.seq = 0
        self.time = 0
        self.now = 0
        self.lines = []
        self.line_seq = 0
        self.activity = {}
        self.resets = [(0, 13)]
        self.port_resets = []
        self.thread = []
        self.thread_next = 0
        self.thread_busy = False
        self.thread_free = (0, 0, 0)
        self.observed = set()
        self.tag_count = 0
        self.trace = {p: [] for p in range(4)}
        self.outputs = {p: [] for p in range(4)}
        self.bist_log = []
        self.corr_log = []
        self.end_cycle = None
        self.driven = set()
        self.tx_unknown = set()
        self.rx_unknown = set()
        self.tx_path = [TxPath(), TxPath()]
        self.rx_path = [RxPath(self.taps) for _ in range(4)]
        self.corr = Correlator()
        self._reset_state()

    # Reset values

    def _reset_state(self):
        for path in self.tx_path:
            path.clear()
        for path in self.rx_path:
            path.clear()
        self.corr.clear()
        self.leak = [[0] * 8, [0] * 8]
        self.cfg = [RxConfig() for _ in range(4)]
        self.corr_fields = (0, 0, 0)
        self.bist_group_field = 0
        self.status = 0
        self.corr_sticky = 0
        self.bist_sticky = 0
        self.bist_busy = False
        self.bist_epoch = getattr(self, "bist_epoch", 0) + 1
        self.fail = 0
        self.misr = [0] * 13
        self.hold = set()

    # Event queue

    def _push(self, cycle, phase, fn, *args):
        heapq.heappush(self.queue, (cycle, phase, self.seq, fn, args))
        self.seq += 1

    def _line(self, cycle, rank, text):
        self.lines.append([cycle, rank, self.line_seq, text])
        self.line_seq += 1
        return self.lines[-1]

    def _log(self, key, lo, hi, tag=None):
        self.activity.setdefault(key, []).append((lo, hi, tag))

    def _in_reset(self, cycle):
        return any(start <= cycle <= last for start, last in self.resets)

    def _stimulus_time(self, cycle):
        if cycle < self.time:
            raise ValueError("%s: stimulus at %d is behind the processed time %d"
                             % (self.name, cycle, self.time))

    def advance(self, cycle):
        while self.queue and self.queue[0][0] < cycle:
            when, _, _, fn, args = heapq.heappop(self.queue)
            self.now = when
            fn(*args)
        self.time = max(self.time, cycle)

    # Stimulus

    def tx(self, cycle, t, i, q, across_release=False):
        """Transmit sample. One sent across_release may meet the end of a BIST group."""
        self._stimulus_time(cycle)
        assert -8192 <= i < 8192 and -8192 <= q < 8192
        if across_release:
            # Keep these 4 cycles apart, so that no release cycle can make one an overrun
            if any((cycle - k, "TX", t) in self.driven for k in range(1, 4)):
                raise ValueError("%s: transmit sample across a release at %d is closer than 4 cycles"
                                 % (self.name, cycle))
        self._drive(cycle, "TX", t)
        self._line(cycle, 2, "TX %d %04x %04x" % (t, i & 0x3FFF, q & 0x3FFF))
        self._push(cycle, 5, self._tx, cycle, t, i, q, across_release)

    def rx(self, cycle, p, i, q, strobe=0, state=0):
        self._stimulus_time(cycle)
        assert -32768 <= i < 32768 and -32768 <= q < 32768 and 0 <= state < 8
        self._drive(cycle, "RX", p)
        self._line(cycle, 3, "RX %d %04x %04x %d %d"
                   % (p, i & 0xFFFF, q & 0xFFFF, strobe, state))
        self._push(cycle, 6, self._rx, cycle, p, i, q, strobe, state)

    def _drive(self, cycle, kind, path):
        if (cycle, kind, path) in self.driven:
            raise ValueError("%s: two %s samples of path %d at %d" % (self.name, kind, path, cycle))
        self.driven.add((cycle, kind, path))

    def core_reset(self, cycle, cycles):
        self._stimulus_time(cycle - MARGIN)
        self._line(cycle, 0, "RSTC %d" % cycles)
        self.resets.append((cycle, cycle + cycles + 2))
        self._push(cycle, 0, self._core_reset)

    def port_reset(self, cycle, reg_cycles):
        self._stimulus_time(cycle)
        self._line(cycle, 1, "RSTR %d" % reg_cycles)
        release = cycle + math.ceil(reg_cycles * REG_CLK_NS / CLK_NS) + 9
        self.port_resets.append((cycle, release))

    def write(self, cycle, addr, data, note=None, core_pulse=False):
        """Register write. With core_pulse the testbench gives a core reset shorter than a
        clk period while the port holds the request, and the write is carried out after it."""
        access = Access("WR", cycle, addr, data & 0xFFFFFFFF, note=note)
        access.core_pulse = core_pulse
        return self._access(access)

    def read(self, cycle, addr, mask=0xFFFFFFFF, note=None):
        return self._access(Access("RD", cycle, addr, mask=mask, note=note))

    def poll(self, cycle, addr, value, mask, timeout, note=None):
        access = Access("POLL", cycle, addr, value, mask, timeout, note)
        return self._access(access)

    def end(self, cycle):
        self.advance(cycle)
        if self.thread_busy or self.thread_next < len(self.thread):
            raise ValueError("%s: register transfers still pending at END" % self.name)
        if cycle <= self.thread_free[2]:
            raise ValueError("%s: END at %d before the last transfer can end (%d)"
                             % (self.name, cycle, self.thread_free[2]))
        last_output = max((line[0] for line in self.lines), default=0)
        if cycle <= last_output:
            raise ValueError("%s: END before the last event" % self.name)
        self.end_cycle = cycle
        self._line(cycle, 9, "END")

    # Register thread

    def _access(self, access):
        self._stimulus_time(access.cycle)
        if self.thread and access.cycle < self.thread[-1].cycle:
            raise ValueError("%s: register accesses out of order" % self.name)
        if access.note:
            self._line(access.cycle, 5, "# " + access.note)
        access.line = self._line(access.cycle, 5, None)
        access.line[3] = access
        self.thread.append(access)
        if not self.thread_busy:
            self._thread_kick()
        return access

    def _thread_kick(self):
        if self.thread_busy or self.thread_next >= len(self.thread):
            return
        access = self.thread[self.thread_next]
        self.thread_next += 1
        self.thread_busy = True
        lo, nom, hi = self.thread_free
        start = [max(access.cycle, lo), max(access.cycle, nom) + 1,
                 max(access.cycle, hi) + REG_START_SLACK]

        # Move the start past a port reset, or mark the transfer it cuts
        for cut, release in self.port_resets:
            if access.cycle >= cut:
                start = [max(start[0], release), max(start[1], release),
                         max(start[2], release)]
            elif start[0] <= cut <= start[2] + REG_END[2]:
                access.port_reset_safe = True
                access.release = release

        # Reset the core first, so that the write lands on the reset state
        if access.core_pulse:
            self.resets.append((start[0], start[2] + PULSE_SPAN))
            self._push(max(start[0], self.now), 0, self._core_reset)

        effect_nominal = start[1] + REG_EFFECT[1]
        for first, last in self.resets:
            if first - 1 <= effect_nominal <= last + 10:
                effect_nominal = last + 11
        access.start = tuple(start)
        access.effect = (start[0] + REG_EFFECT[0], effect_nominal,
                         max(start[2] + REG_EFFECT[2], effect_nominal))
        access.observed = set(self.observed)
        self._push(access.effect[1], 2, self._thread_apply, access)

    def _thread_apply(self, access):
        if access.kind == "WR":
            if not access.core_pulse:
                self._check_reset_write(access)
            access.keys = self._reg_write(access.addr, access.data, access)
            if access.core_pulse:
                access.keys += [("tx", t) for t in range(2)] + [("rx", p) for p in range(4)]
            self._thread_done(access, self.now)
        elif access.kind == "RD":
            self._check_reset_read(access)
            access.expect, access.keys = self._reg_read(access.addr)
            # A read compared under mask 0 may land anywhere, unless it has a side effect
            if access.mask == 0 and not ADDR_ACC <= access.addr < ADDR_ACC + 256:
                access.keys = []
            self._thread_done(access, self.now)
        else:
            value, keys = self._reg_read(access.addr, side_effects=False)
            if (value & access.mask) == (access.data & access.mask):
                self._poll_done(access, keys)
            elif self.now - access.cycle > access.timeout:
                raise ValueError("%s: POLL of %04x at %d times out in the model"
                                 % (self.name, access.addr, access.cycle))
            else:
                self._push(self.now + POLL_PERIOD + self.stretch, 2, self._thread_apply, access)

    def _poll_done(self, access, keys):
        cond_lo = cond_hi = -1
        for key in keys:
            for lo, hi, tag in self.activity.get(key, []):
                if lo <= self.now:
                    cond_lo = max(cond_lo, lo)
                    cond_hi = max(cond_hi, hi)
                    if tag is not None:
                        self.observed.add(tag)
        access.expect = access.data
        access.keys = []
        start = access.start
        access.end = (max(start[0], cond_lo) + REG_END[0],
                      self.now + REG_END[1] - REG_EFFECT[1] + self.stretch,
                      max(start[2], cond_hi) + 2 * (REG_END[2] + self.stretch))
        self._finish_access(access)

    def _thread_done(self, access, effect_nominal):
        start = access.start
        access.end = (start[0] + REG_END[0],
                      effect_nominal + REG_END[1] - REG_EFFECT[1] + self.stretch,
                      max(start[2] + REG_END[2], effect_nominal + REG_END[2]) + self.stretch)
        if access.port_reset_safe:
            release = access.release
            access.end = (release, max(release, access.end[1]), max(release, access.end[2]))
        self._finish_access(access)

    def _finish_access(self, access):
        self.thread_free = access.end
        self.thread_busy = False
        if self.thread_next < len(self.thread):
            nxt = self.thread[self.thread_next]
            self._push(max(nxt.cycle, self.now), 2, self._thread_kick)

    def thread_idle(self):
        """Cycle by which every transfer issued so far has surely ended."""
        while self.thread_busy or self.thread_next < len(self.thread):
            if not self.queue:
                raise ValueError("%s: register thread cannot finish" % self.name)
            self.advance(self.queue[0][0] + 1)
        return self.thread_free[2] + 1

    # Resets seen by transfers

    def _reset_met(self, access):
        """Start of a core reset that a transfer can meet before it takes effect."""
        for first, last in self.resets[1:]:
            if access.start[0] < first and access.effect[2] >= first - 1:
                return first
        return None

    def _overlaps_reset(self, access):
        return self._reset_met(access) is not None

    def _check_reset_write(self, access):
        if access.port_reset_safe:
            if not self._write_is_idempotent(access.addr, access.data):
                raise ValueError("%s: write to %04x cut by a port reset is not idempotent"
                                 % (self.name, access.addr))
        if not self._overlaps_reset(access):
            return
        fresh = Im2cModel(self.taps)
        reset_value, _ = fresh._reg_read(access.addr, side_effects=False)
        fresh._reg_write(access.addr, access.data, None)
        written_value, _ = fresh._reg_read(access.addr, side_effects=False)
        if reset_value != written_value:
            raise ValueError("%s: write to %04x meets a core reset and is not the reset value"
                             % (self.name, access.addr))
        access.reset_safe = True

    def _check_reset_read(self, access):
        # Only a read that no reset changes and that changes nothing may meet one: the
        # core may carry it out more than once, or the reset may clear what it reads
        constant = access.addr in (ADDR_ID, ADDR_PARAM) or not self._mapped(access.addr)
        if access.port_reset_safe and not constant:
            raise ValueError("%s: read of %04x cut by a port reset" % (self.name, access.addr))
        if not self._overlaps_reset(access):
            return
        if not constant:
            raise ValueError("%s: read of %04x meets a core reset" % (self.name, access.addr))
        access.reset_safe = True

    def _write_is_idempotent(self, addr, data):
        before, _ = self._reg_read(addr, side_effects=False)
        kind = self._reg_kind(addr)
        if kind != "RW":
            return False
        if addr in (ADDR_CORR_CTRL, ADDR_BIST_CTRL) and data & 1:
            return False
        return before == self._rw_readback(addr, data)

    # Core reset

    def _core_reset(self):
        self._reset_state()
        self.tx_unknown.clear()
        self.rx_unknown.clear()

    # Transmit stream

    def _tx(self, cycle, t, i, q, across_release=False):
        if self._in_reset(cycle):
            return
        path = self.tx_path[t]

        # Which of these samples the path takes first is not known, so its references
        # from now on are not either. They make no timing hazard, and no receive
        # sample may use them.
        if across_release:
            self.tx_unknown.add(t)
            if "tx%d" % t not in self.hold and (path.last is None or cycle - path.last >= 4):
                path.last = cycle
                ref = path.accept(i, q, self.leak[t])
                if ref is not None:
                    self._push(cycle + 32, 4, self._ref_write, t, ref, path.epoch)
            return
        if "tx%d" % t in self.hold:
            self._log(("tx", t), cycle, cycle)
            return
        if path.last is not None and cycle - path.last < 4:
            self._set_status(bit_tx_overrun(t), cycle, cycle)
            self._log(("tx", t), cycle, cycle)
            return
        path.last = cycle
        ref = path.accept(i, q, self.leak[t])
        self._log(("tx", t), cycle, cycle + 32)
        if ref is not None:
            self._push(cycle + 32, 4, self._ref_write, t, ref, path.epoch)

    def _ref_write(self, t, value, epoch):
        if epoch != self.tx_path[t].epoch:
            return
        self._log(("ref", t), self.now, self.now)
        for p in range(4):
            if self.cfg[p].ref_sel != t or "rx%d" % p in self.hold:
                continue
            if t in self.tx_unknown:
                self.rx_unknown.add(p)
            self.rx_path[p].write(value)
            self._log(("hist", p), self.now, self.now)

    # Receive stream

    def _rx(self, cycle, p, i, q, strobe, state):
        if self._in_reset(cycle):
            return
        if p in self.rx_unknown:
            raise ValueError("%s: receive sample of path %d at %d meets a history written from"
                             " samples across a release" % (self.name, p, cycle))
        path = self.rx_path[p]
        if "rx%d" % p in self.hold:
            out = (i, q)
            self._log(("rx", p), cycle, cycle)
        elif path.last is not None and cycle - path.last < 16:
            out = (i, q)
            self._set_status(bit_rx_overrun(p), cycle, cycle)
            self._log(("rx", p), cycle, cycle)
        else:
            out = self._rx_accept(cycle, p, i, q, strobe, state)
            self._log(("rx", p), cycle, cycle + 16)
        if self._in_reset(cycle + 2):
            return
        self._line(cycle + 2, 4, "EXP %d %04x %04x" % (p, out[0] & 0xFFFF, out[1] & 0xFFFF))
        self.outputs[p].append((cycle, i, q, out[0], out[1]))

    def _rx_accept(self, cycle, p, xi, xq, strobe, state):
        path = self.rx_path[p]
        cfg = self.cfg[p]
        taps = self.taps
        path.last = cycle
        n = path.count
        path.count += 1

        # Error with the estimate of the previous interval
        yi, yq = path.y
        ei = sat16(xi - yi)
        eq = sat16(xq - yq)

        # Shift the tap line
        path.line = [path.prefetch] + path.line[:-1]
        line = path.line

        # Estimate for the next sample
        yi_next = sat16(rnd15(sum(path.wi[k] * line[k] for k in range(taps))))
        yq_next = sat16(rnd15(sum(path.wq[k] * line[k] for k in range(taps))))

        # Sign-error update
        if cfg.adapt and not path.drop_update:
            si, sq = sgn(ei), sgn(eq)
            for k in range(taps):
                step = line[k + 1] >> cfg.mu
                path.wi[k] = sat16(path.wi[k] + si * step)
                path.wq[k] = sat16(path.wq[k] + sq * step)
        path.drop_update = False

        # Gain switch
        switched = False
        if strobe and state != path.state:
            path.store[path.state] = (list(path.wi), list(path.wq))
            path.saved[path.state] = True
            if path.saved[state]:
                path.wi = list(path.store[state][0])
                path.wq = list(path.store[state][1])
            else:
                path.wi = [0] * taps
                path.wq = [0] * taps
            path.state = state
            yi_next = yq_next = 0
            path.drop_update = True
            switched = True
        path.y = (yi_next, yq_next)

        # History read and correlator reads
        self._push(cycle + 1, 3, self._lms_read, p, path.epoch)
        if self.corr.on and self.corr.path == p:
            self._corr_sample(cycle, p, xi, xq)

        self.trace[p].append({"cycle": cycle, "n": n, "x": (xi, xq), "e": (ei, eq),
                              "r": line[1], "switch": switched})
        return ei, eq

    def _lms_read(self, p, epoch):
        path = self.rx_path[p]
        if epoch != path.epoch:
            return
        delay = self.cfg[p].delay
        dist = (path.wptr - path.rptr) % 256
        if not path.rptr_valid or abs(dist - delay) > 2:
            address = (path.wptr - delay) % 256
            if path.rptr_valid:
                self._set_status(bit_slip(p), self.now, self.now)
        else:
            address = path.rptr
        path.rptr = (address + 1) % 256
        path.rptr_valid = True
        path.address = address
        if path.written(address):
            path.prefetch = path.hist[address]
        else:
            path.prefetch = 0
            self._set_status(bit_underrun(p), self.now, self.now)

    # Correlator

    def _corr_sample(self, cycle, p, xi, xq):
        corr = self.corr
        first = corr.count == 0
        lag = corr.base + 8 * corr.group
        for j in range(8):
            self._push(cycle + 2 + j, 3, self._corr_read, p, corr.group, j, lag + j,
                       first, xi, xq, corr.epoch, self.rx_path[p].epoch)
        corr.count += 1
        if corr.count == 1 << corr.m:
            corr.count = 0
            corr.group += 1
            if corr.group == 16:
                corr.on = False
                self._push(cycle + CORR_END_NOMINAL, 7, self._corr_end, cycle, corr.epoch)

    def _corr_read(self, p, group, j, lag, first, xi, xq, epoch, path_epoch):
        if epoch != self.corr.epoch or path_epoch != self.rx_path[p].epoch:
            return
        path = self.rx_path[p]
        m = self.corr.m
        address = (path.address - 2 + self.cfg[p].delay - lag) % 256
        ref = path.hist[address] if path.written(address) else 0
        index = 2 * (8 * group + j)
        for word, x in ((index, xi), (index + 1, xq)):
            scaled = (x * ref + (1 << (m - 1))) >> m
            total = scaled if first else self.corr.acc[word] + scaled
            assert sat32(total) == total, "accumulator bound broken"
            self.corr.acc[word] = total

    def _corr_end(self, last_cycle, epoch):
        if epoch != self.corr.epoch:
            return
        self.corr.busy = False
        self.tag_count += 1
        tag = ("corr_end", self.tag_count)
        lo, hi = last_cycle, last_cycle + CORR_END_SLACK
        self._log(("corr_busy",), lo, hi, tag)
        self._log(("corr_status", CORR_BUSY), lo, hi, tag)
        self._set_corr_sticky(CORR_DONE, lo, hi, tag)
        self.corr_log.append({"end": self.now, "acc": list(self.corr.acc)})

    # BIST

    def _bist_hold(self, units, epoch):
        if epoch != self.bist_epoch:
            return
        self.hold.update(units)
        self._clear_units(units)

    def _bist_end(self, group, epoch):
        if epoch != self.bist_epoch:
            return
        units = GROUP_UNITS[group]
        self.hold.difference_update(units)
        self._clear_units(units)
        span = group_range(group)
        for macro in GROUP_MACROS[group]:
            depth, width = MACRO_SHAPE[macro]
            self.misr[macro] = march_misr(depth, width, span)
        if group == 4:
            self.corr.acc = [0] * 256
        self.bist_busy = False
        lo, hi, tag = self.bist_window
        self._log(("bist_status", BIST_BUSY), lo, hi, tag)
        self._log(("bist_status", BIST_DONE), lo, hi, tag)
        self._log(("bist_status_set", BIST_DONE), lo, hi, tag)
        self.bist_sticky |= 1 << BIST_DONE
        self.bist_log.append({"group": group, "end": self.now,
                              "misr": {m: self.misr[m] for m in GROUP_MACROS[group]}})

    def _clear_units(self, units):
        for unit in units:
            if unit.startswith("tx"):
                self.tx_path[int(unit[2])].clear()
            elif unit.startswith("rx"):
                self.rx_path[int(unit[2])].clear()
                self.rx_unknown.discard(int(unit[2]))
            else:
                self.corr.clear()

    # Status helpers

    def _set_status(self, bit, lo, hi):
        if not self.status >> bit & 1:
            self._log(("status", bit), lo, hi)
        self._log(("status_set", bit), lo, hi)
        self.status |= 1 << bit

    def _set_corr_sticky(self, bit, lo, hi, tag=None):
        if not self.corr_sticky >> bit & 1:
            self._log(("corr_status", bit), lo, hi, tag)
        self._log(("corr_status_set", bit), lo, hi, tag)
        self.corr_sticky |= 1 << bit

    # Register map

    def _mapped(self, addr):
        return self._reg_kind(addr) is not None

    def _reg_kind(self, addr):
        if addr in (ADDR_ID, ADDR_PARAM):
            return "RO"
        if addr in (ADDR_STATUS, ADDR_CORR_STATUS, ADDR_BIST_STATUS):
            return "W1C"
        for t in range(2):
            if ADDR_LEAK[t] <= addr < ADDR_LEAK[t] + 8:
                return "RW"
        for p in range(4):
            if addr == addr_cfg(p):
                return "RW"
            if addr == addr_gain(p):
                return "RO"
            if addr_coef(p, 0) <= addr < addr_coef(p, self.taps):
                return "RW"
        if addr in (ADDR_CORR_CTRL, ADDR_BIST_CTRL):
            return "RW"
        if ADDR_ACC <= addr < ADDR_ACC + 256:
            return "RO"
        if ADDR_MISR <= addr < ADDR_MISR + 13:
            return "RO"
        return None

    def _rw_readback(self, addr, data):
        if addr == ADDR_CORR_CTRL:
            return data & 0x00FF0F30
        if addr == ADDR_BIST_CTRL:
            return data & 0x70
        for p in range(4):
            if addr == addr_cfg(p):
                return data & 0xFFF3
        return data & (0xFFFF if addr < 0x0200 else 0xFFFFFFFF)

    def _reg_read(self, addr, side_effects=True):
        """Value of a register and the activity keys that can change it."""
        if addr == ADDR_ID:
            return ID_VALUE, []
        if addr == ADDR_PARAM:
            return self.taps & 0xFF, []
        if addr == ADDR_STATUS:
            return self.status, [("status", b) for b in range(14)]
        for t in range(2):
            if ADDR_LEAK[t] <= addr < ADDR_LEAK[t] + 8:
                return self.leak[t][addr - ADDR_LEAK[t]] & 0xFFFF, []
        for p in range(4):
            path = self.rx_path[p]
            if addr == addr_cfg(p):
                return self.cfg[p].value(), []
            if addr == addr_gain(p):
                saved = sum(1 << s for s in range(8) if path.saved[s])
                return path.state | saved << 8, [("rx", p), ("hold", "rx%d" % p)]
            if addr_coef(p, 0) <= addr < addr_coef(p, self.taps):
                k = addr - addr_coef(p, 0)
                value = (path.wi[k] & 0xFFFF) | (path.wq[k] & 0xFFFF) << 16
                return value, [("rx", p), ("hold", "rx%d" % p)]
        if addr == ADDR_CORR_CTRL:
            p, m, b = self.corr_fields
            return p << 4 | m << 8 | b << 16, []
        if addr == ADDR_CORR_STATUS:
            return int(self.corr.busy) | self.corr_sticky, [("corr_status", b) for b in range(5)]
        if ADDR_ACC <= addr < ADDR_ACC + 256:
            keys = [("corr_busy",), ("hold", "corr")]
            if self.corr.busy or "corr" in self.hold:
                if side_effects:
                    self.corr_sticky |= 1 << CORR_READ_ERROR
                return 0, keys
            return self.corr.acc[addr - ADDR_ACC] & 0xFFFFFFFF, keys
        if addr == ADDR_BIST_CTRL:
            return self.bist_group_field << 4, []
        if addr == ADDR_BIST_STATUS:
            value = int(self.bist_busy) | self.bist_sticky | self.fail << BIST_FAIL_SHIFT
            return value, [("bist_status", b) for b in range(3)]
        if ADDR_MISR <= addr < ADDR_MISR + 13:
            m = addr - ADDR_MISR
            return self.misr[m], [("misr", m)]
        return 0, []

    def _reg_write(self, addr, data, access):
        """Apply a write; return the activity keys that must keep clear of it."""
        kind = self._reg_kind(addr)
        if kind is None or kind == "RO":
            return []
        if addr == ADDR_STATUS:
            self.status &= ~data
            return [("status_set", b) for b in range(14) if data >> b & 1]
        if addr == ADDR_CORR_STATUS:
            self.corr_sticky &= ~(data & 0x1E)
            return [("corr_status_set", b) for b in range(1, 5) if data >> b & 1]
        if addr == ADDR_BIST_STATUS:
            self.bist_sticky &= ~(data & 0x6)
            return [("bist_status_set", b) for b in range(1, 3) if data >> b & 1]
        for t in range(2):
            if ADDR_LEAK[t] <= addr < ADDR_LEAK[t] + 8:
                k = addr - ADDR_LEAK[t]
                value = to_signed(data, 16)
                changed = value != self.leak[t][k]
                self.leak[t][k] = value
                return [("tx", t)] if changed else []
        for p in range(4):
            if addr == addr_cfg(p):
                return self._cfg_write(p, data)
            if addr_coef(p, 0) <= addr < addr_coef(p, self.taps):
                k = addr - addr_coef(p, 0)
                self.rx_path[p].wi[k] = to_signed(data, 16)
                self.rx_path[p].wq[k] = to_signed(data >> 16, 16)
                return [("rx", p), ("hold", "rx%d" % p)]
        if addr == ADDR_CORR_CTRL:
            self.corr_fields = ((data >> 4) & 3, (data >> 8) & 0xF, (data >> 16) & 0xFF)
            if data & 1:
                return self._corr_start()
            return []
        if addr == ADDR_BIST_CTRL:
            self.bist_group_field = (data >> 4) & 7
            if data & 1:
                return self._bist_start(self.bist_group_field, access)
            return []
        return []

    def _cfg_write(self, p, data):
        cfg = self.cfg[p]
        new = RxConfig()
        new.ref_sel = data & 1
        new.adapt = (data >> 1) & 1
        new.mu = (data >> 4) & 0xF
        new.delay = (data >> 8) & 0xFF
        keys = []
        if (new.adapt, new.mu) != (cfg.adapt, cfg.mu):
            keys.append(("rx", p))
        if new.delay != cfg.delay or new.ref_sel != cfg.ref_sel:
            self.rx_path[p].rptr_valid = False
            keys += [("rx", p), ("hold", "rx%d" % p)]
        if new.ref_sel != cfg.ref_sel:
            keys += [("ref", 0), ("ref", 1)]
        self.cfg[p] = new
        return keys

    def _corr_start(self):
        p, m, b = self.corr_fields
        keys = [("corr_busy",), ("hold", "corr"), ("hold", "rx%d" % p), ("bist_status", BIST_BUSY)]
        # a run never starts beside a BIST group, whatever macros the group holds
        refused = (self.corr.busy or not 4 <= m <= 12 or not self.taps + 2 <= b <= 123
                   or self.bist_busy or "corr" in self.hold or "rx%d" % p in self.hold)
        if refused:
            self.corr_sticky |= 1 << CORR_REFUSED
            return keys
        corr = self.corr
        corr.busy = True
        corr.on = True
        corr.path = p
        corr.m = m
        corr.base = b
        corr.group = 0
        corr.count = 0
        return keys + [("rx", p)]

    def _bist_start(self, group, access):
        keys = [("corr_busy",), ("bist_status", BIST_BUSY)]
        # a group never starts beside a correlator run, whatever macros the run uses
        if self.bist_busy or group > 4 or self.corr.busy:
            self.bist_sticky |= 1 << BIST_REFUSED
            return keys
        self.bist_busy = True
        for macro in GROUP_MACROS[group]:
            self.misr[macro] = 0
            self.fail &= ~(1 << macro)
        units = GROUP_UNITS[group]
        ops = march_operations(group_range(group))
        start_lo, _, start_hi = access.effect if access else (self.now, 0, self.now)
        self.tag_count += 1
        tag = ("bist_end", self.tag_count)
        end_lo = start_lo + ops
        end_hi = start_hi + ops + BIST_END_SLACK
        self.bist_window = (end_lo, end_hi, tag)
        for unit in units:
            self._log(("hold", unit), start_lo, start_hi + 5)
            self._log(("hold", unit), end_lo, end_hi, tag)
        for macro in GROUP_MACROS[group]:
            self._log(("misr", macro), start_lo, end_hi, tag)
        self._push(self.now + BIST_HOLD_DELAY, 1, self._bist_hold, units, self.bist_epoch)
        self._push(self.now + ops + BIST_END_NOMINAL, 1, self._bist_end, group, self.bist_epoch)
        return keys

    # Checks after the run

    def check(self):
        """Raise if an outcome could depend on the register crossing delay."""
        problems = []
        for access in self.thread:
            if access.effect is None:
                problems.append("%04x at %d never ran" % (access.addr, access.cycle))
                continue
            lo, _, hi = access.effect

            # A reset-value write that meets a core reset only matters before it
            limit = None
            if access.reset_safe:
                limit = self._reset_met(access)
                hi = min(hi, limit)
            for key in access.keys:
                for a, b, tag in self.activity.get(key, []):
                    if tag is not None and tag in access.observed:
                        continue
                    if limit is not None and a >= limit:
                        continue
                    if b >= lo - MARGIN and a <= hi + MARGIN:
                        problems.append("%s %04x at %d (effect %d..%d) meets %s at %d..%d"
                                        % (access.kind, access.addr, access.cycle, lo, hi,
                                           key, a, b))
                        break
        for unit_key, ranges in self.activity.items():
            if unit_key[0] != "hold":
                continue
            unit = unit_key[1]
            if unit.startswith("tx"):
                keys = [("tx", int(unit[2]))]
            elif unit.startswith("rx"):
                keys = [("rx", int(unit[2])), ("hist", int(unit[2]))]
            else:
                keys = []
            for lo, hi, tag in ranges:
                # History writes matter only when the hold ends, because the
                # end of the group clears the history again
                for key in keys if tag is not None else keys[:1]:
                    for a, b, _ in self.activity.get(key, []):
                        if b >= lo - MARGIN and a <= hi + MARGIN:
                            problems.append("hold of %s at %d..%d meets %s at %d..%d"
                                            % (unit, lo, hi, key, a, b))
                            break
        if problems:
            raise ValueError("%s: %d timing hazards, first: %s"
                             % (self.name, len(problems), "; ".join(problems[:5])))

    # Output

    def finish(self, end_gap=20):
        """Process everything, add END and run the checks."""
        idle = self.thread_idle()
        last = max(line[0] for line in self.lines)
        self.advance(max(idle, last) + 1)
        while self.queue:
            self.advance(self.queue[0][0] + 1)
        last = max(line[0] for line in self.lines)
        self.end(max(self.thread_free[2], last) + end_gap)
        self.check()

    def render(self):
        out = []
        for cycle, rank, _, item in sorted(self.lines, key=lambda x: (x[0], x[1], x[2])):
            if isinstance(item, Access):
                a = item
                if a.kind == "WR":
                    text = "%s %04x %08x" % ("WRP" if a.core_pulse else "WR", a.addr, a.data)
                elif a.kind == "RD":
                    text = "RD %04x %08x %08x" % (a.addr, a.expect & 0xFFFFFFFF, a.mask)
                else:
                    text = "POLL %04x %08x %08x %d" % (a.addr, a.data, a.mask, a.timeout)
                out.append("%d %s" % (cycle, text))
            elif item.startswith("# "):
                out.append(item)
            else:
                out.append("%d %s" % (cycle, item))
        return out
