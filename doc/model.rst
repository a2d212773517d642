Reference model
===============

The reference model is a cycle-by-cycle Python model of ``warp_issue`` at
instruction and operand level. It is written from the Interface of
warp_issue and from the pipeline of the specification, not from the RTL. It
predicts the sustained rate of the two-source mix and generates the
select-order cases that the testbench checks against the RTL. The entry point
is ``model/warp_issue_model.py``, and it runs with the standard library alone.

What is modelled
----------------

Each call of ``Partition.step`` is one core cycle. The model contains:

- the instruction input register and the 12 two-entry instruction buffers,
  with ``inst_ready`` driven from the held count,
- the 12 x 40 scoreboard and its half-written record, with the clear at the
  second half written, in either order, bypassed into the readiness of the
  heads in the cycle of the bank write,
- the wait of a head or second entry for a load return to one of its
  registers that has no pending write (an initialisation write), while the
  return is in the queue at the start of the cycle,
- the pipe slots, greedy-then-oldest and oldest-first select with the age
  rule, and the pairing check,
- ``NUM_COLLECTORS`` collectors (2 to 4), chosen lowest-numbered first, and
  the rule that a load/store instruction is selected only while at least two
  collectors are free or hold arithmetic instructions,
- the four single-port banks, with the arithmetic writeback first, then the
  oldest load return, then collector reads by select order and source slot,
- the discard and retry of a half-1 read that lands while half 0 is still in
  the slots,
- the wait at select of an arithmetic instruction (and, with three or four
  collectors, of a load) that writes a source of an older load/store
  instruction of its warp whose half 0 has not left its collector,
- the dispatch queues of both ports, including the rule that no first half
  of a writer leaves before every older instruction of its warp that reads
  its destination has read its operands, and the collector counting free in
  the cycle its half 1 moves,
- the load-return queue, ``ld_ret_ready`` and the starvation guard,
  including the cycle of ``ld_ret_ready`` low after a load return beats a
  starved collector read,
- the event counters, and the frame handling of one ring station
  (``model/ring.py``).

Operand values are tokens that name the producing instruction and half, or
the initial content of a register. When a half moves into a dispatch output
register, every counted source is compared with the value that program order
gives, and a difference stops the model with ``ModelError``. The hazard rules
are therefore checked in every run, including the rate runs.

The environment (``model/environment.py``) contains the two pipes and two
front ends:

======================  ====================================================
Model                   Behaviour
======================  ====================================================
arithmetic pipe         writeback of each half exactly L cycles after the
                        half is at the ``alu_disp`` pins
load/store pipe         half h of a load returns ``load latency`` cycles after
                        it was taken, later while ``ld_ret_ready`` is low or
                        an earlier return waits; stores return nothing. With
                        ``half0_delay`` set, half 1 returns first and half 0
                        that many cycles after it, as when threads 0 to 15
                        miss the cache
load or store           a load/store instruction with a counted destination
                        is a load
``lsu_disp_ready``      high unless a test supplies a pattern
file-order front end    offers stimulus lines in order, each until its warp's
                        ``inst_ready`` is high
stream front end        offers the next instruction of the first ready warp,
                        rotating the starting warp after every transfer
======================  ====================================================

What is left out
----------------

Reset of either domain, scan, the clock-domain crossings and the ring timing
are not modelled. Configuration is fixed for a run. Register data are tokens,
not 512-bit values. The ``lsu_disp_ready`` skid buffer is modelled as an
output register and a list of skid entries (one, or three with two
collectors), and a half moves into them only when the list has room at the
start of the cycle. Where the interface leaves a
detail free, the model takes the following reading:

- A discarded half-1 read requests its bank again two cycles after its grant.
- The starvation guard acts through one register stage, so issue is held
  from the cycle after a read or load return is starved.
- An instruction without counted sources follows the unconflicted timing
  (half 0 at s+5).
- Two sources that name the same register are read separately.

Sustained rate
--------------

The workload is 12 endless streams of 50% arithmetic instructions with two
counted sources and a destination, 25% loads with two sources and a
destination, and 25% stores with two sources. Register numbers are uniform
over 0 to 39 (seed 1). L is 6, the load latency is 20, ``lsu_disp_ready`` is
always high and the control register holds 0x2. The rate counts instructions
whose half 1 left in cycles 2,000 to 9,999.

.. code-block:: text

   python3 model/warp_issue_model.py rate

==========  ==============  ===============  ==========  ==========  ==============
Collectors  Instructions    Conflict cycles  Lost reads  Discarded   Select to free
            per 1,000       per 1,000        per instr.  half-1      (cycles)
            cycles          cycles                       reads per
                                                         instr.
==========  ==============  ===============  ==========  ==========  ==============
2           307             380              1.53        0.14        7.51
3           386             682              2.75        0.34        8.68
4           422             898              4.53        0.78        10.43
==========  ==============  ===============  ==========  ==========  ==============

Every collector is busy in 98% of the window with four collectors and 96%
with three, so the rate follows the collector count divided by the time from
select to free. With two, both collectors are busy in the whole window. Seeds 2
and 3 give 418 and 426 with four collectors, and 304 and 306 with two. No count reaches the
required one warp instruction per two cycles (500).

