from model_harness import arithmetic, by_line, load, simulate, store
from partition import Partition

ALU_LATENCY = 6
COLLECTORS = 4
GUARD_LIMIT = 16
BOUND = GUARD_LIMIT + ALU_LATENCY + 2 * COLLECTORS + 8
READ_BOUND = GUARD_LIMIT + ALU_LATENCY + 2 * COLLECTORS + 10
READY_BOUND = GUARD_LIMIT + ALU_LATENCY + 2 * COLLECTORS + 10


def bank_zero_stream(victim, rounds=9, at=3):
    # every arithmetic result of warps 1 to 11 lands in bank 0
    lines = []
    for index in range(rounds):
        for warp in range(1, 12):
            lines.append(arithmetic(warp, (0 - warp) % 4 + 4 * index,
                                    (1 - warp) % 4 + 4 * index, (2 - warp) % 4 + 4 * index))
        if index == at:
            lines.append(victim)
    return lines, 11 * (at + 1)


def longest_run(cycles):
    longest = run = 0
    previous = None
    for cycle in cycles:
        run = run + 1 if previous is not None and cycle == previous + 1 else 1
        longest = max(longest, run)
        previous = cycle
    return longest


def starved_read(limit):
    lines, victim = bank_zero_stream(store(0, 0))
    partition = simulate(lines, collectors=COLLECTORS, bank_priority=limit, alu_latency=ALU_LATENCY)
    waits = [wait for _, tag, _, _, wait in partition.read_log if tag == victim]
    return partition, waits


def starved_load(limit):
    lines, _ = bank_zero_stream(load(0, 4, 2))
    return simulate(lines, collectors=COLLECTORS, bank_priority=limit, alu_latency=ALU_LATENCY)


def test_guard_bounds_a_starved_read():
    partition, waits = starved_read(GUARD_LIMIT)

    assert partition.holds
    assert GUARD_LIMIT < max(waits) <= BOUND


def test_guard_bounds_a_starved_load_return():
    partition = starved_load(GUARD_LIMIT)

    assert partition.holds
    assert GUARD_LIMIT < max(partition.load_waits) <= BOUND
    assert longest_run(partition.ready_low) <= READY_BOUND


def test_bounds_are_missed_when_the_limit_is_never_reached():
    partition, waits = starved_read(255)
    assert not partition.holds
    assert max(waits) > BOUND

    partition = starved_load(255)
    assert not partition.holds
    assert max(partition.load_waits) > BOUND


def bank_zero_loads():
    # 110 loads of warps 1 to 11 whose results all land in bank 0, then a store that reads bank 0
    lines = []
    for index in range(10):
        for warp in range(1, 12):
            lines.append(load(warp, (0 - warp) % 4 + 4 * index, (1 - warp) % 4))
    lines.append(store(0, 0))
    return lines, len(lines) - 1


def read_behind_load_returns():
    lines, victim = bank_zero_loads()
    partition = simulate(lines, collectors=COLLECTORS, alu_latency=ALU_LATENCY, load_latency=200,
                         cycles=3000)
    waits = [wait for _, tag, _, _, wait in partition.read_log if tag == victim]
    return partition, waits


def test_read_guard_stops_load_returns(monkeypatch):
    partition, waits = read_behind_load_returns()

    assert partition.counters["load_waits"]
    assert GUARD_LIMIT < max(waits) <= READ_BOUND
    assert longest_run(partition.ready_low) <= READY_BOUND

    # with ld_ret_ready left to the queue alone, returns already issued keep winning bank 0
    update = Partition._update_registers

    def queue_alone(self, cycle):
        ready = self.ld_ret_ready
        update(self, cycle)
        self.ld_ret_ready = ready

    monkeypatch.setattr(Partition, "_update_registers", queue_alone)
    partition, waits = read_behind_load_returns()
    assert max(waits) > READ_BOUND


def bank_register(warp, bank, index):
    return (bank - warp) % 4 + 4 * index


def refused_port_case(opens=300):
    # loads into bank 0 and the gate of warp 7 leave before the port is refused in cycle 15
    lines = [load(warp, bank_register(warp, 0, 9), bank_register(warp, 1, 9))
             for warp in (10, 11, 6)]
    gated = bank_register(7, 1, 8)
    lines.append(load(7, gated, bank_register(7, 3, 8)))
    lines.append(arithmetic(7, bank_register(7, 3, 9), gated, bank_register(7, 2, 9)))

    # stores of warps 2, 3, 5 and 4 read bank 0, the last behind the others' repeated half-1 reads
    lines += [store(warp, bank_register(warp, 0, 5)) for warp in (2, 3, 5, 4)]

    partition = simulate(lines, collectors=COLLECTORS, alu_latency=ALU_LATENCY, load_latency=40,
                         lsu_ready=lambda cycle: not 15 <= cycle < opens)
    return partition, by_line(partition), gated


def test_refused_port_raises_no_hold():
    opens = 300
    partition, records, gated = refused_port_case(opens)
    loads = [records[line] for line in range(4)]
    probe = records[4]
    stores = [records[line] for line in range(5, 9)]

    assert all(record.half_out[1] < 15 for record in loads)
    assert all(record.half_out[0] >= opens for record in stores)
    assert not [cycle for cycle, _ in partition.holds if cycle < opens]

    # selected in the cycle its source clears, and out five cycles later with the port refused
    cleared = [cycle for cycle, warp, register in partition.clears
               if (warp, register) == (7, gated)]
    assert probe.select == cleared[0]
    assert probe.half_out[0] == probe.select + 5 < opens

    # the returns beat the last store's read fewer than T times
    waits = [wait for _, tag, _, half, wait in partition.read_log if tag == 8 and half == 0]
    assert waits[0] <= GUARD_LIMIT


