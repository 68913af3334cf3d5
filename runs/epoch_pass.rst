=================================================================
Release 1.5: abort epoch, checks in scan shift, SDC endpoints
=================================================================

Release 1.5 mends three faults of release 1.4 and lays the block out again at release 1.4's
floorplan. Run 21 was the first full run of the changed RTL and constraints, ``make signoff`` in
the working tree with the bench of that time. Run 22, ``make -j2 signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8`` from a clean clone of the release commit b33bc7d, was lost with its machine
before its report was read. Run 23 is the same command from a new clean clone of b33bc7d, with
release 1.3's layout rebuilt from commit 72509e3 beside it for the frozen table. Runs 21 and 23 give
the same layout (DEF sha1 388675d07411, sha256 9b8bc65e914a).

Causes and mends
================

**Abort epoch after a core reset.** A core reset that falls while a tier port still drains an
earlier abort ends that abort request, and core raises the next request after the reset with
another command epoch. The port left its drain through ``STATE_SETTLE`` straight into
``STATE_ACK`` and acknowledged the new request without taking its epoch, so core finished the abort
with the port on the old epoch. Every engine command of later swaps then failed ``engine_live`` at
the port's FIFO head and was dropped, the swap never completed, and its held requests stopped the
host path once sixteen were held. The epoch register now loads on every step into and in
``STATE_ACK`` as well as when an abort starts (``rtl/tier_port.sv``), so a port never acknowledges
a request whose epoch it has not taken.

**Checks in scan shift.** With ``scan_en`` at 1 the clock gates are open, so data and command
registers load at every ``scan_clk`` edge while the valid outputs hold, and the tier ports'
handshake assertions fired about 13 ns into shift. Every assertion of the RTL (eight modules) is now
disabled while ``scan_mode`` is not 0. The modules take ``scan_mode`` as an input that only their
checks read, so the netlist is unchanged by it.

**Exception pins that are not endpoints.** The scan clock's hold false path through the reset
synchronizers' last stages ended at ``*/D``, which also matched the D inputs of 1,238 four- and
five-input gates. The timer warned (STA-1551) and the placement check printed it as a note. The
``-to`` list now names the registers' D pins (11,619) and the clock gates' ENA pins (100), the flow
SDC reads without a warning, and the placement check fails on STA-1551 again. Its new bad input,
``tests/cases/flow_ci_not_endpoint.sdc``, adds the old list back::

  flow-ci: FAIL constraints: [WARNING STA-1551] .../tests/cases/flow_ci_not_endpoint.sdc line 4,
    set_false_path: no path can end at '_39854_/D' or at 1239 more of the list.

Tests
=====

The bench gains six cases in ``reset_core``, ``reset_ft`` and ``reset_st`` (a core reset while a
port drains an abort, with either tier stalled, by ``cmd_ready`` or by ``wr_ready``, and with the
core reset inside the tier reset) and two scan shifts from live traffic in ``scan`` (inputs held,
and inputs at random), each followed by all three resets and a checked swap (``tb/README.rst``).
On scratch copies with release 1.4's logic:

=====================================  ==========================================================
Release 1.4 logic                      First error
=====================================  ==========================================================
epoch loaded only at abort start       ``reset_st``: ``after the core reset during the st abort
                                       with ft_cmd_ready held at 0: no ft engine read of swap 8
                                       within 100 core cycles of its push``; the same in
                                       ``reset_ft`` and ``reset_core`` (two errors a run, seeds 1
                                       to 40)
assertions without ``scan_mode``       ``scan``: ``Assertion failed in pme_tb.dut.u_ft_port:
                                       tier_port: write beat withdrawn or changed``, 13 ns after
                                       ``scan_en`` rose (seeds 1 to 30, 29 on the write beat, 1 on
                                       the command)
=====================================  ==========================================================

Both are sign-off faults now (``ack_without_epoch``, ``checks_on_in_shift``), and release 1.3's
tier port fault was rebuilt against the new port. Sign-off's faults check passed 16 of 16, its
gate-level check 24 of 24 with the new scan run on both netlists, and the mutant survivors are
release 1.4's three (15, 25 and 105).

Figures
=======

From run 23's sign-off report and own checks, against release 1.4 (run 20):

