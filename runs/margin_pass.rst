===========
margin_pass
===========

Release 1.0 routed clean only narrowly. Global routing of run 8 ended with 2,599 tracks of overflow, 2,002 of them on M6, every rebuilt clock tree left 43 to 79 router markers, and the st tree in shift passed by 0.5 ps. These trials look for the causes and judge each idea at global routing. All start from run 8's synthesized netlist and run the flow to global routing on 4 threads, about 3 minutes each. The figures are the router's final congestion report (overflow in tracks, with the platform's reserve unless said otherwise).

Causes
======

The congestion report of run 8 binned by position shows the overflow as horizontal only, at x 100 to 220 um, inside the macro row (y 2 to 36 um) and above it. Two things were found by reading the gcells, the nets through them and the supply shapes.

- The M9 straps were stacked straight down to every rail and every macro supply bar. Each stack had a 1.6 um wide pad on M6, M7 and M8, so every 4 um a column of pads cut about a quarter of the M6 tracks. On the heat map the overflow stood in columns exactly at the straps.
- Over the macro row M6 is the only horizontal signal layer, because the macros block M1 to M4 and the specification keeps M8 and M9 for supplies. About 512 staging nets cross the row's middle (doc/plan.rst, Routing across the macro row), against 525 M6 tracks there before any reserve or strap pad.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against run 8
     - Overflow (M6)
     - Verdict
   * - run 8
     - none
     - 2,599 (2,002)
     - baseline
   * - A
     - signals also on M8
     - 2,088 (M6 and M8)
     - not allowed: the specification keeps M8 for supplies, which sign-off's routing check enforces (1,957 nets above M7 in trial R2)
   * - B
     - A, and the buffers' halves of the macro row swapped
     - 1,665
     - better with M8, worse without it (U2)
   * - D
     - B, and standard-cell stacks ended at M5 (M5 and M8 straps under M9)
     - 441
     - the strap columns were the main cause
   * - E
     - B, and the channels open to the placer
     - 1,306
     - less wire, kept
   * - F6, R2
     - B, D, E, minimum-width pads on the macro stacks, M6 and M8 reserve a tenth, spares and the scan trunk
     - 19
     - routed with 0 markers, but sign-off's drop was 4.8 % on VDD and 5.9 % on VSS (channel cells 33 to 42 mV behind the sparse M8 straps) and its routing check failed on M8
   * - T1
     - run 8's grid, channels open, signals to M7, M6 and M7 reserve a tenth
     - 341 (254)
     - reference for the grid
   * - S2
     - as T1 with R2's sparse grid
     - 104 (97)
     - drop not acceptable, as R2
   * - U1
     - as T1 with a dense M8 mesh (0.8 um straps every 2.7 um) between the M5 straps and M9, macro stacks as in run 8
     - 175 (160)
     - the grid that keeps the drop
   * - U2
     - U1 with the buffers' halves swapped
     - 395 (358)
     - worse: both read buses then start under the other buffer
   * - V1
     - U1 with the read-side registers fenced in a band above the row
     - 299 (268)
     - worse: the tier-port registers took their place in the row
   * - X1
     - U1 with minimum-width M6 pads on the macro stacks
     - 89 (80)
     - best so far
   * - X5
     - X1 with each tier's read pins at the far end of its half and the write pins near the middle
     - 232 (228)
     - worse: not adopted, so the pin order stays as in release 1.0
   * - W1
     - U1 routed and signed off in part
     - 175 (160)
     - routed with 0 markers, the trees within the aims and the drop within the limit, but setup at SS +21.6 ps, and sign-off's DRC failed on V7.M7.EN.1 at a minimum-width M7 pad of the M5 to M8 stacks, a rule stock blocks do not break
   * - Y1
     - X1 from synthesis, with a setup repair margin of 40 ps
     - 100 (91)
     - setup at SS +92.8 ps, hold at FF +11.3 ps in sign-off's slack check
   * - Z2
     - run 8's grid (stacks from the rails and bars straight to M9, no M5 straps), with minimum-width M6 pads on every stack, channels open, M6 and M7 reserve a tenth
     - 224 (155)
     - adopted: supply straps stay on M9 and M8 as the specification's layer split asks
   * - Z3
     - Z2 at the platform's reserve of a quarter on every layer
     - 1,643 (1,365)
     - the like-for-like figure against run 8's 2,599

The supply straps on M5 of trials U1, W1 and X1 would have put part of the grid on a signal layer, which the floorplan check's supply_layers target refuses, and W1's DRC showed minimum-width M7 pads to break the deck. Run 10 therefore keeps run 8's grid and narrows only its M6 pads.

The remaining overflow lies over the middle pair of the slow-to-fast buffer, at the strap columns, where the fast-to-slow buffer's read data crosses on M6 towards the slow tier's write pins, and on M4 beside the row.

Run 10
======

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit b6ca572 with the locked limits beside it, on 8 threads. It synthesizes again, because the flow's constraints now time the scan ports per chain clock as sign-off's do (38,182 cells, as before).

::

  PASS  slack        42 of 42 items passed, 436 s
  PASS  drc          3 of 3 items passed, 1514 s
  PASS  ir           2 of 2 items passed, 1514 s
  PASS  clocks       16 of 16 items passed, 2153 s
  PASS  faults       11 of 11 items passed, 294 s
  SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own check scan-shift: PASS
  own check xprop: PASS
  own check cell-shares: PASS
  own check clock-tree: PASS

Global routing ends with 228 tracks of overflow (M6 167, M4 46, M2 15, tightest gcell 111 %), and detailed routing with no marker in 64 passes. The clock step after routing moved 4 clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (release 1.0)
     - Run 10
   * - global routing overflow, tracks (M6)
     - 2,599 (2,002) in the trials' rerun
     - 228 (167); 1,643 (1,365) at the platform's reserve (trial Z3)
   * - detailed routing markers
     - 0
     - 0
   * - setup at SS / TT / FF, func (ps)
     - +54.3 / +194.7 / +264.1
     - +79.9 / +225.8 / +276.1
   * - hold at SS / TT / FF (ps)
     - +31.9 / +17.1 / +6.4
     - +39.2 / +24.4 / +12.7
   * - hold buffers
     - 4.37 %
     - 7.56 % (7,895 cells)
   * - static IR drop, worst rail
     - 2.32 %
     - 2.87 % (VDD, at a clock buffer in a staging channel)
   * - placed cells (sign-off's count)
     - 48,465
     - 52,456, of which 756 spares
   * - utilization after routing
     - 59.3 %
     - 61.2 %

Clock trees at SS with sign-off's parasitics, skew with the derates (``scripts/clock_tree.tcl``): before the clock step, on the layout after detailed routing with its own extraction, and after it, on the final layout (``make clock-tree``).

.. list-table::
   :header-rows: 1

   * - Tree
     - Before the clock step: insertion, skew (ps)
     - After it (ps)
   * - core_clk, func
     - 233.0 to 296.5, 63.5
     - 233.0 to 295.4, 62.4
   * - ft_clk, func
     - 183.2 to 236.4, 53.2
     - 181.6 to 231.2, 49.6
   * - st_clk, func
     - 183.5 to 238.4, 54.9
     - 183.5 to 238.4, 54.9
   * - core tree, shift
     - 243.6 to 307.6, 63.9
     - 243.1 to 307.3, 64.2
   * - ft tree, shift
     - 231.3 to 283.5, 52.2
     - 231.3 to 283.5, 52.2
   * - st tree, shift
     - 231.9 to 282.9, 51.0
     - 231.9 to 283.0, 51.1
   * - all three trees, shift (not judged)
     - 231.3 to 307.6, 76.2
     - 231.3 to 307.3, 76.0

Every tree meets the release's aims of 72 ps and 330 ps as built. In trial R2, with the tree builder's own scan trunk, the ft tree in shift had 73.3 ps of skew and 324.7 ps of insertion. The scan trunk of run 10 reaches the tier muxes in about 45 ps over the functional trees.

The hand-off views were rebuilt from this layout (``make views``, 30 minutes on 4 threads), and ``make views-check`` passed 19 of 19 on them.

Runs 11 to 14 and the release reading
=====================================

Run 11 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 1e17683, then named release 1.1, with the locked limits beside it, on 8 threads. It gave the layout of run 10 byte for byte (``6_final.def`` sha1 657257d692fe in both), so every figure above holds for it, and it wrote the same 14 figures to ``runs/signoff.csv``. Its build was lost when the machine was replaced, before the release reading had given a verdict.

Run 12 is the same command on a new clean checkout of commit 1e17683, on 8 threads, 38 minutes in all. It gave the same routed DEF (sha1 657257d692fe) and the same verdict, and wrote the same figures to ``runs/signoff.csv``, which stayed unchanged:

::

  SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own check scan-shift: PASS
  own check xprop: PASS
  own check cell-shares: PASS
  own check clock-tree: PASS
  sign-off and own checks: PASS (sign-off PASS, own checks 4 passed, 0 failed)

On run 12's build, ``signoff run signoff/pme_top.toml --release`` (8 threads, 31 minutes) applied the release bars and compared the run with ``runs/signoff.csv``:

::

  PASS  record       16 of 16 items passed, 0 s
  figures: bench_swap_st_cycles=134 synth_cells=38182 die_area_um2=19546 core_area_um2=18217 cell_area_um2=8087.3 wire_length_um=4.7259e+05 power_mw=88.226 period_ns=1 setup_slack_ns=0.079897 hold_slack_ns=0.01274 timed_endpoints=48867 exceptions=16 excepted_endpoints=1252 max_delays_ns=1
  SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The hand-off views were rebuilt from run 12's layout (``make views``, 19 minutes on 4 threads), and ``make views-check`` passed 19 of 19 on them. But ``make model-arcs`` (20 minutes, 8 sessions side by side) failed four of 32,628 arcs: the hold arcs of ``scan_in[12]`` and ``scan_in[13]`` falling, into falling-edge registers of the ft clock, asked 1.19 to 1.81 ps less than the block needs at SS in func and shift.

::

  FAIL func_SS scan_in[12] in ft_clk fall-edge fall min: model 108.68 (hold_falling), block 110.12 to u_stage_f2s.write_data_fall[1]$_DFF_N_/SI, -1.44 ps, less than the block needs
  FAIL shift_SS scan_in[12] in scan_clk fall-edge fall min: model 164.47 (hold_falling), block 166.28 to u_stage_f2s.write_data_fall[1]$_DFF_N_/SI, -1.81 ps, less than the block needs
  32624 passed (9572 of them ask more of the top), 4 failed

The cause is the writer's timer, which is not sign-off's: at the ft clock mux the falling output slew is 16.6 ps there and 22.2 ps in OpenSTA, so the capture clock arrives 1.5 ps later in OpenSTA, and the session that raised short tables used the writer's own timer. The slopes of the tables were ruled out: ``scripts/slew_bend.tcl`` and ``scripts/slew_bend.py`` on 23 inputs at 21 slews found hold checks at most 0.17 ps above the straight lines between the writer's slew points (``doc/integration.rst``). Commit 4865117 moves the raising into sessions of OpenSTA, one a mode and corner, run side by side.

The deck also ran on run 12's GDS with seeds 2 and 3 (``signoff run signoff/pme_top.toml --only drc --seed N``), 45 windows each: PASS, 0 violations in both. How far the three draws overlap was not counted.

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 4865117 with the locked limits beside it, on 8 threads, 61 minutes in all while the models' sessions shared the machine. It gave the same routed DEF (sha1 657257d692fe), the same verdict and the same figures in ``runs/signoff.csv``:

::

  SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own check scan-shift: PASS
  own check xprop: PASS
  own check cell-shares: PASS
  own check clock-tree: PASS
  sign-off and own checks: PASS (sign-off PASS, own checks 4 passed, 0 failed)

On run 13's build, ``signoff run signoff/pme_top.toml --release`` (8 threads, 48 minutes beside other sessions) gave ``SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check at 16 of 16 and the same figures as run 12's reading.

The models' sessions of commit 4865117 ended in func in about 28 minutes, but in shift they had not ended after 90 minutes and were stopped. A session of OpenSTA that timed the inputs of shift one at a time after a full search had not ended its first search after three minutes. Shift holds the functional clocks, ``scan_en`` and ``scan_mode`` by case analysis, and ``make model-arcs``, whose sessions in shift end in about 15 minutes, leaves such ports out; commit fc63544 does the same in these sessions. Which port's search took the time was not isolated. With that change the three sessions in shift, run again side by side on the views of run 12, then ended in 21 minutes, and raised 509, 1,171 and 713 of 2,400 tables at SS, TT and FF (1,184, 1,187 and 672 in func).

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit fc63544, which is release 1.1, with the locked limits beside it, on 8 threads, 62 minutes in all beside other sessions. It gave the same routed DEF (sha1 657257d692fe), the same verdict and the same figures in ``runs/signoff.csv``:

::

  SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own check scan-shift: PASS
  own check xprop: PASS
  own check cell-shares: PASS
  own check clock-tree: PASS
  sign-off and own checks: PASS (sign-off PASS, own checks 4 passed, 0 failed)

On run 14's build, ``signoff run signoff/pme_top.toml --release`` (8 threads, 43 minutes beside other sessions), the release reading of release 1.1:

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are those of the readings of runs 12 and 13, to the last digit.

The hand-off views of release 1.1 are those of run 12's routed layout, which runs 13 and 14 rebuilt byte for byte: ``make views`` of commit 4865117 wrote them, and its last step's three sessions in shift were run again with commit fc63544's ``flow/views_raise.tcl``. A whole ``make views`` of a clean checkout of commit fc63544 on the same layout (53 minutes on 3 threads beside other runs) then gave the six Liberty models and the LEF byte for byte; its SPEFs differ only in their date line, and its flat SDCs in the order of the two derate lines of the staging macros. ``make views-check`` passed 19 of 19 on them. ``make model-arcs`` on them passed (31 minutes, six sessions side by side):

::

  func_SS: 4223 arcs agree, 1222 ask more, 0 fail; most more +51.60 ps at core_clk clock pulse high
  shift_SS: 4211 arcs agree, 1220 ask more, 0 fail; most more +120.73 ps at scan_clk clock period min
  32628 passed (9557 of them ask more of the top), 0 failed

``make handoff-figures RUN_NAME=margin_pass`` wrote the hand-off figures into ``doc/integration.rst`` and the README from run 14's sign-off report and routed DEF and these views' clock arrivals, and ``make layout-picture`` redrew ``doc/pme_top_layout.png`` from run 12's routed layout, which is run 14's.
