Density, decap cells and metal fill
===================================

The abstract obstructs Metal1 to TopMetal1 over the whole block, so the chip can neither route nor fill inside it, and the block has to meet the kit's density rules by itself. With ``decks.density = true``, ``signoff run --only drc`` on the layout of run signoff-metal5 (final database SHA-1 980ac39b, run density-probe, 8 minutes) failed ten rules::

    FAIL  drc          3 of 15 items passed, 502 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2.j, M3.j, M4.j, M5.j (global) and M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h (800 um windows)
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Cause and fix
-------------

The plain fill cells that take the 52.9% of the rows that logic leaves free carry Activ on a quarter of their area and Metal1 on their rails only, and the routing covers 9 to 19% of Metal2 to Metal5. Two stages now follow the ECO.

flow/decap.tcl (``make decap``) removes the fill cells, puts sg13g2_decap_8 and sg13g2_decap_4 cells into every row gap that is at least 1.92 um from any other cell and 2 um from a supply strap, and fills the rest again with plain fill cells. The margins keep decap cells away from the Metal1 of logic cells and from the straps' via stacks, beside which decap cells break Metal1 spacing. A decap cell has Activ on about half of its area and Metal1 on over half, so the 42,556 decap cells (509,654 um2, 4 seconds) bring Activ and Metal1 over 35%. They are supply decoupling only: no signal net reaches them, the netlist leaves them out with the other physical cells, and the cell count leaves them out as before.

flow/fill.py (part of ``make final``) then adds metal fill to the streamed GDS, on the filler datatype of Metal1 to TopMetal1 in the design's top cell. It works in tiles of 100 um on eight workers, and in each tile fills what is left after these keep-outs:

========================  =========================  ==============  ==============  ============
layer                     boxes (um, largest first)  space to metal  space to fill   die edge
========================  =========================  ==============  ==============  ============
Metal1                    5 x 5 down to 1 x 1        0.5             0.45            1.0
Metal2, Metal3            5 x 5 down to 1 x 1        0.6             0.45            1.0
Metal4, Metal5            5 x 5 down to 1 x 1        1.0             0.45            1.0
TopMetal1                 8 x 8 down to 5 x 5        3.0             3.0             3.0
========================  =========================  ==============  ==============  ============

On every layer, pins are kept clear by 2 um. The banks (1 um around their outline) are kept clear on Metal1 to Metal4, which they draw themselves, and on Metal1 every cell but the plain fill cells is kept clear. The box sizes and spaces keep to the kit's filler rules (MFil.a1, MFil.a2, MFil.b, MFil.c, TM1Fil.a, TM1Fil.a1, TM1Fil.b, TM1Fil.c). Metal2 and Metal3 carry most of the routing, and with 1 um of space to metal they reached only 30.9% and 32.5%, so their fill comes to 0.6 um of the wires. Nothing is filled on TopMetal2, which belongs to the chip.

The fill is on the GDS alone, so the database, the sign-off extraction and the timing models do not see it. Its coupling is bounded below.

Density
-------

Global density of each layer, in percent of the die, from the kit's density deck (runs density-probe and fill-probe). The minimum is the kit's global lower limit; every layer also stays under its upper limit (55% for Activ, 60% for Metal1 to Metal5, 70% for TopMetal1) and within 25% to 75% (Activ 25% to 65%) in every 800 um window.

==========  ===============  ==================  ===============  =========
layer       routed block     with decap cells    with fill        minimum
==========  ===============  ==================  ===============  =========
Activ       32.44            37.12               37.12            35
GatPoly     19.13            22.82               22.82            15
Metal1      27.68            35.42               36.76            35
Metal2      14.67            14.67               37.07            35
Metal3      19.20            19.20               37.70            35
Metal4      12.89            12.89               50.66            35
Metal5      8.52             8.52                53.20            35
TopMetal1   3.88             3.88                44.20            25
TopMetal2   0.00             0.00                0.00             25
==========  ===============  ==================  ===============  =========

The fill holds 338,997 boxes (3,146 on Metal1, 98,894 on Metal2, 66,302 on Metal3, 81,801 on Metal4, 74,369 on Metal5 and 14,485 on TopMetal1) and took 101 s on eight workers. The column with decap cells is from flow/fill.py's own count before it adds the fill, which reads drawn shapes only.

With the two stages in the flow of a7c4ad0, ``signoff run --only drc,lvs,placement,routing,macros,grid,antenna`` on the filled layout (run fill-probe, in the working build) passed every group but drc, in which every rule passed except TM2.c::

    PASS  routing      6 of 6 items passed, 346 s
    PASS  lvs          11 of 11 items passed, 356 s
    FAIL  drc          3 of 4 items passed, 502 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

TopMetal2 belongs to the chip. Its straps land on the block's TopMetal1 supply pins and its wiring may cross the whole block, so the block can hold no TopMetal2 fill, and the chip's own TopMetal2 and fill over the block bring the layer to the kit's density. Up to release 1.3, signoff/pending listed TM2.c as a tool row of the block's sign-off for that reason. That was wrong: the block's sign-off configuration had turned on ``decks.density``, which holds a design to every density rule of the kit, those of a finished die, while the locked limits ask for no density. TM2.c is not a fault of the sign-off command. From release 1.4 the block's sign-off (signoff/skara_ttcm.toml) leaves density to the chip, and the kit's density rules and extra rule decks run on the same final GDS under signoff/skara_ttcm_density.toml, which includes the block's settings (signoff/skara_ttcm.block.toml) and adds only the decks' settings. ``make density`` runs it with ``--only drc``. There TM2.c is a listed row of signoff/pending under that configuration's name, as an item that the chip closes. The own check topmetal2 (scripts/topmetal2_check.py) stays: it fails on any shape of the block on TopVia2 or TopMetal2, and was seen to fail on a copy of the final GDS with one TopMetal2 box added.

