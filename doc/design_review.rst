=============
Design review
=============

The plan was reviewed before design work, and again later from the requirements and the plan alone, by working concrete cases through it. Each row below is a case that broke the plan as it then stood, the fix that went into the specification, and the test or run that would have failed on the old plan. Bench runs are named by their plusargs (``test=...``). Model checks are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Reads of a hot line are held while line 63 is in transit. It commits, the remap update is taken a cycle later and the entry is freed. The replays then miss, go to the old slow page, which now holds the cold data, and held writes overwrite it. A freed entry reused at once also gives a request in C3 another swap's bits.
     - high
     - The DONE update waits until all lines are committed and no held request refers to the entry. Later requests ignore the entry, and it is freed only when the requests taken up to the handshake have passed the match and no held request refers to it. Held requests keep their entry.
     - pipeline model (retirement); ``test=directed`` (held requests on line 63 with ``remap_ready`` high); RTL assertion that no request is routed by a freed entry; fault ``tests/faults/done_ignores_held.patch``
   * - 2
     - The fast FIFO has one free slot and ``ft_cmd_ready`` is low. A fast host read is taken, a sequencer command takes the slot a cycle later, and the host read waits past five cycles or is lost.
     - high
     - ``host_req_ready`` reserves room in both FIFOs and the held-request queue for every request in C1 to C3, the one offered and the engine commands in C3 and C4. An engine command uses only a slot beyond that reservation.
     - pipeline model; ``test=backpressure``; the five-cycle RTL assertion; fault ``tests/faults/engine_takes_reserved_slot.patch``
   * - 3
     - Host traffic of one fast request per core cycle exceeds what the fast tier drains, every freed slot is promised to the host, and the swap never progresses.
     - high
     - A sequencer refused a slot holds ``host_req_ready`` low from the next cycle until it gets one. The pipeline model shows that, with the hold acting in the cycle of the refusal, the sequencer misses at most four slots in a row (one in five, not the plan's one in four); acting from the register, for timing, can add one more.
     - pipeline model (slot bound); ``test=scan`` with a request every cycle to each tier during a swap in scan capture, with a bound of 450 cycles on its completion; fault ``tests/faults/host_ignores_starved_sequencer.patch``
   * - 4
     - With slow reads late, the slow write of a line of the second of two back-to-back swaps enters the slow FIFO before the slow read of the same line, so the read returns the cold data and the hot line is lost.
     - high
     - Writes are issued by the tier side, and a line is written only after its own tier's read of that line has left the FIFO.
     - message model; ``test=random`` with unequal random tier latencies over back-to-back swaps; RTL assertion in the tier port; fault ``tests/faults/write_before_own_read.patch``
   * - 5
     - Write A to line L is held, L commits and A leaves the queue, while read B to L in C2 finds no held request and reaches the FIFO a cycle ahead of A. B returns data from before A.
     - high
     - A released request stays visible to the C2 compare until it has passed C1. Younger requests then follow it in pipeline order.
     - pipeline model (replay release); ``test=directed``; fault ``tests/faults/replay_hidden_in_c1.patch``
   * - 6
     - After the last slow read beat, the landed count went to core, through C3 and C4 and the FIFO, and back as a commit: about 138 slow cycles against a limit of 136.
     - medium
     - Writes start at the tier side as lines land, with no round trip through core.
     - ``test=workload``, ``FIGURE swap_st_cycles``
   * - 7
     - A slow reset clears the slow-to-fast buffer but not the core-to-fast FIFO, so a fast write waits for data that never comes. A core reset leaves landed lines in a staging buffer that the next swap takes as its own.
     - high
     - Every reset aborts all live swaps through a four-phase handshake that clears the staging buffers with their synchronized pointer copies, the write engines and counts, drops engine commands of the old epoch and discards owed read returns.
     - ``test=reset_core``, ``test=reset_ft``, ``test=reset_st``, each followed by a swap whose data is checked; fault ``tests/faults/abort_keeps_outgoing_lines.patch``
   * - 8
     - A line's two writes commit apart, so some lines have one copy only, in a staging buffer. A fast reset clears it, and a single line count can't describe those lines.
     - high
     - A tier reset is taken as the reset of its controller. An aborted swap reports ``remap_lines`` (committed) and ``remap_started`` (read issued); lines between are undefined and later lines keep their data.
     - ``test=reset_ft``, ``test=reset_st`` check the abort report and the untouched lines; fault ``tests/faults/abort_reports_one_count.patch``
   * - 9
     - The fast reset reaches core a few core edges late, and requests taken meanwhile meet a FIFO being cleared and are lost.
     - high
     - The command FIFOs keep their core side and host commands through a tier reset, and ready follows FIFO space.
     - ``test=reset_ft``, ``test=reset_st`` with a request in every cycle around the reset; fault ``tests/faults/tier_reset_clears_fifo.patch``
   * - 10
     - C3 held the 64-to-1 line select as well as the combine, the decision and the arbitration: 1,085 ps of logic against about 920 ps.
     - high
     - Each entry selects its own line bits in C2, beside the compare, and C3 combines them by the hit vector with a bypass for same-cycle updates.
     - placed timing at SS (runs/); the bypass in the pipeline model
   * - 11
     - With ``scan_en`` held at 1, the timer passes no edge through the clock gates, so the flow leaves the gated flops untimed in shift while sign-off times them.
     - high
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free; only the sign-off mode files hold them.
     - sign-off hold in ``shift`` at FF
   * - 12
     - A scan clock pin at the north-east end gives a trunk of 274 um to the far clock mux, about 490 ps of insertion in shift.
     - medium
     - ``scan_clk`` enters beside ``core_clk`` at the north centre, and each functional tree is budgeted at 250 ps at SS.
     - own insertion and skew report in both modes
   * - 13
     - The fast tier is reset while the slow controller has taken a write command and its low beat, with ``st_wr_ready`` low. The abort clears the write engine, the high beat is never sent, and every later engine write is off by one beat.
     - high
     - A tier port that is not in reset completes the command it has offered and both beats of every write whose command was taken before it acknowledges an abort or stops for a core reset.
     - ``test=reset_ft`` and ``test=reset_core`` with ``wr_ready`` low at the reset, followed by a checked swap; fault ``tests/faults/abort_drops_owed_beat.patch``
   * - 14
     - A held write to a committed line is released after an abort and sent to the old location, which by then holds the other page's data.
     - high
     - Held requests of an aborted swap are routed by their line's committed bit.
     - message model (abort); ``test=reset_ft``; fault ``tests/faults/abort_forgets_commits.patch``
   * - 15
     - A core reset clears the FIFO write pointer while the tier side has not yet seen the reset state, so it issues a stale command from the FIFO. Zero-delay simulation does not show it.
     - high
     - The core reset state crosses first, and the write pointers are cleared six core cycles later. Each tier side likewise clears what crosses out of it six of its cycles after its own reset.
     - the reset lag bench (``test=reset_lag`` and ``test=reset_core`` with the core reset reaching each tier side three of its cycles late); the ordering argument in the plan (Clocks and resets); fault ``tests/faults/core_reset_clears_pointers_at_once.patch``
   * - 16
     - One request every few cycles to a committed line keeps a held request in flight, so the DONE update never rises.
     - medium
     - A released request is visible only while in C1 (row 5). The pipeline model then bounds the delay of the update at 18 cycles after the last commit with queues of 16; the bench measured 176 core cycles from the start of a stream to the update.
     - pipeline model (stream variants); ``test=directed``
   * - 17
     - Hold repair on the 584 functional inputs, with a minimum input delay of 0 ns counted from the clock pin, would take about 7 % of the cell area.
     - low
     - None in the design. Port budgets count from the mean clock arrival at the port registers, so an input needs only hold time, skew and uncertainty, not the insertion delay. The first routed run had 6,036 hold buffers in all, 6.6 % of the cell area, and the final run 4,234, 4.37 %, under the 8 % limit.
     - hold-buffer share on the routed database (``make cell-shares`` on runs ``first_pass`` and ``final_pass``)
   * - 18
     - A push into a full descriptor queue had no defined outcome, and there is no read path to see it.
     - medium
     - The push is dropped and reported with status DROPPED. A user who keeps at most 128 descriptors awaiting their update never loses one.
     - ``test=directed``

Faults
======

Eleven rows are also planted as faults for the sign-off command's faults check (``[[fault]]`` in ``signoff/pme_top.toml``). Each patch in ``tests/faults/`` puts back the old plan's behaviour in the RTL, and the bench must fail on it. All eleven were caught when they were written, and the table below gives the run that catches each first. From release 1.3 two more faults stand in the same configuration for row 33, each leaving one of the gated outputs (``host_req_ready``, ``remap_valid``) ungated in ``rtl/pme_top.sv``, and ``test=reset_outputs`` must fail on each; both were caught in run 17.

Rows 3 and 15 had no fault at first, because a faithful patch passed the whole bench.

- Row 3. Without the hold of ``host_req_ready`` after a refused slot, the saturating-traffic swaps of ``test=random`` still reported after 256 to 263 core cycles (242 to 250 with it, bound 1,500). With the functional clocks the fast tier takes at most 0.8 commands a core cycle, so a request every cycle fills its FIFO and ``host_req_ready`` must fall. The ready register keeps a slot for the request in C3 or the sequencer's command, so once the pipeline has emptied the sequencer takes every slot that frees, and the host waits instead. A probe that counted refused slots (not part of the bench) saw at most 18 missed slots in a row in these runs without the hold and 5 with it. The sequencer is starved when its tier takes commands as fast as the host sends them, which the bench gets in scan capture, where one clock runs all three domains. ``test=scan`` now runs a swap under a request every cycle to each tier there. Without the hold neither swap is reported while the stream lasts (950 cycles), and with it both report after 178 cycles, against a bound of 450.
- Row 15. In zero-delay simulation the core reset reaches the core side and the tier sides in the same instant, so a core reset that clears the FIFO write pointers at once passes ``pme_tb``. The reset lag bench (Testbench, Reset lag bench) holds each tier side's copy of the core reset inactive for three of its cycles after the pin falls, and it fails on the fault while the design passes. Its lags are larger than the 1.0 ns that the constraints allow from the reset pin to the synchronizers, so it shows the margin of the reset order rather than a case that the layout can produce. In a sweep of the lag from 0 to 7 tier cycles, the design passed with up to five, and the fault's ``reset_lag`` runs failed from two. The bench reaches inside the design, which sign-off's own bench may not do, so the fault names it as its command.

Row 5's fault is caught only by ``test=entries``, not by ``test=directed`` that the row names. Rows 1, 2, 4 and 13 are caught first by RTL assertions; with every assertion removed, the testbench's own checks still caught all four (row 1's first catch is ``reported_entry_free_of_holds``, not the freed-entry assertion the row names).

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - First caught by
   * - 1
     - ``done_ignores_held``
     - every run, assertion ``reported_entry_free_of_holds``
   * - 2
     - ``engine_takes_reserved_slot``
     - workload, random, entries: assertion ``ready_slot_exists``
   * - 3
     - ``host_ignores_starved_sequencer``
     - scan: the swap under a request every cycle to ft not reported within the bound
   * - 4
     - ``write_before_own_read``
     - eight runs: a write launched before its own read left the FIFO
   * - 5
     - ``replay_hidden_in_c1``
     - entries: a request left after a younger one to the same line
   * - 7
     - ``abort_keeps_outgoing_lines``
     - reset_core, reset_ft, reset_st, entries: wrong engine write data
   * - 8
     - ``abort_reports_one_count``
     - reset_ft, reset_st, entries: engine reads left after the report
   * - 9
     - ``tier_reset_clears_fifo``
     - reset_ft, reset_st, entries: host requests never drain
   * - 13
     - ``abort_drops_owed_beat``
     - reset_core, reset_ft, reset_st: abort cleared with a write unfinished
   * - 14
     - ``abort_forgets_commits``
     - reset_ft, reset_st, entries: a request sent to the old location
   * - 15
     - ``core_reset_clears_pointers_at_once``
     - reset lag bench, all three runs: old host commands offered after a core reset (reset_lag on both tiers), an engine read out of order (reset_core on st)

Release 1.1 review
==================

Release 1.1 changed the plan's Clocks and resets (the scan clock's trunk built after the tree builder, the skew aims and the clock step after routing), Floorplan with Routing across the macro row and Channels, Spare cells, and Power (the new supply grid). These sections were worked through against the customer's requirements using the margin_pass record, the rows above, the constraints and the scripts ``flow/config.mk``, ``flow/grt_reserve.tcl``, ``flow/keepouts.tcl``, ``flow/spares.tcl``, ``flow/cts_ports.tcl``, ``flow/cts_repair.tcl``, ``flow/clock_eco.tcl``, ``flow/pdn.tcl`` and ``scripts/check_floorplan.tcl``. Figures marked X1 come from the routed layout of margin trial X1, which ran the release scripts with one difference, the setup repair margin. The floorplan and cell-share scripts were run on that layout, and its clock-tree and sign-off IR reports were read. W1 is a trial of the same standard-cell grid with release 1.0's macro stacks. The record does not hold it, and its sign-off DRC was read while still running. IR_FIGURES, CHANNEL_FIGURES and SPREAD_FIGURE are taken as unknown. These were checked and showed no fault. X1 has no signal wire on M8 or M9, its chains each stay within one tree, and the spare flip-flops add no unconstrained endpoint under the flow's constraints. W1's placed netlist with the spares passed equivalence. The release run itself, sign-off's crossing, clocks and constrained checks with the spares in place, and the integration notes were not checked.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - 19
     - The new grid puts part of the supply on M5, a signal layer in the requirements' layer split. X1 has 68 such straps of 0.12 um, up to 66.6 um long. The floorplan check allows supply shapes only as M1 and M2 rails and M8 and M9 straps, and the bad input for that target is a VDD strap on M5. Run on X1's layout, the supply_layers target fails on the 68 straps, so CI fails on the released grid. The plan also contradicts itself, because Floorplan says M8 and M9 carry the supply grid while Power puts straps on M5.
     - high
     - Fixed. The supply straps on M5 were taken out: the grid keeps release 1.0's rails and M9 straps and narrows only the stacks' M6 pads (Power). The floorplan check's supply_layers target passes on trial Z2's placement and on run 10's.
     - ``make check-floorplan`` (supply_layers)
   * - 20
     - The M5-to-M8 stacks of the standard-cell grid use generated M7-to-M8 vias whose definition gives the M7 pad no enclosure of the cuts. W1 has the same standard-cell grid. The first 19 windows of its sign-off DRC hold 13 V7.M7.EN.1 markers at the M8 straps (y 35.4 and 53.6 um) and 4 M8.W.2 markers on the small M8 pads of the macro stacks. Trial R2's sign-off DRC failed on V7.M7.EN.1, a rule that stock blocks do not break, and release 1.0 had no deck error. The plan adopts the grid without a DRC result.
     - high
     - Fixed with row 19. No stack keeps a minimum-width pad on M7 or M8 any more, only on M6, and run 10's DRC found no rule beyond a stock block's.
     - sign-off ``drc`` check, run 10
   * - 21
     - Routing across the macro row says the supply straps no longer cut M6, but the macro stacks still do. The macros' M4 bars repeat every 0.768 um, and each one is stacked to M9 with an M6 pad 1.6 um long and one track wide. X1 has 704 such pads over the staging macros, on 88 of the 525 M6 tracks, and the M5-to-M8 stacks in the channels add 104 pads on 13 more tracks. That leaves at most 424 tracks for a wire to run straight across the row before any reserve, against about 512 staging nets. Over the whole core the stacks leave 1,638 M6 pads, although ``flow/pdn.tcl`` calls them few.
     - medium
     - Plan corrected. Routing across the macro row now says that each stack keeps one M6 track, not that the straps leave M6 free.
     - run 10's global routing (``runs/margin_pass.rst``)
   * - 22
     - ``flow/grt_reserve.tcl`` cuts the global-routing reserve of M6 and M7 from a quarter to a tenth over the whole die, not only over the row. Across the strip's middle, that change alone adds about 157 M6 tracks (15 % of 1,046) to what global routing counts, against the plan's 1,600 or so crossing nets. No trial of the released grid is given at the platform's reserve, so the fall from 2,599 to 89 tracks of overflow mixes a real gain with a change of measure. The stated reason, that wires on M6 and M7 only pass through, leaves out two things. Detailed routing has to jog around the supply stacks' 1,638 M6 pads and their M7 pads, and the channels escape their pins on M7. X1 routed with no marker, but global routing no longer shows how close a later placement comes to markers.
     - medium
     - The record now gives the released grid at the platform's quarter as well (trial Z3, 1,643 tracks against run 8's 2,599), beside the figure at a tenth. The overflow that remains at a tenth is a missed target in the README.
     - sign-off ``routing`` and ``drc`` checks, run 10
   * - 23
     - ``flow/config.mk`` raises the hold repair margin from 10 to 16 ps. On X1's routed layout the cell-share script counts 7,810 hold buffers of 604.8 um2, 7.46 % of the standard-cell area (W1 6.87 %), against 4.37 % in release 1.0 and the specification's 8 %. Of these buffers, 4,274 drive a scan input, so shift hold accounts for most of the growth. X1 lacks the 40 ps setup margin that the release adds, and that margin can only add cells. The plan gives the hold-buffer share no budget.
     - medium
     - Open, within the limit. Run 10 has 7.56 % of the standard-cell area in hold buffers (7,895 cells). The plan gives no budget beyond the specification's 8 %.
     - ``make cell-shares`` (hold_buffers), run 10
   * - 24
     - Take a metal-only fix in the slow tier near the east end that needs a 2:1 select and a register. In X1 the four st groups east of the macro row sit in the bottom tile row (x 217.7, 234.8, 251.6 and 268.6 um, y about 10.5 um), and the groups above them are named core. One group gives the select and one DFFHQNx1 with an inverter for a true output, so a one-bit fix fits. The spare flop is rising-edge, though, with no scan and no reset. A register ahead of a staging macro input must be falling-edge (Clocks and resets), and no spare is. The new register would be on no chain, so the block stops being full scan, and the chain-cover check would not notice because it counts only scan flops. The register's D input would be timed in shift from logic that scan_en does not hold, and it would power up unknown unless a spare NAND or NOR adds the reset. With one flop per group and seven st groups, no fix of more than a few bits has enough flops nearby. The flop's D and clock can be cut free in metal, but they sit on the group's tie net, which is marked dont-touch with the gates, so the ECO script must first clear that mark.
     - medium
     - Open, written down in the plan's Spare cells section: a falling-edge register is a spare flop with a spare inverter on its clock, spare flops stay outside the chains, and an ECO that uses one clears the tie net's hold first.
     - open
   * - 25
     - At hand-off the spare cells serve no function (756 instances and 76.4 um2 in X1). The requirements ask that every cell serve the function and put logic added to reach a size out of scope. Their ECO is a script on the rebuilt database with any RTL change as a patch, not a metal-only change. The plan makes the case for spares, but it does not say why they are allowed under that rule.
     - low
     - The spares are a physical reserve for a later metal-only change and carry no logic. The RTL holds none, and the README counts them apart from the placed cells.
     - ``make check-floorplan`` (spare checks)
   * - 26
     - Hold in shift between trees. The trunk now drives the core mux directly and reaches each tier mux through a repeater about 135 um away. Each tier tree in shift therefore sits 44 to 49 ps over its functional insertion (X1: core 241.0 to 300.0 ps, ft 217.1 to 270.9 ps, st 237.5 to 299.6 ps), and the spread across the trees is 82.8 ps (W1 78.2 ps, release 1.0 99.6 ps). Sign-off's shift mode times all three trees as the single clock scan_clk. Hold between trees is safe only because no chain crosses a tree (in X1, 12, 2 and 2 chains with no lockup latch) and scan_en holds every functional D input. If the register counts move and a chain crosses trees, as the note in ``constraints/scan_ports_func.sdc`` warns, a lockup latch must cover about 80 ps plus the FF spread. If scan_clk is read as one domain, it misses the 80 ps skew limit.
     - medium
     - Open. The plan reads the 80 ps per tree and leaves the spread (76.2 ps in run 10 before the clock step) to hold timing.
     - sign-off hold in ``shift`` at every corner, and ``make clock-tree``, which reports the spread without judging it
   * - 27
     - Power says the 3 % is this block's own share and the top keeps its drop within the rest of its budget. The requirements share the 3 % limit out between the levels because their drops add, so the block gets part of the 3 %, not all of it, and the plan names no split. X1 drops 2.18 % on VDD and 2.31 % (16.2 mV) on VSS, which would leave the top 0.7 % of the limit. IR_FIGURES is still open.
     - medium
     - Open. The block is signed off against the specification's 3 %, and the integration notes give its drop and feed points so that the top can set the split.
     - sign-off ``ir`` check, run 10
   * - 28
     - Clocks and resets says every macro input is launched from a falling-edge register in the macro's own channel. The channels are now open and nothing fences these registers, and X1 has 45 of its 640 launching registers outside the channels (the 512 write-mask pins are tied). Their half-period setup paths then depend on where the placer puts them, and no check keeps the registers in their channels.
     - low
     - Plan corrected: the placer puts 518 of the 544 launch registers in their channels in run 10, and setup at SS holds for the rest.
     - sign-off ``slack`` (setup at SS), run 10
   * - 29
     - The escape figures in Channels are right as written (27.8 + 20.8 + 15.6 = 64.2 tracks per micron, 48 at a quarter reserve, 420 / 48 = 8.75 um), but they count every M3, M5 and M7 track in the channel as free. In X1 each staging channel carries four M5 straps, with M2-to-M5 stacks every 0.54 um (two M3 columns each) and M5-to-M8 stacks. M7 keeps a tenth in reserve, not a quarter, and the registers now placed in the channels use M3 for their own pins. The channels measure 15.20 to 15.25 um in X1, not 15.3 um. CHANNEL_FIGURES is open, so the real escape room has not been measured.
     - low
     - Plan corrected to about 15.2 um. The escape room with the cells now in the channels was not measured.
     - open
   * - 30
     - Several claims in the changed sections rest on runs that the record does not hold. Run 10, whose routing with no marker is the reason for the smaller reserve, is not in the runs table. The margin_pass record holds only global-routing overflow, not every tree before and after the clock step as Clocks and resets says. The 85 to 95 ps and about 45 ps of the scan trunk name no run. Release 1.0's global routing is given as 2,599 tracks of overflow, but the runs table gives 2,541 for runs 7 to 9 (2,599 comes from the trials' rerun of run 8's netlist). The evidence for opening the channels (trial E) was taken with signals on M8 and the buffers swapped, both rejected, and it gives no wire length.
     - low
     - The record now holds run 10 with every tree before and after the clock step, and the trunk delays name their trials.
     - ``runs/margin_pass.rst``
   * - 31
     - Floorplan gives a core of 272.1 x 68.0 um (18,510 um2) in a die of 274.3 x 70.2 um. The runs record and X1 both have a core of 272.052 x 66.960 um (18,217 um2) in a die of 274.212 x 71.280 um, and 272.1 x 68.0 comes to 18,503 um2 in any case.
     - low
     - Fixed in the plan.
     - ``make check-floorplan`` (aspect_ratio)
   * - 32
     - Row 12's fix budgets each functional tree at 250 ps at SS, which the plan no longer states. With about 45 ps of trunk in shift and the aim of 330 ps, a functional tier tree must now stay within about 285 ps, and no document gives that budget. ``flow/config.mk`` still says the derates spread a tree by some 45 ps, where the plan says 28 ps at 290 ps. It also says the global-routing reserve is smaller on M6 and M8 over the macros, while ``flow/grt_reserve.tcl`` lowers it on M6 and M7 everywhere.
     - low
     - Fixed. The plan gives each functional tree about 285 ps at SS, and the comments of ``flow/config.mk`` follow the release.
     - ``make clock-tree``, run 10

