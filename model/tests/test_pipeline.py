import pytest

from model_harness import arithmetic, by_line, load, simulate, store
from partition import ModelError, Partition, Writeback, result_token


def test_unconflicted_instruction_leaves_at_s5_and_s6():
    partition = simulate([arithmetic(0, 3, 1, 2)])
    record = by_line(partition)[0]

    assert record.select == 2
    assert record.half_out == [7, 8]

    # free for a select in the cycle its half 1 moves to the output register
    assert partition.collectors[record.collector].free_from == 7


def test_inst_ready_follows_held_count():
    # warp 0 holds two after cycle 1, and its select in cycle 2 reopens it
    lines = [arithmetic(0, 3, 1, 2), arithmetic(0, 4, 3, 5), arithmetic(0, 6, 7, 9)]
    partition = simulate(lines)

    assert partition.front_end.taken_at == [0, 1, 3]


def test_dependent_issue_in_cycle_after_half1_writeback():
    lines = [arithmetic(0, 1, 2, 3), arithmetic(0, 4, 1, 6)]
    partition = simulate(lines, alu_latency=6)
    producer, consumer = by_line(partition)[0], by_line(partition)[1]

    # half 1 leaves in 8, so its writeback is at the pins in n = 14
    assert producer.half_out == [7, 8]
    assert consumer.select == 15
    assert consumer.half_out[0] == 14 + 6
    assert (15, 0, 1) in partition.clears


def test_pipe_never_selected_in_consecutive_cycles():
    lines = [arithmetic(0, 3, 1, 2), arithmetic(1, 3, 1, 2), arithmetic(2, 3, 1, 2)]
    records = by_line(simulate(lines))

    assert [records[line].select for line in range(3)] == [2, 4, 6]
    assert all(records[line].half_out[0] == records[line].select + 5 for line in range(3))


def test_other_pipe_fills_the_slot():
    lines = [arithmetic(0, 3, 1, 2), store(1, 2, 3), arithmetic(2, 5, 3, 0)]
    records = by_line(simulate(lines))

    assert [records[line].select for line in range(3)] == [2, 3, 4]
    assert [records[line].half_out[0] for line in range(3)] == [7, 8, 9]


def test_collector_reused_from_s5():
    lines = [arithmetic(0, 3, 1, 2), store(1, 2, 3), arithmetic(2, 5, 3, 0)]
    records = by_line(simulate(lines, collectors=2))

    assert records[0].select == 2
    assert records[1].select == 3
    assert records[2].select == 2 + 5
    assert records[2].collector == records[0].collector
    assert records[2].half_out == [12, 13]


def test_write_after_write_pair_issues_singly():
    # LD r8,[r4] at the head and IADD r8,r5,r6 behind it
    lines = [arithmetic(0, 4, 1, 2), load(0, 8, 4), arithmetic(0, 8, 5, 6), store(0, 8, 9)]
    partition = simulate(lines, load_latency=20)
    records = by_line(partition)

    assert records[1].select == 15
    assert not records[1].paired
    assert partition.refusals[0] == (15, 0, 2, ("same destination",))

    # the load's half 1 is back at the pins in 41 and written in 42
    assert records[2].select == 42
    assert records[3].select == records[2].select + 13

    reader = [half for _, _, half in partition.departures if half.instruction.tag == 3]
    assert [half.sources[0] for half in reader] == [result_token(2, 0), result_token(2, 1)]


def test_independent_second_entry_pairs():
    lines = [arithmetic(0, 4, 1, 2), load(0, 8, 4), arithmetic(0, 9, 5, 6)]
    records = by_line(simulate(lines))

    assert records[1].select == records[2].select == 15
    assert records[1].paired and records[2].paired

    # the second entry never writes what the head reads, so it waits for no
    # read of the head and a conflict-free pair leaves together
    assert records[1].half_out == [20, 21]
    assert records[2].half_out == [20, 21]


def test_greedy_keeps_the_last_warp_and_oldest_first_does_not():
    def line(warp, index):
        return arithmetic(warp, (3 - warp) % 4 + 4 * index, (0 - warp) % 4 + 4 * index,
                          (1 - warp) % 4 + 4 * index)

    lines = [line(0, 0), line(1, 0), line(2, 0), line(3, 0), line(1, 1), line(0, 1)]
    greedy = simulate(lines, control=0x2).records
    oldest = simulate(lines, control=0x3).records

    assert [record.instruction.tag for record in greedy[:3]] == [0, 1, 4]
    assert [record.instruction.tag for record in oldest[:3]] == [0, 1, 2]


def test_in_order_read_rule_is_what_keeps_operands_right(monkeypatch):
    # a stalled store on warp 1 blocks the load/store port, so the store of
    # warp 0 keeps losing its half-1 reads while the younger arithmetic
    # instruction of warp 0 would overwrite r1
    lines = [store(1, 1, 2), store(0, 1, 2), arithmetic(0, 1, 3, 5)]

    def ready(cycle):
        return cycle >= 60

    partition = simulate(lines, lsu_ready=ready)
    records = by_line(partition)
    assert records[2].half_out[0] > records[1].half_out[0]

    # the writer waits at select for the store's reads, and the dispatch rule stands behind it
    monkeypatch.setattr(Partition, "_older_read", lambda self, collector, cycle: True)
    simulate(lines, lsu_ready=ready)
    monkeypatch.setattr(Partition, "_unread", lambda self, warp, cycle: 0)
    with pytest.raises(ModelError):
        simulate(lines, lsu_ready=ready)


