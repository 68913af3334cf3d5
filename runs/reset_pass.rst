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

Cause, read from the placed DEFs of both releases: the synthesized cells grew by 65.9 um2. The
tier ports' two command slots and step stages add about 50 um2 (u_ft_port +24.4, u_st_port +24.2,
the four ``*_step`` synchronizers +2.9); synthesis also chose the x2 flop for 277 more registers
(``u_match_table`` transit flags 179, ``u_swap_sched.started`` 98; SDFHx2 27.3 to 138.0 um2,
SDFHx1 3,896.1 to 3,831.3 um2, +45.8 um2 net). The outline is release 1.3's, which this release
must keep, so the start figure rises with the netlist. No attempt to bring it back was run.

From the same build: ``make views-check`` 19 passed, 0 failed; ``make model-arcs`` 32,628 passed
(9,142 of them ask more of the top), 0 failed.

Not run on run 18's layout: reset-sweep at gate level, reset-path-case (needs release 1.2's rebuilt
layout), handoff-figures, layout-picture. The trials before run 18 (A to Q) were lost with their
machine; their figures are those quoted in the flow settings' comments (flow/config.mk).
