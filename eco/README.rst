==================
Metal-only changes
==================

A metal-only change builds a logic fix from the spare cells of the released
layout. Every cell, fill and taps included, stays where the release placed
it, and only the metal and via layers from mcon up are drawn again. The flow
rebuilds the released database from the tree, synthesizes the changed RTL
with the release's synthesis script, takes from the new netlist only the
logic that the released netlist lacks, maps that logic onto the spare masters
and wires it into free spares. The rules stand in ``tools/eco.mk`` and the
scripts in ``scripts/eco_*.py`` and ``flow/eco_*.tcl``. The README in
``tools/`` (Tools, section Steps) names the tool that runs each step.

The base is rebuilt with ``make layout`` from ``rtl/`` and the layout
scripts, so they must stay as released while you make a change. Work in a
checkout of the release commit and keep the change beside them in
``eco/``. The cones step needs Python 3 with python-sat.

What a change brings
====================

A change has a name, given on the command line as ``ECO_NAME=NAME``, and
brings two files:

- ``eco/NAME.patch``, a unified diff of the RTL and testbench against the
  tree. make copies ``rtl/``, ``constraints/``, ``tb/``, ``tests/xcheck/`` and
  ``design.json`` to ``build/eco/source`` and applies the patch there with
  ``patch -p1``, so the patch may touch those files only. It carries the
  change's own tests in the testbench and the four-state testbench.
- ``eco/NAME.toml``, the settings below.

You can write the patch from a branch that holds the change:

.. code-block:: sh

   git diff RELEASE_COMMIT CHANGE_BRANCH -- rtl constraints tb tests/xcheck design.json > eco/NAME.patch
   patch -p1 --dry-run < eco/NAME.patch

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``base_def_sha256``
     - SHA-256 of the released final DEF, ``build/layout/6_final.def``. The
       flow stops when the rebuilt DEF differs.
   * - ``registers``
     - Every register whose next state the change alters, and every
       register that it adds, by instance name (``u_config_bridge.swap_done``).
       The flow stops when any other register, an output, a macro pin or a
       clock gate enable differs, or when a named register is not proven to
       change.
   * - ``free_outputs``
     - Pattern of the outputs left out of that comparison. Release 1.4 gave
       ``^scan_out``, because the scan outputs differ between a netlist with
       chains and one without.
   * - ``spare_cells``
     - Pattern of the spare cell names (``^spare_``)
   * - ``spare_flop``
     - Master of the spare flip-flops (``sky130_fd_sc_hd__dfrtp_1``)
   * - ``spare_buffer``
     - Master that drives the long nets of the change
       (``sky130_fd_sc_hd__buf_4``)
   * - ``spare_masters``
     - Masters that the remapped logic may use, which are the gates,
       buffers and flip-flops of a spare group (Grooming Switch
       Specification, section Spare cells)
   * - ``held_layers``
     - Layers whose masks the change keeps (``["via4", "met5"]``). A net
       with wiring on them is not cut.
   * - ``[constants]``
     - Inputs held in the comparison. ``scan_en = 0`` compares the
       functional mode, as the sign-off's equivalence check does.

Release 1.4's settings show a complete file (``git show
94fc4ba:eco/swap_done.toml``).

Testing the change
==================

Run the change's tests before any layout. Each new test should pass on the
patched RTL and be seen to fail on the released RTL. ``make eco_source
ECO_NAME=NAME`` writes ``build/eco/design.json``, which points the design and
the bench at the patched copy, and the sign-off configuration of the change (section
Sign-off) runs the patched bench on the patched RTL:

.. code-block:: sh

   make eco_source ECO_NAME=NAME
   signoff run signoff/NAME.toml --only lock,design,bench --out build/signoff/NAME_bench

Making the change
=================

Every target takes ``ECO_NAME=NAME`` and makes what it needs of the targets
above it. ``eco_layout`` first rebuilds the released layout when ``build``
lacks it.

