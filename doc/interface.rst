Interface of warp_issue
=======================

This document states what is seen at the ports of ``warp_issue`` and in its
ring registers. It is the reference for the testbench and for the shader core
that instantiates the partition. Cycle numbers count edges of ``clk`` (core
cycles) or of ``ring_clk`` (ring cycles). "Cycle n" is the interval that
starts at edge n, so a signal presented in cycle n is sampled at edge n+1.

``NUM_COLLECTORS`` is written C below. The delivered partition has C = 4.

Clocks and resets
-----------------

==============  ============  ==============================================
Port            Clock         Meaning
==============  ============  ==============================================
``clk``         none          core clock, 1.25 ns
``rst_n``       ``clk``       core reset, active low, synchronous, timed input
``ring_clk``    none          ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``  ``ring_clk``  ring reset, active low, synchronous, timed input
==============  ============  ==============================================

The two domains can be reset separately. Each reset is registered twice
inside the partition before it acts. The register file contents are not
reset. Configuration lives in the ring domain, and event counters in the core
domain.

Ports
-----

All ports except the ring ports and ``ring_rst_n`` belong to ``clk``.

========================  ===  =====  ==============================================
Port                      Dir  Width  Use
========================  ===  =====  ==============================================
``inst_valid``            in   1      an instruction is offered
``inst_warp``             in   4      its warp tag, 0 to 11
``inst_word``             in   64     the decoded instruction
``inst_ready``            out  12     one per warp, from registers
``alu_wb_valid``          in   1      arithmetic writeback of one half-warp
``alu_wb_warp``           in   4      warp of the written register
``alu_wb_reg``            in   6      register number, 0 to 39
``alu_wb_half``           in   1      0 for threads 0 to 15, 1 for threads 16 to 31
``alu_wb_data``           in   512    16 lanes of 32 bits
``ld_ret_valid``          in   1      load return of one half-warp
``ld_ret_warp``           in   4      as for the arithmetic writeback
``ld_ret_reg``            in   6
``ld_ret_half``           in   1
``ld_ret_data``           in   512
``ld_ret_ready``          out  1      the partition takes a load return
``alu_disp_valid``        out  1      one half-warp to the arithmetic pipe
``alu_disp_warp``         out  4
``alu_disp_half``         out  1
``alu_disp_inst``         out  64     the instruction word as it was taken
``alu_disp_src0..2``      out  512    source operands of the half-warp
``lsu_disp_valid``        out  1      one half-warp to the load/store pipe
``lsu_disp_warp``         out  4
``lsu_disp_half``         out  1
``lsu_disp_inst``         out  64
``lsu_disp_src0..1``      out  512
``lsu_disp_ready``        in   1      the load/store pipe takes the half-warp
``ring_in_valid``         in   1      a frame arrives (``ring_clk``)
``ring_in_frame``         in   48
``ring_out_valid``        out  1      a frame leaves (``ring_clk``)
``ring_out_frame``        out  48
``scan_en``               in   1      scan shift enable, low in functional mode
``scan_in``               in   9      scan chain inputs, eight ``clk`` chains
                                      and one ``ring_clk`` chain
``scan_out``              out  9      scan chain outputs
========================  ===  =====  ==============================================

Lane l of a half-warp (thread 16 x half + l) occupies bits 32l+31 to 32l of
each 512-bit bus. Outputs of a dispatch bus other than its valid carry no
defined value while the valid is low.

Instruction word
----------------

========  ===========  ===================================================
Bits      Field        Meaning
========  ===========  ===================================================
63:29     operation    not interpreted, passed to the pipe
28        pipe         0 arithmetic, 1 load/store
27        src2_en      source 2 is read (arithmetic only)
26        src1_en      source 1 is read
25        src0_en      source 0 is read
24        dst_en       the instruction writes ``dst``
23:18     src2         register number of source 2
17:12     src1         register number of source 1
11:6      src0         register number of source 0
5:0       dst          register number of the destination
========  ===========  ===================================================

