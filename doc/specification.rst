Specification of warp_issue
===========================

``warp_issue`` is the warp scheduler and operand-issue partition of a GPU
shader core. It takes decoded instructions for 12 resident warps, tracks
their register dependences in per-warp scoreboards, selects up to two
instructions a cycle and reads their operands from a 64 KB register file of
four single-port banks. Operands are dispatched half a warp at a time to a
16-lane arithmetic pipe and to the load/store pipe. The partition is
implemented flat on ASAP7 at 800 MHz as one hardened level of about 50,000
placed cells and 16 SRAM macros. The shader core holds four identical
instances and the chip 384, and the block has no configuration straps. A
second revision of the same routed database is made by ECO, with the
load-return bus moved to the west edge and tighter I/O budgets.

What is seen at the ports and in the ring registers is specified in
Interface of warp_issue. This document states how the partition is built.

The RTL is frozen at commit 29ee076, the last change that the first full pass
to layout called for (clock-gate enables of the load-return queue from
registers). From there on an RTL change needs a reason from a timing or
layout report, a review case or a failing test, named in its commit.

=========  ==============================================  =====================================
Commit     Change                                          Reason
=========  ==============================================  =====================================
c6090bd    ``inst_ready`` and ``configured`` held low      failing testbench check: after a
           while ``reset`` is high                         single-cycle core reset
                                                           ``inst_ready`` was high in B+1,
                                                           before the configuration was taken
8038b50    starvation guard counts only cycles in which a  review finding R16: a refused
           writeback takes a read's bank                   load/store port held all selection
                                                           through ``hold_all``
=========  ==============================================  =====================================

Names
-----

==========================  ===================================================
Item                        Name
==========================  ===================================================
level and top module        ``warp_issue``
ECO configuration           ``warp_issue_eco``
core clock and reset        ``clk`` (1.25 ns), ``rst_n`` (active low,
                            synchronous to ``clk``)
ring clock and reset        ``ring_clk`` (10 ns, asynchronous to ``clk``),
                            ``ring_rst_n`` (active low, synchronous to
                            ``ring_clk``)
modes                       ``func``, ``shift`` (both clocks at 10 ns,
                            ``scan_en`` high)
sizing parameter            ``NUM_COLLECTORS`` (C), 4
register file macro         ``fakeram_256x128`` inside ``register_sram``
==========================  ===================================================

Both resets are synchronized by the shader core's reset controller and arrive
as timed inputs. Each is registered twice inside the partition before it acts.
Only control state is reset, and every reset is synchronous, because the ASAP7
scan flops have no asynchronous reset.

Units and hierarchy
-------------------

======================  ====================================================
Module                  Content
======================  ====================================================
``instruction_buffer``  input register, 12 warps of two entries, predecode
                        of the head's source and destination masks
``scoreboard``          12 x 40 pending-write bits and 12 x 40
                        half-written bits
``warp_scheduler``      readiness of the 12 heads, pipe slots,
                        greedy-then-oldest select with an age matrix,
                        pairing check
``operand_collector``   one instruction and three half-warp operand slots
                        (1,536 bits)
``bank_arbiter``        bank grants in priority order, starvation guard
``register_bank``       four ``register_sram``, write data select, row
                        address
``writeback_input``     input registers of both writeback ports,
                        load-return queue, one-hot scoreboard writes
``alu_dispatch``        queue in select order, arithmetic output register
``lsu_dispatch``        queue in select order, load/store output register
                        and skid buffer for ``lsu_disp_ready``
``ring_station``        frame handling, configuration registers, counter
                        shadow, both crossings
``event_counters``      eight 32-bit event counters
``register_sram``,      wrappers around the macro, the kit's ICG and a
``clock_gate``,         two-flop synchronizer
``synchronizer``
======================  ====================================================

The instance tree is fixed, because the floorplan scripts find the macros by
name::

  warp_issue
    warp_scheduler
      instruction_buffer
      scoreboard
    ring_station
    event_counters
    operand_collector      (NUM_COLLECTORS instances)
    bank_arbiter           (one per bank or one for all banks)
    banks[b].bank          register_bank, b = 0..3
      lanes[g].sram        register_sram, g = 0..3
        memory             fakeram_256x128
    writeback_input
    alu_dispatch
    lsu_dispatch

Register r of warp w lives in bank (w + r) mod 4, in two adjacent rows for
the two halves (Interface of warp_issue, section Register file). A bank row
is 512 bits, and macro ``g`` of a bank holds lanes 4g to 4g+3. Every operand
slot, writeback bus and dispatch bus therefore splits into four independent
128-bit lane groups, and lane group ``g`` touches only the four macros with
index ``g``. Only addresses, enables and selects cross lane groups. The
floorplan is built on this split.

The macro samples address, enable and write at the rising edge. Read data is
valid from about 220 ps after that edge until the next access, and is
undefined after a cycle without enable.

Core reset
~~~~~~~~~~

The top registers ``rst_n`` twice. Every flop is on ``clk``, directly or
through a ``clock_gate``, except the ring side of ``ring_station``, which is
on ``ring_clk`` and registers ``ring_rst_n`` twice itself.

=================  ======================================  ==============================
Signal             Register                                Use
=================  ======================================  ==============================
``reset_early``    ``reset_stage[0] <= ~rst_n``            clears ``inst_ready`` and
                                                           ``ld_ret_ready``
``reset``          ``reset_stage[1] <= reset_stage[0]``    synchronous reset of all core
                                                           control state
=================  ======================================  ==============================

The ready registers therefore drop one cycle before the logic behind them is
in reset and rise no earlier than that logic is live again. ``inst_ready``
is also held low while ``reset`` is high. After a reset of a single cycle
``config_valid`` is cleared only at the end of the cycle in which ``reset``
is high, and without this ``inst_ready`` would be high in the first live
cycle, before the configuration is taken. Data registers are not reset.

