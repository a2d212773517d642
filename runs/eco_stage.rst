ECO stage pass
==============

This pass takes the committed RTL and grid with the balanced clock tree (see *Clock balancing*)
from the leaf stage to the final database, through the ECO stage. Synthesis to the tree's repair
are the databases of run ``clock_balance``, reused because their inputs did not change; the
router of that run was stopped by the end of its session in its fourth pass. Stages up to global
route ran at eight threads, detailed routing and the ECO stage at fourteen (commit 1eb8e0e).

Leaf stage: registers on a branch
---------------------------------

In run ``clock_balance`` two event registers (``events.lsu_done`` and ``events.bank_conflict``)
hung directly on a branch buffer of the tree, with 139.8 and 119.0 ps of clock slew at SS after
the leaf stage, which moves only the buffers that drive sinks alone. The stage now gives a sink
over 85 ps at SS on a net that also feeds tree cells a leaf buffer of the tree's kind in the
middle of its group (commit 1eb8e0e). The limit is the worst sink slew at SS of a routed database
that met sign-off's 60 ps at TT (run ``full_pass``, 85.2 ps). A first try at 75 ps also caught two
SRAMs on the balancing step's delay nets (79.1 and 80.3 ps) and was stopped before global route.

At 85 ps the stage put one buffer on ``clknet_5_18__leaf_clk_regs`` for the two event registers.
After the stage, at placement estimates with M5's wire values::

    clock pin slew at the slow corner after: 87.5 ps at most, 4 pins over 60 ps
      87.5 ps at banks[3].bank.lanes[0].sram.memory/clk
      80.3 ps at banks[0].bank.lanes[2].sram.memory/clk
      79.1 ps at banks[0].bank.lanes[0].sram.memory/clk
      72.1 ps at banks[2].bank.lanes[0].sram.memory/clk
    clk arrival at the slow corner: 428.7 to 552.9 ps
    worst slack max -8.00
    worst slack min -8.55

The four are macro clock pins on leaf nets of their own; the SRAM at 87.5 ps is left to the ECO
stage's check on extracted parasitics.

Global route
------------

A first try kept 20 ps in the hold repair on global routes, 10 ps more than the stages before it,
for the 11 ps that run ``band_gap`` lost between global routes and extraction. It found 11,350
endpoints under that margin (-20.0 ps at worst) and had not reported its first iteration after
13 minutes, so it was stopped; the ECO stage's own hold repair was made cheaper instead (below).

With the stages' 10 ps the stage took 36.2 minutes. The first global route read -38.3 ps of setup
(TNS -1.27 ns) and -20.0 ps of hold. Setup repair resized 21 cells (18 of them swaps of
threshold-voltage flavour); the hold rounds inserted 290 buffers on placement parasitics and 664
on global routes, and the slew repairs 13 and 87. The stage ended at -7.8 ps of setup (TNS
-41 ps) and +1.8 ps of hold, with no overflow (31.65% of resources, 37,850 um2 of cells and
macros, 51%). Run ``clock_balance`` ended this stage at -10.1 ps (TNS -74 ps) and -2.5 ps.

A fresh global route of the stage's database, at placement-free global-route parasitics, read
-9.6 ps of setup and -24.4 ps of hold. The setup path runs from a writeback entry's warp field
(clocked at 537.9 ps behind a clock gate and two balancing buffers) through the issue logic and a
buffer with a fanout of 47 (104 ps) to a rank's age bit, a free register at 425.8 ps after the
eleven delay buffers of the tree builder. The hold path runs from ``ld_ret_data[147]`` to
``writeback.entries[1].lanes[1].data[19]``, whose gated leaf buffer drives a wire that this
route made 62.7 ps long at FF; the stage's own routes, which detailed routing follows, read
+1.8 ps there. Both are left to the ECO stage's repair on extracted parasitics.

Detailed route
--------------

The router ran alone at fourteen threads and ended clean after its sixth pass, in 3 hours 36
minutes of routing (223 minutes for the stage, against 3 hours 54 minutes at twelve threads with
other work beside it in run ``band_gap``):