A source or destination counts only when its enable is set and its number is
below 40. A number from 40 to 63 is treated as if the enable were clear: the
source is not read and the destination is not tracked. ``src2_en`` of a
load/store instruction is ignored. The destination of an arithmetic
instruction is written by the arithmetic writeback, and that of a load by the
load return. Every operand slot of a source that does not count carries no
defined value.

Register file
-------------

Warp w has registers 0 to 39. Register r of warp w lives in bank
(w + r) mod 4, at row 2 x (10 x w + floor(r / 4)) + half. Rows 240 to 255 of
each bank are unused. Each bank row holds one half-warp.

Instruction transfer
--------------------

An instruction is taken at the end of a cycle in which ``inst_valid`` and
``inst_ready[inst_warp]`` are both high. The front end may change or withdraw
an offer that was not taken. Instructions of one warp are kept in the order in
which they are taken, which is that warp's program order.

``inst_ready[w]`` is driven from a register. It is high in cycle c+1 exactly
when all of the following hold:

- the core logic is live in cycle c+1 and has taken its configuration since
  the last core reset (see Core reset),
- after the transfers and selections of cycle c, warp w holds at most one
  instruction, counting an instruction of warp w that was taken in cycle c.

Each warp therefore holds at most two instructions. When a full warp issues
its oldest instruction in cycle s, ``inst_ready[w]`` is high in cycle s+1.

An offer with a tag of 12 to 15 is discarded and counted as a discarded input
in every cycle in which it is presented while the core is live and has its
configuration. It does not change ``inst_ready``.

Issue
-----

The oldest instruction of a warp is its head, and the next is its second
entry. An instruction taken in cycle a becomes the head or the second entry at
the end of cycle a+1 at the earliest, and can be selected or paired in cycle
a+2.

A head is ready in a cycle when all of these hold:

- none of its counted sources and not its counted destination has a pending
  write (a pending bit cleared in the same cycle counts as clear) or, without
  one, a load return of the warp that was taken in an earlier cycle and is
  still in the load-return queue, written in this cycle or later,
- its counted destination is not a counted source of a load/store instruction
  of its warp that was selected in an earlier cycle and whose half 0 has not
  moved out of its collector before this cycle (with two collectors, whose
  half 0 does not move out in this cycle either). This applies to arithmetic
  instructions, and to loads when there are three or four collectors,
- its pipe was not selected in the previous cycle,
- a collector is free and, for a load/store instruction, the load/store
  room rule below holds,
- it is arithmetic and arithmetic issue is not held, or it is load/store,
  and issue as a whole is not held (see Bank priority and starvation),
- the core logic is live and has its configuration.

Each cycle at most one head is selected. With greedy-then-oldest (control
register bit 0 clear), the warp selected last is chosen again if its head is
ready, and otherwise the oldest warp with a ready head. With oldest-first
(bit 0 set), the oldest warp with a ready head is always chosen. The age of
a warp is the cycle in which its present head became its head, earlier being
older. Among heads that became heads in the same cycle, the lower warp number
is older. After a core reset no warp counts as selected last.

When dual issue is enabled (control register bit 1), the second entry of the
selected warp issues in the same cycle if all of these hold:

- it goes to the other pipe, and that pipe was not selected in the previous
  cycle,
- it reads no register that the head writes, it writes no register that the
  head reads, and the two destinations differ,
- none of its counted sources and not its counted destination is pending or
  has such a load return in the queue, and the rule above on sources of
  older load/store instructions lets it issue,
- a second collector is free and, for a load/store instruction, the
  load/store room rule holds before the selection,
- the hold rules above let its pipe issue.

The load/store room rule depends on the number of collectors C. With three or
four, at least two collectors must be free or hold arithmetic instructions,
so a load/store instruction never takes the last collector that is open to
arithmetic. With two, at most four load/store halves may wait for the port
before the selection. A half counts from the cycle after the select of its
instruction up to and including the cycle in which the port takes it. When the
port is refused, every load/store instruction but the youngest then moves into
the output register and the skid buffer, and its collector is free for
arithmetic.

