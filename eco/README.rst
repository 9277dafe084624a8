Line depth ECO of release 1.3
=============================

Release 1.3 made ``LINE_DEPTH`` refuse a depth that the slices cannot use, as
a functional ECO on the routed top of release 1.2. The design now carries that
change in its RTL, model and testbench, and the top is laid out from them, so
the files below are outside the build and continuous integration. They run at
commit 9b1dbdd (tag ``release-1.3``), where they stand at the paths given
here without the leading ``eco/``, and ``make signoff`` there builds release
1.2 and then the ECO.

.. list-table::
   :header-rows: 1

   * - File
     - Purpose
   * - ``line_depth.patch``
     - RTL, model, case generator and testbench change, applied to a copy of
       the sources
   * - ``flow/eco_sources.sh``
     - Applies the patch, refusing one that touches the slice
   * - ``flow/eco_cones.py``
     - Compares both syntheses by function on every sequential input
   * - ``flow/eco_plan.tcl``, ``flow/eco_fill.tcl``, ``flow/eco_spef.py``
     - Places and repairs the new cones and writes the edits and frozen goals
   * - ``flow/eco_apply.tcl``, ``flow/eco_moved.py``
     - Replays the edits on the start database and routes the changed nets
   * - ``flow/eco_shapes.tcl``
     - Shapes of the picture of the new cells
   * - ``flow/release_files.py``, ``release-1.2.sha256``
     - Checks that the ECO's start is release 1.2's files
   * - ``flow/dcmp_top/eco_settings.tcl``
     - Settings of the ECO's sessions
   * - ``signoff/dcmp_top_eco.toml``, ``signoff/dcmp_top_eco.frozen.toml``,
       ``designs/dcmp_top_eco.json``
     - Sign-off configuration of the ECO top, with its frozen goals
   * - ``tests/eco_sources/run.sh``, ``tests/cases/eco_sources/``
     - Test of the source step on bad patches

The ECO's two faults (``depth_accepts_1028`` and ``refused_bit_sticky``) are
now faults of the top's own configuration, in ``tests/faults/``. The run that
signed the ECO off is described in ``runs/line_depth_eco.rst``.

Grid moves of the 36-word slice
===============================

A grid ECO stage moved 13 cells of the 36-word slice off two overloaded rail
via stacks, from a grid analysis of run 37's final database. The moves name
each cell's place in that layout's clock-fix database, so they do not apply to
a slice laid out again, and the build no longer has the stage. The files below
run at commit 7ac3381, where they stand at the paths given without the leading
``eco/``. There, ``make grid-moves`` writes the moves from a grid analysis,
and ``make signoff`` builds the slice of runs 38 and 39.

.. list-table::
   :header-rows: 1

   * - File
     - Purpose
   * - ``flow/6_grid.tcl``
     - The stage after the clock fix: moves the cells and routes their nets
       again
   * - ``flow/grid_moves.py``
     - Chooses the moves from a grid analysis and the final DEF
   * - ``flow/dcmp_slice/grid_moves.tcl``
     - The 13 moves, written by ``flow/grid_moves.py`` from run 37's grid
       analysis and final DEF
