T1: first top layout
====================

The top was built on the partition's views: a die of 261.95 um by 316.98 um, two
columns of two partitions in R0, a 50 um spine with the two capture SRAMs upright
against it, and channels under 12 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Placed
     - +85.2
     -
   * - Clock tree
     - -4.8
     - +13.3
   * - Global route, repaired
     - -74.4 (TNS -420)
     - +15.0
   * - Final, extracted
     - -18.3
     - +14.2 at FF

The partitions' clock pins had no access from the top's tracks, because the partition
origins were off the 0.432 um track grid in x. The east column's middle channel was
crowded, since every east-edge port used it. Hold repair on placement and global-route
estimates of the long gated clock nets added about 14,000 buffers. All three were fixed
in T2.
