Metal width and short-edge gaps over the whole layout
=====================================================

The engine's final GDS of the release build of commit f1057d2 drew the ``eclk`` pin 64 nm wide on M7, at (174.992, 0.400) um, twice the layer's minimum width, which the design rule manual's rule M7.W.3 forbids (M6-M7 rules: a width may not be an even integer multiple of the minimum). Sign-off's DRC passed that layout. Commit 643cfe2 draws the pin 32 nm wide, as every other M7 pin.

Why sign-off's DRC did not show it
----------------------------------

Sign-off's ``drc`` check runs the flow's KLayout deck on 36 of the die's 10 um windows or on a fifth of them, whichever is more, drawn from a seed: on the engine's 350 x 250 um die, 188 of its 936 windows, and on the tile 36 of 64 (the counts that sign-off printed for the build of 643cfe2). The release build's sign-off run, with the default seed, passed, so the window over the pin was not among those checked. The deck itself also leaves out parts of two groups of rules:

- It tests rule W.3 of M4 to M7 on the short edges of width markers under the layer's maximum width, so only on shapes shorter than 641 nm (M6, M7) or 481 nm (M4, M5). The 400 nm tall pin was in its reach; a wire of the same width and any greater length is not.
- Its spacing rules for gaps at short edges on M1 to M3 (S.2 to S.5: tip to side 25 nm, tip to tip 27 and 31 nm) keep a marker only if it touches no edge longer than 36 nm. A marker between a wire's end and another shape touches the wire's long sides at its corners, so these rules report almost nothing.

The deck was run (``klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on the planted faults of ``tests/cases/layout_rules_faults.py``, a small GDS with one shape or pair for each fault:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Flow deck
     - ``tests/layout_rules``
   * - M7 pin 64 nm wide, 400 nm tall
     - M7.W.3
     - M7.W.3
   * - M7 wire 64 nm wide, 3 um long
     - nothing
     - M7.W.3
   * - M7 pin 64 nm wide, 400 nm tall, on the pin datatype (251) alone
     - nothing
     - M7.W.3
   * - M4 wire 48 nm tall, 2 um long
     - nothing
     - M4.W.3
   * - M2 wire ends 26 nm apart (at least 31)
     - nothing
     - M2.S.4
   * - M2 wire end 22 nm from a long side (at least 25)
     - nothing
     - M2.S.2
   * - M3 wire ends, 30 nm wide, 26 nm apart (at least 27)
     - nothing
     - M3.S.3

``tests/layout_rules/run.sh --case`` passes only when the check finds exactly these seven faults, and nothing among the shapes beside them that keep to the rules (M7 at one and three times its minimum width, M4 and M5 at their minimum width, M6 at three times it, M2 ends 31 nm apart and an end 25 nm from a side). CI runs it.

The deck's other spacing rules at wire ends were tried on two more pairs: M4 wire ends on adjacent tracks 10 and 30 nm apart (rule M4.S.3, at least 40 nm) gave M4.S.3 markers, and M5 wire ends 36 nm apart on one track gave M5.S.2, so the check leaves those rules to the deck.

The check
---------

``tests/layout_rules/check.py`` reads a whole GDS with KLayout's Python module and measures, on every metal shape of the layout (drawing and pin datatypes, 0 and 251, merged; the deck reads datatype 0 only):

- rule W.3 of M4 to M7: each pair of opposite edges along the routing direction closer than the layer's maximum width, whose distance is an even multiple of the minimum width, whatever the shape's length;
- the gaps at short edges on M1 to M3, rules S.2 to S.5, between edges that face each other (projection metric).

A marker that the shapes of the kit's cells (``*_ASAP7_75t_*``, ``fakeram*``) make alone is counted apart and not judged, because the kit's cell layouts are taken as right; every other marker is judged. ``tests/layout_rules/run.sh`` runs it on the final GDS of both levels and fails on a judged marker or a missing layout. ``scripts/own_checks.sh`` runs it as ``layout_rules``. It measures only these rules, not the rest of the design rule manual, and the rest of the deck's rules are still checked only in sign-off's windows.

Sign-off's ``drc`` check of both levels has a pending row whose reason starts with ``tool:`` (``signoff/pending``). Nothing fails under it, so sign-off prints it as a note.

Results on the build of 643cfe2
-------------------------------

``tests/layout_rules/run.sh`` of commit 51e590b, run in the clone of that build on both final layouts (about 6 minutes, 2 GB at most):

.. list-table::
   :header-rows: 1

   * - Rule
     - Tile
     - Engine top (markers inside the eight tile copies counted apart)
   * - M4.W.3 to M7.W.3
     - 0
     - 0 (the ``eclk`` pin is 32 nm wide)
   * - M1.S.2 tip to side 25 nm
     - 2,556
     - 4,873 (20,448 inside the copies)
   * - M1.S.3 tip to tip 27 nm
     - 0
     - 0
   * - M1.S.4 tip to tip 31 nm
     - 1,844
     - 3,491 (14,752)
   * - M1.S.5 tip to tip 31 nm
     - 718
     - 1,332 (5,744)
   * - M2.S.2 to S.5
     - 0
     - 0
   * - M3.S.2 tip to side 25 nm
     - 994
     - 0 (7,952)
   * - M3.S.3 to S.5
     - 0
     - 0
   * - judged markers
     - 6,112: FAIL
     - 9,696: FAIL

The markers inside the copies are eight times the tile's own, as they should be. No marker lies inside the kit's cells alone. A scratch script that names the cells whose shapes each marker's two edges touch put them in two kinds:

- M1: an edge of a kit cell's M1 against an edge that the M1 landing pad of one of the router's V1 vias (``VIA12``) made, by jutting past the cell pin or by shortening one of the pin's edges to 36 nm or less, 18 to 25 nm apart. In the tile, 1,971 of the 2,556 S.2 markers touch the pad's own shape; the other 585 touch kit-cell shapes alone, and in the one of them that was read, a merged pad had shortened the pin's facing edge to 25 nm.
- M3: the 34 nm end of the M3 pad of the tile's power via stack from M2 to M5 (``VIA23_1_3_36_36``, 90 x 34 nm) 21 nm from the side of a signal wire, at 15 x positions (the columns of stacks under the M5 straps) and in most rows.

The router keeps the kit's technology LEF. Its end-of-line rules on M1 to M3 treat an end narrower than 25 nm as a line end and keep 18 nm from it (31 nm end to end), where the manual asks 25 nm from any edge of 36 nm or less. The flow's stock ``gcd`` design for the kit, built here with its own settings (``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk``), has 113 M1 markers and 8 M3 markers of the same two kinds. Mending them needs a run-time copy of the technology LEF with the manual's end-of-line rules on M1 to M3, power via stacks whose M3 pads keep 25 nm from the tracks beside them, and a new route of both levels. Neither was tried, so the check fails on both levels. ``signoff/pending`` lists the miss under the key ``layout_rules`` with these figures, and the README says that the design is not signed off.

