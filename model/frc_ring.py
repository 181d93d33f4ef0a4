"""Register ring node: responses, refusals and error counting, cycle by cycle."""

RING_NODE = 0x3
RING_DELAY = 2

ID = 0x00
PLL_CTRL = 0x01
STATUS = 0x02
PEAK_RATIO = 0x03
AGREE_TOL = 0x04
BLEND_SHIFT = 0x05
PEAK_FLOOR = 0x06
TILE_COUNT = 0x08
FLAG_COUNT = 0x09
RESTART_COUNT = 0x0A
RING_ERRORS = 0x0B

CHIP_ID = 0xF2C7
PLL_CTRL_MASK = 0x3F01
WRITE_MASKS = {PLL_CTRL: PLL_CTRL_MASK, PEAK_RATIO: 0xF, AGREE_TOL: 0x3, BLEND_SHIFT: 0xF, PEAK_FLOOR: 0x7FFF}
READ_ONLY = (ID, STATUS, TILE_COUNT, FLAG_COUNT, RESTART_COUNT, RING_ERRORS)


def header(address, node=RING_NODE, write=False, response=False, error=False):
    return (address & 0xFF) | (int(error) << 9) | (int(response) << 10) | (int(write) << 11) | ((node & 15) << 12)


def is_request_here(word, node=RING_NODE):
    return not (word >> 10) & 1 and (word >> 12) & 15 == node


class Registers:

    def __init__(self):
        self.values = {PLL_CTRL: 0x2C00, PEAK_RATIO: 10, AGREE_TOL: 1, BLEND_SHIFT: 8, PEAK_FLOOR: 0,
                       TILE_COUNT: 0, FLAG_COUNT: 0, RESTART_COUNT: 0, RING_ERRORS: 0}
        self.lock = False
        self.running = False

    def read(self, address):
        if address == ID:
            return CHIP_ID
        if address == STATUS:
            return int(self.lock) | (int(self.running) << 1)
        return self.values.get(address)

    def access(self, write, address, data):
        """Returns (error, data of the response)."""
        value = self.read(address)
        if value is None:
            return self._error(address, 0)
        if not write:
            return False, value
        if address in READ_ONLY:
            return self._error(address, value)

        new = data & WRITE_MASKS[address]
        if address == PLL_CTRL and value & 1 and (new >> 8) != (value >> 8):
            return self._error(address, value)
        self.values[address] = new
        return False, new

    def count_error(self):
        self.values[RING_ERRORS] = (self.values[RING_ERRORS] + 1) & 0xFFFF

    def _error(self, address, value):
        # A refused write to RING_ERRORS answers with the count that includes its own error.
        self.count_error()
        if address == RING_ERRORS:
            value = self.values[RING_ERRORS]
        return True, value


def ring_run(cycles, registers=None, node=RING_NODE):
    """cycles: list of (valid, data) on ring_in; returns ring_out per cycle, RING_DELAY cycles later."""
    registers = registers or Registers()
    out = [(False, 0)] * (len(cycles) + RING_DELAY)
    t = 0
    while t < len(cycles):
        if not cycles[t][0]:
            t += 1
            continue

        start = t
        while t < len(cycles) and cycles[t][0]:
            t += 1
        run = [data for _, data in cycles[start:t]]

        for offset in range(0, len(run), 2):
            first = run[offset]
            slot = start + offset + RING_DELAY
            if offset + 1 == len(run):
                if is_request_here(first, node):
                    registers.count_error()
                    out[slot] = (False, 0)
                else:
                    out[slot] = (True, first)
                continue

            second = run[offset + 1]
            if is_request_here(first, node):
                write = bool((first >> 11) & 1)
                error, value = registers.access(write, first & 0xFF, second)
                response = (first & ~0x0600) | 0x0400 | (int(error) << 9)
                out[slot] = (True, response)
                out[slot + 1] = (True, value)
            else:
                out[slot] = (True, first)
                out[slot + 1] = (True, second)
    return out
