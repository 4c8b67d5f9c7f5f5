Antenna ratios by layer on the layout of record
===============================================

The kit's antenna deck decides whether a gate is protected by a diode from the finished net,
so a diode that joins the net only on a higher metal protects the gate on the lower layers
too. The probe ran a stricter copy of the kit's deck on the GDS of run signoff-clearance, in
which a diode counts at a layer only if the net reaches it by that layer. The copy is made from the kit's deck at
run time and is not committed::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=skara_ttcm -rd report=record.lyrdb -rd threads=2

It took 43 minutes and 4.4 GB, and found one net, in four markers (Ant.b on Metal4, Metal5,
TopMetal1 and TopMetal2, the same two gate areas each time)::

    'Ant.b_Metal4' polygon: (1436.22,716.89;1436.22,717.44;1436.35,717.44;1436.35,716.89)
        [#sum_m1_m4] float: 200.49833979   [#m4_ratio] float: 196.507470946   [#has_diode] float: 0

The gates are the input of u_core/u_engine0/fanout7796 (sg13g2_buf_1) on net
u_core/u_engine0/decoder_q. Its cumulative ratio from Metal1 to Metal4 is 200.5 against the
rule's 200, with Metal4 alone at 196.5. The net's repair diode joins it on Metal5, so the
ratio is zero from Metal5 on, and the finished net passes the kit's deck. OpenROAD's check
(``check_antennas -net u_core/u_engine0/decoder_q -verbose``), which sign-off's antenna check
runs, follows the net layer by layer too, but counts no Metal1 inside the cell, and gives
the same gate 199.78 at Metal4::

    Pin:   u_core/u_engine0/fanout7796/A (sg13g2_buf_1)
    Layer: Metal4
      Partial area ratio:  196.51
      Cumulative area ratio:  199.78
      Required ratio:  200.00 (Cumulative area)

=====================================  ====================
                                       signoff-clearance
=====================================  ====================
nets over the rule, strict reading     1 (200.5 against 200)
nets over the rule, kit's deck         0 (the finished net)
OpenROAD check_antennas                0 (199.78 for this gate)
=====================================  ====================

The excess is 0.25% on one net. It is listed as a weakness in the README and is not fixed in
this layout, since a diode beside the gate would need another ECO, extraction and sign-off
run. A repair with a ratio margin of a few percent in the routing stage would remove it in a
later layout.

One-engine layout
-----------------

The same stricter copy of the deck, made the same way, ran on the GDS of run
signoff-one-engine (``6_final.gds``, SHA-1 6047d72d) with two threads. It took 16 minutes
and 2.7 GB, evaluated every layer's ratio and the rules Ant.b to Ant.g, and wrote a report
with its rule categories and no marker. No gate of the one-engine layout is over the rule
in the stricter reading either.

The same copy ran on the GDS of run signoff-metal5 (``6_final.gds``, SHA-1 b95628da) with
two threads. It took 15 minutes and 2.7 GB, wrote every rule category from Ant.a to Ant.i,
and found no marker.