Release 1.2 review
==================

Release 1.2 gates ``host_req_ready`` and ``remap_valid`` with the core domain's synchronized reset, as a patch to ``pme_top`` and a metal-only change on release 1.1's routed layout (plan, Core reset at the outputs). The review read the interface document's Clocks and resets, Flow control, Remap update and Resets sections, the RTL patch, the plan's sections on resets, crossings and scan, ``eco/reset_outputs.tcl``, ``eco/reset_path.tcl``, ``constraints/resets.sdc``, the output budgets of ``constraints/host.sdc``, the rest of the RTL and the change's layout log. It ran the patched and the release 1.1 RTL in a bench of its own through the cases below, and the patched RTL once with a 505 ps delay on the gate. It did not run sign-off, the equivalence check, ``make reset-path``, a simulation with delays from the layout, or the project's bench. The cases worked through were the pin falling in the middle of a handshake on either port, a reset pulse shorter than a core cycle and one that rises at an edge, scan capture and shift, a tier reset alone, and the release as each domain sees it. In all of them the patched RTL did what the interface document asks, with no handshake at the port while the pin was low, and the faults below come from the time the new path takes on the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - 33
     - The pin can fall at any time. When it falls while either output is 1, the port changes in the middle of the cycle, some 0.5 ns later on the layout, and so near the end of the host's 400 ps output budget before the next edge. In release 1.1 both outputs changed only after a clock edge. The Liberty models make the reset pins false paths and the integration notes did not mention the path, so nothing at the top times it.
     - medium
     - The interface document now says that both outputs fall with the pin and are 0 at every core edge 1.0 ns or more after it. The integration notes give the path's figure, the window at the first edge, and how a top rules it out, and say that the models show no arc for it.
     - ``make reset-path`` (own check, bound and figure at SS), ``reset_outputs``
   * - 34
     - The same window seen from the specification: a pin that falls later than about 0.27 ns into a core cycle can leave the port at 1 at the next edge, and a handshake there is dropped with the reset, which is what release 1.1 did at every such edge. A bench of the review's own, with a 505 ps delay on the gate, showed a request taken at that edge and reaching no tier.
     - low
     - No RTL change closes it, because the assertion is asynchronous. The interface document and the integration notes now state the window. The bench checks the outputs at core edges in zero-delay simulation and can't show it.
     - interface document, Resets; ``make reset-path``
   * - 35
     - The figures of the plan leave out the changed wires. The change's log reported its clocked paths before the wires were extracted, and the 504.5 ps and 519.5 ps of the asynchronous path used release 1.1's parasitics. The rerouted QN net of the ready register also feeds the ready loop, once the tightest core path.
     - low
     - The change's script extracts the wires before it reports, and the plan and the record quote sign-off's timing and ``make reset-path`` on the changed layout's own parasitics.
     - sign-off ``slack`` on the changed layout, ``make reset-path``
   * - 36
     - Not caused by the change, and outside the interface document, which asks for 16 cycles: a core reset shorter than six core cycles never clears the command FIFOs' write pointers, while the tier sides clear their read pointers. The free-slot count then reads 25 of 16 and the FIFO assertions fire. Release 1.1's RTL does the same.
     - low
     - Listed in the integration notes (Clocks and resets). No change.
     - none, outside the specification

