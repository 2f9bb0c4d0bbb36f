P3: partition clock tree, trial
===============================

``make part-cts`` was run once to try the hooks (SRAM clock pins still on
the stock tree, stock buffer list). With the tree built and the constraints
read again, setup was +0.2 ps and hold -2.3 ps after repair, with 6,827 hold
buffers and about 440 ps of insertion delay. Utilization of the placeable
rows rose from 46.6% to 53.1%.

The hold buffers sit mostly on the scan links and the SRAM inputs. The next
steps are the ones the plan names: hang the SRAM clock pins on the register
tree, build the tree from larger buffers with the clock wire on M5, and
balance the gated branches. This run decided nothing else, and its
database is not used further.
