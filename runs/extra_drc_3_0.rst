Kit's extra DRC rules on the release 3.0 GDS
============================================

Release 3.0 was signed off without the kit's extra DRC rules, because the sign-off leaves them out of a
``--release`` run over 10,000 cells, and our own target for them (``make signoff-extra-drc``) was broken when the
deck settings moved into ``signoff/kenora_rx.common.toml``. After the fix in a13f0a9 we ran it on the GDS of
the work-tree run r47, which is the release GDS bit for bit (run r48 in a fresh clone of 31808e2 gave the same
SHA-256, ``dfe60716de054e6d...``).

Command, from the work tree with r47's results in ``build/flow``::

    make signoff-extra-drc THREADS=2 EXTRA_DRC_OUT=build/signoff/r47-extra-drc

The sign-off's ``drc`` check then ran the main deck and the extra deck (``sg13g2_maximal.drc``). It passed::

    PASS  drc          3 of 3 items passed, 4200 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The extra deck's own log ends with::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4014.15 seconds

The extra deck ran 862 rules flat on one thread (``-rd threads=1``), whatever ``-j`` the sign-off gets, so it
took 67 of the 70 minutes. Density was not checked, as the block has no metal fill, and the SRAM macros are
black boxes. The run started at 00:46 and ended at 01:56 on 2026-12-25, after the session that started it had
stopped, which is why release 3.0's notes say it had no result.

=======================  =======================================
GDS                      dfe60716de054e6d... (r47 = r48)
Deck                     main and extra (maximal), flat
Markers                  0
Time                     4,200 s (extra deck 4,014 s, one thread)
=======================  =======================================
