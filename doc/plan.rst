===================
Killyleagh-PME plan
===================

Killyleagh-PME is the page migration and remap engine of a tiered CXL memory expander. It swaps a hot page in the slow tier (DDR4-2666 behind its controller) with a cold page in the fast tier (DDR5-6400), one 64-byte line at a time, while host traffic keeps running, and it sends every host request to the old or the new location of its line. What is seen at the ports is specified in the interface document (Killyleagh-PME interface); this plan describes how the block does it, how it is laid out and clocked, and where its sizes and margins come from.

The block is built in ASAP7 and signed off at SS (0.63 V, 100 C) at a 1.0 GHz core clock, in a functional mode (``func``) and a scan-shift mode (``shift``). It is implemented flat, as one level called ``pme_top``.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``host_pipe``
     - core
     - four-stage request pipeline (C1 capture, C2 compare, C3 decide, C4 issue)
   * - ``cfg_regs``
     - core
     - configuration decode and descriptor assembly
   * - ``desc_queue``
     - core
     - 128 descriptors of 128 bits in two single-port 128x64 macros
   * - ``match_table``
     - core
     - ``SWAP_ENTRIES`` entries (16 in this build): slow page, fast page, committed bitmap, in-transit bitmap, state
   * - ``replay_queue``
     - core
     - 16 held requests with their entry and line
   * - ``swap_sched``
     - core
     - starts descriptors, rejects and drops, retires entries, drives the remap update, runs the abort handshake
   * - ``swap_seq`` (two)
     - core
     - one per tier: the swap's write job and line reads, read credits, commit tracking
   * - ``cmd_fifo`` (two)
     - core to tier
     - 16 commands of 64 bits in flops, written at core_clk and read at the tier clock, Gray pointers
   * - ``tier_port`` (two)
     - ft, st
     - command issue, the write engine, read returns into the outgoing staging buffer, the Gray count of written lines
   * - ``stage_buf`` (two)
     - ft to st, st to ft
     - mixed-clock FIFO of four two-clock 128x64 macros, 64 lines of 512 bits
   * - wrappers
     - any
     - ``sync_2ff``, ``reset_sync``, ``clock_gate``, ``clock_mux``, ``sram_sp_128x64``, ``sram_2c_128x64``

The staging buffers follow the mixed-clock FIFO structure described in "BBVC-3D-NoC: An Efficient 3D NoC Architecture Using Bidirectional Bisynchronous Vertical Channels" (Section II, bisynchronous FIFOs between routers of different clock frequencies): storage written on one clock and read on the other, with Gray-coded pointers crossing through synchronizers. Here the storage is a two-clock register-file macro, and the free space comes back to the writer as a credit through core rather than as a read pointer.

Host path
=========

A request is taken at the port and passes four core stages. The customer's budget from the handshake to the write into the tier's command FIFO is five cycles, because the controllers' read latency already counts it. We use four and keep the fifth as timing margin. The bound is an RTL assertion.

1. C1 registers the request and replicates the page number into four registers, each driving a quarter of the page comparators. A released held request enters here, ahead of new requests.
2. C2 compares the page with the 2 x ``SWAP_ENTRIES`` page registers (32 comparators at 16 entries) and the line address with the 16 held requests and the request in C1 if it is a replay. In parallel every entry selects its own committed and in-transit bits for the line, so that the 64-to-1 select sits in C2 beside the compare.
3. C3 combines those bits by the hit vector, applies a bypass for the state changes made in the previous cycle, decides the destination, and arbitrates the sequencers' commands into free slots.
4. C4 writes the command into its tier's FIFO.

At SS a 40-bit compare with its fanout buffers takes about 300 ps, and the 64-to-1 select about 250 ps, side by side in C2. C3 holds the 16-way combine, the decision and the arbitration, about 600 ps. Each stage has about 920 ps after clock-to-output, 5 % derate and 30 ps of uncertainty.

``host_req_ready`` is a register. It is high only when each FIFO and the held-request queue have room for every request in C1 to C3, the request that may be offered next, and the engine commands in C3 and C4. A request's tier is known only in C3, so each request in flight reserves a slot in both FIFOs and in the queue, and the request in C3 is counted as held and as going to either tier whatever it decides. That keeps the C3 decision off the path into the ready register, at the cost of one slot. An engine command uses only a slot beyond the reservation, so an accepted request never waits at C4. A sequencer that is refused a free slot holds ``host_req_ready`` low from the next cycle until it gets one, so it misses at most about five slots in a row.

Swaps
=====

``swap_sched`` takes the head of the descriptor queue into a free entry, or rejects it, or leaves it waiting while one of its pages is live. Swaps are worked in start order. Each ``swap_seq`` sends its tier a write job (its page) and then the reads of its 64 lines, in order, through C3. A fast read needs a credit for the fast-to-slow buffer (64 lines), which comes back when the slow side has written that line, and likewise in the other direction. Because the buffers hold one page each, an unloaded swap never waits for a credit.

Each ``tier_port`` keeps up to four write jobs. Its write engine writes line k of the oldest job as soon as line k has landed in its incoming buffer and its own tier's read of line k has left the FIFO. That order means no write overtakes the read of the same address, and no other command to the address can come between them because the line is in transit. The tier port counts written lines in Gray code. Core synchronizes both counts, and a line is committed when both tiers have written it. The count is also the credit return of the buffer that the port drains.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - staging buffer
     - 64 lines (128 rows of 256 bits)
     - one page, so a swap never waits for credit unless the next swap's reads run ahead
   * - command FIFO
     - 16
     - covers the crossing and a controller stall of a few cycles at full host rate; ready follows its space
   * - write jobs per tier port
     - 4
     - a port's reads run at most 128 lines ahead of its writes (two credits' worth), so at most three jobs are open
   * - written count
     - 8 bits
     - counts at most 128 lines ahead of core's copy, so the wrap is never ambiguous
   * - held requests
     - 16
     - the plan's figure; a full queue lowers ready
   * - swap entries
     - 16
     - each entry costs about 1,275 cells at synthesis (run ``trial_24``); 16 gives about 43,400 cells after placement and about 50,000 at the end

Throughput
----------