====================================  ================  ================
Figure                                Release 1.4       Release 1.5
====================================  ================  ================
Setup slack SS / TT / FF (ps)         +69.8 / +234.4 /  +81.8 / +217.1 /
                                      +276.9            +268.5
Hold slack SS / TT / FF (ps)          +43.3 / +25.9 /   +37.8 / +21.0 /
                                      +13.7             +13.1
Cell area (um2)                       7,711.5           7,733.7
Power (mW)                            87.62             87.51
IR drop VDD / VSS (%)                 2.24 / 2.32       2.25 / 2.32
Synthesized cells                     38,425            38,368
Placed cells                          46,867            47,010
Hold buffers (cells, share)           2,515, 2.24 %     2,347, 2.10 %
SLVT cells                            3,033, 6.47 %     2,488, 5.29 %
Wire (um)                             478,092           478,933
Overflow after congestion passes      121               131 (listed)
Start utilization (%)                 54.31 (listed)    54.30 (listed)
Output-port hold cells, >16 ps        495               143
====================================  ================  ================

The RTL change adds a term to one enable, yet the whole netlist is placed again, so every figure
moves by the placement's own spread. All of them keep release 1.3's goals (setup 30 ps, hold 10 ps
at FF, cell area 7,750 um2, power 88.23 mW, drop 2.5 %).

Overflow
--------

The router ends its congestion passes at 131 tracks, against the own check's bound of 124 (release
1.3's figure) and release 1.4's 121::

  [INFO GRT-9038] Overflow: 131 tracks on 131 gcell edges, 0 edges short of tracks.
  M6              437724        192955           44.08%             1 /  0 / 111

Of the 128 gcell edges that the congestion report lists, 125 lie at x 160 to 200 um, the crossing
column over the staging macro row, where all 116 of release 1.4's overflowing edges also lay.
Every overflowing edge still has free tracks, and detailed routing ends with no marker. ``make route-overflow`` now also checks
that no edge is short of tracks, and passes the overflow only as the row of ``signoff/pending`` at
131 tracks. No attempt was made on the column, since this release keeps release 1.4's floorplan.

Run 23
======

Run 23 took 15 minutes on eight threads from the clean clone to the verdict line::

  SIGNOFF PASS pme_top: 30 passed; not applicable: antenna, rebuilt, levels, record
  sign-off and own checks: PASS (sign-off pme_top PASS; own checks 8 passed, 0 failed)
  LISTED overflow: 131 tracks after the congestion passes (at most 124) (signoff/pending, row route-overflow:overflow)
  LISTED utilization: start 54.30 % (target 53 +- 1.0), 57.09 % with the 8201 cells added by layout (signoff/pending, row check-floorplan:utilization)

Then, on its build:

- ``signoff run signoff/pme_top.toml --release``: SIGNOFF PASS, 31 checks, the record check 16 of
  16 figures.
- ``make views views-check FLOW_THREADS=4``: 19 passed, 0 failed (11 minutes);
  ``make model-arcs MODEL_ARCS_JOBS=3``: 32,628 arcs, 0 failed, 10,652 ask more (10 minutes).
- ``make reset-sweep``: 128 of 128 rounds at SS, seeds 1 and 2; the same script on sign-off's FF
  parasitics, seed 1: 128 of 128. ``make reset-sweep-case``: release 1.3's layout fails 27 of 128
  rounds, as on release 1.4's build.
- ``make reset-path-case``: 4 of 4 cases fail as they must. Release 1.2's layout, rebuilt from
  commit fb53997 byte for byte (DEF sha1 0eaaf082a487), misses the four tier outputs' bounds (545.0
  to 566.2 ps); bounds of 100 ps fail all six outputs of this layout; tier clocks 250 ps early or
  150 ps late fail the counting registers.
- ``make hold-classes``: 143 hold cells (8.3 um2) behind output endpoints, 69 at the ports and 74
  through logic.
- ``make handoff-figures RUN_NAME=run_23`` and ``make layout-picture``.

Not covered
===========

The bench's core resets inside a tier reset start 11.2 to 12.8 ns after the tier pin, and cover
two of the four pairs of reset tier and stalled tier. One that starts 4 ns after the tier pin comes
before the other port has seen the abort and does not reach the defect (``tb/README.rst``). The
scan shift cases assert the resets while every clock is stopped, and do not try the clocks running
before the resets. Sign-off's fault for the checks in shift turns on the tier ports' assertions
only, not those of the other seven modules.
