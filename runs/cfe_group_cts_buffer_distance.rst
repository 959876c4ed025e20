Partition clock tree buffer distance
====================================

With trunk buffers every 100 um the partition's ``core_clk`` tree came out
at 11 to 12 buffers from the pin to a register, 2.76 ns of insertion at
the slow corner, against the partition's budget of 2.4 ns.

.. code-block:: text

   [INFO CTS-0012]     Minimum number of buffers in the clock path: 11.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 12.
   LAT core_clk   slow  insertion 2.762 spread 0.539

Diagnosis
---------

The partition is 1,640 um tall with its clock pin on the north edge, so a
100 um spacing puts most of the levels into the trunk. The clusters of 8
at the leaves already take four levels for 5,733 registers.

Fix
---

The trunk buffers go every 200 um, the upper end of the range that served
on this kit. Both runs were clock tree only, on the same placed database,
with level balancing, clusters of 8 within 60 um and no timing repair.

=================================  ===========  ===========
slow corner unless noted           100 um       200 um
=================================  ===========  ===========
core_clk buffers to a register     11 to 12     7 to 8
core_clk insertion, ns             2.762        2.245
core_clk arrival spread, ns        0.539        0.361
core_clk insertion fast, ns        1.405        1.208
smp_clk insertion, ns              1.456        1.320
smp_clk arrival spread, ns         0.134        0.165
=================================  ===========  ===========

Open
----

The ``core_clk`` arrival spread still misses its 0.25 ns, and ``smp_clk``
insertion misses 1.2 ns by 0.12 ns. Which registers set the spread was
not analysed in these runs.
