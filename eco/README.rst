=======================================
Dombay-FXR changes after the RTL freeze
=======================================

The tree's ``rtl/``, ``sim/``, ``model/``, ``tb/`` and ``tests/`` are the
sources of Release 1.2. Each later change of function is a patch of its
own here, applied in order to a copy of the sources by
``scripts/eco_sources.py``, without fuzz.

Release 1.3
===========

``release_1_3.patch`` holds the change of function of Release 1.3 against
the sources of Release 1.2 (``rtl/``, ``sim/``, ``model/``, ``tb/``,
``tests/`` and the design files), which stay in the tree as the sources of
the base layouts. ``make eco-sources`` applies it, without fuzz, to a copy
in ``build/release_1_3/src`` and points that copy's design files at it.

The patch changes three things, at the framer software's request:

* A lane loses its lock at the fourth AM error in a row instead of the
  third (``fxr_lane_lock.v``), since bursts of post-FEC errors at the new
  line rate span three markers and cost a needless relock.
* ``STATUS`` bit 19, ``LOST``, holds any lane's loss of lock until a
  ``SNAPSHOT`` write (``fxr_regs.v``, ``fxr_top.v``).
* ``ID`` reads ``0x4658_5202``, revision 0x02 in bits 7:0, so software can
  tell the changed block apart.

The model, its self-test and both benches follow: the lane bench's
``am_errors`` run checks the third and fourth errors and a good AM between
them, the top bench gains the ``lost`` run, and the top runs' expected ID,
the ``lock`` run's fourth error and the STATUS masks change with the
function. The expected files under ``tests/cases`` are the same for both
releases.

``release_1_2.sha1`` holds the checksums of the final DEFs of Release 1.2,
which the metal-only change of Release 1.3 compared with the rebuilt base
before it was made on it (specification, section 12). The scripts of that
change are kept in ``release_1_3/`` and ran at commit 1884e19.
``release_1_4.sha1`` holds those of Release 1.4's layouts, which
``make signoff-1.4`` compares with the rebuilt ones.

Release 1.5
===========

``release_1_5.patch`` applies after ``release_1_3.patch`` and mends two
faults of the 1.3 function (specification, section 15): a deskew buffer
that fills in Sync holding a start taken while the output was stopped
lets it go instead of counting a skew overflow (``fxr_deskew.v``), and the
core's read answer loads only when the core takes a request and has no
reset (``fxr_regs.v``). Two cases end two of the top bench's runs, which
holds twelve at most: ``mapsweep`` sweeps a commit across the filling of
lane 0's buffer with lane 0 80 ns ahead (after skew beyond the buffer,
which must count), and ``core_reset`` sweeps a core reset across the answer
to an ``ACTIVE0`` read. Both runs fail on the 1.3 RTL and every other run
passes (``make fix-bench-base``).
``make sources-1.5`` applies both patches to ``build/release_1_5/src``.
