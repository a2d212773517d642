from collections import deque
from dataclasses import dataclass, field

from instruction import ALU, LSU, NUM_BANKS, NUM_REGISTERS, NUM_WARPS, Instruction, bank_of, row_of


class ModelError(Exception):
    pass


@dataclass
class Options:
    collectors: int = 4
    control: int = 0x2
    bank_priority: int = 0x10
    half1_retry_delay: int = 0

    @property
    def oldest_first(self):
        return bool(self.control & 1)

    @property
    def dual_issue(self):
        return bool(self.control & 2)


@dataclass
class Writeback:
    warp: int
    register: int
    half: int
    data: object


@dataclass
class Inputs:
    inst: object = None
    alu_wb: Writeback = None
    ld_ret: Writeback = None
    lsu_disp_ready: bool = True


@dataclass
class Half:
    instruction: Instruction
    half: int
    sources: dict
    record: object


@dataclass
class Record:
    instruction: Instruction
    select: int
    paired: bool
    collector: int
    order: int
    half_out: list = field(default_factory=lambda: [None, None])
    reads_lost: int = 0


@dataclass
class LoadEntry:
    writeback: Writeback
    taken: int
    wait: int = 0


def result_token(tag, half):
    return ("result", tag, half)


def initial_token(warp, register, half):
    return ("init", warp, register, half)


class Collector:
    def __init__(self, number):
        self.number = number
        self.record = None
        self.free_from = 0

    def load(self, record, expected, cycle):
        count = len(record.instruction.sources)
        self.record = record
        self.instruction = record.instruction
        self.order = record.order
        self.expected = expected
        self.free_from = None
        self.request_from = [[cycle + 2] * count, [None] * count]
        self.granted = [[None] * count, [None] * count]
        self.value = [[None] * count, [None] * count]
        self.landed = [[False] * count, [False] * count]
        self.wait = [[0] * count, [0] * count]
        self.lost_to_load = [[False] * count, [False] * count]
        self.moved = [None, None]

        # no reads to wait for, so take the unconflicted timing
        if count == 0:
            self.complete_from = [cycle + 4, cycle + 5]
        else:
            self.complete_from = [None, None]

    def busy(self, cycle):
        return self.free_from is None or self.free_from > cycle


