Partition clock tree and the tie nets
=====================================

The first clock tree run on the partition met hold at both corners, but its
electrical report showed slews of tens of nanoseconds:

.. code-block:: text

   raw_line.memory.macro/A_BM[31]          0.38   46.72  -46.34 (VIOLATED)
   hit_queue.rows[818]$_DFF_P_/RESET_B     2.51   38.62  -36.12 (VIOLATED)

Diagnosis
---------

Synthesis maps constants with one tie cell per polarity. The tie-high net
reached every reset pin of the flops without a reset and every bit-mask
pin of the delay-line macros, about 3,600 pins, and repair_design leaves a
constant net alone. The scan enable had the same fault: the functional
constraints hold it at 0, so repair saw a constant and left the port
driving all 6,664 scan flops (90 ns at the SCE pins).

Fix
---

The placement stage now gives each constant pin its own tie cell
(repair_tie_fanout, 450 tie-low and 3,611 tie-high cells) and lifts the
case analysis on the test controls while repair_design runs, so the scan
enable gets a buffer tree.

=====================================  ===============  ===============
slow and fast corner, after the tree   before           after
=====================================  ===============  ===============
setup WNS slow, ns                     -1.051           -1.108
setup TNS slow, ns                     -179.7           -145.9
hold WNS slow / fast, ns               0.069 / 0.047    0.069 / 0.042
hold buffers                           859              930
slew and capacitance violations        hundreds         1 (0.00 ns cap)
core_clk insertion slow / fast, ns     2.628 / 1.311    2.872 / 1.424
core_clk arrival spread slow, ns       0.451            0.542
smp_clk insertion slow / fast, ns      1.439 / 0.661    1.445 / 0.657
smp_clk arrival spread slow, ns        0.125            0.142
=====================================  ===============  ===============

Both runs are on the same partition RTL. The setup misses are register
paths that the RTL changes in progress address (worst
``sample_fifo.read_pointer`` to ``scheduler.word`` at placement).

Open
----

The tree misses the partition budgets for ``core_clk`` (2.4 ns insertion,
0.25 ns spread) at the slow corner, and ``smp_clk`` insertion is 0.25 ns
over its 1.2 ns. The tree was built with the kit's fanout limit (clusters of
8, buffers every 100 um) and level balancing. Its dummy loads were left
off, since with two corners loaded the tree builder stopped with
CTS-0118 (no physical master for its dummy inverter).
