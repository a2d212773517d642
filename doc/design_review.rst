Design review
=============

The architecture of ``warp_issue`` was reviewed once before design work,
against the requirements, the plan and the base limits. Concrete cases were
worked through the plan cycle by cycle, and its budgets were recomputed. Every
finding below was shown with a failing case and checked before it was
accepted, and the plan was then corrected. The corrected plan is the
Specification of warp_issue.

Tests are testbench runs selected with ``+test=NAME``. Every testbench run
named below passes on the present RTL (bench check at commit 38951ba, see
Verification of warp_issue). The runs marked "not yet run" have not been
made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A stop took a frame at hop count zero but decremented only the frames
       it did not take. A read for stop 1 of four was answered there, left at
       count zero, and was answered again by stops 2 and 3, so the master
       read stop 3's value. A write landed in stops 1, 2 and 3.
     - high
     - Every stop decrements every frame and takes only a frame that arrives
       at zero. An answered frame then leaves at all ones.
     - ``ring``. An answered frame passed back in is not taken again, and
       the returned count names the answering stop.
   * - R2
     - Head ``LD r8,[r4]`` and second entry ``IADD r8,r5,r6`` of one warp
       were paired. The IADD's write cleared the single pending bit of r8,
       and the later load return overwrote r8 after readers had taken the
       IADD's value.
     - high
     - The pairing check also requires different destinations.
     - ``dual``. This pair must issue singly.
   * - R3
     - Three arithmetic instructions selected in cycles 0, 1 and 2 with no
       bank conflict. The pipe takes the first two in cycles 5 to 8, and the
       third's first half arrives in cycle 9, seven cycles after its select.
     - high
     - A pipe is never selected in two consecutive cycles.
     - ``latency``. An assertion holds select to first half at six cycles
       or less on an all-arithmetic stream.
   * - R4
     - With writes first and a quarter of instructions having both sources
       in one bank, a collector is held about seven cycles. Three collectors
       give 3/7 = 0.43 warp instructions a cycle against the required 0.5.
     - high
     - ``NUM_COLLECTORS`` is 4 (about 0.57), within the accepted 2 to 4.
     - ``workload``. Rates with three and four collectors are compared with
       the model's prediction.
   * - R5
     - The first matching port entry of the limits binds, and both catch-all
       entries carried modes. The ECO's 625 ps on ``ld_ret_*`` and 688 ps on
       ``alu_disp_*`` were never reached, so an ECO SDC at the base budgets
       would pass.
     - high
     - The locked limits hold the ``func`` budgets in a catch-all entry with
       no modes, behind the ``shift`` entry, where the ECO configuration's
       own entries tighten it.
     - An early sign-off run of ``warp_issue_eco`` on an SDC still at the
       base budgets, which must fail on ``ld_ret_*``. Not yet run.
   * - R6
     - Eleven warps run arithmetic code whose destinations all fall in bank
       0. A write hits bank 0 every cycle, and a load return and a collector
       read of bank 0 wait for ever. The guard covered load returns only,
       and its bound left out the halves still in the collectors.
     - medium
     - The guard covers load returns and collector reads, with
       ``hold_all`` for reads starved by load returns. The bound is
       T + L + 2C + 8 cycles, with the guard's register stages counted.
     - ``starve``. This stream runs with an assertion of the bound.
   * - R7
     - ``rst_n`` falls before edge E1 and the logic is in reset from E2.
       ``inst_ready`` computed at E2 stays high until E3, so a transfer in
       that cycle is taken and then cleared. ``ld_ret_ready`` loses a load
       return the same way.
     - medium
     - The ready registers are cleared from the first reset stage. They
       are low from E2 and rise only when the logic is live.
     - ``core_reset``. No ready is high while the logic behind it is in
       reset, and no accepted transfer is lost at either edge of the reset.
   * - R8
     - The ring has no ready. A frame sent between the rise of
       ``ring_rst_n`` and the end of the station's two-stage reset is
       dropped, and the master waits for an answer.
     - medium
     - The interface states that frames in reset are dropped and not
       forwarded, that the master sends none then, and the first ring cycle
       in which a frame is taken.
     - ``ring_reset``. Frames sent during the reset are neither answered nor
       forwarded, and one sent in that first cycle is answered.
   * - R9
     - After a core reset alone the core's configuration returns to its
       defaults while the ring still holds dual issue off. For 15 to 20 core
       cycles instructions issue under the wrong settings.
     - medium
     - Issue and ``inst_ready`` stay off after a core reset until the core
       has taken the configuration once.
     - ``core_reset``. Non-default settings are written, the core alone is
       reset, and the first instruction after the reset must obey them.
       After resets of a single cycle, ``inst_ready`` must stay low in the
       first live cycle and until the take-up, and an instruction offered in
       every cycle from then on must not be taken while it is low.
   * - R10
     - Each macro was counted at its view's own power only. With the
       specification's 3 mW added the current is about 195 mA a rail, not
       140 mA, and one feed point per bump at 50 um gives about 3.6% over
       the block and 4.6% over the macro band.
     - medium
     - The grid is derived at about 195 mA a rail, each bump is fed along
       the M9 straps under its pad, and the mesh is densest over the band.
     - The static drop check of the first full sign-off run. Not yet run.
   * - R11
     - A fourth collector also widens the select at both dispatch ports and
       costs about 9,000 cells with overhead, not 4,500. The overhead row
       left out port buffers and SRAM input hold buffers, and the outline
       was to be fixed before the collector count.
     - medium
     - The size table is given for three and four collectors, and the
       outline is derived once the count is set.
     - The first synthesis: four collectors, 77,699 cells. Three collectors
       were measured only in the reference model (381 against 424 per 1,000
       cycles), because the testbench may not override the parameter.
   * - R12
     - The size check passes up to 1.5 times the cell setting of 100,000,
       so a 150,000-cell netlist would pass against a planned 50,000.
     - medium
     - No change. The setting is a ceiling against a broken synthesis, at
       twice the estimate because synthesis settings alone move the count by
       half. The size target is tracked separately.
     - The cell count of every run, recorded in the README against about
       50,000.