def stores_behind_a_refused_port(opens):
    # eight stores of warps 0 to 7 and then an arithmetic instruction of warp 8, with the port
    # refused until the given cycle
    lines = [store(warp, 1, 2) for warp in range(8)] + [arithmetic(8, 3, 1, 2)]
    partition = simulate(lines, collectors=COLLECTORS, alu_latency=ALU_LATENCY,
                         lsu_ready=lambda cycle: cycle >= opens)
    return by_line(partition)


def test_load_store_leaves_a_collector_to_arithmetic(monkeypatch):
    opens = 200
    records = stores_behind_a_refused_port(opens)
    stores = [records[line] for line in range(8)]
    probe = records[8]

    # store 0 waits in the output and skid registers, stores 1 to 3 hold three collectors,
    # and the arithmetic instruction takes the fourth
    assert sum(1 for record in stores if record.select < opens) == 4
    assert len({record.collector for record in stores[1:4]} | {probe.collector}) == COLLECTORS
    assert probe.half_out[1] < 20

    # without the rule the stores take every collector and the arithmetic instruction waits for the port
    monkeypatch.setattr(Partition, "_open_to_arithmetic", lambda self, cycle: len(self.collectors))
    records = stores_behind_a_refused_port(opens)
    assert records[8].select > opens


def arithmetic_behind_waiting_stores(opens):
    # the first store fills the output and skid registers and the next two wait in collectors, a
    # cycle apart so that their half-1 reads of bank 0 alternate. The last instruction reads bank 0.
    lines = [store(warp, bank_register(warp, 0, 5)) for warp in (2, 3)]
    lines.append(arithmetic(6, bank_register(6, 1, 6), bank_register(6, 2, 6)))
    lines.append(store(5, bank_register(5, 0, 5)))
    lines.append(arithmetic(4, bank_register(4, 1, 6), bank_register(4, 0, 7)))
    partition = simulate(lines, collectors=COLLECTORS, alu_latency=ALU_LATENCY,
                         lsu_ready=lambda cycle: not 5 <= cycle < opens)
    return partition, by_line(partition)


def test_half1_reads_wait_behind_a_full_skid_register(monkeypatch):
    opens = 300
    partition, records = arithmetic_behind_waiting_stores(opens)
    probe = records[4]
    assert all(records[line].half_out[1] >= opens for line in (1, 3))
    assert probe.half_out[1] < 40

    # with the stores' half-1 reads repeated, they take bank 0 in turn and the read waits for the port
    monkeypatch.setattr(Partition, "_half1_waits", lambda self, collector: False)
    partition, records = arithmetic_behind_waiting_stores(opens)
    assert records[4].half_out[1] > opens
    assert partition.discards > 2 * GUARD_LIMIT


def test_two_collectors_hold_two_load_store_instructions():
    # with the port open, the second store is selected while the first still holds its collector
    lines = [store(0, 1, 2), store(1, 3, 5)]
    records = by_line(simulate(lines, collectors=2, alu_latency=ALU_LATENCY))
    assert records[1].select < records[0].half_out[1] - 1


def test_two_collectors_admit_a_store_behind_half_1(monkeypatch):
    # the third store takes the first one's collector before the port takes that store's half 1
    lines = [store(0, 1, 2), store(1, 3, 5), store(2, 6, 7)]

    def case():
        return by_line(simulate(lines, collectors=2, alu_latency=ALU_LATENCY))

    records = case()
    assert records[2].collector == records[0].collector
    assert records[2].select <= records[0].half_out[1]

    # counted as whole instructions until half 1 is taken, the third store waits longer
    monkeypatch.setattr(Partition, "_lsu_room",
                        lambda self, cycle: self.lsu_halves <= 2 or self.options.collectors > 2)
    records = case()
    assert records[2].select > records[0].half_out[1]


def test_two_collectors_leave_one_to_arithmetic_from_any_refusal(monkeypatch):
    # the port is refused from every cycle in turn while stores queue, and arithmetic must still leave
    lines = [store(warp, 1, 2) for warp in range(8)] + [arithmetic(8, 3, 1, 2)]
    opens = 300

    def latest():
        worst = 0
        for start in range(4, 20):
            records = by_line(simulate(lines, collectors=2, alu_latency=ALU_LATENCY,
                                       lsu_ready=lambda cycle: not start <= cycle < opens))
            worst = max(worst, records[8].half_out[1])
        return worst

    assert latest() < 100

    # with a skid register of one half the same rule lets a refusal stop arithmetic issue
    build = Partition.__init__

    def one_skid_entry(self, options=None):
        build(self, options)
        self.lsu_capacity = 2

    monkeypatch.setattr(Partition, "__init__", one_skid_entry)
    assert latest() > opens


def test_two_collectors_leave_one_to_arithmetic(monkeypatch):
    opens = 200
    lines = [store(warp, 1, 2) for warp in range(8)] + [arithmetic(8, 3, 1, 2)]

    def case():
        return by_line(simulate(lines, collectors=2, alu_latency=ALU_LATENCY,
                                lsu_ready=lambda cycle: cycle >= opens))

    # stores 0 and 1 drain into the output register and skid buffer and store 2 holds a collector
    records = case()
    assert sum(1 for line in range(8) if records[line].select < opens) == 3
    assert records[8].half_out[1] < 30

    # with a fourth store allowed, both collectors wait for the port
    monkeypatch.setattr(Partition, "_lsu_room", lambda self, cycle: True)
    records = case()
    assert records[8].select > opens
