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
