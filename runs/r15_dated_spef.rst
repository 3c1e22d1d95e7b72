R15: whole sign-off after the hand-off extraction change
========================================================

This run took a clean checkout of commit e4cb7fd, which extracts the hand-off parasitics in
OpenROAD (commit b4b6f8c), through ``make signoff`` from an empty build folder. The layout,
netlist and GDS were those of R12. It ended in a failure::

    SIGNOFF FAIL helmsman (not signed off): 28 passed; failed: rebuilt; open: electrical; not applicable: lock, frozen, levels, faults

The rebuilt check found the committed manifest unequal to the rebuilt one on the three SPEF
lines alone::

    fail doc/handoff/manifest.txt differs from build/handoff/manifest.txt

OpenROAD writes the time of writing into each SPEF's ``*DATE`` field, so every extraction of the
same layout gave new checksums. The router leaves the field empty, which is why the earlier
manifests rebuilt. Commit 1634e1f empties the field after extraction and commits the manifest of
the undated files. Two separate builds of that commit then gave the same manifest, and the
rebuilt check passed with 5 of 5 items.

Every other check gave R12's result and figures, with the same open electrical item. Because the
sign-off step failed, ``make signoff`` stopped before the project's checks, which therefore did not
run in R15. The run took 66 minutes up to that point.