======  ================  ========
Pass    Violations left   Minutes
======  ================  ========
0       61,909            50.8
1       12,976            72.3
2       10,891            50.6
3       582               32.8
4       27                8.9
5       0                 0.7
======  ================  ========

Most of the first pass's violations are end-of-line keep-outs on M2 (24,357). The routed design
has 1,638,288 um of wire and 1,276,461 vias, 37,850 um2 of cells and macros (51%).

Fill
----

The fill stage (7.8 minutes) placed 1,112,220 fillers and extracted the routed database:

===============================  ==============  ==============  ==============
Extracted (fill stage)           ``full_pass``   ``band_gap``    this run
===============================  ==============  ==============  ==============
worst setup slack                -31.6 ps        -18.3 ps        -47.4 ps
setup TNS                        -0.776 ns       -1.119 ns       -1.808 ns
worst hold slack                 -19.7 ps        -8.7 ps         -10.1 ps
slew violations (SS, 320 ps)     73              8               5
===============================  ==============  ==============  ==============

Setup lost 40 ps between the stage's global routes (-7.8 ps) and extraction, against 17 ps in
run ``band_gap``. The 80 worst endpoints after fill were read on both parasitics, the global
routes' from a fresh global route of the stage's database: 62 of them start at
``writeback.alu_present`` and 12 at ``alu_port.count[0]``, and they lost 30.7 ps of slack on
average. Clock arrivals fell by about 43 ps at both ends, launch and capture alike (why they fell has not
been read), so the loss is in the data paths. On the worst path, from
``alu_port.count[0]`` to ``alu_port.lanes[0].sources[0].data[43]``, the data path took 50.2 ps
longer extracted; its twelve cells differ by 3.0 ps in all and its wires by 47.5 ps. Those wires
are a chain of seven buffers that the placement's repair strung on one select signal, each net
with 14 to 51 loads: their wire delays rose from 206.8 to 252.6 ps in all (most at
``place15578/A``, 56.3 against 40.8 ps) while the drivers' loads stayed within 6%. Over the
signal nets with 20 or more loads and every twentieth of the others, the extracted wire capacitance is 3% below to 2% above the estimate in classes of
fewer than 40 loads and 6% below it above, so the added delay is resistance:
those long nets are routed on narrower or lower layers, or longer, than their guides foresaw;
which of these has not been read. A buffer tree in place of the chain, or the select decoded
nearer its loads, would shorten the path; neither is built. The worst slew is 324.6 ps at the scan
input of ``scheduler.buffer.warps[3].second_entry[105]``. OpenSTA's skew report gives 284.5 ps
of setup skew on ``clk`` between ``lsu_port.count[2]`` (484.4 ps) and a clock gate's clock pin
(231.7 ps), which is the gate's place early in its branch rather than a fault of the tree.

ECO stage
---------

The stage found no clock sink over 85 ps at SS. Its repair on the extracted parasitics put one
buffer on a slew violation, took setup from -47.4 to -0.17 ps by 39 swaps of threshold-voltage
flavour and 4 pin swaps (the swaps alone left one endpoint), then to +0.09 ps by one more swap in
the resizer's full sequence, and repaired 29 hold endpoints (-10.1 ps at worst) with 29 buffers to
+5.3 ps. 65 nets changed and 30 cells were added; the last extracted timing of these repairs is
the next extraction's.

Its route was run again from the stage's start in the next working session, at fourteen threads
(the first was stopped by the end of a session during its first pass, at the same count of
markers). Pin access took 5.1 minutes; then, from the router's own lines:

=========================  ========  ===========================================================
Pass                       Minutes   Markers left
=========================  ========  ===========================================================
0                          43.5      4,370 (metal spacing: 1,721 on M1, 2,199 on M2)
1                          42.4      3,912 (metal spacing: 1,721 on M1, 2,185 on M2)
2                          9.5       stopped at 40% with DRT-1231
=========================  ========  ===========================================================

The 1,721 spacing markers on M1, where the router lays no wire, stayed through both passes; which
shapes they lie between has not been read, since the router writes its marker file only at its
end. In the third pass the router stopped with DRT-1231: the D pin of
``collectors[0].collector.lanes[2].sources[0].data[115]``, on a net that the ECO had not changed,
had no access point. The stage took out that net's wires and started the route again as it is
written to, with a new pin access (5.7 minutes) and a new first pass, which had 5,635 markers at
30%. That route could not have ended within the session, with the sign-off run still to follow,
and was stopped. Each pass costs about as much as a pass of the main route, over the whole die,
however few nets changed.

