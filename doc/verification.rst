Verification of warp_issue
==========================

Testbench
---------

The testbench ``warp_issue_tb`` (``tb/warp_issue_tb.sv``) drives
``warp_issue`` through its ports alone and is written from Interface of
warp_issue. It takes the partition as a black box with C collectors, four
unless ``+collectors`` gives another count, which the bench check never does.
It builds with ``verilator --binary --timing`` and runs once for each entry of
``bench.plusargs`` in ``design.json``, with ``+period_ns`` added last. Each
run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason on the
first mismatch.

``clk`` runs at the period given by ``+period_ns``. ``ring_clk`` runs at
10 ns and starts 3.37 ns after time zero, so its edges never meet those of
``clk``. In the ring run it runs at 10.05 ns instead. The phase between the
two clocks then moves by 0.05 ns every ring cycle and passes through a whole
core period every 25 ring cycles, so the counter and configuration crossings
meet every phase. The edges still never meet, because every ring edge then
falls 20 ps past a multiple of 25 ps. Both resets are held low at the start,
the core reset for 80 core cycles so that it ends after the ring reset.
Inputs are driven at the falling edge of their clock, and the partition is
sampled just before each rising edge.

The testbench models the environment of the partition.

============================  =================================================
Model                         Behaviour
============================  =================================================
front end                     offers one instruction a cycle to a warp whose
                              ``inst_ready`` is high, in program order per
                              warp, rotating over the warps. A scripted mode
                              offers a list strictly in order.
arithmetic pipe               takes every half and returns it as an arithmetic
                              writeback exactly L = 6 cycles later, in order,
                              for instructions with a counted destination (in
                              the random run also for destinations 40 to 63).
load/store pipe               drives ``lsu_disp_ready`` high, at random, in low
                              stretches of 150 to 500 cycles, low throughout a
                              hold case, or low for a set number of cycles
                              from a set offset after a chosen half 0, or the
                              next one, is taken. In a
                              write-after-read case it is low, except for one
                              burst that ends when a chosen half 0 reaches the
                              output register. Stores return nothing.
load returns                  each half of a load is returned on its own,
                              honouring ``ld_ret_ready``, oldest due half
                              first. In the streams of the workload, conflicts,
                              backpressure, core reset, ring and ring reset runs
                              a half returns 14 to 26 cycles after it left, so
                              half 1 comes first for about a third of the
                              loads. In the random run it returns 5 to 57
                              cycles after it left. Elsewhere both halves
                              return 20 cycles after they left, or when a case
                              releases them.
ring master                   one stop on the chain, which sends one frame
                              and checks it in the next ring cycle.
initialisation writes         arithmetic writebacks to every register the
                              runs read, at the start and after a core reset.
                              The starve run also writes registers of warp 8
                              that no instruction reads, to keep one bank busy.
============================  =================================================

A register value is a 64-bit seed spread over the 16 lanes. Results are
hashed from the instruction word, the half and the operands as they left the
port, so a wrong operand propagates into every later reader. With
``+trace`` the testbench prints one line a cycle with the transfers at every
port.

Checks in every run
-------------------

When an instruction is taken, the expected value of each counted source is
fixed. It is the result of the youngest older writer of that register in the
same warp, or else the last initialisation write. The writer's result is
known half by half as its writebacks are sent. The following are checked in
every cycle.

- Every counted source of every half carries the expected value. A source
  whose writer has not yet written that half fails, whichever half was
  written first. Uncounted slots are ignored.
- ``alu_disp_inst``, ``alu_disp_warp`` and ``alu_disp_half`` (and the same
  on the load/store port) match the instruction. Half 0 of an instruction
  leaves before its half 1, with no other half between them on that port.
- Each port serves the instructions of a warp in program order.
- The load/store port is watched by a separate order check on every
  transfer. Half 1 must follow half 0 of the same instruction, and a warp's
  loads and stores must leave in the order in which they were taken. Across
  warps, no instruction may leave ahead of one that was selected before it.
  The select cycle is bounded from the ports. An instruction taken in cycle
  a is selected from a+2 on, ``inst_ready[w]`` high in cycle c+1 shows that
  every instruction of warp w but the youngest was selected by cycle c, low
  shows that the two youngest were not, and half 0 leaves at least five
  cycles after the select.
- While ``lsu_disp_valid`` is high and ``lsu_disp_ready`` low, the whole
  load/store bus is unchanged in the next cycle.
- A warp never has more than 2 + C + S instructions taken whose half 0 has
  not appeared at a port. S is the number of whole instructions that the
  load/store skid buffer can hold, which is one with two collectors (three
  halves) and none with three or four (one half). When ``inst_ready[w]`` is
  low in a live cycle c+1 after the take-up of the configuration, at least two
  of the instructions taken by cycle c must still be without half 0 at a port
  in cycle c+5, because the warp holds two.
- ``inst_ready`` and ``ld_ret_ready`` are low in cycles A+1 to B of a core
  reset (Interface of warp_issue, Core reset). ``inst_ready`` must also be
  low in B+1, because the core takes the configuration in B+1 at the
  earliest and ``inst_ready`` is registered. It rises within 8 ring cycles
  after edge B. Writebacks in cycles A-2 to B are taken as lost, and the
  registers they aimed at are written again.
- The first cycle r after a core reset in which ``inst_ready`` is high marks
  the take-up of the configuration, so r is B+2 or later. The take-up is no
  earlier than r-1, and nothing may be selected before it, so no half 0 may
  leave before cycle r+4. From cycle r on, ``inst_ready[w]`` low is judged
  by the rule above, so it must not fall for a warp that holds nothing.
- ``ld_ret_ready`` is never low for more than T + L + 2C + 10 cycles in a row
  while the core is live, and never low when no load return has been taken
  for that long.
- Every instruction taken outside a reset leaves exactly once. A run waits
  for the partition to drain before its last checks, and then reads every
  register of every warp back through stores.
- The counters are read through the ring once the partition is quiet.
  ``issued``, ``arithmetic out``, ``load/store out``, ``load waits`` and
  ``discarded`` must equal the testbench's own counts since the last core
  reset. ``dual issued`` must be exact where a run knows it, and otherwise no
  more than either pipe's count. ``issue stalls`` and ``bank conflicts`` must
  not exceed the live cycles.
- A frame sent with ``hops`` zero returns with ``hops`` all ones and, for a
  write, unchanged data. Any other frame returns with ``hops`` one lower and
  nothing else changed.
- A run fails when it makes no progress for 3,000 cycles while work is
  outstanding, or when it passes 60,000 cycles.

Runs
----

============================  ===========  ===============================================
Run                           Finding      Checks
============================  ===========  ===============================================
``+test=workload``            R4           12 warps of the two-source mix (50% arithmetic,
                                           25% loads, 25% stores, registers uniform over 0
                                           to 39), defaults, ``lsu_disp_ready`` high, load
                                           halves returned apart. It counts the warp
                                           instructions whose half 1 left either port in
                                           cycles 2,000 to 10,000 after the first take and
                                           prints ``FIGURE
                                           warp_instructions_per_kilocycle``.
``+test=dependent``                        An arithmetic writeback or load return of half 1
                                           at the pins in cycle n makes a dependent head
                                           leave as half 0 in cycle n+6 exactly, through
                                           each source slot, from arithmetic to arithmetic,
                                           load to arithmetic, arithmetic to load and load
                                           to store. Then, for each of the 40 registers,
                                           all 12 warps hold a load pending on it with a
                                           store reading it behind. The returns are
                                           released one warp at a time, starting at a
                                           different warp for each register. Each must
                                           release its own store in n+6, and no store may
                                           leave before its own load has returned. Then
                                           the split returns described below.
