Flow checks on bad inputs
=========================

The slice flow stops when a constraint names nothing, an endpoint is left
unconstrained, a macro is placed illegally or a supply pin is open. The four
procedures in ``flow/common/session.tcl`` raise an ``FLW`` error for these, and
``openroad -exit`` then returns non-zero, so ``make slice-place`` fails at the
stage that called them. The floorplan check script fails the same way.

We gave each check one bad input. Every bad input was a scratch copy of a
stage database or of the SDC from the placed run at ``STAGE_DEPTH`` 5 with the
148.608 x 95.04 um outline, and was never written into the repository. Each
session ran through ORFS ``make run`` with the slice's ``config.mk``, as the
flow stages do, and make returned 2 every time.

========================= ====================== ======================================================= ===========
check                     called in              bad input                                               error
========================= ====================== ======================================================= ===========
``read_constraints``      floorplan, place,      ``ev_data`` misspelt as ``ev_dta`` in the output delay  FLW-0001
                          views                  line of the SDC
``check_constrained``     floorplan, place       ``ev_data`` left out of that output delay line          FLW-0002
``check_macros``          floorplan, place       transpose bank 0 moved down by 24 nm in the floorplan   FLW-0004
                                                 database, half an M4 pitch
``check_supplies``        power grid, scan,      ``VDD`` of the first standard cell disconnected in the  FLW-0003
                          place                  power grid database
``check_floorplan.py``    ``make slice-check``   transpose bank 0 set to MX in the placed database, and  exit 1
                                                 then a database path that does not exist
========================= ====================== ======================================================= ===========

Tool lines
----------

Unmatched name::

    [WARNING STA-0366] port 'ev_dta' not found.
    [ERROR FLW-0001] unmatched.sdc names 1 objects that do not exist.

Unconstrained endpoint (256 ``ev_data`` bits listed after the warning)::

    Warning: There are 256 unconstrained endpoints.
      ev_data[0]
    [ERROR FLW-0002] check_setup reports unconstrained or unclocked logic.

Moved macro::

    macro u_transpose.g_bank\[0\].u_bank.u_macro has pin rdata_out[0] off the M4 tracks
    [ERROR FLW-0004] 1 macro placement faults.

Open supply pin::

    disconnecting _19184_/VDD
    unconnected supply pin _19184_/VDD
    [ERROR FLW-0003] 1 supply pins are not on a supply net of their kind.

Floorplan check, macro turned to MX (the turn also moved its box off the row)::

    FAIL lsu_slice_macros_orientation    7 of 8 macros upright (R0 or MY), first u_transpose.g_bank\[0\].u_bank.u_macro in MX
    FAIL lsu_slice_macros_row            7 of 8 macros within one M4 pitch of the north core edge, first u_transpose.g_bank\[0\].u_bank.u_macro 28.008 um down
    2 failed: lsu_slice_macros_orientation lsu_slice_macros_row

Floorplan check, missing database::

    FAIL lsu_slice_read                  RuntimeError: CHECK_LEVEL 'lsu_slice' or CHECK_DB '.../missing.odb' is not usable
    1 failed: lsu_slice_read

On the placed slice with the earlier 145.368 um outline, the script also
failed on the real design, which led to the outline change recorded in the
slice placement run::

    FAIL lsu_slice_outline_width         145.368 um is 84.125 steps of 1.728 um (site and M4, M5, M6 pitches)
    FAIL lsu_slice_utilization           55.5% cells, taps and macros over the core, target 54 +- 1.5

Not covered
-----------

- ``read_constraints`` catches only names that OpenSTA reports as not found.
  An exception that matches objects but no path is left to the early
  sign-off run.
- ``check_macros`` was shown failing on an off-track pin only. Its overlap,
  core-edge, grid and fixed-status branches were not given a bad input.
- The top-level branch of ``check_floorplan.py`` was run only on a floorplan
  database of the top, before placement, power grid and scan stitching. There
  it failed as expected on the unplaced port registers, the missing supply
  shapes and the unstitched spine chains.
