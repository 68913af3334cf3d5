=================
Integration notes
=================

These notes are for the owner of the expander top. The ports and their behaviour are specified in the interface document; here are the duties that fall on the neighbours.

Memory controllers
==================

Each controller must keep the order of the commands it is given for any one line address. The engine relies on it: a host write sent to a line before the engine's read of that line must be executed before the read, and an engine write must not overtake the engine's read of the same line, which was issued earlier on the same port. Commands to different addresses may be reordered freely.

Read data of engine reads must come back in the order of the reads, two beats a line, low half first. Host reads return no data on these ports.

A tier reset (``ft_rst_n`` or ``st_rst_n``) must come with a reset of that tier's controller. The engine then takes the tier's memory contents as lost and aborts every live swap. A controller that stays out of reset while the other tier is reset keeps running, and the engine still sends it the beats of every write whose command it has taken.

Transaction layer
=================

The transaction layer keeps the mapping from the host's pages to the physical pages. It must switch the mapping of a swapped page pair in the cycle of the remap handshake: requests taken after that cycle are not remapped by the engine, and requests taken up to that cycle are. A DONE update means both pages have been swapped in full.

An ABORTED update means the swap stopped part way, or finished less than ten core cycles before a tier reset (interface document, Resets). Lines below ``remap_lines`` are swapped, lines from ``remap_started`` on are as they were (on a tier that was not reset), and lines between are undefined. Software decides what to do with such a pair, for example to push the descriptor again once the reset tier is back, after restoring the undefined lines.

Every descriptor pushed gets exactly one remap update. Software that keeps at most 128 descriptors waiting for their update never has a push dropped. A DROPPED update reports one that was.

Configuration writes are taken in order with host requests, so a descriptor pushed after a write to a page is swapped with that write's data.

Clocks and resets
=================

The block has three functional clocks, asynchronous to each other, and a scan clock that replaces all three in scan shift. The sign-off modes time them with the periods and uncertainties below (``constraints/clocks.sdc``). The setup uncertainty is the block's allowance for the jitter of each clock, so the top's clock sources must stay within it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Registers
   * - ``core_clk``
     - 1.0 ns
     - 30 ps
     - 10 ps
     - host request, remap update, configuration, match table
   * - ``ft_clk``
     - 1.25 ns
     - 35 ps
     - 10 ps
     - fast-tier port
   * - ``st_clk``
     - 1.5 ns
     - 45 ps
     - 10 ps
     - slow-tier port
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - 10 ps
     - every register, while ``scan_mode`` is 1

Each reset (``core_rst_n``, ``ft_rst_n``, ``st_rst_n``) is active low and belongs to the domain of the same name. It can be asserted at any time, because it clears the block's reset synchronizers directly. Its release is synchronized inside the block in each of the three domains, so the top can release it at any time too. The edges at which each domain acts again after the pin rises are given in the interface document (Clocks and resets). Every clock must keep running while its reset is asserted, for at least 16 of its cycles. What each reset does to the other domains and to live swaps is specified in the interface document.

The resets have no port budget. The SDCs bound each of them by 1.0 ns from its pin to the registers, with the clock trees left out, and check no hold on them.

From release 1.2, ``host_req_ready`` and ``remap_valid`` fall with ``core_rst_n``, not with a clock edge. Each is its register ANDed with the core domain's synchronized reset, which the pin clears directly. The path from the pin to either output is bounded by the same 1.0 ns less the 400 ps output budget (``make reset-path``, whose figures for the release layout are in the README). So both outputs are 0 at every core edge that comes 1.0 ns or more after the pin falls. At the first edge after the pin falls they can still show their old value if the pin fell less than that before it, and a handshake at that edge is then dropped with the rest of core. A top that must rule this out asserts ``core_rst_n`` at least one core period before it stops relying on the handshakes, or offers no request and takes no update in that period. The outputs do not glitch: each falls once at the pin and rises only when its register does, two or more core edges after the pin rises.

