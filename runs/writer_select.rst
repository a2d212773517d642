Writer of a stalled load/store source
=====================================

Behind a refused load/store port, an arithmetic instruction that wrote a source of an older load/store
instruction of its warp stopped the arithmetic issue of every warp. This pass moves that wait to
select and rebuilds every stage from synthesis of the mended RTL.

Cause
-----

The write-after-read wait was applied at dispatch. The writer was selected into a collector, which
recorded the older reader as a blocker (``blockers`` and ``war_clear`` in ``operand_collector``).
A store whose half 0 cannot leave its collector behind a full skid buffer cannot keep its half-1
data, so the wait lasted as long as the refusal. The writer kept its place in the arithmetic
port's select order, every later arithmetic instruction waited behind it, the collectors filled and
nothing was selected until the port opened.

Change
------

The scheduler compares the destination of every head and second entry with the two counted
sources of the load/store instructions of its warp whose half 0 is still in the collector: on the
issue bus in the cycle after the select, then in the collector. An arithmetic writer of such a
source is not selected. After the half-0 move the reads need no port, and the collector's
read-before-write rule covers the rest. Which writers wait and when the move releases them were
chosen by the workload run of the testbench (``scripts/bench_collectors.py`` on copies of the
RTL), since the stated rates (307, 386 and 419) must not fall:

=============================================================  =====  =====  =====
Rule                                                           C = 2  C = 3  C = 4
=============================================================  =====  =====  =====
before the change (commit b3c189c)                             307    386    419
every writer, until the registered half-0 move                 302    387    423
every writer, until all operands are read                      305    385    421
arithmetic writers, until the registered half-0 move           306    n/a    n/a
arithmetic writers, until all operands are read                306    n/a    n/a
arithmetic writers, until the half-0 take                      307    386    415
every writer, until the half-0 take                            302    386    422
arithmetic writers and the take with two collectors; every     307    387    423
writer and the registered move with three or four (built)
=============================================================  =====  =====  =====

The take term runs from the port queue's count through the move decision into the select. In the
first placement of the mended RTL (every writer held with three or four collectors, released by
the take) it was the worst path after detailed placement, with 180 of the 246 failing endpoints::

    Startpoint: lsu_port.count[1]$_SDFF_PP0_
    Endpoint: scheduler.buffer.warps[10].head_entry[64]$_DFFE_PP_
                  -25.1   slack (VIOLATED)

That run was stopped at the clock tree, and the take is now used only with two collectors. A
load writer waits behind its reader on the load/store port in any case, so holding it at select
only changes the rate.

Tests
-----

``backpressure`` gains six draws in which warps 6 to 11 alternate a store that reads a drawn
register r and an arithmetic instruction that writes r, while warps 0 to 5 run arithmetic code
(control 0x3, T = 16, L = 4, loads returned after 10 cycles, the port refused for 300 cycles after
300 cycles of traffic). Arithmetic halves of warps 0 to 5 must keep leaving and their
instructions keep being taken within the bench's gap bound. On the RTL of commit b3c189c the first
draw fails with every collector count::

    FAIL C=4 backpressure: BENCH FAIL cycle 13484 (backpressure): Dispatch: other instructions
    are still selected while the load/store port is refused, but with lsu_disp_ready low since
    cycle 13347 no instruction of warps 0 to 5 has been taken since cycle 13398, so none was
    selected (85 cycles, bound 84)

With two and three collectors it fails at cycles 13696 and 13482 in the same way. On the mended
RTL the draws pass with two, three and four collectors. The lost-read and write-after-read rounds
of ``backpressure`` were built on a writer waiting in a collector, which no longer happens while
its reader's half 0 waits, so they now check that the writer is not selected then. The model
takes the same rule and gains tests for it (``doc/model.rst``).

Flow
----

Every stage from synthesis of the RTL of commit c0dba52, at eight threads, into a build folder of
its own. Timing is at the ECO revision's 625 and 688 ps budgets, as in ``refused_port``.

==============  =======  =====================================  =====================================
Stage           Minutes  This run                               ``refused_port``
==============  =======  =====================================  =====================================
synthesis       3.6      89,255 cells, 46.6% at floorplan       86,606 cells, 46.2%
placement       21.3     -229.6 ps                              -209.1 ps
repair          3.4      -40.1 ps                               -9.5 ps
detail          2.7      -37.8 ps, hold +9.2 ps                 -7.2 ps
scan chains     1.4      -72.5 ps                               -67.9 ps
tree            10.3     -228.2 ps before repair, 672           -123.7 ps, 803 balancing buffers
                         balancing buffers, sinks 401.0 to
                         483.8 ps
tree repair     13.8     -77.4 ps, hold +3.5 ps, 4,187 hold     -54.1 ps, hold +9.8 ps, 3,008 hold
                         buffers, ``clk`` insertion 419.0 to    buffers
                         510.2 ps
leaves          1.8      -84.0 ps, hold -5.7 ps, clock pin      -54.3 ps, hold -3.1 ps, 75.9 ps
                         slew 97.7 ps at most
global route    61.7     stopped, GRT-0116                      -13.8 ps, hold -3.0 ps, no overflow
==============  =======  =====================================  =====================================

After detailed placement the failing paths start at the load-return inputs (at 625 ps, worst
-37.8 ps into ``writeback.entries[0]``) and, inside the block, at ``alu_port.queue`` (-28.0 ps),
``lsu_port.count`` (-23.8 ps) and ``writeback.count`` (-12.6 ps), all ending in the instruction
buffer's head entries or the issue register, so through the select. The first global route had no
overflow (33.37% of resources). Setup repair on the global routes ended at -36.1 ps, on the
writeback entries. The second hold repair on global routes then found 870 endpoints (worst
-16.3 ps, at the writeback entries) and inserted 1,245 hold buffers, where ``refused_port``
inserted 858 from -11.9 ps. The incremental route that followed ended with congestion::

    [INFO RSZ-0032] Inserted 1245 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage wrote no database. A trial of the same stage on a copy of the leaves database, with
``-allow_congestion`` on that last incremental route only (a copy of the script outside the
repository), ended with the warning GRT-0115 and wrote a database at -36.1 ps setup and -3.9 ps
hold on the global routes. Neither route wrote its congestion report, so where the overflow lies
has not been read, and that database was not carried further.

On the database of the leaves stage, timed with propagated clocks on placement parasitics, the
worst path inside the block runs from ``arbiter.hold_arith`` through the pipe holds and the select
into ``scheduler.buffer.warps[2].head_entry[131]`` at -23.0 ps. The head entry's gated clock
arrives at 397.9 ps and the launching register's at 473.6 ps, so 75.7 ps of the cycle go to the
tree. The unread-source compare is not on that path. Paths from ``lsu_port.count`` (-16.8 ps) and
``scheduler.issue_word_1`` (-13.2 ps) follow, and the load-return inputs miss by 79.9 ps at the
flow's 625 ps (sign-off times them at 500 ps).

Not done
--------

Detailed route, fill, the ECO stage, the final database, the base's views, the own checks and the
whole sign-off run of this RTL. The mutant check (``signoff run signoff/warp_issue.toml --only
lock,design,bench,coverage,mutants -j 4``) passed on this RTL with the testbench of commit b4d364a:
28 of 30 drawn and 19 of 20 control mutants, survivors 8, 30 and 107.
