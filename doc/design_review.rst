Design review
=============

The architecture of ``warp_issue`` was reviewed once before design work,
against the requirements, the plan and the base limits. Concrete cases were
worked through the plan cycle by cycle, and its budgets were recomputed. Every
finding below was shown with a failing case and checked before it was
accepted, and the plan was then corrected. The corrected plan is the
Specification of warp_issue.

Tests are testbench runs selected with ``+test=NAME``. Every testbench run
named below passes on the present RTL (bench check at commit 38951ba, see
Verification of warp_issue). The runs marked "not yet run" have not been
made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A stop took a frame at hop count zero but decremented only the frames
       it did not take. A read for stop 1 of four was answered there, left at
       count zero, and was answered again by stops 2 and 3, so the master
       read stop 3's value. A write landed in stops 1, 2 and 3.
     - high
     - Every stop decrements every frame and takes only a frame that arrives
       at zero. An answered frame then leaves at all ones.
     - ``ring``. An answered frame passed back in is not taken again, and
       the returned count names the answering stop.
   * - R2
     - Head ``LD r8,[r4]`` and second entry ``IADD r8,r5,r6`` of one warp
       were paired. The IADD's write cleared the single pending bit of r8,
       and the later load return overwrote r8 after readers had taken the
       IADD's value.
     - high
     - The pairing check also requires different destinations.
     - ``dual``. This pair must issue singly.
   * - R3
     - Three arithmetic instructions selected in cycles 0, 1 and 2 with no
       bank conflict. The pipe takes the first two in cycles 5 to 8, and the
       third's first half arrives in cycle 9, seven cycles after its select.
     - high
     - A pipe is never selected in two consecutive cycles.
     - ``latency``. An assertion holds select to first half at six cycles
       or less on an all-arithmetic stream.
   * - R4
     - With writes first and a quarter of instructions having both sources
       in one bank, a collector is held about seven cycles. Three collectors
       give 3/7 = 0.43 warp instructions a cycle against the required 0.5.
     - high
     - ``NUM_COLLECTORS`` is 4 (about 0.57), within the accepted 2 to 4.
     - ``workload``. Rates with three and four collectors are compared with
       the model's prediction.
   * - R5
     - The first matching port entry of the limits binds, and both catch-all
       entries carried modes. The ECO's 625 ps on ``ld_ret_*`` and 688 ps on
       ``alu_disp_*`` were never reached, so an ECO SDC at the base budgets
       would pass.
     - high
     - The locked limits hold the ``func`` budgets in a catch-all entry with
       no modes, behind the ``shift`` entry, where the ECO configuration's
       own entries tighten it.
     - An early sign-off run of ``warp_issue_eco`` on an SDC still at the
       base budgets, which must fail on ``ld_ret_*``. Not yet run.
   * - R6
     - Eleven warps run arithmetic code whose destinations all fall in bank
       0. A write hits bank 0 every cycle, and a load return and a collector
       read of bank 0 wait for ever. The guard covered load returns only,
       and its bound left out the halves still in the collectors.
     - medium
     - The guard covers load returns and collector reads, with
       ``hold_all`` for reads starved by load returns. The bound is
       T + L + 2C + 8 cycles, with the guard's register stages counted.
     - ``starve``. This stream runs with an assertion of the bound.
   * - R7
     - ``rst_n`` falls before edge E1 and the logic is in reset from E2.
       ``inst_ready`` computed at E2 stays high until E3, so a transfer in
       that cycle is taken and then cleared. ``ld_ret_ready`` loses a load
       return the same way.
     - medium
     - The ready registers are cleared from the first reset stage. They
       are low from E2 and rise only when the logic is live.
     - ``core_reset``. No ready is high while the logic behind it is in
       reset, and no accepted transfer is lost at either edge of the reset.
   * - R8
     - The ring has no ready. A frame sent between the rise of
       ``ring_rst_n`` and the end of the station's two-stage reset is
       dropped, and the master waits for an answer.
     - medium
     - The interface states that frames in reset are dropped and not
       forwarded, that the master sends none then, and the first ring cycle
       in which a frame is taken.
     - ``ring_reset``. Frames sent during the reset are neither answered nor
       forwarded, and one sent in that first cycle is answered.
   * - R9
     - After a core reset alone the core's configuration returns to its
       defaults while the ring still holds dual issue off. For 15 to 20 core
       cycles instructions issue under the wrong settings.
     - medium
     - Issue and ``inst_ready`` stay off after a core reset until the core
       has taken the configuration once, or has seen the ring's reset or the
       hold after it and runs with the defaults.
     - ``core_reset``. Non-default settings are written, the core alone is
       reset, and the first instruction after the reset must obey them.
       After resets of a single cycle, ``inst_ready`` must stay low in the
       first live cycle and until the take-up, and an instruction offered in
       every cycle from then on must not be taken while it is low.
   * - R10
     - Each macro was counted at its view's own power only. With the
       specification's 3 mW added the current is about 195 mA a rail, not
       140 mA, and one feed point per bump at 50 um gives about 3.6% over
       the block and 4.6% over the macro band.
     - medium
     - The grid is derived at about 195 mA a rail, each bump is fed along
       the M9 straps under its pad, and the mesh is densest over the band.
     - The static drop check of the first full sign-off run. Not yet run.
   * - R11
     - A fourth collector also widens the select at both dispatch ports and
       costs about 9,000 cells with overhead, not 4,500. The overhead row
       left out port buffers and SRAM input hold buffers, and the outline
       was to be fixed before the collector count.
     - medium
     - The size table is given for three and four collectors, and the
       outline is derived once the count is set.
     - The first synthesis: four collectors, 77,699 cells. Three collectors
       were measured only in the reference model (381 against 424 per 1,000
       cycles), because the testbench may not override the parameter.
   * - R12
     - The size check passes up to 1.5 times the cell setting of 100,000,
       so a 150,000-cell netlist would pass against a planned 50,000.
     - medium
     - No change. The setting is a ceiling against a broken synthesis, at
       twice the estimate because synthesis settings alone move the count by
       half. The size target is tracked separately.
     - The cell count of every run, recorded in the README against about
       50,000.

