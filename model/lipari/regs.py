"""Register map of axi_regs and the AXI responses."""

from .params import PARTITIONS

OKAY = "OKAY"
SLVERR = "SLVERR"

ID = 0x0000
CTRL = 0x0004
LATENCY = 0x0008
STRETCH = 0x000C
TRIGGER = 0x0010
GHOST = 0x0014
STATUS = 0x0018
BC0_ERRORS = 0x001C
L1A_ACCEPTED = 0x0020
L1A_DROPPED = 0x0024
CROSSING = 0x0028
CONFIG = 0x002C
WEIGHT_BASE = 0x2000
WEIGHT_STRIDE = 0x800

ID_VALUE = 0x4C430100
LATENCY_MIN = 8
LATENCY_MAX = 212

CORE_REGISTERS = {STATUS: "status", BC0_ERRORS: "bc0_errors", L1A_ACCEPTED: "accepted",
                  L1A_DROPPED: "dropped", CROSSING: "crossing"}


def weight_address(partition, word):
    return WEIGHT_BASE + WEIGHT_STRIDE * partition + 4 * word


def decode_weight(address):
    """(partition, word) of a weight window address, or None."""
    address &= 0xFFFC
    if WEIGHT_BASE <= address < WEIGHT_BASE + PARTITIONS * WEIGHT_STRIDE:
        offset = address - WEIGHT_BASE
        return offset // WEIGHT_STRIDE, (offset % WEIGHT_STRIDE) // 4
    return None


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)


class RegisterFile:
    """Plain registers as software sees them. Weights are kept in the core's Weights."""

    def __init__(self, n_templates):
        self.n_templates = n_templates
        self.writable = {CTRL: 0x1, LATENCY: 0xFF, STRETCH: 0x7,
                         TRIGGER: 0x7 | (((1 << n_templates) - 1) << 8), GHOST: 0xFF}
        self.reset()

    def reset_values(self):
        return {CTRL: 0, LATENCY: 100, STRETCH: 2,
                TRIGGER: 4 | (((1 << self.n_templates) - 1) << 8), GHOST: 16}

    def reset(self):
        self.values = self.reset_values()

    def config(self):
        """The settings that the core follows."""
        trigger = self.values[TRIGGER]
        return {"run": self.values[CTRL] & 1, "latency": self.values[LATENCY],
                "window": self.values[STRETCH] + 1, "min_layers": trigger & 7,
                "enables": (trigger >> 8) & ((1 << self.n_templates) - 1),
                "distance": self.values[GHOST]}

    def read(self, address):
        """(response, data), data being a core register name for the core's own status."""
        address &= 0xFFFC
        if address == ID:
            return OKAY, ID_VALUE
        if address == CONFIG:
            return OKAY, self.n_templates
        if address in self.values:
            return OKAY, self.values[address]
        if address in CORE_REGISTERS:
            return OKAY, CORE_REGISTERS[address]
        return SLVERR, 0

    def write(self, address, data, strobe):
        """Response of a plain register write. Weight writes are not handled here."""
        address &= 0xFFFC
        if address not in self.values:
            return SLVERR
        mask = strobe_mask(strobe)
        value = (self.values[address] & ~mask) | (data & mask)
        value &= self.writable[address]
        if address == LATENCY and not LATENCY_MIN <= value <= LATENCY_MAX:
            return SLVERR
        self.values[address] = value
        return OKAY


def weight_write_ok(strobe):
    return strobe == 0xF