Unit boundary
~~~~~~~~~~~~~

The issue side (``warp_scheduler`` with ``instruction_buffer`` and
``scoreboard``, ``ring_station``, ``event_counters``) and the operand side
(collectors, arbiter, banks, writeback and dispatch) meet at the signals
below. ``COLLECTOR_BITS`` is ``NUM_COLLECTORS > 1 ? $clog2(NUM_COLLECTORS) :
1``, declared as a localparam in every module that needs it. The core-side
instruction ports (``inst_valid``, ``inst_warp``, ``inst_word``,
``inst_ready``) connect straight to ``warp_scheduler``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 22 46

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``reset_early``, ``reset``
     - 1
     - top, all core units
     - the two reset stages above
   * - ``scan_en``
     - 1
     - pin, every ``clock_gate`` and scan flop
     - ``test_enable`` of every clock gate, and the scan enable
   * - ``issue_valid``
     - 2
     - scheduler, collectors
     - registered at the end of select cycle s, valid in s+1 only. Bit 0
       sends the head to ``issue_collector_0``. Bit 1 sends the paired
       second entry (same warp, other pipe, younger) to
       ``issue_collector_1`` and is set only with bit 0.
   * - ``issue_warp``
     - 4
     - scheduler, collectors
     - warp of both instructions
   * - ``issue_collector_0``, ``issue_collector_1``
     - ``COLLECTOR_BITS``
     - scheduler, collectors
     - the lowest-numbered free collector, and the next one for a pair
   * - ``issue_word_0``, ``issue_word_1``
     - 64
     - scheduler, collectors
     - instruction words as taken
   * - ``collector_free``
     - C
     - collectors, scheduler
     - decoded from registers only. Bit c is high when collector c holds no
       instruction or moves its half 1 into the dispatch output register (or
       the load/store skid buffer) in this cycle. It is low from s+2 and rises in the cycle of that move
       (s+5 at best). The scheduler masks in s+1 the collectors it chose in
       s.
   * - ``written_alu_warp``, ``written_alu_reg``
     - 12, 40
     - ``writeback_input``, scheduler
     - one-hot warp and register of the arithmetic write presented to its
       bank in this cycle, either half. The warp bits are all zero without a
       write, and both are all zero for warp 12 to 15 or reg 40 to 63. Both
       come from registers loaded with the decoded pins.
   * - ``written_load_warp``, ``written_load_reg``
     - 12, 40
     - ``writeback_input``, scheduler
     - the same for the load return written in this cycle, from the one-hot
       copies in the load-return queue. The warp bits are gated with
       ``load_served``. Both writes can be reported in one cycle (different
       banks).
   * - ``hold_arith``
     - 1
     - ``bank_arbiter``, scheduler
     - registered. Stops selection of arithmetic instructions.
   * - ``hold_all``
     - 1
     - ``bank_arbiter``, scheduler
     - registered. Stops all selection.
   * - ``starved_read_lost_to_load``
     - 1
     - ``bank_arbiter``, ``writeback_input``
     - a collector read that has waited more than T cycles lost its bank to
       a load return in this cycle. Clears ``ld_ret_ready`` at the end of
       the cycle.
   * - ``config_valid``
     - 1
     - ``ring_station``, scheduler
     - core domain. Low from a core reset until the core has taken the
       configuration once. While it is low nothing is selected and
       ``inst_ready`` stays low.
   * - ``config_oldest_first``, ``config_dual_issue``
     - 1, 1
     - ``ring_station``, scheduler
     - core domain, 0 and 1 after a core reset
   * - ``config_starve_limit``
     - 8
     - ``ring_station``, ``bank_arbiter``
     - core domain, limit T, 16 after a core reset
   * - ``counters``
     - 256
     - ``event_counters``, ``ring_station``
     - live core-domain counts, counter k in bits 32k+31 to 32k
   * - ``event_issued``, ``event_dual``, ``event_stall``, ``event_discard``
     - 2, 1, 1, 1
     - scheduler, ``event_counters``
     - pulses or small counts in the cycle of the event. ``event_discard``
       is connected to ``event_discard_inst``.
   * - ``event_alu_done``, ``event_lsu_done``
     - 1, 1
     - dispatch units, ``event_counters``
     - half 1 leaves (for the load/store port, in the cycle of the transfer)
   * - ``event_bank_conflict``
     - 1
     - ``bank_arbiter``, ``event_counters``
     - a collector read lost its bank
   * - ``event_load_wait``, ``event_discard_alu``, ``event_discard_load``
     - 1, 1, 1
     - ``writeback_input``, ``event_counters``
     - ``ld_ret_ready`` low while live, discarded writebacks

``event_counters`` registers every event before counting it. The counter
addresses are listed in Interface of warp_issue, section Ring registers.

Pipeline
--------

An instruction selected in cycle s moves as follows when it meets no bank
conflict and its dispatch port is free.

=====  ==================================================  =====================================================
Cycle  Issue side                                          Operand side
=====  ==================================================  =====================================================
s      select, pairing, scoreboard set (pending visible
       from s+1), issue bus registered
s+1    issue bus crosses the macro band, chosen            collector loads instruction, warp, and bank and row
       collectors masked                                   of every source
s+2    ``collector_free`` low                              half-0 bank arbitration, macro samples the address
s+3                                                        read data crosses the lane-group crossbar into the
                                                           operand slots, half-1 arbitration when every half-0
                                                           read was granted in s+2
s+4                                                        half 0 moves into the dispatch output register, half-1
                                                           data lands in the slots at the same edge
s+5    collector can be selected again                     half 0 at the pins, half 1 moves into the output
                                                           register
s+6                                                        half 1 at the pins
=====  ==================================================  =====================================================

