from dataclasses import dataclass

from environment import ArithmeticPipe, LoadStorePipe, StreamFrontEnd, run, two_source_stream
from instruction import NUM_WARPS
from partition import Options, Partition

WINDOW = (2000, 10000)
ALU_LATENCY = 6
LOAD_LATENCY = 20


@dataclass
class Rate:
    collectors: int
    per_kilocycle: float
    conflict_cycles: float
    reads_lost: float
    discards: float
    hold_cycles: float
    occupancy: float
    all_busy: float
    paired: float
    guard_cycles: int


def measure(collectors, seed=1, control=0x2, window=WINDOW):
    partition = Partition(Options(collectors=collectors, control=control))
    front_end = StreamFrontEnd([two_source_stream(seed, warp) for warp in range(NUM_WARPS)])
    arithmetic = ArithmeticPipe(ALU_LATENCY)
    load_store = LoadStorePipe(LOAD_LATENCY)

    # counters are sampled at both edges of the window
    snapshots = []
    for cycles in (window[0], window[1] - window[0]):
        run(partition, front_end, arithmetic, load_store, cycles, stop_when_idle=False)
        snapshots.append(dict(partition.counters, discards=partition.discards))
    delta = {key: snapshots[1][key] - snapshots[0][key] for key in snapshots[1]}

    span = window[1] - window[0]
    done = [record for record in partition.records
            if record.half_out[1] is not None and window[0] <= record.half_out[1] < window[1]]
    count = max(len(done), 1)
    busy = partition.busy_history[window[0]:window[1]]
    return Rate(
        collectors=collectors,
        per_kilocycle=1000.0 * len(done) / span,
        conflict_cycles=1000.0 * delta["bank_conflicts"] / span,
        reads_lost=sum(record.reads_lost for record in done) / count,
        discards=delta["discards"] / count,
        hold_cycles=sum(record.half_out[1] - record.select for record in done) / count,
        occupancy=sum(busy) / span,
        all_busy=sum(1 for value in busy if value == collectors) / span,
        paired=1000.0 * delta["dual_issued"] / span,
        guard_cycles=sum(1 for cycle, _ in partition.holds if window[0] <= cycle < window[1]),
    )
