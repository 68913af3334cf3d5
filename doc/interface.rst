========================
Killyleagh-PME interface
========================

Killyleagh-PME swaps a hot page in the slow tier with a cold page in the fast tier of a tiered CXL memory expander, one 64-byte line at a time, while host traffic keeps running. It sits on the command path between the CXL transaction layer and the two memory controllers. Every host request is sent to the old or the new location of its line, or is held until the line has moved. Host data never passes through the block; only the engine's own line reads and writes use the data channels of the tier ports.

This document is the specification of what can be seen at the ports. A testbench written from it alone must be able to check every output.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - host request, remap update, configuration, match table
   * - ``ft_clk``
     - 1.25 ns
     - fast-tier port
   * - ``st_clk``
     - 1.5 ns
     - slow-tier port
   * - ``scan_clk``
     - 10 ns
     - all three domains in scan shift (``scan_mode`` = 1)

The three functional clocks are asynchronous to each other. Every clock must run while its reset is asserted, for at least 16 of its cycles.

Each reset (``core_rst_n``, ``ft_rst_n``, ``st_rst_n``) is active low. It is asserted asynchronously at the pin and released synchronously inside the block. After ``core_rst_n`` rises, ``host_req_ready`` is first 1 at the fifth rising edge of ``core_clk``. After a tier's pin rises, its port offers no command before the fifth rising edge of its clock, because the port takes its own reset through a second pair of stages. From that edge it can offer a host command kept in its two command slots through the reset, and from the sixth a command from its command FIFO. A pin that rises less than the synchronizer's recovery time before an edge may be taken only at the next edge, which adds one edge to each of these counts. A reset of one domain is also seen by the other two domains, two or three of their cycles after its pin falls and four or five after it rises. The outcome of each reset is given under `Resets`_.

Ports
=====

Bit 45 of a line address selects the tier (0 fast, 1 slow); bits 44:0 are the tier's own line address. A page is 4 KiB (64 lines), so the page number is ``addr[45:6]`` (40 bits, its bit 39 is the tier bit) and the line index is ``addr[5:0]``.

Host request (core_clk)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid``
     - in
     - 1
     - a request is offered
   * - ``host_req_ready``
     - out
     - 1
     - the block takes the offered request in this cycle
   * - ``host_req_addr``
     - in
     - 46
     - line address (byte address bits 51:6); for a configuration write, the data
   * - ``host_req_opcode``
     - in
     - 2
     - 0 read, 1 write, 2 configuration write, 3 reserved
   * - ``host_req_tag``
     - in
     - 16
     - the host's tag; for a configuration write, bits 1:0 are the register index

A request is taken in a cycle in which ``host_req_valid`` and ``host_req_ready`` are both 1 (the handshake). ``host_req_ready`` does not depend on ``host_req_valid`` in the same cycle. A request with the reserved opcode is taken and has no effect.

Remap update (core_clk)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``remap_valid``
     - out
     - 1
     - a report is offered
   * - ``remap_ready``
     - in
     - 1
     - the user takes it in this cycle
   * - ``remap_slow_page``
     - out
     - 40
     - the descriptor's slow page
   * - ``remap_fast_page``
     - out
     - 40
     - the descriptor's fast page
   * - ``remap_status``
     - out
     - 2
     - 0 DONE, 1 REJECTED, 2 ABORTED, 3 DROPPED
   * - ``remap_lines``
     - out
     - 7
     - lines committed (0 to 64)
   * - ``remap_started``
     - out
     - 7
     - lines whose first read was decided (0 to 64)

The outputs hold their values while ``remap_valid`` is 1 and ``remap_ready`` is 0.

Tier ports (ft_clk for ``ft_*``, st_clk for ``st_*``)
-----------------------------------------------------

Both tier ports have the same ports. ``ft_`` is shown.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ft_cmd_valid``, ``ft_cmd_ready``
     - out, in
     - 1, 1
     - command handshake
   * - ``ft_cmd_addr``
     - out
     - 45
     - the tier's line address
   * - ``ft_cmd_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``ft_cmd_host``
     - out
     - 1
     - 1 for a host command, 0 for an engine command
   * - ``ft_cmd_tag``
     - out
     - 16
     - the host's tag for a host command, 0 for an engine command
   * - ``ft_rd_valid``, ``ft_rd_data``
     - in
     - 1, 256
     - read return of an engine read, two beats a line, low half first
   * - ``ft_wr_valid``, ``ft_wr_ready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``ft_wr_data``
     - out
     - 256
     - write data of an engine write, two beats a line, low half first

A command is taken in a cycle with ``ft_cmd_valid`` and ``ft_cmd_ready`` both 1. Once ``ft_cmd_valid`` is 1 it stays 1 with the same command until it is taken. The same holds for ``ft_wr_valid`` and its data. The two beats of an engine write may be offered before, with or after its command, but the beats of one write are never split by the beats of another, and writes' beats follow the order of their commands.

