Verification
============

Testbench
---------

The testbench ``warp_issue_tb`` (``tb/warp_issue_tb.sv``) drives
``warp_issue`` through its ports alone and is written from Interface of
warp_issue. It takes the partition as a black box with C = 4 collectors. It
builds with ``verilator --binary --timing`` and runs once for each entry of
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
                              writeback exactly L = 6 cycles later, for
                              instructions with a counted destination (in the
                              random run also for destinations 40 to 63).
load/store pipe               drives ``lsu_disp_ready`` high, at random, in low
                              stretches of 150 to 500 cycles, or low throughout
                              a hold case. In a write-after-read case it is
                              low, except for one burst that ends when a chosen
                              half 0 reaches the output register. Each half of
                              a load returns 20 cycles after it left (5 to 34
                              in the random run), half 0 first, honouring
                              ``ld_ret_ready``. Stores return nothing.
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
same warp, known once that writer's writeback has been sent, or else the last
initialisation write. The following are checked in every cycle.

- Every counted source of every half carries the expected value. A source
  whose writer has not yet written that half fails. Uncounted slots are
  ignored.
- ``alu_disp_inst``, ``alu_disp_warp`` and ``alu_disp_half`` (and the same
  on the load/store port) match the instruction. Half 0 of an instruction
  leaves before its half 1, with no other half between them on that port.
- Each port serves the instructions of a warp in program order.
- While ``lsu_disp_valid`` is high and ``lsu_disp_ready`` low, the whole
  load/store bus is unchanged in the next cycle.
- A warp never has more than 2 + C instructions taken whose half 0 has not
  appeared at a port. When ``inst_ready[w]`` is low in a live cycle c+1, at
  least two of the instructions taken by cycle c must still be without half
  0 at a port in cycle c+5, because the warp holds two.
- ``inst_ready`` and ``ld_ret_ready`` are low in cycles A+1 to B of a core
  reset (Interface of warp_issue, Core reset), and ``inst_ready`` rises
  within 8 ring cycles after edge B. Writebacks in cycles A-2 to B are taken
  as lost, and the registers they aimed at are written again.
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
                                           to 39), defaults, ``lsu_disp_ready`` high. It
                                           counts the warp instructions whose half 1 left
                                           either port in cycles 2,000 to 10,000 after the
                                           first take and prints ``FIGURE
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
                                           leave before its own load has returned.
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
                                           each case.
``+test=conflicts``                        Sources confined to two banks, mostly one, with
                                           random ``lsu_disp_ready``. An arithmetic
                                           writeback and a load return to the same register
                                           and half in one cycle, where the load return's
                                           data must stand. ``bank conflicts`` must be
                                           nonzero.
``+test=latency``             R3           All-arithmetic stream on four warps, sources in
                                           banks 0 and 1, destinations in bank 2, first
                                           greedy-then-oldest, then oldest-first. The select
                                           cycle is taken from ``inst_ready``: with the
                                           warp's buffer full, a rise in cycle c means its
                                           head was selected in c-1. Select to half 0 must
                                           be at most 6 cycles, and exactly 5 and 6 for the
                                           two halves. ``bank conflicts`` must stay 0.
``+test=backpressure``                     The mix with long low stretches of
                                           ``lsu_disp_ready``, and stores followed by an
                                           arithmetic write of the register they read.
                                           Then 12 write-after-read cases, one for each
                                           ordered pair of collectors. A load or store
                                           reads r and is refused at the port before its
                                           half-1 reads land, and a younger arithmetic
                                           instruction of its warp writes r. Stores of
                                           other warps that read nothing place the two in
                                           the chosen collectors. A writer that left
                                           early would give the reader's half 1 the new
                                           value of r.
``+test=starve``              R6           Eleven warps of arithmetic code writing bank 0,
                                           while warp 11 loads into bank 0. Then single
                                           stores reading bank 0, with the select inferred
                                           as above, at T = 16 and T = 4. Half 0 must leave
                                           within s + 5 + (T + L + 2C + 8), half 1 within
                                           s + 6 + 2 (T + L + 2C + 8). Then hold cases: a
                                           read of bank 0 by warp 3 starves while bank 0
                                           is written in every cycle for 72 cycles, and
                                           stores stalled at the load/store port keep 0, 1
                                           or 2 collectors busy, so the read sits in each
                                           source slot of the first three collectors in
                                           turn. When a load return took the bank in the
                                           one free cycle ahead of the read, a full warp
                                           with a store at its head must not be selected
                                           (``inst_ready`` stays low) until the cycle after
                                           the last write. Without the load return, only
                                           arithmetic is held, and the store must be
                                           selected before the writes end.
``+test=core_reset``          R7, R9       Non-default settings (oldest-first, dual issue
                                           off, T = 12), then the core alone is reset in
                                           traffic while offers and writebacks continue. A
                                           writeback and a load return go in the first live
                                           cycle. The first instructions offered after the
                                           reset form a pair, which must issue singly, and
                                           ``dual issued`` must stay 0.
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
                                           rises again), and counters read fresh.