An unloaded swap is bound by the slow tier's read-return channel, 64 lines of two beats, so about 128 slow cycles. The slow writes of the fast data overlap it, since fast data lands earlier. After the last slow beat lands, the fast write of that line needs the write pointer to cross into ft_clk (two to three ft cycles), a macro read (one) and two write beats (two), about six ft cycles or five slow cycles. So the figure should be about 133 slow cycles, inside the limit of 136.

Clocks and resets
=================

Each functional clock enters on its pin and passes one ``clock_mux`` beside the pin, which selects ``scan_clk`` while ``scan_mode`` is 1. The three trees are rooted at their pins: core_clk at the north centre, ft_clk on the south edge about a quarter of the way from the west end, st_clk about a quarter of the way from the east end. ``scan_clk`` enters beside ``core_clk``, so the core mux is close to it and each tier mux about 135 um away.

Every clock port drives a buffer at its pin, and each mux stands beside its port's buffer. Without them the slow clock's port drove a long wire to a mux that the placer had put far from the pin, which cost about 60 ps. The macros' clock pins stay on the clock nets while the trees are built, so the tree builder balances them with their registers.

The scan clock's path to the muxes is built by us, after the trees (``flow/cts_repair.tcl``). The tree builder treats it as one more tree: it buffered the port net and copied the port buffer, and its trunk reached the tier muxes 113 ps after the scan pin in trial R2 and 127 ps in run 8, where the st tree in shift came to 348.7 ps against the limit of 350. Its buffers are taken out again. The port buffer goes back under its pin and drives the core mux directly and one repeater for each tier mux, placed halfway along a path that runs along the top rows and then south past the end of the macro row, where there are rows. That takes each tier tree in shift to about 45 ps over its functional insertion, so each functional tree is budgeted at about 285 ps at SS, within the 330 ps aim in shift.

Skew and insertion are measured at SS on the extracted layout, at every register and macro clock pin of a domain (``make clock-tree``). Skew is counted from the earliest early arrival to the latest late one, with the 5 % derates and without crediting the common path, because the top may place a capture register of any domain anywhere behind these trees, and the macros have typical-only views whose clock pins we do not want to hide. The derates alone give about a tenth of the insertion, some 28 ps at 290 ps. The tree builder's own bound is set to 30 ps. A tighter bound of 25 ps or 20 ps made the builder delay the scan trunk by another 80 ps in release 1.0. The release aims at 72 ps of skew and 330 ps of insertion for every tree in both modes as the trees are built, 10 % and 20 ps inside the specification's limits.

The tree builder balances the branch behind a clock gate against the rest of its tree only coarsely. After routing, each gate whose registers arrive later than the latest free register of its tree is moved to an earlier tap of the same tree within 25 um (``flow/clock_eco.tcl``), and only the nets whose pins change are routed again. In release 1.0 this step carried core_clk from 80.5 to 71.8 ps. The trees now meet the aim without it, and it stays as a scripted stage that adds what margin it can find (``runs/margin_pass.rst`` gives every tree before and after it).

In shift, each of the three trees is a clock domain of its own, and the 80 ps limit applies to each tree. Every scan chain lies within one tree (twelve in core, two in each tier), so no chain crosses between trees, and the spread across the three trees (76.2 ps in run 10 before the clock step, 99.6 ps in release 1.0) is left to hold timing, which sign-off checks in shift at every corner.

Every staging macro takes its write clock from one tier's tree and its read clock from the other's, whose roots lie at opposite ends of the strip. Every macro input is launched from a falling-edge register, which the placer puts in the macro's own channel (518 of the 544 in run 10). That gives half a period of hold margin against the macros' 50 ps hold time and leaves half a period for a short setup path.

Large register groups (entry bitmaps and pages, held requests, FIFO words, staging registers) are clock gated through ``clock_gate``, whose test enable is ``scan_en``. The flow's SDC leaves ``scan_en`` and ``scan_mode`` free, so that placement, the clock tree and repair see the shift paths through the gated registers. Only the sign-off mode files hold them by case analysis.

Crossings
---------

Every crossing goes through ``sync_2ff``: the Gray pointers of the two command FIFOs and the two staging buffers, the Gray counts of written lines, the abort request and acknowledge, and the reset states. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``. Command FIFO words and staging data are read only after the synchronized pointer shows them.

A multi-bit value that is reset must not be seen changing before the reset state it follows. A reset clears such a value in a single cycle, so several Gray bits change at once. The rule is that the reset state is sent first and the value is cleared only six cycles of the sending clock later. With a crossing bound of 1.0 ns, a value launched at least 1.0 ns after the reset state can't be captured by an earlier receiving edge than the reset state, so the receiver always sees the reset first and stops reading. Six core cycles (6 ns) and six slow cycles (9 ns) leave a wide margin.

Resets and abort
----------------

Each reset is asserted asynchronously at the pin and released through ``reset_sync``. All other registers take a synchronous reset from it, because the kit's scan flops have no asynchronous reset. Each reset is also synchronized into the other two domains.

A reset of any domain aborts every live swap. Core raises an abort request to both tier ports and flips the command epoch. A tier port that is not itself in reset completes a command it has offered and both beats of every write whose command was taken, discards the read returns still owed by its controller, waits until every command that was in its FIFO when it saw the request has left (engine commands of the old epoch are dropped, host commands are issued), clears its staging-buffer pointers with their synchronized copies, its write engine and its written count, and then acknowledges. Waiting for the old commands to leave means no old-epoch command is left when the next abort flips the epoch back, so one epoch bit is enough. The sequencers restart only when both sides have acknowledged and the request has been withdrawn.

The aborted entries stay matchable until their report is taken, with their in-transit bits cleared, so held requests and new requests go to the new location for committed lines and to the old one for all others.

The command FIFOs keep their core side and their host commands through a tier reset. The FIFO read pointer is reset only by the core reset, synchronized into the tier domain and taken through a second pair of stages there (Reset-domain crossings below). A tier reset is taken to reset the tier's controller too.

Core reset at the outputs
-------------------------

The interface specification asks that ``host_req_ready`` and ``remap_valid`` be 0 while core is in reset. Up to release 1.1 both came straight from registers that take the synchronous reset, so each stayed 1 until the first core edge after ``core_rst_n`` fell. Release 1.2 gated them as a metal-only change, and release 1.3 has the gates in the RTL. Each output is its register ANDed with ``core_reset_n``, the core domain's reset after ``reset_sync``, which falls with the pin (the synchronizer's stages are cleared asynchronously) and is forced to 1 in scan mode like every other reset:

