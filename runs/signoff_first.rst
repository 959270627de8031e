====================
First whole sign-off
====================

The first whole run of ``signoff run signoff/grooming_switch.toml --record``
on the routed layout of commit 412a8a1 took 59 minutes at ``-j 12``, most of
it in the KLayout DRC deck. 28 checks passed and one failed:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 6 items passed, 3532 s
           fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um'
             at (2320.70, 1615.68), (2610.96, 1939.36), (2901.22, 1615.68) and 1 more
           fail rule/ct.4: 1 of 'ct.4 : mcon should covered by li' at (2610.96, 1615.68)
           fail rule/m1.4: 1 of 'm1.4 : mcon periphery must be enclosed by m1' at (2610.96, 1615.68)
   SIGNOFF FAIL grooming_switch (not signed off): 28 passed; failed: drc

Cause and fix
=============

The six markers stand at the middles of the notch's edges and at its centre,
so they belong to one shape as large as the notch. The floorplan blocks every
routing and via layer over the notch, mcon included. The platform's
technology file maps ``mcon.blockage`` to 67/44, which is drawn mcon, so the
GDS merge turned the notch's mcon blockage into one contact of 580 by 647 um.
The other via layers have no blockage entry in that map and were dropped.

The GDS merge now reads no blockage from the DEF, since a blockage is no mask
shape. Read back, the merged GDS holds no shape on mcon, li1 or met1 to met5
inside the notch. The database, and with it every check but drc, is
unchanged.

Figures of the run
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst, all modes and corners)
     - 1.704 ns
   * - hold slack (worst)
     - 0.044 ns
   * - power at the workload, typical corner
     - 133.23 mW, of which 50 mW are the macros' listed estimate
   * - wire length
     - 4,080,300 um
   * - synthesized cells
     - 39,664
   * - die area
     - 5,626,500 um2

These figures are in ``runs/signoff.csv``. The macro timing and power rest
on the macros' typical view and listed power, so the slack through a macro,
the power and the IR drop are estimates.
