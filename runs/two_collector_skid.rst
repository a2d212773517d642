Two-collector skid buffer
=========================

With two collectors the refused-port room rule cost rate. The scheduler admitted a load/store
instruction only while fewer than two were present, counted until the port took half 1, and the
testbench's workload run gave 300 warp instructions per 1,000 cycles against 307 on the RTL of
commit 8d1f1e0, from before the refused-port mends.

Cause
-----

With the port open, the output register holds one half at a time, so the count only ever
delayed a third load/store instruction. That instruction could take the collector freed by
the half-1 move of the one ahead in the same cycle, but the count fell only once the port had
taken that half 1. The count itself could not be raised. The output and skid registers held one
instruction, and a third load/store instruction could then hold the last collector under a
refused port.

Attempts
--------

Each row gives the workload run of the testbench with two collectors (``make bench-collectors``
on a copy of the RTL) and the model's two-source mix over 200,000 cycles after 2,000, for four
instruction streams.

====================================================  =========  ===========  ======================
Room rule with two collectors                         Testbench  Model        Refused port
====================================================  =========  ===========  ======================
none (RTL of 8d1f1e0)                                 307        304.4-304.8  stops arithmetic issue
fewer than two instructions, skid of one half         300        301.9-302.7  leaves a collector
at most three halves, skid of two halves              304        304.8-305.2  leaves a collector
at most three halves, less halves taken in the cycle  307        304.4-304.8  leaves a collector
at most four halves, skid of three halves             307        304.4-304.8  leaves a collector
====================================================  =========  ===========  ======================

The model does not separate the last three rows, and the testbench does. The third row still lags one cycle, because the count falls at the end of the cycle in which
the port takes a half. The fourth row subtracts that cycle's take, but it puts ``lsu_disp_ready``,
which arrives 500 ps into the cycle, on the select path, which the Specification keeps it off.
The last row was taken. A count of halves that is at most four before a select leaves at most
six halves in flight, and the output register and the skid buffer hold four, so a refusal leaves
at most the youngest load/store instruction in a collector.

Result
------

The skid buffer holds three halves with two collectors and one half with three or four, and the
room counter counts halves. Both are built only with two collectors. With four collectors,
sign-off's equivalence and RTL checks passed against the netlist of run ``refused_port``, and
the four-state check passed with four and with two collectors.

The testbench's backpressure run with two collectors then failed on its own bound of 2 + C
instructions taken whose half 0 had not left. That bound left out instructions whose halves all
wait in the output register and the skid buffer after their collector was freed. The bound now
counts them (one instruction, and two with two collectors).

Not run: a layout from the present RTL. Synthesis of the RTL of 60bf03f already gives a
different netlist from the one of run ``refused_port`` (86,475 cells), so a clean rebuild makes a
new layout, which has not been timed.

Sign-off
--------

The whole sign-off run (``signoff run signoff/warp_issue.toml --record -j 10``, 1 hour 50
minutes) on the RTL of commit ea4de5a and the final database of run ``refused_port`` ended::

    SIGNOFF OPEN warp_issue (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its figures equal those of the run on the RTL of commit 586f6ba (setup +0.27 ps, hold +5.3 ps,
mutants 28 of 30 and 19 of 20 with the same survivors), and ``runs/signoff.csv`` is unchanged.
Goals fails only on the listed rate (419 of 500). ``make bench-collectors`` on that commit
passed at two, three and four collectors with 307, 386 and 419.

