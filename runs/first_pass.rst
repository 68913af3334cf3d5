=========================================
First layout to GDS and sign-off (run 4)
=========================================

The RTL of commit 9f18fa5 taken through the whole flow for the first time: detailed placement, the
three clock trees with repair at SS and FF, global and detailed routing on M2 to M7, filler cells,
the final DEF and the GDS, followed by one whole sign-off run (``make signoff``, 36 minutes on eight
threads). Every flow step ran on eight threads.

Before routing could start, three floorplan faults had to go:

- The staging macros stood on a row boundary that is half an M4 track off, so the router found no
  access point on any of their 1,470 pins (DRT-0073). Both core edges now lie on a multiple of eight
  rows (2.16 um), which puts the macros' M4 pins on track at the south and the north edge. The core
  became 272.1 x 66.96 um at 53.8 % starting utilization.
- The channel keep-outs covered the end caps beside the macros, and the legalizer refused those
  fixed cells (DPL-0033 on 1,160 end caps). The keep-outs now leave a column of two sites at each
  row end.
- With the descriptor queue above the middle of the staging row, the 12 um between the two rows was
  the only room on M2 and M4 for about 1,600 nets that cross the middle of the strip, and global
  routing ended at 19,469 tracks of overflow. With the queue moved east of the staging row the
  overflow fell to 1,457 tracks, all on edges with free tracks.

Detailed routing then stopped with 891 markers and one open net after six rounds, the count no longer
falling. Almost all of them sit on M4 at the pin edges of the staging macros (x of 102, 155.5, 172.2
and 190.4 um), where the grid's via stacks under the M9 straps crowd the pin access. The flow stops
on the open net, so fill, the final report and the GDS were run by hand from the kept database
(``5_2_route-failed.odb``). The final report stopped at extraction (RCX-0577, 135 faults).

Sign-off
========

The verdict is SIGNOFF FAIL: 18 checks passed (among them equiv, rtl, bench, gatesim, coverage,
crossings, structure, placement, grid, power, corners, constrained, exceptions) and 11 failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Target
   * - Setup slack, func SS / TT / FF (ps)
     - -13.4 / +11.9 / +27.2
     - 0
   * - Setup and recovery slack, shift SS (ps)
     - +725
     - 0
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +23.9 / +16.2 / +9.5
     - 0
   * - Mean clock arrival at SS, core / ft / st / scan (ps)
     - 251 / 281 / 262 / 255
     - 350 (250 planned)
   * - Clock skew (ps)
     - 67
     - 80
   * - Clock slew at TT (ps)
     - 132
     - 60
   * - Hold buffers (cells, share of cell area)
     - 6,036, 6.6 %
     - 8 %
   * - SLVT cells
     - 2,717 of 50,075, 5.4 %
     - 25 %
   * - Utilization, cells, taps and macros over the core
     - 60.2 %
     -
   * - Router markers, shorts, opens
     - 890, 119, 1
     - 0
   * - DRC markers (45 of 224 windows)
     - 5
     - 0
   * - Static IR drop, VDD / VSS
     - 14.4 % / 15.6 %
     - 3 %
   * - Power at TT (workload)
     - 88.6 mW, 77.5 mW of it in macros
     - 75 mW planned

The hold buffer and SLVT shares were counted on the final DEF by instance name and LEF cell size, since
sign-off does not measure them (the count is now ``make cell-shares``). ``make clock-tree`` later read
this run's clock trees with the macros' clock pins counted: ft_clk reaches 398 ps of insertion and
147 ps of skew, st_clk 107 ps of skew and scan_clk 372 ps and 150 ps, all at the staging macros'
clock pins, against 350 ps and 80 ps. Sign-off's own clock figures count registers only. Figures that touch the macros rest on their typical-only views and
are estimates.

Failing items, with lines from the report::

  fail setup/func/SS: -0.01338 ns (at least 0), scan_in[8] to u_desc_queue.ram_fast_data[2]$_DFF_N_/SI
  fail slew/func/TT: 131.97 ps (at most 60), u_fast_reset_slow.stage2$_DFF_PN0_/CLK; 20 of 11427 pins over
  fail slew/func/SS: 2 pins over; worst _39422_/Y 0.4294 ns (at most 0.32), _39352_/Y 0.3508 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more: no [[timing.port]] gives input_ns
  fail drop/VDD: 14.377 % (at most 3), 101 mV at u_stage_s2f.g_macro[2].u_ram.u_macro (168.064, 19.104)
  fail drop/VSS: 15.557 % (at most 3), 109 mV at u_stage_f2s.g_macro[1].u_ram.u_macro (106.176, 18.72)
  fail rules/Metal_Spacing/M4: 417 ... VDD and _11878_ at 155.582 2.532 um
  fail all: 70 % (at least 85), 21 of 30 caught

Diagnosis
=========

- Setup at SS: the only failing paths run from ``scan_in`` into the falling-edge flops at the head
  of the chains. The functional SDC gives ``scan_in`` 400 ps against core_clk, which leaves 100 ps of
  the half period, and the locked limits state no functional budget for the scan ports (the sdc
  items). The fix is a functional budget for the scan ports in the configuration and the SDC.
- Clock slew: the 20 pins are the registers of the leaf nets on which the staging macros' read
  clocks were hung after the tree. Four macros on one leaf of six registers stretched that net over
  40 um. Each macro clock pin needs a buffer of its own beside it, driven from the leaf's parent.
- Signal slew and port buffer: two INVx1 cells drive macro data pins over detoured routes, which the
  flow does not repair after routing, and core_clk meets its clock mux with no buffer.
- Routing, LVS, parasitics and DRC all come from the unclosed M4 pin access at the staging macros.
  The grid's M2 to M9 via stacks stand under every M9 strap, and where a strap lies within about
  1.5 um of a macro's pin edge they block the M4 tracks into the pins. (Run 5 showed that this was
  not the cause: the pin edges' offset against the M5 tracks was; see ``second_pass.rst``.)
- IR drop: the drop peaks inside the staging macros, which reach the M9 straps only through the
  via stacks at the few places where a strap crosses them. Macro power is also 77.5 mW, twice the
  38 mW of the specification, because the macros' Liberty power comes on top of the stated figure.
- Mutants: nine survivors, a matter of the testbench.

The stage times on eight threads: synthesis about half a minute, floorplan 17 s, placement 53 s,
clock tree with its repair 1:29, global route 1:31, detailed route 1:44, GDS 16 s. Not checked here:
the project's own scripts for the scan shift simulation and the four-state simulation, and a
recorded ``runs/signoff.csv``.

Next: keep the M9 straps and their via stacks clear of the staging macros' pin edges and give the
macros a grid of their own, buffer each macro clock pin, budget the scan ports in the functional
mode, buffer core_clk at its port, and repair slew after routing. Then route again and repeat the
whole sign-off run.