@pytest.mark.parametrize("collectors", [2, 3, 4])
def test_writer_of_a_stalled_store_source_holds_no_other_warp(collectors, monkeypatch):
    # the port is refused until cycle 200. Stores of warp 1 fill the output register and the skid
    # buffer, the store of warp 0 waits in its collector with r1 unread, and the younger writer of
    # r1 waits at select, so the arithmetic of warps 2 to 5 still leaves
    lines = [store(1, 1, 2)] * (2 if collectors == 2 else 1) + [store(0, 1, 2), arithmetic(0, 1, 3, 5)]
    writer = len(lines) - 1
    lines += [arithmetic(2 + n % 4, 10 + n % 8, 20 + n % 8) for n in range(24)]

    def ready(cycle):
        return cycle >= 200

    records = by_line(simulate(lines, collectors=collectors, lsu_ready=ready))
    assert all(records[line].half_out[1] < 200 for line in range(writer + 1, len(lines)))
    assert records[writer].select > 200

    # selected at once, the writer would keep its place on the arithmetic port behind the store
    monkeypatch.setattr(Partition, "_unread", lambda self, warp, cycle: 0)
    records = by_line(simulate(lines, collectors=collectors, lsu_ready=ready))
    assert any(records[line].half_out[1] > 200 for line in range(writer + 1, len(lines)))


def test_younger_writer_waits_only_for_older_readers_of_its_destination():
    # the store of warp 0 is stalled at the port, so its reads of r1 and r2
    # cannot finish before cycle 60
    stalled = [store(1, 1, 2), store(0, 1, 2)]

    def ready(cycle):
        return cycle >= 60

    # r9 is read by no older instruction, so the writer leaves long before the store
    free = by_line(simulate(stalled + [arithmetic(0, 9, 3, 5)], lsu_ready=ready))
    assert free[2].half_out[1] < 20 < free[1].half_out[0]

    # r2 is read by the stalled store, so the writer waits for its half-1 reads
    blocked = by_line(simulate(stalled + [arithmetic(0, 2, 3, 5)], lsu_ready=ready))
    assert blocked[2].half_out[0] > blocked[1].half_out[0]


def half1_alone_clears(monkeypatch):
    # the earlier rule: any write of half 1 clears the pending bit
    write = Partition._write

    def clear_at_half1(self, writeback, cycle):
        bit = 1 << writeback.register
        if writeback.half == 1:
            self.half_written[writeback.warp] |= bit
        else:
            self.half_written[writeback.warp] &= ~bit
        return write(self, writeback, cycle)

    monkeypatch.setattr(Partition, "_write", clear_at_half1)


def test_load_halves_clear_at_the_second_write_in_either_order(monkeypatch):
    # threads 0 to 15 miss, so half 0 returns ten cycles after half 1
    lines = [load(0, 8, 4), arithmetic(0, 9, 8, 1)]
    partition = simulate(lines, load_latency=20, half0_delay=10)
    records = by_line(partition)

    # half 1 is at the pins in 28 and written in 29, half 0 in 38 and 39
    assert records[0].half_out == [7, 8]
    assert (39, 0, 8) in partition.clears
    assert records[1].select == 39

    half1_alone_clears(monkeypatch)
    with pytest.raises(ModelError):
        simulate(lines, load_latency=20, half0_delay=10)


def test_halves_in_order_still_clear_at_half1():
    lines = [load(0, 8, 4), arithmetic(0, 9, 8, 1)]
    records = by_line(simulate(lines, load_latency=20))

    assert records[1].select == 29


def queued_initialisation(lines):
    # warp 1 keeps bank 1 busy in cycles 1 to 6, so both halves of the return to r1 of warp 0
    # wait in the queue and are written in 7 and 8
    writes = [(cycle, "alu", Writeback(1, 0, cycle % 2, ("busy", cycle))) for cycle in range(6)]
    writes += [(half, "load", Writeback(0, 1, half, ("loaded", half))) for half in (0, 1)]
    partition = simulate(lines, writes=writes)
    return partition, by_line(partition)


def test_head_waits_for_a_queued_initialisation_write(monkeypatch):
    store_r1 = [store(0, 1, 2)]
    partition, records = queued_initialisation(store_r1)

    assert records[0].select == 9
    assert records[0].half_out == [14, 15]
    reader = [half for _, _, half in partition.departures if half.instruction.tag == 0]
    assert [half.sources[0] for half in reader] == [("loaded", 0), ("loaded", 1)]

    # the destination counts as well
    partition, records = queued_initialisation([arithmetic(0, 1, 2, 3)])
    assert records[0].select == 9

    # warps 2 and 3 take the arithmetic slot until cycle 6, when the store waits behind the head
    others = [arithmetic(2, 0, 1, 2), arithmetic(3, 3, 0, 1)]
    partition, records = queued_initialisation(others + [arithmetic(0, 6, 2, 3)] + store_r1)
    assert records[2].select == 6
    assert partition.refusals[0] == (6, 0, 3, ("queued initialisation write",))
    assert records[3].select == 9

    # read while the return waits, the store gets the older value
    monkeypatch.setattr(Partition, "_queued_initialisation", lambda self: [0] * len(self.buffers))
    with pytest.raises(ModelError):
        queued_initialisation(store_r1)


@pytest.mark.parametrize("collectors", [2, 3, 4])
def test_load_writer_of_a_store_source_waits_at_select_with_three_or_four(collectors):
    # the store's half 0 leaves its collector in s+5, and the load would follow in s+2
    records = by_line(simulate([store(0, 1, 2), load(0, 1, 3)], collectors=collectors))
    gap = records[1].select - records[0].select
    assert gap == 2 if collectors == 2 else gap > 2
