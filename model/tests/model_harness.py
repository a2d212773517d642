from environment import ArithmeticPipe, FileOrderFrontEnd, LoadStorePipe, run
from instruction import ALU, LSU, encode
from partition import Options, Partition


def arithmetic(warp, dest, *sources):
    return warp, encode(ALU, sources, dest)


def load(warp, dest, *sources):
    return warp, encode(LSU, sources, dest)


def store(warp, *sources):
    return warp, encode(LSU, sources)


def simulate(lines, collectors=4, control=0x2, bank_priority=0x10, alu_latency=6,
             load_latency=20, lsu_ready=None, half0_delay=None, writes=(), cycles=2000):
    options = Options(collectors=collectors, control=control, bank_priority=bank_priority)
    partition = Partition(options)
    front_end = FileOrderFrontEnd(lines)
    arithmetic_pipe = ArithmeticPipe(alu_latency)
    load_store_pipe = LoadStorePipe(load_latency, ready=lsu_ready, half0_delay=half0_delay)

    # writebacks that answer no instruction, presented from the given cycle
    for cycle, port, writeback in writes:
        if port == "alu":
            arithmetic_pipe.writebacks[cycle] = writeback
        else:
            load_store_pipe._schedule(cycle, writeback)

    run(partition, front_end, arithmetic_pipe, load_store_pipe, cycles)
    assert front_end.done() and partition.idle(), "case did not drain"
    partition.front_end = front_end
    return partition


def by_line(partition):
    return {record.instruction.tag: record for record in partition.records}
