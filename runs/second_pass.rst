============================================
Routing closed at the staging macros (run 5)
============================================

The flow of commit c8583c8 on the RTL of commit 9f18fa5 (the RTL has not changed in function since), taken to GDS with eight threads, followed by sign-off's routing, electrical and IR checks alone. The whole sign-off run was started but stopped in its timing step to land the work, so slack, clocks, parasitics, DRC and LVS were not judged on this layout.

The first pass blamed the router's 890 markers on the grid's via stacks crowding the macros' M4 pins. Moving every stack at least 2.27 um from the pin edges left 868 markers, then 384: they sat at three pin edges only, all M4 spacing or end-of-line faults against the macros' own supply bars. Whether an edge routed clean depended on where the M5 tracks (0.012 + 0.048k um) fall on the 0.024 um pins. The row start and each channel width are now set, within 24 nm, so that mirrored pin edges lie 0.036 to 0.040 um and upright ones 0.024 to 0.028 um off the 0.048 um grid, the offsets that routed clean in four layouts. That rests on those four layouts, not on a model of the rules. The channels became 15.2 um wide, and the rows keep 2.6 um from the macros.

Other changes: each of the 18 macro clock pins has its own buffer beside it, fed from its leaf's parent; every x1 gate driving a macro input is swapped for its x2 twin after repair (553 cells); core_clk gets a buffer at its port; and an M8/M9 ring in the die margin ties the M9 straps together. M8 straps over the rails were tried again and cut rails off (PDN-0179), so M8 carries only the ring.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Router markers, shorts, opens
     - 890, 119, 1
     - 0, 0, 0
   * - Sign-off routing check
     - fail
     - pass (0 violations, 531,470 um of wire)
   * - Global route overflow (tracks)
     - 1,457
     - 2,278
   * - Signal slew at SS, port buffers
     - fail
     - pass
   * - Static IR drop, VDD / VSS
     - 14.4 % / 15.6 %
     - 13.8 % / 14.6 %

From the report::

  PASS  routing: 0 of 51309 signal nets open, 0 shorts, 0 violations
  fail drop/VDD: 13.759 % (at most 3), 96.3 mV at u_stage_s2f.g_macro[3].u_ram.u_macro (196.876, 19.104)
  fail drop/VSS: 14.625 % (at most 3), 102 mV at u_stage_f2s.g_macro[1].u_ram.u_macro (100.972, 18.72)

The electrical check ran on the layout before the last change, which only renamed the macro clock buffers (their first names clashed with their nets and broke sign-off's netlist read); the router's result was the same on both. The flow's own final report read 0 setup and hold violations with a worst slack of +19.4 ps, which is an estimate until sign-off times the layout.

IR drop barely moved: the worst points are inside the staging macros, whose supply reaches M9 only through M4-to-M9 stacks where a strap crosses them; the worst standard cell sees 6.7 %. The macros need a grid of their own (M5 to M7 straps over the macro rows, tied to M9), and the floorplan check's supply-layer rule will then have to allow those straps over the macros. Global routing still needs ``-allow_congestion``; its overflow is mostly on M6 near the south-edge pins at x 198 um.

Next: the macro grid, then a whole sign-off run with clocks and slack, and the clock check with the macro clock buffers.