.. code-block:: systemverilog

   assign host_req_ready = host_ready && core_reset_n;
   assign remap_valid    = update_valid && core_reset_n;

Inside the block, ``host_pipe`` and ``swap_sched`` keep seeing the ungated registers (``host_ready`` and ``update_valid`` at the top). The ready register closes the host pipeline's tightest core loop (ready, accept, the slot count, the next ready), and a gate in that loop would only lengthen it. The difference is harmless, because every valid bit behind those registers is cleared in the same cycle.

The path from ``core_rst_n`` through the synchronizer's clear arc to the two outputs is asynchronous. The bound of ``constraints/resets.sdc``, 1.0 ns from each reset pin with no hold check, covers it, and with the 400 ps output budget it leaves 600 ps inside the block. The tier ports' valid outputs have been gated the same way by their own tier's synchronized reset since release 1.0 (``cmd_valid`` and ``wr_valid`` in ``tier_port``), and their output budgets leave 400 ps from ``ft_rst_n`` and 300 ps from ``st_rst_n``. The timer traces a flip-flop's clear arc only when asked, and sign-off does not ask, so there the bound ends at the synchronizer's reset pin. ``make reset-path`` times all six paths with the clear arcs traced (Reset paths below gives the layout's figures). The top sees the outputs fall within these bounds of the pin, not with a clock edge, so a pin that falls closer than that before a core edge can still show the old value at that edge.

Scan
----

Scan uses sixteen chains of at most 1,000 flops, stitched by location after the first global placement. Each chain stays inside one clock domain where the counts allow, with a lockup latch wherever a chain changes domain. The kit's scan flops have only an inverted output, so the chains invert. Falling-edge flops stand at the head of their chains, and no chain ends on a synchronizer's first stage.

Once the trees stand, each run of flops of one domain and edge is walked again leaf by leaf (``flow/scan_reorder.tcl``): the flops on one leaf net follow each other, and the walk goes to the nearest leaf not yet visited. A run keeps its members and its first and last flop, so the chain lengths, the domains and the nets into and out of each run stay as stitched, and only scan inputs change nets. The map ``scan_chains.tsv`` is rewritten, and the placement's map stays beside it as ``scan_chains_place.tsv`` for the floorplan check. Neighbours on one leaf see almost no skew, so their links need no hold buffer (Hold and area recovery).

Reset-domain crossings
======================

Every reset is asserted at its pin and reaches the registers of each domain through that domain's ``reset_sync``, whose two stages are cleared asynchronously. All other registers take the reset synchronously, so the fall of a synchronizer's output reaches their D inputs through logic, at any point of a clock cycle, and each register sees it at its own time. A register that the reset clears does not care: it is cleared at the next edge or the one after, and stays cleared while the reset is asserted. A register that survives the reset (its next value does not become a constant while the reset is asserted) is a reset-domain crossing when the reset, or a register that the reset clears at an unpredictable edge, reaches its data, enable or clock-gate cone. If the reset falls close to one of that register's edges, some of its bits, or some of a group of such registers, take the reset's effect at that edge and the rest one edge later.

We sort each crossing into one of four classes:

- isolated: it can change only at its own clock edge while the reset asserts, because the reset reaches it through a register of its own domain or a delay stage masks it;
- single: the reset's effect at one edge is a single event that flips one bit (one bit of a Gray pointer, one decision flop), so a late or early arrival means that the event happened or did not, and nothing disagrees;
- unread: nothing reads the value before the release, for a stated reason;
- fault: anything else.

``make reset-crossings`` lists every surviving register of the synthesized netlist whose cone the output of a reset synchronizer or one of its stages reaches, by three-valued simulation of each register's next state with that reset asserted and everything else unknown, and checks each against ``constraints/reset_crossings.tsv``. An unlisted survivor, one listed as a fault, or a line of the list that matches nothing fails the check. It follows the reset through logic only, so the second kind above (a survivor that reads a register the reset clears) is argued below, not checked. The scan pins are left out, with ``scan_mode`` and ``scan_en`` at 0.

Release 1.3
-----------

On release 1.3's netlist the check lists 9,834 surviving register bits. The arrival of each reset's fall at them was measured on release 1.3's routed layout (run 17) at SS with sign-off's parasitics and the synchronizers' clear arcs traced (``scripts/reset_arrivals.tcl``). The table gives the fast tier's and core's sources; the slow tier's mirror the fast tier's.

.. list-table::
   :header-rows: 1

   * - Reset (synchronizer)
     - Surviving registers
     - Arrival at SS
     - If the reset falls anywhere in a cycle
   * - ``ft_rst_n`` (u_fast_reset_fast)
     - ``u_ft_fifo.read_binary``, ``read_gray``
     - 310 to 498 ps, 307 to 535 ps
     - fault: ``pop`` is ``rst_n && ...``, so each pointer bit can take or miss the pop of that edge, and the binary and Gray copies can disagree (review row 37)
   * - 
     - ``u_ft_port.cmd_full``, ``cmd_host``, ``cmd_write``, ``cmd_addr``, ``cmd_tag``
     - 251 to 570 ps
     - fault: the handshake is ``cmd_valid && cmd_ready`` with the gated ``cmd_valid``, so the register can keep a command as not taken while the pointer pops the next one, or load the next command's address and not its flags
   * - 
     - ``u_ft_port.outgoing_data``, ``u_stage_f2s.write_data_fall``
     - (clock-gate enables)
     - fault: the return's data gates take ``rst_n`` apart from ``outgoing_valid``, so a line can reach the staging buffer with part of its data
   * - 
     - ``u_ft_port.written_gray``
     - 327 to 508 ps
     - single: a completed line flips one Gray bit of the count that core reads
   * - 
     - ``u_stage_f2s.write_row``, ``write_pointer_gray``, ``write_enable_fall``
     - 246 to 644 ps
     - isolated: their reset is ``outgoing_rst_n``, the OR of the reset with a six-stage delay, which holds them until a fast edge six cycles later
   * - 
     - ``u_ft_port.wr_data``, ``incoming_rewind_row``
     - 259 to 427 ps
     - unread: offered only with ``wr_valid`` and read only with ``incoming_rewind``, both held low by the reset, and loaded again before their next use
   * - ``core_rst_n`` in the fast tier (u_core_reset_fast)
     - ``u_ft_port.cmd_full``, ``cmd_host``, ``cmd_write``
     - 299 to 445 ps
     - fault: while the port's own reset is asserted, the core reset decides whether a kept host command is dropped, in three registers at once
   * - 
     - ``u_ft_port.drain_armed``
     - 393 to 489 ps
     - single
   * - ``ft_rst_n`` in core (u_fast_reset_core)
     - 4,019 bits in 40 groups: the match table's in-transit and committed bits, ``u_swap_sched``'s abort state, the sequencers, ``u_host_pipe``'s pushes
     - 217 to 844 ps
     - fault: ``abort_needed`` is ``!fast_reset_n`` ORed into the abort logic, and through ``engine_run`` the fall reaches most of core's swap state, so part of core can start the abort at one edge and part at the next
   * - ``core_rst_n`` in core (u_core_reset_core)
     - the command FIFOs' write pointers and the read pointers' synchronizers
     - 
     - isolated: they take ``core_pointer_reset_n``, which the six-stage delay holds until a core edge