A selected instruction sets the pending bit of its counted destination at the
end of the select cycle. While the bit is set, the scoreboard records whether
one half of register r of warp w has been written since the set. The pending
bit is cleared in the cycle in which the write of the second half is presented
to its bank, whichever half that is, and the record is cleared with it (see
Writebacks). A write to a register whose pending bit is clear changes neither.

Dispatch
--------

An instruction selected in cycle s and meeting no bank conflict and a free
dispatch port leaves as half 0 in cycle s+5 and as half 1 in cycle s+6 on the
port of its pipe. Select to the first half at a pipe takes at most six cycles
when no bank conflict delays the instruction, an older instruction on its
port or an older instruction of its warp, and ``lsu_disp_ready`` stays high. Its
collector is free for selection again from the cycle in which its half 1
moves into the dispatch output register or the load/store skid buffer, s+5
in this case.

Rules at both dispatch ports:

- Half 0 of an instruction leaves before its half 1, on its pipe's port, and
  no half of another instruction leaves on that port between them.
- Instructions leave each port in the order in which they were selected.
- The first half of an instruction that writes a register never leaves
  before every older instruction of its warp, on either pipe, that reads that
  register has read all its operands. Older instructions that do not read it
  do not hold it back.
- Each counted source carries the value of that register and half in program
  order: the data of the last writeback of the register by an older
  instruction of the same warp or, if there is none since the environment last
  wrote the register, that write.

The arithmetic pipe takes every half that is presented, so ``alu_disp_valid``
has no ready. At the load/store port a half leaves at the end of a cycle in
which ``lsu_disp_valid`` and ``lsu_disp_ready`` are both high. A skid buffer
stands behind the output register. It holds one half, and three halves with
two collectors. A half moves from its collector only in a cycle that starts
with room in the skid buffer, into the output register when that is empty or
being taken and the skid buffer is empty, and into the skid buffer otherwise.
Halves leave the skid buffer in the order in which they entered it. Once
``lsu_disp_valid`` is high it stays high, with every bit of the bus unchanged,
until the half is taken. ``lsu_disp_ready`` may be low for any number of
cycles.

A half-1 read that lands while half 0 is still in its collector is discarded
and requested again in the next cycle. While the skid buffer is full, a
collector that holds a load/store instruction whose half 0 has not moved
makes no half-1 read, because that half cannot move. Once the skid buffer is
full, the collectors that wait for a refused port therefore take no bank from
other reads. Arithmetic instructions are still selected and leave, since these
waits raise no hold (see Bank priority and starvation) and the load/store room
rule leaves a collector to arithmetic. A stalled load/store instruction can
delay a younger instruction of its warp that writes one of its sources. An
arithmetic writer waits at select while the stalled instruction's half 0 is in
its collector (see Issue), and so holds no collector. Once half 0 has moved,
the remaining reads need no port. A load writer waits at the port behind the
stalled instruction in any case. While the port is refused,
the instructions that wait are the later ones on that port and younger
instructions of the stalled warp. Arithmetic instructions of other warps are
still selected and leave.

Writebacks
----------

Every cycle in which ``alu_wb_valid`` is high writes one half-warp. The
arithmetic pipe has no ready, and a writeback always wins its bank. A
writeback presented in cycle n is presented to its bank in cycle n+1. When it
is the second half of the result, it clears the pending bit in cycle n+1. A
head that depends only on that register can therefore be selected in cycle
n+1, and its first half leaves in cycle n+6 when it meets no bank conflict.

A load return is taken at the end of a cycle in which ``ld_ret_valid`` and
``ld_ret_ready`` are both high. It is presented to its bank in the next cycle
unless an arithmetic writeback claims that bank, and then waits, in order,
behind earlier load returns. ``ld_ret_ready`` is driven from a register. It is
high in cycle c+1 exactly when all of the following hold:

- c+1 is outside cycles A+1 to B of a core reset (see Core reset),
- no load return taken before cycle c is still waiting in the queue at the
  end of c,
- no load return was written ahead of a starved collector read in c (see Bank
  priority and starvation).

