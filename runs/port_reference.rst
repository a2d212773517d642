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
ports*): every input path was repaired against a budget that was 10.8 ps too long for setup and
3.6 ps too short for hold. What that run left in sign-off is of that kind: hold at FF missed by
0.35 ps at one endpoint from ``ld_ret_data[151]``, and the ECO stage, which swaps flavours only,
had no cell left to slow that path.

Change
------

The tree stage's report, the tree's repair and the leaf stage now estimate placement parasitics
before they read the constraints. Global route estimates them before it reads the constraints,
and reads the constraints again on the global routes, so that its repairs count from the register
chosen on them. The fill, ECO and final stages already read the extracted parasitics first.