``+test=dual``                R2           A held load keeps the head waiting until both
                                           entries are in the buffer. Three pairs must
                                           leave together in n+6. The R2 pair ``LD r8,[r4]``
                                           then ``IADD r8,r5,r6`` and the refusals (second
                                           reads the head's destination, writes its source,
                                           same pipe, pending source, dual issue off, pipe
                                           selected in the previous cycle) must issue
                                           singly. Then one pair in each of the 12 warps
                                           (arithmetic with load, store with arithmetic,
                                           load with arithmetic, in turn) must leave
                                           together in n+6. ``dual issued`` is read after
                                           each case. Then every warp and register r is
                                           swept, each case offered behind an instruction
                                           of the next warp on the head's pipe, so that
                                           head and second are first ready in one cycle.
                                           A second for the other pipe that writes the
                                           head's source r or reads its destination r
                                           must not leave in the head's cycle, nor one
                                           with the same destination r (tried in one warp
                                           for each r). In each warp a pair without
                                           overlap must leave together, and
                                           ``dual issued`` must rise by one.
``+test=conflicts``                        Sources confined to two banks, mostly one, with
                                           random ``lsu_disp_ready`` and load halves
                                           returned apart. An arithmetic writeback and a
                                           load return to the same register and half in
                                           one cycle, both initialisation writes, after
                                           which a store must read the load return's data.
                                           Then initialisation writes through the
                                           load-return port that wait behind a return
                                           held up by arithmetic writebacks to bank 3, in
                                           the head or the second entry, for half 0 or 1,
                                           read by a store or an arithmetic instruction
                                           taken after them. The reader must carry the
                                           return's data. ``bank conflicts`` must be
                                           nonzero.
``+test=latency``             R3           All-arithmetic stream on four warps, sources in
                                           banks 0 and 1, destinations in bank 2, first
                                           greedy-then-oldest, then oldest-first. The select
                                           cycle is taken from ``inst_ready``: with the
                                           warp's buffer full, a rise in cycle c means its
                                           head was selected in c-1. Select to half 0 must
                                           be at most 6 cycles, and exactly 5 and 6 for the
                                           two halves. ``bank conflicts`` must stay 0.
``+test=backpressure``        R16, R18     First, warps 0 to 5 offer arithmetic and warps
                                           6 to 11 one-source stores of bank 3,
                                           oldest-first with dual issue, and
                                           ``lsu_disp_ready`` goes low for 120 cycles, k
                                           cycles after a half 0 is taken, for each k from
                                           0 to 15. Then warps 6 to 11 offer loads and
                                           stores (then stores as second entries behind
                                           arithmetic heads), and ``lsu_disp_ready`` is
                                           low for 300 cycles. Arithmetic halves must keep
                                           leaving in each refusal, with no gap over
                                           T + L + 2C + 22 cycles. The refusal is then
                                           repeated for eight draws of one-source
                                           arithmetic instructions (warps 0 to 5) and
                                           one-source stores (warps 6 to 11) on
                                           registers drawn uniformly, T = 16,
                                           L = 4 and load returns after 10 cycles, where
                                           the gap allowed is 2 (T + L + 2C + 8) + 12
                                           cycles. Then six such draws in which warps 6
                                           to 11 offer in turn a store that reads a drawn
                                           register r and an arithmetic instruction that
                                           writes r. Only halves of warps 0 to 5 count
                                           there, and instructions of warps 0 to 5 must
                                           also keep being taken, within the same gap.
                                           Then the mix with long low stretches of
                                           ``lsu_disp_ready``, load halves returned apart,
                                           and stores followed by an arithmetic write of
                                           the register they read. Then a
                                           write-after-read case for each ordered pair of
                                           collectors. A load or store reads r and is refused
                                           at the port before its half-1 reads land, and a
                                           younger arithmetic instruction of its warp writes
                                           r, with a filler behind it so that its select
                                           shows on ``inst_ready``. Stores of other warps
                                           that read nothing steer the reader into the chosen
                                           collector. Where the halves ahead of the reader
                                           fill the output and skid registers (every pair
                                           with three or four collectors), the writer must
                                           not be selected while the port is refused.
                                           Otherwise (both pairs with two collectors) it must
                                           be selected then, and it waits in a collector. A
                                           writer that left early would give the reader's
                                           half 1 the new value of r. Then
                                           two cases, one with a store and one with a
                                           load, in which the older instruction reads
                                           neither r nor the writer's banks and waits in
                                           its collector behind a refused port. The
                                           writer also reads a held load's register, whose
                                           last half is at the pins in cycle n, and must
                                           leave as half 0 in n+6 while the port is still
                                           refused. Then 12 R16 cases, each with the port
                                           refused for 200 cycles. Two stores wait behind
                                           a third with their half-1 reads of bank 0 still
                                           to make, a younger read of bank 0 waits, and
                                           six load returns to bank 0 beat it. The
                                           waiting read sits in each source slot of each
                                           collector in turn, in a store for slots 0 and 1
                                           and in an arithmetic instruction for slot 2,
                                           which must leave while the port is refused.
                                           Warp 7 holds an arithmetic head that reads
                                           banks 1 and 2 and waits on a held load written
                                           in cycle n, and a second entry.
                                           ``inst_ready[7]`` must rise in n+2, and the head
                                           must leave as half 0 in n+6. Then the lost-read
                                           cases with the port refused. A store of warp 2
                                           reads r behind a full skid register, and a younger
                                           arithmetic instruction W of warp 2 writes r and
                                           reads both sources from bank 0. W must not be
                                           selected while the port is refused (a filler
                                           behind it shows its select on ``inst_ready[2]``).
                                           A read of bank 0 by warp 3, offered after W, sits
                                           at T = 2 in each source slot of each collector in
                                           turn, in a store for slots 0 and 1 and in an
                                           arithmetic instruction with three sources for slot
                                           2, and collector 2, source slot 2 is run again at
                                           T = 16 (collector 1 with two collectors). An
                                           arithmetic reader must leave while the port is
                                           refused, and a store after the store of warp 2.
                                           Warp 7 again holds an arithmetic head behind a
                                           held load written in cycle n, and
                                           ``inst_ready[7]`` must rise in n+2. With two
                                           collectors only source slot 2 is run, because the
                                           load/store room rule keeps a store at select
                                           there. Last,
                                           the store and load order cases described below.
``+test=starve``              R6           Eleven warps of arithmetic code writing bank 0,
                                           while warp 11 loads into bank 0. Then single
                                           stores reading bank 0, with the select inferred
                                           as above, at T = 16 and T = 4. Half 0 must leave
                                           within s + 5 + (T + L + 2C + 8), half 1 within
                                           s + 6 + 2 (T + L + 2C + 8). Then the load return
                                           flood described below. Then hold cases: a read
                                           of bank 0 by warp 3 starves while bank 0 is
                                           written in every cycle for 72 cycles, and stores
                                           stalled at the load/store port keep 0, 1 or 2
                                           collectors busy, so the read sits in each source
                                           slot of the first three collectors in turn. When
                                           a load return took the bank in the one free
                                           cycle ahead of the read, a full warp with a
                                           store at its head must not be selected
                                           (``inst_ready`` stays low) until the cycle after
                                           the last write. Without the load return, only
                                           arithmetic is held, and the store must be
                                           selected before the writes end. Last, at
                                           T = 255 the read sits in each source slot of
                                           each of the four collectors while bank 0 is
                                           written for 320 cycles. Once it has waited more
                                           than T cycles the stores leave, and the
                                           arithmetic head of a full warp must not be
                                           selected until the cycle after the last write.
``+test=core_reset``          R7, R9       Non-default settings (oldest-first, dual issue
                                           off, T = 12), then the core alone is reset in
                                           traffic while offers and writebacks continue. A
                                           writeback and a load return go in the first live
                                           cycle. The first instructions offered after the
                                           reset form a pair, which must issue singly, and
                                           ``dual issued`` must stay 0. Then 36 resets with
                                           ``rst_n`` low for a single cycle, each warp at
                                           three offsets from the ring clock. One
                                           arithmetic instruction is offered to the warp
                                           in every cycle from B+1 on, whether
                                           ``inst_ready`` is high or not, until it is
                                           taken. ``inst_ready`` must be low from A+1 until
                                           its rise at the take-up, which is no earlier
                                           than B+2, and must then stay high while the
                                           warp holds nothing. The offer must not be taken
                                           while ``inst_ready`` is low, and the
                                           instruction must not leave before the take-up
                                           allows. Then ``issued`` is read every few ring
                                           cycles through a 400-cycle reset after traffic
                                           and eight short ones. Every read more than 10
                                           ring cycles after the clear must give 0.