The macro is the pipeline register between s+2 and s+3. Its read takes
218 ps typical and 240 ps with the 10% derate of a typical-only view, which
leaves about 0.95 ns of the cycle for the crossbar. Select to the first half
at a pipe takes five cycles, one under the specification's six.

An arithmetic writeback at the pins in cycle n is registered at the end of n
and presented to its bank's four macros in n+1, where it always wins. If it is
the second half of its result to be written, it clears the pending bit in n+1,
and a dependent head can be selected in that cycle. A load return taken at the
end of cycle a is presented in a+1 unless an arithmetic writeback claims that
bank. It then waits in the load-return queue, in order, and ``ld_ret_ready``
falls after any cycle that ends with a return taken in an earlier cycle still
in the queue (Interface of warp_issue, section Writebacks).

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank serves one access a cycle, in this order:

1. the arithmetic writeback,
2. the oldest waiting load return,
3. collector reads by collector age (select order, and within a pair the head
   is older), the lower source slot first within a collector.

A collector requests its half-1 reads from the cycle after all its half-0
reads were granted. Because the slots hold one half at a time, half-1 data
that lands while half 0 is still in the slots is discarded and the read is
requested again two cycles after its grant. This happens only when half 0
cannot leave its slots, either because its port is refused or holds an older
instruction, or because the instruction waits for an older reader of its
destination. While the load/store skid buffer is full, a collector that
holds a load/store instruction with half 0 still in its slots masks its
half-1 requests, because that half cannot move. Two such collectors would
otherwise take one bank from a younger read in alternate cycles, and the
younger read would wait for the port without raising a hold.

Dispatch order
~~~~~~~~~~~~~~

Each dispatch port serves collectors in select order, through a queue per
pipe. The head of the queue moves its half 0 into the output register when
its data is complete and every older instruction of its warp, on either pipe,
that reads its destination has read all its operands (both halves landed),
at the earliest two cycles after that reader's last half-1 read was granted.
Its half 1 follows, and no other instruction uses that port between the two
halves. The read-before-write rule closes the write-after-read hazard of an
older reader that has not read all its operands. A load/store reader holds
the writer at select until its half 0 has moved (Issue loop), so at dispatch
the rule holds a writer only for reads that need no port.
Each collector compares
the destination of the instruction it loads in s+1 with the counted sources
of the busy collectors of the same warp and keeps only those as blockers.
The second entry of a pair is never blocked by its head, because the pairing
check already refuses a second entry that writes a register the head reads,
so a conflict-free pair leaves both ports in s+5 and s+6.

The arithmetic port never stalls. The load/store output register holds its
half until ``lsu_disp_ready`` is high, and the skid buffer behind it keeps
``lsu_disp_ready`` (500 ps into the cycle) on register enables only. It holds
one half, and three with two collectors. Its oldest entry feeds the output
register and the others shift towards it. The
collector's free flag is decoded from registers only for the same reason. A
collector whose half 1 moves in cycle t counts free for the select in t,
because the issue bus loads it at the end of t+1, after the move.

A clock gate's clock pin runs ahead of its flops by the gate's own delay and
the tree below it, about 100 ps in the placed design, so no decision made late
in the cycle drives a gate enable. The head and second entries of the
instruction buffer, the issue register and both load-return entries take their
enables from registers and pins (a return arriving, two returns held), and the
late decision, the select or ``load_served``, selects the data instead.

Select to the first half takes at most six cycles when no bank conflict
delays the instruction, an older instruction on its port or an older
instruction of its warp, and the load/store port is not stalled by
``lsu_disp_ready``.

Out-of-range values
~~~~~~~~~~~~~~~~~~~

Warp tags of 12 to 15 and register numbers of 40 to 63 are handled as stated
in Interface of warp_issue, sections Instruction word, Instruction transfer
and Writebacks. A source or destination with such a number does not count.
An instruction offer with such a tag is discarded and counted. A writeback
with such a tag or register number is discarded and counted and raises no
scoreboard clear, although a load return is still taken.

Issue loop
----------

The loop from a scoreboard clear to the scoreboard set is one cycle. A
dependent instruction therefore issues in the cycle in which its producer's
second half write is presented to the bank. In that cycle the clears are
bypassed into the pending bits, the readiness of all 12 heads is formed, one
warp is selected, the pairing check runs and the chosen instructions set their pending
bits. The head's source and destination masks are predecoded when an entry
becomes the head, and readiness only ANDs 40-bit masks with the pending bits.

The halves of a result can arrive in either order and on either port, because
a load/store unit returns the half that hits the cache first. The scoreboard
therefore keeps a half-written bit beside every pending bit. A write to a
pending register sets it, and the next write to that register clears both
bits. A write to a register that is not pending is an initialisation write and
changes neither. The arithmetic writeback input register and both load-return
entries hold one-hot copies of the warp (12 bits) and register (40 bits),
decoded from the pins when they are loaded and passed along when the queue
shifts. The clear of bit (w, r) is then an AND of two one-hot bits, the
written or served condition and the half-written bit, with no compare in the
loop. The binary fields are kept for the bank and row.

