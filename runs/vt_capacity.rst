===========
VT capacity
===========

VT_CAPACITY is set once, after the first synthesis, to the value in 8 to 16
whose cell count is nearest 37,000. The RTL of commit 52e5db1 was synthesized
with each value by ``tools/synth.tcl`` with the parameter given on the read
command, everything else as ``make synth`` runs it.

.. list-table::
   :header-rows: 1

   * - VT_CAPACITY
     - Cells
     - Flip-flops
     - Area (um2)
   * - 8
     - 39,818
     - 8,294
     - 2,338,827
   * - 10
     - 40,659
     - 8,412
     - 2,347,693
   * - 12
     - 41,316
     - 8,530
     - 2,358,632
   * - 16
     - 43,919
     - 8,766
     - 2,376,594

Every value lies above 37,000, so 8 is the nearest, and VT_CAPACITY is 8.
The STS map and reorder buffers do not depend on it, which is why the count
moves by only 4,100 cells over the range. The cell count includes the
registers that synthesis keeps for the comparison with the RTL, about 5% more
cells than a free synthesis.
