===============================
Release 1.4 patch: bad inputs
===============================

``make eco-src`` builds the sources of release 1.4 from ``eco/release_1_4.patch`` and must refuse a patch that
does not apply exactly. Both patches here take the event log's ``word_valid`` hunk of the release 1.4 patch:

=================  ======================================================================  ===============
Patch              Fault                                                                   Seen by
=================  ======================================================================  ===============
``stale.patch``    Written against a ``word_valid`` line that the sources do not have      ``patch`` fails
``offset.patch``   Line numbers 16 lines early, so the hunk lands only at an offset        the hunk check
=================  ======================================================================  ===============

CI runs each with ``make eco-src ECO_PATCH=tests/cases/eco/NAME.patch ECO_SRC=build/eco/src-bad``, and each run
must fail.