A head is ready when its counted registers are not pending, its pipe was not
selected in the previous cycle, a collector is free, the hold signals allow
its pipe and ``config_valid`` is high. A counted register without a pending
bit also blocks the head while a load return to it waits in either
load-return entry, since that return is an initialisation write that the
reader must not pass. The entries' one-hot copies, qualified by the queue
count, give this mask from registers. An arithmetic head whose counted
destination is a counted source of a load/store instruction of its warp also
waits until that instruction's half 0 moves out of its collector, since until
then a refused port can stop its reads. After the move the reads need no port.
The reader is on the issue bus in the cycle after its select and then in its
collector, and each of these compares its two source numbers with the
destination of every head of its warp. The inputs are registers, so the
writer is released in the cycle after the move. With two collectors the
collectors' half-0 takes, which come from registers through the port queue,
release it in the cycle of the move, which keeps the two-collector rate at
its floor. With four collectors that term was the worst path of the select
at detailed placement (-25 ps, run record ``writer_select``).
The writer therefore holds no collector and no place in the arithmetic port's
order while its reader waits for a refused port. A load head waits in the
same way with three or four collectors but not with two, the choice that gave
the higher two-source rate in each case (run record ``writer_select``). A load/store instruction also needs
room, so that a refused load/store port can never hold every collector. With
three or four collectors, at least two must be free or hold arithmetic
instructions, and the scheduler keeps a flag per collector that records the
pipe of the instruction it took. With two collectors that rule would leave
room for one load/store instruction at a time and cost about a tenth of the
rate. There a counter of load/store halves, raised by two at a select and
lowered by one whenever the port takes a half, must be at most four instead.
Under a refused port every instruction but the youngest then drains into the
output register and the skid buffer, which hold four halves, and frees its
collector. The counter reads only registers, so ``lsu_disp_ready`` stays off
the select path. Each pipe takes one half-warp a cycle,
so a warp instruction holds it for two cycles. Without the pipe slot rule a
third back-to-back arithmetic instruction would reach the pipe seven cycles
after its select.

Greedy-then-oldest keeps the warp selected last while its head is ready and
otherwise takes the oldest ready warp by the age matrix. Oldest-first always
takes the oldest. Age and tie rules are given in Interface of warp_issue,
section Issue.

With dual issue enabled, the second entry of the selected warp issues in the
same cycle when all of these hold:

- it goes to the other pipe, whose slot is free,
- it reads nothing the head writes, writes nothing the head reads, and the
  two destinations differ,
- its counted registers are not pending and have no waiting initialisation
  write, and it would not wait as a head for an older load/store
  instruction's sources,
- a second collector is free, the hold signals allow its pipe and, for a
  load/store second entry, the same room rule holds.

Collector count and sustained rate
----------------------------------

The sustained rate must be one warp instruction per two cycles (0.5) on a
two-source mix. The testbench measures it as
``bench_warp_instructions_per_kilocycle``, which must be at least 500.

A collector is held from select until its half 1 has moved into the output
register or the skid buffer, and it counts free in the cycle of that move. It can therefore be
selected again five cycles after the last time, and C collectors give at most
C/5 warp instructions a cycle. Three give 0.6 with no bank conflict.

An instruction of the two-source mix reads two sources and writes one
destination, two halves each. At 0.5 warp instructions a cycle the banks
therefore see two reads and one write a cycle, three accesses out of four bank
slots. Writes win, and with random register numbers each bank sees a write in
a quarter of the cycles. A read round over two banks then slips with
probability 1 - (3/4)^2 = 0.44. With two rounds an instruction, this adds
about 0.5 to 0.9 cycles. A quarter of instructions have both sources in one
bank, whose reads then take two cycles a round, which adds about 0.5 cycles
more. A collector is held about six cycles.

===============  ===============  ==============================
Collectors       Hold, cycles     Warp instructions a cycle
===============  ===============  ==============================
3                5 (no conflict)  0.60
3                about 6          3/6 = 0.50
4                about 6          4/6 = 0.67
===============  ===============  ==============================

Three collectors miss the rate, so ``NUM_COLLECTORS`` is 4, within the
accepted range of 2 to 4. The choice is recorded with the cell count of the
first synthesis. If that count stays well above 50,000 cells with four
collectors, the planned size is corrected in this specification rather than
padded or cut.

===================================  ===============  ===================================
Figure                               Value            Source
===================================  ===============  ===================================
rate, 2 collectors, model            307              reference model, two-source mix
rate, 3 collectors, model            386              reference model, two-source mix
rate, 4 collectors, model            422              reference model, two-source mix
rate, 2 collectors, testbench        307              ``+test=workload``, C = 2
rate, 3 collectors, testbench        387              ``+test=workload``, C = 3
rate, 4 collectors, testbench        423              ``+test=workload``, C = 4
synthesized cells, 4 collectors      77,699           first synthesis (runs table)
===================================  ===============  ===================================

Starvation guard
----------------

Arithmetic writebacks always win their bank. A stream of arithmetic results
aimed at one bank can therefore starve both a load return and a collector read
of that bank. The bank priority register holds the limit T
(``config_starve_limit``, default 16). ``writeback_input`` keeps a wait
counter for the load return at the head of the queue, and ``bank_arbiter``
keeps one for each of the 3C collector read slots. A read's counter counts
only the cycles in which a writeback takes its bank. A read is starved in a
cycle in which a writeback takes its bank after T such earlier cycles since
the read was last granted. The guard registers its decision:

- ``hold_arith`` is high in the cycle after a cycle in which a load return
  that has waited more than T cycles is not served or a collector read is
  starved, and stops selection of arithmetic instructions.
- ``hold_all`` is high in the cycle after a cycle in which a collector read
  that has lost its bank to a load return since it was last granted is
  starved, and stops all selection.
- ``ld_ret_ready`` is cleared for one cycle whenever a load return is written
  ahead of a starved read (``starved_read_lost_to_load``).

``hold_all`` is needed because load returns come before collector reads.
With only arithmetic issue held, load/store instructions keep issuing, and
their returns can keep a read waiting for ever. ``hold_all`` alone is not
enough, because the loads already in flight outside the partition keep
returning. In the reference model, 110 loads of eleven warps to bank 0 with a
load latency of 200 cycles kept a bank-0 read waiting 204 cycles under
``hold_all`` alone. The guard therefore also closes ``ld_ret_ready``, and
only the at most two returns already in the queue are still written ahead of
the read.