A second reading of the plan and the requirements, made without running
anything, found three more cases. Each held for the plan as written. The
design had already closed the second one before that reading, by the rule that
instructions leave each port in select order.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - Warp 0 loads r5. Threads 16 to 31 hit the cache and threads 0 to 15
       miss, so half 1 returns first. A single pending bit cleared at the
       half 1 write lets a dependent instruction issue and read the old
       half 0 of r5.
     - high
     - The scoreboard records the first half written while a register is
       pending and clears the bit at the second, in either order and on
       either port. The interface allows either order.
     - ``dependent`` (half 1 first, 60 cycles apart, and three variants),
       and random half order in seven further runs. The RTL before the fix
       fails ``dependent``, ``random`` and ``ring``.
   * - R14
     - Store A and then load B of one warp, with no shared register. A's
       half 0 leaves and ``lsu_disp_ready`` falls. The plan's only rule
       (older collectors have read their operands) lets B's half 0 leave
       before A's half 1, so threads 16 to 31 load before their own store.
     - high
     - Already handled: instructions leave each port in select order, and
       no half of another instruction leaves between an instruction's two
       halves. Half 1 waits in the skid buffer ahead of any new half.
     - ``backpressure`` with ready dropped for 1 to 30 cycles between A's
       halves, and an always-on order check at the load/store port in every
       run.
   * - R15
     - Eleven warps each have ten loads outstanding to bank 0, returned back
       to back. Load returns win the bank over reads, and the guard stopped
       only issue, so a bank-0 read of the twelfth warp waited about 220
       cycles, and new loads could extend that.
     - medium
     - A load return written ahead of a read that has waited more than T
       cycles holds ``ld_ret_ready`` low in the next cycle, and the bound is
       T + L + 2C + 10. Holding it low until the read is granted, as first
       proposed, would tie ``ld_ret_ready`` to ``lsu_disp_ready`` through a
       read that waits behind an older collector's half-1 read, and could
       deadlock a load/store unit that holds dispatch until its returns are
       taken.
     - ``starve`` releases 220 bank-0 halves against a starved read at
       T = 16 and T = 4 and asserts the bound. The RTL before the fix waits
       225 cycles against a bound of 45.

The review also worked through these and found them sound: read-after-write
through the clear bypass, write-after-read through the in-order read rule,
freedom from deadlock through ``lsu_disp_ready``, 240 of 256 rows used in a
bank, the port count and its fit on each edge (including the ECO's 525 west
pins), the fit of the macro band below the keep-out, routing through the
channels and over the macros, the macro read and bank arbitration within a
cycle, and the 130 ps reserve for the ECO's 688 ps.

