# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import im2c_model as model  # noqa: E402


def test_envelope_rounding():
    # 32^2 + 32^2 = 2048 is exactly half an LSB and rounds up
    assert model.envelope(32, 32) == 1
    assert model.envelope(31, 32) == 0
    assert model.envelope(8191, 8191) == 32760
    assert model.envelope(-8192, -8192) == 32767


def test_rnd15():
    assert model.rnd15(16384) == 1
    assert model.rnd15(16383) == 0
    assert model.rnd15(-16384) == 0
    assert model.rnd15(-16385) == -1
    assert model.rnd15(3 * 32768 + 16384) == 4


def test_sat16_sat32():
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.sat16(-32768) == -32768
    assert model.sat32(1 << 31) == (1 << 31) - 1
    assert model.sat32(-(1 << 31) - 5) == -(1 << 31)


def test_halfband_dc_gain():
    # env = 1000 for (2024, 0) and h[0] = 32767 gives f = 1000 from the first sample
    path = model.TxPath()
    h = [32767, 0, 0, 0, 0, 0, 0, 0]
    refs = []
    stage1 = []
    for j in range(120):
        ref = path.accept(2024, 0, h)
        if j % 2:
            stage1.append(path.g[0])
        if ref is not None:
            refs.append(ref)
    assert stage1[:7] == [6, -48, 750, 1048, 994, 1000, 1000]
    assert refs[0] == 0
    assert refs[1] == 2
    assert refs[-1] == 1000
    assert len(refs) == 30

    # Each set sums to 32768, so a constant passes exactly: f = rnd15(32767 * 32760) = 32759
    path = model.TxPath()
    for _ in range(120):
        ref = path.accept(8191, 8191, h)
        if ref is not None:
            last = ref
    assert path.f[0] == 32759
    assert path.g[0] == 32759
    assert last == 32759


def test_coefficient_stops_at_limit():
    m = model.Im2cModel(name="limit")
    m.write(30, model.ADDR_LEAK[0], 16384)
    m.write(30, model.ADDR_LEAK[0] + 1, 16384)
    m.write(30, model.addr_cfg(0), 0x1002)
    start = m.thread_idle() + 120
    for j in range(600):
        m.tx(start + 4 * j, 0, 3000, 0)
    for n in range(150):
        m.rx(start + 16 * n + 7, 0, 32767, -32768)
    done = start + 2400 + 150
    reads = [m.read(done, model.addr_coef(0, k)) for k in (0, model.TAPS - 1)]
    m.finish()
    print("COEF[0] = %08x, last COEF = %08x" % (reads[0].expect, reads[1].expect))
    assert reads[0].expect == 0x80007FFF
    assert reads[1].expect == 0x80007FFF


def test_misr_short_sequence():
    assert model.misr_step(0x80000000, 0) == 0x00400007
    misr = 0
    for word in (1, 2, 3):
        misr = model.misr_step(misr, word)
    assert misr == 3
    assert model.misr_update(0, 0xFFFFFFFF00000000, 64) == 0xFFFFFFFF
    assert model.misr_update(0, (1 << 64) - 1, 64) == 0xFFFFFFFF ^ 0xFFFFFFFE ^ 0x00400007
    assert model.misr_update(0, 0xFFFF, 16) == 0xFFFF


def test_march_read_count():
    reads = list(model.march_reads(4))
    assert len(reads) == 5 * 4
    assert reads[:4] == [(0, 0), (1, 0), (2, 0), (3, 0)]
    assert reads[12:16] == [(3, 1), (2, 1), (1, 1), (0, 1)]


def traffic_model(name):
    m = model.Im2cModel(name=name)
    m.write(40, model.ADDR_LEAK[0], 16384)
    m.write(40, model.addr_cfg(0), 0x1002)
    start = m.thread_idle() + 120
    for j in range(300):
        m.tx(start + 4 * j, 0, 2000, 100)
    for n in range(70):
        m.rx(start + 16 * n, 0, 500, -500)
    return m, start


def test_crossing_hazard_is_flagged():
    # A CFG write in mid-traffic could land on either side of a sample
    m, start = traffic_model("cfg_hazard")
    m.write(start + 500, model.addr_cfg(0), 0x1432)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("CFG write during traffic was not flagged")

    # A write 60 cycles after the last sample is inside the margin
    m, start = traffic_model("margin_hazard")
    m.write(start + 16 * 69 + 16 + 60, model.addr_cfg(0), 0x1432)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("CFG write inside the margin was not flagged")

    # A STATUS read racing an early sample
    m, start = traffic_model("status_hazard")
    m.rx(start + 16 * 30 + 8, 0, 1, 1)
    m.read(start + 16 * 30, model.ADDR_STATUS)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("STATUS read racing a status bit was not flagged")


