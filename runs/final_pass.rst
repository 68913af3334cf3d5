==========================================
Whole sign-off on the final layout (run 7)
==========================================

Run 7 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit d291ec1: synthesis, the flow to GDS and the whole sign-off run, about an hour in all. Its layout is byte for byte the one of the first clock trial in ``third_pass.rst``, since the flow repeats exactly. The RTL is that of commit 5ff4bd3.

Sign-off passed 26 checks and failed one, crossings. Its entry for the scan outputs still named the chain ends of run 4's stitch, so the chain ends of this stitch were reported as unlisted. The entry now names the last flops of chains 12 to 15 in the stitch's chain map. Sign-off then read the same layout a second time at commit f101bab, without building it again (``signoff run signoff/pme_top.toml -j 8 -D build=... --record``, on a clean clone of that commit), and passed every check. Its figures are in ``runs/signoff.csv``, which that run wrote::

  PASS  crossings    10 of 10 items passed, 892 s
  PASS  clocks       16 of 16 items passed, 1880 s
  SIGNOFF PASS pme_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

From the first reading::

  PASS  routing      6 of 6 items passed, 884 s
  PASS  ir           2 of 2 items passed, 1237 s
  PASS  drc          3 of 3 items passed, 1253 s
  PASS  lvs          7 of 7 items passed, 275 s
  PASS  slack        42 of 42 items passed, 360 s
  PASS  clocks       16 of 16 items passed, 1915 s
  FAIL  crossings    8 of 10 items passed, 387 s
  figures: ... power_mw=88.351 period_ns=1 setup_slack_ns=0.056445 hold_slack_ns=0.008945 ...
  SIGNOFF FAIL pme_top (not signed off): 26 passed; failed: crossings; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no lock folder beside the clone, so it compared nothing. ASAP7 has no antenna rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 7
   * - Setup at SS, func
     - -13.4 ps (``scan_in``)
     - +56.4 ps
   * - Hold, worst of both modes and all corners
     - +9.5 ps (FF)
     - +8.9 ps (FF)
   * - Clock slew at TT
     - 132 ps at 20 pins
     - 30.1 ps at most
   * - Router markers, deck DRC, LVS
     - 890, 5, 17 shorts and 1 open
     - 0, 0, clean
   * - Static IR drop, worst rail
     - 15.6 %
     - 2.32 % (16.3 mV)
   * - Power at TT, macros
     - not read here
     - 88.4 mW, 77.5 mW
   * - Placed cells, utilization after routing
     - 50,075
     - 48,465, 59.3 %
   * - Hold buffers, SLVT cells (``make cell-shares``)
     - 6.58 %, 5.43 %
     - 4.37 %, 3.47 %

The own checks were run on the clone's layout after sign-off: ``make scan-shift`` (16 of 16 chains), ``make cell-shares`` (both pass) and ``make clock-tree`` with sign-off's SS parasitics. The clock check misses on core_clk alone::

  FAIL core_clk (func): insertion 243.4 to 323.9 ps (at most 350), skew 80.5 ps (at most 80)
  PASS ft_clk (func): insertion 206.8 to 260.2 ps (at most 350), skew 53.4 ps (at most 80)
  PASS st_clk (func): insertion 180.5 to 249.6 ps (at most 350), skew 69.2 ps (at most 80)
  PASS scan_clk on the core_clk tree (shift): insertion 251.6 to 311.9 ps (at most 350), skew 60.3 ps (at most 80)
  PASS scan_clk on the ft_clk tree (shift): insertion 253.9 to 311.0 ps (at most 350), skew 57.1 ps (at most 80)
  PASS scan_clk on the st_clk tree (shift): insertion 269.2 to 348.7 ps (at most 350), skew 79.5 ps (at most 80)

The core_clk skew counts the 5 % derates, about 45 ps of it. Its latest pins are the gated registers of the match table, which the tree builder balances coarsely against the free-running ones. ``third_pass.rst`` gives the three settings that were tried against it. Each traded the miss for a larger one elsewhere, so it stays open in ``signoff/pending``. The st tree in shift passes by 0.5 ps.

The cell-share check's bad input had to change. Renaming the rebuffers as hold buffers no longer took the hold share over 8 % on this layout, so the clock tree's buffers are now renamed as well, and the case fails both limits again.

Not run on this layout: the Murphi models (``make model``, unchanged since the RTL), and CI, which stops at placement and was run on the final commit after this record.