A read can also lose its bank to the half-1 reads of an older collector that
waits for its port. Holding issue does nothing for such a read, so its losses
to older reads are not counted. If
they were, a refused load/store port would raise ``hold_all`` through a
younger read of the same bank and stop the selection of every warp until the
port opened. Holding ``ld_ret_ready`` for such a read would also make load
returns wait for ``lsu_disp_ready``, and a load/store unit that stops dispatch
until its returns are taken would then deadlock. A refused load/store port
therefore raises neither hold and never holds ``ld_ret_ready``.

Work already selected still drains after the hold. The bound therefore adds
the arithmetic pipe's latency L (at most 16 cycles, from a half leaving
``alu_disp`` to its writeback at the pins) and two halves for every
collector. The guard's register stages are the wait counter and the hold
register. The worst case for a load return, counted in cycles after the edge
that took it, is:

====================  ==========================================================
Cycle                 Event
====================  ==========================================================
1 to T                the load return loses its bank in every cycle, and the
                      wait counter counts
T+1                   the counter has reached T, the return waits again, and the
                      last arithmetic select can still happen
T+2                   ``hold_arith`` is high
T+2C+5                the last half of that instruction leaves ``alu_disp``,
                      after four cycles of pipeline and two halves for each of
                      the at most C instructions on the port, its own last
T+L+2C+5              its writeback is at the pins
T+L+2C+6              that writeback is presented to the bank
T+L+2C+7              the load return is presented and written
====================  ==========================================================

A collector read that only arithmetic writebacks delay follows the same
timeline. Interface of warp_issue, section Bank priority and starvation,
states T + L + 2C + 8 cycles for both, which leaves one cycle for a further
register stage in the guard should its timing need one.

A collector read that load returns delay as well is counted from its first
request. The read wait counter and ``starved_read_lost_to_load`` act in the
same cycle, and ``ld_ret_ready`` is the only register stage after them.

====================  ==========================================================
Cycle                 Event
====================  ==========================================================
1 to T                a writeback takes the read's bank in every cycle
T+1                   the read loses again with the counter at T, and the last
                      arithmetic select can happen. If a load return beat the
                      read, ``ld_ret_ready`` is cleared at the end of the
                      cycle, and at most two returns remain queued
T+2                   ``hold_arith`` is high
T+L+2C+6              the last arithmetic write is presented to the bank, as
                      for a load return
T+L+2C+7, T+L+2C+8    the two queued returns are written, each clearing
                      ``ld_ret_ready`` for the next cycle
T+L+2C+9              the read is granted
====================  ==========================================================

A return that first beats the read after T+1 finds the arithmetic writes
drained or still pending, and in both cases the read is granted by
T+L+2C+9. The interface states T + L + 2C + 10, again with one cycle to
spare. ``ld_ret_ready`` is low while a return waits and in the cycle after a
return beats a starved read. A run of low cycles that starts with a waiting
return ends at most T + L + 2C + 8 cycles later, when the second queued return
and then the read have been written, so it stays within the stated
T + L + 2C + 10 cycles. A load return's own wait is unchanged, because
collector reads never delay it. The bounds assume that load returns answer
the partition's own loads.

Ring
----

``ring_station`` is one stop of a daisy chain of up to 511 stops. The frame
format and the register map are given in Interface of warp_issue, sections
Ring frames and Ring registers. A stop registers every frame once, and a frame
leaves one ring cycle after it arrives with its hop count decremented. A stop
answers only a frame that arrives with a count of zero. An answered frame
therefore leaves with a count of all ones and is never taken again. The
returned count tells the chain's master how many stops followed the one that
answered.

The configuration registers live in the ring domain and the counters in the
core domain. Both cross through held-data handshakes qualified by a two-flop
``synchronizer``.

=================  ===============  =====================================================
Crossing           Direction        Method
=================  ===============  =====================================================
configuration      ring_clk to clk  free-running toggle handshake. The ring side holds
                                    the control and bank priority words and toggles a
                                    flag. The core captures the words after each
                                    synchronized toggle and raises ``config_valid``.
counter snapshot   clk to ring_clk  the core copies the live counters into a held
                                    snapshot, and the ring side copies the snapshot
                                    into its shadow after a synchronized flag
=================  ===============  =====================================================

The toggle runs whether or not the ring writes. The core therefore takes
the configuration again after a reset of either domain alone. A configuration
write is in force in the core within 8 ring cycles, and a counter read
returns a value at most 10 ring cycles old.

The ring reset and the three ring cycles after it form the ring's crossing
hold, a register that the core samples through a synchronizer of its own.
While the hold lasts, the ring sends no configuration and captures no
snapshot, and the core keeps its counter request at zero and sends nothing.
A core reset leaves both handshakes running, so the snapshot carries the
cleared counts, and no side reloads held data before the other side has
acknowledged its last capture.

A core reset returns the core's copy of the configuration to its defaults,
holds ``config_valid`` low until the next capture, or until the core sees the
ring's hold and runs with the defaults, and clears the counters. A
ring reset drops frames presented during the reset without forwarding them,
returns the configuration registers to their defaults and clears the shadow.
The core keeps its last configuration until the defaults arrive. The cycle
by cycle behaviour of both resets is given in Interface of warp_issue,
sections Core reset and Ring reset.

Size estimate
-------------

The figures below are estimates until the first synthesis.

============================================  =====================  =====================
Unit                                          Cells, 3 collectors    Cells, 4 collectors
============================================  =====================  =====================
instruction buffer, scoreboard, scheduler     7,000                  7,000
collectors                                    14,100                 18,800
bank arbiter, register banks, writeback       6,000                  6,000
dispatch, select among collectors             6,700                  9,400
ring, counters                                2,000                  2,000
port buffers, SRAM input hold buffers         6,000                  6,000
clock tree, scan, repair (about 25%)          10,500                 12,300
total                                         52,300                 61,500
============================================  =====================  =====================

