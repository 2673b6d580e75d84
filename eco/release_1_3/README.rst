==========================================
Release 1.3 metal change, kept for record
==========================================

Release 1.3 changed the function of both levels in the metal layers alone,
on the routed layouts of Release 1.2 (specification, section 12). The
layouts of every later release are laid out anew from the 1.3 sources, so
the scripts of that change are no longer part of the build or of CI. They
are kept here, at the paths that they had below the project's root, and
they ran from the root at commit 1884e19, where ``make signoff-1.3``,
``make handoff-1.3`` and the other targets of Release 1.3 build and judge
that release:

=========================================  ================================
File                                       Does
=========================================  ================================
``flow/release/metal_change.mk``           the 1.2 layouts held to
                                           ``eco/release_1_2.sha1``, the
                                           1.3 synthesis, the change on both
                                           levels, views, GDS and the top's
                                           equivalence in two steps
``flow/release/signoff_1_3.mk``            sign-off of both changed levels,
                                           own and spare checks
``flow/release/ci_1_3.mk``                 the release's checks in CI
``flow/handoff/handoff_1_3.mk``            hand-off set, read-back, capture
                                           skew report and pictures
``flow/fxr_lane/eco_1_3.tcl``,             the change on each routed level
``flow/fxr_top/eco_1_3.tcl``
``flow/common/eco_picture.py``             the pictures with the change
                                           marked
=========================================  ================================

The patch of the 1.3 function, ``eco/release_1_3.patch``, stays in the
build: every later release applies it first.