The controller returns the data of engine reads in the order of the reads, two beats a line, in any cycles it chooses (``ft_rd_valid`` has no ready). The block never has more engine reads outstanding than it has room for. Host commands get no read return on these ports: their data moves between the transaction layer and the controller outside this block.

A controller must keep the order of the commands it is given for any one address (integration notes).

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_clk``
     - in
     - 1
     - shift clock, replaces all three functional clocks while ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the sixteen chains

In functional operation ``scan_mode`` and ``scan_en`` must be 0. The chains are stitched in layout; the RTL drives ``scan_out`` to 0.

Configuration registers
=======================

A configuration write carries its register index in ``host_req_tag[1:0]`` and 46 data bits in ``host_req_addr``. Tag bits 15:2 are ignored. There is no configuration read: everything the user needs to know comes back on the remap update.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Effect of a write
   * - 0
     - CONTROL
     - 0 ENABLE
     - 0
     - Descriptors start only while ENABLE is 1. Clearing it stops no live swap.
   * - 1
     - DESC_SLOW
     - 39:0 slow page
     - 0
     - holds the slow page of the next descriptor
   * - 2
     - DESC_PUSH
     - 39:0 fast page
     - none
     - pushes {DESC_SLOW, fast page} into the descriptor queue
   * - 3
     - none
     -
     -
     - ignored

Data bits above those listed are ignored. DESC_SLOW keeps its value after a push, so a second push with the same slow page needs only one write.

Host requests
=============

Routing
-------

Up to ``SWAP_ENTRIES`` swaps (16 in this build) are live at once. A live entry holds a slow page S, a fast page F and, for each of the 64 lines, whether the line is untouched, in transit or committed. Committed lines always form a prefix 0 to n-1 of the page.

A read or write to page P, line L is routed as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - The request goes to
   * - P is neither the slow nor the fast page of any live entry that it matches (below)
     - P, line L, on P's own tier
   * - P is S or F of a matching entry, line L untouched
     - P, line L (the old location)
   * - P is S or F of a matching entry, line L committed
     - the other page of the entry, line L (the new location), on that page's tier
   * - P is S or F of a matching entry, line L in transit
     - it is held (below)
   * - an older request to the same line address is held, or is being replayed
     - it is held behind it

A request is forwarded as one command with ``*_cmd_host`` = 1, the host's tag, ``*_cmd_write`` = 1 for a write, and the tier's line address.

An entry matches a request that was taken in the cycle of the entry's remap handshake or earlier. It does not match a request taken after that cycle, because the user has by then changed its own mapping.

A request that is not held reaches its tier's command FIFO four core cycles after its handshake. It leaves the block through ``*_cmd_*`` once the FIFO's older commands have left and the write has crossed into the tier clock. If the FIFO was empty and the port has no other command to offer, the command is offered (``*_cmd_valid`` at 1) at the fifth tier edge after the FIFO write at the latest.

Held requests
-------------

Sixteen requests can be held. A held request keeps its entry and its line. Held requests are released in the order in which they were held: the oldest one is released once its line is no longer in transit and both command FIFOs have room for it, and is then routed by its entry as above (its line is then committed, so it goes to the new location, or after an abort as stated under `Resets`_). A request that is held behind an older one to the same line is released after it, and so reaches the tier after it.

A released request is visible to younger requests until it has passed the first pipeline stage. A younger request to the same line that is compared in that time is held too. Requests that are compared after it follow it in pipeline order and are not held.

Order
-----

Requests to one line address reach the tiers in the order in which they were taken, whether or not any of them was held. Requests to different lines may reach the tiers in any order. Between the two tiers there is no order.

Flow control
------------

Each tier's command FIFO holds 16 commands, host and engine commands alike.

``host_req_ready`` is 0 from the fall of ``core_rst_n`` until it first rises after the reset (`Clocks and resets`_). It is also 0 in the cycles in which the block could not take any request without overflowing a command FIFO, the held-request queue, or the descriptor queue together with its drop register (each request taken may go to either tier or be held, and each descriptor push taken counts until it has entered the queue or the drop register, see `Remap update`_), in a cycle in which a held request is released, and, while a swap has a command waiting for a tier, from the second cycle after that command was refused a free slot until the cycle after it is given one (under saturating host traffic, about five cycles at a time). In every other cycle ``host_req_ready`` is 1, whatever request is offered. A request that has been taken is never lost.

Swaps
=====

Descriptors
-----------

A descriptor {slow page S, fast page F} is pushed by a write to DESC_PUSH. The descriptor queue holds 128 descriptors. A push into a full queue is dropped and reported with status DROPPED. If no other update is offered or waiting, that update is offered (``remap_valid`` at 1) at the sixth core edge after the push's handshake. A user who keeps at most 128 descriptors awaiting their remap update never has a push dropped.

