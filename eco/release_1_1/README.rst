ECO 1's metal change
====================

These files made release 1.1's top from release 1.0's final database by a
metal change (ECO 1): the patched RTL synthesized as the release was
(``eco1-synth``), the new logic mapped to cells (``vbe_top_eco1_logic.*``,
``eco1-logic``), the edit and its route (``vbe_top_eco1.tcl``,
``vbe_top_eco1_route.tcl``, ``vbe_top_eco1_route_pins.txt``, ``top-eco1``),
the layout picture with the change's cells marked (``eco1_*``), and release
1.1's run (``signoff_r11.sh``, ``make signoff-r11``).

They are not part of the build and CI does not run them. Release 2.0 lays
both levels out again from the RTL; it takes ECO 1's RTL and bench patches
(``eco/rtl.patch``, ``eco/tb.patch``, applied by ``make eco1-sources`` in
``eco/eco.mk``, which stays in the build) and needs none of these files.
They run as they are at commit a1e3f82, release 1.1's signed-off flow (run
R2), and unchanged at 4e4a603, where they stood in ``eco/`` and
``scripts/signoff.sh``: check either commit out and run ``make signoff-r11``
(at a1e3f82, ``make signoff``). ``eco1.mk`` here is the part of that
``eco/eco.mk`` after its sources target, unchanged but for its heading.
