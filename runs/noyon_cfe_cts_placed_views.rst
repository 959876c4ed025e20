Top clock tree on views of the placed partition
===============================================

The first clock tree run at the top used the partition's LEF and Liberty
written from its placed database, so that the top could start before the
partition was routed. Timing after the tree was far off at both checks:

.. code-block:: text

   == after the tree
   worst slack max -20.648
   tns max -17797.551
   worst slack min -14.887

   0.090    1.747 ^ delaybuf_1168_core_clk/X (sg13g2_buf_16)
   ...
   0.129   23.754 ^ clkbuf_leaf_17_core_clk/X (sg13g2_buf_8)
   0.007   24.769 ^ input_path[3].queue.rows[149]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
           -14.887   slack (VIOLATED)

Setup repair then sat on its first pass for nine minutes and the run was
stopped.

Diagnosis
---------

The placed partition has no clock tree. Its timing model therefore gave
``core_clk`` the input capacitance of the whole unbuffered clock net
(8.86 pF) and a max_clock_tree_path of 6.90 ns rising. The tree builder
balanced the top's registers against that latency with chains of
``delaybuf_*_core_clk`` buffers (1,365 of them, 1,520 delay buffers on all clocks), so the top's own
registers were clocked about 24 ns late and every path from a partition
missed hold.

Fix
---

The partition's views are now written only from its routed database, with
the built tree and extracted parasitics, one corner in each session. The
top is built after them. The placed-database branch of the view script was
removed.

==================================  =====================  ===============
top after the tree, slow corner     views from placement   routed views
==================================  =====================  ===============
setup WNS, ns                       -20.648                see runs.csv
hold WNS, ns                        -14.887                see runs.csv
core_clk delay buffers              1,365                  see runs.csv
==================================  =====================  ===============
