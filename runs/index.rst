Runs
====

One row a run that decided something. Times are at the slow corner (SS) for setup and
the fast corner (FF) for hold, in ``func``, with ideal clocks until a clock tree is
built. Area is the standard-cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - synthesis, 64 and 32 bins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,204 (64 bins, synthesis)
     - :doc:`r01_first_synthesis`
   * - R02
     - detailed placement
     - -137.8
     - -591.7
     - -1.4
     - not run
     - not run
     - 20,491
     - :doc:`r02_first_placement`
   * - R03
     - detailed placement
     - +141.2
     - 0
     - -0.8
     - not run
     - not run
     - 20,593
     - :doc:`r03_placement_after_port_fixes`
