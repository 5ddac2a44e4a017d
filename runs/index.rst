Runs
====

One row for each implementation run that decided something. Figures are at the SS corner (0.63 V, 100 C)
with 5% OCV and the SDC's uncertainty, clocks ideal before the tree. Setup slack is in ps. Hold, overflow and
DRC are not measured before routing (``-``). Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Util
     - Record
   * - L1
     - crypto_lane
     - global placement, stand-in RTL
     - -390
     - -34,664
     - -
     - -
     - -
     - 7,909
     - 1,088
     - 62.0%
     -
   * - L2
     - crypto_lane
     - global placement, first RTL
     - -752
     - -184,720
     - -
     - -
     - -
     - 50,988
     - 7,240
     - 55.1%
     -
   * - L5
     - crypto_lane
     - global placement, 1.2 area allowance
     - -968
     - -177,420
     - -
     - -
     - -
     - 43,673
     - 6,512
     - 46.5%
     -
   * - L7
     - crypto_lane
     - global placement, scan stitched
     - -872
     - -166,265
     - -
     - -
     - -
     - 44,233
     - 6,600
     - 47.1%
     - `lane_pipelining`_
   * - L10
     - crypto_lane
     - global placement, pipelined hash and round
     - -91
     - -439
     - -
     - -
     - -
     - 41,512
     -
     - 44.1%
     - `lane_pipelining`_

.. _lane_pipelining: lane_pipelining.rst
