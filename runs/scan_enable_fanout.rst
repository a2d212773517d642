Scan enable as one net
======================

The first timing-driven global placement of the real design did not finish its first
timing-driven iteration in over 12 minutes. A stack sample showed it in OpenSTA's reduction of
parasitics to a pi model, deep in one net. A count of large nets on the scan database found it:

::

    {87913 VDD POWER} {87913 VSS GROUND} {17857 scan_en SIGNAL} {1471 clk SIGNAL}
    worst slack max -193634.50

The scan stage had put every ``SE`` pin (17,729 flops and 128 clock gates) on ``scan_en``. With
a single driver at the initial placement the net gave a worst slack of -193.6 ns, and each
timing-driven repair pass re-extracted it.

The scan stage now gives every 48 flops behind one clock a ``BUFx4`` of its own, so the enable
reaches the placer as 409 nets of at most 48 pins under one net of 537 pins. The same placement
then finished.

==========================  ==============  ==============
Scan database               before          after
==========================  ==============  ==============
largest signal net          17,857 pins     537 pins
first timing-driven pass    stopped at 12+ min  about 12 min
global placement            not finished    33.2 min
==========================  ==============  ==============

Not checked: whether 48 is the best leaf size. The leaves are rebuilt after placement (see
*Placement mode*).