Two more crossings pass through registers that the reset clears. The core reset clears a command FIFO's tier side (its read pointer and its synchronized copy of the write pointer) synchronously with the unsynchronized ``core_reset_n_fast``, so at the first fast edge some of those bits can clear and the rest not. ``head_valid`` can then be 1 for a cycle with nothing behind it, and the port, which is running, can load a stale word and offer it as a new command. And while the port's own reset is asserted, the same edge decides ``drain_armed`` and ``drain_count`` in two registers.

The tier port contract
----------------------

A command or a write beat is handed over at a tier edge at which its valid and its ready are both 1 at the pins, so the two sides count the same handshake if they sample the same values. The valid outputs fall with the reset pin, within 400 ps (fast tier) and 300 ps (slow tier), and that bound is kept. So the edge after the pin falls is the one to settle: the controller may still see the valid there, and the block must count exactly the handshakes that its pins can show. The interface document's Resets section gives the outcome from both sides: the block counts a command in one register, and stops counting it earlier, as the edge counts, than the pins stop showing it, so it never counts a command that the pins showed as not taken. A command that the pins showed taken and the block did not count is offered again after the reset, and the controller, whose reset fell before that edge, has dropped it.

Change
------

The smallest change that makes every survivor change only at its own clock edge while a reset asserts:

- Inside each tier port, every register takes the port's reset through a second pair of stages (``u_running_sync``) and so clears at a port edge, two or three edges after the pin. Only the valid outputs keep the reset as it falls.
- The command register becomes two slots with Gray fill and take pointers, as a two-entry FIFO. Loads and pops depend on registers alone, and the handshake moves only the take pointer, one bit per command taken. A reset near an edge can then only decide whether that one command was taken. The port's own reset keeps host commands and drops engine commands from the slots. A core reset drops the slot behind the one offered.
- A return is kept by one flop (``outgoing_valid``), and its data registers load whether or not it is kept.
- The written-line count takes the reset as the last select of its next value.
- The command FIFOs' tier side and the tier ports take the core reset, and core's abort logic takes the tier resets, through a second pair of stages (``*_step``), so every register of the domain sees it at the same edge.

The change adds 138 registers (two slots of 63 bits in each port, and twelve synchronizer stages) and their multiplexers, about 50 um2. A metal-only change with the spares could not carry it: a spare group holds one flip-flop, and the four groups nearest each port hold four. So release 1.4 is a new layout at release 1.3's outline and pin map, and the spare groups now hold a delay cell in place of one buffer (review row 40).