The tables above cover the plan as reviewed. The rules below entered the
specification later and were reviewed afterwards against the RTL and the
testbench.

Rules added after the review
----------------------------

Each rule was read in Specification of warp_issue and Interface of
warp_issue, followed through the RTL of commit c6090bd signal by signal, and
worked through for read-after-write, write-after-read and write-after-write
hazards, for lost or repeated writebacks and load returns, for deadlock and
starvation (``lsu_disp_ready`` low, load returns, full collectors, bank
conflicts, ring writes of the select policy, dual issue and T in traffic, and
both resets), and against the latency bound and the sustained rate. Deadlock
freedom rests on one argument for all of them. Every wait points at an older
instruction (the port queue, the write-after-read blockers and
``collector_older`` in ``bank_arbiter``), no instruction in flight needs a
later selection, and so the oldest instruction in flight always moves once
``lsu_disp_ready`` rises and the writebacks ahead of its reads drain.

The bench check (lock, design and bench) passed all twelve runs on the
committed RTL and testbench, at 419 warp instructions a kilocycle. For every
rule a copy of the RTL was then changed to break it and built with the
unchanged testbench, and the twelve runs were made on each copy. A directed
testbench drove the cases of R16, R17 and R19 below and traced the scheduler,
arbiter and collectors cycle by cycle. These builds used Verilator, a plain
model of the macro and the project's model of the clock gate, and are not
kept. On the unchanged RTL the same build passes all twelve runs with the same
figure.

