==========
RTL freeze
==========

The RTL was frozen at commit 6b4d238, the last commit that changed
``rtl/``, after the testbench, mutants and coverage passed on it and a first
layout reached a routed GDS. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

The outline is derived by the floorplan stage at 46% utilization of standard
cells, taps and macros over the core less the notch, from the frozen netlist:

.. code-block:: text

   standard cells   451,000 um2, macros 1,907,126 um2, taps 1.6% of free rows
   core less notch  5,201,373 um2
   core             5,572,899 um2 (notch share 0.0667)
   core             2891.10 x 1928.48 um (6285 sites x 709 rows)
   die              2901.22 x 1939.36 um
   notch            580.52 x 647.36 um at (2320.70, 1292.00)

These are now settings of the floorplan (``CORE_SITES``, ``CORE_ROWS``), set
in commit 412a8a1, and every later layout uses them. The floorplan check
measures 45.96% over the core less the notch as synthesized and 46.96% with
the scan flops.