.. list-table::
   :header-rows: 1

   * - Target
     - Effect
   * - ``eco_source``
     - Copies the sources to ``build/eco/source``, applies the patch and
       writes ``build/eco/design.json``.
   * - ``eco_synth``
     - Synthesizes the patched RTL with the release's synthesis script into
       ``build/eco/synth``.
   * - ``eco_layout``
     - Checks the SHA-256 of the released DEF, compares the new netlist with
       the released one and cuts out the logic that the release lacks
       (``scripts/eco_cones.py``), remaps it onto the spare masters alone,
       places it on free spares (``scripts/eco_spares.py``), rewires the
       released database (``flow/eco_edit.tcl``), routes the changed nets
       (``flow/eco_route.tcl``), splices the routes into the DEF
       (``scripts/eco_wires.py``) and checks the result
       (``flow/eco_check.tcl``). It writes ``7_eco.def``, ``7_eco.odb`` and
       ``7_eco.v`` in ``build/eco/layout``.
   * - ``eco_report``
     - Extracts the changed layout at ss, tt and ff and times both modes at
       each corner (``build/eco/layout/reports``).
   * - ``eco_paths``
     - Lists the worst setup and hold path to each changed register and from
       each added one, in each mode and corner. It fails below +1.0 ns of
       setup at ss or +0.05 ns of hold at ff.
   * - ``eco_masks``
     - Compares the GDS of the change with that of the release layer by
       layer and prints ``MASKS PASS`` when no layer below mcon, nor via4 or
       met5, differs (``build/eco/layout/masks.txt``).
   * - ``eco_equivalence``
     - Proves the netlist of the changed layout equal to the patched RTL,
       with scan_en at 0 and the scan outputs left out.
   * - ``eco_gds``
     - Merges the GDS of the changed layout, ``build/eco/layout/7_eco.gds``.
   * - ``eco_picture``
     - Draws the changed layout and copies the picture to
       ``doc/layout_routed.png``.

A whole change, up to its proof, is made with:

.. code-block:: sh

   make eco_layout eco_report eco_paths eco_masks eco_equivalence ECO_NAME=NAME

Logic nets more than 600 um from the changed registers are not cut, to keep
spare gates off far nets. Where the change needs such a net, write the patch
so that it builds the value again from nearer nets, as release 1.4 did for
the load value of ``fill_page``. Each net of the change that runs beyond
300 um and its driver's reach gets a spare buffer.

When the router cannot reach a pin of a chosen spare, that spare is left out
and the spares are chosen again, up to five times. The routing session
reports violations among the fixed shapes of the held nets (about 7,200 in
release 1.4). The splice refuses the routes if any of them touches a changed
net, and the check of the spliced layout must count none.

New wiring is held to met1 to met3 where the router can, but a long new net
can climb to met4, so the met4 mask may have to be made again. The runs of
release 1.4's change that held met4 as well broke the slew limit (run record
Metal-only change of release 1.4, section Attempts).

A spare flip-flop takes its clock from a leaf of the tree and loads every
cycle, so a register built from one needs its hold path in spare gates. It
has no scan input and stands on no chain, so a tester must mask any bit that
a capture loads from it.

Sign-off
========

A change is signed off with a configuration of its own in ``signoff/``,
written as release 1.4's was (``git show
94fc4ba:signoff/grooming_switch_eco.toml``). It includes the locked limits,
sets ``design`` to ``build/eco/design.json``, and names the changed netlist,
DEF and GDS under ``build/eco`` in ``[files]``. The modes, macros, crossings
and power settings are those of ``signoff/grooming_switch.toml``, and the
second bench takes its testbench files from ``build/eco/source/tb``. A
``[frozen]`` table makes the rebuilt release the start:

.. code-block:: toml

   [frozen]
   start = "build/layout/6_final.def"
   keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["via4", "met5"]
   reason = "A metal-only change of the released layout, which make layout rebuilds from the committed RTL and scripts."

``base_layers`` requires every cell, fill included, to keep its master and
place, so the masks below mcon are reused. The pins, their order, the
outline and the clock tree must be those of the release, and ``layers``
names the upper layers whose shapes must not change. The frozen check also
reports the cells added, removed, resized and moved, which were all 0 for
release 1.4.

Run the project's checks on the changed netlist as well. Release 1.4 ran
the tree check, the four-state checks and the scan shift simulation with
``TREES_NETLIST``, ``SCAN_DEF``, ``SCAN_NETLIST`` and ``XCHECK_NETLIST``
pointing at ``build/eco/layout/7_eco``, ``XCHECK_RTL_FILES`` at the patched
RTL and ``XCHECK_BENCH`` at the patched four-state testbench (the
``signoff`` rule of the Makefile at 94fc4ba). The floorplan check runs on the
released placement, because it fails on any spare that drives a load. Then,
with HOME set:

.. code-block:: sh

   signoff run signoff/NAME.toml --out build/signoff/NAME

``make views VIEW_SOURCE=build/eco/layout/7_eco ECO_NAME=NAME`` builds the
hand-off views from the changed database and must print ``VIEWS CHECK
PASS``.

Release 1.4
===========

Release 1.4's change, STATUS bit 18 (SWAP_DONE) and ID revision 0x02, is
kept at commit 94fc4ba, where ``make signoff`` rebuilds release 1.3 and makes
the change on it. Its patch is ``eco/swap_done.patch`` there. The guide
Release 1.4 change at that commit (``git show 94fc4ba:eco/README.rst``)
describes its tests ``swap_done`` and ``swap_done_lock`` in its sections The
swap_done test and The swap_done_lock test, the faults that each was seen to
fail on, and what they leave out. The review of the change is in the
Grooming Switch Design Review, section Review of the metal-only change, and
its runs are in the run record Metal-only change of release 1.4.