The two halves of a result may arrive in either order, on either writeback
port, with any other writebacks between them. The environment must write a
register whose pending bit is set only with the result of the instruction
that set it, exactly once for each half. A writeback with a warp of 12 to 15
or a register of 40 to 63 is discarded and counted as a discarded input (a
load return is still taken). A writeback to a register on which no issued
instruction is pending serves as an initialisation write. It must go only to
a register with no pending write, and it must not be aimed at a register that
an issued instruction has yet to read, or that instruction may receive either
value.

Requests that meet
------------------

===============================================  ====================================
Case                                             Outcome
===============================================  ====================================
arithmetic writeback and load return, one bank   the arithmetic writeback is written
                                                 first, the load return waits
arithmetic writeback presented in cycle n to a   the load return is written after
register half for which a load return is taken   it, and its data stands
in n or is still waiting at the end of n
writeback and collector read of one bank         the write first, the read later
load return and a collector read that has        the return is written,
waited more than T cycles, one bank              ``ld_ret_ready`` is low in the
                                                 next cycle
second half written and a dependent head, one    the head can be selected in that
cycle                                            cycle
first half written and a dependent head, one     the head waits for the second half
cycle
halves of one result in reverse order, or on     the pending bit clears at the second
two ports                                        half written, whichever it is
second entry reads or writes what the head       the second entry waits, the head
writes or reads, or same destination             issues alone
two ready heads, one pipe slot                   one is chosen by the select policy
configuration write while instructions are       instructions keep the setting in
in flight                                        force at their select
counter read                                     a value at most 10 ring cycles old
frame arrives during a ring reset                dropped, not forwarded
out-of-range warp tag or register number         see the rules above
===============================================  ====================================

Bank priority and starvation
----------------------------

Each bank serves one access a cycle, in this order: the arithmetic writeback,
then the oldest waiting load return, then collector reads, the oldest
collector first. Only one load return, the oldest, is written in a cycle.
A stream of arithmetic results aimed at one bank could starve
both of the others. The bank priority register holds a limit T (default 16).
A collector read is starved in a cycle in which a writeback takes its bank
after writebacks have already taken it in T earlier cycles since the read was
last granted. A load
return that has waited more than T cycles for its bank holds selection of
arithmetic instructions until it is served. A starved collector read holds
selection of arithmetic instructions, or of every instruction once it has
lost its bank to a load return since it was last granted, in the cycle after
each cycle in which a writeback takes its bank. A cycle in which it loses
only to other collector reads therefore ends the hold. In
every cycle in which a load return is written ahead of a starved collector
read, ``ld_ret_ready`` is low in the next cycle. Returns that were taken
before are still written ahead of the read. A read that loses only to
arithmetic writebacks or to other collectors' reads does not affect
``ld_ret_ready``. Cycles in which a read loses its bank to another
collector's read, such as a half-1 read of a collector that waits for the
load/store port, do not count towards T. A refused load/store
port therefore raises neither hold, and ``ld_ret_ready`` never waits for
``lsu_disp_ready`` to rise.

With L the arithmetic pipe's latency (from a half leaving ``alu_disp`` to its
writeback at the pins, at most 16 cycles) and C collectors:

- a load return waits at most T + L + 2C + 8 cycles for its bank,
- ``ld_ret_ready`` is never low for more than T + L + 2C + 10 cycles in a row
  while the core logic is live,
- a collector read that only arithmetic writebacks delay waits at most
  T + L + 2C + 8 cycles,
- a collector read that load returns delay as well waits at most
  T + L + 2C + 10 cycles.

These bounds assume that load returns answer the partition's own loads, and
they do not count cycles in which the read loses its bank to an older
collector's read.

Core reset
----------

Let ``rst_n`` be sampled low first at edge A and sampled high again first at
edge B.

==========================  ================================================
Cycles                      Behaviour
==========================  ================================================
up to A                     normal operation
A+1 to B                    ``inst_ready`` and ``ld_ret_ready`` are low,
                            writebacks presented are ignored
