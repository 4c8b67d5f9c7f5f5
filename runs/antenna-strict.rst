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

Layout of run signoff-reset-crossings
-------------------------------------

The stricter reading is now the own check antenna_gds (scripts/antenna_gds.py, ``make
antenna-gds``), which writes the same copy of the kit's deck at run time and fails on any
marker. The layout of run signoff-reset-crossings was built again from commit 41c2e6f in a
build folder of its own, from the tree's database on: its final database (SHA-1 e97fda83) and
GDS (SHA-1 0a855de7) are the files of that run. The check ran on that GDS with four threads in
about 15 minutes and failed with 18 markers on two nets, two gates each::

    Ant.b_Metal3 to TopMetal2: ratio 224.4, gates at x 1692.375, y 695.385 and 697.41
    Ant.b_Metal4 to TopMetal2: ratio 225.6, gates at x 1457.355, y 712.185 and 714.21

Both pairs of gates lie inside a bank, 3 um and 2 um from the x of an address pin on its
pin edge (the banks stand in R0 at y 669.06): iq_ram1 (x 1580.16), whose A_ADDR[1] lies at
114.09 um of the bank, and iq_ram3 (x 1333.92), whose A_ADDR[5] lies at 123.78 um. The bank's
abstract gives these pins 7.8 and 13.9 um2 of the bank's own Metal2 and an antenna ratio of
40 and 70 inside the bank. OpenROAD's check, and the sign-off's antenna check that runs it,
read neither that metal nor those gates, and the kit's own deck counts the net's driver,
which only a higher metal joins, for every layer.

=====================================  ============================
                                       signoff-reset-crossings
=====================================  ============================
nets over the rule, stricter reading   2 (224.4 from Metal3, 225.6 from Metal4)
sign-off antenna check                 pass
=====================================  ============================

The repair, a diode beside each bank input, each cell input on a bank output and each cell
input on an input port of the block (flow/edge_diodes.tcl; specification, Antenna diodes),
and the check's result on the repaired layout are in runs/signoff-edge-diodes.rst.
