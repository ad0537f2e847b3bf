Runs
====

Each row is one run of a level's flow. Slack is at the slow corner (SS, 0.63 V, 100 C) in ``func`` with 5% OCV and the setup uncertainty in, from estimated parasitics up to global routing and from extracted parasitics after routing. Hold is at the fast corner. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1
   :widths: 9 11 14 9 11 9 9 8 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - ``mcc_part``
     - global placement
     - +24.2
     - 0
     - not run
     - not run
     - not run
     - 8,821 um2, 51%
   * - r02
     - ``ammonite_mcc``
     - global placement
     - -1006.1
     - -169,550
     - not run
     - not run
     - not run
     - 28,308 cells
   * - r03
     - ``mcc_part``
     - GDS, sign-off
     - +23.3
     - 0
     - +8.0
     - 0
     - 0
     - 6,334 um2 cells, 54.0%
   * - r04
     - ``ammonite_mcc``
     - global placement
     - +24.6
     - 0
     - not run
     - not run
     - not run
     - 27,740 cells
   * - r05
     - ``ammonite_mcc``
     - GDS, sign-off timing and layout
     - -61.4
     - -826.5
     - -7.7
     - 0
     - 0
     - 48,569 cells, 6,731 um2

Records
-------

.. toctree::
   :glob:

   r*
