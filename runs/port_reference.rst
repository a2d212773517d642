Ports' reference register before repair
=======================================

This pass rebuilds every stage from an empty build folder on the committed RTL and grid, at
eight threads up to global route and fourteen for detailed routing (commit b74fb14). The flow
differs from run ``eco_stage`` in one respect: the stages after the clock tree estimate the wires
before they read the constraints.

Cause
-----

The port budgets count from the register whose clock arrives nearest the mean
(``at_mean_arrival``), and that register is chosen when the constraints are read. In run
``eco_stage`` the tree's repair, the leaf stage and global route read the constraints before they
estimated parasitics, so the register was chosen on arrivals without wires. On the filled
database of that run the register so chosen was 10.8 ps late at SS and 3.6 ps at FF against the
mean on extracted wires (see *ECO stage pass*, *Sign-off and the ECO stage disagree at the
ports*). Input data was then taken to arrive that much later than sign-off takes it, so every
input path was judged 10.8 ps worse for setup and 3.6 ps better for hold than sign-off judges it. What that run left in sign-off is of that kind: hold at FF missed by
0.35 ps at one endpoint from ``ld_ret_data[151]``, and the ECO stage, which swaps flavours only,
had no cell left to slow that path.

Change
------

The tree stage's report, the tree's repair and the leaf stage now estimate placement parasitics
before they read the constraints. Global route estimates them before it reads the constraints,
and reads the constraints again on the global routes, so that its repairs count from the register
chosen on them. The fill, ECO and final stages already read the extracted parasitics first.

A look in a session of its own on this run's database after the tree's repair (placement
estimates, M5's wire values for the clock) shows the size of the shift. Read without estimated
wires, the constraints choose ``collectors[3].collector.lanes[1].sources[0].data[16]``, the
register that run ``eco_stage`` used; read after them, they choose
``collectors[1].collector.lanes[2].sources[0].data[60]``. Against the mean arrival of 473.2 ps at
SS and 294.6 ps at FF, the first is clocked at 486.5 and 298.5 ps (13.2 and 3.8 ps late), the
second at 473.3 and 294.7 ps.

Stages
------

==============  ========  ==================================================================
Stage           Minutes   Result
==============  ========  ==================================================================
synthesis       n/a       83,497 cells, 33,926 um2 with the macros
place           28.0      timing-driven, -81.3 ps (TNS -14.7 ns) before repair
repair          3.0       +6.1 ps, hold +10.0 ps, 36,572 um2 (49%)
detail          4.0       -6.9 ps (TNS -35 ps), hold +8.9 ps
chains          1.9       -50.9 ps (TNS -8.29 ns), hold +8.1 ps
cts             20.3      -121.5 ps (TNS -125.7 ns), hold -59.9 ps, 113 delay buffers, 37,492 um2
cts repair      15.3      +0.2 ps, hold +9.5 ps, 3,394 hold buffers, 37,741 um2 (50%)
leaves          3.9       -8.0 ps (TNS -121 ps), hold -8.6 ps; clock pin slew 87.5 ps at most
global route    38.4      no overflow, 31.69% of resources; -7.4 ps (TNS -34 ps), hold +6.2 ps
detailed route  202.3     clean after 6 passes
fill            5.9       extracted: -50.4 ps (TNS -1.73 ns), hold -24.5 ps
eco             11.6      +0.1 ps, hold -0.8 ps, 47 flavour swaps
final           7.1       +3.0 ps, hold -0.83 ps on its own extraction
==============  ========  ==================================================================

Up to the tree the stages are as before, since their inputs did not change. The tree's repair
gave +0.2 ps and +9.5 ps with 3,394 hold buffers, where run ``clock_balance`` (whose databases
run ``eco_stage`` reused to that point) gave +1.4 and +9.5 ps with 3,201, with the input data
taken 13 ps late at SS and 4 ps late at FF. Hold at the inputs is now judged 4 ps harder, which
is where the further hold buffers would be expected; where they went has not been read.

Global route, with the constraints read again on the global routes, first read -53.9 ps of setup
(TNS -4.81 ns) and -28.1 ps of hold, against -38.3 ps (TNS -1.27 ns) and -20.0 ps in run
``eco_stage``. The slew repairs inserted 14 and 78 buffers, setup repair resized 61 cells (45 of
them flavour swaps), and the hold rounds inserted 280 buffers on placement parasitics and 601 on
global routes. The stage ended at -7.4 ps of setup (TNS -34 ps) and +6.2 ps of hold, with
37,870 um2 (51%), against -7.8 ps (TNS -41 ps), +1.8 ps and 37,850 um2 in run ``eco_stage``.

Detailed routing, fill, ECO and final
-------------------------------------

Detailed routing ran alone at fourteen threads and ended clean after its sixth pass, in 202.3
minutes for the stage (223 in run ``eco_stage``): 61,149 violations after the first pass, then
12,392, 10,963, 572, 16 and 0.

The fill stage (5.9 minutes) extracted the routed database: setup -50.4 ps (TNS -1.73 ns, 123
endpoints), hold -24.5 ps, 5 slew or capacitance violations, against -47.4 ps, -13.4 ps and 5 in
run ``eco_stage`` with the same order of reading. The worst hold endpoint is no longer at the
inputs: it is the scan input of ``scheduler.board.pending[445]``, a shift path between registers.

The ECO stage (11.6 minutes) made 47 flavour swaps (1 for slew, 29 for hold, the rest the
resizer's for setup), with all 99,496 routed nets keeping their wires, and ended at +0.1 ps of
setup and -0.8 ps of hold, with no slew or capacitance violation and 187 of 96,276 cells SLVT.
The scan input above rose from -24.5 to +5.4 ps through eleven clock-path swaps. From the stage's
log, 13 swaps were tried and not kept. Which endpoint is left at -0.8 ps has not yet been read.

The final stage (7.1 minutes) wrote ``final.odb``, the netlist, DEF and GDS; its own extraction
gives +3.0 ps of setup (TNS 0) and -0.83 ps of hold at the two corners together.

Not yet run on this database: the hand-off views, the scan shift and targets checks, and the
whole sign-off run. They were started in that order after the final stage, without ``--record``,
when this record was written.