The stage was therefore rewritten to change nothing that needs a wire: swaps of
threshold-voltage flavour only, whose cells keep their outline and pin shapes, checked by the same
pin-shape signatures, which must come out unchanged. Its wires and so its extracted parasitics are
the fill stage's, and its timing is read on them. On this run's filled database, in the tool's
lines:

- Setup: the resizer's flavour swaps with its last phase took -47.4 ps to -2.9 ps (45 cells, 5
  endpoints left), but that phase also sized three cells up, one of them (``place12429``, BUFx2
  to BUFx6f) to another outline; undoing it left -8.9 ps. A second call without the last phase
  ended at -9.7 ps, 22 endpoints, TNS -73.4 ps. The pin swaps that the earlier form made (4 cells,
  to +0.09 ps) are left out, since they move a net to another pin.
- Slew: the flop ``scheduler.buffer.warps[3].second_entry[49]``, whose output drives the scan input
  at 324.6 ps, took the faster flavour, and no slew or capacitance violation is left.
- Hold: the leaf and trunk buffers of the gated branches of ``writeback.entries[0|1].lanes[0|1]``
  took the faster flavour, seven in all, each kept only where the endpoint's hold rose, the hold
  TNS rose and setup got no worse: -10.1 ps to -6.0 ps. The worst endpoint left,
  ``writeback.entries[1].lanes[1].data[23]`` from ``ld_ret_data[151]``, has its clock gate next
  above those buffers; its data path runs through two buffers of the slower flavour already.
- 253 of 95,999 cells are SLVT (0.3%).

That first run of the new form closed the global router's incremental mode at its end, which it
had opened because the resizer's swaps otherwise crash in the router's callback (signal 11 in
``addDirtyNet``). Closing it took out the wires of the 224 nets on the swapped cells: the final
database had 224 signal nets without wires, which the hand-off views' extraction found (224
drivers without parasitics) and a count on the database confirmed. The whole sign-off run started
on it was stopped. The stage now only decides the swaps in that session and writes them to a
list, and ``eco_apply.tcl`` makes them on the filled database in a session without the router or
the resizer, checking each pair of masters for equal outline and pin shapes and that the count of
nets with wires is unchanged. A swap alone, in such a session, was seen to keep the wires of its
cell's nets.

Final database, views and own checks
------------------------------------

With the swaps made by ``eco_apply.tcl`` (83 swaps, 99,219 nets keeping their wires; the stage
took 8.2 minutes), the final stage (6.9 minutes) wrote ``final.odb``, the netlist, DEF and GDS.
On that database, at two threads beside the sign-off run:

- ``make handoff-base``: views written; the abstract (232.848 by 326.160 um, signal pins 2,130
  east, 202 north and 1,620 south) matches the pin order, and each corner's timing model gives the
  block's clock-to-output delay within 0.4 ps (``alu_disp`` 776.4 against 776.8 ps at SS, 580.7
  against 581.1 ps at TT, 474.1 against 474.5 ps at FF; ``lsu_disp`` alike).
- ``make scan-shift``: all nine chains pass on the final netlist (2,198 or 2,199 flops on each
  ``clk`` chain, 334 on the ``ring_clk`` chain).
- ``make targets``: every target passes but clock skew. On ``clk`` it is 139.5 ps over its 17,589
  registers (insertion 255.1 to 394.6 ps) and 112.2 ps over its 4,531 port registers, against
  40 ps; ``ring_clk`` has 22.1 and 6.7 ps. The macros' clock pins arrive at 238.7 to 362.3 ps.
  SLVT is 0.3% of 95,999 cells, and signal routing stays on M1 to M7.

Whole sign-off run on the final database
----------------------------------------

