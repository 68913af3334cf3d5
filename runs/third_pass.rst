=================================================
Supply bumps over the macros, clock trees (run 6)
=================================================

Run 6 is the flow of commit 35c7f5a with the first clock changes of commit 0ba1ceb in the working tree: a buffer at every clock port with its mux beside it, and each macro clock pin still hung on a buffer of its own after the tree, now placed beside the leaf driver. It used the synthesis and placement of run 5 unchanged (the placement stages gave the same databases). Sign-off ran its slack, clocks, electrical, routing and IR checks on it (``--only``, eight threads, 31 minutes for the clocks check alone).

IR drop. The drop of run 5 sat inside the staging macros. Their supply bars are M4, reached from the M9 straps through via stacks, and the straps run north and south. A staging macro draws about 11 mA in the analysis, and with bumps only in the two rows that current ran some 30 um along one 1.6 um strap (0.25 ohm per micron) from the nearest bump. The analysis was repeated on run 5's layout with the feed points moved before anything was changed in the layout: a VDD and a VSS pad over every staging macro took the drop to 3.7 %, and pads over the two queue macros as well to 1.7 %. The committed map keeps the two rows for the standard cells, drops the row pads that would overlap the macro pads, and puts one pad of each rail over each macro on the strap of that rail that crosses it (VDD over the south half, VSS over the north half). The layout's grid is unchanged.

Clocks. The port of st_clk drove a 24 fF wire to a mux that the placer had put far from the pin (60 ps and a 130 ps slew at the first buffer). The macros' clock pins, each on a buffer of its own beside the pin in run 5, came 40 to 60 ps after their registers, because the buffer took a long wire from the leaf's parent. Each port now has a buffer at its pin, and the mux stands beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Static IR drop, VDD / VSS
     - 13.8 % / 14.6 %
     - 2.26 % / 2.32 %
   * - Setup / hold, worst over modes and corners
     - not judged
     - +43.6 ps / +7.5 ps
   * - Clock slew at TT, both modes
     - not judged (132 ps in run 4)
     - pass
   * - Routing, electrical
     - pass, not judged
     - pass, pass
   * - Own clock check, skew: core / ft / st / scan in shift
     - 70 / 99 / 98 / 141 ps
     - 62 / 83 / 87 / 108 ps
   * - Insertion, latest: core / ft / st / scan in shift
     - 305 / 322 / 412 / 388 ps
     - 294 / 262 / 253 / 374 ps

From the report::

  PASS  electrical   13 of 13 items passed, 405 s
  PASS  routing      6 of 6 items passed, 637 s
  figures: wire_length_um=5.2194e+05 period_ns=1 setup_slack_ns=0.043641 hold_slack_ns=0.007514

Slack, IR and clocks failed only on pending rows under which nothing failed any more, so those rows were removed.

Trials at the clock tree
========================

Four trials then took run 6's placement through the tree and routing, each judged by the own clock check on OpenROAD's extraction (the same extraction as sign-off's). In run 6 the macros were still the latest pins of ft and st, and in shift the three trees had been judged as one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Skew in func: core / ft / st (ps)
     - Skew in shift, each tree: core / ft / st (ps)
     - Latest in shift (ps)
   * - macros left on the clock nets while the trees are built, bound 30 ps (kept)
     - clean
     - 80.5 / 53 / 69
     - 60 / 57 / 79.5
     - 349
   * - macro buffers moved up their trees by the estimated arrival
     - 609 markers at a staging macro's pin edge
     - not judged
     - not judged
     - not judged
   * - bound 25 ps, and 20 ps (the same result)
     - clean
     - 73 / 61 / 57
     - 70 / 75 / 77
     - 430
   * - bound 30 ps and the tree builder's evening pass
     - clean
     - 78 / 55 / 76
     - 58 / 60 / 86
     - 327

The tree builder balanced the macros with their registers, so the hand-made macro clock buffers were removed. Below a bound of about 30 ps it delayed the scan trunk by some 80 ps to all three muxes, and every tree then went over 350 ps in shift. The evening pass traded the core miss for a larger one on the st tree in shift. The first trial is the committed flow. Its one miss, core_clk at 80.5 ps, stands in ``signoff/pending``.

The check itself changed with these trials. In shift the scan clock reaches the three functional trees through their muxes, and every chain lies within one tree, so each tree is a domain of its own there. The check now judges each tree alone, with the other two muxes held at 0, and reports the spread across the three (97 ps on the kept trial) without judging it. Its bad inputs fail in both modes.
