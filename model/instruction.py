from dataclasses import dataclass, field

NUM_WARPS = 12
NUM_REGISTERS = 40
NUM_BANKS = 4
ALU = 0
LSU = 1


def bank_of(warp, register):
    return (warp + register) % NUM_BANKS


def row_of(warp, register, half):
    return 2 * (10 * warp + register // 4) + half


def encode(pipe, sources=(), dest=None, operation=0):
    """Build an instruction word from a pipe, up to three source numbers
    (None leaves a slot unused) and an optional destination."""
    word = (operation << 29) | (pipe << 28)
    for slot, register in enumerate(sources):
        if register is None:
            continue
        word |= 1 << (25 + slot)
        word |= (register & 63) << (6 + 6 * slot)
    if dest is not None:
        word |= 1 << 24
        word |= dest & 63
    return word


@dataclass
class Instruction:
    warp: int
    word: int
    tag: int
    pipe: int = field(init=False)
    sources: tuple = field(init=False)
    dest: object = field(init=False)
    source_mask: int = field(init=False)
    dest_mask: int = field(init=False)

    def __post_init__(self):
        word = self.word
        self.pipe = (word >> 28) & 1
        slots = 3 if self.pipe == ALU else 2
        sources = []
        for slot in range(slots):
            enabled = (word >> (25 + slot)) & 1
            register = (word >> (6 + 6 * slot)) & 63
            if enabled and register < NUM_REGISTERS:
                sources.append((slot, register))
        self.sources = tuple(sources)
        register = word & 63
        if (word >> 24) & 1 and register < NUM_REGISTERS:
            self.dest = register
        else:
            self.dest = None
        self.source_mask = 0
        for _, register in self.sources:
            self.source_mask |= 1 << register
        self.dest_mask = 0 if self.dest is None else 1 << self.dest

    @property
    def is_load(self):
        # the partition does not decode the operation, so a load/store
        # instruction with a counted destination is taken to be a load
        return self.pipe == LSU and self.dest is not None

    def describe(self):
        kind = "alu" if self.pipe == ALU else ("ld" if self.is_load else "st")
        dest = "-" if self.dest is None else f"r{self.dest}"
        sources = ",".join(f"r{register}" for _, register in self.sources)
        return f"w{self.warp} #{self.tag} {kind} {dest} <- {sources}"