``+test=ring``                R1           Frames for later stops, and answered frames sent
                                           round again, pass unchanged and are not taken.
                                           Unused addresses read zero, read-only registers
                                           and unused bits ignore writes, and counters read
                                           in traffic lie between the counts of 12 ring
                                           cycles earlier and now. With dual issue off
                                           ``dual issued`` stays still, and with it on it
                                           rises. Once quiet, ``issued``, ``arithmetic
                                           out``, ``load/store out``, ``load waits`` and
                                           ``discarded`` are each read 36 times back to
                                           back and must be exact every time.
``+test=ring_reset``          R8           The ring alone is reset in traffic with a frame
                                           in every ring cycle around it. Frames presented
                                           in A+1 to B are neither answered nor forwarded,
                                           and a read in B+1 is answered with the defaults.
                                           The core then takes the defaults (dual issue
                                           rises again), and counters read fresh. With
                                           control 0x1, a core not reset keeps it through a
                                           40-cycle ring reset and takes the defaults
                                           within 8 ring cycles after edge B. Core resets
                                           of 1, 20 and 7 cycles inside ring resets must
                                           bring ``inst_ready`` up within 8 ring cycles
                                           after their edge B, and the first pair must
                                           issue together under the defaults.
``+test=random +seed=7``                   Out-of-range tags, which are discarded and leave
                                           ``inst_ready`` alone, out-of-range writebacks and
                                           load returns, three discards in one cycle, and
                                           register numbers 40 to 63 and load/store
                                           ``src2_en``, which must not wait on a pending
                                           register. Then seeded random instructions with
                                           random settings written through the ring, and
                                           load halves returned apart.
``+test=select_order``                     The reference model's cases ``select_order`` and
                                           ``select_order_oldest`` in ``tests/cases``,
                                           offered strictly in file order. The order in
                                           which half 0 leaves (the arithmetic port first
                                           within a cycle) must match the expected file.
============================  ===========  ===============================================

The two R18 cases were run against a copy of the RTL with the earlier in-order
read rule, in which ``operand_collector`` takes every busy collector of the
warp that has not read both halves as a blocker, whether or not it reads the
destination. The copy was built with Verilator, a plain model of the macro and
``scripts/clock_gate_cell.v``, and is not kept. It passes the other eleven
runs and fails ``backpressure`` at the first case, and at the load case when
that runs alone. The same build of the committed RTL passes both runs.

.. code-block:: text

   BENCH FAIL cycle 8378 (backpressure): R18: warp 2 00ff67eea7265826 writes r38 and waited for the older 00fe1914963a3894 refused at the port, which does not read r38: half 0 still waiting in cycle 8378, expected in cycle 8373

A copy of the RTL whose ``bank_arbiter`` counts every cycle in which a read
loses its bank, as the guard did before its counting rule changed, passes the
other eleven runs and fails ``backpressure`` at the first R16 case.

.. code-block:: text

   BENCH FAIL cycle 8917 (backpressure): R16: warp 7 01148d5fa71e78a4 reads banks 1 and 2 and waits only on the load written in cycle 8906, with lsu_disp_ready low since cycle 8787 and the store of warp 4 behind repeated reads of bank 0 in collector 0, source slot 0: half 0 still waiting in cycle 8917, expected in cycle 8912

Collectors are not seen at the ports, so each R16 case was also run against a
copy in which only one read slot (3c + k for collector c and source slot k)
counts every lost cycle. Each of the twelve copies passes the cases before its
own and fails ``backpressure`` at its own case, on half 0 for source slots 0
and 1 and on ``inst_ready[7]`` for slot 2. A monitor in the copy for slot 8
saw the waiting read lose bank 0 in every cycle, ``hold_arith`` rise once it
had lost more than T cycles and ``hold_all`` rise in the cycle after the first
load return beat it. The same monitor saw neither hold in the whole run on the
present RTL. All copies were built with the bench check's Verilator options
and models, and are not kept.

The mutant check draws that fault for slot 8 as a control mutant. It survived
while the R16 case had its read in source slot 0 only, and is now caught:

.. code-block:: text

   BENCH FAIL cycle 11444 (backpressure): R16: warp 7 016c11fd27da78a4 reads banks 1 and 2 and waits only on the load written in cycle 11433, with lsu_disp_ready low since cycle 11311 and warp 4 0172b1fa6f71e75f behind repeated reads of bank 0 in collector 2, source slot 2: inst_ready[7] still low in cycle 11444, expected to rise in cycle 11435

``make mutants THREADS=2`` on the RTL of commit 8038b50 with this testbench
passed all twelve runs, caught 28 of 30 drawn mutants (one more was proved
equivalent and replaced) and 20 of 20 control mutants, and measured 100% of
lines (434 of 434) and branches (128 of 128), in 6 minutes. The R16 cases
take ``backpressure`` from 10,577 to 13,209 cycles.

With the R16 and R18 cases, the bench check (``make bench THREADS=2``) passes
all twelve runs on the present RTL at 419 warp instructions a kilocycle.

The refusals with drawn registers allow a longer gap than the others, because
arithmetic reads there meet arithmetic writebacks and the reads of stores.
Interface of warp_issue, Bank priority and starvation, bounds a read that only
arithmetic writebacks delay by T + L + 2C + 8 cycles. The gap allowed covers
two such reads, six cycles of select to half 0 and six of collector hold, which
is 84 cycles at C = 4. On the RTL of commit 586f6ba the eight draws pass with the longest
gap 3 to 5 cycles. On the RTL of commit 1f25249, whose stalled load/store
collectors repeat their half-1 reads behind a full skid register, the run fails
at the first draw, with arithmetic issue stopped from cycle 3180:

.. code-block:: text

   BENCH FAIL cycle 3266 (backpressure): Dispatch: other instructions are still selected and leave while the load/store port is refused, but with lsu_disp_ready low since cycle 3155 no arithmetic half has left since cycle 3180 (85 cycles, bound 84)

With ``+seed=1`` to ``+seed=20`` the run fails on the RTL of commit 1f25249 in
every case, 19 times at a draw (after 0 to 5 passing draws) and once, when
all eight draws passed, at the R16 case with the arithmetic instruction in
collector 0, source slot 2:

.. code-block:: text

   BENCH FAIL cycle 18102 (backpressure): Dispatch: warp 4 0b7ce4ce6f71e75f reads bank 0 in collector 0, source slot 2, with lsu_disp_ready low since cycle 17976 and two stores waiting for the port: still waiting in cycle 18102, while other instructions are still selected and leave

It passes all twenty on the RTL of commit 586f6ba. With three collectors
(``+collectors=3``) the RTL of commit 1f25249 fails at a draw with seeds 1 to
5, the default seed at the third. These builds used the bench check's
Verilator options and were run by hand. The bench check
(``--only lock,design,bench -j 4``) passes all twelve runs on that RTL at
419 warp instructions a kilocycle, and ``backpressure`` now simulates
27 us in 0.24 s.

The refusal offsets matter most with two collectors, where a refusal must
never find both collectors holding load/store instructions. A copy of the
present RTL with two collectors, whose scheduler admits a load/store
instruction while five halves wait instead of four, fails ``backpressure`` at
offset 0 when run through ``scripts/bench_collectors.py --collectors 2``:

.. code-block:: text

   FAIL C=2 backpressure: BENCH FAIL cycle 1426 (backpressure): Dispatch: other instructions are still selected and leave while the load/store port is refused, but with lsu_disp_ready low since cycle 1378 no arithmetic half has left since cycle 1378 (47 cycles, bound 46)

