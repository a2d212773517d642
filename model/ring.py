from dataclasses import dataclass

HOP_MASK = 0x1FF
CONTROL = 0x00
BANK_PRIORITY = 0x01
COUNTERS = {
    0x08: "issued",
    0x09: "dual_issued",
    0x0A: "arithmetic_out",
    0x0B: "load_store_out",
    0x0C: "issue_stalls",
    0x0D: "bank_conflicts",
    0x0E: "load_waits",
    0x0F: "discarded",
}


@dataclass
class Frame:
    write: bool
    hops: int
    address: int
    data: int = 0

    def word(self):
        return (int(self.write) << 47) | (self.hops << 38) | (self.address << 32) | self.data

    @classmethod
    def from_word(cls, word):
        return cls(bool(word >> 47 & 1), word >> 38 & HOP_MASK, word >> 32 & 0x3F, word & 0xFFFFFFFF)


class RingStation:
    """Frame handling of one stop, one call per ring cycle that carries a frame."""

    def __init__(self, counters=None):
        self.control = 0x2
        self.bank_priority = 0x10
        self.counters = counters if counters is not None else {}

    def read(self, address):
        if address == CONTROL:
            return self.control
        if address == BANK_PRIORITY:
            return self.bank_priority
        if address in COUNTERS:
            return self.counters.get(COUNTERS[address], 0) & 0xFFFFFFFF
        return 0

    def forward(self, frame):
        if frame.hops != 0:
            return Frame(frame.write, (frame.hops - 1) & HOP_MASK, frame.address, frame.data)

        # taken here, and answered with all ones so that no later stop takes it
        data = frame.data
        if frame.write:
            if frame.address == CONTROL:
                self.control = frame.data & 0x3
            elif frame.address == BANK_PRIORITY:
                self.bank_priority = frame.data & 0xFF
        else:
            data = self.read(frame.address)
        return Frame(frame.write, HOP_MASK, frame.address, data)


def pass_chain(stations, frame):
    for station in stations:
        frame = station.forward(frame)
    return frame


def answering_stop(stations, returned_hops):
    return len(stations) - 1 - (HOP_MASK - returned_hops)
