import random

from environment import ArithmeticPipe, LoadStorePipe, StreamFrontEnd, run
from instruction import ALU, NUM_WARPS, encode
from partition import Options, Partition
from workload import measure


def test_rate_grows_with_collectors_and_stays_below_one_per_two_cycles():
    rates = [measure(collectors) for collectors in (2, 3, 4)]
    per_kilocycle = [rate.per_kilocycle for rate in rates]

    assert per_kilocycle == sorted(per_kilocycle)
    assert all(rate.hold_cycles >= 6 for rate in rates)
    assert all(rate.guard_cycles == 0 for rate in rates)
    assert per_kilocycle[-1] < 500


def test_rate_does_not_depend_on_the_seed():
    first, second = measure(3, seed=1), measure(3, seed=2)
    assert abs(first.per_kilocycle - second.per_kilocycle) < 10


def test_unconflicted_instruction_can_wait_behind_older_ones():
    def stream(warp):
        rng = random.Random(warp)
        while True:
            yield encode(ALU, (rng.randrange(40), rng.randrange(40)), rng.randrange(40))

    partition = Partition(Options(collectors=3))
    run(partition, StreamFrontEnd([stream(warp) for warp in range(NUM_WARPS)]),
        ArithmeticPipe(6), LoadStorePipe(20), 3000, stop_when_idle=False)
    clean = [record for record in partition.records
             if record.reads_lost == 0 and record.half_out[0] is not None]

    assert clean
    assert min(record.half_out[0] - record.select for record in clean) == 5
    assert max(record.half_out[0] - record.select for record in clean) > 6
