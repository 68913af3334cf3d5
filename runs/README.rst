====
Runs
====

Each row is a run that decided something. Up to run 3, timing is the slow corner (SS) after global placement with placement parasitics, ideal clocks, 5 % derates and the specification's uncertainty, read from the placed DEF by ``scripts/place_timing.tcl`` with ``constraints/func.sdc``; hold, routing overflow and DRC are not reached there. Run 4 is the sign-off command's whole run on the routed layout (extracted parasitics, propagated clocks), and its hold figure is the worst over modes and corners. Cells are instances after global placement without well taps. Records of the runs are in the files named in the first column.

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
   * - `first_pass <first_pass.rst>`_
     - 9f18fa5, flow as committed in 78b2cad
     - GDS, detailed routing not closed
     - -13 / +78 / +70
     - -40
     - +9.5 (FF)
     - 0.100
     - 5 (deck), 890 (router)
     - 50,075 / 7,907
   * - `second_pass <second_pass.rst>`_
     - 9f18fa5, flow of c8583c8
     - GDS, routing clean; timing not judged
     - not judged
     - not judged
     - not judged
     - not read
     - 0 (router); deck not run
     - not counted
