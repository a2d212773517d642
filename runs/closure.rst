Closure of the base
===================

This pass rebuilds every stage after synthesis on commit 2f4ca2e, at eight threads up to global
route and fourteen for detailed routing. The synthesized netlist is that of run ``guard_grid``
(the frozen RTL with the guard change), so synthesis was current and every later stage ran again.

Causes
------

The review of run ``guard_grid`` (Design review, section Review of the first full pass) left four
faults that a rebuild had to mend:

- ``VSS`` dropped 3.08% at the west end of the rows in the upper pin channel of lane group 1.
  Those rails met an M5 pair only at the channel's east end, because the 10.8 um pitch put the
  next pair 0.3 um west of the rows (R20).
- ``clk`` had 168.5 ps of skew over its registers, and the tree stage's repair inserted 4,550
  hold buffers. The registers of one clock gate spread over 120 um at the median, and the
  builder's branch below a gate crossed strips (R21).
- At the ECO revision's 625 ps, the load-return paths missed by 105 ps before any pin moved, and
  the ECO's own repair could recover only 83 ps of the 128 ps that it saw after moving the pins
  (R22, run ``eco_revision``).
- The floorplan derived the outline again at every run (R24).

Changes
-------

==========================  =====================================================================
Change                      Effect judged before the rebuild
==========================  =====================================================================
outline fixed               the floorplan reports 46.0% with the frozen netlist on the
                            231.552 by 324.000 um core
pin-channel M5 pairs        on the final database of ``guard_grid`` with the new grid drawn by
                            the grid script, sign-off's grid passed and the drop was 2.05% on
                            ``VSS`` and 1.62% on ``VDD``
flow at the ECO budgets     the flow reads 625 ps on ``ld_ret_*`` inputs and 688 ps on
                            ``alu_disp_*`` outputs, sign-off and the views 500 and 562 ps
clock gates by strip        judged at the tree stage, below
==========================  =====================================================================

The six pin-channel pairs stand at x = 19.908, 30.516, 68.436, 117.012, 127.620 and
165.588 um, inside the channels' rows, where the nearest core pair was more than 1 um from the
rows' end.

Tree
----

A first attempt placed each clock gate at the centre of its registers before the tree. The tree
builder places the gates itself, and the tree came out the same to 0.01 ps, so the attempt was
dropped. The second clones a gate whose registers lie in several strips, one gate for each strip
with at least eight of its registers (86 clones of 123 gates). Both trees were built on the
rebuild's placement after the scan chains, with the same constraints, in two build folders, and
the one with clones was kept:

==================================  ================  ================
At the tree stage's repair          present tree      gates by strip
==================================  ================  ================
balancing buffers                   917               540
``clk`` insertion, mean             507.4 ps          468.1 ps
``clk`` insertion, range            442.4 to 550.6    389.8 to 494.7
port registers about the mean       -34.9 to +41.3    -54.2 to +26.6
hold buffers                        3,289             2,556
setup after repair                  -38.7 ps          -27.7 ps
clock pin slew, SS                  154.0 ps          100.0 ps
cells                               95,130            93,755
==================================  ================  ================

Both trees left setup negative at this stage, on the load-return paths into the writeback
entries that the flow times at 625 ps. The spread of the port registers grew by 4.6 ps, and the
whole range shrank by 3.3 ps only, so the clones do not reach the 40 ps target.

Stages
------

==============  ========  ==================================================================
Stage           Minutes   Result
==============  ========  ==================================================================
synthesis       current   the netlist of ``guard_grid``
floorplan       0.2       46.0% on the fixed core
place           22.1      -112.5 ps (TNS -101.1 ns) before repair, at 625 ps on the load
                          return (``guard_grid``: -91.1 ps, TNS -10.9 ns, at 500 ps)
repair          1.5       +0.45 ps, hold +10.0 ps
detail          3.1
chains          1.4
cts             9.8       86 clone gates, 540 balancing buffers
cts repair      16.2      -27.7 ps, 2,556 hold buffers (4,550 in ``guard_grid``)
leaves          1.8       -31.3 ps (TNS -6.2 ns), hold -0.25 ps
global route    15.7      -0.13 ps (TNS -0.2 ps), hold +0.98 ps, no overflow, 31.31% of
                          resources (31.52%)
detailed route  about 74  clean after 8 passes (48,001, 11,564, 10,199, 593, 48, 5, 5, 0)
fill            3.4       extracted: -15.3 ps (TNS -0.31 ns), hold -10.9 ps, 55 slew
eco             5.9       +0.1 ps, hold +5.0 ps, setup, 26 hold and 2 slew flavour swaps,
                          50 slew violations left
final           4.2       +1.22 ps (TNS 0), hold +5.19 ps on its own extraction
==============  ========  ==================================================================