The specification estimates about 430 to 470 for three collectors and about
570 for four, from a hold of about seven cycles. The model holds a collector
for 8.7 and 10.4 cycles, and the hold grows with the collector count because
more collectors share the same four banks. Three effects that the estimate
leaves out account for the difference:

- Both halves of a source read the same bank in two cycles, and both halves
  of a result write one bank in consecutive cycles, so conflicts come in
  pairs.
- Reads of older collectors win by age, so a young collector loses to reads
  as well as to writes (2.8 and 4.5 lost requests per instruction, of
  either kind).
- A half-1 read that lands while half 0 waits for its port or for an older
  instruction of its warp is discarded and read again, which takes a further
  bank cycle (0.3 and 0.8 per instruction).

Pairs are rare in this mix (8.8 per 1,000 cycles with four collectors, 1.8 with two) because a pair needs
two free collectors.

Dispatch timing
---------------

One timing follows from the pipeline that the dispatch section of the
Interface of warp_issue does not state, and the tests check it.

- An instruction that loses no bank request of its own can still reach its
  pipe later than six cycles after its select, because it leaves behind older
  instructions on the same port. On an all-arithmetic stream with random
  register numbers and three collectors, 37 of the 80 instructions without a
  lost request took seven to ten cycles. A testbench check of the six-cycle
  bound must therefore also require that no older instruction on the port
  was delayed.

Select-order cases
------------------

The files ``tests/cases/select_order.*`` and
``tests/cases/select_order_oldest.*`` are generated by

.. code-block:: text

   python3 model/warp_issue_model.py case

and ``case --check`` compares them with the model without writing. Both
cases share one stimulus of 67 instructions over all 12 warps and use L = 6,
a load latency of 80 and ``NUM_COLLECTORS`` = 4. The first runs with control
0x2 (greedy-then-oldest) and the second with 0x3 (oldest-first). The two
expected orders differ in 37 of 67 places. The operation field of each word
holds its line number, so that every dispatched word names its line.
``python3 model/warp_issue_model.py trace select_order`` prints the select
and dispatch cycles of every line.

Each pair check waits behind a gate load, so the head and its second entry
are both in the buffer when the load returns. The long load latency lets all
gates issue before the first returns, and arithmetic spacers place the
returns apart. In the greedy case each refusal reason occurs once alone:

==========================  ==================================================
Reason                      Instance
==========================  ==================================================
same pipe                   two arithmetic instructions of warp 7
pipe slot                   warp 11's arithmetic second entry, one cycle after
                            warp 7's second arithmetic select
reads head destination      a store that reads the head's result (warp 8)
writes head source          an arithmetic instruction that writes the store
                            head's source (warp 9)
same destination            ``LD r8,[r4]`` and ``IADD r8,r5,r6`` (warp 4)
pending                     a store whose source waits for a second load
                            (warp 10)
no collector                warp 6, while a pair and a single issue of warps
                            5 and 8 hold three collectors
==========================  ==================================================

Three pairs issue, with arithmetic and load/store heads. Twelve selects
use a register whose pending clear arrives in the same cycle, through load
returns and arithmetic writebacks. The two policies order the arithmetic
spacers on warps 0 and 1, the closing arithmetic stream on warps 0, 1 and 3,
and some of the loads between them differently.

An order is accepted only if the starvation guard never acts,
``ld_ret_ready`` never falls, and the order stays the same when a discarded
half-1 read retries a cycle later, when both halves of a load return after
half 1 has left, and when the load latency is one cycle longer or shorter.
The arithmetic latency must be applied exactly.

Tests
-----

The tests need pytest (``model/requirements.txt``) and run in about eight
seconds:

.. code-block:: text

   python3 -m pytest model/tests

They cover the hand-worked timings of the Interface of warp_issue (half 0 in
s+5, dependent issue in n+1 after a half-1 writeback in n, the pipe slot,
collector reuse in s+5, the write-after-write pair, the conflict-free pair
leaving in s+5, the write-after-read wait on older readers of the destination
only, both select policies),
a load whose half 0 returns ten cycles after half 1 (the dependent head is
selected in the cycle of the second write, and the program-order check fails
when half 1 alone clears the pending bit),
the starvation bounds with the guard and without it, a read behind 110 load
returns to its bank (within T + L + 2C + 10 cycles, and far beyond it when
``ld_ret_ready`` follows the queue alone), a refused load/store port behind
which waiting collectors hold their operands (no hold, and another
warp's arithmetic instruction is selected while the port is refused), stores
whose half-1 reads wait while the skid entries are full, so that an arithmetic
read of the same bank is served, stores
that may take only three of four collectors while the port is refused, two
collectors that hold two stores with the port open, take a third store before
the port takes half 1 of the first, and leave one to arithmetic from every
start of a refusal (and not with one skid entry), a
reader that waits for a queued initialisation write, the answered ring frame,
the program-order check with the wait at select and the read-before-write
rule both removed, an arithmetic writer of a stalled store's source that waits
at select while other warps' arithmetic leaves (and holds it up when selected
at once), with two to four collectors, a load writer that waits at select only
with three or four, and the committed case files against the model.
