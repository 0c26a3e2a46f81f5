r34: release 2.0 rebuilt by ``make release-2.0`` from a clean checkout
======================================================================

``make release-2.0 THREADS=8`` ran from a clean clone of commit 9695106,
which builds release 2.1 by default, with an empty build, in 5.3 minutes.
It built both levels of release 2.0 under ``build/v2.0`` with release 2.0's
settings (``RELEASE=2.0``), with their hand-off views.

The final layouts are byte-equal to release 2.0's. Run r30's builds did not
survive the replacement of the machine and its records give no SHA-256, so
the comparison is against clean rebuilds of r30's own commit, 60d06fe, and
of 8c39862 (run r33), whose own clock checks read r30's figures to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, r34 and the rebuilds of 60d06fe and 8c39862
   * - ``dac_channel/final.def``
     - ``820d73f032c6857bd32b8c40144de5be6cce024df5e3297a2fbdbaf09a97e54c``
   * - ``dac_serializer/final.def``
     - ``676735fdd6013420dfd616ac5d85bb1ced21ed2ac3b81623fb770696e166dc21``
   * - ``dac_channel/views/dac_channel.lef``
     - ``5ab2d0551c126518635a75791b68a399410bd881daab486ed8b8de7dc4cd8468``
   * - ``dac_serializer/views/dac_serializer.lef``
     - ``70bbf440b658ff7bc28ec8ad7d3c9a061d4ac90a788732fca6b71e59674b38c9``

Release 2.0's settings are kept by the release selector in the flow
(``release_21`` is 0), so no change of release 2.1 reaches them: the spare
cells, the clock landing on the routes, the clk_cfg tap and the single hold
cell on each shaper input are all guarded by it.
