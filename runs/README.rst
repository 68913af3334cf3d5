====
Runs
====

Each row is a run that decided something. Up to run 3, timing is the slow corner (SS) after global placement with placement parasitics, ideal clocks, 5 % derates and the specification's uncertainty, read from the placed DEF by ``scripts/place_timing.tcl`` with ``constraints/func.sdc``; hold, routing overflow and DRC are not reached there. Runs 4 and 7 to 14 are the sign-off command's whole runs on the routed layout (extracted parasitics, propagated clocks), and run 6 is its slack, clocks, electrical, routing and IR checks alone; their WNS is the worst setup slack at SS in func, and hold the worst over modes and corners. Cells are instances after global placement without well taps. Records of the runs are in the files named in the first column. ``signoff.csv`` is written by the sign-off command's ``--record`` option, last by run 23, which wrote release 1.5's figures under ``pme_top`` (run 22 wrote the same before it was lost; release 1.4's, from runs 18 to 20, are in the file at commit 1b624fa); the rows of release 1.2's changed layout (``pme_top-eco``, runs 15 and 16) stay as they were. The Placement overflow column gives global-routing overflow from run 10 on.

RTL freeze
==========

The RTL is frozen at commit 5ff4bd3, the last commit that changed ``rtl/``, with ``SWAP_ENTRIES`` = 16. At the starting utilization of 53 % (53.94 % on the scan-swapped netlist) the floorplan gives a die of 274.212 x 71.280 um and a core of 272.052 x 66.960 um (18,217 um2), from (1.080, 2.160) to (273.132, 69.120) um. Synthesis gives 38,182 cells and 11,427 registers, and the routed layout of run 7 has 48,465 placed cells (7,758 um2) besides fill and taps, and ten macros (2,969 um2). Later RTL changes need a reason from a report, a review or a failing test, and go into this table with it.

The one RTL change since then is release 1.2's, folded into ``rtl/pme_top.sv`` at commit 23ed41f for release 1.3: ``host_req_ready`` and ``remap_valid`` are ANDed with the core domain's synchronized reset. Its reason is the bench run ``reset_outputs``, which fails on the frozen RTL because both outputs stay 1 until the first core edge after ``core_rst_n`` falls, against the interface document's Resets section, which asks for both to be 0 during the core reset (row ``eco_reset_outputs`` below, and ``runs/respin_pass.rst``). The netlist gains two gates, and the outline stays the frozen one (``flow/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS core / ft / st (ps)
     - TNS (ps)
     - Hold
     - Placement overflow
     - DRC
     - Cells / cell area (um2)
   * - `trial_24 <trial_24.rst>`_
     - 5f5a778
     - global placement
     - +16 / +99 / +235
     - 0
     - not reached
     - 0.099
     - not reached
     - 55,195 / 9,032
   * - `entries_16 <entries_16.rst>`_
     - bbbc828
     - global placement
     - -64 / +143 / +231
     - -124
     - not reached
     - 0.100
     - not reached
     - 43,319 / 7,289
   * - `ready_path <ready_path.rst>`_
     - 94e9b30, then 5ff4bd3
     - global placement
     - -59 / +150 / +123, then -24 / +114 / +161
     - -102, then -24
     - not reached
     - 0.099
     - not reached
     - 43,434 / 7,282
   * - `first_pass <first_pass.rst>`_
     - 9f18fa5, flow as committed in 78b2cad
     - GDS, detailed routing not closed
     - -13 / +78 / +70
     - -40
     - +9.5 (FF)
     - 0.100
     - 5 (deck), 890 (router)
     - 50,075 / 7,907
   * - `second_pass <second_pass.rst>`_
     - 9f18fa5, flow of c8583c8
     - GDS, routing clean; timing not judged
     - not judged
     - not judged
     - not judged
     - not read
     - 0 (router); deck not run
     - not counted
   * - `third_pass <third_pass.rst>`_
     - 5ff4bd3, flow between 35c7f5a and 0ba1ceb
     - GDS, sign-off's slack, clocks, electrical, routing and IR checks
     - +43.6 (worst of all clocks, SS)
     - 0
     - +7.5
     - 0.099, and 2,312 tracks over in global routing
     - 0 (router), deck not run
     - not counted
   * - `final_pass <final_pass.rst>`_
     - 5ff4bd3, flow of d291ec1
     - GDS and the whole sign-off run; RTL frozen
     - +56.4 (worst of all clocks, SS)
     - 0
     - +8.9 (FF)
     - 0.099, and 2,541 tracks over in global routing
     - 0 (router), 0 (deck, 45 of 224 windows)
     - 48,465 / 7,758 after routing
   * - `closure_pass <closure_pass.rst>`_
     - 5ff4bd3, flow of 836f5f6
     - GDS with the clock step after routing, the whole sign-off run and every own check (``make signoff``)
     - +54.3 (worst of all clocks, SS)
     - 0
     - +6.4 (FF)
     - 0.099, and 2,541 tracks over in global routing (run 7's, byte for byte)
     - 0 (router), 0 (deck)
     - 48,465 / 7,758 after routing
   * - `release_pass <release_pass.rst>`_
     - 892a54b (release 1.0), clean clone
     - ``make signoff`` from a clean checkout, then the release reading; layout byte for byte run 8's
     - +54.3 (worst of all clocks, SS)
     - 0
     - +6.4 (FF)
     - as run 8
     - 0 (router), 0 (deck)
     - 48,465 / 7,758 after routing
   * - `margin_pass <margin_pass.rst>`_ trials
     - b6ca572's scripts in trial copies, run 8's netlist
     - global routing, some trials routed and signed off in part (R2, W1, Y1)
     - see the record
     - see the record
     - see the record
     - 2,599 down to 19 tracks of global-routing overflow, by trial
     - 0 (router) where routed; DRC failed in W1 on V7.M7.EN.1
     - see the record
   * - `margin_pass <margin_pass.rst>`_ run 10
     - b6ca572, clean clone
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS and every own check
     - +79.9 (worst of all clocks, SS)
     - 0
     - +12.7 (FF)
     - 228 tracks of global-routing overflow
     - 0 (router), 0 (deck)
     - 52,456 (756 spares) / 8,087 after routing
   * - `margin_pass <margin_pass.rst>`_ run 11
     - 1e17683 (first named release 1.1), clean clone
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout; layout byte for byte run 10's; build lost with the machine before the release reading
     - as run 10
     - 0
     - as run 10
     - as run 10
     - 0 (router), 0 (deck)
     - as run 10
   * - `margin_pass <margin_pass.rst>`_ run 12
     - 1e17683 (first named release 1.1), clean clone
     - as run 11, then ``--release`` on its build (SIGNOFF PASS, 30 checks), views and hand-off figures; ``make model-arcs`` failed 4 hold arcs, mended in 4865117
     - as run 10
     - 0
     - as run 10
     - as run 10
     - 0 (router), 0 (deck)
     - as run 10
   * - `margin_pass <margin_pass.rst>`_ run 13
     - 4865117, clean clone
     - ``make signoff SIGNOFF_ARGS=--record``, then ``--release`` on its build; the models' sessions in shift did not end
     - as run 10
     - 0
     - as run 10
     - as run 10
     - 0 (router), 0 (deck)
     - as run 10
   * - `margin_pass <margin_pass.rst>`_ run 14
     - fc63544 (release 1.1), clean clone
     - ``make signoff SIGNOFF_ARGS=--record``, then ``--release`` on its build; the models compared arc by arc
     - as run 10
     - 0
     - as run 10
     - as run 10
     - 0 (router), 0 (deck)
     - as run 10
   * - `eco_reset_outputs <eco_reset_outputs.rst>`_ E1 to E5
     - 4ec1c8a and its drafts, on a copy of run 14's build
     - release 1.2's metal-only change on release 1.1's routed layout: two trials stopped by the script's own checks, then 10 nets routed again with 0 markers, and the whole sign-off of the changed layout (30 passed, the record check without figures yet)
     - +79.9 / +225.8 / +276.1 (SS / TT / FF)
     - 0
     - +12.7 at FF
     - as run 10
     - 0 (router), 0 (deck)
     - 52,456 / 8,087 (0 cells added, removed, moved or resized)
   * - `eco_reset_outputs <eco_reset_outputs.rst>`_ run 15
     - 6a2a1cb, clean clone
     - ``make signoff SIGNOFF_ARGS=--record``: release 1.1's layout and the changed one, both signed off, and every own check of the changed one; then ``--release`` on the changed layout
     - as E5
     - 0
     - as E5
     - as run 10
     - 0 (router), 0 (deck)
     - as E5
   * - `eco_reset_outputs <eco_reset_outputs.rst>`_ run 16
     - fb53997 (release 1.2), clean clone
     - ``make signoff SIGNOFF_ARGS=--record`` as run 15, then ``--release`` on its build
     - as E5
     - 0
     - as E5
     - as run 10
     - 0 (router), 0 (deck)
     - as E5
   * - `respin_pass <respin_pass.rst>`_ trials A to J
     - 23ed41f to e09c87e and their drafts, each in a build folder of its own
     - release 1.3's respin: the scan reorder, the delay cells, the outline, the crossing column, the hold step after routing, the staging-channel straps and the reset paths, judged at the tree or global routing and, for D, F and G, by sign-off's slack, power, IR and goals checks on the routed layout
     - +83.7, +80.7, +73.0 at SS in D, F, G
     - 0
     - +13.0, +7.3, +11.8 at FF in D, F, G
     - 235 to 374 (A to E), 131 to 152 (F to J)
     - 0 (router)
     - 47,747 / 7,663 in J
   * - `respin_pass <respin_pass.rst>`_ run 17
     - 72509e3 (release 1.3), clean clone
     - ``make signoff SIGNOFF_ARGS=--record``: trial J's layout byte for byte, the whole sign-off and every own check, then ``--release`` on its build
     - +78.0 / +223.6 / +271.6 (SS / TT / FF)
     - 0
     - +14.4 at FF, both modes
     - 124
     - 0 (router), 0 (deck)
     - 47,747 / 7,663

   * - `reset_pass <reset_pass.rst>`_ run 18
     - 6fe43d1 (release 1.4's first candidate), clean clone
     - ``make signoff SIGNOFF_ARGS=--record``, then ``--release`` on its build; the floorplan check failed at start utilization (54.31 %); views and model-arcs passed
     - +69.8 / +234.4 / +276.9 (SS / TT / FF)
     - 0
     - +13.7 at FF, both modes
     - 121
     - 0 (router), 0 (deck)
     - 46,867 / 7,711.5
   * - `reset_pass <reset_pass.rst>`_ U1 to U4
     - clones of 87b0921, synthesis changed alone
     - start utilization: high effort 54.30 %, an area goal 54.31 %, drive-1 flops 54.39 %, area trade-offs 54.96 to 55.34 %, judged at the floorplan
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 38,147 to 40,060 synthesized cells
   * - `reset_pass <reset_pass.rst>`_ run 19
     - 0df0ea0, clean clone
     - ``make signoff SIGNOFF_ARGS=--record``: run 18's layout byte for byte, SIGNOFF PASS and every own check, start utilization a listed miss; then views, model-arcs, hand-off figures, the picture and the tier reset sweeps (first failing on the bench's input timing, then passing)
     - as run 18
     - 0
     - as run 18
     - 121
     - 0 (router), 0 (deck)
     - as run 18
   * - `reset_pass <reset_pass.rst>`_ run 20
     - 2c90e5e (release 1.4), clean clone
     - ``make signoff SIGNOFF_ARGS=--record`` with the netlist sweep's bench: run 19's layout byte for byte, SIGNOFF PASS and every own check, then ``--release`` on its build
     - as run 18
     - 0
     - as run 18
     - 121
     - 0 (router), 0 (deck)
     - as run 18
   * - `reset_pass <reset_pass.rst>`_ H
     - e8d869e with the tier outputs' scan hold budget at 36 ps
     - the flow to GDS: 2,701 hold cells and 7,730.5 um2 against run 19's 2,515 and 7,711.5, so not taken
     - not read
     - not read
     - not read
     - not read
     - not read
     - 47,057 / 7,730.5
   * - `epoch_pass <epoch_pass.rst>`_ run 21
     - 395933a to b33bc7d in the working tree
     - ``make signoff`` on release 1.5's RTL and constraints: sign-off failed only on the faults check (release 1.3's tier port fault no longer applied to the changed port), and the overflow and start-utilization checks failed before they were listed; the bench, coverage, mutant, gate-level and faults checks then passed on the final bench
     - +81.8 / +217.1 / +268.5 (SS / TT / FF)
     - 0
     - +13.1 at FF (func), +13.2 (shift)
     - 131
     - 0 (router), 0 (deck)
     - 47,010 / 7,733.7
   * - `epoch_pass <epoch_pass.rst>`_ run 22
     - b33bc7d (release 1.5), clean clone
     - ``make -j2 signoff SIGNOFF_ARGS=--record``, lost with its machine before its report was read; only the figures it recorded survived, the same as run 23's
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `epoch_pass <epoch_pass.rst>`_ run 23
     - b33bc7d (release 1.5), clean clone
     - ``make -j2 signoff SIGNOFF_ARGS=--record``: run 21's layout byte for byte, SIGNOFF PASS (30 checks) and every own check, overflow and start utilization listed misses; then ``--release`` on its build (SIGNOFF PASS, 31 checks), views (19 of 19), model-arcs (32,628 arcs, none failing), the tier reset sweeps at SS and FF, both sweep and reset-path cases, hand-off figures and the picture
     - as run 21
     - 0
     - as run 21
     - 131
     - 0 (router), 0 (deck)
     - as run 21