B+1 on                      the core logic is live, writebacks are taken,
                            ``ld_ret_ready`` may be high. After a reset of
                            one cycle, ``ld_ret_ready`` is low in B+1 when a
                            load return is still waiting in the queue at the
                            end of B, or was written in B ahead of a
                            collector read that was starved before the reset
until the configuration     ``inst_ready`` stays low and nothing is selected.
is taken                    The take-up is in B+1 at the earliest, so
                            ``inst_ready`` is low in B+1 in every case
==========================  ================================================

The reset discards every instruction and load return held in the partition,
clears the scoreboard, the collectors, the dispatch ports and the event
counters, and returns the core's copy of the configuration to the defaults.
An instruction or load return taken at edge A+1 is discarded with the rest.
The register file keeps its contents, except that a writeback presented in
cycles A-2 to B may or may not be written.
After the reset the core takes the ring's present configuration through the
crossing. ``inst_ready`` rises within 8 ring cycles after edge B, and the
first instruction selected obeys that configuration. If the core's reset ends
in ring cycle A+1 or A+2 of a ring reset (see Ring reset), the core takes
either the ring's last configuration or the defaults. If it ends later in the
ring reset, or within three ring cycles after its edge B, the core takes the
defaults. Counter reads give the cleared counts from
10 ring cycles after the counters are cleared, during the reset as well. The
ring domain is not affected.

Ring reset
----------

Let ``ring_rst_n`` be sampled low first at ring edge A and sampled high again
first at ring edge B.

==========================  ================================================
Ring cycles                 Behaviour
==========================  ================================================
up to A                     normal operation
A+1 to B                    frames presented are dropped and not forwarded,
                            ``ring_out_valid`` is low from cycle A+2
B+1 on                      a frame presented is taken; it leaves in B+2
==========================  ================================================

The chain's master sends no frame while any stop is in reset. The ring reset
returns the configuration registers to their defaults and clears the ring's
copy of the counters. The core keeps running with its last configuration and
takes up the defaults within 8 ring cycles after edge B. Counter reads give
fresh values again from 10 ring cycles after edge B.

Ring frames
-----------

========  ==========  ===================================================
Bits      Field       Meaning
========  ==========  ===================================================
47        write       1 write, 0 read
46:38     hops        stops still to pass before the addressed one
37:32     address     register address
31:0      data        write data, or read data on the way back
========  ==========  ===================================================

A frame presented in ring cycle n leaves in ring cycle n+1 with ``hops``
decremented by one (modulo 512). A stop takes a frame that arrives with
``hops`` zero: it performs the write, or replaces ``data`` with the register's
value for a read, and forwards it with ``hops`` all ones. On a chain of up to
511 stops such a frame is never taken again, and the master reads from the
returned ``hops`` how many stops followed the one that answered. A write to a
read-only or unused address changes nothing, and a read of an unused address
returns zero. Both are still answered.

Ring registers
--------------

=======  ===============  ====  =======  =========================================
Address  Name             Kind  Default  Content
=======  ===============  ====  =======  =========================================
0x00     control          RW    0x2      bit 0 oldest-first select (0 greedy-then-
                                         oldest), bit 1 dual issue enable
0x01     bank priority    RW    0x10     bits 7:0 starvation limit T in core cycles
0x08     issued           RO    0        instructions selected (a pair counts two)
0x09     dual issued      RO    0        cycles in which a pair was selected
0x0a     arithmetic out   RO    0        arithmetic instructions whose half 1 left
0x0b     load/store out   RO    0        load/store instructions whose half 1 left
0x0c     issue stalls     RO    0        live cycles with an instruction held and
                                         none selected
0x0d     bank conflicts   RO    0        cycles in which a collector read lost its
                                         bank
0x0e     load waits       RO    0        live cycles with ``ld_ret_ready`` low
0x0f     discarded        RO    0        discarded inputs (up to three a cycle)
=======  ===============  ====  =======  =========================================

Unused bits read as zero. Counters are 32 bits wide and wrap. A configuration
write taken at a ring edge is in force in the core within 8 ring cycles.
