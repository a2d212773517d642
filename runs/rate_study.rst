Sustained rate of the two-source mix
====================================

The reference model was run on the two-source mix before the RTL was
complete, and the testbench's workload run then measured the RTL. Both fall
short of the 500 warp instructions per 1,000 cycles that the limits require.

=====================  ===========  ===========  ===========
Source                 2 collectors 3 collectors 4 collectors
=====================  ===========  ===========  ===========
plan's estimate        none         430 to 470   about 570
model, seed 1          274          349          382
testbench on the RTL   not built    not built    388
=====================  ===========  ===========  ===========

Model figures come from ``python3 model/warp_issue_model.py rate``. The
testbench figure is the ``workload`` run's ``FIGURE`` line on the RTL of the
first complete design (four collectors). Three and two collectors need a
parameter override, which the testbench may not make, so only the model
gives them.

Cause
-----

Collectors are busy in over 99% of cycles, so the rate is the collector
count over the hold time. The plan assumed about seven cycles of hold. The
model sees 8.6 cycles with three collectors and 10.5 with four, because

- both halves of a source sit in one bank, so a lost read costs two cycles,
- older collectors' reads win against younger ones, not only writes against
  reads,
- a half-1 read that lands while half 0 still waits for its port is
  discarded and read again.

The testbench's probe agrees: a head waited for a collector in 61% of cycles.

Refinements tried in the model
------------------------------

Each refinement was switched on in a scratch copy of the model, which is not
kept in the repository, over seeds 1 to 3 and cycles 2,000 to 10,000. The
operand-order checks of the model passed for every variant.

==========================================================  =====  =====
Refinement                                                  C = 3  C = 4
==========================================================  =====  =====
none                                                        349    382
half-1 reads only when half 0 is certain to leave (1)       352    401
free flag one cycle early (2)                               366    386
(1) and (2)                                                 376    418
and a two-source instruction reads one half 1 early into
its unused third slot, reads ahead of load returns that
waited less than 8 cycles, bank-aware select, arithmetic
collector free at its last half-1 grant                      454    512
==========================================================  =====  =====

Only the combination of six refinements reaches 500 with four collectors, with
a margin of about 2%. It adds an estimated 4,600 cells, two gate levels to
the issue loop (bank-aware select), and keeps ``ld_ret_ready`` low in about
60% of cycles. None of it is in the RTL yet.

Decision
--------

``NUM_COLLECTORS`` is 4, the largest count accepted, because it gives the
best rate. The shortfall is listed in signoff/pending. The refinements above
are the next change to the operand side. They will be measured with the
testbench's workload run, and the model will be updated with the same rules
first so that the select-order cases stay exact.
