====================================
The path into host_req_ready (run 3)
====================================

Run 2 missed the core period by 64 ps on the paths from the C3 decision into the ready and release registers. The ready rule counted the request in C3 as held only if C3 decided to hold it, and as going to a FIFO only if it decided that tier. So the decision, and through it the engine grant, sat in front of the adders and compares of the reservation.

The first change (commit 94e9b30) counts the request in C3 as held and as going to either tier whatever it decides, which costs at most one slot of the FIFOs and of the held-request queue. The worst path moved but stayed at -59 ps: the engine grant still reached ready through the starve flags, which hold ready low after a sequencer was refused a slot.

The second change (commit 5ff4bd3) lets the starve flags act on ready from their register, a cycle after the refusal. A refused sequencer then waits up to about five cycles for a slot under saturating host traffic instead of four, which the specification now states. All nine bench runs passed after each change.

.. list-table::
   :header-rows: 1

   * - Run
     - Core WNS (ps)
     - Core TNS (ps)
     - Worst core endpoint
   * - before (bbbc828)
     - -64
     - -124
     - ``u_host_pipe.held_pop``
   * - C3 counted in full (94e9b30)
     - -59
     - -102
     - ``u_host_pipe.host_req_ready``
   * - starve flags registered (5ff4bd3)
     - -24
     - -24
     - ``u_swap_sched.fast_next_page[14]``

The remaining miss of 24 ps is within the aim of about 5 % of the period at this stage (-50 ps). Not yet measured: the clock tree, which will add skew and derate on the tree to every path, and hold.
