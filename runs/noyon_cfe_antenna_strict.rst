Antenna reading with a stricter deck
====================================

The sign-off's antenna check and the kit's ``antenna.drc`` count a gate
as protected where any diode shares its net, even one that only a higher
metal joins. A stricter reading was run on the merged top GDS of the
sign-off (``build/signoff/noyon_cfe/drc/checked.gds``), with a copy of
the kit's deck made at run time that gives no credit to diodes:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=checked.gds -rd topcell=noyon_cfe -rd report=top.lyrdb

A cumulative ratio up to 220 against the rule's 200 is taken as
acceptable for this deck, since it ignores the diodes' effect.

==================================  ===============  =============================
layout                              gates over 200   worst cumulative ratio
==================================  ===============  =============================
noyon_cfe_eco_10 (1,070 s)          7                221.87 (TopMetal1 and 2)
noyon_cfe_eco_12 (1,104 s)          6                221.87 (TopMetal1 and 2)
==================================  ===============  =============================

Every marker lies in the top region. The worst gate sits at x = 3,480,
y = 2,300 um, at a register of the framer's read data
(``u_framer.read_data[60]``, ``sg13g2_sdfrbpq_1``) near the east edge,
and is the only one above 220. The other five lie between 200.02 and
201.82. The partitions show none. The reading is a probe: it is not part
of ``make checks``, and nothing was repaired for it.
