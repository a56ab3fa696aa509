Run r3: sign-off with the extra DRC rules and the planted faults
================================================================

Runs r1 and r2 had left the kit's extra DRC rules out (``[decks] extra_rules = false``), as the release bar does
above 10,000 cells, because they run on one core. A separate ``--only drc`` run with them took 25 minutes on the
r2 GDS and passed, so the setting was removed from ``signoff/psa.toml`` and the whole sign-off was run again on
the layout that the current scripts build. That layout's DEF and GDS are byte for byte those of r2. Since r2 the
configuration also gained two ``[[fault]]`` entries and the outline goal.

::

    PASS  slack        30 of 30 items passed, 101 s
    PASS  lvs          10 of 10 items passed, 458 s
    PASS  drc          3 of 3 items passed, 1564 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 18 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS psa: 31 passed; not applicable: frozen, rebuilt, levels

All figures equal those of r2, which the record check confirms.