While ENABLE is 1, the head of the queue is handled as follows:

- If bit 39 of S is not 1 or bit 39 of F is not 0, the descriptor is reported REJECTED with ``remap_lines`` = 0 and ``remap_started`` = 0, and takes no entry. This does not wait for a free entry.
- If S or F equals the slow or fast page of a live entry, the descriptor waits at the head of the queue until that entry is freed.
- Otherwise it waits for a free entry and starts there with all its lines untouched.

Descriptors start in queue order.

In an idle block (no swap live, no host request left in the block and no abort running) with ENABLE at 1, the engine read of line 0 of a descriptor pushed into the empty queue is offered at each tier port within 20 ns of the push's handshake. In an idle block in which a descriptor waits at the head of the queue, that read is offered within 20 ns of the handshake of the CONTROL write that sets ENABLE.

Tier commands of a swap
-----------------------

Swaps are worked in the order in which they started. On each tier, every read of a swap comes before any read of a swap started later, and every write likewise. For each swap the engine sends to each tier the reads of that tier's page, line 0 to 63 in order, and writes to each tier the other tier's data, line by line:

- ``ft``: engine reads of F:0 to F:63, and engine writes of F:L with the data read from S:L.
- ``st``: engine reads of S:0 to S:63, and engine writes of S:L with the data read from F:L.

The write of a line on a tier is issued only after that tier's own read of the same line has been issued. Each engine write sends the line as two beats on ``*_wr_data``, low half (bytes 0 to 31) first. A line is committed once both of its writes have been taken, command and both beats, and core has seen both in the tiers' written-line counts. The engine never writes a line that it has not read in the same swap.

Line L is in transit from the cycle in which its first read is decided in core until it is committed. Host requests to the swap's pages see the line states above, so that:

- a host write to S:L or F:L before line L is in transit is sent to its old location ahead of the engine's read of that line, and so its data moves with the line;
- a request to line L while it is in transit is held;
- a request to line L after it is committed goes to the new location.

When all 64 lines are committed and no held request refers to the entry, the engine offers a remap update with status DONE, ``remap_lines`` = 64 and ``remap_started`` = 64. After the handshake of that update the entry matches no newly taken request, and it is freed once every request taken up to that cycle has passed the match and no held request refers to it.

Throughput
----------

The engine sustains one line per direction every two tier cycles. An unloaded swap (no host traffic, controllers always ready, read data returned back to back) takes no more than 136 slow-tier cycles from the swap's first slow-tier read return to the last write beat taken at either tier port. The testbench prints this figure as ``FIGURE swap_st_cycles N``.

Remap update
============

Every push gets exactly one remap update: DONE, REJECTED, ABORTED or DROPPED. Reports of different descriptors come in no fixed order. A DROPPED report carries the dropped descriptor's pages with ``remap_lines`` and ``remap_started`` at 0. A dropped push waits in a drop register until its report can be offered. While that register is occupied and the queue is full, ``host_req_ready`` is 0, so that a further drop can't be lost. For example, with ``remap_ready`` held at 0, a first drop is offered on the remap update at once, a second waits in the register, and the block then takes no request until the first report is taken or the queue has room.

Resets
======

Each reset asserted alone, in the middle of traffic, has the outcome below. Every reset aborts every live swap that has not committed all 64 lines. A swap whose lines are all committed is reported DONE, even if its update has not been taken when the reset comes (a tier reset) and still waits for its held requests. A line whose last write was taken less than ten core cycles before a tier's reset pin falls may be counted as committed or not, so a swap that finished in that time may be reported DONE or ABORTED. Swaps that were in the queue and had not started are not affected by a tier reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``ft_rst_n`` or ``st_rst_n``
     - The tier's controller is taken to be reset too, so that tier's memory contents are lost. Every aborted swap is reported ABORTED, with ``remap_lines`` = its committed lines and ``remap_started`` = the lines whose first read was decided in core. That count includes reads that were dropped inside the block at the abort, so it can exceed the swap's reads taken at either tier port, but by at most 18 at one of them. The ABORTED updates do not wait for the reset to end and can be offered while the reset tier is still in reset. On the tier that was not reset, lines below ``remap_lines`` hold the swapped data, lines from ``remap_started`` on hold their old data, and lines between are undefined.

       Host commands already taken are kept and reach the reset tier's controller after its reset ends; ``host_req_ready`` follows FIFO space alone during a tier reset. Held requests of an aborted swap are routed by their line's committed bit: committed lines to the new location, all others to the old location. Engine commands of the aborted swaps that have not left the block are dropped. The port that is not reset learns of the reset through synchronizers, so it can still offer an engine command of an aborted swap for the first time up to ten tier cycles after the pin falls. A tier port that is not in reset first completes a command it has offered and both beats of every engine write whose command was taken (so a running controller is never left short of a beat), and discards the read returns still owed to it. Swaps then resume with the next descriptor in the queue, after both tier ports have acknowledged the abort.
   * - ``core_rst_n``
     - The descriptor queue, the live swaps, the held requests, the remap update waiting and every command not yet taken by a controller are dropped. No report is given for them, and the pages of live swaps are undefined. Each tier port completes a command it has offered and both beats of every engine write whose command was taken, and then issues nothing until core is out of reset. Each tier port also discards the read returns still owed by its controller, which a running controller can return after the core reset ends. ``host_req_ready`` and ``remap_valid`` are 0 during the reset. They fall with the pin, not with a clock edge, and are 0 at every core edge that comes 1.0 ns or more after the pin falls.

