Four-state simulation of the top RTL: the rewrite held back
============================================================

``make four-state-sim`` stops on the top RTL in Icarus 13's elaboration at
``rtl/top/cfe_cluster.sv:934``, where the enumerated ``state`` takes the
conditional ``orbit_tail ? START : IDLE`` without a cast.

Trial, in a scratch clone of commit 627d78b with only that line rewritten
as an ``if``/``else`` of the two assignments:

.. code-block:: text

   python3 scripts/four_state_sim.py noyon_cfe --rtl
   four-state noyon_cfe on rtl
   checked up_valid for 2000 core cycles, 0 unknown
   FOUR-STATE PASS

The same clone and an unchanged clone then ran ``make LEVEL=noyon_cfe
build/noyon_cfe/synth.v`` side by side:

.. code-block:: text

   unchanged RTL   cells 36633   buffers 7
   rewritten line  cells 36863   buffers 7

The two assignments are the same function, but synthesis maps the
rewritten process differently (230 cells more, and the netlists differ
from the first new wire on). The signed-off layout (runs noyon_cfe_eco_8
and noyon_cfe_signoff_8) is built from the unchanged netlist, so the
rewrite is not applied to it: it goes into the RTL together with the next
full rebuild of the top, which reruns synthesis, the layout, the ECO and
the sign-off. The pending row four_state_sim stays until then. No
equivalence proof between the two netlists was run.