The registers that see the reset as it falls must see it early enough. A port register counts a handshake at an edge if the reset reaches its D input after that edge, counted from the edge at the clock pin (the latest arrival plus setup, less the register's earliest clock arrival). The pins show the valid falling from the earliest fall at the port's driver. The layout feeds the reset pins of these registers' cones from buffers of their own beside the synchronizer (``flow/reset_outputs.tcl``), and the flow's SDC bounds the path from the synchronizer's last stage to their D inputs at 200 ps, which keeps hold repair off it. ``make reset-path`` checks the inequality at SS and FF.

Results of release 1.4
----------------------

On release 1.4's netlist ``make reset-crossings`` lists 690 surviving register bits, each with its class in ``constraints/reset_crossings.tsv``: 40 isolated, 20 single (the take pointers and the written-line counts of both ports) and 630 unread, and no fault. On the routed layout of run 19 ``make reset-path`` measured the counting registers at SS and FF:

.. list-table::
   :header-rows: 1

   * - Register
     - Count window, SS / FF
     - Valid's earliest fall, SS / FF
     - A fall after the edge that can still stop the count, SS / FF
   * - ``u_ft_port.take_gray``
     - 49.6 / 15.0 ps
     - 142.4 / 82.2 ps
     - 73.3 / 51.1 ps
   * - ``u_ft_port.written_gray``
     - 70.7 / 27.5 ps
     - 147.3 / 84.7 ps
     - 46.5 / 34.4 ps
   * - ``u_st_port.take_gray``
     - 56.7 / 18.1 ps
     - 152.5 / 87.8 ps
     - 55.4 / 42.9 ps
   * - ``u_st_port.written_gray``
     - 82.7 / 33.0 ps
     - 152.4 / 87.5 ps
     - 32.6 / 28.1 ps

The last column was found by the tier reset sweep on that layout, and the interface now allows up to 100 ps for it (review row 58). The reset reaches a counting register's D along paths of different lengths (132.9 to 192.1 ps for the fast take pointer at SS), and the register's clock arrives 173.5 to 206.2 ps after the edge at the pin, so near the edge the pointer's one changing bit may or may not take that edge's handshake. Either outcome leaves the FIFO and the slots in agreement, because the handshake flips one Gray bit and nothing else sees the reset as it falls. The sweep with the layout's delays passes at SS and FF on release 1.4 and fails on release 1.3 (``tb/README.rst``).

Release 1.4 added 138 registers at release 1.3's outline, and start utilization rose from 53.95 % to 54.31 %, over the target's tolerance of one point. Three synthesis attempts did not bring it back, and the core can't grow inside the frozen die (``runs/reset_pass.rst``). It is listed in ``signoff/pending``.

Release 1.3's flow asked for 36 to 38 ps more hold at the tier outputs in shift than sign-off does, because the layout tool times the outputs' 0 ps budget against the late clock arrival of the reference register and sign-off against its early one, and repair placed about 800 hold cells at output ports for it (743 in trial J). Release 1.4's flow takes 25 ps of that back (``constraints/flow.sdc``). On run 19's layout ``make hold-classes`` still finds 495 hold cells (28.9 um2) behind 283 output endpoints, every one of which keeps more than 16 ps in every mode and corner without them.

Floorplan
=========

The outline is a 4:1 strip. Its height is set by the CXL transaction layer to the north and the two memory controllers to the south.

- The eight staging macros form one row flush with the south edge at the centre, in mirrored pairs whose pin edges face a shared channel of about 15 um. The row start and the channel widths are set to a few nanometres so that every macro pin edge lies at an offset from the M4 and M5 tracks at which the router reaches the pins cleanly. The fast-to-slow buffer takes the west half of the row, above the fast tier's read-return pins that fill it, and the slow-to-fast buffer the east half, above the slow tier's read-return pins.
- The fast-tier pins take the south edge west of the centre and the slow-tier pins the east half, each with its write data at the outer end and its read returns towards the middle. The tier logic sits above its pins.
- The two descriptor-queue macros stand against the north edge east of the host pins and east of the staging row, pins facing the core logic. Above the middle of the staging row they would leave a 12 um gap for the 1,600 or so nets that cross the strip's middle, which overflowed global routing.
- The match table and host pipeline fill the north centre above the macro row, fed from the host pins.
- Signals route on M2 to M7. M8 and M9 carry the supply grid (Power).

The starting utilization is 53 %, counted as standard cells and macros over the core area on the scan-swapped netlist at the floorplan. With 16 entries that gives a core of 272.052 x 66.960 um (18,217 um2) in a die of 274.212 x 71.280 um. The macro area is 2,969 um2 (eight two-clock macros of 8.36 x 33.6 um and two single-port macros of 16.72 x 21.6 um). The macro row is 8 x 8.36 um of macros plus four channels, about 128 um wide.

Routing across the macro row
----------------------------

The macros block M1 to M4, so over the row M6 is the only horizontal signal layer, with 525 tracks (pitch 0.064 um) in the row's height of 33.6 um. Each staging buffer is written from one tier and read from the other, and the tiers' pins lie in opposite halves of the south edge, so each 256-bit read bus of a buffer crosses the middle of the strip on its way to the other tier's write pins at the far end. That makes about 512 nets across the middle, besides the core logic's own.

Over the row, these nets have M6 alone, which is why release 1.0 ended global routing with 2,599 tracks of overflow, 2,002 of them on M6. Most of the crossing has to go above the row, where M2, M4 and M6 are all free, and what stays in the row must find M6 tracks that nothing else takes. Three things now give it those tracks.

- The supply stacks keep a minimum-width M6 pad on the track grid. Release 1.0 stacked each M9 strap straight down to every rail and every macro supply bar with an M6 pad as wide as the strap, 1.6 um, so every 4 um a column of pads took about a quarter of the M6 tracks. Each pad now takes one track (Power).
- Global routing keeps a tenth of M6 and M7 in reserve instead of a quarter (``flow/grt_reserve.tcl``). No cell has a pin above M2, so on these layers detailed routing passes wires through and steps around the supply pads. The figures at the platform's quarter are given beside them in ``runs/margin_pass.rst``.
- The channels are open to the placer, which shortened the wire.

Swapping the two buffers' halves of the row, or moving each tier's read pins to the far end of its half, was tried and made the crossing worse (``runs/margin_pass.rst``), so the pin order stays as in release 1.0.

Channels
--------

A staging channel faces two macros, each with 210 signal pins on its M4 edge: 64 each of write data, write mask and read data, the two 7-bit addresses, the two enables and the two clocks. The 420 pins of a channel leave it on M3, M5 and M7, which give about 48 tracks per micron of channel width at the platform's reserve, so pin escape alone needs about 9 um. The channels keep their width of about 15.2 um, which the pin edges' track offsets fix to a few nanometres; narrower channels were not tried. The placer may fill them like any other area. In run 10 each staging channel holds 1,730 to 2,110 cells, 300 to 370 of them registers, among them 518 of the 544 registers that launch the macros' inputs. The read data's capture registers stand near the other tier's write pins. Release 1.0 kept every channel at half density, and the placer then put almost nothing but buffers and inverters in them.

Pins
----

There are 1,365 signal pins: 201 on the north edge (166 functional and 35 for scan) and 1,164 on the south edge, 582 for each tier.

Spare cells
-----------

A block is often asked for a small fix after hand-off, and a metal-only change keeps the base layers. The fixes such a change makes are nearly always a gate inserted into an existing path: an inverted or gated enable, a term added to a condition, a select between two values, a delayed or re-driven signal, or a register added to a path. So the spares are small gates of each kind plus a few flip-flops, close to every part of the logic.

A group holds three inverters (two x2, one x4), two buffers (x2 and x4), a delay cell (HB1xp67), two NAND2, two NOR2, an AOI22, an AO22 and a DFFHQN, and a tie cell whose low output holds every spare input. The kit has no 2:1 multiplexer, so the AO22 with a spare inverter on its select serves as one. The delay cell took the place of a second x2 buffer in release 1.4 (review row 40). A metal-only change can then mend a hold miss with the kit's delay cells, as the flow's own hold repair does, chaining the delay cell with the group's buffers, and the delay cell also serves as a slow buffer. A register added behind a port needs about 74 ps at FF, so such a change may take the cells of more than one group. A group is 1.4 um2. One group is placed at the centre of each 17 x 17 um tile of the core that does not fall on a macro, and one in the middle of each channel between two macros, which gives 54 groups and 75.6 um2, about 1 % of the standard-cell area. Each group is named after the clock domain with the most registers around it (``spare_core_NN``, ``spare_ft_NN``, ``spare_st_NN``), so a spare flip-flop can take the nearest leaf of that domain's tree. Every spare's instance name starts with ``spare_``.

The spares are laid after global placement, so they stay out of the scan chains, which are stitched before. Gates and tie cells are held against repair and sizing. The flip-flops are not, because a held flip-flop stops the tree builder, and nothing in the flow removes a flip-flop. A spare flip-flop is rising-edge, without scan or reset. A falling-edge register takes a spare inverter on its clock, a reset takes a spare NAND or NOR ahead of its D input, and a register added by a metal-only change stays outside the scan chains. An ECO that uses a spare first takes its pins off the tie net, which is held with the gates.

Power
=====

The customer's analysis takes 4 mW per two-clock macro and 3 mW per single-port macro, 38 mW in all. With the standard cells the plan estimates about 75 mW at TT. Static IR drop must stay within 3 % per rail. Because a hierarchy adds its drops, the 3 % is this block's own share; the expander top keeps its own grid's drop within the rest of its budget.

Power comes from the expander top's supply bumps over the block, which land on the M9 straps. Over the standard cells they stand in two rows, at y 18 um and y 53 um, with VDD and VSS alternating every 24 um along each row, and each 16 um pad feeds the two straps of its rail beneath it. The macros draw most of the power, and an M9 strap is 1.6 um wide at 0.4 ohm a square, so it drops about 0.25 mV per micron for every milliampere it carries. A staging macro needs about 11 mA in the drop analysis, and with only the two rows that current ran some 30 um along one strap from the nearest bump, which dropped 96 mV (13.8 %) on VDD and 102 mV (14.6 %) on VSS in run 5. So every staging macro also gets a VDD pad over its south half and a VSS pad over its north half, each on the strap of its rail that crosses the macro, and each queue macro gets a pad of each rail. The row pads that would overlap them are left out. With these pads the same kind of layout drops 2.3 % on each rail (run 6). The top must place its bumps at these points, which signoff/pme_top.toml lists.

The grid has rails on M1 and M2 and M9 straps of 1.6 um every 4 um with the nets alternating, stacked down to the rails and to the macros' M4 bars, and a ring on M8 and M9 in the die margin that ties the straps together. M8 carries no strap over the core: M8 runs along the rails, so an M8 strap blocks the stacks of every rail under it. The stacks keep a minimum-width pad on M6, on the track grid, and full pads on the other layers. The narrow pad leaves one cut on V6 where there were two. A grid that ended the rails' stacks at M5 straps and joined those to M9 through M8 cleared more of M6 (trials U1 and X1 in ``runs/margin_pass.rst``), but it put supply straps on M5, a signal layer, and its minimum-width M7 pads broke the deck's via enclosure rule V7.M7.EN.1, so it was not adopted.

Staging channels
----------------

Once the channels held cells beside the macros (release 1.1), the worst drop moved to clock buffers in the staging channels: 2.87 % (20.1 mV) on VDD and 2.72 % on VSS in release 1.2, against 2.32 % in release 1.0 with nearly empty channels. Four M9 straps cross each channel. The outer two, VDD on the west side and VSS on the east side, lie over the macros' row halos and end 0.10 to 0.31 um short of the rails, so pdngen drops no stack from them, and every channel's rails hung from one strap of each net. That strap has no bump over the channel and brings its current from the rows north of the macro row. At release 1.2's worst VDD cell (``clkbuf_leaf_9__12147_`` between f2s[2] and f2s[3]) the 20.1 mV was about 14.6 mV along that strap and its feed, 1.7 mV in the stack and 3.7 mV along 6.4 um of rail to its unfed end. VSS was the same at ``clkbuf_0__12259_`` between s2f[2] and s2f[3]. Denser stacks on the one strap would have won back only about 0.6 mV.

So the eight outer straps are 2.0 um wide, the most that M9 allows, and stand 0.19 um towards their channel, where they cover the rail ends and still every bump point. Each channel's rails now take stacks from two straps of each net. On a layout with the same netlist (before the changes below), the drop in the hottest channel fell from 19.5 to 12.8 mV on VDD and from 17.3 to 11.9 mV on VSS, and the worst points moved to the staging macros' own supply pins, about 15.8 mV on VDD and 16.3 mV on VSS, which the channel straps don't change. A first attempt that widened every strap to 2.3 um gave 2.04 % and 2.10 %, but the design rule manual caps M9 at 2.0 um, which neither the technology LEF nor the deck checks, so it was dropped.

Crossing column
---------------

Global routing overflowed in every layout of the strip in one column, x = 165 to 177 um over the back-to-back slow-to-fast macros s2f[1] and s2f[2], and from there up to the north edge (228 tracks in release 1.2, 374 in trial E). The staging buffers' read data and the other nets between the two halves of the strip cross there, and the overflow sits exactly on the gcell edges of the straps at x = 166, 170 and 174 um, where each rail's stack takes an M4 and an M6 track. In that column every other stack of each strap is left out (``flow/pdn_crossing.tcl``, after pdngen), 90 of 183, so a rail that loses its stack there is fed along its own length from the next strap of its net, 8 um away. The overflow fell to 131 tracks in trial F, 135 in trial G and 124 in the release run, and no worst drop point came into the column.

Hold and area recovery
======================

Release 1.2 met every limit, but with thin margins where the top looks first: hold buffers took 7.56 % of the standard-cell area against the specification's 8 %, and the static drop was 2.87 % against 3 %. Release 1.3 is a new layout of the same design, with release 1.2's gates in the RTL, at the same outline and pin map. Its aims are hold buffers at most 4 % of the cell area with FF hold at least 10 ps in both modes, a cell area of at most 7,750 um2 (release 1.2: 8,087), no more power than release 1.2's 88.23 mW, at most 2.5 % of drop on each rail, and every asynchronous reset path within its bound, while keeping release 1.2's setup, tree, routing, spare and scan margins. The derivation below was measured on release 1.2's routed layout (run 16) with its sign-off parasitics, by ``scripts/hold_classes.sh`` and ``scripts/area_by_function.tcl`` (``make hold-classes`` and ``make area-by-function`` run them on a build's own layout).

