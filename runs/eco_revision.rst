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