def test_quiet_write_is_accepted():
    m, start = traffic_model("quiet")
    write = m.write(start + 16 * 70 + 150, model.addr_cfg(0), 0x1432)
    m.finish()
    assert write.keys


def test_read_cut_by_port_reset():
    # A read of ID may be cut by a port reset: the port takes it again and it returns ID
    m = model.Im2cModel(name="cut_id")
    m.port_reset(108, 4)
    read = m.read(100, model.ADDR_ID)
    m.finish()
    assert read.port_reset_safe and read.expect == model.ID_VALUE

    # A read of a register that a reset or a second read could change may not be cut
    m = model.Im2cModel(name="cut_status")
    m.port_reset(108, 4)
    m.read(100, model.ADDR_STATUS)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("STATUS read cut by a port reset was not flagged")


def release_model(name, spacing):
    m = model.Im2cModel(name=name)
    m.write(40, model.addr_cfg(0), 0x1000)
    start = m.thread_idle() + 150
    m.write(start, model.ADDR_BIST_CTRL, 0x01)
    for j in range(200):
        m.tx(start + 300 + spacing * j, 0, 1500, -700, across_release=True)
    return m, start


def test_samples_across_release():
    # A grid of 4 over the end of group 0 makes no hazard and no overrun
    m, start = release_model("release_grid", 4)
    read = m.read(start + 1400, model.ADDR_STATUS)
    m.finish()
    assert read.expect == 0

    # A grid of 3 could overrun on either side of the release
    try:
        release_model("release_close", 3)
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("samples 3 cycles apart across a release were not flagged")

    # A receive sample may not use references from such samples
    m, start = release_model("release_used", 4)
    m.rx(start + 1200, 0, 100, 100)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("a receive sample over an unknown history was not flagged")


def test_write_cut_by_core_pulse():
    # A BIST start cut by a core reset pulse lands on the reset state
    m = model.Im2cModel(name="pulse_quiet")
    m.write(40, model.addr_cfg(0), 0x1432)
    start = m.thread_idle() + 150
    m.write(start, model.ADDR_BIST_CTRL, 0x01, core_pulse=True)
    read = m.read(start, model.addr_cfg(0))
    m.finish()
    assert read.expect == 0x1000
    assert any(line.endswith("WRP 0500 00000001") for line in m.render())

    # Traffic next to the pulse is flagged
    m, start = traffic_model("pulse_traffic")
    m.write(start + 16 * 69 + 60, model.ADDR_BIST_CTRL, 0x01, core_pulse=True)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("traffic next to a core reset pulse was not flagged")


def test_status_read_across_bist_end():
    # A BIST_STATUS read under mask 0 may land on the end of a group
    m = model.Im2cModel(name="status_unmasked")
    start = 40
    m.write(start, model.ADDR_BIST_CTRL, 0x01)
    end = start + model.march_operations(64) + model.BIST_END_NOMINAL
    m.read(end - 20, model.ADDR_BIST_STATUS, mask=0)
    m.poll(end - 20, model.ADDR_BIST_STATUS, 0, 1, 2000)
    read = m.read(end - 20, model.ADDR_BIST_STATUS)
    m.finish()
    assert read.expect == 1 << model.BIST_DONE

    # Compared, the same read is flagged
    m = model.Im2cModel(name="status_masked")
    m.write(start, model.ADDR_BIST_CTRL, 0x01)
    m.read(end - 20, model.ADDR_BIST_STATUS)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("BIST_STATUS read at the end of a group was not flagged")

    # An ACC read under mask 0 still sets READ_ERROR or not by where it lands against the
    # hold of group 4, so it is flagged
    m = model.Im2cModel(name="acc_unmasked")
    m.write(start, model.ADDR_BIST_CTRL, 0x41)
    m.read(start + model.march_operations(256), model.ADDR_ACC, mask=0)
    try:
        m.finish()
    except ValueError as error:
        print("flagged: %s" % str(error)[:100])
    else:
        raise AssertionError("ACC read at the end of group 4 was not flagged")
