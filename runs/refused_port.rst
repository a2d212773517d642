Rebuild with the refused-port mends
===================================

This pass rebuilds every stage from synthesis on commit eeff5f7 (RTL of commit 586f6ba), at eight
threads up to global route and fourteen for detailed routing, into a build folder of its own
beside that of ``port_mends``.

Causes
------

- Behind a refused load/store port, collectors that held a store with half 0 still in their slots
  repeated their half-1 reads every second cycle. Two of them could take one bank in alternate
  cycles, so a younger arithmetic read of that bank lost in every cycle. Such losses raise no hold
  and count towards no limit, so the collector that the room rule kept for arithmetic waited for
  the port like the others, and every later arithmetic instruction waited behind it.
- With two collectors, the rule that a load/store instruction needs two collectors free or holding
  arithmetic allowed one load/store instruction at a time, also with the port open (workload rate
  273 against 307 before that rule).
- The clock targets script extracted the routed database but timed it without the wires, because
  extraction alone leaves this session's timer unannotated (103,953 drivers). Its figures for
  routed databases were cell delays alone: 132.7 ps on the final database of ``port_mends``, which
  reads 131.0 ps with the wires read back from a SPEF (87.2 ps over the port registers against
  102.9). The 103.0 ps of run ``closure`` was measured the same way, and its database is gone.
- With the wires, the early end of ``clk`` in ``port_mends`` was five registers that the tree
  builder had left on branch nets beside the leaf buffers of their neighbours, 30 to 70 ps early.
  Balancing puts no buffer at a sink and found no room at those branches.

Changes
-------

=============================  ==================================================================
Change                         Where
=============================  ==================================================================
masked half-1 reads            ``operand_collector``: while ``lsu_dispatch``'s skid register is
                               full, a collector holding a load/store instruction whose half 0
                               has not moved masks its half-1 requests
room rule, two collectors      ``warp_scheduler``: with two collectors a load/store instruction
                               is selected only while fewer than two are present, from select
                               until the port takes half 1; three and four keep the rule of two
                               collectors free or holding arithmetic
branch registers               ``cts.tcl``: registers on a branch net of ``clk`` get a leaf
                               buffer at the middle of their box before balancing (4 nets)
clock targets                  ``clock_targets.tcl``: the extraction is written to a SPEF and
                               read back, a clock driver without parasitics fails, and a partly
                               routed database is refused
=============================  ==================================================================

The testbench's workload rate, from ``make bench-collectors`` (which builds copies of the RTL with
the collector count set) against the RTL of commit 8d1f1e0, from before both refused-port mends:

==========  ==================  ================  ============
Collectors  RTL of 8d1f1e0      RTL of 1f25249    This RTL
==========  ==================  ================  ============
2           307                 273               300
3           381                 not measured      386
4           419                 419               419
==========  ==================  ================  ============

With two collectors the rate stays 7 below the floor, which is listed
(``bench_collectors_c2_rate``). The floor let a third load/store instruction in, and then a
refusal that began while one half stood in the output register left no collector to arithmetic.
The new refusal case of ``backpressure`` (eight register draws) fails on the RTL of 1f25249 for
all twenty seeds tried and passes on this RTL with at most 5 cycles between arithmetic halves.

Flow
----

Timing in the flow is at the ECO revision's 625 and 688 ps budgets.

==============  =======  ====================================================================
Stage           Minutes  Result
==============  =======  ====================================================================
synthesis       3.6      86,606 cells (85,587 in ``port_mends``)
placement       24.7     -209.1 ps, TNS -177 ns
repair          3.3      -9.5 ps
detail          3.0      -7.2 ps, every failing path from ``ld_ret_reg`` at 625 ps
scan chains     1.5      -67.9 ps
tree            12.1     -123.7 ps before repair, 4 branch nets given a leaf buffer, 803
                         balancing buffers, sinks 396.5 to 480.3 ps
