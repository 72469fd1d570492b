Metal width and short-edge gaps over the whole layout
=====================================================

The engine's final GDS of the release build of commit f1057d2 drew the ``eclk`` pin 64 nm wide on M7, at (174.992, 0.400) um, twice the layer's minimum width, which the design rule manual's rule M7.W.3 forbids (M6-M7 rules: a width may not be an even integer multiple of the minimum). Sign-off's DRC passed that layout. Commit 643cfe2 draws the pin 32 nm wide, as every other M7 pin.

Why sign-off's DRC did not show it
----------------------------------

Sign-off's ``drc`` check runs the flow's KLayout deck on 36 of the die's 10 um windows or on a fifth of them, whichever is more, drawn from a seed: on the engine's 350 x 250 um die, 175 of its 875 windows. The release build's sign-off run, with the default seed, passed, so the window over the pin was not among those checked. The deck itself also leaves out parts of two groups of rules:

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

``tests/layout_rules/run.sh --case`` passes only when the check fails on exactly these six faults and on none of the shapes beside them that keep to the rules (M7 at one and three times its minimum width, M4 and M5 at their minimum width, M6 at three times it, M2 ends 31 nm apart and an end 25 nm from a side). CI runs it.

The deck's other spacing rules at wire ends were tried on two more pairs: M4 wire ends on adjacent tracks 10 and 30 nm apart (rule M4.S.3, at least 40 nm) gave M4.S.3 markers, and M5 wire ends 36 nm apart on one track gave M5.S.2, so the check leaves those rules to the deck.

The check
---------

``tests/layout_rules/check.py`` reads a whole GDS with KLayout's Python module and measures, on every metal shape of the layout:

- rule W.3 of M4 to M7: each pair of opposite edges along the routing direction closer than the layer's maximum width, whose distance is an even multiple of the minimum width, whatever the shape's length;
- the gaps at short edges on M1 to M3, rules S.2 to S.5, between edges that face each other (projection metric).

A marker that the shapes of the kit's cells (``*_ASAP7_75t_*``, ``fakeram*``) make alone is counted apart and not judged, because the kit's cell layouts are taken as right; every other marker is judged. ``tests/layout_rules/run.sh`` runs it on the final GDS of both levels and fails on a judged marker or a missing layout. ``scripts/own_checks.sh`` runs it as ``layout_rules``. It measures only these rules, not the rest of the design rule manual, and the rest of the deck's rules are still checked only in sign-off's windows.

Sign-off's ``drc`` check of both levels has a pending row whose reason starts with ``tool:`` (``signoff/pending``). Nothing fails under it, so sign-off prints it as a note.
