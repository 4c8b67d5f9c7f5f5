Extra DRC rule decks on the layout of record
============================================

The sign-off configuration leaves the kit's extra DRC rules out, as ``signoff run
--release`` does for a design of over 10,000 cells. To see what they find, ``signoff run
--only drc`` ran on the layout of run signoff-clearance with a copy of
``signoff/skara_ttcm.toml`` in the build folder in which ``extra_rules = true``, into a
folder of its own. The copy is not committed and the project's configuration is unchanged::

    ERROR drc          2 of 3 items passed, 11327 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
    SIGNOFF FAIL skara_ttcm (not signed off): 0 passed; failed: drc

The markers of every deck that finished, counted from its report:

=====================================  ================  ==========
deck                                   finished          markers
=====================================  ================  ==========
main rules, back end                   yes               0
main rules, front end                  yes               0
wells                                  yes               0
extra 1, 2 and 3                       yes               0
extra 5 (metal enclosure, minimum      yes               0
area, filler and slit rules)
extra 0 (front-end rules: NWell,       no, stopped at    not known
Activ, GatPoly, pSD, Cont and          180 minutes
device rules)
extra 4 (latch-up LU.c, LU.c1)         no, stopped at    not known
                                       180 minutes
=====================================  ================  ==========

Each extra deck runs flat on one thread, and the two that did not finish read the front-end
layers of all 88,296 cells. Every cell is the kit's own layout, and the main front-end rules
and the wells are clean, but the extra front-end and latch-up rules stay unchecked on this
die. Earlier, on the layout of run signoff-route, four extra decks had finished clean and
two were stopped at 80 minutes.

One-engine layout
-----------------

The same probe ran on the layout of run layer-rc, whose final database is that of run
signoff-metal5 and whose GDS differs from it only in the time stamps of its library and
structure records. ``signoff run --only drc`` with the copy of the configuration in which
``extra_rules = true`` took 83 minutes beside other jobs::

    PASS  drc          3 of 3 items passed, 4964 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

=====================================  ================  ==========
deck                                   time              markers
=====================================  ================  ==========
main rules, back end                   5 minutes         0
main rules, front end                  6 minutes         0
wells                                  5.5 minutes       0
extra 1, 2 and 3                       9 to 11 minutes   0
extra 5                                6 minutes         0
extra 0 (front-end and device rules)   63 minutes        0
extra 4 (latch-up LU.c, LU.c1)         80 minutes        0
=====================================  ================  ==========

Every deck finished and none found a marker, so the one-engine layout is clean on the
kit's extra rules too. Density was not checked by any deck. The project's configuration
still leaves the extra decks out, since they would add over an hour to every sign-off run.

From release 1.4 the extra decks run with the kit's density rules under ``signoff/skara_ttcm_density.toml``, which includes the block's settings and adds only the decks' settings, by ``make density`` (runs/fill.rst). The sed copy of the configuration is gone.
