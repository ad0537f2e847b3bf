r04: the top level placed within the period
===========================================

The fixes of r02 went into the RTL: registered reset copies per unit, a two-entry skid buffer that registers ``coef_ready``, dedicated pilot output registers, and the converter's products split into byte halves with a stage each. ``in_ready`` and ``coef_valid`` are now ANDed with a reset synchronizer beside their pins, so both fall when ``rst_n`` falls, which fixed three bench runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - WNS at global placement, SS, ``func``
     - -1006.1 ps
     - +24.6 ps
   * - TNS
     - -169,550 ps
     - 0
   * - Standard cells
     - 28,308
     - 27,740
   * - Bench runs passing
     - 9 of 12
     - 12 of 12

The figure is from the routed partition's views. Slack at global placement moved between -253 and +37 ps across runs that did not change function, because synthesis picks cells afresh; the recurring worst path is the ratio unit's final 34 x 18 multiply. Shift and capture met setup with +3.3 ns. Hold with ideal clocks was -21.8 ps on the ``in_data`` port registers in every mode, left to hold repair after the tree.