A collector costs about 4,700 cells of its own and widens the select at both
dispatch ports by about 2,700 cells, about 9,000 cells with overhead. The
specification's cell setting of 100,000 is a ceiling against a broken
synthesis, not a size target. The size target is tracked against the measured
count of every run.

Measured, with four collectors, the size is corrected as follows. The first
synthesis gave 77,699 cells (17,729 flops, 128 clock gates, 9,912 buffers)
and the flow's synthesis of the present RTL 75,580 cells (17,301 flops).
Detailed placement holds 83,532 cells, taps and macros aside (run
``first_flow``). The RTL of commit 8513a08 synthesizes to 85,587 cells, and
the final database of run ``port_mends`` holds 100,724 placed cells: 78,824
from synthesis (with the clock-gate clones), 1,139 in the clock tree, 808 in
the scan enable tree, 3,348 port buffers, 5,066 hold buffers and 11,539 from
setup, slew and wire repair. The size is therefore about 2.0 times the first
estimate of 50,000. The estimate above missed mainly on the flops: the operand slots,
dispatch output registers, load-return entries and instruction buffers hold
about 17,300 bits, and every bit is a cell before any logic. A quick synthesis
of each side put the issue side at about 19,800 cells and the operand side at
about 41,500, and one more collector at about 5,650.

Floorplan
---------

Outline
~~~~~~~

=====================================  =========================================
Quantity                               Value
=====================================  =========================================
macro area                             16 x 16.72 x 84 um = 22,472 um\ :sup:`2`
standard cell area, synthesized        12,048 um\ :sup:`2`
starting utilization                   46%, cells and macros over the core
core area                              34,520 / 0.46 = 75,043 um\ :sup:`2`
aspect ratio                           1.4:1, long edges east and west
core                                   231.552 um wide, 324.000 um tall
die                                    core plus 1.08 um on every side,
                                       233.712 by 326.160 um (76,228 um\ :sup:`2`)
=====================================  =========================================

The height is the square root of 1.4 times the core area, rounded to the
2.16 um row pair, and the width is rounded to the 0.432 um site grid. The
outline was derived in this way from the synthesized netlist of the frozen RTL
(commit 8038b50) and is fixed from there on: the floorplan step takes the core
as fixed numbers and reports the utilization that the present netlist
reaches, and the die area is a goal of the sign-off limits. An earlier form of
the step derived the outline again at every run, so the guard change of
commit 8038b50 moved the core by 0.864 um. A later RTL change must fit this
outline.

Macro band
~~~~~~~~~~

The macros are 16.72 by 84 um, with all signal pins on one long edge on M4,
and obstruct M1 to M4 only. They form a band of two rows from y = 110 um to
y = 280.6 um, starting at the west edge, below the keep-out. The upper row
starts 2.4 um above the lower one (at least 2 um, on the 2.16 um grid): with
the rows abutting, the lowest pin of each upper macro stood 48 nm from the
obstruction of the macro below, and the router left a metal spacing marker on
M4 at each of the eight. The band holds four
lane-group strips, one per ``g``. Each strip has two macro columns facing one
15 um pin channel, banks 0 and 1 in the lower row and banks 2 and 3 in the
upper row. The west column is placed in MY and the east column in R0, and both
turn their pins to the channel. Back-to-back macros of neighbouring strips
abut with no rows between them. Four strips of 2 x 16.72 + 15 um take about
194 um, which leaves 37 um east of the band. The band top at 280.6 um clears
the keep-out, which starts at 295 um.

Regions
~~~~~~~

=====================  ==============  ==============  ===========================================
Region                 x (um)          y (um)          Content
=====================  ==============  ==============  ===========================================
north-west keep-out    0 to 31         295 to 326      nothing, M1 to M5 blocked, for the core's
                                                       process monitor and thermal sensor
north strip            31 to 233       281 to 325      instruction pins and input registers,
                                                       instruction buffer, scoreboard, scheduler,
                                                       ring station
pin channels           in the band     110 to 281      write data select and row address of each
                                                       macro
east strip             195 to 233      110 to 281      arithmetic writeback pins and input
                                                       registers
south region           0 to 195        0 to 110        under each strip, that lane group's operand
                                                       slots, crossbar and load/store dispatch
                                                       registers, around the south-west corner
south-east             195 to 233      0 to 110        arithmetic dispatch output registers
south-west corner      0 to 40         0 to 40         load-return control pins of both revisions
=====================  ==============  ==============  ===========================================

Pins
~~~~

Pin counts follow from the port list in Interface of warp_issue, section
Ports. The east and west edges take pins on M4 and the north and south edges
on M5, both at a track pitch of 0.048 um. The keep-out blocks M5 on the
western 30 um of the north edge. West pins go south of the band, because
the macros block M4 on the west edge beside it. The pin order is kept in the
repository and read by the pin placement step.

============  ============================================  ======  ===========  ======  =====
Edge          Content                                       Pins    Length (um)  Tracks  Use
============  ============================================  ======  ===========  ======  =====
north         instruction 81, ring 98, scan 19, clocks and  202     203          4,221   5%
              resets 4
east          arithmetic writeback 524, arithmetic          2,130   326          6,795   31%
              dispatch 1,606
south         load return 525, load/store dispatch 1,095    1,620   234          4,869   33%
ECO west      load return 525                               525     104          2,167   24%
ECO south     load/store dispatch 1,095                     1,095   234          4,869   22%
============  ============================================  ======  ===========  ======  =====

The partition has 3,952 signal pins. Every edge also fits with a pin on every
second track. The load-return pins take the south edge from 2 to 72 um in the
base and the west edge from 2 to 106 um in the ECO revision, in the same
order, with the valid, ready, warp, register and half pins first, so the
control pins lie at the south-west corner in both. The power grid leaves the
M4 and M6 tracks of the west edge south of the band free for these pins. The
load-return queue's registers are placed by timing and not fenced (see ECO
revision).