A host command that a tier port offers from before a core reset is dropped if that tier's reset falls before the controller takes it and before ``core_rst_n`` rises. If the tier's reset falls four tier cycles or more after ``core_rst_n`` rises, the command is kept as in the tier row, and in between it may be either.

During its own reset a tier port offers no command and no write data, and ignores ``*_rd_*``. Its ``*_cmd_valid`` and ``*_wr_valid`` fall with its reset pin, not with a clock edge, and are 0 at every tier edge that comes 400 ps (fast tier) or 300 ps (slow tier) or more after the pin falls. During the core reset neither tier port offers a new command at the fourth tier edge after ``core_rst_n`` falls or later (the fifth if the pin falls close before an edge), and none at a tier edge that comes four tier periods or more after the pin falls.

The first tier edge after a tier's reset pin falls can still show a command or a write beat offered, because the valid outputs take up to 400 ps (300 ps) to fall. Both sides count a command or a beat as handed over at an edge at which its valid and its ready are both 1 at the pins. The block makes that count in one register for commands (the take pointer of the port's two command slots) and one for beats (the written-line count that core reads). Of the port's registers that keep their value through the reset, these two are the only ones that see it as it falls. The port's other registers are cleared at a clock edge of its own, two edges after the pin, and the command FIFO's pointers and the slots change only at such edges, so a reset that falls anywhere in a tier cycle leaves them in agreement.

The edge is the one at the block's tier clock pin. Each counting register stops counting earlier, measured from that edge, than the pins stop showing the valid (the count window is shorter than the output's earliest fall, which ``make reset-path`` checks on the routed layout at SS and FF). The reset also reaches the counting registers along paths of different lengths, and their clock arrives later than the edge at the pin, so a pin that falls just after the edge can still stop the count of a command taken at that edge. The block allows for that up to 100 ps after the edge, which ``make reset-path`` also checks (70.0 ps at most on release 1.5's layout, the fast tier's take pointer at SS, run 23). So, for a command offered at an edge with ``*_cmd_ready`` at 1:

.. list-table::
   :header-rows: 1

   * - Pin falls
     - Pins show
     - Controller
     - Block
   * - 100 ps or more after the edge
     - valid
     - takes the command
     - counts it as taken
   * - less than 100 ps after the edge, or before it by less than the count window
     - valid
     - takes the command
     - may count it or not
   * - before the edge, from the count window to the output's earliest fall
     - valid
     - takes the command
     - does not count it
   * - before the edge, from the output's earliest fall to the bound (400 ps or 300 ps)
     - valid or not
     - may take it
     - does not count it
   * - before the edge by the bound or more
     - not valid
     - takes nothing
     - does not count it

A command that the block does not count is kept if it is a host command and offered again after the reset, in order, before any command behind it, and dropped if it is an engine command. The controller has been reset from its pin, so a command that it took at that edge and that the block offers again reaches it once after its reset ends. A host command taken at an edge less than 100 ps before the pin falls is therefore either lost with the controller's other commands or offered once more after the reset, as the take pointer caught it. The command FIFO and the slots agree in both cases. A command that both sides counted belongs to the controller, like any command taken before the pin fell, and is lost with the controller's other commands when its reset takes effect. The block never counts as taken a command that the pins did not show at the edge at its clock pin. A controller that samples the pins later than that edge, as the port budgets allow (by up to the mean clock arrival at the block's registers, about 200 ps at SS), can see the valid already fallen at an edge at which the block counts the command, if the pin falls close to that edge. Such a command is lost, and a controller that must not lose it has to sample at the edge at the block's clock pin. A write beat follows the same rule, and because the reset tier's engine writes belong to swaps that the reset aborts, the block offers no later beat of them. The first cycle after a reset ends in which the domain can act, the block behaves as after the first reset: a request offered then is taken once ``host_req_ready`` is 1, and is routed with no entry live; a command offered by a tier port then comes from a host request taken after the reset or kept through it.
