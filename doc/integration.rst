=================
Integration notes
=================

These notes are for the owner of the expander top. The ports and their behaviour are specified in the interface document; here are the duties that fall on the neighbours.

Memory controllers
==================

Each controller must keep the order of the commands it is given for any one line address. The engine relies on it: a host write sent to a line before the engine's read of that line must be executed before the read, and an engine write must not overtake the engine's read of the same line, which was issued earlier on the same port. Commands to different addresses may be reordered freely.

Read data of engine reads must come back in the order of the reads, two beats a line, low half first. Host reads return no data on these ports.

A tier reset (``ft_rst_n`` or ``st_rst_n``) must come with a reset of that tier's controller. The engine then takes the tier's memory contents as lost and aborts every live swap. A controller that stays out of reset while the other tier is reset keeps running, and the engine still sends it the beats of every write whose command it has taken.

Every clock must keep running while its reset is asserted, for at least 16 of its cycles.

Transaction layer
=================

The transaction layer keeps the mapping from the host's pages to the physical pages. It must switch the mapping of a swapped page pair in the cycle of the remap handshake: requests taken after that cycle are not remapped by the engine, and requests taken up to that cycle are. A DONE update means both pages have been swapped in full.

An ABORTED update means the swap stopped part way. Lines below ``remap_lines`` are swapped, lines from ``remap_started`` on are as they were (on a tier that was not reset), and lines between are undefined. Software decides what to do with such a pair, for example to push the descriptor again once the reset tier is back, after restoring the undefined lines.

Every descriptor pushed gets exactly one remap update. Software that keeps at most 128 descriptors waiting for their update never has a push dropped. A DROPPED update reports one that was.

Configuration writes are taken in order with host requests, so a descriptor pushed after a write to a page is swapped with that write's data.

Clocks and timing
=================

The port budgets are counted from the mean clock arrival at the port registers, as the sign-off measures them. The neighbours' launch and capture clocks must be balanced to that arrival; the figures for each clock are in the sign-off report of the final run.

``scan_clk`` drives all three domains while ``scan_mode`` is 1. In shift, ``scan_en`` is 1 and every port is timed against ``scan_clk`` with 2.0 ns budgets.

Power
=====

The static IR-drop limit of 3 % per rail is this block's own share. The top must keep the drop of its own grid down to the block's pins within what remains of its budget, since the two add.

The block is fed from supply bumps on its M9 straps: two rows over the standard cells, and a pad of each rail over every macro, where most of the current is drawn. The drop analysis feeds the block at exactly these points, which ``signoff/pme_top.toml`` lists under ``[power]``, so the top's bump map must put a bump over each of them.

Views
=====

``make views`` writes the hand-off views of a routed layout into ``build/pme_top/views``: the GDS, an abstract LEF with its pins on M5 and its supply straps on M9, the flat netlist, SPEF for SS, TT and FF (one extraction, since the kit has one set of RC rules), a flat SDC for each mode, and a Liberty model for each mode and corner, each written in a session with that corner alone. ``make views-check`` compares them with each other and with the netlist. The staging and queue macros have no layout in the kit, so their cells in the GDS are empty, and their timing in the models rests on their typical-only views. The models leave out exceptions that name an end point (``-to``), which covers the crossing bounds, so a port whose path crosses clock domains may be timed too tightly there.
