from dataclasses import dataclass

from environment import ArithmeticPipe, FileOrderFrontEnd, LoadStorePipe, run
from partition import Options, Partition


@dataclass
class CaseConfig:
    alu_latency: int = 6
    load_latency: int = 20
    control: int = 0x2
    collectors: int = 4


@dataclass
class Variant:
    half1_retry_delay: int = 0
    loads_after_half1: bool = False
    alu_extra: int = 0
    load_extra: int = 0


def simulate(lines, config, variant=None, trace=False, cycles=5000):
    variant = variant or Variant()
    options = Options(collectors=config.collectors, control=config.control,
                      half1_retry_delay=variant.half1_retry_delay)
    partition = Partition(options)
    if trace:
        partition.trace = []
    front_end = FileOrderFrontEnd(lines)
    arithmetic = ArithmeticPipe(config.alu_latency + variant.alu_extra)
    load_store = LoadStorePipe(config.load_latency + variant.load_extra,
                               after_half1=variant.loads_after_half1)
    run(partition, front_end, arithmetic, load_store, cycles)
    if not (front_end.done() and partition.idle()):
        raise RuntimeError(f"case did not drain in {cycles} cycles")
    return partition


def dispatch_order(partition):
    """(pipe, line) of every instruction in the order its half 0 leaves,
    the arithmetic port first within a cycle."""
    halves = [(cycle, pipe, half.instruction.tag)
              for cycle, pipe, half in partition.departures if half.half == 0]
    halves.sort(key=lambda item: (item[0], item[1]))
    return [(pipe, tag) for _, pipe, tag in halves]


def expect_words(order):
    return [(pipe << 28) | line for pipe, line in order]


def stimulus_words(lines):
    return [(warp << 68) | word for warp, word in lines]


def config_words(config, lines, order):
    return [config.alu_latency, config.load_latency, config.control, len(lines), len(order)]


def read_memh(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words
