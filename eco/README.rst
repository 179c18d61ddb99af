=====================
Release 1.4 change
=====================

Release 1.4 was a metal-only change of release 1.3 (run r19, commit 85e76d8) on the spare cells that release 1.3
already holds. It was tried (run r20) and not released: release 1.5 carries the log hold in its RTL and is laid out
anew. The files here and the ECO's make targets (``flow/eco*.mk``, included by the Makefile of commit 2c81eae) are
outside the build and CI, and run as described below at commit 2c81eae on release 1.3's build folder, whose
specification and interface description give the log hold in their sections "Release 1.4: log hold". At that
commit the RTL, testbench and scripts of release 1.3 stay as they are, so that ``make`` rebuilds its database, and
the source changes of release 1.4 are kept here as a patch.

Files
=====

==========================  ==========================================================================
File                        Contents
==========================  ==========================================================================
``release_1_4.patch``       The changes to ``rtl/``, ``tb/``, ``model/`` and ``design.json``, as a unified
                            diff for ``patch -p1`` from the project root. Its first lines name the change.
``tapeout_reference.json``  Checksums and per-layer digests of release 1.3's final files, against which a
                            rebuilt release 1.3 is compared.
==========================  ==========================================================================

Applying the patch
==================

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` into a new folder beside
``build/eco/src`` and applies the patch there. It fails when a hunk does not apply, needs fuzz or lands at an
offset, since the patch was then written against other sources. Only the files whose content differs are then
replaced in ``build/eco/src``, so a later stage that reads them reruns when their content changes and not when
their date does.

The patched ``design.json`` names the copy (``build/eco/src/rtl/...`` and ``build/eco/src/tb/...``), and the
bench still reads its vectors from ``tb/vectors``, which the change leaves alone. ``ECO_RTL_FILES`` in
``flow/eco_src.mk`` lists the patched RTL for synthesis, package first. The sign-off of release 1.4 is
``signoff/oxeye_lsr_eco.toml``, which includes the same locked limits and the settings that both releases share
(``signoff/oxeye_lsr.common.toml``).

To change release 1.4, we apply the patch to a copy of release 1.3's sources, edit the copy, and write the patch
again with ``diff -uN`` file by file against release 1.3, keeping its first lines. ``tests/cases/eco/`` holds two
patches that ``make eco-src`` must refuse, and CI runs both.