``+test=random +seed=7``                   Out-of-range tags, which are discarded and leave
                                           ``inst_ready`` alone, out-of-range writebacks and
                                           load returns, three discards in one cycle, and
                                           register numbers 40 to 63 and load/store
                                           ``src2_en``, which must not wait on a pending
                                           register. Then seeded random instructions with
                                           random settings written through the ring.
``+test=select_order``                     The reference model's cases ``select_order`` and
                                           ``select_order_oldest`` in ``tests/cases``,
                                           offered strictly in file order. The order in
                                           which half 0 leaves (the arithmetic port first
                                           within a cycle) must match the expected file.
============================  ===========  ===============================================

R5 concerns port budgets of the ECO configuration and is checked by an early
sign-off run, not by the testbench.

Results
-------

The figures below come from one run on the present RTL:

.. code-block:: text

   signoff run signoff/warp_issue.toml --only lock,design,bench,mutants -j 4

All twelve runs pass. They took 1.6 s of simulation together, and the bench
check took 44 s including the build of the testbench.

=============================  =========  ==========================================
Run                            Result     Note
=============================  =========  ==========================================
``+test=workload``             pass       419 warp instructions a kilocycle,
                                          against the specification's 500
``+test=latency``              pass       1,543 selects inferred, longest select to
                                          half 0 5 cycles
``+test=starve``               pass       ``ld_ret_ready`` low for at most 31 cycles
                                          (bound 40), select to half 0 of a bank 0
                                          reader at most 16 cycles (bound 43)
``+test=backpressure``         pass       12 write-after-read cases, one for each
                                          ordered pair of collectors
every other run                pass
=============================  =========  ==========================================

The reference model gives 424 for four collectors on the same mix
(``python3 model/warp_issue_model.py rate``, seed 1), so the testbench runs
about 1% below it.

The mutant check took 335 s. It catches 28 of the 30 drawn mutants (26 are
required) and 20 of the 20 control mutants. One more drawn mutant was proved
equivalent and replaced. Mutant 24 survived the previous testbench and is now
caught by the backpressure run. The two survivors change nothing that can be
seen at the ports.

======  ==============================================  ============================
Mutant  Change                                          Outcome
======  ==============================================  ============================
24      collector 1 never records collector 0 as an     caught by the backpressure
        older reader of its destination                 run, reader in collector 0
                                                        and writer in collector 1
27      bit 5 of the counter snapshot inverted          caught by the ring run, on
        (``issued``)                                    the drifting ring clock
8       entry 1 of the arithmetic port queue loaded     not observable
        without a push
23      head of warp 10 allowed before the              not observable
        configuration is taken
======  ==============================================  ============================

Under mutant 24 the arithmetic writer leaves while the store ahead of it in
collector 0 is still held at the port. Its writeback of r20 reaches the
register file before the store reads half 1, so the store's half 1 carries
the new value and the run fails in cycle 6,259.

Mutant 27 toggles the snapshot bit in every core cycle that it holds, so the
value read depends only on how many core cycles pass before the ring side
captures it. With ``ring_clk`` at exactly 8 core periods that count never
changes, which is why the ring run uses a drifting ring clock.

Mutant 8 writes entry 1 of the queue whenever exactly one instruction stays
queued. Entry 1 is read only while two or more instructions are queued, and
the queue can grow to two only through a push that writes entry 1 again, so
the stale value never reaches the port. Mutant 23 lets warp 10's head be
selected without the configuration. A head exists only after an instruction
has been taken, ``inst_ready`` rises only a cycle after the configuration is
in force, and the configuration is dropped only by a core reset, which clears
the heads in the same cycle. No head is therefore ever present without the
configuration.

Not checked
-----------

- The rate with three collectors, because the testbench overrides no
  parameter. The reference model gives that figure.
- The select cycle of an instruction, except where ``inst_ready`` shows it.
  The rule that half 0 waits until every older instruction of its warp has
  read its operands is checked only through the operand values.
- That each write-after-read case of the backpressure run reaches its pair
  of collectors, because collectors are not seen at the ports. The cases
  rely on the lowest-numbered free collector being taken. Each case was seen
  to fail once on a copy of the RTL in which only that pair's blocker bit was
  cleared.
- ``issue stalls`` beyond the number of live cycles, and ``dual issued``
  outside the dual and core reset runs.
- The bound on a load return's wait for its bank, which does not show at the
  ports. Only the stretch of ``ld_ret_ready`` low is checked.
- Writebacks presented in a core reset, whose effect the interface leaves
  open.
- Counter bits 12 to 31, because no run counts beyond 3,822.
- The hold-all rule with the starved read in collector 3, because the store
  that must wait needs a free collector of its own.
- Scan ports, which stay at zero.
