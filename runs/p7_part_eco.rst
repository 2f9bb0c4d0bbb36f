P7: partition ECO on the routed database, stopped
=================================================

The ECO stage (``flow/vbe_part/eco.tcl``, 4 threads) took the routed P6
database and made the two fixes that P6 left: the three constant drivers in
the chroma normalizers became INVx4, and the scan chain end beside an SRAM
got a BUFx2 on its clock pin. Fillers came out, the cells were legalized,
and the wires of every net on a changed or moved cell were destroyed::

    [INFO FLW-0921] tie_drivers: 3 constant drivers upsized to x4
    [INFO FLW-0930] eco: 12 nets to route again

The detailed router then worked on the whole partition, not only on those
12 nets: its first pass left 942 violations, the next 822, and 37 minutes
in, during the third pass, it stopped on a pin that the ECO had not
touched::

    [ERROR DRT-1231] Pin g_vbox\[2\].u_vbox/u_sched_fifo/storage\[96\]$_DFF_P_/SI does not have access point

No database was written, so the partition stays as P6 and both misses stay
in signoff/pending. The stage is kept as ``make part-eco``, outside the
path to the final files. The next attempt must also destroy the wires of
the nets whose pins lose their access points, and route again. The ECO ran
beside the top's detailed route and the two peaked at 42 of the machine's
47 GB, so the next one should run alone.
