Top setup repair at placement
=============================

After the placement stage the top missed setup at the slow corner by
13.1 ns, and the clock tree stage, which then repaired only its worst path,
left 12.5 ns:

.. code-block:: text

   worst slack max -13.127
   tns max -10571.204
   -13.127 ns    64 endpoints  u_cluster.target -> cluster_data

     7    0.267    1.359    1.135    1.492 v fanout9924/X (sg13g2_buf_1)
     6    0.184    0.958    1.013    2.506 v fanout9923/X (sg13g2_buf_1)
     8    0.181    0.931    1.175    3.680 v fanout9922/X (sg13g2_buf_1)

Diagnosis
---------

Of the 20 ns on the worst path, about 13 ns were 15 ``sg13g2_buf_1``
fanout buffers from repair_design, each 0.5 to 1.3 ns. The top's
registers drive wide nets (read pointers into the hit rows, cluster slot
compares, the merge's include flags), and repair_design builds their
fanout trees from the smallest buffer that meets slew and capacitance. On
the top's long wires that is ``sg13g2_buf_1`` at about 1 ns a stage. No
setup repair ran between placement and the tree.

Fix
---

``sg13g2_buf_1`` is now a don't-use cell for the top only (the top's
settings add it to ``DONT_USE_CELLS``), so fanout trees use
``sg13g2_buf_2`` and larger. The placement stage then repairs setup on the
legal placement when a level sets ``PLACE_SETUP_REPAIR``, as the top now
does (half of the failing endpoints, ten passes), and legalizes again. The
partition sets no such value, so its placement is unchanged. Gain-based
buffering (``repair_design -buffer_gain 4``) was tried beside it and
stopped after five minutes inside repair_design; the tool reports the
option as deprecated.

=================================  ==========  ============  ============
slow corner, ideal clocks          before      without       and setup
                                               buf_1         repair
=================================  ==========  ============  ============
setup WNS, ns                      -13.127     -9.139        -3.328
setup TNS, ns                      -10571.2    -7514.7       -2844.4
hold WNS, ns                       -0.604                    -0.579
repair_design buffers              5,897       5,809         5,809
setup repair                                                 504 buffers
                                                             inserted, 39
                                                             removed, 1,389
                                                             cells sized up
placement stage, s                 186                       430
=================================  ==========  ============  ============

The middle column is the same run's timing after legalization, before its
setup repair. The worst groups after the repair:

.. code-block:: text

   -3.328 ns    24 endpoints  u_cluster.hit_read_pointer -> u_cluster.other_newest
   -3.252 ns    24 endpoints  u_cluster.hit_read_pointer -> u_cluster.target
   -3.049 ns     4 endpoints  input_path.prefetch.read_pointer -> u_merge.rejoin_wait
   -2.948 ns     8 endpoints  u_cluster.active_buffer -> u_cluster.hit_rows
   -2.818 ns   979 endpoints  u_cluster.kept_value -> u_cluster.slot

The worst paths left are logic, not buffering: from
``u_cluster.hit_read_pointer`` through the hit-row read mux and the slot
compares to ``u_cluster.other_newest`` and ``u_cluster.target`` (about
45 cells), and from the prefetch read pointers and ``group_enable`` through
the merge's include flags to ``u_merge.rejoin_wait`` and the slice write
data. Placement cannot close
them. The target of -0.375 ns at placement is therefore missed by the RTL.
