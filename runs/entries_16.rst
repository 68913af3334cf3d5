=====================================
Sixteen entries, first layout (run 2)
=====================================

The RTL at 16 entries (commit bbbc828) through global placement. Synthesis gave 38,404 cells and 11,427 registers. Global placement held 46,363 instances with 3,044 well taps, so 43,319 placed cells, on a core of 18,518 um2 (the die is 274.3 x 70.2 um). Placement overflow ended at 0.100.

Two core endpoints missed: ``u_host_pipe.held_pop`` at -64 ps and ``u_host_pipe.host_req_ready`` at -60 ps (TNS -124 ps). Both paths start at the C3 hit register ``u_match_table.decide_hit``, pass the combine and the hold decision, then the count of held requests and the FIFO reservation, and end in the ready and release registers:

::

  u_match_table.decide_hit[12]/QN    152.7
  ... combine and hold decision      458.9
  ... held count and FIFO room       834.7
  u_host_pipe.held_pop/D            1007.6   required 944.0   slack -63.7

The fast and slow groups had over 120 ps of slack. The fix is in the ready rule and is recorded in ``ready_path.rst``.