Where the area went
-------------------

.. list-table:: Standard-cell area of release 1.2 by function
   :header-rows: 1

   * - Function
     - Cells
     - um2
     - Share
   * - registers, at the area of their plain twins
     - 11,427
     - 3,334.5
     - 41.2 %
   * - scan (scan flop over plain flop)
     -
     - 831.7
     - 10.3 %
   * - logic from synthesis
     - 26,008
     - 2,614.0
     - 32.3 %
   * - hold buffers
     - 7,895
     - 611.2
     - 7.6 %
   * - setup repair (buffers, inverters and rebuilt cones)
     - 3,506
     - 282.2
     - 3.5 %
   * - clock trees (buffers, gates, muxes, port buffers)
     - 871
     - 205.9
     - 2.5 %
   * - port buffers
     - 1,351
     - 100.5
     - 1.2 %
   * - spares
     - 756
     - 76.4
     - 0.9 %
   * - ties and design repair
     - 642
     - 31.0
     - 0.4 %
   * - total
     - 52,456
     - 8,087.3
     -

Registers, scan and synthesized logic are fixed by the RTL. Of the rest, the hold buffers are the one large item, and they also decide the hold share, so the recovery is mostly about them.

Hold buffers by class
---------------------

Each hold buffer was followed to the endpoints behind it, and each endpoint's hold slack without its buffers was taken from the slack with them less the chain's delay. The launch-to-capture skew is the capture clock's arrival less the launch clock's, at FF in the functional mode.

