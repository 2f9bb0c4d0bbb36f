T6: top tree balance settled, judged at global route, not routed
================================================================

T6 ran the top from the tree stage to global route (8 threads) against
partition run P8's views, with the balance loop changed after T5 (commit
a30a654). The first try stopped in the same check on another tap::

    u_tx/gates2   670  stage 13  slow  612.7 (+62.0)  ...   (round 0)
    u_tx/gates2   670  stage 11  slow  501.2 (-49.5)  ...   (rounds 1 to 5)
    Error: cts.tcl, 90 clock_balance: u_tx/gates2's registers -54.8 ps from the target, over 40 ps

A spine stage's delay follows the wires to the taps that hang on it, and
neighbouring stages lay 50 to 70 ps apart there, so no stage brought that
group within the bar. A tap now returns only to a stage that measured
better than its current one, and a tap still early by more than 12 ps at
the slow corner (and early at the fast one) gets a pad buffer of the
spine's kind ahead of it, measured again, up to four times. The second try
passed the check with 13 pad buffers, and global route was clean::

    [INFO FLW-0935] Clock balance: 13 pad buffers ahead of early taps.
    [INFO FLW-0935] post_cts: 5921 hold buffers: 0 to SRAM inputs, 5451 to scan inputs, 2 to link-stage flops, 468 other; 52 other new cells
    Total          7401347        609758            8.24%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 467 hold buffers.           (global route stage)
    final | ... | 0.189 | ...                             (setup WNS, ps, after repair at global route)

Flat timing on T6's tree database with the top's wires estimated from
placement and P8's extracted partition (``make flat-timing-estimate``,
NOT SIGN-OFF) gave core_clk skew 106.0 ps at SS (limit 100) and 66.6 ps
at FF, setup -1.3 ps at SS and hold -2.5 ps at FF. Its arrivals by level
showed the cause::

      level       count earliest   latest     mean
      top          8882    518.0    596.3    555.2
      u_part0     10336    494.1    565.9    538.7

The partitions' registers came 12 to 14 ps before the target that the
top was balanced to (550.7 ps at SS, 359.9 ps at FF). The target is the
partition pin's arrival plus the mean register insertion written beside
each view, and that insertion was the late arrival alone, which carries
the 5% late derate and counted the clock gates as registers, while the
balance loop and flat timing take each register midway between early and
late. The views now write the mean midway over the registers that flat
timing counts (P8: 278.66 ps at SS and 171.70 ps at FF, against 297.34
and 182.70 ps before). T6 was not routed; run T7 rebuilds the tree on the
corrected target.