``signoff run signoff/warp_issue.toml -D flow=build/flow --out build/signoff/warp_issue -j 12
--record``, started at 03:16 on this run's final database, with the views and own checks beside it
for the first 50 minutes. The checks that had ended by 04:49, in the tool's own lines (times from
the run's start)::

    PASS  lock, size, structure, design, coverage, bench       (126 s at most)
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  crossings    4 of 4 items passed, 307 s
    PASS  mutants      2 of 2 items passed, 323 s
    PASS  placement    4 of 4 items passed, 442 s
    PASS  rtl          6 of 6 items passed, 444 s
    PASS  gatesim      24 of 24 items passed, 518 s
    PASS  grid         7 of 7 items passed, 1667 s
    PASS  lvs          7 of 7 items passed, 1854 s
    PASS  power        4 of 4 items passed, 2175 s
    PASS  drc          3 of 3 items passed, 2589 s
            note: the deck ran on 159 of the die's 792 windows; --seed draws others
            note: 57448 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  macros       7 of 7 items passed, 2919 s
    PASS  parasitics   3 of 3 items passed, 3812 s
    FAIL  electrical   13 of 14 items passed, 3813 s
            fail pending/slew/*: nothing fails under the pending row warp_issue:electrical:slew/*: remove the row
    FAIL  slack        30 of 37 items passed, 3816 s
            fail pending/setup/func/SS: nothing fails under the pending row warp_issue:slack:setup/func/SS: remove the row
            fail hold/func/SS: -0.006976 ns (at least 0), scan_in[3] to scheduler.board.half_written[179]$_SDFF_PP0_/SI;
                 3 of 38173 endpoints miss, by 0.01313 ns in all [open: ...]
            fail hold/func/TT: -0.002138 ns (at least 0), ld_ret_data[151] to writeback.entries[1].lanes[1].data[23]$_DFF_P_/D;
                 1 of 38173 endpoints miss [open: ...]
            fail hold/func/FF: -0.009466 ns (at least 0), ld_ret_data[151] to writeback.entries[1].lanes[1].data[23]$_DFF_P_/D;
                 14 of 38173 endpoints miss, by 0.04045 ns in all [open: ...]
            fail hold/shift/SS, TT, FF: the same figures as func
    PASS  corners      11 of 11 items passed, 3816 s

Setup and slew now pass in sign-off, so their pending rows were stale, which the tool fails as it
should; they are removed, and the hold row carries the new figures. Hold misses by 9.5 ps at FF
on the same load-return path that the ECO stage read at -6.0 ps, and by 7.0 ps at SS on a scan
input, which the stage did not see at FF. The ir, clocks, routing, sdc, constrained, exceptions,
goals and record checks were still running when the working session ended, which stopped the
run, so it has no verdict.

Sign-off and the ECO stage disagree at the ports
------------------------------------------------

Sign-off's worst setup path at SS in ``func`` had +0.8 ps, against -9.7 ps for the same endpoint
(``writeback.entries[0].lanes[2].data[127]``) in the ECO stage. That path starts at the input
``ld_ret_reg[3]``, and the hold misses left are also from inputs. The port budgets count from the
register whose clock arrives nearest the mean (``at_mean_arrival``), and that register is chosen
when the constraints are read. Sign-off reads the parasitics first; the ECO stage read the
constraints first, so its register was chosen on arrivals without wires. A look in a session of
its own on the filled database (the stage's order, then the arrivals after the parasitics) gave a
mean arrival of 447.5 ps at SS and 281.9 ps at FF, and the chosen register
(``collectors[3].collector.lanes[1].sources[0].data[16]``) at 458.3 and 285.5 ps: 10.8 ps late at
SS and 3.6 ps at FF. Every input's budget moved by that much, which is the 10.6 ps of setup at SS
and the 3.5 ps of hold at FF between the two.

The ECO stage, the fill stage and the final stage now read the parasitics before the
constraints. The stages before fill read the constraints before they estimate parasitics, so
their repairs saw the same kind of shift at the inputs; they are unchanged in this run, since any
change there needs the route again.

The ECO stage, with the parasitics read first
---------------------------------------------

With the parasitics read first, the filled database read -47.4 ps of setup (TNS -1.59 ns; the
worst path is the register-to-register one above) and -13.4 ps of hold, against -10.1 ps before,
at ``writeback.entries[1].lanes[1].data[23]`` from ``ld_ret_data[151]``. The stage's hold repair
was widened at the same time, since the faster flavour on clock buffers up to the first clock gate
had left that endpoint at -6.0 ps. It now takes every endpoint below 5 ps (55 here), and tries in
turn the slower flavour on data-path cells of the faster one, the faster flavour on the capturing
register, and the faster flavour on up to twelve buffers and clock gates of the capture clock's
path, from the register up. A swap stays only where the endpoint's hold rises, the summed
shortfall below 5 ps over all endpoints shrinks, and setup's worst and total negative slack get
no worse. From the stage's own lines in the run recorded here (``make final`` from the fill stage,
whose script had changed):

- Setup: the resizer's flavour swaps, one call, took -47.4 ps to +0.3 ps with 16 cells; no change
  of outline was left to undo.
- Slew: the same flop as before took the faster flavour, and no slew or capacitance violation is
  left.
- Hold: 33 swaps took the worst endpoint from -13.4 to -0.1 ps. ``writeback.entries[1].lanes[1]
  .data[23]`` rose from -13.4 to -0.1 ps through eight cells above it (two buffers of its gated
  branch, its clock gate, two leaf buffers and three of the balancing step's buffers); the four
  buffers above those would each have raised it further, but lowered setup or other endpoints'
  hold, and were kept as they were. The faster flavour on that register itself took its hold to
  -19.0 ps (a longer hold time), and was not kept; on five other registers it helped and was.
  The scan inputs into ``scheduler.board`` that sign-off had found at SS (-6.0, -4.1 and 0.0 ps
  here) rose to +5.6, +9.2 and +8.2 ps through two or three buffers each.
- 50 swaps in all (18 BUFx12f, 8 BUFx4, 5 SDFHx1, 3 ICGx1 and 16 others, all from LVT to SLVT);
  220 of 95,999 cells are SLVT. ``eco_apply.tcl`` made them with all 99,219 routed nets keeping
  their wires.

The stage took 9.3 minutes and the final stage 5.6. The final stage's own extraction gives +0.4 ps of setup (TNS 0) and
-0.7 ps of hold at the two corners together.

Whole sign-off run after the second ECO stage
---------------------------------------------

``signoff run signoff/warp_issue.toml -D flow=build/flow --out build/signoff/warp_issue -j 12
--record`` on the final database above. From the run's log, read while it ran:

- Passed: lock, size, design, structure, coverage, bench, equiv, mutants, gatesim, rtl,
  crossings, lvs (875 s from the start), placement, drc (1,681 s), grid (2,122 s), power
  (2,878 s), macros (3,838 s), parasitics, electrical (13 of 13 items) and corners.
- Slack: 34 of 36 items passed. Setup passes in both modes at every corner, and hold at SS
  (+6.8 ps) and TT (+3.9 ps). Hold at FF misses by 0.35 ps in ``func`` and in ``shift``, at one
  endpoint, from ``ld_ret_data[151]`` to ``writeback.entries[1].lanes[1].data[23]``: the
  endpoint that the ECO stage left at -0.1 ps. It is in ``signoff/pending``.

The ir, clocks, routing, sdc, constrained, exceptions and goals checks had not ended when the log
was last read. ``runs/signoff.csv``, which ``--record`` writes once the checks have ended, holds
this run's figures (setup +0.76 ps, hold -0.35 ps, 120.3 mW), but the run's last lines were never
read: the machine that held its build folder was replaced before then, so this run has no verdict
on record.

A run of the checks that this one had not reached, ``--only
ir,clocks,routing,sdc,constrained,exceptions``, had started earlier on the final database of the
first ECO stage (the same wires and grid, 50 fewer flavour swaps), in its own output folder. Its
sdc, constrained and exceptions checks passed. Its routing check found nothing failing under the
pending row of the eight M4 markers of run ``full_pass`` and failed on that stale row, which is
now removed. Its ir check left one of the two rails over 3%, and its clocks check had not ended;
those figures were not written down before the build folder was lost, so the ir and port-skew rows
in ``signoff/pending`` still carry run ``full_pass``'s figures.

Only a fresh run on a rebuilt database can give these figures now (see *Ports' reference
register before repair*).
