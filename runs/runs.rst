Runs
====

Every run that decided something, in the order they were made. Slack is at
the slow corner in ``func`` (``bist`` is the same at placement), hold at the
fast corner, with ideal clocks before the clock tree. Overflow and DRC count
are given once global and detailed routing exist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - S1
     - slice, 12 entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 53,286 cells, 7,378 um2 of cells
     - `slice-size <slice-size.rst>`_
   * - S2
     - slice, 8 entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 48,521 cells, 6,917 um2 (7,584 with scan flops)
     - `slice-size <slice-size.rst>`_
   * - S3
     - slice, 8 entries
     - detailed placement
     - +112.3
     - 0.0
     - -5.8
     - not routed
     - not routed
     - die 164.16 x 136 um, 52% at the start of placement
     - `slice-place <slice-place.rst>`_
   * - B1
     - strip bench
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench-latency <bench-latency.rst>`_
   * - T1
     - top
     - detailed placement
     - see record
     - 
     - 
     - not routed
     - not routed
     - die 1,415 x 156 um
     - `top-place <top-place.rst>`_
