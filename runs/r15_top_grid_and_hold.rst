r15 to r17: the top's grid for the partitions' power, and hold left to the ECO
==============================================================================

With each partition drawing its own run's 69 mW, the top's drop read 5.9% on VDD and 8.8% on VSS (r13), worst at the partitions' middles, where sign-off lets each partition's current into the top's grid. The deck allows M8 and M9 no wider than 2 um, so the mesh got more straps rather than wider ones.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - r15
     - A strap of each rail every 10 um on M8 and M9, the bumps on every fifth, still 50 um apart a rail
     - Routed clean, but the ECO ended at -110 ps of setup: repair on global routes had padded hold with 7,851 buffers on 1,950 endpoints, up to 14 on one path from a partition's ``rd_valid``
   * - r16
     - No hold repair on global routes; the ECO repairs hold on extracted wires with an 8 ps margin
     - Sign-off: every slack item passed in all modes and corners; drop 3.42% on VDD and 3.54% on VSS; 81 slew pins at SS on the scan enable's tree; hold buffers 15.6% of the cell area; the top's registers spread 127 ps
   * - r17
     - A pair of M7 straps every 5.5 um in place of 11 um; the enables' trees repaired with a 30 ps slew margin
     - Routed clean; the ECO met setup and hold in all modes; the figures of the whole sign-off run are in r18
