r18 smaller leaf clusters, judged at global route
=================================================

Run r16 lost hold at the fast corner behind clock leaves spread over 25 um and more, and
global routing overflowed at the re-inject store's north-west corner. This run took r16's
netlist (RTL 51adf31) with both remedies: the placement of run r19 (pin channels past
the macros' ends) and a tree whose leaf clusters are at most 10 um across
(``-sink_clustering_max_diameter 10``). The tree came from a trial on 2 threads; the
cts, hold, grt and grthold stages ran on 3 threads beside r16's detailed route, and
``grthold`` in its three-session form (commit 7633079). It was not routed.

A first attempt at 20 um was stopped after its tree: the builder then made fewer and
wider leaves than with its own limit.

.. list-table::
   :header-rows: 1

   * - leaf clusters (r16's placement for the first two)
     - leaves
     - median half-perimeter
     - 90th percentile
     - over 25 um
     - over 35 um
   * - the builder's own limit (r16)
     - 687
     - 11.5 um
     - 19.8 um
     - 33
     - 16
   * - at most 20 um
     - 593
     - 14.4 um
     - 25.0 um
     - 60
     - 8
   * - at most 10 um (r18)
     - 751
     - 11.7 um
     - 16.1 um
     - 11
     - 6

.. list-table::
   :header-rows: 1

   * - stage
     - r16
     - r18
   * - cts stage, after repair: slow setup / slow hold / fast hold
     - -190.5 / -53.2 / -50.5 ps
     - -174.1 / -49.3 / -49.8 ps
   * - global route, after repair: slow setup / slow hold / fast hold
     - -173.8 / -22.2 / -53.5 ps
     - -230.3 / -63.3 / -90.1 ps
   * - congested gcells reported at global route (at the store's corner)
     - 10 (9)
     - 10 (9)
   * - grthold, slow session
     - -7.6 to +15.1 ps
     - -64.0 to +15.6 ps
   * - grthold, both corners
     - -54.0 to +15.0 ps
     - -61.1 to +15.0 ps (register paths only)

Neither remedy showed at global route. Compact leaves did not bring the global route's
hold closer to the placement estimate, and the store's corner filled again once the tree
and the hold buffers were legalized into the soft channel. Both changes were taken back
(commits 258eb36 and fa79871). The instability of hold between one global route and the
next (r16: +15.0 ps on the repair's route, -50.5 ps on the one after) is not explained by
leaf spread alone, and stays open.