Clocks
------

``clk`` enters on the north edge near the centre. The macros' clock pins are
sinks of the register tree, because the macro is a pipeline register, not a
separately timed memory. The skew target is 40 ps at the slow corner. Clock
gates (``clock_gate``, the kit's ICG with ``test_enable`` on ``scan_en``) gate
the instruction-buffer entries, operand slots, dispatch registers and
writeback registers.

The tree builder balances the gated branches against each other and against
the free registers only coarsely: in the pass on the current RTL its tree
spread the sinks of ``clk`` from 368 to 511 ps at the slow corner, the groups
behind single clock gates by their means, and placed the port registers from
97 ps before to 50 ps after the mean. A balancing step in the clock-tree stage
therefore raises early groups to the latency that 90% of the sinks reach, within
10 ps, by delay buffers ahead of the highest tree cell whose sinks are all early.
A buffer that puts any sink under it past the target comes out again. Sinks
themselves take no buffer. The step is timed with M6's wire values, which gave the
routed mean latency of an earlier pass within 8 ps, where M5's were 16 to 22 ps
late. Run *Clock balancing* records its effect.

The registers behind one clock gate spread over 120 um at the median and up
to 260 um, because the gates follow the RTL's enables and not the floorplan's
strips, and the builder's branch below such a gate crosses strips. Before the
tree is built, a gate whose registers lie in several lane-group strips (the
east strip counts as a fifth) is therefore cloned, one gate on the same enable
for each strip that holds at least eight of its registers, and each clone
starts at the centre of its registers. The largest group keeps the original
gate. On the placement of the closure run this gave 86 clones of 123 gates,
and at the tree stage's repair it lowered the mean insertion delay from 507
to 468 ps, the hold buffers from 3,289 to 2,556 and the clock pin slew from
154 to 100 ps, against the same tree without clones.

``ring_clk`` drives only the ring side of ``ring_station`` and its scan chain,
and its tree is built apart from the ``clk`` tree. The two clocks have no
phase relation, and every crossing goes through a ``synchronizer``.

Power
-----

Cells use rails on M1 and M2. Thin straps on M5 and M6 connect the rails and
the macros' M4 supply pins to straps on M7, and an M8 and M9 mesh carries
power only. The block's supply pins are on M9. Signals stay on M1 to M7. The
M8 is densest over the macro band, where the current density is highest,
and its last pair crosses the north strip (y = 312 to 317 um). Without it the
north-east corner was fed through M7 alone, and the first routed database
dropped 3.26% on ``VDD`` and 3.38% on ``VSS`` there. The M9 pairs stand at a
6.4 um pitch over the whole width, so every bump pad covers two or three
straps of its rail. The M5 pairs stand at 10.8 um, which left some ends of
the rows in the pin channels up to 10 um from a pair, so that those rails
were fed from one end through M1 and M2 alone (3.08% on ``VSS`` in run
``guard_grid``). Each end of a channel's rows therefore has a pair of its own
where the nearest core pair is more than 1 um away, six pairs in the four
channels.

The static drop check adds the specification's 3 mW to each macro view's own
power.

======================================  ========================
Quantity                                Value
======================================  ========================
macro view, clock running               about 2.3 mW
added per macro                         3 mW
per macro                               about 5.3 mW
16 macros                               about 85 mW
logic (estimate)                        about 50 mW
current per rail at TT, 0.7 V           about 195 mA
limit, 3% of 0.7 V                      21 mV
allowed resistance, supply pin to cell  about 0.11 ohm
======================================  ========================

Each rail is fed at bumps on a 50 um pitch. Each bump is modelled as feed
points along the M9 straps under its pad. A single feed point per bump would
give about 3.6% over the block and 4.6% over the macro band.

For the static drop check the ``VDD`` bumps stand at x = 25 + 50i and
y = 25 + 50j um, and the ``VSS`` bumps at x = 50 + 50i and y = 50 + 50j um, so
that the two grids are offset by 25 um both ways. A bump pad is 16 um wide.
Each rail strap on M9 that lies wholly under a pad is fed at two points, 4 um
above and below the pad's centre. Bumps whose pad does not lie wholly over the
core are left out. This gives 120 points on ``VDD`` and 108 on ``VSS``. The
points are written by ``scripts/power_sources.py``. With M9 pairs at 8 um,
some ``VSS`` pads covered only one strap, and ``VSS`` dropped 3.11% against
2.83% on ``VDD`` (run ``hold_flavour``).

Drops at successive levels of a hierarchy add, and the chip's drop budget
must be divided between the levels. This partition takes the full 3% (21 mV) from
its M9 supply pins to the cell rails. The drop in the bumps, the package and
any grid above the M9 pins is not part of it and must be budgeted at the
shader core and the chip.

Vt is LVT, with SLVT only where timing repair needs it, at most 28% of cells.
After routing, the ECO stage may give a cell on a short path its RVT twin to
slow that path for hold, since an RVT cell keeps the LVT outline and pins and
needs no new wire.

Test
----

Scan is full. Eight chains cover the ``clk`` domain (``scan_in[7:0]``,
``scan_out[7:0]``) and one the ``ring_clk`` domain (``scan_in[8]``,
``scan_out[8]``). Chains are stitched in placement order. No chain mixes
clocks, and no chain ends on the first stage of a synchronizer, to avoid
adding load to a flop that can go metastable. The ASAP7 scan flops have only
an inverting output, and a chain's output is its input inverted once for
every flop. ``DFFHQx4`` has no scan twin and is kept out of synthesis.

Constraints
-----------

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% on-chip
variation on cells and nets. The register file macro has a typical view only
and takes a 10% derate. Setup uncertainty is 38 ps and hold uncertainty 8 ps
in both modes. Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with
10 fF.

=============================================  =========  ================  ================
Ports                                          Clock      ``func``          ``shift``
=============================================  =========  ================  ================
``inst_valid``, ``inst_warp``, ``inst_word``   clk        500 ps in         5 ns in
``inst_ready``                                 clk        562 ps out        5 ns out
``alu_wb_*``                                   clk        500 ps in         5 ns in
``alu_disp_*``                                 clk        562 ps out        5 ns out
``ld_ret_*`` inputs                            clk        500 ps in         5 ns in
``ld_ret_ready``                               clk        562 ps out        5 ns out
``lsu_disp_*`` outputs                         clk        562 ps out        5 ns out
``lsu_disp_ready``                             clk        500 ps in         5 ns in
``rst_n``, ``scan_en``, ``scan_in[7:0]``       clk        500 ps in         5 ns in
``scan_out[7:0]``                              clk        562 ps out        5 ns out
``scan_in[8]``, ``scan_out[8]``                ring_clk   500 ps in,        5 ns
                                                          562 ps out
``ring_rst_n``, ``ring_in_*``, ``ring_out_*``  ring_clk   5 ns              5 ns
=============================================  =========  ================  ================

In ``func`` the clocks are 1.25 ns and 10 ns, and ``scan_en`` is held low. In
``shift`` both are 10 ns, ``scan_en`` is held high and every port has half the
period. Minimum delays are zero. Because ``scan_en`` is held in both modes, its
change between them is not timed, and the tester must let it settle for a
shift cycle before the first capture or shift edge.

Besides the case analysis on ``scan_en``, the only exceptions are on the crossings between ``clk`` and ``ring_clk``.

============================  ========================  ========================================
Paths                         Exception                 Reason
============================  ========================  ========================================
clk to ring_clk               maximum delay 1.25 ns,    the counter snapshot and the handshake
                              clock latency ignored     flag are held until a two-flop
                                                        synchronizer has sampled the flag, so
                                                        one core cycle bounds the path
clk to ring_clk               no hold check             the held data settles long before the
                                                        ring side samples it
ring_clk to clk               maximum delay 1.25 ns,    the configuration words and the toggle
                              clock latency ignored     are held until a two-flop synchronizer
                                                        has sampled the toggle
ring_clk to clk               no hold check             the held data settles long before the
                                                        core samples it
============================  ========================  ========================================

The partition is one flat level, and its own timing is the flat timing. No
budget inside it is split between levels. The shader core times it through
its abstract and timing model against the budgets above.

ECO revision
------------

The ECO revision is made on the routed base database and is delivered beside
the base revision.

=====================================  ===================  ===================================
Item                                   Base                 ECO
=====================================  ===================  ===================================
load-return pins                       south edge           west edge, south of the band
``ld_ret_*`` input delay               500 ps               625 ps
``alu_disp_*`` output delay            562 ps               688 ps
clock tree, flops, macros              built                as placed in the base
instances added, resized or moved      reference            at most 5%, counted and recorded
netlist                                frozen               proved equivalent to the frozen one
sign-off configuration                 ``warp_issue``       ``warp_issue_eco``, with the base
                                                            limits, a frozen table and its
                                                            own budgets
=====================================  ===================  ===================================

The base is built for the ECO. Its flow reads the ECO revision's budgets on
the load-return inputs (625 ps) and the arithmetic dispatch outputs (688 ps)
in place of the base's, so that the load-return queue and the entry select
behind it meet 625 ps at the base's pins, and sign-off and the base's views
read the base's own 500 and 562 ps. The load-return registers are not fenced:
on the routed database of an earlier pass built at 500 ps, moving the pins
alone left the control paths from ``ld_ret_reg`` through the entry select to
the entry registers 128 ps short at 625 ps, and the ECO's buffers and sizes
recovered only 83 ps of it, because the entry registers' gated clock arrives
early and the ECO may not change the tree. Arithmetic dispatch outputs keep
at least 130 ps of slack at 562 ps, so that 688 ps needs no change.

The ECO is a set of stages on the base's final database, in a build folder of
its own, and never runs a base stage. The frozen RTL and scripts stay as they
are, so the base database can always be rebuilt. The revision's pin order and
``func`` constraints are patches in ``eco/`` applied to copies of the base's
files. The load-return pins go to the west edge from 2 to 106 um in the base's
order, one pin every 0.2 um on M4.

==============  ==============================================================
Stage           Work
==============  ==============================================================
edit            fillers removed, the global router's routes cleared and its
                incremental mode opened, pins moved and their nets unrouted,
                timing repair on placement parasitics in which only cells on
                paths through the moved pins may change, new and resized
                cells legalized around the others, which are locked, and
                every net whose pins changed in name, place or shape unrouted
                and routed globally
detailed route  the nets without wires, run again after a pin without an
                access point (DRT-1231), whose net is then unrouted and routed
                globally too
fill, swaps,    the base's fill, flavour and final steps, in which the flavour
final           swaps keep the flops, macros and clock tree cells
count           disturbed instances against 5%, and the flops, macros and
                clock tree cells against the base
==============  ==============================================================

A swap of threshold-voltage flavour keeps a cell's outline and pin shapes, so
its nets keep their wires. The detailed router also mends wires of nets near
the changed ones, which the sign-off's count of rerouted nets shows.

The clock tree (buffers, nets and sinks), every flop and every macro keep
their cells and places, which the revision's sign-off checks against the base
database. A disturbed instance is one that the revision adds, removes,
resizes or moves, each counted once, and the limit is 5% of the standard
cells of the base's final database, with fillers, taps, end caps and macros
left out (97,709 cells in run ``guard_grid``). The project's count and the
sign-off's frozen figures must agree. Equivalence is proved against the
frozen synthesized netlist.