Coupling of the fill
--------------------

To bound the fill's effect on timing, scripts/fill_boxes.py reads the fill of the final GDS and scripts/fill_grounded.tcl adds every box to VSS in a copy of the final database, so that the extraction counts each fill shape as ground. Floating fill couples less than grounded fill, since its charge is shared with the wires on its other sides. ``signoff run --only parasitics,slack`` ran on the final database (run fill-baseline) and on the grounded copy (run fill-grounded), both with the sign-off configuration of a7c4ad0:

===============================  ==============  ==============
worst slack (ns)                 fill-baseline   fill-grounded
===============================  ==============  ==============
setup, func, slow                +0.257          +0.042
hold, func, slow                 +0.244          +0.223
hold, func, typical              +0.139          +0.130
hold, func and shift, fast       +0.066          +0.061
setup or recovery, shift, slow   +1.504          +1.112
output setup, func, slow         +2.716          +2.381
===============================  ==============  ==============

The worst setup path (u_core/u_engine/step7_q[4] to beta_copy_q[11]) loses 0.215 ns with every fill shape grounded, and the block still meets every setup and hold check. The sign-off slack of +0.257 ns therefore covers the fill with +0.042 ns to spare on this layout, and the fill is left out of the extraction. Hold barely moves, because the fill slows launch and capture clocks alike. On the layout of release 1.0, whose detailed placement differs by three cells, the same bound left +0.001 ns of setup (from +0.229) and +0.057 ns of hold (runs/release-1.0.rst), so grounded fill leaves only 0.001 ns there, and floating fill takes less.

Fill away from near-critical nets
---------------------------------

On the layout of release 1.0 the grounded-fill bound left +0.001 ns of setup, because fill lay beside and over the wires of the worst paths on every layer. flow/critical_wires.tcl now lists the nets whose driver lies on a setup path within 0.4 ns of failing, timed at the slow corner with the routed block's extraction (the one that the ECO reads), and writes their wire segments. flow/fill.py keeps fill 2 um from those wires on their own layer and 1 um from them on the layers above and below. The bound was taken again with each choice, on the unfilled GDS and final database of release 1.0 and with the commands of ``make fill-bound``:

=========================  ==========  =================  =================  =============================
critical nets              nets        Metal2 density     Metal3 density     grounded-fill setup slack
=========================  ==========  =================  =================  =============================
none (release 1.0)         0           37.05%             37.74%             +0.001 ns
within 0.5 ns              872         35.80%             36.79%             +0.156 ns
within 0.4 ns              333         36.43%             37.24%             +0.144 ns
=========================  ==========  =================  =================  =============================

A margin of 0.4 ns keeps the fill's cost on the worst path to 0.085 ns with more density to spare on Metal2 than 0.5 ns does, and the flow uses it from 25a57d9 on. In the working build's layout the flow listed 340 nets (4,154 wire segments), Metal2 reached 36.56% and Metal3 37.26%, and ``make fill-bound`` gave +0.173 ns of setup and +0.061 ns of hold with every fill shape grounded, against +0.257 and +0.066 ns in sign-off. Release 1.1 (runs/release-1.1.rst) ended on that same final database and gave the same figures.

Extra rule decks
----------------

The extra DRC rule decks hold the filler rules of minimum width and space (MFil.a1, MFil.b, TM1Fil.a, TM1Fil.b, AFil and GFil) that the main decks leave out. ``signoff run --only drc`` with a copy of the configuration in which ``extra_rules = true`` (not committed) ran on the filled layout of the working build (run drc-extra-fill, 30 minutes): 862 rules with density, every deck finished, and the one marker was TM2.c::

    FAIL  drc          3 of 4 items passed, 1808 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm

That layout differs from release 1.0 by the three cells of its detailed placement and what follows from them (runs/release-1.0.rst).

``make drc-extra``, as it stood up to release 1.3, wrote that copy of the configuration into the build folder and ran it. It ran on the GDS of release 1.1 in that release's own build (SHA-1 2beedc0e, run drc-extra-1.1, signoff 1.6d, 33 minutes), with the same result: every deck finished and the one marker was TM2.c::

    FAIL  drc          3 of 4 items passed, 1969 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm

The copy was named drc-extra, so the row of the sign-off configuration did not apply to it and the verdict was FAIL rather than OPEN. ``make density`` replaces that target from release 1.4 (above).

The same target on the GDS file of release 1.2 (SHA-1 034e2928, the same layout, in that release's build; run drc-extra-1.2, 35 minutes) again found TM2.c alone, at the same place, and so did the GDS file of release 1.3 (SHA-1 ad3d6535, run drc-extra-1.3, 38 minutes).

Release 1.4
-----------

On the GDS of release 1.4 (SHA-1 8d6d62ad, the layout of releases 1.1 to 1.3), ``make density`` ran the density configuration's 862 rules with the extra decks in the release build (run density-1.4, 34 minutes). TM2.c was the only open rule, listed in signoff/pending as the chip's, and every rule on Activ, GatPoly and Metal1 to TopMetal1 was clean (runs/release-1.4.rst).

Not checked
-----------

The effect of the fill on power and IR drop is nil by construction, since no fill shape is joined to a supply, and was not run.