The tier ports' valid outputs (``ft_cmd_valid``, ``ft_wr_valid``, ``st_cmd_valid``, ``st_wr_valid``) fall with their own tier's reset pin in the same way, through that tier's synchronizer. From release 1.3 the layout builds these paths short, and ``make reset-path`` holds each within 1.0 ns less its output budget from its pin: 400 ps for the fast tier and 300 ps for the slow tier. A controller sees these valids at 0 at every tier edge that comes that long or more after its reset pin falls. Until release 1.3 the same gated valid was also the port's own handshake, and a reset pin that fell within that window before a tier edge could split the command FIFO's read pointer and lose or double a command (review row 37). From release 1.4 only the port's take pointer and written-line count see the reset as it falls, and a tier reset may fall at any time. A host command taken at an edge close to the fall (up to the count window before the edge, or up to 100 ps after it) is either lost with the controller's reset or offered once more after it, as the interface document's Resets section tabulates, so a controller that must see each host command once after its reset handles that second offer like any kept command.

The reset must last at least 16 core cycles, as the interface document asks. A core reset shorter than six core cycles clears the tier sides' read pointers of the command FIFOs but not the write pointers, and corrupts both FIFOs.

Scan control
------------

In functional operation ``scan_mode`` and ``scan_en`` must be 0 and ``scan_clk`` must be held at 0. For scan shift ``scan_mode`` and ``scan_en`` are both 1 and the three functional clocks are stopped at 0.

Each functional clock passes a clock mux beside its pin, which selects ``scan_clk`` while ``scan_mode`` is 1. The muxes are plain multiplexers (``rtl/clock_mux.sv``), so ``scan_mode`` must change only while ``scan_clk`` and the functional clocks are all stopped at 0. Otherwise a short pulse can reach the clock trees. ``scan_en`` is also the test enable of the block's clock gates, so every gated register is clocked while it is 1.

While ``scan_mode`` is 1 the synchronized resets are held inactive inside the block, so the chains shift whatever the reset pins do. Shifting leaves arbitrary values in every register, so all three resets must be asserted after scan, before any functional clock runs again, and held for at least 16 cycles of each clock, as the interface document asks (Clocks and resets). Until the resets the outputs show arbitrary values to the transaction layer and the controllers, and the RTL's assertions check rules that do not yet hold.

The sign-off modes time only these two states, ``func`` and ``shift``. Capture with ``scan_clk`` (``scan_mode`` 1, ``scan_en`` 0) is not timed by any mode.

Clocks and timing
=================

The port budgets count from the mean clock arrival at the block's registers, as sign-off measures it, and not from the clock pins. Each input and output delay of the hand-off SDC names the register whose clock arrives nearest that mean (``-reference_pin``), so the block's own clock insertion is left out of the budgets. The table below gives the mean arrival from the clock pin to the registers' clock pins (macros left out) for each clock, mode and corner. ``make views`` measures it in an OpenROAD session of its own for each mode and corner (``scripts/clock_arrivals.tcl``), with the mode's SDC and the hand-off SPEF, and ``make handoff-figures`` writes it here.

.. begin handoff-figures (generated by make handoff-figures)

Figures of run run_23, generated by ``make handoff-figures`` at commit b33bc7d with uncommitted changes in the work tree. They come from the run's sign-off report (verdict PASS), from ``make cell-shares`` on the routed DEF that the report lists (sha256 9b8bc65e914a), and from the clock arrival sessions of ``make views`` on the same layout with its hand-off SPEF.

Mean clock arrival at the registers in ps, which the port budgets of the hand-off SDC count from:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``core_clk``
     - func
     - 256.1
     - 196.1
     - 163.2
   * - ``ft_clk``
     - func
     - 191.1
     - 143.0
     - 116.7
   * - ``st_clk``
     - func
     - 203.1
     - 151.9
     - 123.8
   * - ``scan_clk``
     - shift
     - 259.3
     - 198.5
     - 165.5

Sign-off's own figures for the same arrivals differ from these by 2.1 ps at most (``scan_clk`` in shift at FF).

Hold slack in ps, from the sign-off items hold/MODE/CORNER:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +37.8
     - +21.0
     - +13.1
   * - shift
     - +37.8
     - +21.0
     - +13.2

Hold buffers take 162.0 um2 in 2,347 cells, 2.10 % of the 7,733.7 um2 of standard cells (limit 8 %, PASS in ``make cell-shares``).

.. end handoff-figures