class Partition:
    def __init__(self, options=None):
        self.options = options or Options()
        if not 2 <= self.options.collectors <= 4:
            raise ValueError("NUM_COLLECTORS must be 2 to 4")
        self.cycle = 0

        # instruction side
        self.buffers = [[] for _ in range(NUM_WARPS)]
        self.head_since = [0] * NUM_WARPS
        self.input_register = None
        self.pending = [0] * NUM_WARPS
        self.half_written = [0] * NUM_WARPS
        self.queued_initialisation = [0] * NUM_WARPS
        self.last_selected = None
        self.pipes_selected = [False, False]
        self.hold_arithmetic = False
        self.hold_all = False
        self.starved_read_lost_to_load = False
        self.starved_reads = []
        self.order = 0
        self.lsu_halves = 0
        self.lsu_taken = 0

        # operand side
        self.collectors = [Collector(number) for number in range(self.options.collectors)]
        self.in_flight = [[] for _ in range(NUM_WARPS)]
        self.half1_reads = deque()
        self.queues = [deque(), deque()]
        self.banks = [dict() for _ in range(NUM_BANKS)]
        self.alu_write = None
        self.load_queue = deque()

        # registered outputs
        self.inst_ready = [True] * NUM_WARPS
        self.ld_ret_ready = True
        self.alu_out = None
        self.lsu_out = []
        # output register and skid buffer, in halves
        self.lsu_capacity = 4 if self.options.collectors == 2 else 2

        # program-order operand values
        self.last_writer = [dict() for _ in range(NUM_WARPS)]
        self.environment_value = {}

        # observation
        self.counters = dict.fromkeys(
            ("issued", "dual_issued", "arithmetic_out", "load_store_out",
             "issue_stalls", "bank_conflicts", "load_waits", "discarded"), 0)
        self.records = []
        self.refusals = []
        self.departures = []
        self.busy_history = []
        self.read_log = []
        self.load_waits = []
        self.holds = []
        self.discards = 0
        self.ready_low = []
        self.clears = []
        self.trace = None

    # register file

    def _read(self, warp, register, half):
        bank = bank_of(warp, register)
        row = row_of(warp, register, half)
        return self.banks[bank].get(row, initial_token(warp, register, half))

    def _write(self, writeback, cycle):
        bank = bank_of(writeback.warp, writeback.register)
        row = row_of(writeback.warp, writeback.register, writeback.half)
        self.banks[bank][row] = writeback.data
        if not (isinstance(writeback.data, tuple) and writeback.data[:1] == ("result",)):
            key = (writeback.warp, writeback.register, writeback.half)
            self.environment_value[key] = writeback.data
            self.last_writer[writeback.warp].pop(writeback.register, None)
        # the second half written clears the pending bit, whichever half it is
        bit = 1 << writeback.register
        if self.pending[writeback.warp] & bit:
            if self.half_written[writeback.warp] & bit:
                self.pending[writeback.warp] &= ~bit
                self.clears.append((cycle, writeback.warp, writeback.register))
            self.half_written[writeback.warp] ^= bit
        self._log(cycle, f"write bank {bank} w{writeback.warp} r{writeback.register}.{writeback.half}")
        return bank

    def _expected(self, instruction):
        expected = []
        for _, register in instruction.sources:
            tag = self.last_writer[instruction.warp].get(register)
            halves = []
            for half in (0, 1):
                if tag is not None:
                    halves.append(result_token(tag, half))
                else:
                    key = (instruction.warp, register, half)
                    halves.append(self.environment_value.get(key, initial_token(*key)))
            expected.append(halves)
        if instruction.dest is not None:
            self.last_writer[instruction.warp][instruction.dest] = instruction.tag
        return expected

    def _log(self, cycle, text):
        if self.trace is not None:
            self.trace.append(f"{cycle:6d}  {text}")

    # one core cycle

    def step(self, inputs):
        cycle = self.cycle
        claimed = [None] * NUM_BANKS
        self.queued_initialisation = self._queued_initialisation()

        # bank writes
        if self.alu_write is not None:
            bank = self._write(self.alu_write, cycle)
            claimed[bank] = "alu"
        if self.load_queue:
            entry = self.load_queue[0]
            bank = bank_of(entry.writeback.warp, entry.writeback.register)
            if claimed[bank] is None:
                self._write(entry.writeback, cycle)
                claimed[bank] = "load"
                self.load_waits.append(entry.wait)
                self.load_queue.popleft()

        self._arbitrate_reads(cycle, claimed)

        self._dispatch(cycle, inputs.lsu_disp_ready)
        self._select(cycle)
        self._land_half1_reads(cycle)
        self._take_instruction(cycle, inputs.inst)
        self._take_writebacks(cycle, inputs)
        self._update_registers(cycle)
        self.cycle += 1

    def _arbitrate_reads(self, cycle, claimed):
        conflict = False
        limit = self.options.bank_priority & 0xFF
        self.starved_read_lost_to_load = False
        self.starved_reads = []
        busy = sorted((c for c in self.collectors if c.busy(cycle) and c.record is not None),
                      key=lambda c: c.order)
        for collector in busy:
            sources = collector.instruction.sources
            for half in (0, 1):
                for index, (slot, register) in enumerate(sources):
                    start = collector.request_from[half][index]
                    if start is None or start > cycle or collector.granted[half][index] is not None:
                        continue
                    if half == 1 and self._half1_waits(collector):
                        continue
                    bank = bank_of(collector.instruction.warp, register)
                    if claimed[bank] is None:
                        claimed[bank] = collector.number
                        collector.granted[half][index] = cycle
                        collector.value[half][index] = self._read(collector.instruction.warp, register, half)
                        self.read_log.append((cycle, collector.instruction.tag, slot, half,
                                              collector.wait[half][index]))
                        if half == 1:
                            self.half1_reads.append((collector, index, cycle))
                        self._log(cycle, f"read bank {bank} c{collector.number} "
                                         f"#{collector.instruction.tag} s{slot}.{half}")
                    else:
                        conflict = True
                        collector.record.reads_lost += 1
                        if claimed[bank] not in ("alu", "load"):
                            continue

                        # only a loss to a writeback counts towards the guard
                        collector.wait[half][index] += 1
                        if claimed[bank] == "load":
                            collector.lost_to_load[half][index] = True
                        if collector.wait[half][index] > limit:
                            self.starved_reads.append(collector.lost_to_load[half][index])
                            if claimed[bank] == "load":
                                self.starved_read_lost_to_load = True

            # half-1 reads start in the cycle after the last half-0 grant
            if sources and collector.complete_from[0] is None and all(
                    granted is not None for granted in collector.granted[0]):
                last = max(collector.granted[0])
                collector.complete_from[0] = last + 2
                collector.request_from[1] = [last + 1] * len(sources)

        if conflict:
            self.counters["bank_conflicts"] += 1

    def _half1_waits(self, collector):
        # a load/store collector whose half 0 cannot move past a full skid register reads nothing
        return (collector.instruction.pipe == LSU and collector.moved[0] is None
                and len(self.lsu_out) == self.lsu_capacity)

    def _queued_initialisation(self):
        # taken at the start of the cycle, so the queue holds returns of earlier cycles only and the
        # pending bits are not yet cleared by this cycle's writes
        masks = [0] * NUM_WARPS
        for entry in self.load_queue:
            warp = entry.writeback.warp
            bit = 1 << entry.writeback.register
            if not self.pending[warp] & bit:
                masks[warp] |= bit
        return masks

    def _open_to_arithmetic(self, cycle):
        return sum(1 for c in self.collectors if not c.busy(cycle) or c.instruction.pipe == ALU)

    def _lsu_room(self, cycle):
        # with two collectors, at most four load/store halves from select until the port takes them
        if self.options.collectors == 2:
            return self.lsu_halves <= 4
        return self._open_to_arithmetic(cycle) >= 2

    def _waits_for_reader(self, instruction):
        # loads wait at select only with three or four collectors
        return instruction.pipe == ALU or self.options.collectors > 2

    def _unread(self, warp, cycle):
        # sources of load/store instructions of the warp, selected in earlier cycles, whose half 0
        # has not left its collector by this cycle, so that a refused port can still stop their
        # reads; a writer of one waits at select rather than in a collector
        mask = 0
        for collector in self.in_flight[warp]:
            moved = collector.moved[0]
            # only with two collectors does the move release the writer in its own cycle
            waiting = moved is None or (self.options.collectors > 2 and moved >= cycle)
            if collector.instruction.pipe == LSU and waiting:
                mask |= collector.instruction.source_mask
        return mask

    def _head_ready(self, warp, cycle, free, lsu_room):
        buffer = self.buffers[warp]
        if not buffer:
            return False
        head = buffer[0]
        operands = head.source_mask | head.dest_mask
        if self.pending[warp] & operands:
            return False
        if self.queued_initialisation[warp] & operands:
            return False
        if self._waits_for_reader(head) and head.dest_mask & self._unread(warp, cycle):
            return False
        if self.pipes_selected[head.pipe]:
            return False
        if free < 1:
            return False
        if head.pipe == LSU and not lsu_room:
            return False
        if self.hold_all or (head.pipe == ALU and self.hold_arithmetic):
            return False
        return True

    def _pair_refusals(self, head, second, free, lsu_room, cycle):
        reasons = []
        operands = second.source_mask | second.dest_mask
        if second.pipe == head.pipe:
            reasons.append("same pipe")
        elif self.pipes_selected[second.pipe]:
            reasons.append("pipe slot")
        if second.source_mask & head.dest_mask:
            reasons.append("reads head destination")
        if second.dest_mask & head.source_mask:
            reasons.append("writes head source")
        if second.dest_mask & head.dest_mask:
            reasons.append("same destination")
        if self.pending[second.warp] & operands:
            reasons.append("pending")
        if self.queued_initialisation[second.warp] & operands:
            reasons.append("queued initialisation write")
        if self._waits_for_reader(second) and second.dest_mask & self._unread(second.warp, cycle):
            reasons.append("writes an unread load/store source")
        if free < 2:
            reasons.append("no collector")

        # two free collectors already leave room, so this reason never stands alone
        if second.pipe == LSU and not lsu_room:
            reasons.append("collector kept for arithmetic")
        if self.hold_all or (second.pipe == ALU and self.hold_arithmetic):
            reasons.append("held")
        return reasons

    def _select(self, cycle):
        free = [c for c in self.collectors if not c.busy(cycle)]

        # load/store instructions leave at least one collector to arithmetic
        lsu_room = self._lsu_room(cycle)
        ready = [w for w in range(NUM_WARPS) if self._head_ready(w, cycle, len(free), lsu_room)]
        selected_pipes = [False, False]
        if not ready:
            if any(self.buffers):
                self.counters["issue_stalls"] += 1
            self.pipes_selected = selected_pipes
            return

        if not self.options.oldest_first and self.last_selected in ready:
            warp = self.last_selected
        else:
            warp = min(ready, key=lambda w: (self.head_since[w], w))
        self.last_selected = warp

        buffer = self.buffers[warp]
        chosen = [buffer[0]]
        if self.options.dual_issue and len(buffer) > 1:
            reasons = self._pair_refusals(buffer[0], buffer[1], len(free), lsu_room, cycle)
            if not reasons:
                chosen.append(buffer[1])
            else:
                self.refusals.append((cycle, warp, buffer[1].tag, tuple(reasons)))
                self._log(cycle, f"pair refused w{warp} #{buffer[1].tag}: {', '.join(reasons)}")

        paired = len(chosen) == 2
        for instruction, collector in zip(chosen, free):
            record = Record(instruction, cycle, paired, collector.number, self.order)
            self.order += 1
            collector.load(record, self._expected(instruction), cycle)
            self.queues[instruction.pipe].append(collector)
            self.in_flight[warp].append(collector)
            self.records.append(record)
            selected_pipes[instruction.pipe] = True
            if instruction.pipe == LSU:
                self.lsu_halves += 2
            self._log(cycle, f"select {instruction.describe()} c{collector.number}"
                             + (" paired" if paired else ""))
        for instruction in chosen:
            self.pending[warp] |= instruction.dest_mask

        del buffer[:len(chosen)]
        if buffer:
            self.head_since[warp] = cycle
        self.counters["issued"] += len(chosen)
        if paired:
            self.counters["dual_issued"] += 1
        self.pipes_selected = selected_pipes

    def _older_read(self, collector, cycle):
        # only older instructions of the warp that read this destination must have read all operands
        for other in self.in_flight[collector.instruction.warp]:
            if other.order >= collector.order:
                break
            if not other.instruction.source_mask & collector.instruction.dest_mask:
                continue
            done = other.complete_from[1]
            if done is None or done > cycle:
                return False
        return True

    def _move(self, collector, half, cycle):
        for index, (slot, register) in enumerate(collector.instruction.sources):
            if collector.value[half][index] != collector.expected[index][half]:
                raise ModelError(
                    f"cycle {cycle}: {collector.instruction.describe()} half {half} slot {slot} "
                    f"read {collector.value[half][index]}, program order gives "
                    f"{collector.expected[index][half]}")
        collector.moved[half] = cycle
        sources = {slot: collector.value[half][index]
                   for index, (slot, _) in enumerate(collector.instruction.sources)}
        return Half(collector.instruction, half, sources, collector.record)

    def _dispatch(self, cycle, lsu_ready):
        # halves at the pins in this cycle
        if self.alu_out is not None:
            self._depart(self.alu_out, ALU, cycle)
        lsu_room = len(self.lsu_out) < self.lsu_capacity
        if self.lsu_out and lsu_ready:
            self._depart(self.lsu_out.pop(0), LSU, cycle)

        # next halves into the output registers
        next_alu = None
        for pipe in (ALU, LSU):
            queue = self.queues[pipe]
            if not queue or (pipe == LSU and not lsu_room):
                continue
            collector = queue[0]
            moved = None
            if collector.moved[0] is None:
                start = collector.complete_from[0]
                if start is not None and start <= cycle and self._older_read(collector, cycle):
                    moved = self._move(collector, 0, cycle)
            else:
                start = collector.complete_from[1]
                if start is not None and start <= cycle:
                    # the collector counts free for a select in this same cycle
                    moved = self._move(collector, 1, cycle)
                    collector.free_from = cycle
                    queue.popleft()
                    self.in_flight[collector.instruction.warp].remove(collector)
            if moved is None:
                continue
            if pipe == ALU:
                next_alu = moved
            else:
                self.lsu_out.append(moved)
        self.alu_out = next_alu

    def _depart(self, half, pipe, cycle):
        self.departures.append((cycle, pipe, half))
        self._log(cycle, f"out {'alu' if pipe == ALU else 'lsu'} "
                         f"{half.instruction.describe()} half {half.half}")
        half.record.half_out[half.half] = cycle
        if pipe == LSU:
            self.lsu_taken += 1
        if half.half == 1:
            self.counters["arithmetic_out" if pipe == ALU else "load_store_out"] += 1

    def _land_half1_reads(self, cycle):
        # a half-1 read that lands while half 0 is still in the slots is lost
        while self.half1_reads and self.half1_reads[0][2] < cycle:
            collector, index, granted = self.half1_reads.popleft()
            if collector.moved[0] is not None:
                collector.landed[1][index] = True
                if all(collector.landed[1]):
                    collector.complete_from[1] = cycle + 1
            else:
                self.discards += 1
                collector.granted[1][index] = None
                collector.wait[1][index] = 0
                collector.lost_to_load[1][index] = False
                collector.request_from[1][index] = cycle + 1 + self.options.half1_retry_delay
                self._log(cycle, f"discard c{collector.number} #{collector.instruction.tag} "
                                 f"s{collector.instruction.sources[index][0]}.1")

    def _take_instruction(self, cycle, offer):
        taken = None
        if offer is not None:
            warp, word, tag = offer
            if warp >= NUM_WARPS:
                self.counters["discarded"] += 1
            elif self.inst_ready[warp]:
                taken = Instruction(warp, word, tag)
        if self.input_register is not None:
            warp = self.input_register.warp
            if not self.buffers[warp]:
                self.head_since[warp] = cycle
            self.buffers[warp].append(self.input_register)
        self.input_register = taken

    def _take_writebacks(self, cycle, inputs):
        self.alu_write = None
        writeback = inputs.alu_wb
        if writeback is not None:
            if writeback.warp >= NUM_WARPS or writeback.register >= NUM_REGISTERS:
                self.counters["discarded"] += 1
            else:
                self.alu_write = writeback

        for entry in self.load_queue:
            if entry.taken < cycle:
                entry.wait += 1
        waiting = any(entry.taken < cycle for entry in self.load_queue)

        writeback = inputs.ld_ret
        if writeback is not None and self.ld_ret_ready:
            if writeback.warp >= NUM_WARPS or writeback.register >= NUM_REGISTERS:
                self.counters["discarded"] += 1
            else:
                self.load_queue.append(LoadEntry(writeback, cycle))
        if not self.ld_ret_ready:
            self.counters["load_waits"] += 1
            self.ready_low.append(cycle)
        self.ld_ret_ready = not waiting

    def _update_registers(self, cycle):
        self.lsu_halves -= self.lsu_taken
        self.lsu_taken = 0

        for warp in range(NUM_WARPS):
            held = len(self.buffers[warp])
            if self.input_register is not None and self.input_register.warp == warp:
                held += 1
            self.inst_ready[warp] = held <= 1

        # starvation guard, one register stage
        limit = self.options.bank_priority & 0xFF
        starved_read = bool(self.starved_reads)
        starved_by_load = any(self.starved_reads)
        starved_load = any(entry.wait > limit for entry in self.load_queue)
        self.hold_arithmetic = starved_read or starved_load
        self.hold_all = starved_by_load
        if self.starved_read_lost_to_load:
            self.ld_ret_ready = False
        if self.hold_arithmetic or self.hold_all:
            self.holds.append((cycle + 1, self.hold_all))

        self.busy_history.append(sum(1 for c in self.collectors if c.busy(cycle)))

    def idle(self):
        return (self.input_register is None and not any(self.buffers)
                and all(not c.busy(self.cycle) for c in self.collectors)
                and self.alu_out is None and not self.lsu_out
                and self.alu_write is None and not self.load_queue)
