from lipari import regs
from lipari.regs import OKAY, SLVERR, RegisterFile


def test_reset_values():
    registers = RegisterFile(6)
    expected = {regs.ID: 0x4C430100, regs.CTRL: 0, regs.LATENCY: 100, regs.STRETCH: 2,
                regs.TRIGGER: 0x3F04, regs.GHOST: 0x10, regs.CONFIG: 6}
    for address, value in expected.items():
        assert registers.read(address) == (OKAY, value)
    assert RegisterFile(8).read(regs.TRIGGER) == (OKAY, 0xFF04)
    assert RegisterFile(4).read(regs.CONFIG) == (OKAY, 4)


def test_latency_range():
    registers = RegisterFile(6)
    for value in (7, 213, 0, 255):
        assert registers.write(regs.LATENCY, value, 0xF) == SLVERR
        assert registers.read(regs.LATENCY) == (OKAY, 100)
    for value in (8, 212):
        assert registers.write(regs.LATENCY, value, 0xF) == OKAY
        assert registers.read(regs.LATENCY) == (OKAY, value)


def test_byte_strobes_and_unused_bits():
    registers = RegisterFile(6)
    assert registers.write(regs.GHOST, 0x12345620, 0x1) == OKAY
    assert registers.read(regs.GHOST) == (OKAY, 0x20)
    assert registers.write(regs.TRIGGER, 0xFFFFFF00, 0x2) == OKAY
    assert registers.read(regs.TRIGGER) == (OKAY, 0x3F04)
    assert registers.write(regs.TRIGGER, 0x00000000, 0x2) == OKAY
    assert registers.read(regs.TRIGGER) == (OKAY, 0x0004)
    assert registers.write(regs.LATENCY, 0x07, 0x2) == OKAY
    assert registers.read(regs.LATENCY) == (OKAY, 100)


def test_read_only_and_unmapped():
    registers = RegisterFile(6)
    for address in (regs.ID, regs.STATUS, regs.BC0_ERRORS, regs.L1A_ACCEPTED, regs.L1A_DROPPED,
                    regs.CROSSING, regs.CONFIG):
        assert registers.write(address, 0xFFFFFFFF, 0xF) == SLVERR
    assert registers.read(regs.ID) == (OKAY, 0x4C430100)
    for address in (0x0030, 0x1FFC, 0x4000, 0xFFFC):
        assert registers.write(address, 1, 0xF) == SLVERR
        assert registers.read(address) == (SLVERR, 0)


def test_low_address_bits_are_ignored():
    registers = RegisterFile(6)
    assert registers.read(0x0003) == (OKAY, 0x4C430100)
    assert registers.write(0x0015, 0x33, 0xF) == OKAY
    assert registers.read(regs.GHOST) == (OKAY, 0x33)


def test_weight_windows():
    assert regs.decode_weight(0x2000) == (0, 0)
    assert regs.decode_weight(0x27FC) == (0, 511)
    assert regs.decode_weight(0x2802) == (1, 0)
    assert regs.decode_weight(0x3FFC) == (3, 511)
    assert regs.decode_weight(0x4000) is None
    assert regs.decode_weight(0x1FFC) is None
    assert regs.weight_write_ok(0xF)
    assert not any(regs.weight_write_ok(strobe) for strobe in range(15))
