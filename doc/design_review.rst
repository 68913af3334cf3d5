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

Eleven rows are also planted as faults for the sign-off command's faults check (``[[fault]]`` in ``signoff/pme_top.toml``). Each patch in ``tests/faults/`` puts back the old plan's behaviour in the RTL, and the bench must fail on it. All eleven were caught when they were written, and the table below gives the run that catches each first.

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