.. list-table:: Hold buffers of release 1.2 by class (FF, func)
   :header-rows: 1

   * - Class
     - Buffers
     - um2
     - Endpoints
     - Skew min / median / max (ps)
     - Endpoints below 0 / 0 to 16 / above 16 ps without them
   * - scan input, predecessor in the same domain
     - 4,221
     - 314.6
     - 4,103
     - -12.7 / 0.2 / 20.3
     - 86 / 3,809 / 208
   * - scan input at a domain change
     - 0
     - 0
     - 0
     -
     -
   * - data input behind an input port
     - 3,216
     - 259.3
     - 608
     - -2.2 / 8.8 / 19.1
     - 550 / 14 / 44
   * - input port ahead of its port buffer
     - 264
     - 22.1
     - 73
     -
     - 12 / 26 / 28 (7 not timed)
   * - data input at a domain crossing
     - 95
     - 7.8
     - 38
     - -9.6 / -5.8 / 5.2
     - 0 / 0 / 38
   * - data input within one clock
     - 41
     - 3.1
     - 41
     - -2.6 / 0.6 / 8.9
     - 0 / 6 / 35
   * - output ports, chain heads and mixed
     - 58
     - 4.4
     - 50
     -
     -
   * - macro inputs
     - 0
     - 0
     - 0
     -
     -

Two classes hold nearly all of it. The scan links within a domain carry 4,221 buffers, almost all single BUFx2 cells, and 3,809 of their 4,103 endpoints would have had between 0 and 16 ps of hold slack without them: these were bought by the flow's 16 ps hold margin, not by a violation. 6,854 of the 11,393 scan links within a domain join flops on two different leaf buffers, because the chains are stitched before the trees exist, and 3,860 of them carry 3,990 buffers, where only 243 of the 4,539 links on one leaf carry one. The data inputs behind the tier read-data and host request ports need real delay: their external minimum delay is 0 at the mean clock arrival, so a register whose clock comes later than the mean needs the difference plus its hold time, and these chains average 5.3 BUFx2 cells (74 ps at FF) per endpoint. The SS corner needs almost none of the hold buffers, and the shift mode alone needs 72 (5.9 um2), mostly at domain crossings. The macros' inputs need none, because falling-edge registers launch them. The scan links at a domain change and the lockup latches are absent, since every chain stays within one tree.

The shift-mode figures of these sessions leave out the registers behind clock gates, whose clock the stock sequential libraries of the measuring session pass on one edge only. Sign-off's own sessions time them (a probe on ``u_st_fifo.g_word[11].word[51]`` found its scan input timed in shift at FF, with sign-off's libraries and constraints), so the shift column is a lower bound and is not used below.

What the margins cost
---------------------

The clock-tree stage was run three times on release 1.2's placement, once as committed and once with each repair margin at 0. Global routing's repair, which adds about 1,770 more hold buffers, was not rerun.

.. list-table:: After the clock-tree stage
   :header-rows: 1

   * - Setting
     - Hold buffers
     - Hold um2
     - Setup repair um2
     - Cell area um2
     - Flow's worst setup / hold (ps)
   * - margins 40 ps setup, 16 ps hold
     - 6,128
     - 464.0
     - 272.7
     - 7,922.6
     - 72.3 / 16.0
   * - hold margin 0
     - 2,956
     - 233.6
     - 272.7
     - 7,690.9
     - 72.3 / 2.2
   * - setup margin 0
     - 6,146
     - 466.4
     - 247.0
     - 7,911.6
     - 21.8 / 16.0

The 16 ps hold margin costs about 230 um2 at the tree stage alone, and more after global routing. The 40 ps setup margin costs only about 11 um2: most setup repair fixes paths that miss without any margin, and sign-off read release 1.2's worst setup path at +79.9 ps with it. So the setup margin stays, and the hold margin is where the area is.

Changes
-------

The estimates for each change come from the tables above. Each change was judged on the placement, the clock tree or global routing first (``runs/respin_pass.rst``).