A build of that copy in which the gap was printed rather than failed showed
arithmetic stopped for the whole refusal at offsets 0 and 5 and for more than
100 cycles at offsets 10 and 12. The other twelve offsets passed. Without
the offsets ahead of them, the draws caught the copy only at the sixth, by one
cycle (77 cycles, bound 76). ``make bench-collectors`` passes on the
present RTL, with the longest gap over the offsets 8 cycles with two
collectors and 3 cycles with three and four. In the bench check's build with
four collectors, the offsets take ``backpressure`` from 26,986 to 29,162
cycles, and three runs each took 0.19 to 0.36 s before and 0.21 to 0.25 s
after. These copies are not kept.

The draws with stores and writers of their sources cover a younger
instruction that writes a source of a load/store instruction stalled at the
refused port. On the RTL of commit b3c189c the writer was selected into a
collector and waited there for the store, and the arithmetic instructions of
other warps selected after it waited behind it on the arithmetic port until
every collector was full. ``scripts/bench_collectors.py`` on that RTL fails
``backpressure`` at the first of these draws with every count:

.. code-block:: text

   FAIL C=2 backpressure: BENCH FAIL cycle 13696 (backpressure): Dispatch: other instructions are still selected while the load/store port is refused, but with lsu_disp_ready low since cycle 13579 no instruction of warps 0 to 5 has been taken since cycle 13618, so none was selected (77 cycles, bound 76)
   FAIL C=3 backpressure: BENCH FAIL cycle 13482 (backpressure): Dispatch: other instructions are still selected while the load/store port is refused, but with lsu_disp_ready low since cycle 13355 no instruction of warps 0 to 5 has been taken since cycle 13400, so none was selected (81 cycles, bound 80)
   FAIL C=4 backpressure: BENCH FAIL cycle 13484 (backpressure): Dispatch: other instructions are still selected while the load/store port is refused, but with lsu_disp_ready low since cycle 13347 no instruction of warps 0 to 5 has been taken since cycle 13398, so none was selected (85 cycles, bound 84)

On the present RTL, where the writer waits at select, all six draws pass with
two, three and four collectors. The longest gap between arithmetic halves of
warps 0 to 5 is 4 to 13 cycles and between their takes 5 to 14 cycles, with
55 to 61 of their instructions taken in each refusal. A copy of the present
RTL with both the wait at select and the collectors' read-before-write check
removed fails the first draw on the operand check, once the port opens:

.. code-block:: text

   BENCH FAIL cycle 1780 (backpressure): load/store port: warp 7 r2 (source 0) of 00997a6992a080bd half 1 carries the wrong data (lane 0 41f8ab67, expected ec941758)

That copy was built by hand with a bench whose ``backpressure`` run starts at
these draws, and it is not kept. The six draws add about 4,900 cycles to
``backpressure`` and less than 0.2 s of run time with four collectors.