Release 1.3 review
==================

Release 1.3 lays out release 1.2's design again to win back hold, area and drop margin (plan, Scan, Power, Hold and area recovery, Reset paths). The review read the requirements and those sections, ``flow/scan_reorder.tcl``, ``flow/repair.tcl``, ``flow/hold_eco.tcl``, ``flow/pdn.tcl``, ``flow/pdn_crossing.tcl``, ``flow/reset_outputs.tcl``, ``flow/cts_repair.tcl``, ``flow/floorplan.tcl``, ``flow/config.mk``, ``scripts/reset_path.tcl``, the constraints and ``signoff/pme_top.toml``, and ran read-only timing sessions of its own, one thread each, on a copy of trial H's routed layout with the flow's parasitics. None of its figures is a sign-off figure. It ran no flow, no sign-off, no IR analysis and no gate-level simulation. In shift its sessions could not time the registers behind clock gates (the libraries of the measuring sessions pass those gates' clock on one edge), so it timed them in the functional mode only. The cases worked through were a leaf cluster split between two leaf buffers in one chain, a chain that changes domain, shift hold at FF with the spread across the three trees, a later metal-only change that needs hold delay, the drop with the new straps under the staging macros, and a tier reset falling in the middle of a command.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - 37
     - A tier reset in the middle of a command. The gated ``cmd_valid`` is also the tier port's own handshake, so the fall of ``ft_rst_n`` reaches the registers that survive a tier reset through it, at very different times: 275 to 482 ps at SS to ``u_ft_fifo.read_binary``, 281 to 525 ps to ``read_gray`` and 251 to 530 ps to ``u_ft_port.cmd_full``. If the next fast edge comes in that spread while a command is offered and ``ft_cmd_ready`` is 1, ``cmd_full`` can keep the command as withdrawn while the read pointer already pops the next one, which is then lost, or the pointer bits can disagree. The RTL has worked this way since release 1.0, and a zero-delay simulation can't show it.
     - high
     - Closed in release 1.4 (plan, Reset-domain crossings): the port takes its own reset at its own edge, two command slots with a Gray take pointer that is the only register to see the handshake as the reset falls, and the FIFOs' tier side and core's abort logic take each other's reset through a second pair of stages.
     - ``tb/tier_reset.sh`` (``test=tier_reset_edges`` with the step check; fault ``tests/faults/tier_port_release_1_3.patch``); ``make reset-sweep`` with the layout's delays, which fails on release 1.3's layout (``make reset-sweep-case``); ``make reset-crossings``
   * - 38
     - The interface document gave no window for the tier valid outputs after their reset pin falls. On trial H's layout ``ft_cmd_valid`` stayed 1 for 306 to 313 ps after ``ft_rst_n``, and a command taken in that window is dropped by the block.
     - medium
     - The interface document now states the window for the tier outputs as for the host outputs: each is 0 at every tier edge that comes its bound or more after its reset pin falls (400 ps for the fast tier, 300 ps for the slow tier).
     - ``make reset-path`` (own check of all six outputs)
   * - 39
     - ``constraints/scan_ports_func.sdc`` fixes the chains' clocks at 12 core, 2 fast and 2 slow, while the stitch derives them from the register counts. At 32 entries, which the requirements allow, core has at least 12,205 flops and would need 17 chains, so the stitch switches to mixed chains with lockup latches and the SDC names the wrong clock for most chain ends.
     - medium
     - Open, since the block is built at 16 entries. A change of ``SWAP_ENTRIES`` must regenerate that table; sign-off's crossing check would fail on a wrong one.
     - sign-off ``crossings`` (at a changed entry count)
   * - 40
     - The 54 spare groups hold no delay cell, while the flow's own hold repair now uses the kit's HB cells. A register added by a later metal-only change behind a port would need about 74 ps at FF, more than a group's buffers give.
     - medium
     - Closed in release 1.4: each group holds an HB1xp67 in place of its second x2 buffer (plan, Spare cells).
     - ``make check-floorplan`` (spare names, ties, outputs, scan and area)
   * - 41
     - The plan estimated about 500 hold buffers on scan links after the reorder. On trial H's layout 831 of 10,515 links within one leaf carry hold cells, about 1,340 cells on scan links in all. The reorder leaves one leaf change in a cluster split between two leaves and 26 more where a run's fixed end sits on a leaf visited before. No scan link was found below 12.9 ps at FF.
     - low
     - The plan now gives the measured figure. The hold share stays under the aim.
     - ``make cell-shares``, sign-off ``slack`` in both modes
   * - 42
     - No IR figure existed for the wider straps and the thinned crossing column together, and the plan said in one place that the worst drop stayed in the channels and in another that it moved to the macros' supply pins.
     - low
     - The plan gives the drop of the release run.
     - sign-off ``ir``, goal ``ir_drop_pct``