A second reading of the plan and the requirements, made without running
anything, found three more cases. Each held for the plan as written. The
design had already closed the second one before that reading, by the rule that
instructions leave each port in select order.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - Warp 0 loads r5. Threads 16 to 31 hit the cache and threads 0 to 15
       miss, so half 1 returns first. A single pending bit cleared at the
       half 1 write lets a dependent instruction issue and read the old
       half 0 of r5.
     - high
     - The scoreboard records the first half written while a register is
       pending and clears the bit at the second, in either order and on
       either port. The interface allows either order.
     - ``dependent`` (half 1 first, 60 cycles apart, and three variants),
       and random half order in seven further runs. The RTL before the fix
       fails ``dependent``, ``random`` and ``ring``.
   * - R14
     - Store A and then load B of one warp, with no shared register. A's
       half 0 leaves and ``lsu_disp_ready`` falls. The plan's only rule
       (older collectors have read their operands) lets B's half 0 leave
       before A's half 1, so threads 16 to 31 load before their own store.
     - high
     - Already handled: instructions leave each port in select order, and
       no half of another instruction leaves between an instruction's two
       halves. Half 1 waits in the skid register ahead of any new half.
     - ``backpressure`` with ready dropped for 1 to 30 cycles between A's
       halves, and an always-on order check at the load/store port in every
       run.
   * - R15
     - Eleven warps each have ten loads outstanding to bank 0, returned back
       to back. Load returns win the bank over reads, and the guard stopped
       only issue, so a bank-0 read of the twelfth warp waited about 220
       cycles, and new loads could extend that.
     - medium
     - A load return written ahead of a read that has waited more than T
       cycles holds ``ld_ret_ready`` low in the next cycle, and the bound is
       T + L + 2C + 10. Holding it low until the read is granted, as first
       proposed, would tie ``ld_ret_ready`` to ``lsu_disp_ready`` through a
       read that waits behind an older collector's half-1 read, and could
       deadlock a load/store unit that holds dispatch until its returns are
       taken.
     - ``starve`` releases 220 bank-0 halves against a starved read at
       T = 16 and T = 4 and asserts the bound. The RTL before the fix waits
       225 cycles against a bound of 45.

The review also worked through these and found them sound: read-after-write
through the clear bypass, write-after-read through the in-order read rule,
freedom from deadlock through ``lsu_disp_ready``, 240 of 256 rows used in a
bank, the port count and its fit on each edge (including the ECO's 525 west
pins), the fit of the macro band below the keep-out, routing through the
channels and over the macros, the macro read and bank arbitration within a
cycle, and the 130 ps reserve for the ECO's 688 ps.

The tables cover the plan as reviewed. The rules added to the specification
since then are not covered by them and have had no independent review yet:
dispatch in select order, the half-1 read rule, ``hold_all``, the collector
counting free in the cycle its half 1 moves out, the write-after-read wait
narrowed to older readers of the destination, the fixes of R13 and R15, and
the instruction buffer's clock-gate enables, which no longer come from the
issue loop. The last one replaces the
in-order read rule that the review found sound, so that finding no longer
applies until the new rule is reviewed. The testbench's program-order operand
check covers it in every run.
