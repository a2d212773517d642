Load-return queue in the south-west corner
==========================================

The plan puts the load-return input registers in the south-west corner, within 40 um of the
south pins and of the west edge below the band, so that the ECO revision can move the pins west
without moving flops. The queue entries (``writeback.entries``, 1,046 instances) take the
load-return bus directly, so they are those registers. Three placements of the scan database of
the first flow run tried a 40 by 40 um region at the corner.

An inclusive region was ignored by the placer, and so was a region without a group: no member
ended inside it. An exclusive region with a group held all 1,046 instances, and timing repair
then stopped far off:

::

    writeback.clear_load_reg[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)         65.95
    wire6789/Y (BUFx12_ASAP7_75t_L)                                     115.46
    wire6788/Y (BUFx12_ASAP7_75t_SL)                                    180.08
    ...
    scheduler.issue_word_0[46]$_DFF_P_/D                               1346.27

Every failing endpoint was in the scheduler. The warp and register fields of the queue head feed
the scoreboard clear, so the clear registers followed them to the corner and the issue loop gained
180 ps of wire before its first gate. Fencing only the data lanes (1,032 instances) left those
fields free and halved the loss. In both cases detailed placement then failed (DPL-0036) on hold
and port buffers that repair had put inside the fence, and adding them to the group did not
cure it.

===========================  ==============  ==============  ==============
After timing repair          no fence        whole queue     data lanes
===========================  ==============  ==============  ==============
WNS                          +2.3 ps         -170.7 ps       -63.4 ps
TNS                          0               -506.8 ns       -43.7 ns
failing endpoints            0               7,129           not counted
detailed placement           passed          DPL-0036        DPL-0036
===========================  ==============  ==============  ==============

Without a fence, each lane group of the queue settles in or beside its own strip's pin channel:

::

    lane 0: centre (22, 148) um, farthest from the west edge below the band 78 um
    lane 1: centre (57, 125) um, 103 um
    lane 2: centre (96, 159) um, 148 um
    lane 3: centre (109, 145) um, 180 um

The flow places the queue freely. The ECO revision gives the load return 625 ps of input delay
against 500 ps here, and the paths from its west pins to lane group 3 (about 200 um) must then be
closed by buffering. That was not tried, because the ECO stage does not exist yet.
