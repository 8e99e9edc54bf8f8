Runs
====

One row per run that decided something. Slack is setup at ss_100C_1v60 in
the functional mode, hold at the fast corner after the clock tree, or with
ideal clocks where the stage has none. Overflow is the global router's
estimate in tracks. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-l24-place
     - stc_part
     - detailed placement
     - +0.447
     - 0
     - +0.264 (ideal)
     -
     -
     - 205,354 (synthesis)
     - lanes.rst
   * - part-l16-place
     - stc_part
     - detailed placement
     - +0.592
     - 0
     - +0.264 (ideal)
     -
     -
     - 141,359 (synthesis)
     - lanes.rst
   * - top-l16-place
     - stc_top
     - detailed placement
     - +1.678
     - 0
     - -0.330 (ideal, removal from hresetn)
     - 1,451
     -
     - 245,880 (cells), 3.65 mm2 die
     - stc_top_route.rst
