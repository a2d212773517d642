ECO revision
============

The ECO revision moves the load-return bus to the west edge, south of the band, and tightens the
budgets of the load-return inputs to 625 ps and of the arithmetic dispatch outputs to 688 ps. It
is made by the ECO stages (``make eco``) on the final database of the base.

Trial on the base of run guard_grid
-----------------------------------

The stages were first written and run on the final database of run ``guard_grid``, which had been
built to the base's 500 and 562 ps. With the sign-off constraints and parasitics of that database
and the ECO's budgets, before any pin moved, the arithmetic dispatch outputs kept 170.9 ps and
the load-return inputs missed by 105.3 ps::

    alu_disp_src0[86] (output)                                   1033.13  862.26  170.87 (MET)
    writeback.entries[0].lanes[3].data[89]$_DFFE_PP_/D           1619.25 1724.54 -105.29 (VIOLATED)

The load-return path runs from ``ld_ret_reg[4]`` through the entry select (13 cells, the last
buffer driving 86 loads) to an entry register whose gated clock arrives at 437.5 ps, 71.6 ps before
the register from which the port budgets count. After the pins moved, on placement parasitics,
the worst path missed by 128.5 ps and 579 endpoints missed. The ECO's repair, which may change
only the 3,214 cells on paths through the moved pins, left 552 of them and -45.9 ps:

==========================================  ==========
ECO repair on guard_grid                    Cells
==========================================  ==========
buffers inserted                            32
buffers removed                             5
cells resized (413 to a faster flavour)     545
cells cloned                                21
pins swapped                                27
disturbed cells (added, resized, removed)   425
==========================================  ==========

The rest of the miss is the entry select's logic and the early capture clock, which the ECO may
not change. The base was therefore rebuilt to the ECO's budgets (run ``closure``): its flow reads
625 and 688 ps in place of 500 and 562 ps, and sign-off and the base's views keep the base's
budgets.

What failed on the way
----------------------

- Repair without the global router's incremental mode stopped with signal 11 in
  ``grt::GlobalRouter::addDirtyNet``, called from a pin swap's ``dbITerm::disconnect``.
- In incremental mode the resizer read the routes that the router had taken from the database's
  guides, and stopped with RSZ-0074 on the first net that it had buffered (a route to 1 of 31
  pins). A full global route first gave no route to most nets that already had wires (EST-0026),
  and the timing read near zero wire load. Clearing every guide before the incremental mode opens
  lets the resizer estimate by placement, and the router then routes only the nets that change.
- With every net but the moved pins' marked dont_touch, the resizer stopped with ODB-0372 when it
  resized a cell on such a net.

On the closed base
------------------

``make eco-revision`` was started on the final database of run ``closure``. Before any pin moved,
at the revision's budgets and on the sign-off parasitics, the load-return inputs kept 1.2 ps and
the arithmetic dispatch outputs 172.4 ps. The edit stage took 12.0 minutes:

- 525 load-return pins moved, 3,161 cells on their paths free to change;
- on placement parasitics the worst path read -32.2 ps before the repair and -30.2 ps after it,
  with 391 endpoints below zero;
- the first repair sequence stopped with GRT-0703 (a buffering move asked the router for a route
  that it did not hold), and the second, without buffering and splitting moves, ran;
- 9 cells added, 123 resized (100 to another flavour), 2 removed, none moved: 134 cells, 0.14%
  of the base;
- 47 routed nets lost their wires and 579 nets were to route, and 1,028 after the router's
  incremental mode closed.

The detailed route then stopped with DRT-1231 on a pin of a net that the edit had not touched in
each of its first three attempts (``lsu_port.lanes[0].sources[0].data[46]/SE``,
``collectors[3].collector.lanes[2].sources[2].data[87]/SE`` and
``writeback.written_load_reg[4]/SI``), about ten minutes into each, and each net was routed
globally again for the next attempt. The route had not ended when this record was written, so the
revision has no final database, count, frozen or equivalence result, sign-off run, own checks or
views yet. Finding every pin without an access point in one pass, rather than one an attempt, is
the next step.