Shift hold at FF with the spread across the three trees showed no fault: every chain stays within one tree, the timed arrivals spread 161 to 225 ps across the trees, and the worst shift hold the review could time was 16.2 ps.

Release 1.4 review
==================

Release 1.4 makes each tier port take its own reset at its own clock edge, with two command slots whose take pointer is the only command register that sees the reset as it falls (plan, Reset-domain crossings, and the interface document's Resets). The review read the requirements, the interface document's Clocks and resets and Resets with the new table, the plan's Clocks and resets and Reset-domain crossings, the RTL change since release 1.3 (``rtl/tier_port.sv``, ``rtl/pme_top.sv``, ``rtl/cmd_fifo.sv``) together with the current ``cmd_fifo``, ``swap_sched``, ``reset_sync``, ``reset_delay``, ``sync_2ff`` and ``stage_buf``, ``constraints/reset_crossings.tsv``, the reset exceptions of the flow's SDC, ``scripts/reset_path.tcl``, the integration notes on resets and port budgets, and the testbench notes. It built the bench of the work tree with the committed RTL (commit 550711c) in Verilator on two threads, and ran the twelve sign-off runs, ``test=tier_reset_edges`` with seeds 1 to 6 and the step check, and the reset lag bench at lags of 0 to 6 tier cycles. It added bench tests of its own in a scratch copy: a controller stalled with an engine command in a port's second slot across a core reset or the other tier's reset, a fast-tier reset in each state of an abort, both tier resets together, core and fast-tier resets together, and the tier edges at which new commands appear after a core reset. The same runs were repeated on a scratch copy of the RTL with the changes of rows 43 and 44, and the reset lag bench on release 1.3's RTL. It ran the four-state check of ``tests/xprop`` on the committed RTL. It did not run synthesis, ``make reset-crossings``, ``make reset-path``, sign-off or any simulation with delays, and no release 1.4 layout exists yet, so every timing statement below rests on the RTL and on release 1.3's figures. The rows' fixes were then made in the RTL, the interface document and the flow's SDC as each row says, and the twelve sign-off runs, ``tb/tier_reset.sh`` and ``tb/reset_lag.sh`` pass on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - A core reset while a tier port holds an engine write in its second command slot. The write was granted while the offered command waited for ``cmd_ready``, so ``launched`` already counts it. When ``core_running`` falls, ``drop_second`` empties the slot and leaves ``launched`` as it is. The write is never taken, so ``accepted`` and ``done_lines`` stay one line short. After the core reset the abort takes the port to DRAIN, whose ``drain_done`` waits for ``launched[6:0] == done_lines[6:0]``, and only CLEAR or the port's own reset clears ``launched``. The port stays in DRAIN, core stays in ABORT_REQUEST, and no descriptor starts again until that tier is reset. Host commands keep flowing. In the review's run the fast port held ``launched`` 1 and ``done_lines`` 0 from the core reset at 92.9 ns to the end of the run at 51 us, and the next descriptor got no update (five seeds, all hung). The reset lag bench hangs the same way: ``reset_core`` at lags 1 to 6 (fast port, ``launched`` 4, ``done_lines`` 3) and ``reset_lag +seed=2`` at lags 0 and 1 (slow port, 76 and 75), the first of them with no lag added.
     - high
     - Fixed: ``drain_done`` waits for ``accepted == done_lines[6:0]``, so that every write that the controller took is finished, in place of ``launched``. ``engine_pending`` already covers a write still in a slot.
     - reset lag bench (``tb/reset_lag.sh``, ``test=reset_core``), which hung before the fix. No sign-off run holds ``cmd_ready`` low with an engine write in the second slot across a core reset.
   * - 44
     - A tier reset while the other tier's port holds an engine command of a live swap in its second slot. That port is not in reset, so nothing drops the slot, and once its controller takes the offered command the second one is offered too, during the drain or after it. In release 1.3 the same command still stood at the FIFO head, where the drain dropped it. In the review's run the slow pin fell at 82.3 ns, the ABORTED update was taken at 87.5 ns, and the fast port offered the engine read of line 2 of the aborted swap's fast page at 160.9 ns, 63 fast cycles after the pin, once its controller raised ``cmd_ready``. The bench failed with ``engine read of 153f63675d82 with no pending descriptor``, because it lets an aborted swap's command leave for ten tier cycles only (five seeds, all failed). The interface document says that such commands are dropped. The order of data holds, since later host commands to the page follow the command through the same port, but an ABORTED update no longer means that the swap has stopped issuing commands.
     - medium
     - Fixed: an engine command in the second slot is dropped while the port is in DRAIN (a third term of ``drop_second``), together with row 43's change.
     - the review's own test in a scratch copy (five seeds). No project run stalls the running controller across the other tier's reset.
   * - 45
     - The core reset order of row 15. The tier sides now see the core reset through a second pair of stages, two tier edges later, so the margin that the reset lag bench measures is smaller. On the same bench, release 1.3's RTL passed the three runs at lags of 0, 3, 4 and 5 tier cycles and failed ``reset_lag`` at 6 (old host commands offered). Release 1.4 with row 43's change passes them at lags 0 to 4 and fails all three from 5. Release 1.4 as committed fails ``reset_core`` at the bench's default lag of 3 through row 43's hang, so row 15's fault, whose command is this bench, is caught without showing the order. The testbench notes still give release 1.3's figures.
     - medium
     - Row 43's change is in, and the reset lag bench passes again at its default lag. The margin is four tier cycles (5.0 ns fast, 6.0 ns slow) in the review's lag sweep, far above the 1.0 ns bound of the reset paths. The testbench notes give it.
     - reset lag bench (``test=reset_lag``, ``test=reset_core``), fault of row 15
   * - 46
     - The interface document says that during the core reset no tier port offers a new command from the third tier edge after ``core_rst_n`` falls. ``core_running`` now comes from ``u_core_reset_fast_step`` or ``u_core_reset_slow_step``, so a port still loads a slot at the second edge and the command shows at the third. In 40 core resets spread over a core cycle, with both FIFOs full of host commands and ideal controllers, every round offered new commands at tier edges 1, 2 and 3 on both tiers and none at edge 4, the latest 2.99 tier periods after the pin. On the layout the pin's path to the step's first stage, or that stage resolving late, can add one edge. The bound of four tier periods holds in both cases.
     - low
     - The interface document now says that no new command is offered at the fourth tier edge or later, with the four-period bound.
     - ``test=reset_core`` checks the four-period bound only
   * - 47
     - The count window against the pins. ``make reset-path`` counts the window from the edge at the tier clock pin (reset at D plus setup less the register's clock arrival), and the interface document defines the handshake at that edge. The hand-off budgets count from the mean clock arrival at the registers (207 ps for ``ft_clk`` and 185 ps for ``st_clk`` at SS on run 17), and with an output minimum delay of 0 a controller that meets them can sample ``ft_cmd_valid`` up to that long after the edge at the clock pin. If the valid falls at the pin in that time, such a controller sees 0 at an edge at which ``take_gray`` counts the command, and the command is lost. The flow bounds the way from the synchronizer to ``take_gray`` at 200 ps, longer than release 1.3's whole path from the pin to the port (174 to 179 ps), so the margin comes mostly from crediting the register's own clock insertion. No release 1.4 layout has been checked.
     - low
     - Open. The interface document now names the edge at the block's clock pin and says that a controller sampling later, as the budgets allow, can lose the command offered at that edge. Judging the window in the budgets' frame would need about 120 ps more on the reset path to each tier valid, against bounds of 400 and 300 ps, which this release does not add.
     - ``make reset-path`` (passed on run 19)
   * - 48
     - The interface document says that the take pointer and the written count are the only registers in the port that see the reset as it falls, and that every other register takes it at an edge of the port's own clock. ``outgoing_valid`` takes ``rst_n`` in its next value, ``constraints/reset_crossings.tsv`` lists eleven more per port as unread survivors that see it through the gated handshakes (``accepted``, ``owed``, ``beat_full``, ``done_lines`` and others), and the staging buffers' read sides take the tier's synchronizer output directly. None of them changes an outcome, since each is unread or cleared before it is used, but the specification that verification works from states an internal property that the RTL does not have.
     - low
     - The interface document now says that these two are the only registers that keep their value through the reset and see it as it falls. The plan and ``constraints/reset_crossings.tsv`` give the others' classes.
     - ``make reset-crossings`` (class list)
   * - 49
     - The flow's SDC cuts hold from ``scan_clk`` through the outputs of ``u_*_reset_*.stage2*``, because scan mode holds a synchronizer's output at 1. The pattern also matches the new ``u_core_reset_fast_step``, ``u_core_reset_slow_step``, ``u_fast_reset_core_step`` and ``u_slow_reset_core_step``, which are ``sync_2ff`` stages with no scan-mode term. In scan capture their outputs reach the FIFOs' tier sides, the tier ports and core's abort logic, and the flow no longer repairs hold on those paths. Sign-off times only the functional and shift modes, where those paths are not captured.
     - low
     - Fixed: the exception names the nine ``reset_sync`` instances.
     - none
   * - 50
     - A tier reset pin falling just before, at and just after a tier edge, with a command offered and ``cmd_ready`` at 1. Of the command registers only ``take_gray`` takes ``rst_n`` as it falls. Its two candidate next values, ``take_live`` and ``take_reset``, differ only in the one Gray bit that the handshake flips, since ``drop_offered`` needs ``running`` low two edges later. Loads, pops, the fill pointer and the FIFO's read pointer depend on registers alone (``running``, ``core_running`` and the two pointers), so a fall anywhere in the cycle decides only whether that one command was taken, and the FIFO's pointers and the slots agree at every later edge. Host commands left in the slots are offered first after the release, ahead of the FIFO. ``take_gray`` does act as a synchronizer's first stage, whose output reaches the FIFO's pointers and the fill pointer within the same tier cycle, so a bit that goes metastable at the edge has that path's slack to settle, some ten gates against 1.25 ns.
     - none
     - Holds. The plan's single class could quote the slack from ``take_gray`` to the FIFO's read pointer as its resolution time.
     - ``test=tier_reset_edges`` seeds 1 and 2. The review also ran seeds 3 to 6 with 48 offsets a tier and the step check, all passed.
   * - 51
     - A write command taken and its second beat still owed when the tier reset falls. On the reset tier ``wr_valid`` is ``wr_valid_held && running && rst_n``, so no beat is offered from the pin on, the controller loses the write with its reset, and ``running`` clears the beat register two edges later, so no later beat of that write appears. ``written_gray`` takes ``rst_n`` as the last select of its next value and flips at most one bit. On the other tier the port finishes both beats before it leaves DRAIN (row 13).
     - none
     - Holds.
     - ``test=tier_reset_edges`` (a beat owed on the reset tier in even rounds and on the other tier in odd ones), ``test=reset_ft``, ``test=reset_st``
   * - 52
     - A tier reset during an abort. The review reset the fast tier while a slow-tier reset held an abort open, with the fast port in DRAIN, in DRAIN with the drain done, in CLEAR, SETTLE and ACK with core in ABORT_REQUEST, and in ACK and in RUN with core in ABORT_RELEASE, each at three points of the fast cycle and with the slow reset held 20 or 3 slow cycles (42 runs). Every run reported the swap ABORTED, lost no request and passed the checked swap that followed. The port's clocked reset returns it to WAIT with ``abort_ack`` low from the second edge. Core leaves ABORT_REQUEST only with both stepped tier resets high, and in ABORT_RELEASE it raises ``abort_pending``, so the reset port learns the new epoch from a later abort.
     - none
     - Holds.
     - none
   * - 53
     - Both tier resets together, in mid-traffic, with the pins falling from 1.1 ns apart in either order to together and released together or ten cycles apart in either order (30 runs). Every run reported the swap ABORTED, with no request lost or sent twice and no wrong data. Each port drops its engine commands, keeps its host commands, and holds its buffers through ``other_running`` until its own abort is acknowledged. The bench's model counts a page as pending once for each tier reset and clears it once, so after two resets the checked swap that followed had only 64 of its 128 reads checked in 11 runs. That is a limit of the bench, not a fault of the design.
     - none
     - Holds.
     - none. ``test=entries`` resets the two tiers one at a time.
   * - 54
     - A core reset together with a fast-tier reset, the core reset reaching the tier side through two synchronizers, with the core pin from 2.0 ns before to 2.6 ns after the fast pin and the two released together, core first or fast first (36 runs, all passed). ``drop_all`` needs both clocked copies low, so until both are seen the tier reset alone keeps host commands and drops engine commands, and the core reset alone drops the second slot (row 43 for an engine write there). The FIFO's tier side and the port take the core reset from the same ``*_step`` register, so both act at one tier edge, and the write pointers clear six core cycles after the pin, after the tier side is in reset (row 45 gives the margin).
     - none
     - Holds.
     - none. The reset lag bench delays a core reset alone.
   * - 55
     - A tier reset pulse shorter than a tier period. A pulse that falls and rises between two edges keeps ``rst_n`` low until the edge at which ``running`` falls, so the port sees ``rst_n`` low for one or two edges and then ``running`` low for two. ``cmd_valid``, ``wr_valid`` and the written count's next value all include ``running``, so the held valid of a write taken before the pulse is not offered again (commit 550711c), and ``drop_offered`` clears two engine slots in those two edges. ``outgoing_rst_n`` falls only when ``running`` stays low for more than six edges, so after a pulse the staging buffer's write side and the written count are cleared by the abort's CLEAR, which core starts because its stepped view sees at least two core cycles of reset. A core reset pulse still corrupts the command FIFOs as row 36 says.
     - none
     - Holds for both tiers.
     - ``test=tier_reset_edges`` (pulses of 0.3 to 0.8 of a period in every fourth round)
   * - 56
     - Scan shift with the resets held. In scan mode every ``reset_sync`` output is 1, and the new stages shift like any other register. When ``scan_mode`` falls with the pins still low, ``running`` and the ``*_step`` stages hold shifted values for two edges, but the tier valids are gated by ``rst_n``, which is then 0, and ``host_req_ready`` and ``remap_valid`` by ``core_reset_n``. ``drop_all`` empties the slots once both clocked copies fall, and the FIFOs' tier sides clear, so the 16 cycles of all three resets that the integration notes ask for after scan leave every register of the change cleared. The four-state check passed on the committed RTL.
     - none
     - Holds. Row 49 concerns the capture paths of the new stages.
     - ``test=scan`` (capture), ``make scan-shift`` (shift, passed on run 19), four-state check of ``tests/xprop``
   * - 57
     - The release of a tier reset. ``rst_n`` rises at the second tier edge after the pin and ``running`` two edges later, so the port acts from about the fifth edge, as the interface document says. In between, ``running`` holds ``cmd_valid`` and ``wr_valid`` at 0, the take pointer moves only to drop an engine command, and ``incoming_clear``, whose reset value is 1, holds the staging buffer's read side, which leaves its own reset at the second edge. The port returns in WAIT, drops engine commands at the FIFO head until an abort gives it the epoch, and offers host commands kept in its slots before those in the FIFO. Core sees the release four or five core edges after the pin.
     - none
     - Holds.
     - ``test=reset_ft``, ``test=reset_st`` (an access in the first cycle after the reset)
   * - 58
     - Found after the review, by the tier reset sweep on release 1.4's routed layout (run 19) at SS. A fast-tier pin that fell 6 or 48 ps after the edge at which a host command was taken, or 31 to 111 ps before the next edge, left the command uncounted, and the block offered it again after the reset. The reset reaches the take pointer's D as early as 132.9 ps after the pin and its clock as late as 206.2 ps after the edge, so a fall up to 73.3 ps after an edge can stop that edge's count. The interface table claimed a count for every fall after the edge and for a fall less than the count window before it. The FIFO and the slots stayed in agreement in every round.
     - low
     - The interface now says that a fall less than 100 ps after the edge, or less than the count window before it, may or may not stop the count, and that a host command taken there is either lost with the controller's reset or offered once more after it. ``make reset-path`` bounds the early side at 100 ps (73.3 ps at SS and 51.1 ps at FF on run 19), and the sweep allows one more offer in that time and no other.
     - ``make reset-sweep`` (128 of 128 rounds, seeds 1 and 2), ``make reset-path`` and its case ``late_clock``
