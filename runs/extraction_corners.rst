====================================
Extraction and timing at each corner
====================================

The layout flow extracted the routed layout with its own extractor and the
kit's maximum-corner rules, and timed every corner on that one extraction.
Its hold repair at ff_n40C_1v95 therefore read other parasitics than
sign-off, which extracts each corner with OpenRCX and the kit's rules for that
corner. This record compares the two on the routed layout of commit 46e00d9,
the layout of the passing sign-off run, and gives the flow that followed.

Extraction
==========

The flow's extractor and sign-off's OpenRCX were run on the same routed
database with the same maximum rules and cut resistances, and both SPEF files
were timed in the flow's own session.

.. list-table::
   :header-rows: 1

   * - Extraction of the same routes
     - func setup at ss (ns)
     - func hold at ss (ns)
   * - flow's extractor, current engine
     - 1.346
     - 0.308
   * - flow's extractor, the older engines it offers
     - 1.484
     - 0.297
   * - OpenRCX, as sign-off runs it
     - 1.552
     - 0.217
   * - sign-off's report
     - 1.553
     - 0.218

The flow's extractor read 13% less setup slack than sign-off, and no engine of
it came within 2%. OpenROAD's ``extract_parasitics`` with the same rules
writes the same SPEF as sign-off, byte for byte apart from its date line. The
flow now extracts the routed layout with OpenROAD (``flow/extract.tcl``), one
session a corner, with the maximum rules at ss_100C_1v60, the nominal ones at
tt_025C_1v80 and the minimum ones at ff_n40C_1v95.

Timing
======

Timed in one session with both corners and both modes, and sign-off's SPEF
files, the flow still read 0.072 ns of hold at ff where sign-off read 0.062,
and 8.791 ns of shift setup against 8.875. The port budgets count from the
mean clock arrival, which the constraints work out when they are read, and
with several modes and corners in one session that figure was shared between
them. Read again into scenes that already existed, the shift mode read
-0.054 ns of hold. ``flow/report.tcl`` now times each mode at each corner in a
session of its own, as sign-off does, and reads the constraints after the
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure, layout of 46e00d9
     - flow, one session a mode and corner
     - sign-off
   * - func setup, ff (ns)
     - 4.726
     - 4.726
   * - func hold, ff (ns)
     - 0.062
     - 0.062
   * - shift setup, ff (ns)
     - 12.046
     - 12.046
   * - shift hold, ff (ns)
     - 0.062
     - 0.062

Hold repair
===========

After detailed routing the flow extracts the ss and ff corners, times both
modes at both, and repairs hold (``flow/eco.tcl``) when any of the four falls
below the hold margin of 0.05 ns. The repair times the four scenes together,
with each corner's extraction, and the hook ``tools/eco_route.tcl`` routes
the changed cells and nets in place. The final layout is extracted at all
three corners and timed once more, and that stage stops on any setup or hold
miss or limit violation at any mode and corner.

The repair was seen to act on a trial layout whose worst hold slack, read as
above, was 0.059 ns. With the margin raised to 0.1 ns for the trial, the
repair buffered one endpoint, the router left no violation, and the final
timing read 0.111 ns of hold at ff in both modes. At the margin of 0.05 ns the
same layout needed no repair.

Not checked
===========

The tt_025C_1v80 corner is extracted and timed in the final report, but hold
repair looks at ss and ff only, as sign-off's slow and fast corners.
