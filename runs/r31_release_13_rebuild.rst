r31: release 1.3 rebuilt from a clean checkout of release 2.0's sources
=======================================================================

``make release-1.3 THREADS=8`` ran from a clean clone of commit 60d06fe
with an empty build, in 14.3 minutes. ``rtl/``, ``tb/`` and ``model/`` hold
release 2.0 there, so make first took the copies of releases 1.3, 1.2 and
1.1 back by the reverse patches, then built release 1.1 by the flow under
``build/v1`` with the settings of the 1.x line, made engineering change 1.2
on it and the metal-only change of release 1.3 on that, with the hand-off
views of each.

Every start check passed, and the final layouts are byte-equal to those of
run r25:

.. list-table::
   :header-rows: 1

   * - layout
     - SHA-256 of ``final.def``
     - equal to
   * - partition, release 1.1
     - ``d77251d5da20482a...``
     - r17 (the start check of engineering change 1.2)
   * - top, release 1.1
     - ``12a0020eb146fa21...``
     - r17 (the same check)
   * - partition, release 1.2
     - ``f08b7d1a651bb4d6...``
     - r22 and r25
   * - top, release 1.2
     - ``efe87ae5ba79f1ea...``
     - r22 and r25 (the start check of the metal-only change)
   * - top, release 1.3
     - ``e98d8e28779cdee727ed03689be2fdadb7e3c423abced4fda5f5e8570f9f9254``
     - r25, compared byte for byte with ``cmp`` against r25's build

A first attempt at commit 89d68b1 stopped at the start check of engineering
change 1.2: the list of RTL files is exported, so the 1.x line's sub-make
kept release 2.0's ``rtl/`` and built release 1.1 from it. Commit 594b0e9
gives the line its list on the command line. A second attempt ran out of
disk space in the ECO's hold stage, with the scratch builds of run r27 still
on the disk, and was run again after they were removed.

Views of release 2.0 against release 1.3
-----------------------------------------

The views of this build were compared with those of run r30, release 2.0,
to show that release 2.0 drops into the place of release 1.3.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - LEF abstract
     - byte-equal
     - byte-equal
   * - pin order
     - every pin row equal
     - every pin row equal; the first line names the source DEF
   * - Liberty, SS, TT and FF: pins, buses, directions, arc types and related pins
     - not compared (the top reads them)
     - equal in kind and count at every corner; the values differ
   * - DAC timing view: chip-level constraints
     -
     - equal but for the header line that names the database and the
       figures of the window, which moved by under 2 ps
