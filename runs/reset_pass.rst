===========================================
Release 1.4: reset-domain crossings (run 18)
===========================================

Run 18 is ``make -j2 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` from a clean clone of commit
6fe43d1 (hold repair margin 12 ps before routing), with
release 1.3's layout rebuilt from commit 72509e3 beside it for the frozen table.

Sign-off: SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, record.
The release reading of the same build (``--release``) gave SIGNOFF PASS, 31 passed (record 16 of 16).

Figures (sign-off report of run 18), against release 1.3 (run 17):

============================  ==============  ==============
Figure                        Release 1.3     Release 1.4
============================  ==============  ==============
Setup slack, SS (ps)          +78.0           +69.8
Hold slack, worst (ps)        +14.4           +13.7
Cell area (um2)               7,663.15        7,711.5
Power (mW)                    87.24           87.62
Synthesized cells             38,393          38,425
Start utilization (%)         53.95           54.31 (miss)
============================  ==============  ==============

Own checks of run 18: scan-shift, xprop, cell-shares, clock-tree, reset-path, reset-crossings and
route-overflow PASS; check-floorplan FAIL at one target::

  FAIL utilization: start 54.31 % (target 53 +- 1.0), 57.05 % with the 8214 cells added by layout

Cause, as first read from the placed DEFs of both releases: the synthesized cells grew by 65.9 um2,
about 50 um2 of it in the tier ports' two command slots and step stages. That reading also said that
synthesis chose the x2 flop for 277 more registers; the reading below, at global placement of both
releases, finds no x2 flop in either, so that part is withdrawn. No attempt to bring the figure back
was run in run 18.

From the same build: ``make views-check`` 19 passed, 0 failed; ``make model-arcs`` 32,628 passed
(9,142 of them ask more of the top), 0 failed.

Not run on run 18's layout: reset-sweep at gate level, reset-path-case (needs release 1.2's rebuilt
layout), handoff-figures, layout-picture. The trials before run 18 (A to Q) were lost with their
machine; their figures are those quoted in the flow settings' comments (flow/config.mk).

Start utilization: the cause and three attempts (U1 to U4)
==========================================================

The machine of run 18 was replaced before this work, so release 1.3's layout was rebuilt from
commit 72509e3 (its routed DEF sha1 22e39bea239b, as signed off) and this tree's flow was run to
global placement. The start cells of both were grouped by master and by instance prefix, with the
floorplan check's own formula (cells of the scan-swapped netlist and the macros over the core; the
cells that layout adds left out by name), in an OpenROAD session that is not committed:

=====================================  ==============  ==============  ========
At global placement                    Release 1.3     Release 1.4     Change
=====================================  ==============  ==============  ========
Start area, um2 (start utilization)    9,828.0 (53.95) 9,893.9 (54.31) +65.9
Scan flops (SDFH), count and um2       10,762, 3,923.8 10,900, 3,979.1 +55.3
Tie-high cells, count and um2          539, 23.6       155, 6.8        -16.8
``u_ft_port`` / ``u_st_port``, um2     317.2 / 317.2   341.5 / 341.4   +48.5
The four ``*_step`` synchronizers      none            2.8             +2.8
=====================================  ==============  ==============  ========

Every scan flop of both is of drive 1 (``SDFHx1``, ``SDFLx1``). The 138 new registers are the
tier ports' second command slots and their pointers (``rtl/tier_port.sv``) and the step stages
(``rtl/pme_top.sv``); the shared ties of the spare groups and macros give back 16.8 um2. At the
frozen core of 18,216.6 um2, one point of utilization is 182 um2, so the target of 53 +- 1 % asks
for at least 57 um2 less.

Each attempt changed only ``tools/synth.tcl`` in a clone of commit 87b0921, and ran synthesis and the
floorplan with four threads (synthesis gives the same netlist at any thread count). The figure is
the start utilization of the floorplan's DEF by the same formula:

======  ====================================================  ======================  ==========
Trial   Change                                                Synthesis (cells, um2)  Start (%)
======  ====================================================  ======================  ==========
base    release 1.4 as committed (medium effort)              38,435, 8,959.7         54.31
U1      high effort (also builds at medium, keeps the better) 38,147, 8,958.3         54.30
U2      an area goal beside the clocks                        38,435, 8,959.7         54.31
U3      flops of drive 1 only (x2 and x3 barred)              38,484, 8,964.6         54.39
U4      an area trade-off at k = 0.3, 1 and 3 (free period)   39,020 to 40,060,       54.96 to
                                                              9,077.9 to 9,164.2      55.34
======  ====================================================  ======================  ==========

Synthesis areas include the ten macros (2,969.5 um2). Synthesis misses the clocks by its own layout
estimate (ft_clk by 284 ps), which the layout meets with +69.8 ps (run 18); an area goal does not
change what it builds there, and a free period builds faster and larger. Release 1.3's synthesis
gave 38,403 cells and 8,895.5 um2 the same way. Not run: a change of the core. Its height is tied to
the macros' pin tracks (both edges on 8-row multiples, ``flow/floorplan.tcl``), and its side margins
of 1.08 um hold the pins; halving them would give 54.09 % at most.

Start utilization stays a miss at 54.31 %, listed in ``signoff/pending`` (row
``check-floorplan:utilization``). ``make floorplan-targets``, which ``make signoff`` and CI run,
passes the floorplan check only where each failing target is listed there at the figure the check
gives; ``make floorplan-targets-cases`` shows it failing on five bad inputs (no row, a figure one
hundredth of a point worse, a log without its summary, a stale row, an uncounted FAIL line). The
release keeps medium effort: U1's 0.01 point is inside the reading's own rounding.
