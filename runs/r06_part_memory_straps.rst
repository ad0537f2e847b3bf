r06: the partition's memory straps centred over the banks
=========================================================

Sign-off feeds a memory's current in at its middle. In r03 the nearest M5 pair of the memory grid stood 0.9 um from that point along the banks' M4 rails, and every bank read the same drop, 0.406% on VSS at the burst workload against 0.4%. Two attempts that added metal failed global routing's own check: a second set of M5 straps halfway between left one M6 edge at a bank's corner one track short, and straps of 0.216 um left three. Shifting the memory grid's 0.12 um straps by 0.78 um, so that one pair straddles each bank's middle, took no tracks and routed with no overflow.

.. code-block:: text

   power  69.24 mW (burst workload: 1.2 mW a bank, 1.5 mW the result memory)
   ir     0.372% (2.60 mV), against 0.4%

The partition's flow, from synthesis to its views, took about 2 minutes on 8 threads. Its timing was unchanged: setup +22.9 ps at SS and hold +12.9 ps at FF by sign-off, 54.2% utilization, hold buffers 6.7% of the cell area.
