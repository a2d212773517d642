from case import CaseConfig, Variant
from instruction import ALU, LSU, NUM_BANKS, encode

CONFIGS = {
    "select_order": CaseConfig(alu_latency=6, load_latency=80, control=0x2, collectors=4),
    "select_order_oldest": CaseConfig(alu_latency=6, load_latency=80, control=0x3, collectors=4),
}

# readings of free details under which the order must not move
VARIANTS = {
    "discarded half-1 read retried a cycle later": Variant(half1_retry_delay=1),
    "loads return after half 1 leaves": Variant(loads_after_half1=True),
    "load latency one longer": Variant(load_extra=1),
    "load latency one shorter": Variant(load_extra=-1),
}

# pair checks, each warp held by a gate load until its head and second entry wait together
GROUPS = [
    [(5, "pair"), (8, "reads head destination"), (6, "no collector")],
    [(4, "same destination")],
    [(7, "same pipe"), (11, "pipe slot")],
    [(9, "writes head source")],
    [(10, "pending")],
    [(2, "store head pair")],
    [(3, "pair")],
]

# spacer counts put the gate returns far enough apart that each pair check
# meets its own condition alone, and case_problems accepts the order
SPACERS = (0, 7, 4, 2, 6, 6, 0)
TAIL = [(3, 4), (0, 5), (1, 5), (0, 6), (1, 6), (3, 5), (0, 7), (1, 7), (0, 8), (1, 8), (3, 6)]


def register(warp, bank, index=0):
    return (bank - warp) % NUM_BANKS + 4 * index


def arithmetic(warp, dest, *sources):
    return warp, encode(ALU, sources, dest)


def load(warp, dest, *sources):
    return warp, encode(LSU, sources, dest)


def store(warp, *sources):
    return warp, encode(LSU, sources)


def gate_register(warp):
    # the write-after-write pair reads the gate as its address register r4
    return 4 if warp == 4 else register(warp, warp % NUM_BANKS, 9)


def head_and_second(warp, kind):
    gate = gate_register(warp)
    first = (warp + 1) % NUM_BANKS
    second = (warp + 2) % NUM_BANKS
    third = (warp + 3) % NUM_BANKS

    # head sources and second-entry sources sit in four different banks
    if kind == "same destination":
        return [load(warp, 8, 4), arithmetic(warp, 8, 5, 6)]
    if kind == "pair":
        return [arithmetic(warp, register(warp, third, 2), gate, register(warp, first)),
                store(warp, register(warp, second), register(warp, third))]
    if kind in ("store head pair", "no collector", "pipe slot"):
        return [store(warp, gate, register(warp, first)),
                arithmetic(warp, register(warp, first, 2), register(warp, second), register(warp, third))]
    if kind == "reads head destination":
        result = register(warp, second, 3)
        return [arithmetic(warp, result, gate, register(warp, first)),
                store(warp, result, register(warp, third))]
    if kind == "writes head source":
        source = register(warp, first)
        return [store(warp, gate, source),
                arithmetic(warp, source, register(warp, second), register(warp, third))]
    if kind == "same pipe":
        return [arithmetic(warp, register(warp, third, 2), gate, register(warp, first)),
                arithmetic(warp, register(warp, first, 2), register(warp, second), register(warp, third))]
    if kind == "pending":
        return [arithmetic(warp, register(warp, second, 2), gate, register(warp, first)),
                store(warp, register(warp, second), register(warp, third, 8))]
    raise ValueError(kind)


def stimulus(spacers=SPACERS):
    lines = []
    issued = {0: 0, 1: 0}

    for group, count in zip(GROUPS, spacers):
        # arithmetic spacers on warps 0 and 1 delay the next gates
        for _ in range(count):
            warp = 0 if issued[0] <= issued[1] else 1
            index = issued[warp] % 9
            issued[warp] += 1
            lines.append(arithmetic(warp, register(warp, 3, index),
                                    register(warp, 0, index), register(warp, 1, index)))

        # gate loads
        for warp, kind in group:
            lines.append(load(warp, gate_register(warp), register(warp, 2, 8)))
            if kind == "pending":
                lines.append(load(warp, register(warp, (warp + 3) % NUM_BANKS, 8),
                                  register(warp, 2, 7)))

        for warp, kind in group:
            lines += head_and_second(warp, kind)

    # arithmetic stream, held back by warp 3 until its pair check
    for warp, index in TAIL:
        lines.append(arithmetic(warp, register(warp, 3, index),
                                register(warp, 0, index), register(warp, 1, index)))

    # the operation field carries the line number, so every word is unique
    return [(warp, word | line << 29) for line, (warp, word) in enumerate(lines)]