tree repair     9.6      -54.1 ps, hold +9.8 ps, 3,008 hold buffers, ``clk`` insertion
                         475.6 ps mean (427.4 to 501.8), clock pin slew 75.9 ps at most
leaves          2.0      -54.3 ps, 2,134 leaf buffers moved
global route    37.4     -13.8 ps, hold -3.0 ps, no overflow (32.41% of resources)
detailed route  65.8     clean after 5 optimization passes
fill            3.4      extracted: -48.3 ps (TNS -16.0 ns), hold -7.8 ps
ECO stage       9.1      -18.0 ps, hold +5.3 ps, 41 hold and 2 slew flavour swaps
final           4.3      -17.9 ps, hold +4.9 ps
==============  =======  ====================================================================

The final database has 98,472 placed cells (20,330 registers and clock gates and 57,215 gates from
synthesis, 1,196 clock tree, 802 scan enable, 3,441 port buffers, 4,338 hold buffers, 11,150
setup, slew and wire repair), 957 SLVT and 28 RVT, and 38,102 um2 (51%).

Clock skew
----------

Measured by the corrected targets script at the slow corner with the extracted wires:

=============================  ======================  ======================
Figure                         ``port_mends``          ``refused_port``
=============================  ======================  ======================
``clk`` skew, all registers    131.0 ps                62.4 ps
``clk`` skew, port registers   87.2 ps                 50.7 ps (419.9 to 470.7)
``clk`` insertion              378.0 to 509.0 ps       410.9 to 473.3 ps
``ring_clk`` skew              27.9 ps                 16.6 ps
=============================  ======================  ======================

The skew is below the 103.0 ps listed before, but it misses the specification's 40 ps and stays
listed. The figure of ``port_mends`` in the second column is that script's reading of its final
database with the wires, not the 132.7 ps that the uncorrected script gave.

Own checks
----------

=====================  =================================================================
Check                  Result
=====================  =================================================================
scan shift             pass on all nine chains of the final netlist (17,932 scan flops)
xprop                  could not run on the RTL of commit 586f6ba: Icarus does not bind
                       names that the room block read before their declarations. Commit
                       60bf03f moves the block below them and passes; sign-off's
                       design, equiv, bench and rtl checks passed on that RTL against
                       this run's netlist (``--only lock,design,equiv,bench,rtl``)
xprop-gate             pass on the final netlist
targets                fail on clk skew only (62.4 ps, listed); ``ring_clk`` 16.6 ps
bad inputs             scan shift, xprop, xprop-gate and targets fail on their planted
                       faults, and the clock targets refuse a clock tree with one leaf
                       net unrouted
base views             built; abstract check passed with the keep-out free on M1 to M5;
                       each model's clock-to-output within 0.4 ps of the block's
bad views              fail on the moved pin, the M3 obstruction and the slow FF model
bench collectors       fail on the two-collector rate only (300 against 307, listed)
=====================  =================================================================

Sign-off
--------

The whole sign-off run (``signoff run signoff/warp_issue.toml --record -j 10``, 1 hour 48
minutes) on the final database at the RTL of commit 586f6ba ended::

    SIGNOFF OPEN warp_issue (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

==========================  ========================  ========================
Figure                      ``port_mends``            ``refused_port``
==========================  ========================  ========================
setup, worst                +0.3 ps                   +0.27 ps
hold, worst                 +4.7 ps                   +5.3 ps
slew, worst pin, SS         297.7 ps                  312.1 ps
port skew ``clk``, SS       39.3 ps                   26.4 ps (16.8 ps at FF)
clock pin slew, TT          46.6 ps                   39.0 ps
drop ``VDD`` / ``VSS``      1.63% / 2.06%             1.62% / 2.06%
power                       120.9 mW                  120.6 mW
mutants                     27 of 30, 19 of 20        28 of 30, 19 of 20
==========================  ========================  ========================

Goals fails only on the listed rate (419 of 500). ``runs/signoff.csv`` holds this run's figures.

Not checked: the ECO revision was not built on this base, so it has no database, sign-off run or
views. drc ran with the default window draw only.