With the wait at select the lost-read cases no longer arise as they were
built. The writer of warp 2 takes no collector while the store's half 0 waits,
so it repeats no half-1 reads of bank 0 and the read of warp 3 is served at
once. The cases now check that the writer is not selected during the refusal.
For the same reason the write-after-read cases check the wait at select in
every pair with three or four collectors. A copy of the RTL of commit 4155c92
with the wait at select removed (both of the scheduler's terms tied low) was
run with copies of the testbench whose ``backpressure`` run starts at the
write-after-read cases, or at the lost-read cases. Both fail at their first
case, except that with two collectors the write-after-read cases pass, because
the reader's half 0 leaves its collector in both pairs:

.. code-block:: text

   C=4 write-after-read: BENCH FAIL cycle 1152 (backpressure): Issue: warp 0 0004ec8087506154 writes r20, a source of the older 0003c0b51660b51e whose half 0 waits in its collector behind the port refused since cycle 1085, and was selected by cycle 1112
   C=3 write-after-read: BENCH FAIL cycle 1152 (backpressure): Issue: warp 0 0004ec8087506154 writes r20, a source of the older 0003c0b51660b51e whose half 0 waits in its collector behind the port refused since cycle 1085, and was selected by cycle 1112
   C=4 lost read: BENCH FAIL cycle 1307 (backpressure): Issue: warp 2 0007e634e78da495 writes r21, a source of the older store 0006d42ad209f543 whose half 0 waits in its collector behind the port refused since cycle 1232, and was selected by cycle 1254
   C=3 lost read: BENCH FAIL cycle 1307 (backpressure): Issue: warp 2 0007e634e78da495 writes r21, a source of the older store 0006d42ad209f543 whose half 0 waits in its collector behind the port refused since cycle 1232, and was selected by cycle 1254
   C=2 lost read: BENCH FAIL cycle 1315 (backpressure): Issue: warp 2 0007e634e78da495 writes r21, a source of the older store 0006d42ad209f543 whose half 0 waits in its collector behind the port refused since cycle 1232, and was selected by cycle 1264

On the RTL of commit 4155c92 ``scripts/bench_collectors.py`` passes with
two, three and four collectors (307, 386 and 422 warp instructions a
kilocycle), and the default bench passes all twelve runs. The lost-read cases
now also run with two and three collectors, and ``backpressure`` simulates
36, 40 and 43 us in at most 0.26 s. They no longer reach the losing read that
caught mutant 103, and the mutant check has not been run again. The copies
are not kept.

R5 concerns port budgets of the ECO configuration and is checked by an early
sign-off run, not by the testbench.

Collector counts
----------------

The bench check builds the partition with its default of four collectors.
``make bench-collectors`` runs ``scripts/bench_collectors.py``, which copies
``rtl/`` into ``build/bench_collectors/cN/rtl`` with the default of
``NUM_COLLECTORS`` in ``warp_issue`` set to N, for N = 2, 3 and 4. It cannot
run when that parameter line is not found exactly once. Each copy is built
with the bench check's Verilator options, the platform's model of the macro
with each write replacing the word instead of ORing into it, and
``scripts/clock_gate_cell.v``. The workload, backpressure and starve runs,
whose checks use C, then run with ``+collectors=N``. Each must end with
``BENCH PASS``, and the workload rate must reach the floor for N, which is the
rate of the RTL of commit 8d1f1e0 in the same run. Run on that RTL, the script
measures exactly the floors, and ``backpressure`` fails there at the first
refusal with every count.

The rates below are from one run of the script on the RTL of commit 586f6ba
and one on the RTL that gives two collectors a skid buffer of three halves and
a room counter of halves (Interface of warp_issue, sections Issue and
Dispatch).

===  =====  ===============  ========================
C    Floor  Commit 586f6ba   Three-half skid buffer
===  =====  ===============  ========================
2    307    300, fail        307
3    381    386              386
4    419    419              419
===  =====  ===============  ========================

On the three-half skid buffer every run passes and every rate reaches its
floor, with two collectors exactly. The script exits with 1 and prints one
``FAIL`` line for each miss, and with 2 when it cannot run. It took 3 minutes
51 seconds on 4 threads. On commit 586f6ba it failed with:

.. code-block:: text

   FAIL C=2 workload: 300 warp instructions a kilocycle, below the floor of 307
   bench_collectors: FAIL

On the RTL of commit 1f25249 with two collectors (``--rtl`` naming a copy,
``--collectors 2``) the script fails on the rate and on the backpressure run,
whose third store and load order case expects the store of the other warp to
leave between them.

.. code-block:: text

   FAIL C=2 workload: 273 warp instructions a kilocycle, below the floor of 307
   FAIL C=2 backpressure: BENCH FAIL cycle 18504 (backpressure): load/store order: the store of the other warp did not leave between A and B

The other nine runs were run once by hand with ``+collectors=2`` and
``+collectors=3`` on the same RTL. ``select_order`` fails with two and three
collectors, because its expected files were made by the reference model with
four. With two, ``dual`` fails at a pair offered behind a third instruction
(``back-to-back pair into empty buffers did not issue together``) and
``ring_reset`` at a pair that issued singly. A pair needs two free collectors.
In the ``dual`` case the first of the three instructions still holds one of
the two when the pair is ready, as the trace shows. The ``ring_reset`` failure
was not traced.
The other runs pass.

Split returns, load/store order and load return floods
------------------------------------------------------

Each of three faults has its own directed case. The scoreboard could clear a
load's register before both halves were written, load/store instructions of
one warp were suspected of leaving out of program order, and load returns
could starve a collector read. The rules checked are those of Interface of
warp_issue, sections Writebacks, Dispatch, and Bank priority and starvation.
The second case passes on every RTL it was run on.

=======================  =================  ==================================================
Case                     Run                Shape and check
=======================  =================  ==================================================
split returns            ``dependent``      A load of r5 by warp 0 is held. Its half 1 is
                                            returned first, and half 0 more than 60 cycles
                                            later, after another warp has loaded and written
                                            in between. The dependent arithmetic instruction
                                            must not leave before half 0 is written, must
                                            leave as half 0 exactly six cycles after that
                                            write, and must carry the new value in both
                                            halves. Variants return the second half in the
                                            next cycles, return half 0 first with a gap,
                                            use a reader that also overwrites the register,
                                            send the first half on the arithmetic writeback
                                            port, and return two loads of one warp as A1,
                                            B1, B0, A0.
load/store order         ``backpressure``   Warp w issues store A and then load B, which read
                                            the same address register. B writes none of A's
                                            registers.
                                            ``lsu_disp_ready`` drops for 1, 2, 3, 5 or 30
                                            cycles once A's half 0 is taken. B follows A
                                            directly, follows an arithmetic instruction,
                                            is offered during the drop, or has a store of
                                            another warp selected between them. The halves
                                            must leave as A0, A1, B0, B1 (with the other
                                            warp's store between A1 and B0), and A's half 1
                                            must leave exactly when the port takes it again.
                                            The order check of every run applies as well.
load return flood        ``starve``         Warps 0 to 10 hold ten loads each into bank 0,
                                            and all 220 halves are released at once, so that
                                            they claim bank 0 back to back whenever
                                            ``ld_ret_ready`` is high. Warp 11's arithmetic
                                            instruction reads bank 0 in source slot 0, 1 or 2
                                            and is selected one cycle before the first of
                                            them is taken. Its half 0 must leave within
                                            s + 5 + (T + L + 2C + 10) and its half 1 within
                                            s + 6 + 2 (T + L + 2C + 10), at T = 16 for each
                                            slot and at T = 4 for slot 0. The
                                            ``ld_ret_ready`` bound applies throughout.
=======================  =================  ==================================================

In the workload, random and other stream runs the load halves are returned
apart as well, so the order of halves is exercised beyond the directed case.

Each case was run on the RTL before and after the scoreboard and starvation
guard change of commit 9c5ed00, with the present testbench built as the
bench check builds it.

=======================  ===================================================  ===============
Run                      Before (RTL of commit ea73c26)                       After (d9cb942)
=======================  ===================================================  ===============
``dependent``            fails in cycle 8,707, where the reader of r5 leaves  pass
                         before half 0 of the load is written
``random +seed=7``       fails in cycle 1,829, where a load/store source      pass
                         carries the old half 0 after the halves came in
                         reverse order
``ring``                 fails in cycle 2,277 in the same way                 pass
``starve``               fails in cycle 6,837, where the bank 0 reader        pass
                         leaves 225 cycles after its select (bound 45)
``backpressure``         pass                                                 pass
=======================  ===================================================  ===============

The load/store order check was seen to fail on two copies of the present RTL
that were altered by hand and not kept. In the first, the load/store port let
the second queued collector go ahead of the first when the first could not
move. In the second, a half moved into the skid register while it was full.
The first copy failed eight runs and the second seven. Every failure was an
order message, within a warp and across warps, except that the backpressure
run of the second copy failed first on the count of instructions held.

Results
-------

The figures below come from one run on the RTL of commit d9cb942 with the
present testbench:

.. code-block:: text

   signoff run signoff/warp_issue.toml --only lock,design,bench,mutants,coverage -j 4

All twelve runs pass. The longest run (``starve``) simulates 19 us in under a
second, and the bench check took 123 s including the build of the
testbench.

=============================  =========  ==========================================
Run                            Result     Note
=============================  =========  ==========================================
``+test=workload``             pass       419 warp instructions a kilocycle,
                                          against the specification's 500
``+test=latency``              pass       1,543 selects inferred, longest select to
                                          half 0 5 cycles
``+test=starve``               pass       ``ld_ret_ready`` low for at most 31 cycles
                                          (bound 40), select to half 0 of a bank 0
                                          reader at most 16 cycles (bound 43). In the
                                          flood, select to half 0 23 cycles at T = 16
                                          (bound 45) and 11 cycles at T = 4 (bound
                                          33), ``ld_ret_ready`` low for at most 2
                                          cycles in a row
``+test=backpressure``         pass       12 write-after-read cases, 5 store and load
                                          order cases
``+test=dependent``            pass       7 split return cases and one interleaved
every other run                pass
=============================  =========  ==========================================

The reference model gives 424 for four collectors on the same mix
(``python3 model/warp_issue_model.py rate``, seed 1), so the testbench runs
about 1% below it.

Coverage of the RTL of commit 8513a08 by all twelve runs together is 100% of
lines (449 of 449) and 100% of branches (134 of 134), against the 90% required, so no
exclusion is needed. ``make mutants``, which ``make ci`` runs, now includes
the coverage check.

The mutant check on the RTL of commit 8513a08 with the pairing sweep of the
dual run (``--only lock,design,bench,coverage,mutants -j 4``, about five
minutes) catches 28 of the 30 drawn mutants (26 are required) and 19 of the 20
control mutants (14 are required). One drawn mutant was proved equivalent and
replaced. Mutant 30 survived the whole sign-off run of ``port_mends``, which
used the testbench before the sweep. It is now caught by ``dual``.

.. code-block:: text

   note: survivor 8 (all): rtl/alu_dispatch.sv:60: alu_port.push stuck at 1 in 'push && remaining == COUNT_BITS'(entry)', in the logic of alu_port.queue
   note: survivor 22 (all): rtl/warp_scheduler.sv:191: ring.config_valid stuck at 1 in 'config_valid && one_available', in the logic of scheduler.warps[10].head_allowed
   note: survivor 107 (control): rtl/warp_scheduler.sv:196: '!second_pipe' stuck at 1, in the logic of scheduler.warps[6].pair_allowed

======  ==============================================  ============================
Mutant  Change                                          Outcome
======  ==============================================  ============================
29      the wait count of the read in collector 0,      caught by the starve run,
        source slot 1, saturates at 251 instead of      at T = 255
        255
30      warp 2's pairing check ignores a second entry   caught by the dual run's
        that writes r15 while the head reads it         sweep
8       an arithmetic port queue entry loaded without   equivalent, by a property
        a push                                          check outside the command
30      head of warp 10 allowed before the              survivor, cannot show at the
        configuration is taken (22 in earlier draws)    ports since commit c6090bd
107     warp 6's load/store second entry paired         survivor, equivalent by the
        without the collector limit                     argument below
103     a lost cycle of read slot 8 counts towards T    caught by the backpressure
        whatever took the bank                          run's read-loss cases
22      collector 1 never records an older reader in    caught by the backpressure
        collector 0 as a write-after-read blocker       run's delayed-reader case
======  ==============================================  ============================

Mutant 29 survived an earlier run of the check with this testbench. It
matters only when T is above 251. The read then never counts as starved, and
arithmetic issue is not held. The starve run used T up to 40 only, so hold
cases at T = 255 with the read in every collector were added. Under the
mutant the arithmetic head is selected while the starved read still waits.

Mutant 8 writes the queue entry just past the valid ones whenever no push
comes. Without a push the count after the cycle equals that entry's index, so
the entry stays outside the valid ones until the next push writes it again,
and the head is decoded from entry 0 only while the count is nonzero. A
property check (SymbiYosys, PDR) of two copies of ``alu_dispatch``, with and
without the change, was run on the same arbitrary inputs from a reset, with
arbitrary queue contents. It proved ``head``, ``take``,
``release_collector``, ``alu_disp_valid`` and ``event_alu_done`` equal in
every cycle, and ``alu_disp_half`` while valid. The other outputs are loaded
on a move, which follows from ``head``. The check is not kept in the
repository. The command's own proof does not finish within its time limit,
so the mutant stays a survivor of the default draw.

Mutant 22 (numbered 20 and 21 in earlier draws) lets warp 10's head be
selected without the configuration. The
core reset run caught it while the RTL raised ``inst_ready`` in B+1 after a
single-cycle reset, because an instruction taken there became the head before
the take-up. Since commit c6090bd no head can exist before the take-up after
any reset. The reset clears every entry together with ``config_valid``, an
entry is written only after a transfer, a transfer needs ``inst_ready``, and
``inst_ready`` is loaded from ``config_valid``. The ``config_valid`` term of
``head_allowed`` therefore changes no output, and no test at the ports can
catch the mutant. The command's own proof did not finish within its time
limit, and no other proof was run, so the mutant stays a survivor of the
default draw. The core reset that ends in the ring's hold sets ``config_valid``
without a capture, and the same argument holds, since it clears the entries too.

Mutant 107 removes the collector limit from a load/store second entry. A pair
needs two available collectors, and every available collector counts as free
or holding arithmetic, so the limit always holds for a pair and its term
changes no output. No test at the ports can catch it. No proof was run.

Mutant 103 counts every cycle in which read slot 8 (collector 2, source slot
2) loses its bank towards T, not only those in which a writeback takes it. The
R16 cases caught it while collectors waiting for a refused port repeated their
half-1 reads. Those reads are masked while the skid register is full, so the
mutant survived the check (``--only lock,design,bench,mutants,coverage -j 4``)
on the RTL of commit eeff5f7. The lost-read cases of ``backpressure`` were
added for it. With the lost read in collector 2, source slot 0 only, the
mutant still survived, because source slot 2 is read only by arithmetic
instructions. The cases now place the read in every collector and source slot.

A copy of the RTL with the change applied by hand to slot 8 alone fails at the
case for that slot (T = 2), and with a copy of the testbench that runs only the
T = 16 case it fails there. On the RTL, a monitor in a copy of the testbench saw
each of the 13 reads in its own collector and slot, losing bank 0 in every
cycle until warp 7 was selected, with no write to bank 0 and neither hold
raised. The copies were built as the bench check builds them and are not kept.
The RTL passes every case. The sweep takes ``backpressure`` from 22,746 to
26,986 cycles, and the bench check of the mutant run below simulated all
twelve runs in 1.85 s.

.. code-block:: text

   BENCH FAIL cycle 24283 (backpressure): Bank priority and starvation: warp 7 0c575f55c79278a4 waits only on the load written in cycle 24272, while warp 3 0c5c38c10f557594 loses bank 0 in collector 2, source slot 2, only to the repeated half-1 reads of warp 2 0c5b30b86741a495, which waits for the refused store 0c5a0fff9254e55f that reads its destination, at T = 2: inst_ready[7] still low in cycle 24283, expected to rise in cycle 24274

The mutant check with these cases (same options, 5 minutes) catches mutant 103
in ``backpressure``, 29 of the 30 drawn mutants and 19 of the 20 control
mutants. Mutants 22 (numbered 23 in this draw) and 107 survive. Mutant 8 was
set aside by the command's own rule in this run and replaced by a mutant that
``dual`` catches.

Since commit 4155c92 a writer of a refused store's source waits at select, so
the lost-read cases no longer produce the repeated reads that slot 8 lost to,
and mutant 103 survived again. The read-loss cases of ``backpressure`` replace
them as its test. Arithmetic instructions of warps 2 and 3 read three sources
each from bank 0 and hold collectors 0 and 1. An arithmetic instruction of warp
4 in collector 2 reads bank 0 in the given source slot and banks 2 and 3 in
the others, so that read loses bank 0 to the older reads for eight cycles.
Nothing writes bank 0 meanwhile (L = 16 for the case). At T = 2 the head of
warp 7, released by its held load in the middle of those cycles, must be
selected in the next cycle. The case is run for each source slot, with four
collectors only, because the head needs collector 3.

In the same draw the configuration mutant is numbered 30, and mutant 22 stops
collector 1 from recording an older reader in collector 0 as a write-after-read
blocker. An arithmetic writer, and a load with three or four collectors, now
waits at select while an older load/store reader's half 0 is in its collector,
so the blocker matters only for a reader whose half 0 has moved or for an
arithmetic reader. In the delayed-reader case of ``backpressure`` an
arithmetic instruction of warp 2 in collector 0 reads r from bank 0 while
writebacks take bank 0 in every cycle up to cycle n. A load that writes r is
selected into collector 1 right behind it and must not leave as half 0 before
n+2. A load return that came early would also reach r ahead of the read and
show as a wrong source. The case runs at every collector count.

Copies of the RTL of commit c0dba52 with each change applied by hand (to
collector 1 alone, and to slot 8 alone) fail ``backpressure`` at four
collectors and pass the other eleven runs. The copy for mutant 22 also fails
``backpressure`` at two collectors. The copies are not kept. The RTL passes all
twelve runs, and ``scripts/bench_collectors.py`` passes at two, three and four
collectors with 307, 387 and 423 warp instructions a kilocycle. In the mutant
check run below ``backpressure`` simulates 35,426 cycles in 0.27 s, against
34,690 in the check on commit 4155c92 with the earlier testbench.

.. code-block:: text

   BENCH FAIL cycle 25578 (backpressure): Dispatch: warp 2 load 16d4066453551516 writes r22 and left as half 0 in cycle 25560, before the older 16d387d823819595 could read r22 from bank 0, which writebacks took up to cycle 25576
   BENCH FAIL cycle 34314 (backpressure): Bank priority and starvation: warp 7 17df553b27a678a4 waits only on the load written in cycle 34303, while warp 4 17e3c57f0f5175a4 reads bank 0 in collector 2, source slot 2, and loses it only to the reads of the older 17e169a32f79a5a6 and 17e26fb86f759565, with no write to bank 0, at T = 2: inst_ready[7] rose in cycle 34309, expected to rise in cycle 34305

The mutant check on the RTL of commit c0dba52 with these cases
(``--only lock,design,bench,coverage,mutants -j 4``, 5 minutes) catches both in
``backpressure``, 28 of the 30 drawn mutants (one more proved equivalent) and 19
of the 20 control mutants. Mutants 8, 30 and 107 survive.

Core reset take-up
~~~~~~~~~~~~~~~~~~

The rule that ``inst_ready`` stays low in B+1 was run on the RTL before and
after commit c6090bd, with the testbench of the same branch built as the
bench check builds it. The RTL before the change had been accepted by a
testbench that let ``inst_ready`` rise in B+1 and counted the next rise as
the take-up.

======================  ========================================  ============
Run                     RTL of commit 7f8f7dc                     RTL of
                                                                  c6090bd
======================  ========================================  ============
``core_reset``          fails at the first single-cycle reset     pass
the other eleven runs   pass                                      pass
======================  ========================================  ============

.. code-block:: text

   BENCH FAIL cycle 4164 (core_reset): R9: inst_ready fff high in cycle 4163, the first live cycle after a core reset, before the configuration can have been taken

A copy of the testbench without the B+1 rule, built only for this and not
kept, still fails on the old RTL four cycles later. ``inst_ready`` falls in
B+2 while warp 0 holds only the instruction taken in B+1.

.. code-block:: text

   BENCH FAIL cycle 4169 (core_reset): inst_ready[0] low in cycle 4164 while the warp held at most one instruction

On the RTL of commit c6090bd the bench check passes all twelve runs
(``--only lock,design,bench -j 2``, 63 s including the build of the
testbench, 2.0 s of simulation). After the single-cycle resets ``inst_ready``
rises 9, 17 or 25 cycles after B, by the reset's offset from the ring clock,
and the offer is taken in that cycle.

Not checked
-----------

- Collector counts other than four in the bench check, which builds the
  default. ``make bench-collectors`` covers three runs with two and three
  collectors, and ``select_order``, ``dual`` and ``ring_reset`` assume four
  (see Collector counts).
- The select cycle of an instruction, except where ``inst_ready`` shows it.
  The order check across warps is only as tight as those bounds, so it sees a
  swap only where the earlier select is certain from the ports. The rule that
  half 0 waits for every older reader of its destination is checked only
  through the operand values. That other older instructions do not hold it
  back is checked only by the two R18 cases, with the older instruction in a
  collector behind a refused port.
- That each write-after-read case of the backpressure run reaches its pair
  of collectors, because collectors are not seen at the ports. The cases
  rely on the lowest-numbered free collector being taken. With three or four
  collectors the writer now waits at select, so only the reader's collector
  is steered. The copies of the RTL in which only one pair's blocker bit was
  cleared predate that wait and were not run again.
- ``issue stalls`` beyond the number of live cycles, and ``dual issued``
  outside the dual and core reset runs.
- The bound on a load return's wait for its bank, which does not show at the
  ports. Only the stretch of ``ld_ret_ready`` low is checked.
- Halves of an arithmetic result returned in reverse order, because the
  arithmetic pipe model returns in order. Load halves cover the rule.
- Writebacks presented in a core reset, whose effect the interface leaves
  open.
- Counter bits 13 to 31, because no run counts beyond 4,222.
- The hold-all rule with the starved read in collector 3, because the store
  that must wait needs a free collector of its own.
- Scan ports, which stay at zero.
- The ``config_valid`` term of each warp's head readiness, which no input can
  reach since commit c6090bd (mutant 22).
- The collector limit of a load/store second entry, which a pair always meets
  (mutant 107).
- The take-up itself, which the ports show only as the first rise of
  ``inst_ready``. A design that raised ``inst_ready`` early, at B+2 or later,
  and kept it high would pass unless an instruction broke the configuration,
  and only the long reset's dual-issue pair checks that.
- A fall of ``inst_ready`` for an empty warp within 8 cycles of a reset's
  start, or where the warp's half 0 is held past c+5, because that rule is
  judged through half-0 departures.
- Single-cycle resets in mid-traffic. Those rounds offer one arithmetic
  instruction to one warp with no other traffic, and the dispatch checks
  still judge cycle A+1, when the logic is already in reset.

Scan shift, four-state and target checks
----------------------------------------

Three scripts cover what the sign-off command does not measure: the scan
chains, unknown values after reset, and the targets of the specification that
no sign-off check reads. They run from the project's root through ``make``,
read the databases that the flow has written and never run a flow stage. A
script exits with 0 when everything passes, with 1 when it finds a fault and
with 2 when it cannot run. A missing tool, file or summary, a report line that
cannot be read, a crash and a time-out all count as cannot run.

=====================  ==============================  ==========================================
Target                 Script                          Input
=====================  ==============================  ==========================================
``scan-shift``         ``scripts/scan_shift.py``       ``final.odb``, ``scan_chains.txt``
``xprop``              ``scripts/xprop.py``            the RTL named in ``design.json``
``xprop-gate``         ``scripts/xprop.py``            ``final.odb``
``targets``            ``scripts/check_targets.py``    ``2_1_floorplan.odb``, ``final.odb``,
                                                       ``flow/settings.tcl``
``check-scripts-bad``  all three                       the bad inputs below
=====================  ==============================  ==========================================

The databases are taken from ``build/flow/results/asap7/warp_issue/base``,
or from another build with ``make FLOW_BUILD=...``. Each can also be named
alone (``SCAN_DATABASE``, ``SCAN_CHAINS``, ``XPROP_DATABASE``,
``TARGET_START``, ``TARGET_FINAL``, ``TARGET_CTS``). Results are written to
``build/checks``. The targets are defined in ``flow/checks.mk`` and use 2
threads.

Scan shift
~~~~~~~~~~

The chains are traced in the netlist of the database, independently of the
flow's record of them. A chain starts at ``scan_in[i]``, passes through
buffers and inverters to the ``SI`` pin of an ``SDFH`` flop, continues from
its ``QN`` to the next flop and must end at ``scan_out[i]``. A fork, a dead
end, a loop, an end at another port and a scan flop that no chain reaches
are faults. Chains 0 to 7 must hold only flops clocked from ``clk`` and
chain 8 only flops of ``ring_clk``, traced back through the tree and the
clock gates. When the flow's ``scan_chains.txt`` exists, every chain must
list the same flops in the same order. Each line of that file that names
scan flops is taken as one chain.

The netlist is then written from the database and simulated in Verilator
with ``scan_en`` high and both clocks at 10 ns. Cell models are made from the
kit's slow-corner Liberty by Yosys, the macros use the platform's
``fakeram_256x128`` model, and the clock gate uses
``scripts/clock_gate_cell.v``, because the kit's model of
``ICGx1_ASAP7_75t_L`` is a UDP and its Liberty gives it no function. Chain i
is fed an 8-bit marker (``1101`` and i in binary) followed by ``0011``
repeated, so every flop holds and toggles both ways. From cycle L on, where L
is the chain's length, ``scan_out[i]`` must repeat the input of L cycles
earlier for at least 64 cycles, inverted when the chain holds an odd number of
inverting stages. Every flop inverts, since ``SDFH`` has only ``QN``. On a
mismatch the script reports after how many cycles the marker came out, if it
did.

Verilator builds the netlist of 87,000 cells in about 4 minutes on 2 jobs,
with its dataflow pass off and the C++ not optimized. The shift itself
simulates in about a second.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/xprop_tb.sv`` runs the RTL in Icarus Verilog (``-g2012``), where
every flop and every macro word starts unknown. The platform's
``fakeram_256x128`` model is used without its specify block, which Icarus
rejects, and the clock gate again uses ``scripts/clock_gate_cell.v``.
``clk`` runs at 1.25 ns and ``ring_clk`` at 10 ns from 3.37 ns. Both resets
are low from time zero, ``ring_rst_n`` for 4 ring cycles and ``rst_n`` for 80
core cycles. After 200 idle cycles, 12 instructions are offered to warps 0 to
3, each warp taking an arithmetic instruction with two sources and a
destination, a load and a store. Arithmetic writebacks return 6 cycles after
each half and load returns 20 cycles after each load half. ``lsu_disp_ready``
is low in one cycle of seven. The ring master sends three frames after the
idle stretch and three at the end.

Let A be the first edge of a domain at which its reset is sampled low.
Outputs are sampled at the falling edge of every cycle from the cycle given
below.

=====================================================  ============================
Output                                                 Judged from
=====================================================  ============================
``inst_ready``, ``ld_ret_ready``                       core cycle A+1
``alu_disp_valid``, ``lsu_disp_valid``                 core cycle A+2
``*_disp_warp``, ``*_disp_half``, ``*_disp_inst``      core cycle A+2, while the
                                                       port's valid is high
``ring_out_valid``                                     ring cycle A+2
=====================================================  ============================

The run fails on any unknown or floating bit in these outputs, on a macro
access with an unknown address or write enable, on a time-out, and when no
instruction, half, load return or frame came through. Note that the check is
optimistic, because Icarus takes the else branch of an ``if`` whose condition
is unknown. While the reset stages are still unknown in the first two cycles,
a register without a reset takes its functional value, which is often known.
A register that holds its own value, such as ``second_valid`` in the
instruction buffer, stays unknown and is caught. Data read from the macros
stays unknown, because the platform's model ORs each write into the old word,
and no data bus is judged.

Four-state simulation of the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make xprop-gate`` runs the same testbench on the netlist of a database,
``final.odb`` unless ``XPROP_DATABASE`` names another, and judges the same
outputs by the same rules. ``scripts/write_netlist.tcl`` writes the netlist in
an OpenROAD session of its own and leaves out taps, fill and decaps, which have
no signal pin and no model. The cells are modelled as in the scan check: Yosys
makes functional models from the kit's slow-corner Liberty, the macros use the
platform's model without its specify block, and the clock gates use
``scripts/clock_gate_cell.v``. The simulation has no delays.

Every flop of the netlist is an ``SDFH``, which Yosys models as a register
that takes the Liberty's next state on the rising edge of ``CLK`` and drives
``QN``. The register has no initial value, so every flop starts unknown, and
the script cannot run if the models give any register one. Synthesis folds
each synchronous reset into the logic ahead of the flop, in most flops as an
input of the gate that drives D (an AND2, AND3 or OA21 fed by the inverted
second reset stage). An unknown passes each cell as the cell's Verilog
expression passes it, which is pessimistic where a signal reconverges or a
select is unknown. A register whose next value in reset
still depends on unknown state is therefore seen, whichever branch the RTL
would have taken.

Note that a flop behind a clock gate whose enable is unknown still takes its
D, because Icarus counts a change from 0 to x as a rising edge. On
``2_5_scan.odb`` and ``4_3_leaves.odb``, 92 of the 123 gates had an unknown
enable at the edge at which the reset first acts, and none from the next edge
on. The registers that drive the judged valid and ready outputs are not
behind a gate.

The netlist of ``4_3_leaves.odb`` (94,701 instances) compiles in 12 s and
simulates in 9 s, and writing the netlist and the models takes about 2 s
more. Compilation and simulation each time out after 30 minutes.

=====================  ======================  =================================
Database               Instances               Result
=====================  ======================  =================================
``2_5_scan.odb``       83,908                  pass
``3_4_chains.odb``     87,519                  pass
``4_1_cts.odb``        91,300                  pass
``4_3_leaves.odb``     94,701                  pass
``final.odb``          96,292                  pass (run ``hold_flavour``)
=====================  ======================  =================================

Every run judged 701 core and 86 ring cycles, in which 12 instructions were
taken, 8 arithmetic and 16 load/store halves dispatched, 8 loads returned
and 6 frames passed, the same as the RTL run. A copy of the RTL without the
reset of ``alu_disp_valid`` passes the RTL run. The netlist in which that
register is fed past its reset gate (the bad input below) fails with
``alu_disp_valid`` unknown in core cycle 3.

Targets
~~~~~~~

``scripts/check_targets.py`` prints one table of target, specification,
measured value and verdict. It fails on any failed row, and on a row whose
database is missing.

=========================================  ===================  ================================
Rows                                       Database             Measured by
=========================================  ===================  ================================
starting utilization, outline              floorplan            ``scripts/check_floorplan.tcl``
keep-out, pin sides, macros, scan flops    final                ``scripts/check_floorplan.tcl``
signal and supply layers                   final                ``scripts/check_floorplan.tcl``
utilization, aspect and SLVT settings      ``settings.tcl``     ``scripts/cell_targets.tcl``
SLVT share, placed cells                   final                ``scripts/cell_targets.tcl``
clock skew and insertion delay             clock tree           ``scripts/clock_targets.tcl``
=========================================  ===================  ================================

``check_floorplan.tcl`` fails on any signal wire or via outside M1 to M7 and
on a supply mesh without shapes on M8 or M9. With ``CHECK_ROUTED=1``, as the
targets run sets it, it also fails on a database without signal wiring. Cells
are counted without taps, fill and decaps, as the cells that have a signal
pin. The placed count is reported against the first planned 50,000 and the
85,000 that the specification now plans, and has no bar.

Clock latency is the late arrival of the rising edge at each register's clock
pin at the slow corner, with the constraints' derates and parasitics
estimated from placement. Skew is the spread of latency over all registers of
a clock and over its port registers, which are the registers reached from a
functional input or reaching a functional output (clock and scan ports
aside). Both are held to the specification's 40 ps. Macro clock pins are
reported separately, and a clock with no buffer between its port and its
registers fails.

Bad inputs
~~~~~~~~~~

``make check-scripts-bad`` runs each script on a bad input. It passes only
when the script exits with 1 and reports the planted fault.

====================  ===================================================  ================================
Script                Bad input                                            Expected report
====================  ===================================================  ================================
``scan_shift.py``     ``SI`` of the middle flop in name order moved back   the chain stops, and its bits
                      to its own data net                                  are wrong at ``scan_out``
                      (``tests/cases/scan_shift_bad.tcl``)
``xprop.py``          the reset of ``second_valid`` removed from a copy    ``inst_ready`` unknown
                      of the RTL (``tests/cases/xprop_bad.patch``)
``xprop.py`` netlist  ``D`` of the ``alu_disp_valid`` flop moved from its  ``alu_disp_valid`` unknown
                      reset AND2 to the gate's other input, in a copy of
                      the database (``tests/cases/xprop_gate_bad.tcl``)
``check_targets.py``  35% of the cells moved to their SLVT twins           SLVT share failed
                      (``tests/cases/targets_bad.tcl``)
====================  ===================================================  ================================

Results
~~~~~~~

These results are from run ``full_pass`` on the RTL of commit 29ee076, whose
detailed route had not finished when they were taken. The scan check ran on
the database in which the chains had just been stitched (``3_4_chains.odb``),
and the targets took the global-route database (``5_1_groute.odb``) in place
of both the final and the clock-tree database.

=====================  =========================================================  ==========
Check                  Result                                                     Time
=====================  =========================================================  ==========
``scan-shift``         pass. Five ``clk`` chains of 2,199 flops, three of 2,198   4 min
                       and the ``ring_clk`` chain of 334, the same as the flow's
                       chain file, 64 to 1,929 bits checked for each chain
``xprop``              pass. 701 core and 86 ring cycles judged                   2 s
``targets``            fail, see below                                            3 min
``check-scripts-bad``  not run in this pass: it needs ``final.odb``               none
=====================  =========================================================  ==========

==============================  =====================================================  ========
Target                          Measured                                               Verdict
==============================  =====================================================  ========
starting utilization, outline   46.0%, 1.40                                            pass
keep-out, pins, macros, scan    no instance, M1 to M5 blocked, 3,952 pins on their     pass
                                sides, 16 macros, 17,923 scan flops
signal layers                   no detailed wiring in this database                    fail
supply layers, west edge        mesh on M8 and M9, pins on M9, west edge free          pass
settings                        0.46, 1.4, SLVT cap 0.28                               pass
SLVT share                      0.3% (306 of 94,753 cells)                             pass
placed cells                    94,753, 1.90 times 50,000, 1.11 times 85,000           report
``clk`` skew, all registers     189.8 ps over 17,589 registers                         fail
``clk`` skew, port registers    122.4 ps over 4,531 registers                          fail
``clk`` insertion delay         439.4 to 629.2 ps, mean 531.1 ps                       report
``clk`` macro clock pins        469.5 to 563.5 ps                                      report
``ring_clk`` skew               35.3 ps over 334 registers, 10.1 ps over 60 port       pass
                                registers
``ring_clk`` insertion delay    110.9 to 146.3 ps, mean 131.2 ps                       report
==============================  =====================================================  ========

The clock rows estimate wires from placement with the platform's default
clock wire values, not the M5 values that the flow sets for clock wires, so
they read later and wider than the flow's own report of the same tree (388.1
to 520.7 ps after its repair, before the leaf stage). Either way the tree misses the
specification's 40 ps of skew on ``clk`` by a factor of three or more. On a
routed database the rows should use extracted parasitics; the script does not
extract yet.

Not checked
~~~~~~~~~~~

- Signal layers on a routed database, and every row on ``final.odb``, which
  did not yet exist.
- Capture and test coverage. The scan check shifts only, without delays and
  with both clocks in phase. Shift timing is left to sign-off in the
  ``shift`` mode.
- Unknown values that Icarus resolves optimistically in the RTL, as described
  above, except where the netlist run sees them, and a reset of one domain
  alone, which the testbench covers in two-state simulation.
- In the netlist run, flops behind a clock gate with an unknown enable, and
  any effect of delays.