Every timing figure of the flow is at 625 ps on the load-return inputs and 688 ps on the
arithmetic dispatch outputs. The detailed route ran as an orphan for its second half: its
``make`` was stopped so that the ECO revision's stages would leave the base's ``eco`` target, and
the stage's log and stamp were written from the router's own output. Its time is therefore read
from the log (08:08 to about 09:22).

The pin-channel pairs cost M3 to M5 resources: the global route had 0.86% fewer M5 resources
over the whole block (1,581,378 against 1,595,122) and 0.84% fewer on M3. Over the four pin
channels of the band, the area of M3 to M5 guides stayed within 4% of ``guard_grid``'s on each
layer (M5: 11,875, 12,860, 16,535 and 16,034 um2 against 12,319, 13,121, 16,902 and 16,093), and
no channel overflowed before or after. The per-gcell congestion map of the channels was not
drawn: the GUI's heat map had no data in a batch session.

Slew
----

Fifty-five pins broke the 320 ps slew limit at the slow corner after detailed routing, all on
nets of the writeback queue's entry select, which the flow now times at 625 ps::

    _132978_/B                            320.00  385.30  -65.30 (VIOLATED)

The worst net, ``net12451``, is driven by one ``BUFx24_ASAP7_75t_SL`` (``place12451``) to 113
loads across the entries of one lane group. The repair at global route left it on estimated
wires. The ECO stage swaps flavours only and mended two. The fix is a repair with a slew margin
before routing, which needs the route again, and it is listed in ``signoff/pending``.

Own checks
----------

On the final database, ``make targets`` reported the figures below. Its clock figures were timed
without the extracted wires, which the script did not read back until run ``refused_port``, and the
database is no longer at hand to measure them again.

==================================  ====================  ====================
Figure                              ``guard_grid``        this run
==================================  ====================  ====================
``clk`` skew, all registers         168.5 ps              103.0 ps
``clk`` skew, port registers        131.8 ps              90.5 ps
``clk`` insertion, port registers   287.6 to 419.5 ps     253.4 to 343.8 ps
``clk`` insertion, mean             n/a                   295.2 ps
``ring_clk`` skew                   10.6 ps               25.2 ps
placed cells                        97,709                94,824
SLVT, RVT                           129, 78               440, 18
==================================  ====================  ====================

The placed cells came from synthesis (20,203 registers, clock gates and their clones, and 55,926
gates), the clock tree and its balancing (990), the scan enable tree (796), port buffers (3,301),
hold buffers (3,598) and setup, slew and wire repair (10,010, one of them a buffer named
``split``, which the first form of the report counted apart and failed). The synthesized netlist
has 84,842 cells.

Whole sign-off run
------------------

``signoff run signoff/warp_issue.toml --record -j 7`` on the final database ended SIGNOFF OPEN:
26 checks passed, and electrical and goals are open, both on the pending list::

    PASS  ir           2 of 2 items passed, 2296 s
    OPEN  electrical   7 of 13 items passed, 2462 s
            fail slew/func/SS: 30 pins over; worst _132978_/B 0.3433 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 50 pins over; worst _132978_/B 0.3839 ns (at most 0.32) [open: ...]
    PASS  slack        36 of 36 items passed, 2463 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_warp_instructions_per_kilocycle: 419 (at least 500) [open: ...]
    SIGNOFF OPEN warp_issue (not signed off): 26 passed; open: electrical, goals

A first start of the run was stopped after its early checks, when the flow's report showed the
slew misses, and started again with their row on the pending list.

=========================  ====================  ====================
Figure                     ``guard_grid``        this run
=========================  ====================  ====================
setup, SS                  +0.3 ps               +2.3 ps
hold, SS / TT / FF         +5.4 / +9.1 / +5.0    +4.7 / +9.0 / +5.1
port skew, ``clk``, SS     48.7 ps               44.6 ps (limit 62.5)
clock pin slew, TT         43.7 ps               56.3 ps (limit 60)
drop, ``VDD`` / ``VSS``    2.52% / 3.08%         1.62% / 2.05%
power, TT                  120.5 mW              119.6 mW
die area                   76,228 um2            76,228 um2 (goal 76,228)
placed cells               97,709                94,824
hold buffers, tree stage   4,550                 2,556
clock skew (own check)     168.5 ps              103.0 ps
runtime to final           2 h 52 min            about 2 h 40 min (synthesis current)
=========================  ====================  ====================

The worst setup path at SS runs from ``writeback.count[0]`` to
``scheduler.buffer.warps[11].head_entry[81]``, the worst hold from ``ld_ret_data[266]`` into
``writeback.entries[1]``. With the base's own 500 ps, the load-return inputs keep 126.2 ps at SS
on the sign-off parasitics, so 1.2 ps at the ECO revision's 625 ps, and the arithmetic dispatch
outputs keep 298.4 ps at 562 ps, so 172.4 ps at 688 ps. The hand-off views of the base were built
and passed their checks (models within 0.4 ps of the block's clock-to-output), and the scan shift,
both four-state checks and the bad-input checks passed. Targets failed only on ``clk`` skew.
