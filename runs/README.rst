====
Runs
====

Each row is a run that decided something. Timing is the slow corner (SS) after global placement with placement parasitics, ideal clocks, 5 % derates and the specification's uncertainty, read from the placed DEF by ``scripts/place_timing.tcl`` with ``constraints/func.sdc``. Hold, routing overflow and DRC are not reached before the clock tree and routing. Cells are instances after global placement without well taps. Records of the runs are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS core / ft / st (ps)
     - TNS (ps)
     - Hold
     - Placement overflow
     - DRC
     - Cells / cell area (um2)
   * - `trial_24 <trial_24.rst>`_
     - 5f5a778
     - global placement
     - +16 / +99 / +235
     - 0
     - not reached
     - 0.099
     - not reached
     - 55,195 / 9,032
   * - `entries_16 <entries_16.rst>`_
     - bbbc828
     - global placement
     - -64 / +143 / +231
     - -124
     - not reached
     - 0.100
     - not reached
     - 43,319 / 7,289
   * - `ready_path <ready_path.rst>`_
     - 94e9b30, then 5ff4bd3
     - global placement
     - -59 / +150 / +123, then -24 / +114 / +161
     - -102, then -24
     - not reached
     - 0.099
     - not reached
     - 43,434 / 7,282
