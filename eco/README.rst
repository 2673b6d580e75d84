=========================================
Dombay-FXR Release 1.3 change of function
=========================================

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
which ``make base-check`` compares with the rebuilt base before the
metal-only change is made on it (specification, section 12).