.. list-table::
   :header-rows: 1
   :widths: 5 17 31 24 6 17

   * - Id
     - Rule
     - Checked
     - Finding
     - Severity
     - Covered by
   * - A1
     - Dispatch in select order (Specification, Dispatch order. Interface,
       Dispatch).
     - ``alu_push`` and ``lsu_push`` fill the queues of ``alu_dispatch`` and
       ``lsu_dispatch`` from ``issue_valid`` in s+1, a pair to both queues.
       Only the entry at the head moves, ``pop`` needs ``second_half``, and
       ``release_collector`` equals the half-1 move. The skid buffer keeps
       the order behind a refused port.
     - Sound, and the RTL implements it as stated. The latency bound that
       Interface attaches to the ports is stated too narrowly (R17).
     -
     - Port order check (message "sent ..., but the oldest waiting
       instruction"), load/store order check and ``select_order``. A copy
       whose arithmetic queue lets its second entry pass a first that is not
       ready fails six runs on the port order check.
   * - A2
     - Half-1 read rule (Specification, Bank arbitration).
     - ``read_half``, ``first_half_in``, ``accept``, ``slot_load``,
       ``second_half_landed`` and the repeat term of ``read_request`` in
       ``operand_collector``. Half-1 data is taken only in the cycle in which
       half 0 moves or later, never overwrites half 0, and a dropped read is
       requested again.
     - Sound for hazards, and the RTL implements it as stated. The
       repeated reads tied all issue to ``lsu_disp_ready`` through the guard
       (R16, since closed), and the specification named only one of their
       causes (R19).
     - medium (R16)
     - Operand check (message "carries the wrong data") in every run with a
       refused load/store port. A copy that takes half-1 data at once fails
       nine runs there. A copy that drops without a repeat fails nine runs,
       seven of them on "no progress for 3000 cycles".
   * - A3
     - ``hold_all`` (Specification, Starvation guard).
     - ``hold_all`` in ``bank_arbiter`` from ``read_starved`` and the sticky
       ``lost_to_load``, registered, and ``pipe_open`` of both pipes in
       ``warp_scheduler``, which also stops pairs. It falls in the cycle after
       the read is granted, and the work it waits for needs no selection.
     - Sound, and the RTL implements it as stated. It also stopped all
       selection for as long as the port was refused when the read lost to
       repeated half-1 reads (R16). The guard now counts only losses to
       writebacks.
     - medium (R16)
     - Hold rounds of ``starve`` (message "hold all: warp 4 selected").
       Only that check fails on a copy without ``hold_all`` and on a copy
       without the sticky term.
   * - A4
     - A collector counts free in the cycle its half 1 moves out
       (Specification, Dispatch order and Collector count and sustained
       rate. Interface, Dispatch).
     - ``collector_free`` in ``warp_issue`` is ``~collector_busy |
       collector_release``, decoded from registers. ``allocated`` masks the
       choice in s+1, the issue bus loads the collector at the end of s+1,
       after the move, and a queue never holds more than C entries. Blocker
       bits that point at the freed collector clear in the edge of the move,
       and age bits when it is loaded again, while it requests nothing.
     - Sound, and the RTL implements it as stated.
     -
     - A copy that frees a collector at its half-0 move fails every run,
       ten of them on "no progress for 3000 cycles". A copy that frees it a
       cycle late fails only ``select_order``. Its workload figure falls to
       405, which the testbench does not judge.
   * - A5
     - Write-after-read wait narrowed to older readers of the destination
       (Specification, Dispatch order. Interface, Dispatch, third rule).
     - ``reads_destination``, ``same_warp`` and ``blockers`` in
       ``operand_collector``, set at load from busy collectors of the warp
       that read the destination and have not read both halves, and
       ``war_clear`` on the half-0 move at both ports. A pair relies on the
       pairing check. Reads of other registers may then pass each other,
       because the scoreboard holds read-after-write and write-after-write.
       An arithmetic writer of a source of a load/store instruction whose
       half 0 is still in its collector waits at select instead
       (``head_writes_unread`` and ``pair_writes_unread`` in
       ``warp_scheduler``, loads too with three or four collectors), so the
       blockers hold a writer only for reads that need no port.
     - Sound, and the RTL implements it as stated. The rule replaces the
       in-order read rule, so the finding above on write-after-read through
       that rule no longer applies and this row stands for it. The narrowing
       itself is not tested (R18).
     - low (R18)
     - Twelve write-after-read pairs and the write-after-read stream of
       ``backpressure``. A copy without blockers fails three runs ("half 1
       carries the wrong data").
   * - A6
     - Fix of R13 (Specification, Issue loop. Interface, Issue and
       Writebacks).
     - ``half_written`` in ``scoreboard`` toggles on a write to a pending
       register, ``clear`` needs it, and a set wins over a clear. The
       one-hot ``written_*`` inputs come from registers and are gated with
       ``load_served``. Both halves of a register share a bank, so they are
       never written in one cycle, and writes to a register that is not
       pending change neither bit.
     - Sound, and the RTL implements it as stated.
     -
     - Split returns and exact timing of ``dependent``, and the operand
       check (messages "expected in cycle" and "left before its producer
       ... wrote it"). A copy that clears at the first half fails eight
       runs.
   * - A7
     - Fix of R15 (Specification, Starvation guard. Interface, Bank
       priority and starvation).
     - ``starved_read_lost_to_load`` in ``bank_arbiter`` per source slot,
       and ``ld_ret_ready`` in ``writeback_input``. The queue of two never
       overflows, no return is lost or taken twice, and each beat closes
       ``ld_ret_ready`` for one cycle only. The timeline of the bound was
       traced.
     - Sound, and the RTL implements it as stated. One sentence of
       Interface overstates it (R19).
     - low (R19)
     - Load return floods of ``starve`` (message "beyond the read bound").
       A copy without the term fails there, 225 cycles against 40.
   * - A8
     - Clock-gate enables of the instruction buffer, issue register and
       load-return entries from registers and pins (Specification, Dispatch
       order).
     - ``head_gate`` (``write || head_valid``) and ``second_gate``
       (``write``) in ``instruction_buffer``, ``issue_gate``
       (``|head_valid``) in ``warp_scheduler`` and the entry gates in
       ``writeback_input``. For every next-state case the entry changes only
       in a cycle with its gate enabled, and the select only chooses the
       data.
     - Sound, and the RTL implements it as stated.
     -
     - Port order and operand checks of every run. A copy whose head gate
       lacks ``write`` fails all twelve runs, and one whose first load-return
       entry lacks ``count == 2`` fails eight.

Finding R16 is closed by a change to the guard's counting in
``bank_arbiter``, made after the RTL freeze with this finding as its reason,
and by a directed case in the testbench. R18 is closed by a directed case in
the testbench, and the wording of R17 and R19 is corrected in Interface of
warp_issue and Specification of warp_issue.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R16
     - Stores of warps 2, 3 and 5 read bank 0 while ``lsu_disp_ready`` is
       low. The first fills the output and skid registers. The other two
       wait in collectors whose half-1 reads of bank 0 are dropped and
       repeated, one in odd and one in even cycles, so a younger arithmetic
       read of bank 0 by warp 4 loses in every cycle. ``hold_arith`` rises
       when the read has waited more than T = 16 cycles. A load return then
       beats it, and ``hold_all`` stays high until the port opens. An arithmetic
       instruction of warp 7 reading banks 1 and 2 only, offered in cycle
       260, was selected in cycle 403, three cycles after the port opened.
       A monitor added to a copy of the testbench finds ``hold_arith`` high
       in 4,669 live cycles of ``backpressure``, 4,590 of them with the port
       refused (``random``: 287 and 277). No
       hazard and no deadlock follow, but issue of every warp waits for
       ``lsu_disp_ready``, and Interface names only younger instructions of
       the stalled warp.
     - medium
     - Fixed. The guard counts only the cycles in which a writeback takes
       the read's bank, which is all that its hold can relieve, so a read
       behind an older collector's half-1 reads raises no hold. A
       load/store collector whose half 0 is still in its slots makes no
       half-1 read while the skid buffer is full, so the read of warp 4
       is served during the refusal. Interface, sections Bank priority and
       starvation and Dispatch, states the outcome.
     - ``backpressure``, R16 case (warp 7 must leave as half 0 in n+6 while
       the port is refused). It fails on a copy with the old counting.
       Model test of the same case.
   * - R17
     - Store D of warp 1 has both sources in bank 0, so its own second read
       loses twice. Store B of warp 0 reads r1 and is selected two cycles
       later, behind D on its port. Arithmetic A of warp 0 writes r1 and is
       selected in the next cycle (205). ``lsu_disp_ready`` is high
       throughout. Neither A, nor an older instruction on its port, nor B
       meets a bank conflict, but A waits for B's reads and B waits behind D, so A's half 0 leaves in
       cycle 212, seven cycles after its select. With arithmetic writebacks
       to bank 0 of warp 1 for 12 cycles it takes 19.
     - low
     - Corrected. Interface, Dispatch now takes the condition of
       Specification, Dispatch order ("no bank conflict delays the
       instruction, an older instruction on its port or an older
       instruction of its warp"), which covers the case. The requirement's
       six cycles without bank conflicts hold.
     - ``latency`` checks the bound on an all-arithmetic stream only.
   * - R18
     - A copy of the RTL with the earlier in-order read rule (a blocker for
       every busy collector of the warp) passes all twelve runs. Only the
       workload figure falls, from 419 to 389, and the testbench does not
       judge it. The rule that older instructions that do not read the
       destination do not hold it back has no check.
     - low
     - Closed by a directed case in ``backpressure``: an older load or
       store of the warp that does not read the destination is held at the
       refused port, and the arithmetic writer must leave in s+5. The copy
       with the earlier rule fails it ("R18: ... still waiting").
     - ``backpressure`` (message "R18:").
   * - R19
     - Specification, Bank arbitration says that half-1 data is dropped only
       under port contention. In R17's case with writebacks, A is the only
       instruction on the arithmetic port and waits for the write-after-read
       rule alone, and its half-1 reads of banks 2 and 3 are granted and
       dropped in every other cycle from 208 to 220. Interface, Bank priority
       and starvation says that ``ld_ret_ready`` never depends on
       ``lsu_disp_ready``. In R16's case it is low in cycle 252 because the
       read waited behind repeats that the refused port caused. It rises in
       the next cycle, so it never waits for ``lsu_disp_ready``, which is
       what the deadlock argument needs.
     - low
     - Corrected in both documents.
     - None needed.

Not checked: no property check or model check was run on these rules, and
deadlock freedom rests on the argument above and the runs. The rules were
simulated only with C = 4 and with the random run at seed 7. Resets in the
middle of each rule and ring writes in traffic were followed in the RTL (a
core reset clears the wait counters, holds, half-written bits, blockers and
queues at one edge, and the ring settings act only in the select and the
guard's compare), and were simulated only as the core reset, ring and random
runs do. The gate enables were checked in RTL simulation with a behavioural
clock gate, not on the netlist, and their timing is left to sign-off. The
reference model was neither read nor run. The rules do not restore the
sustained rate, which stays at 419 against 500.

Review of the first full pass
-----------------------------

The routed database of run ``guard_grid`` and its whole sign-off run were
reviewed against the requirements, the specification and the ECO revision's
budgets. Each finding below was shown on that database or its reports.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - Static drop on ``VSS`` 3.08% (21.6 mV) against 3%, worst at a clock
       delay buffer at the west end of the rows in the upper pin channel of
       lane group 1 (x = 68.4 to 79.4 um). Those rails meet an M5 pair only
       at x = 78.6 um, because the 10.8 um pitch puts the next pair at
       67.8 um, west of the rows, so the rows are fed from one end through
       about 10 um of M1 and M2 rail. ``VDD`` reads 17 mV at the same cells.
       The other three channels have ends 5 to 6 um from a pair.
     - high
     - An M5 pair at each end of every pin channel's rows where the core
       pairs leave that end more than 1 um away (six pairs in the four
       channels), and no denser grid elsewhere. On the final database of
       ``guard_grid`` with this grid, the drop was 2.05% on ``VSS`` and
       1.62% on ``VDD``.
     - Sign-off's grid and ir checks on the rebuilt base.
   * - R21
     - Clock skew of ``clk`` 168.5 ps over all registers and 131.8 ps over
       the port registers against the specification's 40 ps, with 4,550 hold
       buffers from the tree stage's repair. The registers of one clock gate
       spread over 120 um at the median and up to 260 um, so the builder's
       branch below a gate crosses strips, and the balancing step raises
       early groups but cannot bring late registers in.
     - medium
     - A third attempt at the tree: a gate whose registers lie in several
       strips is cloned, one gate for each strip. Judged at the tree stage
       against the present tree on the same placement (see the record of
       the closure run).
     - Targets (clock skew) on the final database.
   * - R22
     - The load-return queue is placed by timing, and the specification
       said that its input registers sit in the south-west corner. At the
       ECO revision's 625 ps, the load-return paths of ``guard_grid`` miss by
       105 ps on sign-off's parasitics before any pin moves: the worst runs
       from ``ld_ret_reg`` through the entry select (about 13 cells and a
       fanout of 86) to an entry register whose gated clock arrives 72 ps
       before the mean.
     - high
     - The base is built to the ECO revision's 625 ps on the load-return
       inputs and 688 ps on the arithmetic dispatch outputs (the flow's
       constraints), so that the revision's moved pins need only wires and
       buffers. Sign-off and the base's views keep 500 and 562 ps. The
       specification now says that the queue is placed by timing.
     - ECO trial on ``guard_grid`` and the ECO revision's sign-off.
   * - R23
     - No run showed the ``alu_disp_*`` output slack that the specification
       promises (130 ps at 562 ps for the 688 ps budget).
     - low
     - Reported: 296.9 ps at 562 ps at SS with the sign-off constraints and
       parasitics on the final database of ``guard_grid``, so 170.9 ps at
       688 ps.
     - ECO trial on ``guard_grid`` and the closure run.
   * - R24
     - The outline was derived from the synthesized area at every run, so
       the guard change of commit 8038b50 moved the core by 0.864 um.
     - low
     - The outline is fixed at the frozen RTL's 231.552 by 324.000 um core
       (die 233.712 by 326.160 um), and the die area is a goal of the
       sign-off limits.
     - Sign-off's goals check.
   * - R25
     - The README said that the specification plans about 85,000 placed
       cells, and the final database of ``guard_grid`` has 97,709.
     - low
     - The README and the specification state the synthesized and placed
       counts with their runs, and the targets script reports the placed
       cells by the step that made them (synthesis, clock tree, scan
       enable, port buffers, hold buffers, repair).
     - Targets on the final database.
   * - R26
     - The sustained rate is 419 against 500 warp instructions a kilocycle.
       Three attempts have been made: the first design (381), early free
       with the narrowed write-after-read wait (419), and the ranked rule
       sets of run ``rate_study``, which reach at most 490 in the model while
       the specification's bank order holds. Every rule set above 500 lets
       reads pass waiting load returns, and the requirements' arbiter grants
       writes ahead of reads.
     - medium
     - None before release 1.0. The goal stays listed with its best figure
       and this cause.
     - Sign-off's goals check (listed).
