Sustained rate of the two-source mix
====================================

The first complete design with four collectors measured 381 warp instructions
per 1,000 cycles in the testbench's workload run, against the 500 that the
limits require. Two rules of the operand side were then changed, first in the
reference model and then in the RTL. The rate rose to 419, which still misses
the goal.

=====================  ===========  ===========  ===========
Source                 2 collectors 3 collectors 4 collectors
=====================  ===========  ===========  ===========
plan's estimate        none         430 to 470   about 570
model, first design    274          348          385
testbench, first       not built    not built    381
model, both rules      308          381          424
testbench, both rules  not built    not built    419
=====================  ===========  ===========  ===========

Model figures come from ``python3 model/warp_issue_model.py rate`` (seed 1).
Seeds 2 and 3 give 416 and 425 with four collectors. The testbench figure is
the ``workload`` run's ``FIGURE`` line. Three and two collectors need a
parameter override, which the testbench may not make, so only the model gives
them.

Cause
-----

Collectors are busy in 98% to 100% of cycles, so the rate is the collector
count over the hold time. In the first design an instruction took 10.4 cycles
from select to its last half with four collectors, where the plan assumed about seven. Three causes
were found in the model's traces:

- both halves of a source sit in one bank, so a lost read costs two cycles,
- older collectors' reads win against younger ones, not only writes against
  reads,
- a half-1 read that lands while half 0 still waits for its port is
  discarded and read again.

Two costs came from the rules rather than from the banks. The free flag was
registered behind the half-1 move, so a collector sat idle for one cycle
after every instruction. The write-after-read rule made every instruction
wait until all older instructions of its warp had read all their operands,
although only an older reader of its destination can be hurt.

Fix
---

The collector now counts free in the cycle in which its half 1 moves into the
dispatch output register. The flag is decoded from the port head, the
collector's own half-1 state and the empty skid entry, all of them registers,
so neither ``lsu_disp_ready`` nor the arbiter enters the issue loop. The issue
bus loads the collector at the end of the next cycle, after the move.

The first half of an instruction now waits only for older instructions of its
warp whose counted sources include its destination. Each collector compares
the destination with the sources of the busy collectors when it loads. The
pairing check already keeps the second entry of a pair from writing a source
of its head, so the partner logic that let a pair leave together could be
removed.

The select-order case was regenerated. Its third spacer count changed from 5
to 2 because the old spacing let the order move when a discarded half-1 read
retries a cycle later.

==========================================  =========  =========
Figure (four collectors)                    Before     After
==========================================  =========  =========
testbench workload, per 1,000 cycles        381        419
model, per 1,000 cycles                     385        424
model, select to collector free             10.38      9.40
model, discarded half-1 reads per instr.    1.15       0.84
model, pairs per 1,000 cycles               1.6        6.2
quick synthesis, cells                      61,290     61,243
==========================================  =========  =========

The cell counts come from a quick Yosys synthesis of the flattened top with
four collectors, mapped by ABC at 1,250 ps to the ASAP7 LVT cells at the SS
corner, and include the 16 macros. The count falls by 47 cells because the
pair partner logic was removed.

The testbench passed all twelve runs in the sandbox with both rules, and the
model's tests passed. The place-and-route flow was not run on the changed RTL.

Further refinements
-------------------

A scratch copy of the model was used to rank further rules with four
collectors over seeds 1 to 3. None of them is in the model or the RTL.

=============================================================  =====
Rules on top of the two above                                  Rate
=============================================================  =====
none (scratch model)                                           422
half-1 reads only when half 0 is certain to leave              439
and an arithmetic collector free once its half-1 reads are
granted, reads ahead of load returns that waited under 8
cycles, one read for two sources naming one register           475
and the same early free for load/store collectors when the
skid entry is empty                                            483
and bank-aware select                                          497
and one half-1 read parked in the unused third slot            501
select and parked read without the load/store early free       515
=============================================================  =====

Only the full set reaches 500 with margin. Reads ahead of load returns change
the interface, because a load return is then no longer presented to its bank
in the cycle after it was taken, and the testbench's pairing runs expect that
timing. Bank-aware select adds gate levels to the one-cycle issue loop, and
the parked read adds a 512-bit select at both dispatch ports (about 3,700
cells). The shortfall stays listed in signoff/pending.

A second ranking, on the same kind of scratch model, tried to reach 500 while
keeping the load-return rules of the interface. Bank-aware select and the
parked read together gave 465, and adding the certain-to-leave half-1 rule,
the arithmetic early free and one read for a repeated source gave 490. Reads
that pass a load return only after it has lost a cycle gave 499 (seeds 499,
494 and 504). Every set above 500 needs reads ahead of load returns, which
keeps ``ld_ret_ready`` low in 54 to 65% of cycles. Because the testbench runs
about 1% below the model, the 499 and 501 sets would likely still measure
under 500. Reaching the goal therefore needs an interface change for load
returns, then bank-aware select (about four gate levels in the issue loop,
estimated by hand) and the parked read. That work is not started.
