Release 1.2's own top flow
==========================

These files laid out release 1.2's top by release 1.0's top flow, in
``build/r12``, with release 1.2's ECO rounds: the route step started again
while a neighbour's pin loses its access point (``r12_eco_route.tcl``) and
the repair of the top's core_clk leaves ahead of each round's edit
(``r12_eco_skew.tcl``, ``r12_skew.mk``, and ``eco/r12_clock_skew.tcl``,
which release 2.0's top now uses as ``flow/common/clock_skew.tcl``), against the
committed views of release 1.1's partition (``r12_part_views``), run by
``signoff_r12.sh`` (``make signoff-r12``) with the top's OpenROAD on the
jemalloc allocator (``openroad_jemalloc.sh``, Debian's ``libjemalloc2``)
and checked by ``vbe_top_r12.toml``.

They are not part of the build and CI does not run them. Release 2.0's top
(``flow/vbe_top_r2``, ``make signoff``) carries release 1.2's repaired RTL,
which ``make r12-sources`` (``eco/r12.mk``) still writes, and needs none of
these files. They run as they are at commit 4e4a603, where they stood at
``eco/r12.mk`` (after its sources target, which stays there),
``eco/r12_skew.mk``, ``eco/r12_eco_route.tcl``, ``eco/r12_eco_skew.tcl``, ``eco/r12_part_views``,
``flow/common/openroad_jemalloc.sh``, ``scripts/signoff_r12.sh`` and
``signoff/vbe_top_r12.toml``: check that commit out and run ``make
signoff-r12`` there. ``top.mk`` here is the part
of that ``eco/r12.mk`` after its sources target, unchanged but for its
heading. No run of this flow reached a sign-off of the top: its last run,
R9, ended in the top's ECO rounds.