The top balances its clock trees to these arrivals. A register of the top that launches data into the block, or captures data from it, should see each clock edge later than the block's clock pin by the table's arrival, at every corner. The budgets below then hold as they stand. Every minimum budget is 0 ps, so each picosecond by which a launching register of the top is early, or a capturing one late, must come from the hold margin of that path in the top. Each picosecond the other way comes from its setup margin.

For example, take ``core_clk`` in func at SS. A register of the top that drives ``host_req_addr`` should see the edge at the block's ``core_clk`` pin plus the table's arrival for that case. Its clock-to-output and the wire to the pin then have the whole input budget of 400 ps, and its data must not change before that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Latest input
     - Output, time left to the top
     - Earliest input and output
   * - host request, remap update
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 0 ps
   * - fast-tier port
     - ``ft_clk``
     - 550 ps
     - 600 ps
     - 0 ps
   * - slow-tier port
     - ``st_clk``
     - 650 ps
     - 700 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` in func
     - the chain's clock
     - 100 ps
     - 100 ps
     - 0 ps
   * - every data port in shift
     - ``scan_clk``
     - 2.0 ns
     - 2.0 ns
     - 0 ps

The latest input is the input delay (``-max``) after the reference edge, and the output figure is the output delay (``-max``) that the top keeps after the pin before the next edge. The earliest figure is ``-min`` of both. In func ``scan_in`` and ``scan_out`` carry no data, but they keep a budget so that no port is left unconstrained. Each is timed against the clock of its own chain, ``core_clk`` for chains 0 to 11, ``ft_clk`` for chains 12 and 13 and ``st_clk`` for chains 14 and 15 (``constraints/scan_ports_func.sdc``).

Pin map
=======

All signal pins are on M5, along the north and south edges. The table is generated from the routed DEF by ``make pin-map`` (``scripts/pin_map.py``), which groups the ports by interface as ``flow/pins.tcl`` places them.

.. include:: pin_map.rst

Power
=====

The static IR-drop limit of 3 % per rail is this block's own share. The top must keep the drop of its own grid down to the block's pins within what remains of its budget, since the two add.

The block is fed from supply bumps on its M9 straps: two rows over the standard cells, and a pad of each rail over every macro, where most of the current is drawn. The drop analysis feeds the block at exactly these points, which ``signoff/pme_top.toml`` lists under ``[power]``, so the top's bump map must put a bump over each of them. The analysis holds every one of these points at the ideal supply, so the drop of the top's grid and bumps up to them is not in the block's figure.

Spare cells
===========

The layout holds 54 groups of spare cells for a later metal-only change, 702 cells and 54 tie cells (76.4 um2, about 1 % of the standard-cell area). Each group has three inverters, three buffers, two NAND2, two NOR2, an AOI22, an AO22 and a DFFHQN, all RVT, and a TIELO whose output holds every input of the group. The kit has no 2:1 multiplexer, so the AO22 with a spare inverter on its select serves as one. No spare output drives anything, no spare is on a scan chain, and the gates and tie cells carry the don't-touch mark.

Every spare's instance name matches ``spare_<domain>_<NN>_<kind>_<n>``, and its tie net ``spare_<domain>_<NN>_low``, where the domain (``core``, ``ft`` or ``st``) is the clock domain with most registers around the group. A later sign-off of a metal-only change can except them from its ``[frozen]`` table with the single pattern ``spare_*``. A spare flip-flop is rising-edge, without scan or reset: a falling-edge register takes a spare inverter on its clock, and a register added this way stays outside the scan chains. The groups' places are in the hand-off DEF and netlist, and ``make check-floorplan`` checks the ties, names, domains, area and scan of every spare.

Views
=====

``make views`` writes the hand-off views of a routed layout into ``build/pme_top/views``, and ``make views-check`` compares them with each other and with the netlist.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - layout
     - ``pme_top.gds``
     - the routed GDS
   * - abstract
     - ``pme_top.lef``
     - outline, pins on M5, supply straps on M9
   * - netlist
     - ``pme_top.v``
     - the routed netlist, flat
   * - parasitics
     - ``pme_top_SS.spef``, ``pme_top_TT.spef``, ``pme_top_FF.spef``
     - one extraction, since the kit has one set of RC rules
   * - constraints
     - ``pme_top_func.sdc``, ``pme_top_shift.sdc``
     - flat, with the budgets tied to reference registers
   * - timing models
     - ``pme_top_MODE_CORNER.lib``
     - one for each mode and corner, each written in a session with that corner alone

The logs folder beside them holds each step's log, the clock arrival tables (``arrival_MODE_CORNER.tsv``) and, for each model, the input arcs that its session raised to the block's own timing (``arcs_MODE_CORNER.tsv``, see `Port arcs of the Liberty models`_).

Macros
------

The block holds ten macros from the kit's examples. Eight two-clock register files (``fakeregfile_128x64``) form the staging buffers, and two single-port memories (``fakeram7_128x64``) hold the descriptor queue. The kit gives them a typical timing view and no layout, and three things follow from that.

- The SS and FF models, and any flat timing of the top, take the macros' typical delays at every corner. The block's SDC derates the macros by 10 % instead of 5 % to cover part of the gap, and sign-off reports the paths that touch them as estimates.
- The macros' cells in ``pme_top.gds`` are empty, which ``make views-check`` notes. Sign-off's DRC and LVS took them as black boxes with their LEF pins, so the top's DRC and LVS must do the same. Real memories in their place need their own layout and views at every corner, and a new sign-off of the block.
- The block's power and IR-drop figures count the macros' power only as far as their Liberty views state it.

Known weaknesses of the views
-----------------------------

- The three SPEF files hold the same extraction, so the corners differ in their cells alone, with no spread in the wires.
- The macros are timed by their typical view at every corner (see Macros).
- The flat SDCs are written in a session with the SS libraries alone, so each budget's reference register is the one nearest the mean arrival at SS. How far it lies from the mean at TT and FF has not been measured.
- The views are made with the kit's register libraries as shipped. Sign-off reads copies in which the ``when`` condition of the clock gates' GCLK arcs is taken out, so its mean arrivals differ slightly from those in the table, by the amount given below it. Arrival sessions with sign-off's copies gave sign-off's own figures for ``scan_clk`` in shift at TT and FF on run final_pass.
- The reset pins have no arcs in the Liberty models, and many arcs ask more of the top than the block needs, by up to 17.5 ps at an input on run margin_pass (20 ps on run closure_pass). See `Port arcs of the Liberty models`_.
- There are models and SDCs for func and shift alone. Scan capture and the change between the modes have none.
- Sign-off's DRC deck ran on 45 of the die's 224 windows in run margin_pass (run 12, as in runs closure_pass and final_pass), so the GDS has not been through the deck in full.

Port arcs of the Liberty models
-------------------------------

Each Liberty model is written by the layout tool's ``write_timing_model`` in a session of its own for one mode and corner (``flow/views_timing.tcl``). The session reads the mode's flat SDC without its driving cells, because the writer would count the driving cell of a clock port into every arc, and then ``constraints/views_model.sdc``. An input gets a setup and a hold check against each clock that captures it. Each check is the data delay from the pin plus the register's own check, less that clock's latency from its pin, with the block's derates in it and without clock uncertainty, which the top adds itself. An output gets its early and late delay from the clock pin. Each clock pin gets its earliest and latest insertion delay, a minimum width for each level of the clock and a minimum period. The output and insertion delays are written without derates, so the top's own 5 % derates (``set_timing_derate -early 0.95 -late 1.05``, as in the flat SDC) must reach the block's cell, and they bring the delays to the block's figures. The checks must not be derated again (no ``-cell_check``).

The reset pins (``core_rst_n``, ``ft_rst_n``, ``st_rst_n``) have no arcs. They are asserted asynchronously and released through the block's synchronizers, and the flat SDCs bound each of them by 1.0 ns from its pin with the clock trees left out, which no Liberty arc can carry. This holds for the path from ``core_rst_n`` to ``host_req_ready`` and ``remap_valid`` of release 1.2 too: the models show no arc for it, and the timer traces it only through the synchronizer's clear arc, which it leaves out unless asked (``sta_preset_clear_arcs_enabled``). The block's own ``make reset-path`` times it with that arc traced. The models' SDC makes them false paths, and the top keeps the bound of the flat SDC instead. ``make views-check`` accepts a port without arcs where the flat SDC bounds it from the pin alone, and fails where such a port has an arc (case ``reset_arc`` of ``make views-check-case``).

Corrections in the model session
""""""""""""""""""""""""""""""""

The models of release 1.0 asked less setup than the block needs at seven inputs, by up to 4.2 ps at SS in func and 6.9 ps in shift, and the first models of run 12's layout asked 1.2 to 1.8 ps less hold at two scan inputs at SS. There were three causes, and all are mended after the models are written: a session of sign-off's timer (OpenSTA) for each mode and corner, run side by side, times every input of the model again and raises the tables that ask less (``flow/views_raise.tcl`` and ``flow/views_arcs.tcl``).

The writer leaves out every path that passes from one output of a cell to another. The kit's full adder (``FAx1``) has such an arc from ``CON`` to ``SN``, and the worst setup path of ``host_req_valid``, ``host_req_opcode[1]``, ``ft_cmd_ready`` and ``st_cmd_ready`` runs through it. The session has no driving cells and no input transitions, so every pin has the slew of the tables' first point. There the layout tool's own timer gave the writer's entry to within 0.02 ps on 2,396 of the 2,400 input tables of func SS (run 8), and 6.2 to 7.2 ps more on the other four. For ``host_req_valid`` rising, for example, the timer gives 167.80 ps through the adder's ``CON`` to ``SN`` and 161.37 ps on the worst path that avoids it, which is the table's entry.

The writer's timer is not sign-off's. On run 12's layout the two agree on the data path of ``scan_in[12]`` to its first register, a falling-edge register of the ft clock, but not on its clock: at the ft clock mux (an ``OA222x2``) the falling output slew is 16.6 ps in the layout tool and 22.2 ps in OpenSTA, so the next buffer is 1.6 ps slower in OpenSTA, and the hold check 1.5 ps larger (123.41 ps against the table's 121.85 at the first point). Until release 1.1 the raising session used the layout tool's timer, which agreed with the writer, so ``make model-arcs`` on run 12's first models failed four hold arcs (``scan_in[12]`` and ``scan_in[13]`` falling, at SS in func and shift, 1.19 to 1.81 ps less than the block needs). The raising session now uses OpenSTA with the register libraries read as sign-off reads them, the same timer and libraries as the comparison below. Ports held by case analysis (``scan_clk``, ``scan_en`` and ``scan_mode`` in func, the functional clocks, ``scan_en`` and ``scan_mode`` in shift) have no paths and are left out, as in the comparison; with them, the sessions in shift had not ended after 90 minutes. On run 12's layout the sessions raised 509 to 1,187 of each model's 2,400 input tables, nearly all by less than 0.2 ps, and 2 to 12 tables a model by 1 ps or more, at most 4.32 ps (``host_req_opcode[1]`` rising, hold at func SS, through the adder). Each model's list is ``logs/arcs_MODE_CORNER.tsv`` of ``make views``.

A top reads the tables by linear interpolation between the writer's slews (0, 5, 10, 20, 40, 80 and 160 ps and the pin's limit), and a setup check bends above that line where the slew of the first cell crosses one of the kit's own table points. ``scan_in[0]``, ``scan_in[1]``, ``scan_in[3]`` and ``scan_in[4]`` see 97 to 110 ps from the SDC's driving cell at SS. At the writer's slews OpenSTA's check on ``scan_in[0]`` lies within 0.4 ps of the table, but at 97 ps it is 15.84 ps, 1.2 ps above the straight line between its own values at 80 and 160 ps. The session raises every setup entry at 80 and 160 ps by 2.5 ps. ``scripts/slew_bend.tcl`` times the checks of 23 inputs (the 16 scan inputs and seven heavily loaded or adder-fed data inputs) at 21 slews from 0 to 280 ps, and ``scripts/slew_bend.py`` gives how far each lies above the line between its own values at the writer's slews. On run 12's layout in func, the largest gaps were these (280 ps stands in for the pin's limit of about 287 ps):

.. list-table::
   :header-rows: 1

   * - Check and corner
     - 10 and 20 ps
     - 20 and 40 ps
     - 40 and 80 ps
     - 80 and 160 ps
     - 160 and 280 ps
   * - setup, SS
     - 0.12 ps
     - 0.63 ps
     - 0.94 ps
     - 1.79 ps
     - 0.80 ps
   * - setup, TT
     - 0.14 ps
     - 0.47 ps
     - 0.87 ps
     - 1.68 ps
     - 0.34 ps
   * - setup, FF
     - 0.20 ps
     - 0.37 ps
     - 0.95 ps
     - 1.30 ps
     - 0.34 ps
   * - hold, SS
     - 0.07 ps
     - 0.17 ps
     - 0.12 ps
     - 0.00 ps
     - 0.06 ps
   * - hold, TT
     - 0.04 ps
     - 0.09 ps
     - 0.06 ps
     - 0.01 ps
     - 0.03 ps
   * - hold, FF
     - 0.07 ps
     - 0.02 ps
     - 0.04 ps
     - 0.01 ps
     - 0.02 ps

With the 2.5 ps at 80 and 160 ps, the setup gaps from 40 ps up lie under the line, and those below 40 ps within the comparison's tolerance of 1 ps. Hold checks bend by 0.17 ps at most, so hold tables get no such margin. The sessions in shift mode were stopped unfinished: with the kit's register libraries as shipped, OpenSTA had not timed the first slew after 20 minutes.

The other suspects were ruled out. The driving cells were already out of the model session. The writer reads no slews from the SDC, since a model written with every input's slew from the hand-off SDC as ``set_input_transition`` had the same 5,433 arcs to the last digit. On the path of ``host_req_valid`` the writer's capture latency at SS lies within 0.4 ps of OpenSTA's.

Comparison with the block's timing
""""""""""""""""""""""""""""""""""

``make model-arcs`` (``scripts/model_arcs.py``) compares every port arc of the six models with OpenSTA's timing of the routed layout through the views' SPEF and flat SDC, one mode and corner to a session, with the register libraries read as sign-off reads them. It reads each table at the slews that the SDC's driving cells give at the pins and at the 5 fF load, and puts the 5 % derates on the output and insertion delays. The clock pins are compared with figures of a session of their own.

- The insertion delays against the earliest and latest arrival of each port edge at the clock pins of the registers and memories.
- The pulse widths against the width that each level needs at the port, so that every register, latch and clock gate gets the width of its own Liberty check. Both edges of a pulse pass the same tree, so each width at a pin is taken from two early or two late arrivals, as pessimism removal does. OpenSTA itself reports no width checks on this block.
- The minimum period against OpenSTA's minimum period of the paths between registers, and the specified period of the clock (the model's must not be longer).

An arc agrees within 1 ps or 1 %, whichever is larger. An arc that asks more of the top than the block needs is listed (``MORE``), and one that asks less, or lacks a figure, fails. The check exits 1 on any failure. ``make model-arcs-case`` lowers one setup arc and raises the earliest insertion of ``core_clk`` in copies of the func SS model, and each must be reported.

Results on run run_23
---------------------

``make views`` on release 1.5's routed layout (run 23's, DEF sha256 9b8bc65e914a, the layout of run 21 byte for byte) took 11 minutes, and ``make views-check`` passed all 19 checks. ``make model-arcs`` on these models passes. It compared 32,628 arcs, and none asks less than the block needs, output and clock arcs included; 10,652 ask more. It took 10 minutes with three sessions side by side.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Agree
     - Ask more
     - Largest excess
   * - func SS
     - 4,216
     - 1,229
     - +50.47 ps, ``core_clk`` pulse width high
   * - func TT
     - 4,013
     - 1,432
     - +39.24 ps, ``core_clk`` pulse width high
   * - func FF
     - 3,518
     - 1,927
     - +33.44 ps, ``st_clk`` minimum period
   * - shift SS
     - 3,774
     - 1,657
     - +122.11 ps, ``scan_clk`` minimum period
   * - shift TT
     - 3,360
     - 2,071
     - +230.27 ps, ``scan_clk`` minimum period
   * - shift FF
     - 3,095
     - 2,336
     - +306.04 ps, ``scan_clk`` minimum period

Release 1.3's models asked less than the block needs at seven arcs: the fast tier's two valid outputs in shift, by up to 7.1 ps at their earliest, and the slow tree's latest falling insertion at one macro, by 3.0 ps. Both output paths ran through the hold cells that release 1.3's flow placed at the tier outputs for its scan hold budget, where the writer's timer and OpenSTA disagreed. Release 1.4's flow asks that budget close to sign-off's, and on its layout and on release 1.5's the same arcs agree or ask more. We did not trace which change of the layout mended each of the seven. A top needs no margin beyond the models.

Results on run eco_reset_outputs
""""""""""""""""""""""""""""""""

``make model-arcs`` on the models of release 1.2, made by ``make views`` from the changed layout (DEF sha256 c896c6e3af59, the layout of run 15), passes. It compared 32,628 arcs, and none asks less than the block needs; 9,556 ask more, the inputs by up to 17.5 ps, as in release 1.1. The counts per mode and corner are those of the table below but for shift FF, where 2,913 arcs agree and 2,518 ask more. ``make views-check`` passed all 19 checks on the same views. The models give ``host_req_ready`` and ``remap_valid`` their clocked arcs from ``core_clk`` and no arc from ``core_rst_n`` (see Known weaknesses of the views).

Results on run margin_pass
""""""""""""""""""""""""""

``make model-arcs`` on the models of release 1.1, from the routed layout of run 12 (DEF sha256 f0d01500c500, which runs 13 and 14 rebuilt byte for byte), passes. It compared 32,628 arcs, and none asks less than the block needs; 9,557 ask more, the inputs by up to 17.5 ps and the clock pins' period and pulse arcs by more. The models of commit 1e17683 on the same layout had failed four hold arcs (see Corrections in the model session).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Agree
     - Ask more
     - Ask less
   * - func SS
     - 4,223
     - 1,222
     - 0
   * - func TT
     - 4,227
     - 1,218
     - 0
   * - func FF
     - 4,050
     - 1,395
     - 0
   * - shift SS
     - 4,211
     - 1,220
     - 0
   * - shift TT
     - 3,448
     - 1,983
     - 0
   * - shift FF
     - 2,912
     - 2,519
     - 0

Results on run closure_pass
"""""""""""""""""""""""""""

``make model-arcs`` on the models of the routed layout of run closure_pass (run 8, DEF sha256 9ba243eb41e0) passes. It compared 32,628 arcs, and none asks less than the block needs.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Agree
     - Ask more
     - Ask less
   * - func SS
     - 4,213
     - 1,232
     - 0
   * - func TT
     - 4,223
     - 1,222
     - 0
   * - func FF
     - 3,970
     - 1,475
     - 0
   * - shift SS
     - 4,196
     - 1,235
     - 0
   * - shift TT
     - 4,202
     - 1,229
     - 0
   * - shift FF
     - 3,525
     - 1,906
     - 0

The models of release 1.0 failed on 59 arcs of the same layout. 36 were setup arcs of the reset pins, where the block has only the bound, and 23 were setup arcs that asked less than the block needs. The table gives those inputs before and after, as the model's figure less the block's in ps.

.. list-table::
   :header-rows: 1

   * - Input
     - func SS / TT / FF before
     - func SS / TT / FF after
     - shift SS / TT / FF before
     - shift SS / TT / FF after
   * - ``host_req_valid`` rising
     - -3.8 / -2.8 / -1.8
     - +2.6 / +1.7 / +1.4
     - -3.8 / -2.8 / -1.9
     - +2.6 / +1.7 / +1.3
   * - ``host_req_opcode[1]`` falling
     - -4.0 / -2.7 / -1.9
     - +2.5 / +1.8 / +1.3
     - -3.9 / -2.7 / -2.0
     - +2.5 / +1.8 / +1.3
   * - ``st_cmd_ready`` falling
     - -4.2 / -2.0 / +2.1
     - +3.0 / +2.1 / +2.1
     - -6.9 / -2.1 / +2.0
     - +2.8 / +2.0 / +2.0
   * - ``ft_cmd_ready`` falling
     - -2.0 / +0.3 / +0.1
     - +4.2 / +2.8 / +0.1
     - -2.5 / 0.0 / +0.1
     - +3.7 / +2.5 / +0.1
   * - ``scan_in[0]``, ``[1]``, ``[3]``, ``[4]`` rising
     - down to -1.5 / -0.4 / -0.1
     - +1.0 to +1.7 / +1.2 to +1.7 / +0.1 to +0.4
     - down to -1.5 / -0.3 / -0.1
     - +1.0 to +1.7 / +1.2 to +1.7 / +0.1 to +0.4

The ``ft_cmd_ready`` falling arc was within the 1 % tolerance before, but its table was raised as well.

Every difference that remains asks more of the top. Most of it comes from the layout tool's timer, which takes the inputs of a gate that carry one signal as switching together, where OpenSTA takes them one by one. Each clock mux takes its clock on two inputs, and there the late clock edge comes 3.2 ps later at SS in the layout tool's timer than with the inputs taken one by one. Models written with the inputs taken one by one ask more on only 15 arcs at func SS (see below).

.. list-table::
   :header-rows: 1

   * - Arcs
     - func SS / TT / FF
     - shift SS / TT / FF
     - Cause
   * - hold at rising-edge registers, 1,188 arcs of ``ft_rd_data``, ``st_rd_data``, ``host_req_addr``, ``host_req_tag``, ``host_req_opcode`` and ``scan_in``
     - +2.4 to +18.6 / +2.0 to +12.9 / +1.9 to +9.9
     - +2.7 to +20.2 / +2.5 to +14.0 / +2.2 to +10.7
     - inputs switching together
   * - setup at falling-edge registers, 12 arcs of ``scan_in[8]``, ``[9]``, ``[10]``, ``[12]``, ``[13]`` and ``[14]``
     - +11.4 to +17.9 / +7.5 to +10.6 / +6.3 to +8.5
     - +12.5 to +19.8 / +8.1 to +12.0 / +7.4 to +10.4
     - inputs switching together
   * - setup at rising-edge registers, 10 to 23 arcs
     - +1.0 to +4.2 / +1.1 to +2.8 / +1.0 to +2.1
     - +1.0 to +3.7 / +1.1 to +2.7 / +1.0 to +2.1
     - the raised arcs, timed by the layout tool's timer, and the margin at 80 and 160 ps
   * - late clock-to-output
     - none / none / +2.0 to +2.2 (252 arcs of ``st_wr_data``)
     - +4.9 to +5.1 / +3.6 to +3.7 / +2.8 to +3.4 (8, 12 and 692 arcs)
     - inputs switching together, at the clock muxes
   * - latest insertion, rising edge
     - +2.6 to +2.7 / +2.1 to +2.2 / +1.9 to +2.1
     - within tolerance
     - inputs switching together, at the clock muxes
   * - earliest insertion, falling edge
     - 11.5 to 15.6 / 7.9 to 9.6 / 6.4 to 8.5 ps earlier
     - 17.5 / 11.0 / 10.4 ps earlier
     - not traced
   * - minimum pulse width, high and low
     - +30.0 to +54.7 / +22.1 to +41.8 / +13.2 to +32.7
     - +43.2 to +61.3 / +32.6 to +42.5 / +22.6 to +29.3
     - the writer's widths, against a figure with pessimism removal
   * - minimum period
     - within tolerance, but ``st_clk`` at FF +80.6
     - +213.6 / +259.2 / +367.6
     - the layout tool's timer, whose own minimum period for ``scan_clk`` at SS is 1,706 ps against OpenSTA's 1,493 ps

Without pessimism removal the block's figure for a pulse width would be 30 to 40 ps higher, and at func SS the models' low pulse would then be 1.2 to 1.3 ps short of it. The widths are near 110 ps at SS and the specified clocks give 500 ps or more, so this decides nothing for the top.

Models written with the layout tool's timer taking each input alone (a command of the layout tool, so it would belong with the tools) agreed on 5,373 of the 5,445 arcs at func SS and asked more on 15. They left 57 setup arcs 1.0 to 1.2 ps short, though (73 over the six models), so that setting would need a setup margin of its own, and it is not in the flow.

On this layout a top that times the block with the models gets every setup and hold arc at least as large as the block needs, within the comparison's tolerance, and needs no margin of its own at the pins. Where the top is short of hold margin at an input, flat timing of that path from the views' netlist, SPEF and flat SDC tells whether the delay it would add is needed, since the models ask up to 20 ps more. On release 1.3's layout seven arcs asked less than the block needs, and on release 1.4's and release 1.5's none does (Results on run run_23).
