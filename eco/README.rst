..
   ------------------------------------------------------------------
   README.rst
   Metal-only change of release 2.1, kept for reference
   ------------------------------------------------------------------

=================================
Metal-only change of release 2.1
=================================

These files made release 2.1, the refine-stopped interrupt, as a
metal-only change on the routed layout of release 2.0: patches to the RTL,
the reference model and the benches, the layout script that connects spare
cells, and the sign-off configurations of the changed block and of its
patched unit benches (``signoff/`` here). The sources have held the
interrupt since release 3.0, so no build or continuous-integration target
reads them, and they do not apply to the current tree.

They run from a checkout of commit 5da4d71, where the Makefile includes
``eco/eco.mk`` and the two configurations sit in ``signoff/``. There,
``make signoff`` builds and signs off both releases (run r22).
