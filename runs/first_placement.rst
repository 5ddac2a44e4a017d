Partitions: first placement with timing repair
==============================================

Both partitions were taken from a clean checkout through synthesis, floorplan, power grid, scan swap and
stitching, and timing-driven global placement with ``repair_design`` and ``repair_timing`` at SS, 5% OCV and
the SDC's uncertainty (runs L11 and M1). The outline follows the synthesized area: the row height comes from
the 2:1 die and the partitions' areas at their utilization targets, so the lane is 152 x 116 um instead of the
first estimate of 125 x 88.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Cells
     - SLVT cells
     - Die (um)
     - Place time
   * - crypto_lane
     - +27.7
     - 0
     - 45.9% (target 46%)
     - 41,022
     - 0%
     - 152.0 x 115.6
     - 138 s
   * - mac_partition
     - -80.8
     - -36,325
     - 52.9% (target 52%)
     - 53,610
     - 2.1%
     - 207.4 x 115.6
     - 1,226 s

The lane meets timing with RVT cells alone. The MAC partition misses the -50 ps mark of this stage by 31 ps.
Its worst paths run from the lane link inputs into the line buffers::

   800.0  800.0 v input external delay
     5.9  805.9 v ct_valid[3] (in)
    20.3  826.2 v wire12815/Y (BUFx12f_ASAP7_75t_SL)
    40.6  866.8 v rebuffer41796/Y (BUFx24_ASAP7_75t_SL)
    76.9  943.6 ^ _37078_/Y (INVx5_ASAP7_75t_SL)
    27.4  971.0 ^ _65449_/Y (OA211x2_ASAP7_75t_SL)
    17.0  988.0 ^ _65450_/Y (AO21x1_ASAP7_75t_SL)
    22.5 1010.5 ^ _65453_/Y (AND3x1_ASAP7_75t_SL)
          1010.5 ^ g_lane[3].u_line_buffer.ct_ready$_SDFF_PN0_/D
   -80.8   slack (VIOLATED)

The input budget leaves 170 ps between a link pin and its register, and ``line_buffer`` still uses
``ct_valid`` in three gates ahead of the ready and fill flops, with the pin on the east edge and the buffer
spread toward the middle. The cause is in the RTL, which must take every link input straight into a flop.
The same run also leaves 173 lines of slew violations in ``place_electrical.txt`` (up to 332 ps on a cloned
gate), so ``repair_design`` did not finish its work on this level; both are the next work on the partition.

Not run here: the top level's placement, which needs both partitions' abstracts and the top's floorplan.

.. image:: images/mac_partition_place.png
   :width: 500
