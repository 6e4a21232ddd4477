Antenna decks on release 1.5's tops
===================================

The sign-off command's antenna check judges a top through the partition's abstract view, so a top net that reaches a gate inside a partition is judged by the gate area that the view gives at the pin, not by the layout inside. The top's GDS holds the partition's full layout, so the kit's own KLayout antenna deck sees those gates. It is not part of ``make signoff`` (release 1.0 ran it once by hand on its top), and it had not been run on release 1.5.

We ran it by hand on the final GDS of both tops (``build/eqam16_top/layout/6_final.gds`` and ``build/eqam_top/layout/6_final.gds``, byte-identical to release 1.5's records), with four threads each:

.. list-table::
   :header-rows: 1

   * - GDS
     - Deck
     - Run time
     - Markers
   * - ``eqam16_top``
     - the kit's antenna deck as installed
     - 1,122 s
     - 0
   * - ``eqam16_top``
     - the stricter variant below
     - 1,066 s
     - 0
   * - ``eqam_top``
     - the stricter variant below
     - 897 s
     - 0

The kit's deck lets a net pass when any diode sits on it, even one that only a higher metal joins, so it can miss a long lower-metal wire ahead of that connection. The stricter variant was made at run time outside the project from the installed deck: the blanket diode flag is off, and a diode lifts the ratio only where it is part of the net at the layer being evaluated. The report of each run has all 31 rule categories (Ant.a to Ant.i, every metal and via layer) and no item. The partition cell in the top's GDS carries its full geometry (checked with the KLayout Python module, Metal1 shapes below ``eqam16_part``).

Not checked
-----------

- The stricter variant was not seen to fail on a bad input, and neither was the kit's deck on this design.
- The kit's deck as installed was not run on the twelve-channel top, and neither deck on the partitions alone (their nets are inside the tops' GDS).
- Neither deck is part of ``make signoff`` or CI.