- Scan chains ordered by clock leaf after the trees (Scan). With about 900 leaf changes left in the chains instead of 6,854, and 56 % of those carrying a buffer as before, the scan links should need about 500 buffers instead of 4,221. Trial A measured 813. On trial H's layout, with the delay cells, the review counted about 1,340 hold cells on scan links, 831 of them on links within one leaf (review row 41): there the 16 ps margin, not the skew, asks for them, and the cells are smaller.
- Hold repair with the kit's delay cells (``flow/repair.tcl``). The platform keeps every reduced-drive cell out of use, among them HB1xp67 to HB4xp67. At FF with a light load an HB4xp67 gives 42 ps in 0.102 um2 where a BUFx2 gives 14 ps in 0.073 um2, so the deep port chains should shrink to about half their area. Setup repair and sizing still run without them, and hold repair takes them only while it runs.
- The 16 ps hold margin stays for the repairs before routing, because those work on estimated wires. After routing, ``flow/hold_eco.tcl`` times hold on the extracted wires at both corners and gives delay cells to the endpoints under 12 ps, and to no others. Without that step, one scan link from a free leaf to a gated one read 7.3 ps at FF in sign-off (trial F), where the estimate had given it more than 16 ps.
- The outline is held at release 1.2's size (``flow/floorplan.tcl``). The two output gates widened the core by one 0.108 um column at 53 %, which moved every pin and the macro row.
- The reset paths are built after the trees (Reset paths below). The flow's SDC has both modes at once, so it times a hold check from each synchronizer's last stage to its gated outputs that neither sign-off mode has: the last stage's only clocked edge is the release, when the register ANDed with it is reset, and in shift ``scan_mode`` holds the synchronizer's output at 1. That check is a false path in ``constraints/flow.sdc`` only, because repair otherwise put up to 296 ps of delay cells on the reset path (``runs/respin_pass.rst``, trials H and I).
- The setup margin and the tree builder's skew bound stay. A 20 ps skew bound (trial C) saved 70 hold buffers at the tree stage and cost about 80 tracks of routing overflow.

Reset paths
-----------

The four tier valid outputs missed their bounds on release 1.2's layout, by 149 to 268 ps, and the host outputs passed by 48 and 55 ps. ``make reset-path`` measured each path stage by stage at SS with release 1.2's sign-off parasitics, clear arcs traced:

.. list-table:: Reset assertion paths of release 1.2 (ps)
   :header-rows: 1

   * - Stage
     - ``ft_cmd_valid``
     - ``ft_wr_valid``
     - ``st_cmd_valid``
     - ``st_wr_valid``
     - ``host_req_ready``
     - ``remap_valid``
   * - pin and input buffer
     - 28.1
     - 28.1
     - 34.6
     - 34.6
     - 30.4
     - 30.4
   * - slew buffers on the pin net
     - 163.8
     - 163.8
     - 42.2
     - 42.2
     - 132.1
     - 132.1
   * - synchronizer, clear to QN
     - 79.2
     - 79.2
     - 100.6
     - 100.6
     - 72.8
     - 72.8
   * - reset tree to the gate
     - 163.0
     - 75.3
     - 250.2
     - 252.8
     - 183.8
     - 202.0
   * - gate
     - 45.5
     - 67.0
     - 65.2
     - 58.6
     - 54.5
     - 44.7
   * - port buffer and wire
     - 69.1
     - 143.8
     - 74.8
     - 67.0
     - 71.6
     - 70.0
   * - arrival, against the bound
     - 548.7 / 400
     - 557.2 / 400
     - 567.6 / 300
     - 555.8 / 300
     - 545.2 / 600
     - 552.0 / 600

Each pin drives the three synchronizers of its reset, one in each domain, which the placer puts near their loads, so the pin net runs up to 86 um through a chain of slew buffers before it clears the tier's own synchronizer. The gates then hang on the second to fourth level of the reset tree, which fans out to every register of the domain, and stand near the port logic rather than at the port. The slow tier's synchronizer is also an RVT flop, 100.6 ps from clear to QN.

The layout now builds these six paths by construction, after the trees and before repair (``flow/reset_outputs.tcl``). For each reset it clears the own domain's synchronizer straight from the pin's input buffer, ahead of the slew buffers, places that synchronizer and the OR with ``scan_mode`` at the pin on the nearest clock leaf of its tree, places each gate and its port buffer at the port, and feeds each gate from a buffer of its own at the OR's output. The rest of the reset tree, and anything else that reads a gate's input, moves onto buffers beside them, so no load of the tree is lost. The cells are found from the netlist by function and checked, and a structure other than the expected one stops the step. On a layout of the same netlist before the other changes, the arrivals fell to 306 and 313 ps for the fast tier, 213 and 206 ps for the slow tier, and 238 and 181 ps for the host outputs, each with 87 ps or more of slack on the flow's parasitics. Repair still pads the net from each gate to its port buffer for hold, because the flow's SDC, which has both modes at once, times a scan-clock path through the OR with ``scan_mode`` that no real mode has. Locking that net left the flow 27 ps short of hold, so it stays open.

Results
-------

Run 17 built release 1.3 from a clean checkout and signed it off (``runs/respin_pass.rst``). Against release 1.2 and the aims:

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Release 1.2
     - Release 1.3
   * - hold buffers, share of cell area
     - 4.0 %
     - 7.56 % (7,895 cells, 611.2 um2)
     - 2.87 % (3,225 cells, 219.8 um2)
   * - hold at FF, func and shift
     - +10 ps
     - +12.7 ps
     - +14.4 ps
   * - hold at TT, func and shift
     - hand-off figure
     - +24.4 ps
     - +23.4 ps
   * - cell area
     - 7,750 um2
     - 8,087.3 um2
     - 7,663.1 um2
   * - power on the workload
     - 88.23 mW
     - 88.23 mW
     - 87.24 mW
   * - static drop, VDD / VSS
     - 2.5 % each
     - 2.87 % / 2.72 %
     - 2.25 % / 2.32 %
   * - setup at SS, func
     - +30 ps
     - +79.9 ps
     - +78.0 ps
   * - reset paths, tier outputs (bounds 400 and 300 ps)
     - within the bound
     - 548.7 to 567.6 ps
     - 174.3 to 179.2 ps
   * - reset paths, host outputs (bound 600 ps)
     - within the bound
     - 545.2, 552.0 ps
     - 149.7, 179.7 ps
   * - global-routing overflow
     - 228 tracks
     - 228
     - 124
   * - tree skew and insertion, worst tree
     - 72 ps, 330 ps
     - 64.2 ps, 307 ps
     - 62.6 ps, 293 ps

By class, the scan links within a domain went from 4,221 hold buffers (314.6 um2) to 1,281 cells (75.1 um2), and the data inputs behind input ports from 3,216 (259.3 um2) to 926 (75.3 um2). The output ports now carry 743 cells (49.6 um2) where they carried 34: the flow's SDC times both modes at once and its repair pads outputs that neither sign-off mode needs padded (all 409 such endpoints keep more than 16 ps in every mode and corner without them). The drop's worst points are now the staging macros' own supply pins (f2s[2] on VDD, s2f[3] on VSS), no longer the channels.
